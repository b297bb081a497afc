# RELEASE 1.7 ECO ON THE TOP OF EACH PART
# Each part takes the reset-entry repair as a functional ECO on its routed top, which the stages
# before rebuild and check: for the release 1.2 part the metal-only ECO's layout, for another
# part (make GRADE=PART) its own top. The repair's RTL and test edits are eco/reset_entry.patch,
# applied after the part's patches to a copy in the ECO's folder, bfe_top_entry. The patch
# script finds the netlist edits that take the routed top to the synthesized copy, and the ECO
# stages place the new gates in free sites, route and repair only what they touch. The repair
# adds no register, and the partitions are not touched.
ENTRY_PATCHES = $(if $(GRADE),$(GRADE_PATCHES),$(METAL_PATCHES)) eco/reset_entry.patch
ENTRY_RTL := $(addprefix $(ENTRY_SRC)/,$(SOURCE_RTL))
ENTRY_SDC = $(call sdc,bfe_top)
ENTRY_BASE = $(if $(GRADE),$(BUILD)/bfe_top/pnr,$(METAL_PNR))
ENTRY_BASE_CHAINS = $(if $(GRADE),$(BUILD)/bfe_top/pnr,$(ECO_PNR))/reports/scan_chains.tsv
ENTRY_BASE_SUM = eco/base-$(or $(GRADE),1.2).sha256
ENTRY_BASE_NAME = $(if $(GRADE),the part's top of release 1.6.1,release 1.2's top)

.PHONY: entry-source entry-synth entry-patch entry-base-check entry-base-check-bad entry-layout entry-timing \
  entry-picture scan-check-bfe_top_entry entry-own-checks eq-bfe_top_entry

$(eval $(call eco_source,$(ENTRY_DIR),$(ENTRY_PATCHES),$(ENTRY_SDC)))

entry-source: $(ENTRY_SRC)/.applied
entry-synth: $(ENTRY_DIR)/synth/bfe_top.v

# DESIGN DESCRIPTIONS OF THE PARTITIONS
# The partitions of the release 1.2 part are release 1.0's layouts, signed off with the part's
# own RTL and bench, which the patched copy holds. Another part's come with its make's designs.
.PHONY: entry-designs
entry-designs: $(foreach level,$(PARTITIONS),$(ENTRY_DIR)/designs/$(level).json)

$(ENTRY_DIR)/designs/%.json: $(ENTRY_SRC)/.applied scripts/grade_design.py
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py --source $(ENTRY_SRC) --level $* --period 0.889 \
	  --sdc $(call sdc,$*,func) -o $@

# BASE
# The rebuilt top must give the released DEF byte for byte. eco/base-1.2.sha256 holds the sha256
# of the release 1.2 top's final DEF (commit 3658558), and eco/base-PART.sha256 that of each other
# part's top as release 1.6.1 (commit 2b2af0d) built it. The bad input is a copy of that DEF with
# one component moved, which must fail the comparison.
entry-base-check: $(ENTRY_BASE)/final.odb
	@mkdir -p $(ENTRY_DIR)
	@sha256sum -c $(ENTRY_BASE_SUM) > $(ENTRY_DIR)/base-check.log 2>&1 \
	  || { cat $(ENTRY_DIR)/base-check.log; echo "entry-base-check: the rebuilt top is not $(ENTRY_BASE_NAME)"; exit 1; }
	@echo "entry-base-check: the rebuilt top equals $(ENTRY_BASE_NAME) ($$(cut -c1-12 $(ENTRY_BASE_SUM)))"

