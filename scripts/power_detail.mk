# POWER DETAIL
# The RAM macros with their clock and ce_in activity, the clock network, the registers by clock
# gating and the leakage by threshold voltage of release 1.2, from the sign-off folders that the
# power breakdown reads. The bad input is a copy of the slice's folder whose DEF leaves the clock
# pin of one register off its net.
POWER_DETAIL_LEVELS = $(PARTITIONS) bfe_top-metal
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
	@grep "no net on the clock pin .*_DFF_P_/CLK" $(POWER_DETAIL_BAD_DIR)/power_detail.log \
	  || { cat $(POWER_DETAIL_BAD_DIR)/power_detail.log; echo "power-detail-bad: the missing clock net was not reported"; exit 1; }
