# RELEASE 1.2 METAL-ONLY ECO ON THE TOP
# The top of release 1.1 is rebuilt by its own stages and must equal the released layout. The
# change request's RTL and test edits are the second patch in eco/, applied after the first to a
# copy in build/bfe_top_metal/src. The patch script maps the netlist edits onto the spare cells
# of release 1.1, and the metal stage rewires them and routes only the touched nets, with every
# other wire held. No cell is added, removed, moved or resized.
METAL_DIR = $(BUILD)/bfe_top_metal
METAL_SRC = $(METAL_DIR)/src
METAL_PNR = $(METAL_DIR)/pnr
METAL_PATCHES = eco/bad_version.patch eco/reason_order.patch
METAL_RTL = $(addprefix $(METAL_SRC)/,$(RTL))

.PHONY: metal-source metal-synth metal-patch metal-base-check metal-base-check-bad metal-layout

$(eval $(call eco_source,$(METAL_DIR),$(METAL_PATCHES)))

metal-source: $(METAL_SRC)/.applied
metal-synth: $(METAL_DIR)/synth/bfe_top.v

# BASE
# The rebuilt 1.1 top must give the released DEF byte for byte. eco/base-1.1.sha256 holds the
# sha256 of the top's final DEF at release 1.1 (commit 2e10480). The bad input is a copy of that
# DEF with one component moved, which must fail the comparison.
metal-base-check: $(ECO_PNR)/final.odb
	@mkdir -p $(METAL_DIR)
	@sha256sum -c eco/base-1.1.sha256 > $(METAL_DIR)/base-check.log 2>&1 \
	  || { cat $(METAL_DIR)/base-check.log; echo "metal-base-check: the rebuilt top is not release 1.1's"; exit 1; }
	@echo "metal-base-check: the rebuilt top equals release 1.1's ($$(cut -c1-12 eco/base-1.1.sha256))"

metal-base-check-bad: $(ECO_PNR)/final.odb
	@mkdir -p $(CHECKS_DIR)/metal-base-bad/$(ECO_PNR)
	@awk '!done && /^ *- spare_.* PLACED \( [0-9]+ [0-9]+ \)/ {sub(/PLACED \( [0-9]+/, "&4"); done = 1} {print}' \
	  $(ECO_PNR)/final.def > $(CHECKS_DIR)/metal-base-bad/$(ECO_PNR)/final.def
	@! (cd $(CHECKS_DIR)/metal-base-bad && sha256sum -c $(CURDIR)/eco/base-1.1.sha256) > $(CHECKS_DIR)/metal-base-bad/check.log 2>&1 \
	  || { echo "metal-base-check-bad: a moved spare passed"; exit 1; }
	@grep -q "FAILED" $(CHECKS_DIR)/metal-base-bad/check.log && echo "metal-base-check-bad: the changed base fails, as it must"

# PATCH ON THE SPARES
# The patch script may use only the spares' masters, leaves alone every net that the 1.1 top
# routes on M5 or above, so that those masks can stay as they are, and puts each gate where the
# base's functional setup slack at SS has room for it.
$(METAL_DIR)/patch/net_slack.tsv: $(ECO_PNR)/final.odb flow/stages/net_slack.tcl | metal-base-check
	@mkdir -p $(@D)
	$(call place_route,flow/stages/net_slack.tcl,bfe_top,$(ECO_DIR)/synth/bfe_top.v,constraints/bfe_top.func.sdc,$(METAL_PNR),net_slack,\
	  CORNER=SS BASE_DB=$(ECO_PNR)/final.odb SLACK_FILE=$@)

$(METAL_DIR)/patch/patch.tsv: $(ECO_PNR)/final.odb $(METAL_DIR)/synth/bfe_top.v $(METAL_DIR)/patch/net_slack.tsv scripts/eco_patch.py | metal-base-check
	@mkdir -p $(@D)
	@echo "metal: patch of the 1.1 top against the new RTL"
	@python3 scripts/eco_patch.py --top bfe_top --base $(ECO_PNR)/bfe_top.v --new $(METAL_DIR)/synth/bfe_top.v \
	  $(foreach lib,$(ECO_LIBS),--lib $(lib)) --exclude 'port:scan_out*' --exclude 'box:*/scan_in*' \
	  --prefix metal --spares --held-def $(ECO_PNR)/final.def --held-layer M5 --slack $(METAL_DIR)/patch/net_slack.tsv \
	  --patch $@.new --report $(@D)/patch.rpt > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }
	@mv $@.new $@
	@grep "^endpoints\|^cells added" $(@D)/patch.rpt

metal-patch: $(METAL_DIR)/patch/patch.tsv

