# POWER DETAIL
# The RAM macros with their clock and ce_in activity, the clock network, the registers by clock
# gating and the leakage by threshold voltage of release 1.2, from the sign-off folders that the
# power breakdown reads. The bad input is a copy of the slice's folder whose DEF leaves the clock
# pin of one register off its net.
POWER_DETAIL_LEVELS = $(PARTITIONS) bfe_top-entry
POWER_DETAIL_BAD_DIR = $(CHECKS_DIR)/power-detail-bad
POWER_DETAIL_BAD_SOURCE = $(BUILD)/signoff/bfe_slice
POWER_DETAIL_BAD_FOLDER = $(POWER_DETAIL_BAD_DIR)/bfe_slice

.PHONY: power-detail power-detail-bad
power-detail:
	@python3 scripts/power_detail.py $(foreach level,$(POWER_DETAIL_LEVELS),$(BUILD)/signoff/$(level))

power-detail-bad:
	@rm -rf $(POWER_DETAIL_BAD_FOLDER)
	@mkdir -p $(POWER_DETAIL_BAD_FOLDER)/power $(POWER_DETAIL_BAD_FOLDER)/activity $(POWER_DETAIL_BAD_FOLDER)/layout
	@ln -s $(abspath $(POWER_DETAIL_BAD_SOURCE))/report.json $(POWER_DETAIL_BAD_FOLDER)/report.json
	@ln -s $(abspath $(POWER_DETAIL_BAD_SOURCE))/activity/activity.tcl $(POWER_DETAIL_BAD_FOLDER)/activity/activity.tcl
	@for file in instances.tsv clocks.log power.tcl $(notdir $(wildcard $(POWER_DETAIL_BAD_SOURCE)/power/macro*.lib)); do \
	  ln -s $(abspath $(POWER_DETAIL_BAD_SOURCE))/power/$$file $(POWER_DETAIL_BAD_FOLDER)/power/$$file; done
	@awk '!cut && sub(/ \( [^ ]*[$$]_DFF_P_ CLK \)/, "") {cut = 1} {print}' $(POWER_DETAIL_BAD_SOURCE)/layout/final.def \
	  > $(POWER_DETAIL_BAD_FOLDER)/layout/final.def
	@! cmp -s $(POWER_DETAIL_BAD_SOURCE)/layout/final.def $(POWER_DETAIL_BAD_FOLDER)/layout/final.def \
	  || { echo "power-detail-bad: the edit changed nothing"; exit 1; }
	@! python3 scripts/power_detail.py $(POWER_DETAIL_BAD_FOLDER) > $(POWER_DETAIL_BAD_DIR)/power_detail.log 2>&1 \
	  || { echo "power-detail-bad: a register without a clock net passed"; exit 1; }
	@grep -q "no net on the clock pin .*_DFF_P_/CLK" $(POWER_DETAIL_BAD_DIR)/power_detail.log \
	  || { cat $(POWER_DETAIL_BAD_DIR)/power_detail.log; echo "power-detail-bad: the missing clock net was not reported"; exit 1; }
	@echo "power-detail-bad: the bad input fails, as it must ($(POWER_DETAIL_BAD_DIR)/power_detail.log)"

# TOP IR TRACE
# The top's worst VDD and VSS nodes of a sign-off run, traced to their nearest landings and
# straps, with the cell power around them and the front-end region's power per um2, for the
# compact part and the low-power part of release 1.4 (runs note Compact part: top supply drop and
# global-route overflow). It reads the sign-off folders as they stand (make signoff writes them).
# The bad input is a copy of the compact top's IR folder whose VSS voltages are empty.
IR_TRACE_RUNS = bfe_top-compact:28.08 bfe_top-lp:25.056
IR_TRACE_BAD_DIR = $(CHECKS_DIR)/ir-trace-bad
IR_TRACE_BAD_SOURCE = $(BUILD)/signoff/bfe_top-compact

.PHONY: ir-trace ir-trace-bad
ir-trace:
	@for run in $(IR_TRACE_RUNS); do \
	  python3 scripts/ir_trace.py $(BUILD)/signoff/$${run%%:*} --front-end-width $${run##*:} || exit 1; done

ir-trace-bad:
	@rm -rf $(IR_TRACE_BAD_DIR)
	@mkdir -p $(IR_TRACE_BAD_DIR)/run/ir $(IR_TRACE_BAD_DIR)/run/layout
	@ln -s $(abspath $(IR_TRACE_BAD_SOURCE))/layout/final.def $(IR_TRACE_BAD_DIR)/run/layout/final.def
	@for file in VDD.tcl VSS.tcl VDD.voltage.csv; do \
	  ln -s $(abspath $(IR_TRACE_BAD_SOURCE))/ir/$$file $(IR_TRACE_BAD_DIR)/run/ir/$$file; done
	@head -n 1 $(IR_TRACE_BAD_SOURCE)/ir/VSS.voltage.csv > $(IR_TRACE_BAD_DIR)/run/ir/VSS.voltage.csv
	@! python3 scripts/ir_trace.py $(IR_TRACE_BAD_DIR)/run --front-end-width 28.08 > $(IR_TRACE_BAD_DIR)/ir_trace.log 2>&1 \
	  || { echo "ir-trace-bad: an empty voltage table passed"; exit 1; }
	@grep -q "VSS.voltage.csv has no rows" $(IR_TRACE_BAD_DIR)/ir_trace.log \
	  || { cat $(IR_TRACE_BAD_DIR)/ir_trace.log; echo "ir-trace-bad: the empty table was not reported"; exit 1; }
	@echo "ir-trace-bad: the bad input fails, as it must ($(IR_TRACE_BAD_DIR)/ir_trace.log)"
