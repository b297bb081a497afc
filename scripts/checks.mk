# OWN CHECKS
# Flat timing across the levels, a four-state reset check of the top, and the targets that the
# sign-off command does not measure. Each also runs once on a bad input and must fail there.
CHECKS_DIR = $(BUILD)/checks
CHECK_LEVELS = $(PARTITIONS) bfe_top
# The top's layout and synthesis: a part's release 1.7 ECO, or without GRADE release 1.0's top.
# The own checks of the release 1.2 part's ECOs point these at their layouts.
TOP_PNR = $(if $(GRADE),$(ENTRY_PNR),$(BUILD)/bfe_top/pnr)
TOP_SYNTH = $(if $(GRADE),$(ENTRY_DIR)/synth/bfe_top.v,$(BUILD)/bfe_top/synth/bfe_top.v)
XCHECK_REPLACE =

# BAD INPUTS
# A run of a check's verdict on a bad input writes the report, with the failures that the bad
# input must cause, to a log of its own, and the console gets one line that says the bad input
# failed as it must and names the log, so that a build's output shows FAIL only where a check
# failed. When the bad input does not fail as it must, the console gets the whole log and the
# target fails. A check that reads its bad input's report itself keeps it in a log the same way.
# $(1) log, $(2) command that exits with status 0 only when the bad input failed as it must
define bad_input
	@mkdir -p $(dir $(1))
	@{ $(2); } > $(1) 2>&1 || { cat $(1); echo "$@: FAIL, the bad input did not fail as it must ($(1))"; exit 1; }
	@echo "$@: the bad input fails, as it must ($(1))"
endef

.PHONY: own-checks flat-timing flat-timing-bad xcheck xcheck-bad check-targets check-targets-bad
own-checks: flat-timing flat-timing-bad xcheck xcheck-bad check-targets check-targets-bad

# FINAL NETLISTS
# Each level's gate netlist is written again from its final database whenever the layout has
# written new parasitics, so that the netlist and the SPEF always come from one database.
CHECK_NETLIST_DIR = $(CHECKS_DIR)/netlists
CHECK_NETLISTS = $(foreach level,$(CHECK_LEVELS),$(CHECK_NETLIST_DIR)/$(level).v)

$(CHECK_NETLIST_DIR)/bfe_top.v: $(TOP_PNR)/final.spef
	@mkdir -p $(@D)
	$(call export_netlist,$(TOP_PNR)/final.odb,$@)

$(CHECK_NETLIST_DIR)/%.v: $(BUILD)/%/pnr/final.spef
	@mkdir -p $(@D)
	$(call export_netlist,$(BUILD)/$*/pnr/final.odb,$@)

# FLAT TIMING
# The top links flat with the partitions' final netlists, reads the top's SPEF and each
# partition's SPEF on every instance of it, and is timed one mode and corner a session. ASAP7
# has one extraction rule set, so the same SPEF serves SS and FF.
FLAT_DIR = $(CHECKS_DIR)/flat
FLAT_RUNS = func_ss func_ff shift_ss shift_ff
FLAT_SPEFS = bfe_top=$(TOP_PNR)/final.spef \
  $(foreach slice,0 1 2 3,u_slice$(slice)=$(BUILD)/bfe_slice/pnr/final.spef) \
  u_copy=$(BUILD)/bfe_copy/pnr/final.spef
FLAT_UNANNOTATED_LIMIT ?= 10
corner_ss := SS
corner_ff := FF

# $(1) mode, $(2) corner, $(3) output folder, $(4) constraints, $(5) SPEFs
flat_variables = TOP=bfe_top MODE=$(1) CORNER=$(corner_$(2)) SDC=$(4) OUT_DIR=$(3) \
  NETLISTS="$(CHECK_NETLISTS)" SPEFS="$(5)" UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT)