# LAYOUT STAGES
# The metal stage binds the patch to spares and routes the touched nets in a scratch session with
# every other net held. The splice puts their new wiring into the 1.1 DEF, and the finish stage
# reads the result, checks it and writes the outputs.
$(METAL_PNR)/metal.sha256: $(ECO_PNR)/final.odb $(METAL_DIR)/patch/patch.tsv FORCE
	$(call stamp,$(ECO_PNR)/final.def $(METAL_DIR)/patch/patch.tsv flow/stages/metal.tcl $(FLOW_LIB) \
	  $(wildcard flow/eco/*.tcl) $(wildcard flow/bfe_top/*.tcl) $(PARTITION_VIEWS),$(pnr_version))

$(METAL_PNR)/metal_route.def: $(METAL_PNR)/metal.sha256
	@rm -f $@
	$(call place_route,flow/stages/metal.tcl,bfe_top,$(METAL_DIR)/synth/bfe_top.v,constraints/bfe_top.sdc,$(METAL_PNR),metal,\
	  BASE_DEF=$(ECO_PNR)/final.def PATCH=$(METAL_DIR)/patch/patch.tsv)

$(METAL_PNR)/spliced.def: $(METAL_PNR)/metal_route.def scripts/def_splice.py
	@python3 scripts/def_splice.py --base $(ECO_PNR)/final.def --routed $< --report $(METAL_PNR)/reports/metal.rpt -o $@.new
	@mv $@.new $@

$(METAL_PNR)/final.sha256: $(METAL_PNR)/spliced.def FORCE
	$(call stamp,$(METAL_PNR)/spliced.def flow/stages/metal_finish.tcl $(FLOW_LIB) $(wildcard flow/bfe_top/*.tcl) \
	  constraints/bfe_top.sdc constraints/margins.sdc $(PARTITION_LIBS),$(pnr_version))

$(METAL_PNR)/final.odb: $(METAL_PNR)/final.sha256
	@rm -f $@
	$(call place_route,flow/stages/metal_finish.tcl,bfe_top,$(METAL_DIR)/synth/bfe_top.v,constraints/bfe_top.sdc,$(METAL_PNR),final)
$(METAL_PNR)/final.spef $(METAL_PNR)/final.def: $(METAL_PNR)/final.odb ;

$(METAL_PNR)/final.gds: $(METAL_PNR)/final.odb scripts/merge_gds.py $(block_gds_bfe_top)
	@echo "gds: bfe_top metal ECO"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(METAL_PNR)/final.def --top bfe_top \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(CELL_LEFS) $(block_lefs_bfe_top),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--cell-gds $(gds)) $(foreach gds,$(block_gds_bfe_top),--block-gds $(gds)) \
	  -o $@ > $(METAL_PNR)/gds.log 2>&1 || { tail -20 $(METAL_PNR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(METAL_PNR)/gds.log

metal-layout: $(METAL_PNR)/final.gds

# Timing of the final layout in both modes at SS and FF, one corner a session, with the worst
# setup and hold path through each spare that the ECO uses.
metal_spares = $(shell awk '$$1 == "spare" {print $$2}' $(METAL_PNR)/reports/metal.rpt)

.PHONY: metal-timing
metal-timing: $(METAL_PNR)/final.odb
	$(foreach mode,func shift,$(foreach corner,SS FF,\
	  $(call place_route,flow/stages/timing.tcl,bfe_top,$(METAL_DIR)/synth/bfe_top.v,constraints/bfe_top.$(mode).sdc,$(METAL_PNR),timing_final_$(mode)_$(corner),STAGE=final CORNER=$(corner) THROUGH="$(metal_spares)")$(newline)))
	@cat $(foreach run,func_ss func_ff shift_ss shift_ff,$(METAL_PNR)/reports/final_$(run).summary)
	@head -50 $(foreach run,func_ss func_ff,$(METAL_PNR)/reports/final_$(run)_through.rpt)

# MASKS
# Shapes added and removed on each metal and via layer against the 1.1 DEF. The layers that the
# sign-off configuration holds must not change.
METAL_HELD_LAYERS = V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9

.PHONY: metal-mask-check metal-mask-check-bad
metal-mask-check: $(METAL_PNR)/final.odb
	@python3 scripts/mask_changes.py --base $(ECO_PNR)/final.def --new $(METAL_PNR)/final.def \
	  --held $(METAL_HELD_LAYERS) -o $(METAL_PNR)/reports/masks.txt

# BENCH
# The ECO's testbench, coverage and mutants on the RTL with both patches, as CI runs them.
.PHONY: bench-bfe_top_metal
bench-bfe_top_metal: $(METAL_SRC)/.applied
	signoff run signoff/bfe_top_metal.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_bench/bfe_top_metal -j $(THREADS)

# EQUIVALENCE
# The ECO's final netlist against the RTL with both patches.
.PHONY: eq-bfe_top_metal
eq-bfe_top_metal: $(METAL_PNR)/final.odb
	$(call export_netlist,$(METAL_PNR)/final.odb,$(METAL_PNR)/final.v)
	$(call equivalence,bfe_top,$(METAL_PNR)/final.v,$(METAL_DIR)/synth/stages,$(clocks_bfe_top),$(boxes_bfe_top),$(BUILD)/eq/bfe_top_metal,$(METAL_RTL))

# SCAN SHIFT CHECK OF THE ECO LAYOUT
# The chains are those of release 1.1, since the ECO adds no register.
.PHONY: scan-check-bfe_top_metal
$(SCAN_DIR)/bfe_top_metal/bfe_top.v: $(METAL_PNR)/final.odb
	@mkdir -p $(@D)
	$(call export_netlist,$<,$@)

scan-check-bfe_top_metal: $(SCAN_DIR)/cells.v $(SCAN_DIR)/bfe_top_metal/bfe_top.v $(foreach level,$(PARTITIONS),$(SCAN_DIR)/$(level)/$(level).v)
	@python3 scripts/scan_shift_check.py bench bfe_top --out $(SCAN_DIR)/bfe_top_metal --models $(SCAN_DIR)/cells.v \
	  --level-files bfe_top=$(SCAN_DIR)/bfe_top_metal/bfe_top.v,$(ECO_PNR)/reports/scan_chains.tsv \
	  $(foreach level,$(PARTITIONS),--level-files $(level)=$(SCAN_DIR)/$(level)/$(level).v,$(BUILD)/$(level)/pnr/reports/scan_chains.tsv)
	$(call shift_simulation,$(SCAN_DIR)/bfe_top_metal)
	@python3 scripts/scan_shift_check.py judge $(SCAN_DIR)/bfe_top_metal

# The final netlist of the ECO's top, for the hand-off. The own checks' make writes it itself.
ifneq ($(CHECKS_DIR),$(BUILD)/checks-metal)
$(BUILD)/checks-metal/netlists/bfe_top.v: $(METAL_PNR)/final.spef
	@mkdir -p $(@D)
	$(call export_netlist,$(METAL_PNR)/final.odb,$@)
endif

# OWN CHECKS OF THE ECO LAYOUT
# The same checks as release 1.1's, run in a make of their own on the 1.2 top with the
# partitions of 1.0, and with the RTL of both patches where they read the RTL.
METAL_CHECK_VARIABLES = TOP_PNR=$(METAL_PNR) TOP_SYNTH=$(METAL_DIR)/synth/bfe_top.v CHECKS_DIR=$(BUILD)/checks-metal \
  XCHECK_REPLACE="$(foreach file,$(RTL),$(if $(shell cmp -s $(file) $(METAL_SRC)/$(file) || echo changed),$(file)=$(METAL_SRC)/$(file)))"

.PHONY: metal-own-checks metal-hold-cells metal-bus-plan metal-picture
metal-own-checks: $(METAL_PNR)/final.gds
	$(MAKE) --no-print-directory $(METAL_CHECK_VARIABLES) own-checks

metal-hold-cells: $(METAL_PNR)/final.gds
	$(MAKE) --no-print-directory $(METAL_CHECK_VARIABLES) hold-cells

metal-bus-plan: $(METAL_PNR)/final.gds
	$(MAKE) --no-print-directory $(METAL_CHECK_VARIABLES) BUS_PLAN_DOC=doc/bus_plan.rst bus-plan

signoff-bfe_top_metal:
	signoff run signoff/bfe_top_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

metal-picture: $(METAL_PNR)/final.odb
	@QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$(block_lefs_bfe_top)" DEF=$(METAL_PNR)/final.def \
	  PICTURE=$(METAL_PNR)/final.png openroad -exit -no_splash scripts/picture.tcl > $(METAL_PNR)/picture.log 2>&1 \
	  || { tail -20 $(METAL_PNR)/picture.log; exit 1; }
	@cd scripts && $(PYTHON_EXE) metal_picture.py --def $(CURDIR)/$(METAL_PNR)/final.def --report $(CURDIR)/$(METAL_PNR)/reports/metal.rpt \
	  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) -o $(CURDIR)/$(METAL_PNR)/metal_cells.png

# The bad input is a copy of the final DEF with one M5 wire of a net moved, which must fail.
metal-mask-check-bad: $(METAL_PNR)/final.odb
	@mkdir -p $(CHECKS_DIR)/metal-mask-bad
	@awk '/^NETS/ {nets = 1} nets && !done && /NEW M5 \( [0-9]+ / {sub(/NEW M5 \( [0-9]+/, "&4"); done = 1} {print}' \
	  $(METAL_PNR)/final.def > $(CHECKS_DIR)/metal-mask-bad/final.def
	@! python3 scripts/mask_changes.py --base $(ECO_PNR)/final.def --new $(CHECKS_DIR)/metal-mask-bad/final.def \
	  --held $(METAL_HELD_LAYERS) -o $(CHECKS_DIR)/metal-mask-bad/masks.txt > $(CHECKS_DIR)/metal-mask-bad/check.log 2>&1 \
	  || { echo "metal-mask-check-bad: a moved M5 wire passed"; exit 1; }
	@grep -q "held layer changed" $(CHECKS_DIR)/metal-mask-bad/check.log \
	  || { cat $(CHECKS_DIR)/metal-mask-bad/check.log; echo "metal-mask-check-bad: the moved wire was not reported"; exit 1; }
	@echo "metal-mask-check-bad: the bad input fails, as it must ($(CHECKS_DIR)/metal-mask-bad/check.log)"
