# RELEASE 1.1 ECO ON THE TOP
# The top of release 1.0 is rebuilt by its own flow from rtl/, and must equal the released
# layout. Its RTL and tests stay as they are. The change request's RTL and test edits are the
# patches in eco/, applied to a copy in build/bfe_top_eco/src. The copy is synthesized, and the
# patch script finds the netlist edits that take the routed 1.0 top to it. The ECO stages then
# edit, place, route and repair only what the patch touches, and the finish stage fills and
# writes the outputs. The partitions are not touched.
define newline


endef

ECO_DIR = $(BUILD)/bfe_top_eco
ECO_SRC = $(ECO_DIR)/src
ECO_PNR = $(ECO_DIR)/pnr
ECO_PATCHES = eco/bad_version.patch
ECO_COPIED = rtl tb model designs tests/cases
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
BASE_PNR = $(BUILD)/bfe_top/pnr

.PHONY: eco-source eco-synth eco-patch eco-base-check eco-base-check-bad eco-layout eco-timing eco-picture \
  scan-check-bfe_top_eco eco-own-checks

# SOURCE COPY AND SYNTHESIS
# Only the copy is patched, with the patches in the order given. A patch that does not apply
# cleanly stops the build.
# $(1) ECO folder, $(2) patches, $(3) the top's constraints if not release 1.2's
define eco_source
$(1)/source.sha256: FORCE
	$$(call stamp,$(2) $$(shell find $$(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort),echo eco source)

$(1)/src/.applied: $(1)/source.sha256
	@rm -rf $(1)/src
	@mkdir -p $(1)/src
	@cp -r --parents $$(ECO_COPIED) $(1)/src/
	@for patch in $(2); do \
	  echo "eco: applying $$$$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(1)/src < $$$$patch > $(1)/patch.log 2>&1 \
	    || { cat $(1)/patch.log; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(1)/src $(1)/src/designs/bfe_top.json $(1)/design.json
	@touch $$@

$(1)/synth/inputs.sha256: $(1)/src/.applied FORCE
	$$(call stamp,$$(addprefix $(1)/src/,$$(SOURCE_RTL)) tools/synth.tcl $(or $(3),constraints/bfe_top.sdc) constraints/margins.sdc,$$(synth_version))

$(1)/synth/bfe_top.v: $(1)/synth/inputs.sha256
	$$(call synthesize,bfe_top,$(or $(3),constraints/bfe_top.sdc),$(1)/synth,$$(addprefix $(1)/src/,$$(SOURCE_RTL)))
endef

$(eval $(call eco_source,$(ECO_DIR),$(ECO_PATCHES)))

eco-source: $(ECO_SRC)/.applied
eco-synth: $(ECO_DIR)/synth/bfe_top.v

# The ECO's testbench, coverage and mutants on the patched RTL, as CI runs them for each level.
.PHONY: bench-bfe_top_eco
bench-bfe_top_eco: $(ECO_SRC)/.applied
	signoff run signoff/bfe_top_eco.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_bench/bfe_top_eco -j $(THREADS)

# BASE
# The rebuilt 1.0 top must give the released DEF byte for byte. eco/base.sha256 holds the sha256
# of the top's final DEF from the release 1.0 run (commit b90c7ff, built from a clean checkout).
# The bad input is a copy of that DEF with one component moved, which must fail the comparison.
eco-base-check: $(BASE_PNR)/final.odb
	@mkdir -p $(ECO_DIR)
	@sha256sum -c eco/base.sha256 > $(ECO_DIR)/base-check.log 2>&1 \
	  || { cat $(ECO_DIR)/base-check.log; echo "eco-base-check: the rebuilt top is not release 1.0's"; exit 1; }
	@echo "eco-base-check: the rebuilt top equals release 1.0's ($$(cut -c1-12 eco/base.sha256))"

eco-base-check-bad: $(BASE_PNR)/final.odb
	@mkdir -p $(CHECKS_DIR)/eco-base-bad/$(BASE_PNR)
	@awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ {sub(/PLACED \( [0-9]+/, "&4"); done = 1} {print}' \
	  $(BASE_PNR)/final.def > $(CHECKS_DIR)/eco-base-bad/$(BASE_PNR)/final.def
	@! (cd $(CHECKS_DIR)/eco-base-bad && sha256sum -c $(CURDIR)/eco/base.sha256) > $(CHECKS_DIR)/eco-base-bad/check.log 2>&1 \
	  || { echo "eco-base-check-bad: a moved component passed"; exit 1; }
	@grep -q "FAILED" $(CHECKS_DIR)/eco-base-bad/check.log && echo "eco-base-check-bad: the changed base fails, as it must"

# PATCH
ECO_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(cell_lib_dir)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))) \
  $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level)_tt.lib)

