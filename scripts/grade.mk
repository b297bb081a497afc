# SPEED GRADE, LOW-POWER PART, COMPACT PART AND MEMORY DERIVATIVE
# A part is release 1.2 implemented again, with the same function and cycle counts: the 1.2 GHz
# grade at a shorter core period and the low-power part at release 1.2's period with its RAM
# clocks gated, both in the outlines of release 1.0, the compact part, the low-power part in
# smaller outlines, and the memory derivative (m256), the low-power part with each slice's mask
# table in one fakeram7_256x256 and the low-power part's copy builder. It builds in
# build/grade_GRADE from a copy of the sources with the release patches, and the part's own after
# them, applied as for the ECOs. Release 1.7's top of the part is an ECO on that routed top, with
# the reset-entry patch after the others (scripts/entry.mk), and the part's design descriptions,
# benches and RTL checks read the ECO's copy of the sources. The flow settings in flow/grade_GRADE/ follow each level's own, and the grade also has constraints
# of its own (constraints/LEVEL_1200*.sdc). Every level target runs for a part as make GRADE=PART
# TARGET, where PART is 1200, lp, compact or m256.
RELEASE_PATCHES = eco/bad_version.patch eco/reason_order.patch
GRADE_PATCHES_1200 = $(RELEASE_PATCHES)
GRADE_PATCHES_lp = $(RELEASE_PATCHES) eco/macro_clock_gates.patch
GRADE_PATCHES_compact = $(GRADE_PATCHES_lp)
GRADE_PATCHES_m256 = $(GRADE_PATCHES_lp) eco/mask_ram_256.patch
GRADE_PATCHES = $(GRADE_PATCHES_$(GRADE))
GRADE_PERIOD_NS_1200 = 0.833
GRADE_PERIOD_NS_lp = 0.889
GRADE_PERIOD_NS_compact = 0.889
GRADE_PERIOD_NS_m256 = 0.889
GRADE_PERIOD_NS = $(GRADE_PERIOD_NS_$(GRADE))
# The section of the budget note that gives the grade's port budgets.
GRADE_BUDGETS = 1.2 GHz grade

# Macros of a part beyond release 1.2's three, which synthesis, the layout sessions and the
# checks load beside them.
PART_MACROS_m256 = fakeram7_256x256
export PART_MACROS := $(PART_MACROS_$(GRADE))

ifneq ($(GRADE),)
GRADE_DIR = $(BUILD)/source
GRADE_SRC = $(GRADE_DIR)/src
$(eval $(call eco_source,$(GRADE_DIR),$(GRADE_PATCHES)))

RTL := $(addprefix $(GRADE_SRC)/,$(RTL))
PART_RTL := $(addprefix $(ENTRY_SRC)/,$(SOURCE_RTL))
export GRADE_SETTINGS := $(CURDIR)/flow/grade_$(GRADE)
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/synth/inputs.sha256: $(GRADE_SRC)/.applied))

# DESIGN DESCRIPTIONS
# Each level's description for the sign-off command, with its sources in the ECO's copy, the
# release's bench with every run of the top's, and the part's core period.
.PHONY: designs
designs: $(foreach level,$(LEVELS),$(BUILD)/designs/$(level).json)

$(BUILD)/designs/%.json: $(ENTRY_SRC)/.applied scripts/grade_design.py
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py --source $(ENTRY_SRC) --level $* --period $(GRADE_PERIOD_NS) \
	  --sdc $(call sdc,$*,func) -o $@

# OWN CHECKS OF A PART
# Flat timing, the targets and the bus latencies, each also on its bad input, and the hold-cell
# count's bad input. The count itself is make GRADE=... hold-cells. The bus plan reads the flat
# timing tables as they stand, so the part's make runs it and its bad input after these.
.PHONY: grade-own-checks
grade-own-checks: flat-timing flat-timing-bad check-targets check-targets-bad hold-cells-bad latency latency-bad \
  $(if $(filter lp compact m256,$(GRADE)),macro-gates macro-gates-bad macro-gates-label-bad gate-activity gate-activity-bad) \
  $(if $(filter compact m256,$(GRADE)),part-power-sources-check part-power-sources-check-bad) \
  $(if $(filter m256,$(GRADE)),copy-reuse-check copy-reuse-check-bad copy-stream-check copy-stream-check-bad macro-gates-mask-bad)

