THREADS ?= 4
BUILD := build
LEVELS := bfe_top bfe_slice bfe_copy
PARTITIONS := bfe_slice bfe_copy

include tools/tools.mk

.PHONY: all synth early bench eq-slice ci tools-check FORCE
all: synth

# SOURCES
# The packages go first, because the other files import them.
RTL := rtl/bfe_pkg.sv $(filter-out rtl/bfe_pkg.sv,$(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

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
	$$(call stamp,$$(RTL) tools/synth.tcl constraints/$(1).sdc constraints/margins.sdc,$$(synth_version); echo QUEUE_DEPTH=$$(QUEUE_DEPTH))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	$$(call synthesize,$(1),constraints/$(1).sdc,$(BUILD)/$(1)/synth)

floorplan-$(1): $(BUILD)/$(1)/pnr/floorplan.odb

$(BUILD)/$(1)/pnr/floorplan.sha256: $(BUILD)/$(1)/synth/$(1).v $$(if $$(filter bfe_top,$(1)),$$(PARTITION_VIEWS)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/stages/floorplan.tcl $$(FLOW_LIB) $$(wildcard flow/$(1)/*.tcl) \
	  constraints/$(1).sdc constraints/margins.sdc,$$(pnr_version))

$(BUILD)/$(1)/pnr/floorplan.odb: $(BUILD)/$(1)/pnr/floorplan.sha256
	$$(call place_route,flow/stages/floorplan.tcl,$(1),$(BUILD)/$(1)/synth/$(1).v,constraints/$(1).sdc,$(BUILD)/$(1)/pnr,floorplan)

place-$(1): $(BUILD)/$(1)/pnr/place.odb

$(BUILD)/$(1)/pnr/place.sha256: $(BUILD)/$(1)/pnr/floorplan.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/pnr/floorplan.odb flow/stages/place.tcl $$(FLOW_LIB) $$(wildcard flow/$(1)/*.tcl) \
	  constraints/$(1).sdc constraints/margins.sdc,$$(pnr_version))

$(BUILD)/$(1)/pnr/place.odb: $(BUILD)/$(1)/pnr/place.sha256
	$$(call place_route,flow/stages/place.tcl,$(1),$(BUILD)/$(1)/synth/$(1).v,constraints/$(1).sdc,$(BUILD)/$(1)/pnr,place)

abstract-$(1): $(BUILD)/$(1)/views/$(1).lef

$(BUILD)/$(1)/views/inputs.sha256: $(BUILD)/$(1)/pnr/place.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/pnr/place.odb flow/stages/abstract.tcl $$(FLOW_LIB) $$(wildcard flow/$(1)/*.tcl) \
	  constraints/$(1).sdc constraints/margins.sdc,$$(pnr_version))

# Each corner's view is written in a session of its own.
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/inputs.sha256
	$$(call place_route,flow/stages/abstract.tcl,$(1),$(BUILD)/$(1)/synth/$(1).v,constraints/$(1).sdc,$(BUILD)/$(1)/pnr,abstract_ss,CORNER=SS VIEWS=$(BUILD)/$(1)/views)
	$$(call place_route,flow/stages/abstract.tcl,$(1),$(BUILD)/$(1)/synth/$(1).v,constraints/$(1).sdc,$(BUILD)/$(1)/pnr,abstract_tt,CORNER=TT VIEWS=$(BUILD)/$(1)/views)
	$$(call place_route,flow/stages/abstract.tcl,$(1),$(BUILD)/$(1)/synth/$(1).v,constraints/$(1).sdc,$(BUILD)/$(1)/pnr,abstract_ff,CORNER=FF VIEWS=$(BUILD)/$(1)/views)

early-$(1): $$(early_input_$(1))
	signoff run signoff/$(1).toml --early $$< --out $(BUILD)/signoff_early/$(1) -j $$(THREADS)

bench-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench --out $(BUILD)/signoff_bench/$(1) -j $$(THREADS)

eq-$(1): $$(eq_input_$(1))
	$$(if $$(filter synth,$$(EQ_STAGE)),,$$(call export_netlist,$(BUILD)/$(1)/pnr/$$(EQ_STAGE).odb,$(BUILD)/$(1)/pnr/$$(EQ_STAGE).v))
	$$(call equivalence,$(1),$$(eq_netlist_$(1)),$(BUILD)/$(1)/synth/stages,$$(clocks_$(1)),$$(boxes_$(1)),$(BUILD)/eq/$(1))

signoff-$(1):
	signoff run signoff/$(1).toml -j $$(THREADS)
endef

PARTITION_VIEWS = $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef)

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

# GROUPS
synth: $(foreach level,$(LEVELS),synth-$(level))
early: $(foreach level,$(LEVELS),early-$(level))
bench: $(foreach level,$(LEVELS),bench-$(level))
eq-slice: eq-bfe_slice

# The landing checks: benches, the main partition through global placement, its placed netlist
# against the RTL, and each level's constraints.
ci: bench synth place-bfe_slice eq-slice early

FORCE:
