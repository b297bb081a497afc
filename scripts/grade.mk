# SPEED GRADE AND LOW-POWER PART
# A part is release 1.2 implemented again in the outlines of release 1.0, with the same function
# and cycle counts: the 1.2 GHz grade at a shorter core period, and the low-power part at release
# 1.2's period with its RAM clocks gated. It builds in build/grade_GRADE from a copy of the
# sources with the release patches, and the part's own after them, applied as for the ECOs. The
# flow settings in flow/grade_GRADE/ follow each level's own, and the grade also has constraints
# of its own (constraints/LEVEL_1200*.sdc). Every level target runs for a part as make GRADE=1200
# TARGET or make GRADE=lp TARGET.
RELEASE_PATCHES = eco/bad_version.patch eco/reason_order.patch
GRADE_PATCHES_1200 = $(RELEASE_PATCHES)
GRADE_PATCHES_lp = $(RELEASE_PATCHES) eco/macro_clock_gates.patch
GRADE_PATCHES = $(GRADE_PATCHES_$(GRADE))
GRADE_PERIOD_NS_1200 = 0.833
GRADE_PERIOD_NS_lp = 0.889
GRADE_PERIOD_NS = $(GRADE_PERIOD_NS_$(GRADE))
# The section of the budget note that gives the grade's port budgets.
GRADE_BUDGETS = 1.2 GHz grade

ifneq ($(GRADE),)
GRADE_DIR = $(BUILD)/source
GRADE_SRC = $(GRADE_DIR)/src
$(eval $(call eco_source,$(GRADE_DIR),$(GRADE_PATCHES)))

RTL := $(addprefix $(GRADE_SRC)/,$(RTL))
export GRADE_SETTINGS := $(CURDIR)/flow/grade_$(GRADE)
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/synth/inputs.sha256: $(GRADE_SRC)/.applied))

# DESIGN DESCRIPTIONS
# Each level's description for the sign-off command, with its sources in the copy, the release's
# bench with every run of the top's, and the part's core period.
.PHONY: designs
designs: $(foreach level,$(LEVELS),$(BUILD)/designs/$(level).json)

$(BUILD)/designs/%.json: $(GRADE_SRC)/.applied scripts/grade_design.py
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py --source $(GRADE_SRC) --level $* --period $(GRADE_PERIOD_NS) \
	  --sdc $(call sdc,$*,func) -o $@

# OWN CHECKS OF A PART
# Flat timing, the targets and the bus latencies, each also on its bad input, and the hold-cell
# count's bad input. The count itself is make GRADE=... hold-cells. The bus plan reads the flat
# timing tables as they stand, so the part's make runs it and its bad input after these.
.PHONY: grade-own-checks
grade-own-checks: flat-timing flat-timing-bad check-targets check-targets-bad hold-cells-bad latency latency-bad \
  $(if $(filter lp,$(GRADE)),macro-gates macro-gates-bad)

# PICTURE OF THE RAM CLOCK GATES
# The routed slice's RAMs with the clock gate that drives each one, over the RAM row's top, where
# the gates stand beside the RAMs' clock pins.
.PHONY: picture-gates
picture-gates: $(BUILD)/bfe_slice/pnr/final.odb
	@$(PYTHON_EXE) scripts/gate_picture.py --def $(BUILD)/bfe_slice/pnr/final.def \
	  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(CELL_LEFS)),--lef $(lef)) --area 0 115 81 146 \
	  -o $(BUILD)/bfe_slice/pnr/gates.png

# RAM CLOCK GATES
# The release's bench runs that write every table and that run the workload, on the part's RTL
# with the bench's time unit,
# where each RAM wrapper asserts that its macro never sees ce_in while its clock gate is shut. It
# passes with exit status 0 and BENCH PASS in each run. The bad input is the slice with a neighbor
# RAM gate that opens for reads alone, and passes only when, in the tables run, the assertion fails
# and the bench reports a mismatch of its own.
MACRO_GATES_DIR = $(BUILD)/checks/macro-gates
MACRO_GATES_BAD_DIR = $(BUILD)/checks/macro-gates-bad
MACRO_GATES_MODELS = $(foreach model,fakeram_256x64 fakeram_256x128 fakeram7_256x32 ICGx1_ASAP7_75t_R,tb/models/$(model).v)
MACRO_GATES_FAULT = s/assign neighbor_clock_enable = neighbor_read || neighbor_pending;/assign neighbor_clock_enable = neighbor_read;/