$(ECO_DIR)/patch/patch.tsv: $(BASE_PNR)/final.odb $(ECO_DIR)/synth/bfe_top.v scripts/eco_patch.py | eco-base-check
	@mkdir -p $(@D)
	@echo "eco: patch of the 1.0 top against the new RTL"
	@python3 scripts/eco_patch.py --top bfe_top --base $(BASE_PNR)/bfe_top.v --new $(ECO_DIR)/synth/bfe_top.v \
	  $(foreach lib,$(ECO_LIBS),--lib $(lib)) --exclude 'port:scan_out*' --exclude 'box:*/scan_in*' \
	  --patch $@.new --report $(@D)/patch.rpt > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }
	@mv $@.new $@
	@grep "^endpoints\|^cells added" $(@D)/patch.rpt

eco-patch: $(ECO_DIR)/patch/patch.tsv

# The bad input is the base netlist with one register renamed, which the new netlist lacks: the
# patch must refuse a base that is not the design it was made for.
.PHONY: eco-patch-bad
eco-patch-bad: $(ECO_DIR)/synth/bfe_top.v
	@mkdir -p $(CHECKS_DIR)/eco-patch-bad
	@sed 's/u_frontend.u_lookup.result_no_bos\$$_DFF_P_/u_frontend.u_lookup.renamed_no_bos$$_DFF_P_/' \
	  $(BASE_PNR)/bfe_top.v > $(CHECKS_DIR)/eco-patch-bad/base.v
	@! cmp -s $(BASE_PNR)/bfe_top.v $(CHECKS_DIR)/eco-patch-bad/base.v || { echo "eco-patch-bad: the edit changed nothing"; exit 1; }
	@! python3 scripts/eco_patch.py --top bfe_top --base $(CHECKS_DIR)/eco-patch-bad/base.v --new $(ECO_DIR)/synth/bfe_top.v \
	  $(foreach lib,$(ECO_LIBS),--lib $(lib)) --exclude 'port:scan_out*' --exclude 'box:*/scan_in*' \
	  --patch $(CHECKS_DIR)/eco-patch-bad/patch.tsv --report $(CHECKS_DIR)/eco-patch-bad/patch.rpt \
	  > $(CHECKS_DIR)/eco-patch-bad/patch.log 2>&1 || { echo "eco-patch-bad: a renamed register passed"; exit 1; }
	@grep -q "missing from the new one" $(CHECKS_DIR)/eco-patch-bad/patch.log \
	  || { cat $(CHECKS_DIR)/eco-patch-bad/patch.log; echo "eco-patch-bad: the renamed register was not reported"; exit 1; }
	@echo "eco-patch-bad: the bad input fails, as it must ($(CHECKS_DIR)/eco-patch-bad/patch.log)"