# SUPPLY SOURCES OF A PART
# A part in outlines of its own has its top's bump sources committed beside its sign-off file,
# and they must equal those that its last layout wrote. The bad input is a copy of them with one
# source moved.
PART_POWER_SOURCES = signoff/bfe_top_$(GRADE).power.toml
PART_POWER_SOURCES_BAD = $(BUILD)/checks/power-sources-bad/power.toml
.PHONY: part-power-sources-check part-power-sources-check-bad part-power-sources-update
part-power-sources-check:
	@tail -n +2 $(PART_POWER_SOURCES) | cmp -s - $(BUILD)/bfe_top/pnr/reports/power_sources.toml \
	  || { echo "part-power-sources-check: $(PART_POWER_SOURCES) differs from the layout's bump sources"; exit 1; }
	@echo "part-power-sources-check: the committed sources match the layout"

part-power-sources-check-bad:
	@mkdir -p $(dir $(PART_POWER_SOURCES_BAD))
	@sed '0,/\["M9", /s/\["M9", \([0-9.]*\)/["M9", 1\1/' $(PART_POWER_SOURCES) > $(PART_POWER_SOURCES_BAD)
	@! cmp -s $(PART_POWER_SOURCES) $(PART_POWER_SOURCES_BAD) || { echo "part-power-sources-check-bad: the edit changed nothing"; exit 1; }
	@! $(MAKE) --no-print-directory PART_POWER_SOURCES=$(PART_POWER_SOURCES_BAD) part-power-sources-check > $(PART_POWER_SOURCES_BAD).log 2>&1 \
	  || { echo "part-power-sources-check-bad: a moved source passed"; exit 1; }
	@grep -q "differs from the layout's bump sources" $(PART_POWER_SOURCES_BAD).log \
	  || { cat $(PART_POWER_SOURCES_BAD).log; echo "part-power-sources-check-bad: the moved source was not reported"; exit 1; }
	@echo "part-power-sources-check-bad: the bad input fails, as it must ($(PART_POWER_SOURCES_BAD).log)"

part-power-sources-update:
	@{ echo "# Generated by flow/lib/power_sources.tcl (make GRADE=$(GRADE) final-bfe_top, then make GRADE=$(GRADE) part-power-sources-update) from the bump model: 40 um grid per rail, 12 um landings on M9."; \
	  cat $(BUILD)/bfe_top/pnr/reports/power_sources.toml; } > $(PART_POWER_SOURCES)

# COPY BUILDER OF THE MEMORY DERIVATIVE
# The m256 part lays the copy builder out from the low-power part's netlist with that part's
# settings, and its DEF, SPEF and views must equal that part's byte for byte, since the part's
# top reads the low-power part's copy builder and its sign-off report. The GDS carries the time
# it was written and is left out. The bad input is a copy of the DEF with one component moved.
COPY_REUSE_FILES = pnr/final.def pnr/final.spef views/bfe_copy.lef views/bfe_copy_ss.lib views/bfe_copy_tt.lib views/bfe_copy_ff.lib
COPY_REUSE_BASE = build/grade_lp/bfe_copy
COPY_REUSE_BAD_DIR = $(BUILD)/checks/copy-reuse-bad
.PHONY: copy-reuse-check copy-reuse-check-bad
copy-reuse-check:
	@failed=""; for file in $(COPY_REUSE_FILES); do \
	  test -f $(COPY_REUSE_BASE)/$$file || { echo "copy-reuse-check: no $(COPY_REUSE_BASE)/$$file"; failed="$$failed $$file"; continue; }; \
	  test -f $(or $(COPY_REUSE_BUILT),$(BUILD)/bfe_copy)/$$file || { echo "copy-reuse-check: no $(or $(COPY_REUSE_BUILT),$(BUILD)/bfe_copy)/$$file"; failed="$$failed $$file"; continue; }; \
	  cmp -s $(COPY_REUSE_BASE)/$$file $(or $(COPY_REUSE_BUILT),$(BUILD)/bfe_copy)/$$file || { echo "copy-reuse-check: $$file differs from the low-power part's"; failed="$$failed $$file"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "copy-reuse-check: FAIL in$$failed"; exit 1; fi; \
	echo "copy-reuse-check: the copy builder's DEF, SPEF and views equal the low-power part's"

copy-reuse-check-bad:
	@rm -rf $(COPY_REUSE_BAD_DIR) && mkdir -p $(COPY_REUSE_BAD_DIR)/pnr $(COPY_REUSE_BAD_DIR)/views
	@for file in $(COPY_REUSE_FILES); do cp $(BUILD)/bfe_copy/$$file $(COPY_REUSE_BAD_DIR)/$$file; done
	@awk '!moved && / PLACED \( [0-9]+ [0-9]+ \) /{$$8 += 54; moved = 1} {print}' $(BUILD)/bfe_copy/pnr/final.def > $(COPY_REUSE_BAD_DIR)/pnr/final.def
	@! cmp -s $(BUILD)/bfe_copy/pnr/final.def $(COPY_REUSE_BAD_DIR)/pnr/final.def || { echo "copy-reuse-check-bad: the edit changed nothing"; exit 1; }
	@! $(MAKE) --no-print-directory COPY_REUSE_BUILT=$(COPY_REUSE_BAD_DIR) copy-reuse-check > $(COPY_REUSE_BAD_DIR)/check.log 2>&1 \
	  || { cat $(COPY_REUSE_BAD_DIR)/check.log; echo "copy-reuse-check-bad: a moved component passed"; exit 1; }
	@grep -q "pnr/final.def differs" $(COPY_REUSE_BAD_DIR)/check.log \
	  || { cat $(COPY_REUSE_BAD_DIR)/check.log; echo "copy-reuse-check-bad: the moved component was not reported"; exit 1; }
	@echo "copy-reuse-check-bad: the bad input fails, as it must ($(COPY_REUSE_BAD_DIR)/check.log)"

# The part's top merges the part's own copy builder stream, while its sign-off reads the low-power
# part's stream and views. The copy builder's cell tree in both of the part's streams must equal
# the low-power part's layout, and the part's committed views the views that the sign-off reads,
# without their first line as committed. The bad inputs are the part's stream with one shape of
# the copy builder moved by 54 nm, and the committed views with the copy builder's area changed.
COPY_STREAM_REFERENCE = $(COPY_REUSE_BASE)/pnr/final.gds
COPY_STREAM_LAYOUTS = $(BUILD)/bfe_copy/pnr/final.gds $(ENTRY_PNR)/final.gds
COPY_STREAM_VIEWS = $(COMMITTED_VIEWS)
COPY_STREAM_VIEW_FILES = bfe_copy.lef bfe_copy_ss.lib bfe_copy_tt.lib bfe_copy_ff.lib
COPY_STREAM_BAD_DIR = $(BUILD)/checks/copy-stream-bad
.PHONY: copy-stream-check copy-stream-check-bad
copy-stream-check:
	@failed=""; \
	$(PYTHON_EXE) scripts/copy_stream.py compare --reference $(COPY_STREAM_REFERENCE) --cell bfe_copy $(COPY_STREAM_LAYOUTS) \
	  || failed=" layout"; \
	for view in $(COPY_STREAM_VIEW_FILES); do \
	  test -f $(COPY_REUSE_BASE)/views/$$view || { echo "copy-stream-check: no $(COPY_REUSE_BASE)/views/$$view"; failed="$$failed $$view"; continue; }; \
	  test -f $(COPY_STREAM_VIEWS)/$$view || { echo "copy-stream-check: no $(COPY_STREAM_VIEWS)/$$view"; failed="$$failed $$view"; continue; }; \
	  sed '1{/generated-by/d}' $(COPY_REUSE_BASE)/views/$$view | cmp -s - $(COPY_STREAM_VIEWS)/$$view \
	    || { echo "copy-stream-check: $(COPY_STREAM_VIEWS)/$$view differs from the view that the sign-off reads"; failed="$$failed $$view"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "copy-stream-check: FAIL in$$failed"; exit 1; fi; \
	echo "copy-stream-check: the copy builder's layout in the part's streams and its committed views equal the low-power part's"

copy-stream-check-bad:
	@rm -rf $(COPY_STREAM_BAD_DIR) && mkdir -p $(COPY_STREAM_BAD_DIR)/views
	@$(PYTHON_EXE) scripts/copy_stream.py move --cell bfe_copy $(BUILD)/bfe_copy/pnr/final.gds $(COPY_STREAM_BAD_DIR)/bfe_copy.gds
	@! $(MAKE) --no-print-directory COPY_STREAM_LAYOUTS=$(COPY_STREAM_BAD_DIR)/bfe_copy.gds copy-stream-check \
	  > $(COPY_STREAM_BAD_DIR)/layout.log 2>&1 || { cat $(COPY_STREAM_BAD_DIR)/layout.log; echo "copy-stream-check-bad: a moved shape passed"; exit 1; }
	@grep -q "FAIL: differs: bfe_copy in $(COPY_STREAM_BAD_DIR)/bfe_copy.gds" $(COPY_STREAM_BAD_DIR)/layout.log \
	  || { cat $(COPY_STREAM_BAD_DIR)/layout.log; echo "copy-stream-check-bad: the moved shape was not reported"; exit 1; }
	@for view in $(COPY_STREAM_VIEW_FILES); do cp $(COPY_STREAM_VIEWS)/$$view $(COPY_STREAM_BAD_DIR)/views/; done
	@sed -i '0,/^    area : /s//    area : 1/' $(COPY_STREAM_BAD_DIR)/views/bfe_copy_tt.lib
	@! cmp -s $(COPY_STREAM_VIEWS)/bfe_copy_tt.lib $(COPY_STREAM_BAD_DIR)/views/bfe_copy_tt.lib || { echo "copy-stream-check-bad: the edit changed nothing"; exit 1; }
	@! $(MAKE) --no-print-directory COPY_STREAM_LAYOUTS=$(BUILD)/bfe_copy/pnr/final.gds COPY_STREAM_VIEWS=$(COPY_STREAM_BAD_DIR)/views \
	  copy-stream-check > $(COPY_STREAM_BAD_DIR)/views.log 2>&1 || { cat $(COPY_STREAM_BAD_DIR)/views.log; echo "copy-stream-check-bad: a changed view passed"; exit 1; }
	@grep -q "bfe_copy_tt.lib differs from the view that the sign-off reads" $(COPY_STREAM_BAD_DIR)/views.log \
	  || { cat $(COPY_STREAM_BAD_DIR)/views.log; echo "copy-stream-check-bad: the changed view was not reported"; exit 1; }
	@echo "copy-stream-check-bad: both bad inputs fail, as they must ($(COPY_STREAM_BAD_DIR)/layout.log, $(COPY_STREAM_BAD_DIR)/views.log)"

# PICTURE OF THE RAM CLOCK GATES
# The routed slice's RAMs with the clock gate that drives each one, over the RAM row's top, where
# the gates stand beside the RAMs' clock pins.
.PHONY: picture-gates
picture-gates: $(BUILD)/bfe_slice/pnr/final.odb
	@$(PYTHON_EXE) scripts/gate_picture.py --def $(BUILD)/bfe_slice/pnr/final.def \
	  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(CELL_LEFS)),--lef $(lef)) --area 0 115 81 146 \
	  -o $(BUILD)/bfe_slice/pnr/gates.png