# $(1) folder, $(2) RTL, $(3) run
define macro_gates_run
	@mkdir -p $(1)/$(3)
	@ln -sfn $(abspath $(GRADE_SRC)/tests) $(1)/$(3)/tests
	@echo '`timescale 1ns/1ps' > $(1)/$(3)/timescale.sv
	@printf '%s\n' $(abspath $(1)/$(3)/timescale.sv $(GRADE_SRC)/tb/bfe_tb.sv $(MACRO_GATES_MODELS)) $(abspath $(2)) +test=$(3) > $(1)/$(3)/sources.f
	$(call four_state_simulation,$(1)/$(3),bfe_tb,bench.log)
endef

.PHONY: macro-gates macro-gates-bad
macro-gates: $(GRADE_SRC)/.applied
	$(call macro_gates_run,$(MACRO_GATES_DIR),$(RTL),tables)
	$(call macro_gates_run,$(MACRO_GATES_DIR),$(RTL),workload)
	@failed=""; for run in tables workload; do \
	  log=$(MACRO_GATES_DIR)/$$run/bench.log; grep -h "^BENCH\|ce_in_clock_open" $$log | head -5; \
	  if [ "$$(cat $$log.status)" != 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL\|ce_in_clock_open" $$log; then \
	    failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "macro-gates: FAIL in$$failed"; exit 1; fi; \
	echo "macro-gates: PASS in the tables and workload runs"

macro-gates-bad: $(GRADE_SRC)/.applied
	@mkdir -p $(MACRO_GATES_BAD_DIR)
	@sed '$(MACRO_GATES_FAULT)' $(GRADE_SRC)/rtl/bfe_slice.sv > $(MACRO_GATES_BAD_DIR)/bfe_slice.sv
	@! cmp -s $(GRADE_SRC)/rtl/bfe_slice.sv $(MACRO_GATES_BAD_DIR)/bfe_slice.sv || { echo "macro-gates-bad: the edit changed nothing"; exit 1; }
	$(call macro_gates_run,$(MACRO_GATES_BAD_DIR),$(filter-out %/bfe_slice.sv,$(RTL)) $(MACRO_GATES_BAD_DIR)/bfe_slice.sv,tables)
	@log=$(MACRO_GATES_BAD_DIR)/tables/bench.log; grep -h "^BENCH\|ce_in_clock_open" $$log | head -3; \
	  if [ "$$(cat $$log.status)" != 0 ] && grep -q "ce_in_clock_open" $$log && grep -q "^BENCH FAIL" $$log \
	    && ! grep -q "^BENCH PASS" $$log; then \
	    echo "macro-gates-bad: failed as expected"; \
	  else \
	    tail -20 $$log; echo "macro-gates-bad: FAIL, expected the gate assertion to fail"; exit 1; \
	  fi

else
# SIGN-OFF OF A PART
# A part's layouts, scan checks and own checks are built in a make of their own, and each
# configuration then runs on them.
GRADE_CONFIGS = bfe_slice_1200 bfe_copy_1200 bfe_top_1200
LP_CONFIGS = bfe_slice_lp bfe_copy_lp bfe_top_lp
.PHONY: grade lp

# $(1) part, $(2) its configurations
define part_signoff
.PHONY: $(addprefix signoff-,$(2)) $(1)-handoff
$(1):
	@$$(MAKE) --no-print-directory GRADE=$(1) designs layout scan-check
	@$$(MAKE) --no-print-directory GRADE=$(1) grade-own-checks
	@$$(MAKE) --no-print-directory GRADE=$(1) bus-plan bus-plan-bad

# The part's package beside the release's, in build/grade_PART/handoff.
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
grade: 1200
endif
