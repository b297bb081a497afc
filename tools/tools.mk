# VERSIONS
# Each stage stamp starts with the version line of the tool that runs the stage.
synth_version = gatesyn --version
pnr_version = laypnr --version

tools-check:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# SYNTHESIS
# $(1) level, $(2) constraints, $(3) output folder, $(4) RTL files in place of RTL (optional)
define synthesize
	@mkdir -p $(3)
	@rm -f $(3)/$(1).v
	@echo "synthesis: $(1)"
	@LEVEL=$(1) SDC=$(2) OUT_DIR=$(3) THREADS=$(THREADS) RTL="$(if $(4),$(4),$(RTL))" $(if $(QUEUE_DEPTH),QUEUE_DEPTH=$(QUEUE_DEPTH)) \
	  gatesyn tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(3)/synth.log
	@cat $(3)/vt.rpt
endef

# PLACE AND ROUTE
# The hooks take part in every layout stage's stamp.
PNR_HOOKS = tools/hold_repair.tcl

# $(1) stage script, $(2) level, $(3) netlist, $(4) constraints, $(5) output folder, $(6) log name, $(7) more variables
define place_route
	@mkdir -p $(5)
	@echo "$(6): $(2)"
	@LEVEL=$(2) NETLIST=$(3) SDC=$(4) OUT_DIR=$(5) THREADS=$(THREADS) HOLD_REPAIR_HOOK=$(PNR_HOOKS) $(7) \
	  laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(5)/$(6).log $(1) > /dev/null \
	  || { tail -30 $(5)/$(6).log; exit 1; }
endef

# Writes the gate netlist of a placed database, without the tap and filler cells, for the equivalence check.
# $(1) database, $(2) netlist
define export_netlist
	@echo "netlist: $(2)"
	@DB=$(1) NETLIST=$(2) laypnr -exit -no_init -no_splash -threads $(THREADS) tools/export_netlist.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
endef

# EQUIVALENCE
cell_lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(cell_lib_dir)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32 $(PART_MACROS),$(cell_lib_dir)/$(macro).lib)
EQUIV_BUDGET ?= 1800

# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below.
# The stitch feeds the black boxes' scan_in pins from the level's own chains, where the RTL feeds
# them from its scan_in pins. Both sides tie them low, since every partition's own check proves
# that scan_in reaches no register of its function with scan_en at 0.
# $(1) level, $(2) netlist, $(3) stages folder of its synthesis, $(4) clocks, $(5) black boxes, $(6) folder,
# $(7) RTL files in place of RTL (optional)
define equivalence
	@rm -rf $(6)
	@mkdir -p $(6)/in
	@echo "equivalence: $(2) against the RTL of $(1)"
	@gatesyn ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
	  --remove-port scan_out -o $(6)/in/ref.v --findings $(6)/in/ref.found $(if $(7),$(7),$(RTL)) > $(6)/ref.log 2>&1 \
	  || { cat $(6)/ref.log; exit 1; }
	$(if $(5),@python3 tools/remove_ports.py $(6)/in/ref.v $(6)/in/ref.v --top $(1) \
	  --boxes $(6)/in/ref.v.boxes --tie-low scan_in)
	@python3 tools/remove_ports.py $(2) $(6)/in/net.v --top $(1) --port scan_out \
	  $(if $(5),--boxes $(6)/in/ref.v.boxes --tie-low scan_in)
	@cp -r $(3) $(6)/in/stages
	@sed -e "s|@TOP@|$(1)|" \
	  -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,\]|]|" \
	  -e "s|@CLOCKS@|$(foreach clock,$(4),'$(clock)',)|; s|,\]|]|" \
	  -e "s|@CONTROL_RULE@|$(if $(word 2,$(4)),off,on)|" \
	  -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(6)/in/ref.found && echo dont_care || echo free)|" \
	  -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/eqcheck.yaml.in > $(6)/job.yaml
	@cd $$(realpath $(6)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.log || tail -20 eqcheck.log; exit $$status; }
endef

# SCAN SHIFT SIMULATION
# Runs the scan testbench of a folder (sources.f) in four states from X, with cell timing off,
# and writes shift.log there.
# $(1) folder
define shift_simulation
	@echo "simulation: $(1)"
	@cd $(1) && poppy sim -nospecify --threads $(THREADS) -f sources.f --top scan_tb > shift.log 2>&1 \
	  || { tail -20 shift.log; exit 1; }
endef

# TIMING SESSION
# Runs a timing script on netlists and parasitics that the layouts wrote, with the variables $(3),
# and writes the exit status beside the log, so that the caller judges the run and can expect a
# failure.
# $(1) script, $(2) log path without its extension, $(3) variables
define timing_session
	@mkdir -p $(dir $(2))
	@echo "timing: $(2)"
	@$(3) THREADS=$(THREADS) laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2).log $(1) > /dev/null; \
	  echo $$? > $(2).status
endef

# FOUR-STATE SIMULATION
# Runs the testbench $(2) of a folder (sources.f) in four states from X, with cell timing off,
# and writes the log $(3) there with the exit status beside it, for the caller to judge.
# $(1) folder, $(2) testbench top, $(3) log name
define four_state_simulation
	@echo "simulation: $(1)"
	@cd $(1) && { poppy sim -nospecify --threads $(THREADS) -f sources.f --top $(2) > $(3) 2>&1; \
	  echo $$? > $(3).status; }
endef