entry-base-check-bad: $(ENTRY_BASE)/final.odb
	@mkdir -p $(CHECKS_DIR)/entry-base-bad/$(ENTRY_BASE)
	@awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ {sub(/PLACED \( [0-9]+/, "&4"); done = 1} {print}' \
	  $(ENTRY_BASE)/final.def > $(CHECKS_DIR)/entry-base-bad/$(ENTRY_BASE)/final.def
	@! cmp -s $(ENTRY_BASE)/final.def $(CHECKS_DIR)/entry-base-bad/$(ENTRY_BASE)/final.def || { echo "entry-base-check-bad: the edit changed nothing"; exit 1; }
	@! (cd $(CHECKS_DIR)/entry-base-bad && sha256sum -c $(CURDIR)/$(ENTRY_BASE_SUM)) > $(CHECKS_DIR)/entry-base-bad/check.log 2>&1 \
	  || { echo "entry-base-check-bad: a moved cell passed"; exit 1; }
	@grep -q "FAILED" $(CHECKS_DIR)/entry-base-bad/check.log && echo "entry-base-check-bad: the changed base fails, as it must"

# PATCH
$(ENTRY_DIR)/patch/patch.tsv: $(ENTRY_BASE)/final.odb $(ENTRY_DIR)/synth/bfe_top.v scripts/eco_patch.py | entry-base-check
	@mkdir -p $(@D)
	@echo "entry: patch of $(ENTRY_BASE_NAME) against the new RTL"
	@python3 scripts/eco_patch.py --top bfe_top --base $(ENTRY_BASE)/bfe_top.v --new $(ENTRY_DIR)/synth/bfe_top.v \
	  $(foreach lib,$(ECO_LIBS),--lib $(lib)) --exclude 'port:scan_out*' --exclude 'box:*/scan_in*' --prefix entry --narrow --width 16384 \
	  --patch $@.new --report $(@D)/patch.rpt > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }
	@mv $@.new $@
	@grep "^endpoints\|^cells added" $(@D)/patch.rpt

entry-patch: $(ENTRY_DIR)/patch/patch.tsv

# LAYOUT STAGES
# The chains are the base's: release 1.1's for the release 1.2 part, since neither later ECO adds
# a register.
# $(1) stage, $(2) stage script, $(3) inputs, $(4) more variables
define entry_stage
$(ENTRY_PNR)/$(1).sha256: $(3) FORCE
	$$(call stamp,$(3) flow/stages/$(2).tcl $$(FLOW_LIB) flow/eco/bfe_top.tcl flow/eco/lib.tcl $$(call level_flow,bfe_top) \
	  $$(ENTRY_SDC) constraints/margins.sdc $$(PARTITION_LIBS),$$(pnr_version))

$(ENTRY_PNR)/$(1).odb: $(ENTRY_PNR)/$(1).sha256
	@rm -f $$@
	$$(call place_route,flow/stages/$(2).tcl,bfe_top,$(ENTRY_DIR)/synth/bfe_top.v,$$(ENTRY_SDC),$(ENTRY_PNR),$(1),CORNERS="SS FF" $(4))
endef

$(eval $(call entry_stage,eco,eco,$(ENTRY_BASE)/final.odb $(ENTRY_DIR)/patch/patch.tsv $(ENTRY_BASE_CHAINS),\
  BASE_DB=$(ENTRY_BASE)/final.odb PATCH=$(ENTRY_DIR)/patch/patch.tsv BASE_CHAINS=$(ENTRY_BASE_CHAINS) SPARES=0 NARROW_PLACE=1 PRUNE_DEAD=1))
$(eval $(call entry_stage,route,eco_repair,$(ENTRY_PNR)/eco.odb,REPAIR_DESIGN=1))
$(eval $(call entry_stage,final,finish,$(ENTRY_PNR)/route.odb))
$(ENTRY_PNR)/final.spef $(ENTRY_PNR)/final.def: $(ENTRY_PNR)/final.odb ;

$(ENTRY_PNR)/final.gds: $(ENTRY_PNR)/final.odb scripts/merge_gds.py $(block_gds_bfe_top)
	@echo "gds: bfe_top release 1.7 ECO"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(ENTRY_PNR)/final.def --top bfe_top \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(CELL_LEFS) $(block_lefs_bfe_top),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--cell-gds $(gds)) $(foreach gds,$(block_gds_bfe_top),--block-gds $(gds)) \
	  -o $@ > $(ENTRY_PNR)/gds.log 2>&1 || { tail -20 $(ENTRY_PNR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ENTRY_PNR)/gds.log

entry-layout: $(ENTRY_PNR)/final.gds $(if $(GRADE),,entry-designs)

# Each stage of the ECO timed in both modes at SS and FF, one corner a session.
entry-timing: $(ENTRY_PNR)/final.odb
	$(foreach stage,eco route final,$(foreach mode,func shift,$(foreach corner,SS FF,\
	  $(call place_route,flow/stages/timing.tcl,bfe_top,$(ENTRY_DIR)/synth/bfe_top.v,$(call sdc,bfe_top,$(mode)),$(ENTRY_PNR),timing_$(stage)_$(mode)_$(corner),STAGE=$(stage) CORNER=$(corner))$(newline))))
	@cat $(foreach stage,eco route final,$(foreach run,func_ss func_ff shift_ss shift_ff,$(ENTRY_PNR)/reports/$(stage)_$(run).summary))

entry-picture: $(ENTRY_PNR)/final.odb
	@QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$(block_lefs_bfe_top)" DEF=$(ENTRY_PNR)/final.def \
	  PICTURE=$(ENTRY_PNR)/final.png openroad -exit -no_splash scripts/picture.tcl > $(ENTRY_PNR)/picture.log 2>&1 \
	  || { tail -20 $(ENTRY_PNR)/picture.log; exit 1; }
	@$(PYTHON_EXE) scripts/eco_picture.py --def $(ENTRY_PNR)/final.def --report $(ENTRY_PNR)/reports/eco.rpt \
	  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) -o $(ENTRY_PNR)/eco_cells.png
	@echo "pictures: $(ENTRY_PNR)/final.png $(ENTRY_PNR)/eco_cells.png"

# BENCH AND SIGN-OFF OF THE RELEASE 1.2 PART'S TOP
# The testbench, coverage and mutants on the RTL with the three patches, as CI runs them.
.PHONY: bench-bfe_top_entry signoff-bfe_top_entry
bench-bfe_top_entry: $(ENTRY_SRC)/.applied
	signoff run signoff/bfe_top_entry.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_bench/bfe_top_entry -j $(THREADS)

signoff-bfe_top_entry:
	signoff run signoff/bfe_top_entry.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# EQUIVALENCE
# The ECO's final netlist against the repaired RTL.
eq-bfe_top_entry: $(ENTRY_PNR)/final.odb
	$(call export_netlist,$(ENTRY_PNR)/final.odb,$(ENTRY_PNR)/final.v)
	$(call equivalence,bfe_top,$(ENTRY_PNR)/final.v,$(ENTRY_DIR)/synth/stages,$(clocks_bfe_top),$(boxes_bfe_top),$(BUILD)/eq/bfe_top_entry,$(ENTRY_RTL))

# SCAN SHIFT CHECK OF THE ECO LAYOUT
$(SCAN_DIR)/bfe_top_entry/bfe_top.v: $(ENTRY_PNR)/final.odb
	@mkdir -p $(@D)
	$(call export_netlist,$<,$@)

scan-check-bfe_top_entry: $(SCAN_DIR)/cells.v $(SCAN_DIR)/bfe_top_entry/bfe_top.v $(foreach level,$(PARTITIONS),$(SCAN_DIR)/$(level)/$(level).v)
	@python3 scripts/scan_shift_check.py bench bfe_top --out $(SCAN_DIR)/bfe_top_entry --models $(SCAN_DIR)/cells.v \
	  --level-files bfe_top=$(SCAN_DIR)/bfe_top_entry/bfe_top.v,$(ENTRY_BASE_CHAINS) \
	  $(foreach level,$(PARTITIONS),--level-files $(level)=$(SCAN_DIR)/$(level)/$(level).v,$(BUILD)/$(level)/pnr/reports/scan_chains.tsv)
	$(call shift_simulation,$(SCAN_DIR)/bfe_top_entry)
	@python3 scripts/scan_shift_check.py judge $(SCAN_DIR)/bfe_top_entry

# The final netlist of the release 1.2 part's top, for the hand-off. The own checks' make writes it
# itself, and another part's is its own checks' netlist.
ifeq ($(GRADE),)
ifneq ($(CHECKS_DIR),$(BUILD)/checks-entry)
$(BUILD)/checks-entry/netlists/bfe_top.v: $(ENTRY_PNR)/final.spef
	@mkdir -p $(@D)
	$(call export_netlist,$(ENTRY_PNR)/final.odb,$@)
endif
endif

