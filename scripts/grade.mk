# SPEED GRADE
# A grade is release 1.2 implemented again at a shorter core period, in the outlines of release
# 1.0, with the same function and cycle counts. It builds in build/grade_GRADE from a copy of the
# sources with the release patches, applied as for the ECOs, with the constraints
# constraints/LEVEL_GRADE*.sdc and the flow settings in flow/grade_GRADE/, which each level's
# setup reads after its own. Every level target runs for the grade as make GRADE=1200 TARGET.
GRADE_PATCHES = eco/bad_version.patch eco/reason_order.patch
GRADE_PERIOD_NS_1200 = 0.833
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
# bench with every run of the top's, and the grade's core period.
.PHONY: designs
designs: $(foreach level,$(LEVELS),$(BUILD)/designs/$(level).json)

$(BUILD)/designs/%.json: $(GRADE_SRC)/.applied scripts/grade_design.py
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py --source $(GRADE_SRC) --level $* --period $(GRADE_PERIOD_NS) \
	  --sdc $(call sdc,$*,func) -o $@

# OWN CHECKS OF THE GRADE
# Flat timing, the targets and the bus latencies, each also on its bad input, and the hold-cell
# count's bad input. The count itself is make GRADE=1200 hold-cells. The bus plan reads the flat
# timing tables as they stand, so make grade runs it and its bad input after these.
.PHONY: grade-own-checks
grade-own-checks: flat-timing flat-timing-bad check-targets check-targets-bad hold-cells-bad latency latency-bad

else
# SIGN-OFF OF THE GRADE
# The grade's layouts, scan checks and own checks are built in a make of their own, and each
# configuration then runs on them.
GRADE_CONFIGS = bfe_slice_1200 bfe_copy_1200 bfe_top_1200
.PHONY: grade $(addprefix signoff-,$(GRADE_CONFIGS))

grade:
	@$(MAKE) --no-print-directory GRADE=1200 designs layout scan-check
	@$(MAKE) --no-print-directory GRADE=1200 grade-own-checks
	@$(MAKE) --no-print-directory GRADE=1200 bus-plan bus-plan-bad

# The grade's package beside the release's, in build/grade_1200/handoff.
.PHONY: grade-handoff
handoff: grade-handoff
grade-handoff:
	@$(MAKE) --no-print-directory GRADE=1200 handoff

signoff-bfe_slice_1200 signoff-bfe_copy_1200:
	@$(MAKE) --no-print-directory GRADE=1200 designs handoff-views
	signoff run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-bfe_top_1200:
	@$(MAKE) --no-print-directory GRADE=1200 designs
	signoff run signoff/bfe_top_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
endif