# LAYOUT STAGES
# $(1) stage, $(2) stage script, $(3) inputs, $(4) more variables
define eco_stage
$(ECO_PNR)/$(1).sha256: $(3) FORCE
	$$(call stamp,$(3) flow/stages/$(2).tcl $$(FLOW_LIB) flow/eco/bfe_top.tcl flow/eco/lib.tcl $$(wildcard flow/bfe_top/*.tcl) \
	  constraints/bfe_top.sdc constraints/margins.sdc $$(PARTITION_LIBS),$$(pnr_version))

$(ECO_PNR)/$(1).odb: $(ECO_PNR)/$(1).sha256
	@rm -f $$@
	$$(call place_route,flow/stages/$(2).tcl,bfe_top,$(ECO_DIR)/synth/bfe_top.v,constraints/bfe_top.sdc,$(ECO_PNR),$(1),CORNERS="SS FF" $(4))
endef

$(eval $(call eco_stage,eco,eco,$(BASE_PNR)/final.odb $(ECO_DIR)/patch/patch.tsv $(BASE_PNR)/reports/scan_chains.tsv,\
  BASE_DB=$(BASE_PNR)/final.odb PATCH=$(ECO_DIR)/patch/patch.tsv BASE_CHAINS=$(BASE_PNR)/reports/scan_chains.tsv))
$(eval $(call eco_stage,route,eco_repair,$(ECO_PNR)/eco.odb))
$(eval $(call eco_stage,final,finish,$(ECO_PNR)/route.odb))
$(ECO_PNR)/final.spef $(ECO_PNR)/final.def: $(ECO_PNR)/final.odb ;

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.odb scripts/merge_gds.py $(block_gds_bfe_top)
	@echo "gds: bfe_top ECO"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_PNR)/final.def --top bfe_top \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(CELL_LEFS) $(block_lefs_bfe_top),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--cell-gds $(gds)) $(foreach gds,$(block_gds_bfe_top),--block-gds $(gds)) \
	  -o $@ > $(ECO_PNR)/gds.log 2>&1 || { tail -20 $(ECO_PNR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_PNR)/gds.log

eco-layout: $(ECO_PNR)/final.gds

# Each stage of the ECO timed in both modes at SS and FF, one corner a session.
eco-timing: $(ECO_PNR)/final.odb
	$(foreach stage,eco route final,$(foreach mode,func shift,$(foreach corner,SS FF,\
	  $(call place_route,flow/stages/timing.tcl,bfe_top,$(ECO_DIR)/synth/bfe_top.v,constraints/bfe_top.$(mode).sdc,$(ECO_PNR),timing_$(stage)_$(mode)_$(corner),STAGE=$(stage) CORNER=$(corner))$(newline))))
	@cat $(foreach stage,eco route final,$(foreach run,func_ss func_ff shift_ss shift_ff,$(ECO_PNR)/reports/$(stage)_$(run).summary))

eco-picture: $(ECO_PNR)/final.odb
	@QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$(block_lefs_bfe_top)" DEF=$(ECO_PNR)/final.def \
	  PICTURE=$(ECO_PNR)/final.png openroad -exit -no_splash scripts/picture.tcl > $(ECO_PNR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/picture.log; exit 1; }
	@$(PYTHON_EXE) scripts/eco_picture.py --def $(ECO_PNR)/final.def --report $(ECO_PNR)/reports/eco.rpt \
	  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) -o $(ECO_PNR)/eco_cells.png
	@echo "pictures: $(ECO_PNR)/final.png $(ECO_PNR)/eco_cells.png"

# EQUIVALENCE
# The ECO's final netlist against the patched RTL.
.PHONY: eq-bfe_top_eco
eq-bfe_top_eco: $(ECO_PNR)/final.odb
	$(call export_netlist,$(ECO_PNR)/final.odb,$(ECO_PNR)/final.v)
	$(call equivalence,bfe_top,$(ECO_PNR)/final.v,$(ECO_DIR)/synth/stages,$(clocks_bfe_top),$(boxes_bfe_top),$(BUILD)/eq/bfe_top_eco,$(ECO_RTL))

# SCAN SHIFT CHECK OF THE ECO LAYOUT
# The final netlist of the ECO, whose chains hold the new registers, with the partitions' own.
$(SCAN_DIR)/bfe_top_eco/bfe_top.v: $(ECO_PNR)/final.odb
	@mkdir -p $(@D)
	$(call export_netlist,$<,$@)

scan-check-bfe_top_eco: $(SCAN_DIR)/cells.v $(SCAN_DIR)/bfe_top_eco/bfe_top.v $(foreach level,$(PARTITIONS),$(SCAN_DIR)/$(level)/$(level).v)
	@python3 scripts/scan_shift_check.py bench bfe_top --out $(SCAN_DIR)/bfe_top_eco --models $(SCAN_DIR)/cells.v \
	  --level-files bfe_top=$(SCAN_DIR)/bfe_top_eco/bfe_top.v,$(ECO_PNR)/reports/scan_chains.tsv \
	  $(foreach level,$(PARTITIONS),--level-files $(level)=$(SCAN_DIR)/$(level)/$(level).v,$(BUILD)/$(level)/pnr/reports/scan_chains.tsv)
	$(call shift_simulation,$(SCAN_DIR)/bfe_top_eco)
	@python3 scripts/scan_shift_check.py judge $(SCAN_DIR)/bfe_top_eco

# The final netlist of the ECO's top, for the hand-off. The own checks' make writes it itself.
ifneq ($(CHECKS_DIR),$(BUILD)/checks-eco)
$(BUILD)/checks-eco/netlists/bfe_top.v: $(ECO_PNR)/final.spef
	@mkdir -p $(@D)
	$(call export_netlist,$(ECO_PNR)/final.odb,$@)
endif

# OWN CHECKS OF THE ECO LAYOUT
# The same checks as release 1.0's, run in a make of their own on the ECO's top with the
# partitions of 1.0, and with the patched RTL where they read the RTL.
ECO_CHECK_VARIABLES = TOP_PNR=$(ECO_PNR) TOP_SYNTH=$(ECO_DIR)/synth/bfe_top.v CHECKS_DIR=$(BUILD)/checks-eco \
  XCHECK_REPLACE="$(foreach file,$(RTL),$(if $(shell cmp -s $(file) $(ECO_SRC)/$(file) || echo changed),$(file)=$(ECO_SRC)/$(file)))"

eco-own-checks: $(ECO_PNR)/final.gds
	$(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) own-checks

# Hold cells, bus plan and power breakdown of the ECO, which make runs on request as for 1.0.
.PHONY: eco-hold-cells eco-bus-plan
eco-hold-cells: $(ECO_PNR)/final.gds
	$(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) hold-cells

eco-bus-plan: $(ECO_PNR)/final.gds
	$(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) bus-plan