# $(1) mode, $(2) corner
define flat_session
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): $$(CHECK_NETLISTS)
	$$(call timing_session,scripts/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(2),$$(call flat_variables,$(1),$(2),$(FLAT_DIR)/$(1)_$(2),$(call sdc,bfe_top,$(1)),$$(FLAT_SPEFS)))
endef

$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call flat_session,$(mode),$(corner)))))

flat-timing: $(foreach run,$(FLAT_RUNS),flat-timing-$(subst _,-,$(run)))
	@python3 scripts/flat_timing_tables.py $(FLAT_DIR) $(FLAT_RUNS)

# Two bad inputs, each of which must fail the session: the copy builder's SPEF cut after its
# first 5,000 nets, and the top's constraints with the core period tightened to 700 ps in a copy.
FLAT_BAD_DIR = $(CHECKS_DIR)/flat-bad
FLAT_BAD_SPEF = $(FLAT_BAD_DIR)/bfe_copy_cut.spef

flat-timing-bad: $(CHECK_NETLISTS)
	@mkdir -p $(FLAT_BAD_DIR)/constraints
	@awk '/^\*D_NET/ && ++nets > 5000 {exit} {print}' $(BUILD)/bfe_copy/pnr/final.spef > $(FLAT_BAD_SPEF)
	$(call timing_session,scripts/flat_timing.tcl,$(FLAT_BAD_DIR)/cut_spef,$(call flat_variables,func,ss,$(FLAT_BAD_DIR)/cut_spef,$(call sdc,bfe_top,func),$(subst $(BUILD)/bfe_copy/pnr/final.spef,$(FLAT_BAD_SPEF),$(FLAT_SPEFS))))
	$(call bad_input,$(FLAT_BAD_DIR)/cut_spef_verdict.log,python3 scripts/flat_timing_tables.py $(FLAT_BAD_DIR) cut_spef --expect-fail "loaded nets have no parasitics")
	@cp $(call sdc,bfe_top,func) constraints/margins.sdc $(FLAT_BAD_DIR)/constraints/
	@sed -f tests/cases/flat_tight_period.sed $(call sdc,bfe_top) > $(FLAT_BAD_DIR)/$(call sdc,bfe_top)
	$(call timing_session,scripts/flat_timing.tcl,$(FLAT_BAD_DIR)/tight_period,$(call flat_variables,func,ss,$(FLAT_BAD_DIR)/tight_period,$(FLAT_BAD_DIR)/$(call sdc,bfe_top,func),$(FLAT_SPEFS)))
	$(call bad_input,$(FLAT_BAD_DIR)/tight_period_verdict.log,python3 scripts/flat_timing_tables.py $(FLAT_BAD_DIR) tight_period --expect-fail "setup: WNS -")

# FOUR-STATE RESET CHECK
# The RTL, the synthesized netlists and the final netlists, each with the partitions' own.
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_CELLS = $(XCHECK_DIR)/cells.v
xcheck_netlists_synth = $(foreach level,$(PARTITIONS),--netlist $(BUILD)/$(level)/synth/$(level).v) --netlist $(TOP_SYNTH)
xcheck_netlists_final = $(foreach netlist,$(CHECK_NETLISTS),--netlist $(netlist))

xcheck: $(CHECK_NETLISTS)
	@python3 scripts/scan_shift_check.py models $(XCHECK_CELLS)
	@python3 scripts/xcheck/xcheck.py prepare --out $(XCHECK_DIR)/rtl $(foreach pair,$(XCHECK_REPLACE),--replace $(pair))
	$(call four_state_simulation,$(XCHECK_DIR)/rtl,bfe_xcheck_tb,xcheck.log)
	@python3 scripts/xcheck/xcheck.py prepare --out $(XCHECK_DIR)/synth --models $(XCHECK_CELLS) $(xcheck_netlists_synth)
	$(call four_state_simulation,$(XCHECK_DIR)/synth,bfe_xcheck_tb,xcheck.log)
	@python3 scripts/xcheck/xcheck.py prepare --out $(XCHECK_DIR)/final --models $(XCHECK_CELLS) $(xcheck_netlists_final)
	$(call four_state_simulation,$(XCHECK_DIR)/final,bfe_xcheck_tb,xcheck.log)
	@python3 scripts/xcheck/xcheck.py judge $(foreach run,rtl synth final,$(XCHECK_DIR)/$(run)/xcheck.log)