# OWN CHECKS OF THE RELEASE 1.2 PART'S ECO LAYOUT
# The same checks as release 1.2's, run in a make of their own on the new top with the
# partitions of 1.0, and with the RTL of the three patches where they read the RTL. Another
# part's own checks read its ECO's top already.
ENTRY_CHECK_VARIABLES = TOP_PNR=$(ENTRY_PNR) TOP_SYNTH=$(ENTRY_DIR)/synth/bfe_top.v CHECKS_DIR=$(BUILD)/checks-entry \
  XCHECK_REPLACE="$(foreach file,$(SOURCE_RTL),$(if $(shell cmp -s $(file) $(ENTRY_SRC)/$(file) || echo changed),$(file)=$(ENTRY_SRC)/$(file)))"

.PHONY: entry-hold-cells entry-bus-plan
entry-own-checks: $(ENTRY_PNR)/final.gds
	$(MAKE) --no-print-directory $(ENTRY_CHECK_VARIABLES) own-checks

entry-hold-cells: $(ENTRY_PNR)/final.gds
	$(MAKE) --no-print-directory $(ENTRY_CHECK_VARIABLES) hold-cells

entry-bus-plan: $(ENTRY_PNR)/final.gds
	$(MAKE) --no-print-directory $(ENTRY_CHECK_VARIABLES) BUS_PLAN_DOC=doc/bus_plan.rst bus-plan

# The partitions' sign-off runs, benches and early checks read the descriptions above.
ifeq ($(GRADE),)
$(foreach level,$(PARTITIONS),signoff-$(level) bench-$(level) early-$(level)): entry-designs
endif

# RESET ENTRY RUNS
# The repair's test on the repaired RTL, and on the bad input, the part's RTL without the repair
# (release 1.6.1's), where each half of it must fail at the first edge after its pin falls.
ENTRY_OLD_SRC = $(if $(GRADE),$(GRADE_SRC),$(METAL_SRC))
ENTRY_RUN_DIR = $(BUILD)/checks/reset-entry
ENTRY_BAD_DIR = $(BUILD)/checks/reset-entry-bad
ENTRY_MODELS = $(foreach model,fakeram_256x64 fakeram_256x128 fakeram7_256x32 $(PART_MACROS) ICGx1_ASAP7_75t_R,$(ENTRY_SRC)/tb/models/$(model).v)

# $(1) folder, $(2) source copy whose RTL runs, $(3) plusargs
define reset_entry_run
	@mkdir -p $(1)
	@ln -sfn $(abspath $(ENTRY_SRC)/tests) $(1)/tests
	@echo '`timescale 1ns/1ps' > $(1)/timescale.sv
	@printf '%s\n' $(abspath $(1)/timescale.sv $(ENTRY_SRC)/tb/bfe_tb.sv $(ENTRY_MODELS) $(addprefix $(2)/,$(SOURCE_RTL))) $(3) > $(1)/sources.f
	$(call four_state_simulation,$(1),bfe_tb,bench.log)
endef

.PHONY: reset-entry reset-entry-bad
reset-entry: $(ENTRY_SRC)/.applied
	$(call reset_entry_run,$(ENTRY_RUN_DIR),$(ENTRY_SRC),+test=reset_entry)
	@log=$(ENTRY_RUN_DIR)/bench.log; grep -h "^NOTE.*pulses\|^BENCH" $$log; \
	  if [ "$$(cat $$log.status)" = 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "reset-entry: PASS"; else tail -20 $$log; echo "reset-entry: FAIL"; exit 1; fi

reset-entry-bad: $(ENTRY_SRC)/.applied $(ENTRY_OLD_SRC)/.applied
	$(call reset_entry_run,$(ENTRY_BAD_DIR)/core,$(ENTRY_OLD_SRC),+test=reset_entry +part=core)
	$(call reset_entry_run,$(ENTRY_BAD_DIR)/fabric,$(ENTRY_OLD_SRC),+test=reset_entry +part=fabric)
	@failed=""; for part in core fabric; do \
	  log=$(ENTRY_BAD_DIR)/$$part/bench.log; pin=$$part; \
	  if [ "$$(cat $$log.status)" != 0 ] && grep -q "^BENCH FAIL" $$log && ! grep -q "^BENCH PASS" $$log \
	    && grep -q "at $$part edge 1 after $${part}_rst_n fell" $$log; then :; else failed="$$failed $$part"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "reset-entry-bad: FAIL, the unrepaired RTL passed in$$failed"; exit 1; fi; \
	echo "reset-entry-bad: both halves failed on the unrepaired RTL, as they must"