# RAM CLOCK GATES
# Release 1.2's bench runs that write every table and that run the workload, on the part's RTL
# with the bench's time unit,
# where each RAM wrapper asserts that its macro never sees ce_in while its clock gate is shut. It
# passes with exit status 0 and BENCH PASS in each run. The bad input is the slice with a neighbor
# RAM gate that opens for reads alone, and passes only when, in the tables run, the assertion fails
# and the bench reports a mismatch of its own. The m256 part has a second one, whose mask table
# gate opens for lookups alone, so that each table write meets a shut gate.
MACRO_GATES_DIR = $(BUILD)/checks/macro-gates
MACRO_GATES_BAD_DIR = $(BUILD)/checks/macro-gates-bad
MACRO_GATES_MASK_BAD_DIR = $(BUILD)/checks/macro-gates-mask-bad
MACRO_GATES_LABEL_BAD_DIR = $(BUILD)/checks/macro-gates-label-bad
MACRO_GATES_MODELS = $(foreach model,fakeram_256x64 fakeram_256x128 fakeram7_256x32 $(PART_MACROS) ICGx1_ASAP7_75t_R,tb/models/$(model).v)
MACRO_GATES_FAULT = s/assign neighbor_clock_enable = neighbor_read || neighbor_pending;/assign neighbor_clock_enable = neighbor_read;/
MACRO_GATES_MASK_FAULT = s/assign mask_clock_enable = mask_busy || mask_pending;/assign mask_clock_enable = mask_busy;/
MACRO_GATES_LABEL_FAULT = s/assign ram_clock_enable = write_valid | |(pending \& head_copy);/assign ram_clock_enable = write_valid;/

