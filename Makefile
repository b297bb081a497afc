THREADS ?= 4
SIGNOFF_JOBS ?= 8
# SIGNOFF_FLAGS=--release holds the sign-off runs to the release bars.
SIGNOFF_FLAGS ?=

# PARTS
# GRADE names one of the parts built from release 1.2's RTL, each in a folder of its own, with
# flow settings of its own (scripts/grade.mk): the 1.2 GHz speed grade (1200), with constraints
# of its own, the low-power part (lp), which keeps release 1.2's, the compact part (compact),
# the low-power part in smaller outlines, or the memory derivative (m256), the low-power part with
# each slice's mask table in one fakeram7_256x256. Without it, make builds the released parts.
GRADE ?=
BUILD := build$(if $(GRADE),/grade_$(GRADE))
# Each part's top of release 1.7 is an ECO on its routed top, with the repaired sources in the
# ECO's folder (scripts/entry.mk).
ENTRY_DIR = $(BUILD)/bfe_top_entry
ENTRY_SRC = $(ENTRY_DIR)/src
ENTRY_PNR = $(ENTRY_DIR)/pnr
GRADE_SDC = $(filter-out lp compact m256,$(GRADE))
# The memory derivative's slice has constraints of its own, which derate its table's timing view.
level_sdc_suffix = $(if $(GRADE_SDC),_$(GRADE_SDC),$(if $(and $(filter m256,$(GRADE)),$(filter bfe_slice,$(1))),_m256))