# The bad input is a copy of the header buffer without the reset of its count and pointers, kept
# in the check's own folder.
XCHECK_BAD_DIR = $(CHECKS_DIR)/xcheck-bad

xcheck-bad:
	@mkdir -p $(XCHECK_BAD_DIR)
	@sed -f tests/cases/xcheck_buffer_reset_removed.sed rtl/bfe_frontend_buffer.sv > $(XCHECK_BAD_DIR)/bfe_frontend_buffer.sv
	@! cmp -s rtl/bfe_frontend_buffer.sv $(XCHECK_BAD_DIR)/bfe_frontend_buffer.sv || { echo "xcheck-bad: the edit changed nothing"; exit 1; }
	@python3 scripts/xcheck/xcheck.py prepare --out $(XCHECK_BAD_DIR) \
	  --replace rtl/bfe_frontend_buffer.sv=$(XCHECK_BAD_DIR)/bfe_frontend_buffer.sv
	$(call four_state_simulation,$(XCHECK_BAD_DIR),bfe_xcheck_tb,xcheck.log)
	$(call bad_input,$(XCHECK_BAD_DIR)/verdict.log,python3 scripts/xcheck/xcheck.py judge --expect-fail $(XCHECK_BAD_DIR)/xcheck.log)

# TARGETS
# The clock arrivals come from the functional flat sessions, which run first.
TARGETS_CASES = tests/cases

check-targets: flat-timing-func-ss flat-timing-func-ff
	@python3 scripts/check_targets.py --build $(BUILD) --flat $(FLAT_DIR) --top-def $(TOP_PNR)/final.def \
	  $(foreach level,$(CHECK_LEVELS),--netlist $(level)=$(CHECK_NETLIST_DIR)/$(level).v)$(PART_OUTLINE)

# Small layouts and netlists that miss every target once. The top's layout (420 x 210 um) also
# exceeds the die area of a part that sets one.
TARGETS_BAD_LOG = $(CHECKS_DIR)/targets-bad/verdict.log

check-targets-bad:
	$(call bad_input,$(TARGETS_BAD_LOG),python3 scripts/check_targets.py --build $(BUILD) \
	  $(foreach level,$(CHECK_LEVELS),--netlist $(level)=$(TARGETS_CASES)/targets_$(subst bfe_,,$(level)).v) \
	  --floorplan bfe_slice=$(TARGETS_CASES)/targets_slice_floorplan.def \
	  --floorplan bfe_copy=$(TARGETS_CASES)/targets_no_floorplan.def \
	  --top-def $(TARGETS_CASES)/targets_top.def --partition-lef $(TARGETS_CASES)/targets_partitions.lef \
	  --flat $(TARGETS_CASES)/targets_flat \
	  --expect-fail "SLVT is" --expect-fail "SRAM macros" --expect-fail "bfe_slice starts at" \
	  --expect-fail "cannot read the floorplan of bfe_copy" --expect-fail "the top is 2.00:1" \
	  --expect-fail "between u_slice3 and u_copy" --expect-fail "lists 1 instances" \
	  --expect-fail "u_slice2 registers arrive"$(PART_OUTLINE)$(if $(PART_OUTLINE), --expect-fail "the top's die area is"))

# A part in outlines of its own is held to its own outline targets, every other part to those of
# release 1.0. The floorplan check of the slice takes the same option.
PART_OUTLINE = $(if $(filter compact m256,$(GRADE)), --part $(GRADE))

# BUS PLAN
# The generated tables of doc/bus_plan.rst, read from the final layouts and netlists and the flat
# timing tables as they stand, so that nothing is rebuilt. They are written into the build and
# compared with the committed document, which only bus-plan-update rewrites. A layout without a
# document of its own (BUS_PLAN_DOC empty, as the 1.0 and 1.1 tops) only writes them, and
# make metal-bus-plan compares the 1.2 top with doc/bus_plan.rst. The bad inputs are
# the top's routed DEF cut before its NETS section, and a copy of the committed document with the
# ingress bus given two segments.
BUS_PLAN_BAD_DIR = $(CHECKS_DIR)/bus-plan-bad
BUS_PLAN_DOC = $(if $(GRADE),doc/bus_plan_$(GRADE).rst)
BUS_PLAN_PART_DOC = $(or $(BUS_PLAN_DOC),doc/bus_plan.rst)
BUS_PLAN_OUT = $(CHECKS_DIR)/bus_plan.rst
BUS_PLAN_BAD_DOC = $(BUS_PLAN_BAD_DIR)/changed_figure.rst
bus_plan = python3 scripts/bus_plan.py --build $(BUILD) --flat $(FLAT_DIR) --def bfe_top=$(1)

.PHONY: bus-plan bus-plan-bad bus-plan-update
bus-plan:
	@$(call bus_plan,$(TOP_PNR)/final.def) --out $(BUS_PLAN_OUT) $(if $(BUS_PLAN_DOC),--compare $(BUS_PLAN_DOC))

bus-plan-update:
	@$(call bus_plan,$(TOP_PNR)/final.def) --update $(BUS_PLAN_DOC)

bus-plan-bad:
	@mkdir -p $(BUS_PLAN_BAD_DIR)
	@awk '/^NETS /{exit} {print}' $(BUILD)/bfe_top/pnr/final.def > $(BUS_PLAN_BAD_DIR)/bfe_top.def
	@! $(call bus_plan,$(BUS_PLAN_BAD_DIR)/bfe_top.def) > $(BUS_PLAN_BAD_DIR)/bus_plan.log 2>&1 \
	  || { echo "bus-plan-bad: a DEF without nets passed"; exit 1; }
	@grep -q "no NETS section" $(BUS_PLAN_BAD_DIR)/bus_plan.log \
	  || { cat $(BUS_PLAN_BAD_DIR)/bus_plan.log; echo "bus-plan-bad: the missing NETS section was not reported"; exit 1; }
	@sed 's/^\(   ingress  *\)1  /\12  /' $(BUS_PLAN_PART_DOC) > $(BUS_PLAN_BAD_DOC)
	@! cmp -s $(BUS_PLAN_PART_DOC) $(BUS_PLAN_BAD_DOC) || { echo "bus-plan-bad: the edit changed nothing"; exit 1; }
	@! $(call bus_plan,$(TOP_PNR)/final.def) --compare $(BUS_PLAN_BAD_DOC) \
	  > $(BUS_PLAN_BAD_DIR)/compare.log 2>&1 \
	  || { echo "bus-plan-bad: a changed figure passed"; exit 1; }
	@grep -q "differ from the build's" $(BUS_PLAN_BAD_DIR)/compare.log \
	  && grep -qE "^-   ingress +2  " $(BUS_PLAN_BAD_DIR)/compare.log \
	  || { cat $(BUS_PLAN_BAD_DIR)/compare.log; echo "bus-plan-bad: the changed figure was not reported"; exit 1; }
	@echo "bus-plan-bad: both bad inputs fail, as they must ($(BUS_PLAN_BAD_DIR)/bus_plan.log, $(BUS_PLAN_BAD_DIR)/compare.log)"

# HOLD CELLS
# Hold cells of each level by the pins that they serve, against their share of the placed cells.
# The table is written for every level before the verdict, so a level over the limit still
# leaves the whole table. The bad input is the slice netlist with the output net of its first
# delay cell on a plain net renamed, so that the cell drives nothing.
HOLD_CELLS_TSV = $(CHECKS_DIR)/hold_cells.tsv
HOLD_CELLS_BAD_DIR = $(CHECKS_DIR)/hold-cells-bad
HOLD_CELLS_BAD_NETLIST = $(HOLD_CELLS_BAD_DIR)/bfe_slice.v

.PHONY: hold-cells hold-cells-bad
hold-cells: $(CHECK_NETLISTS)
	@python3 scripts/hold_cells.py --out $(HOLD_CELLS_TSV) \
	  $(foreach level,$(CHECK_LEVELS),--netlist $(level)=$(CHECK_NETLIST_DIR)/$(level).v)

hold-cells-bad: $(CHECK_NETLIST_DIR)/bfe_slice.v
	@mkdir -p $(HOLD_CELLS_BAD_DIR)
	@awk '!done && /^ *HB[0-9]xp67_[^ ]+ hold[0-9]+ \(/ {cut = 1} \
	  cut && /\.Y\(/ {if ($$0 ~ /\.Y\([A-Za-z_][A-Za-z0-9_]*\)/) {sub(/\.Y\([A-Za-z_][A-Za-z0-9_]*/, "&_cut"); done = 1} cut = 0} \
	  {print}' $< > $(HOLD_CELLS_BAD_NETLIST)
	@! cmp -s $< $(HOLD_CELLS_BAD_NETLIST) || { echo "hold-cells-bad: the edit changed nothing"; exit 1; }
	@! python3 scripts/hold_cells.py --netlist bfe_slice=$(HOLD_CELLS_BAD_NETLIST) \
	  > $(HOLD_CELLS_BAD_DIR)/hold_cells.log 2>&1 \
	  || { echo "hold-cells-bad: a delay cell without loads passed"; exit 1; }
	@grep -qE "^FAIL: bfe_slice: hold cell hold[0-9]+ drives nothing" $(HOLD_CELLS_BAD_DIR)/hold_cells.log \
	  || { cat $(HOLD_CELLS_BAD_DIR)/hold_cells.log; echo "hold-cells-bad: the cut net was not reported"; exit 1; }
	@echo "hold-cells-bad: the bad input fails, as it must ($(HOLD_CELLS_BAD_DIR)/hold_cells.log)"

# AREA BY GROUP
# The cell area of each level's routed DEF and of the whole design by group of cells, read from
# the DEFs as they stand, so that nothing is rebuilt and a missing DEF fails. The bad inputs are
# copies of the slice DEF, one with the master of its first hold cell renamed, which has no LEF
# size, and one without its COMPONENTS section.
AREA_GROUPS_TSV = $(CHECKS_DIR)/area_groups.tsv
AREA_GROUPS_BAD_DIR = $(CHECKS_DIR)/area-groups-bad
AREA_GROUPS_SLICE = $(BUILD)/bfe_slice/pnr/final.def
area_groups = python3 scripts/area_groups.py $(foreach lef,$(CELL_LEFS),--lef $(lef))

.PHONY: area-groups area-groups-bad
area-groups:
	@$(area_groups) $(foreach lef,$(PARTITION_VIEWS),--lef $(lef)) --out $(AREA_GROUPS_TSV) \
	  $(foreach level,$(PARTITIONS),--def $(level)=$(BUILD)/$(level)/pnr/final.def) --def bfe_top=$(TOP_PNR)/final.def

area-groups-bad:
	@mkdir -p $(AREA_GROUPS_BAD_DIR)
	@test -f $(AREA_GROUPS_SLICE) || { echo "area-groups-bad: no routed DEF at $(AREA_GROUPS_SLICE)"; exit 1; }
	@sed '0,/^ *- hold[0-9]* /s/^\( *- hold[0-9]* [^ ]*\)/\1_RENAMED/' $(AREA_GROUPS_SLICE) > $(AREA_GROUPS_BAD_DIR)/renamed.def
	@! cmp -s $(AREA_GROUPS_SLICE) $(AREA_GROUPS_BAD_DIR)/renamed.def || { echo "area-groups-bad: the edit changed nothing"; exit 1; }
	@! $(area_groups) --def bfe_slice=$(AREA_GROUPS_BAD_DIR)/renamed.def > $(AREA_GROUPS_BAD_DIR)/renamed.log 2>&1 \
	  || { echo "area-groups-bad: a master without a LEF size passed"; exit 1; }
	@grep -qE "^FAIL: bfe_slice: no LEF size for master [^ ]+_RENAMED \(1 component\)$$" $(AREA_GROUPS_BAD_DIR)/renamed.log \
	  || { cat $(AREA_GROUPS_BAD_DIR)/renamed.log; echo "area-groups-bad: the renamed master was not reported"; exit 1; }
	@awk '/^COMPONENTS /{skip = 1} !skip {print} /^END COMPONENTS/{skip = 0}' $(AREA_GROUPS_SLICE) \
	  > $(AREA_GROUPS_BAD_DIR)/no_components.def
	@! $(area_groups) --def bfe_slice=$(AREA_GROUPS_BAD_DIR)/no_components.def > $(AREA_GROUPS_BAD_DIR)/no_components.log 2>&1 \
	  || { echo "area-groups-bad: a DEF without components passed"; exit 1; }
	@grep -q "^FAIL: bfe_slice: .* has no COMPONENTS section$$" $(AREA_GROUPS_BAD_DIR)/no_components.log \
	  || { cat $(AREA_GROUPS_BAD_DIR)/no_components.log; echo "area-groups-bad: the missing section was not reported"; exit 1; }
	@echo "area-groups-bad: both bad inputs fail, as they must ($(AREA_GROUPS_BAD_DIR)/renamed.log, $(AREA_GROUPS_BAD_DIR)/no_components.log)"

# COUNTER UNIT TEST
# The event counter alone, preloaded below each carry and below the wrap. It passes with exit
# status 0, a COUNTER PASS line and no COUNTER FAIL line. The bad input is a copy of the counter
# with bit 31 of value held at 0, and passes only when the bench reports the mismatch, so that a
# compile error is never taken for the expected failure. The bench is listed first, so that its
# time unit also covers the counter.
COUNTER_DIR = $(CHECKS_DIR)/counter
COUNTER_BAD_DIR = $(CHECKS_DIR)/counter-bad
COUNTER_BENCH = tb/bfe_config_counter_tb.sv
COUNTER_MISMATCH = COUNTER FAIL.*value [0-9a-f]{8}, expected [0-9a-f]{8}

.PHONY: counter-test counter-test-bad
counter-test:
	@mkdir -p $(COUNTER_DIR)
	@printf '%s\n' $(abspath $(COUNTER_BENCH) rtl/bfe_config_counter.sv) > $(COUNTER_DIR)/sources.f
	$(call four_state_simulation,$(COUNTER_DIR),bfe_config_counter_tb,counter.log)
	@grep -h "COUNTER \(PASS\|FAIL\)" $(COUNTER_DIR)/counter.log | head -12; \
	  status=$$(cat $(COUNTER_DIR)/counter.log.status); \
	  if [ "$$status" = 0 ] && grep -q "^COUNTER PASS" $(COUNTER_DIR)/counter.log \
	    && ! grep -q "COUNTER FAIL" $(COUNTER_DIR)/counter.log; then \
	    echo "counter-test: PASS"; \
	  else \
	    tail -20 $(COUNTER_DIR)/counter.log; echo "counter-test: FAIL (status $$status)"; exit 1; \
	  fi

counter-test-bad:
	@mkdir -p $(COUNTER_BAD_DIR)
	@sed -f tests/cases/counter_top_bit_low.sed rtl/bfe_config_counter.sv > $(COUNTER_BAD_DIR)/bfe_config_counter.sv
	@! cmp -s rtl/bfe_config_counter.sv $(COUNTER_BAD_DIR)/bfe_config_counter.sv || { echo "counter-test-bad: the edit changed nothing"; exit 1; }
	@printf '%s\n' $(abspath $(COUNTER_BENCH) $(COUNTER_BAD_DIR)/bfe_config_counter.sv) > $(COUNTER_BAD_DIR)/sources.f
	$(call four_state_simulation,$(COUNTER_BAD_DIR),bfe_config_counter_tb,counter.log)
	@status=$$(cat $(COUNTER_BAD_DIR)/counter.log.status); \
	  if [ "$$status" != 0 ] && grep -qE "$(COUNTER_MISMATCH)" $(COUNTER_BAD_DIR)/counter.log \
	    && ! grep -q "COUNTER PASS" $(COUNTER_BAD_DIR)/counter.log; then \
	    echo "counter-test-bad: the bad input fails, as it must, with status $$status ($(COUNTER_BAD_DIR)/counter.log)"; \
	  else \
	    tail -20 $(COUNTER_BAD_DIR)/counter.log; \
	    echo "counter-test-bad: FAIL, expected the bench to report a mismatch (status $$status)"; exit 1; \
	  fi

# BUS LATENCIES
# The bench's latency run with a probe beside it, which times each slice's first packet from the
# accept at hdr_valid to its disp_in and from its lane_out to copy_valid, against the bus plan's
# counts. It passes with exit status 0, a LATENCY PASS line, no LATENCY FAIL line and the bench's
# own BENCH PASS. The bad input is the same run with a plan that gives slice 0's copies one lane
# station fewer, and passes only when the probe reports that count.
# The wrapper is listed first, so that its time unit also covers the bench and the RTL.
LATENCY_DIR = $(CHECKS_DIR)/latency
LATENCY_BAD_DIR = $(CHECKS_DIR)/latency-bad
LATENCY_SOURCES = tb/bfe_latency_tb.sv tb/bfe_latency_probe.sv \
  $(foreach model,fakeram_256x64 fakeram_256x128 fakeram7_256x32 $(PART_MACROS) ICGx1_ASAP7_75t_R,tb/models/$(model).v) \
  $(RTL) tb/bfe_tb.sv
LATENCY_MISMATCH = LATENCY FAIL slice 0: lane_out to copy_valid took 7 cycles, the plan gives 6

# $(1) folder, $(2) plusargs
define latency_sources
	@mkdir -p $(1)
	@rm -f $(1)/latency.tsv
	@printf '%s\n' $(abspath $(LATENCY_SOURCES)) $(2) > $(1)/sources.f
endef

.PHONY: latency latency-bad
latency:
	$(call latency_sources,$(LATENCY_DIR),+test=latency)
	$(call four_state_simulation,$(LATENCY_DIR),bfe_latency_tb,latency.log)
	@grep -h "^LATENCY\|^FIGURE first_copy\|^BENCH" $(LATENCY_DIR)/latency.log; \
	  status=$$(cat $(LATENCY_DIR)/latency.log.status); \
	  if [ "$$status" = 0 ] && grep -q "^LATENCY PASS" $(LATENCY_DIR)/latency.log \
	    && ! grep -q "LATENCY FAIL" $(LATENCY_DIR)/latency.log && grep -q "^BENCH PASS" $(LATENCY_DIR)/latency.log; then \
	    echo "latency: PASS, table in $(LATENCY_DIR)/latency.tsv"; \
	  else \
	    tail -20 $(LATENCY_DIR)/latency.log; echo "latency: FAIL (status $$status)"; exit 1; \
	  fi

latency-bad:
	$(call latency_sources,$(LATENCY_BAD_DIR),+test=latency +plan_lane_stations=0:2)
	$(call four_state_simulation,$(LATENCY_BAD_DIR),bfe_latency_tb,latency.log)
	@status=$$(cat $(LATENCY_BAD_DIR)/latency.log.status); \
	  if [ "$$status" != 0 ] && grep -q "^$(LATENCY_MISMATCH)$$" $(LATENCY_BAD_DIR)/latency.log \
	    && ! grep -q "^LATENCY PASS" $(LATENCY_BAD_DIR)/latency.log; then \
	    echo "latency-bad: the bad input fails, as it must, with status $$status ($(LATENCY_BAD_DIR)/latency.log)"; \
	  else \
	    tail -20 $(LATENCY_BAD_DIR)/latency.log; \
	    echo "latency-bad: FAIL, expected the probe to report slice 0's lane count (status $$status)"; exit 1; \
	  fi

# POWER BREAKDOWN
# The sign-off power of the partitions and of release 1.1's top (bfe_top-eco) by group of cells,
# read from the power run's own reports, and the top with each partition instance opened. POWER_BASE names a folder with an earlier run's
# sign-off folders, one per level, to print the change. POWER_BASE_CONFIG names the sign-off
# configurations of that run where its power.macro_mw differs. The bad input is a copy of the copy
# builder's folder whose instances.tsv lacks its first line with power above zero.
POWER_LEVELS = $(PARTITIONS) bfe_top-eco
POWER_BASE ?=
POWER_BASE_CONFIG ?= signoff
POWER_BAD_DIR = $(CHECKS_DIR)/power-breakdown-bad
POWER_BAD_SOURCE = $(BUILD)/signoff/bfe_copy
POWER_BAD_FOLDER = $(POWER_BAD_DIR)/bfe_copy

.PHONY: power-breakdown power-breakdown-bad
power-breakdown:
	@python3 scripts/power_breakdown.py $(foreach level,$(POWER_LEVELS),$(BUILD)/signoff/$(level)) \
	  $(if $(POWER_BASE),--base $(foreach level,$(POWER_LEVELS),$(POWER_BASE)/$(firstword $(subst -, ,$(level)))) --base-config $(POWER_BASE_CONFIG))

power-breakdown-bad:
	@rm -rf $(POWER_BAD_FOLDER)
	@mkdir -p $(POWER_BAD_FOLDER)/power $(POWER_BAD_FOLDER)/layout
	@ln -s $(abspath $(POWER_BAD_SOURCE))/report.json $(POWER_BAD_FOLDER)/report.json
	@ln -s $(abspath $(POWER_BAD_SOURCE))/layout/final.def $(POWER_BAD_FOLDER)/layout/final.def
	@for file in $(abspath $(POWER_BAD_SOURCE))/power/clocks.log $(abspath $(POWER_BAD_SOURCE))/power/power.tcl \
	  $(abspath $(wildcard $(POWER_BAD_SOURCE)/power/macro*.lib)); do ln -s $$file $(POWER_BAD_FOLDER)/power/; done
	@awk -F '\t' 'NR > 1 && !cut && $$6 > 0 {cut = 1; next} {print}' $(POWER_BAD_SOURCE)/power/instances.tsv \
	  > $(POWER_BAD_FOLDER)/power/instances.tsv
	@! cmp -s $(POWER_BAD_SOURCE)/power/instances.tsv $(POWER_BAD_FOLDER)/power/instances.tsv \
	  || { echo "power-breakdown-bad: the edit changed nothing"; exit 1; }
	@! python3 scripts/power_breakdown.py $(POWER_BAD_FOLDER) > $(POWER_BAD_DIR)/power_breakdown.log 2>&1 \
	  || { echo "power-breakdown-bad: an instances.tsv without one line passed"; exit 1; }
	@grep -q "without a line in instances.tsv" $(POWER_BAD_DIR)/power_breakdown.log \
	  && grep -q "the groups add up to" $(POWER_BAD_DIR)/power_breakdown.log \
	  || { cat $(POWER_BAD_DIR)/power_breakdown.log; echo "power-breakdown-bad: the missing line was not reported"; exit 1; }
	@echo "power-breakdown-bad: the bad input fails, as it must ($(POWER_BAD_DIR)/power_breakdown.log)"