# $(1) folder, $(2) RTL, $(3) run, $(4) further bench files or nothing
define macro_gates_run
	@mkdir -p $(1)/$(3)
	@ln -sfn $(abspath $(ENTRY_SRC)/tests) $(1)/$(3)/tests
	@echo '`timescale 1ns/1ps' > $(1)/$(3)/timescale.sv
	@printf '%s\n' $(abspath $(1)/$(3)/timescale.sv $(ENTRY_SRC)/tb/bfe_tb.sv $(MACRO_GATES_MODELS)) $(abspath $(2) $(4)) +test=$(3) > $(1)/$(3)/sources.f
	$(call four_state_simulation,$(1)/$(3),bfe_tb,bench.log)
endef

.PHONY: macro-gates macro-gates-bad
macro-gates: $(ENTRY_SRC)/.applied
	$(call macro_gates_run,$(MACRO_GATES_DIR),$(PART_RTL),tables)
	$(call macro_gates_run,$(MACRO_GATES_DIR),$(PART_RTL),workload)
	@failed=""; for run in tables workload; do \
	  log=$(MACRO_GATES_DIR)/$$run/bench.log; grep -h "^BENCH\|ce_in_clock_open" $$log | head -5; \
	  if [ "$$(cat $$log.status)" != 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL\|ce_in_clock_open" $$log; then \
	    failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "macro-gates: FAIL in$$failed"; exit 1; fi; \
	echo "macro-gates: PASS in the tables and workload runs"

# $(1) folder, $(2) edit, $(3) the assertion that must fail, $(4) the edited file, the slice if nothing
define macro_gates_fault
	@mkdir -p $(1)
	@sed '$(2)' $(ENTRY_SRC)/rtl/$(or $(4),bfe_slice.sv) > $(1)/$(or $(4),bfe_slice.sv)
	@! cmp -s $(ENTRY_SRC)/rtl/$(or $(4),bfe_slice.sv) $(1)/$(or $(4),bfe_slice.sv) || { echo "$@: the edit changed nothing"; exit 1; }
	$(call macro_gates_run,$(1),$(filter-out %/$(or $(4),bfe_slice.sv),$(PART_RTL)) $(1)/$(or $(4),bfe_slice.sv),tables)
	@log=$(1)/tables/bench.log; \
	  if [ "$$(cat $$log.status)" != 0 ] && grep -q "$(3)" $$log && grep -q "^BENCH FAIL" $$log \
	    && ! grep -q "^BENCH PASS" $$log; then \
	    echo "$@: the bad input fails, as it must ($$log)"; \
	  else \
	    tail -20 $$log; echo "$@: FAIL, expected the gate assertion to fail"; exit 1; \
	  fi
endef

macro-gates-bad: $(ENTRY_SRC)/.applied
	$(call macro_gates_fault,$(MACRO_GATES_BAD_DIR),$(MACRO_GATES_FAULT),ce_in_clock_open)

# The copy builder's label RAM gate, opened for table writes alone, so that each lookup meets a
# shut gate.
.PHONY: macro-gates-label-bad
macro-gates-label-bad: $(ENTRY_SRC)/.applied
	$(call macro_gates_fault,$(MACRO_GATES_LABEL_BAD_DIR),$(MACRO_GATES_LABEL_FAULT),u_label_ram.ce_in_clock_open,bfe_copy.sv)

# GATE ACTIVITY
# A gate that stays open costs the macro's clock power without failing any assertion. In the
# workload run each gate must be open in at most 5% more cycles than its RAM is accessed, and
# every gate must report. GATE_ACTIVITY_RUN names another run of the bench to measure. The bad
# input holds each slice's neighbor RAM gate open.
GATE_ACTIVITY_RUN = workload
GATE_ACTIVITY_DIR = $(BUILD)/checks/gate-activity
GATE_ACTIVITY_BAD_DIR = $(BUILD)/checks/gate-activity-bad
GATE_ACTIVITY_GATES = $(if $(filter m256,$(GRADE)),9,13)
GATE_ACTIVITY_FAULT = s/assign neighbor_clock_enable = neighbor_read || neighbor_pending;/assign neighbor_clock_enable = 1;/

.PHONY: gate-activity gate-activity-bad
gate-activity: $(ENTRY_SRC)/.applied
	$(call macro_gates_run,$(GATE_ACTIVITY_DIR),$(PART_RTL),$(GATE_ACTIVITY_RUN),tb/bfe_gate_activity.sv)
	@python3 scripts/gate_activity.py $(GATE_ACTIVITY_DIR)/$(GATE_ACTIVITY_RUN)/bench.log --gates $(GATE_ACTIVITY_GATES)

gate-activity-bad: $(ENTRY_SRC)/.applied
	@mkdir -p $(GATE_ACTIVITY_BAD_DIR)
	@sed '$(GATE_ACTIVITY_FAULT)' $(ENTRY_SRC)/rtl/bfe_slice.sv > $(GATE_ACTIVITY_BAD_DIR)/bfe_slice.sv
	@! cmp -s $(ENTRY_SRC)/rtl/bfe_slice.sv $(GATE_ACTIVITY_BAD_DIR)/bfe_slice.sv || { echo "$@: the edit changed nothing"; exit 1; }
	$(call macro_gates_run,$(GATE_ACTIVITY_BAD_DIR),$(filter-out %/bfe_slice.sv,$(PART_RTL)) $(GATE_ACTIVITY_BAD_DIR)/bfe_slice.sv,workload,tb/bfe_gate_activity.sv)
	@! python3 scripts/gate_activity.py $(GATE_ACTIVITY_BAD_DIR)/workload/bench.log --gates $(GATE_ACTIVITY_GATES) \
	  > $(GATE_ACTIVITY_BAD_DIR)/check.log 2>&1 || { cat $(GATE_ACTIVITY_BAD_DIR)/check.log; echo "$@: a gate held open passed"; exit 1; }
	@grep -q "^FAIL: u_slice0.u_neighbor_ram: open in" $(GATE_ACTIVITY_BAD_DIR)/check.log \
	  || { cat $(GATE_ACTIVITY_BAD_DIR)/check.log; echo "$@: the open gate was not reported"; exit 1; }
	@echo "$@: the bad input fails, as it must ($(GATE_ACTIVITY_BAD_DIR)/check.log)"

ifeq ($(GRADE),m256)
.PHONY: macro-gates-mask-bad
macro-gates-mask-bad: $(ENTRY_SRC)/.applied
	$(call macro_gates_fault,$(MACRO_GATES_MASK_BAD_DIR),$(MACRO_GATES_MASK_FAULT),u_mask.ce_in_clock_open)
endif

else
# SIGN-OFF OF A PART
# A part's layouts, scan checks and own checks are built in a make of their own, and each
# configuration then runs on them.
GRADE_CONFIGS = bfe_slice_1200 bfe_copy_1200 bfe_top_1200_entry
LP_CONFIGS = bfe_slice_lp bfe_copy_lp bfe_top_lp_entry
COMPACT_CONFIGS = bfe_slice_compact bfe_copy_compact bfe_top_compact_entry
M256_CONFIGS = bfe_slice_m256 bfe_top_m256_entry
.PHONY: grade lp compact m256

# $(1) part, $(2) its configurations
define part_signoff
.PHONY: $(addprefix signoff-,$(2)) $(1)-handoff
$(1):
	@$$(MAKE) --no-print-directory GRADE=$(1) designs layout scan-check
	@$$(MAKE) --no-print-directory GRADE=$(1) entry-base-check entry-base-check-bad entry-layout scan-check-bfe_top_entry
	@$$(MAKE) --no-print-directory GRADE=$(1) grade-own-checks
	@$$(MAKE) --no-print-directory GRADE=$(1) bus-plan bus-plan-bad

# The part's package beside release 1.2's, in build/grade_PART/handoff.
handoff: $(1)-handoff
$(1)-handoff:
	@$$(MAKE) --no-print-directory GRADE=$(1) handoff

$(addprefix signoff-,$(filter-out bfe_top%,$(2))):
	@$$(MAKE) --no-print-directory GRADE=$(1) designs handoff-views
	signoff run signoff/$$(@:signoff-%=%).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS)

signoff-$(filter bfe_top%,$(2)):
	@$$(MAKE) --no-print-directory GRADE=$(1) designs
	signoff run signoff/$$(@:signoff-%=%).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS)
endef

grade-handoff: 1200-handoff
$(eval $(call part_signoff,1200,$(GRADE_CONFIGS)))
$(eval $(call part_signoff,lp,$(LP_CONFIGS)))
$(eval $(call part_signoff,compact,$(COMPACT_CONFIGS)))
$(eval $(call part_signoff,m256,$(M256_CONFIGS)))
grade: 1200
endif