# Flow settings of a level, with a part's own after them. The compact part takes the low-power
# part's settings first, and its own outline settings, shared by the levels, after them.
# $(1) level
grade_flow_compact = flow/grade_lp/$(1).tcl flow/grade_compact/outline.tcl
grade_flow_m256 = flow/grade_lp/$(1).tcl $(if $(filter bfe_slice,$(1)),flow/grade_m256/slice_floorplan.tcl)
level_flow = $(wildcard flow/$(1)/*.tcl) $(if $(GRADE),$(call grade_flow_$(GRADE),$(1)) flow/grade_$(GRADE)/$(1).tcl)

# Constraints of a level, and of one of its modes.
# $(1) level, $(2) mode or nothing
sdc = constraints/$(1)$(call level_sdc_suffix,$(1))$(if $(2),.$(2)).sdc
LEVELS := bfe_top bfe_slice bfe_copy
PARTITIONS := bfe_slice bfe_copy

include tools/tools.mk
include scripts/checks.mk
include scripts/power_detail.mk
include scripts/handoff.mk

.PHONY: all synth layout early bench eq-slice ci tools-check FORCE
all: synth

# SOURCES
# The packages go first, because the other files import them.
RTL := rtl/bfe_pkg.sv $(filter-out rtl/bfe_pkg.sv,$(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The same list for a patched copy, which a part's make keeps when RTL names its own copy.
SOURCE_RTL := $(RTL)
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl)) $(PNR_HOOKS)

# CONTENT STAMPS
# A stamp holds the version of the stage's tool and the sha256 of its inputs, and is rewritten only
# when they change, so that a stage is redone after an edit and not after a checkout.
# $(1) input files, $(2) commands whose output joins the stamp
define stamp
	@mkdir -p $(@D)
	@{ $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# LEVEL STAGES
# $(1) level
define level_stages
.PHONY: synth-$(1) floorplan-$(1) place-$(1) abstract-$(1) early-$(1) bench-$(1) eq-$(1) signoff-$(1)

synth-$(1): $(BUILD)/$(1)/synth/$(1).v

$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	$$(call stamp,$$(RTL) tools/synth.tcl $(call sdc,$(1)) constraints/margins.sdc,$$(synth_version); echo QUEUE_DEPTH=$$(QUEUE_DEPTH))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	$$(call synthesize,$(1),$(call sdc,$(1)),$(BUILD)/$(1)/synth)

floorplan-$(1): $(BUILD)/$(1)/pnr/floorplan.odb

$(BUILD)/$(1)/pnr/floorplan.sha256: $(BUILD)/$(1)/synth/$(1).v $$(if $$(filter bfe_top,$(1)),$$(PARTITION_VIEWS)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/stages/floorplan.tcl $$(FLOW_LIB) $$(call level_flow,$(1)) \
	  $(call sdc,$(1)) constraints/margins.sdc,$$(pnr_version))

$(BUILD)/$(1)/pnr/floorplan.odb: $(BUILD)/$(1)/pnr/floorplan.sha256
	$$(call place_route,flow/stages/floorplan.tcl,$(1),$(BUILD)/$(1)/synth/$(1).v,$(call sdc,$(1)),$(BUILD)/$(1)/pnr,floorplan)

place-$(1): $(BUILD)/$(1)/pnr/place.odb

$(BUILD)/$(1)/pnr/place.sha256: $(BUILD)/$(1)/pnr/floorplan.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/pnr/floorplan.odb flow/stages/place.tcl $$(FLOW_LIB) $$(call level_flow,$(1)) \
	  $(call sdc,$(1)) constraints/margins.sdc,$$(pnr_version))

$(BUILD)/$(1)/pnr/place.odb: $(BUILD)/$(1)/pnr/place.sha256
	$$(call place_route,flow/stages/place.tcl,$(1),$(BUILD)/$(1)/synth/$(1).v,$(call sdc,$(1)),$(BUILD)/$(1)/pnr,place)
	$$(call stage_timing,$(1),place)

abstract-$(1): $(BUILD)/$(1)/views/$(1).lef

$(BUILD)/$(1)/views/inputs.sha256: $(BUILD)/$(1)/pnr/final.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/pnr/final.odb flow/stages/abstract.tcl $$(FLOW_LIB) $$(call level_flow,$(1)) \
	  $(call sdc,$(1)) constraints/margins.sdc,$$(pnr_version))

# Each corner's view is written in a session of its own.
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/inputs.sha256
	$$(call place_route,flow/stages/abstract.tcl,$(1),$(BUILD)/$(1)/synth/$(1).v,$(call sdc,$(1)),$(BUILD)/$(1)/pnr,abstract_ss,CORNER=SS VIEWS=$(BUILD)/$(1)/views)
	$$(call place_route,flow/stages/abstract.tcl,$(1),$(BUILD)/$(1)/synth/$(1).v,$(call sdc,$(1)),$(BUILD)/$(1)/pnr,abstract_tt,CORNER=TT VIEWS=$(BUILD)/$(1)/views)
	$$(call place_route,flow/stages/abstract.tcl,$(1),$(BUILD)/$(1)/synth/$(1).v,$(call sdc,$(1)),$(BUILD)/$(1)/pnr,abstract_ff,CORNER=FF VIEWS=$(BUILD)/$(1)/views)

early-$(1): $$(early_input_$(1))
	signoff run signoff/$(1).toml --early $$< --out $(BUILD)/signoff_early/$(1) -j $$(THREADS)

bench-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_bench/$(1) -j $$(THREADS)

eq-$(1): $$(eq_input_$(1))
	$$(if $$(filter synth,$$(EQ_STAGE)),,$$(call export_netlist,$(BUILD)/$(1)/pnr/$$(EQ_STAGE).odb,$(BUILD)/$(1)/pnr/$$(EQ_STAGE).v))
	$$(call equivalence,$(1),$$(eq_netlist_$(1)),$(BUILD)/$(1)/synth/stages,$$(clocks_$(1)),$$(boxes_$(1)),$(BUILD)/eq/$(1))

signoff-$(1):
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS)
endef

PARTITION_VIEWS = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef)
PARTITION_LIBS = $(foreach level,$(PARTITIONS),$(foreach corner,ss tt ff,$(BUILD)/$(level)/views/$(level)_$(corner).lib))

# LAYOUT STAGES
# Each stage starts from the database of the one before, repairs at SS and FF together, and is
# then timed in both modes at SS and FF, one corner a session. The top's stages follow the
# partitions' timing views too.
# $(1) level, $(2) stage, $(3) stage script, $(4) database that the stage starts from
define layout_stage
.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/pnr/$(2).odb

$(BUILD)/$(1)/pnr/$(2).sha256: $(BUILD)/$(1)/pnr/$(4).odb $$(if $$(filter bfe_top,$(1)),$$(PARTITION_VIEWS)) FORCE
	$$(call stamp,$(BUILD)/$(1)/pnr/$(4).odb flow/stages/$(3).tcl $$(FLOW_LIB) $$(call level_flow,$(1)) \
	  $(call sdc,$(1)) constraints/margins.sdc $$(if $$(filter bfe_top,$(1)),$$(PARTITION_LIBS)),$$(pnr_version))

$(BUILD)/$(1)/pnr/$(2).odb: $(BUILD)/$(1)/pnr/$(2).sha256
	@rm -f $$@
	$$(call place_route,flow/stages/$(3).tcl,$(1),$(BUILD)/$(1)/synth/$(1).v,$(call sdc,$(1)),$(BUILD)/$(1)/pnr,$(2),CORNERS="SS FF")
	$$(call stage_timing,$(1),$(2))
endef

# $(1) level, $(2) stage
define stage_timing
	$(call place_route,flow/stages/timing.tcl,$(1),$(BUILD)/$(1)/synth/$(1).v,$(call sdc,$(1),func),$(BUILD)/$(1)/pnr,timing_$(2)_func_ss,STAGE=$(2) CORNER=SS)
	$(call place_route,flow/stages/timing.tcl,$(1),$(BUILD)/$(1)/synth/$(1).v,$(call sdc,$(1),func),$(BUILD)/$(1)/pnr,timing_$(2)_func_ff,STAGE=$(2) CORNER=FF)
	$(call place_route,flow/stages/timing.tcl,$(1),$(BUILD)/$(1)/synth/$(1).v,$(call sdc,$(1),shift),$(BUILD)/$(1)/pnr,timing_$(2)_shift_ss,STAGE=$(2) CORNER=SS)
	$(call place_route,flow/stages/timing.tcl,$(1),$(BUILD)/$(1)/synth/$(1).v,$(call sdc,$(1),shift),$(BUILD)/$(1)/pnr,timing_$(2)_shift_ff,STAGE=$(2) CORNER=FF)
	@cat $(BUILD)/$(1)/pnr/reports/$(2)_func_ss.summary $(BUILD)/$(1)/pnr/reports/$(2)_func_ff.summary \
	  $(BUILD)/$(1)/pnr/reports/$(2)_shift_ss.summary $(BUILD)/$(1)/pnr/reports/$(2)_shift_ff.summary
endef

$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),cts,cts,place)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),grt,global_route,cts)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),route,route,grt)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),final,finish,route)))

# The final stage writes the SPEF beside its database.
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/pnr/final.spef: $(BUILD)/$(level)/pnr/final.odb ;))

# GDS, TIMING AND PICTURES OF A LAYOUT
# The GDS is streamed by KLayout with the platform's layer map. A partition's GDS goes into the top's.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 $(PART_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3
block_gds_bfe_top = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/pnr/final.gds)
block_lefs_bfe_top = $(PARTITION_VIEWS)
STAGE ?= final
PATH_COUNT ?= 5000

# $(1) level
define layout_outputs
.PHONY: gds-$(1) timing-$(1) path-classes-$(1) picture-$(1) layout-$(1)
gds-$(1): $(BUILD)/$(1)/pnr/final.gds

$(BUILD)/$(1)/pnr/final.gds: $(BUILD)/$(1)/pnr/final.odb scripts/merge_gds.py $$(block_gds_$(1))
	@echo "gds: $(1)"
	@$$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/$(1)/pnr/final.def --top $(1) \
	  --technology $$(PLATFORM_DIR)/KLayout/asap7.lyt $$(foreach lef,$$(CELL_LEFS) $$(block_lefs_$(1)),--lef $$(lef)) \
	  $$(foreach gds,$$(CELL_GDS),--cell-gds $$(gds)) $$(foreach gds,$$(block_gds_$(1)),--block-gds $$(gds)) \
	  -o $$@ > $(BUILD)/$(1)/pnr/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/pnr/gds.log; rm -f $$@; exit 1; }
	@tail -1 $(BUILD)/$(1)/pnr/gds.log

timing-$(1):
	$$(call stage_timing,$(1),$$(STAGE))

# The worst setup path to each endpoint of a stage's database, func at SS, by path class.
path-classes-$(1):
	$$(call place_route,flow/stages/timing.tcl,$(1),$(BUILD)/$(1)/synth/$(1).v,$$(call sdc,$(1),func),$(BUILD)/$(1)/pnr,paths_$$(STAGE),STAGE=$$(STAGE) CORNER=SS PATHS=$$(PATH_COUNT))
	@python3 scripts/path_classes.py --path-list $(1) $(BUILD)/$(1)/pnr/reports/$$(STAGE)_func_ss_paths.tsv

picture-$(1): $(BUILD)/$(1)/pnr/final.odb
	@QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$$(block_lefs_$(1))" DEF=$(BUILD)/$(1)/pnr/final.def \
	  PICTURE=$(BUILD)/$(1)/pnr/final.png openroad -exit -no_splash scripts/picture.tcl > $(BUILD)/$(1)/pnr/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/pnr/picture.log; exit 1; }
	@echo "picture: $(BUILD)/$(1)/pnr/final.png"

layout-$(1): gds-$(1) $(if $(filter $(1),$(PARTITIONS)),abstract-$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call layout_outputs,$(level))))

clocks_bfe_top := core_clk fabric_clk
clocks_bfe_slice := core_clk
clocks_bfe_copy := core_clk
boxes_bfe_top := bfe_slice bfe_copy

# EQUIVALENCE
# The equivalence check reads the netlist of stage EQ_STAGE: synth, or a placed database's stage.
EQ_STAGE ?= place
$(foreach level,$(LEVELS),$(eval eq_input_$(level) = $(if $(filter synth,$(EQ_STAGE)),$(BUILD)/$(level)/synth/$(level).v,$(BUILD)/$(level)/pnr/$(EQ_STAGE).odb) $(BUILD)/$(level)/synth/$(level).v))
$(foreach level,$(LEVELS),$(eval eq_netlist_$(level) = $(if $(filter synth,$(EQ_STAGE)),$(BUILD)/$(level)/synth/$(level).v,$(BUILD)/$(level)/pnr/$(EQ_STAGE).v)))

# EARLY CHECKS
# Levels in PLACED are checked on their placed DEF, the others on their synthesized netlist.
PLACED ?= bfe_slice
$(foreach level,$(LEVELS),$(eval early_input_$(level) = $(if $(filter $(level),$(PLACED)),$(BUILD)/$(level)/pnr/place.def,$(BUILD)/$(level)/synth/$(level).v)))
$(BUILD)/%/pnr/place.def: $(BUILD)/%/pnr/place.odb ;

$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

# SCAN SHIFT CHECK
# Each level's placed netlist, the top with its partitions' own, shifts a pattern through every
# chain, and each scan output must show it after the chain's length with the chain's polarity.
# scan-check-cut runs the slice with the scan input of one flop tied low, and passes only if the
# check fails there.
SCAN_DIR := $(BUILD)/scan
SCAN_CUT ?= 3:300
scan_parts_bfe_top := $(PARTITIONS)

$(SCAN_DIR)/cells.v: scripts/scan_shift_check.py
	@python3 scripts/scan_shift_check.py models $@

# $(1) level
define scan_check
.PHONY: scan-check-$(1)
$(SCAN_DIR)/$(1)/$(1).v: $(BUILD)/$(1)/pnr/place.odb
	@mkdir -p $$(@D)
	$$(call export_netlist,$$<,$$@)

scan-check-$(1): $(SCAN_DIR)/cells.v $(foreach level,$(1) $(scan_parts_$(1)),$(SCAN_DIR)/$(level)/$(level).v)
	@python3 scripts/scan_shift_check.py bench $(1) --out $(SCAN_DIR)/$(1) --models $(SCAN_DIR)/cells.v \
	  $(foreach level,$(1) $(scan_parts_$(1)),--level-files $(level)=$(SCAN_DIR)/$(level)/$(level).v,$(BUILD)/$(level)/pnr/reports/scan_chains.tsv)
	$$(call shift_simulation,$(SCAN_DIR)/$(1))
	@python3 scripts/scan_shift_check.py judge $(SCAN_DIR)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call scan_check,$(level))))

.PHONY: scan-check scan-check-cut
scan-check-cut: $(SCAN_DIR)/cells.v $(SCAN_DIR)/bfe_slice/bfe_slice.v
	@python3 scripts/scan_shift_check.py bench bfe_slice --cut $(SCAN_CUT) --out $(SCAN_DIR)/cut --models $(SCAN_DIR)/cells.v \
	  --level-files bfe_slice=$(SCAN_DIR)/bfe_slice/bfe_slice.v,$(BUILD)/bfe_slice/pnr/reports/scan_chains.tsv
	$(call shift_simulation,$(SCAN_DIR)/cut)
	$(call bad_input,$(SCAN_DIR)/cut/verdict.log,python3 scripts/scan_shift_check.py judge $(SCAN_DIR)/cut --expect-fail)

# GROUPS
synth: $(foreach level,$(LEVELS),synth-$(level))
layout: $(foreach level,$(LEVELS),layout-$(level))
early: $(foreach level,$(LEVELS),early-$(level))
bench: $(foreach level,$(LEVELS),bench-$(level))
eq-slice: eq-bfe_slice
scan-check: $(foreach level,$(LEVELS),scan-check-$(level)) scan-check-cut

# FLOORPLAN AND SCAN TARGETS
.PHONY: floorplan-check-bfe_slice unit-tests
floorplan-check-bfe_slice: $(BUILD)/bfe_slice/pnr/place.odb
	python3 scripts/check_floorplan.py bfe_slice $(BUILD)/bfe_slice/pnr/floorplan.def --floorplan$(PART_OUTLINE)
	python3 scripts/check_floorplan.py bfe_slice $(BUILD)/bfe_slice/pnr/place.def$(PART_OUTLINE)

# The system Python holds the test runner.
unit-tests:
	/usr/bin/python3 -m pytest -q tests

# The landing checks: benches with mutants, the main partition through global placement with its
# floorplan, scan and equivalence checks, each level's constraints, and the low-power part's RAM
# clock gate tests with their planted faults, which take seconds.
ci: unit-tests counter-test counter-test-bad latency latency-bad bench bench-bfe_top_eco bench-bfe_top_metal bench-bfe_top_entry \
  reset-entry reset-entry-bad synth place-bfe_slice floorplan-check-bfe_slice scan-check-bfe_slice scan-check-cut eq-slice early
	@$(MAKE) --no-print-directory GRADE=lp macro-gates macro-gates-bad macro-gates-label-bad gate-activity gate-activity-bad

# SIGN-OFF
# Every level is built and checked by the own checks: the top of release 1.0 as the first ECO's
# base, the top of release 1.1 as the metal-only ECO's base, the top of release 1.2 as the
# release 1.7 ECO's base, the release 1.2 part's top of release 1.7, and every level of the
# 1.2 GHz grade, the low-power part, the compact part and the memory derivative
# (scripts/grade.mk). The sign-off command then runs on one level at a time, the partitions
# first, since the top's run reads their verdicts. Each level runs even when one before it fails, and the target fails if
# any of them does. The tops of releases 1.0 and 1.1 keep their own configurations, which make
# signoff-bfe_top and signoff-bfe_top_eco run.
SIGNOFF_LEVELS ?= $(PARTITIONS) bfe_top_entry $(GRADE_CONFIGS) $(LP_CONFIGS) $(COMPACT_CONFIGS) $(M256_CONFIGS)
.PHONY: signoff power-sources-check signoff-bfe_top_eco signoff-bfe_top_metal

# The ECO's steps run in makes of their own after the levels are built, one after the other,
# because the own checks of the ECO run in a make of their own too, and two makes must never
# judge one stage's stamp at the same time.
signoff: layout scan-check own-checks power-sources-check
	@$(MAKE) --no-print-directory eco-base-check eco-base-check-bad eco-layout eco-patch-bad scan-check-bfe_top_eco
	@$(MAKE) --no-print-directory eco-own-checks
	@$(MAKE) --no-print-directory metal-base-check metal-base-check-bad metal-layout metal-mask-check metal-mask-check-bad \
	  scan-check-bfe_top_metal
	@$(MAKE) --no-print-directory metal-own-checks
	@$(MAKE) --no-print-directory entry-base-check entry-base-check-bad entry-layout scan-check-bfe_top_entry
	@$(MAKE) --no-print-directory entry-own-checks
	@$(MAKE) --no-print-directory grade
	@$(MAKE) --no-print-directory lp
	@$(MAKE) --no-print-directory compact
	@$(MAKE) --no-print-directory m256
	@failed=""; for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory signoff-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed at$$failed"; exit 1; fi

signoff-bfe_top_eco:
	signoff run signoff/bfe_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The top's supply sources are committed beside its sign-off file, and must equal those that the
# last layout wrote.
power-sources-check: $(BUILD)/bfe_top/pnr/final.odb
	@tail -n +2 signoff/bfe_top.power.toml | cmp -s - $(BUILD)/bfe_top/pnr/reports/power_sources.toml \
	  || { echo "power-sources-check: signoff/bfe_top.power.toml differs from the layout's bump sources"; exit 1; }
	@echo "power-sources-check: the committed sources match the layout"

# RELEASE 1.1 ECO
include scripts/eco.mk

# RELEASE 1.2 METAL-ONLY ECO
include scripts/metal.mk

# SPEED GRADE, LOW-POWER PART, COMPACT PART AND MEMORY DERIVATIVE
include scripts/grade.mk

# RELEASE 1.7 ECO ON THE TOP OF EACH PART
include scripts/entry.mk

# IDLE POWER
include scripts/power.mk

# CONGESTION PICTURE
include scripts/congestion.mk

FORCE:
