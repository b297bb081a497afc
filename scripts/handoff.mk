# HAND-OFF PACKAGE
# The package is written from the layouts, views and netlists as they stand, so that nothing is
# rebuilt: make layout comes first. Every file of it is listed with its sha256 in the MANIFEST.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_BAD_DIR = $(CHECKS_DIR)/handoff-bad
SIGNOFF_SDC = /opt/signoff/sdc.tcl
PARTITION_VIEW_FILES = $(foreach level,$(PARTITIONS),$(foreach view,$(level).lef $(level)_ss.lib $(level)_tt.lib $(level)_ff.lib,$(BUILD)/$(level)/views/$(view)))
# The top of each package is the part's release 1.7 ECO. The release 1.2 part's partitions are
# those of release 1.0, which no ECO touches. The package of another part (the 1.2 GHz grade,
# the low-power part, the compact part or the memory derivative) holds the part's own levels.
HANDOFF_TOP_PNR = $(ENTRY_PNR)
HANDOFF_TOP_NETLIST = $(if $(GRADE),$(CHECK_NETLIST_DIR)/bfe_top.v,$(BUILD)/checks-entry/netlists/bfe_top.v)
handoff_pnr = $(if $(filter bfe_top,$(1)),$(HANDOFF_TOP_PNR),$(BUILD)/$(1)/pnr)
handoff_netlist = $(if $(filter bfe_top,$(1)),$(HANDOFF_TOP_NETLIST),$(CHECK_NETLIST_DIR)/$(1).v)
HANDOFF_INPUTS = $(foreach level,$(LEVELS),$(call handoff_pnr,$(level))/final.def $(call handoff_pnr,$(level))/final.spef) \
  $(HANDOFF_TOP_PNR)/final.gds $(PARTITION_VIEW_FILES)

.PHONY: handoff handoff-views handoff-bad committed-views

# $(1) files that must stand
define need_files
	@for file in $(1); do \
	  test -s $$file || { echo "handoff: $$file is missing; make layout writes it"; exit 1; }; \
	done
endef

# Each view's first line names the tool and its version, so the copies leave it out, as every
# file outside tools/ does. The rest of the view is copied unchanged.
# $(1) folder
define plain_views
	@mkdir -p $(1)
	@$(foreach view,$(PARTITION_VIEW_FILES),sed '1{/generated-by/d}' $(view) > $(1)/$(notdir $(view)) &&) true
endef

# The constraints of every level by mode, with the files that they source beside them. The port
# budget procedures of the sign-off command are copied in too, and sourced from the folder.
# $(1) folder
define handoff_sdc
	@mkdir -p $(1)
	@cp $(foreach level,$(LEVELS),$(call sdc,$(level),func) $(call sdc,$(level),shift) $(call sdc,$(level))) \
	  constraints/margins.sdc $(SIGNOFF_SDC) $(1)/
	@sed -i 's|^source $(SIGNOFF_SDC)$$|source [file join [file dirname [info script]] $(notdir $(SIGNOFF_SDC))]|' $(1)/*.sdc
	@! grep -Hn '^ *source */' $(1)/*.sdc || { echo "handoff: an SDC still sources a file outside $(1)"; exit 1; }
endef

# Every partition and SRAM instance of the final netlists must be found at its DEF placement.
# $(1) GDS, $(2) the partitions' LEF
handoff_gds_check = $(PYTHON_EXE) scripts/handoff_gds.py check $(1) --top bfe_top \
  $(foreach level,$(LEVELS),--netlist $(level)=$(call handoff_netlist,$(level)) --def $(level)=$(call handoff_pnr,$(level))/final.def) \
  $(foreach lef,$(filter $(PLATFORM_DIR)/lef/fakeram%,$(CELL_LEFS)) $(2),--lef $(lef))

# $(1) folder of the SDC, $(2) budget note, $(3) output folder or nothing
port_budgets = python3 scripts/port_budgets.py $(PARTITIONS) --sdc-dir $(1) --doc $(2) $(if $(3),--out $(3)) \
  $(if $(GRADE_SDC),--suffix _$(GRADE_SDC) --section "$(GRADE_BUDGETS)") \
  $(foreach level,$(PARTITIONS),$(if $(and $(call level_sdc_suffix,$(level)),$(if $(GRADE_SDC),,x)),--level-suffix $(level)=$(call level_sdc_suffix,$(level))))

handoff: $(CHECK_NETLISTS) $(HANDOFF_TOP_NETLIST)
	$(call need_files,$(HANDOFF_INPUTS))
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/netlists $(HANDOFF_DIR)/spef
	$(call plain_views,$(HANDOFF_DIR)/views)
	@cp $(HANDOFF_TOP_PNR)/final.gds $(HANDOFF_DIR)/gds/bfe_top.gds
	@$(call handoff_gds_check,$(HANDOFF_DIR)/gds/bfe_top.gds,$(foreach level,$(PARTITIONS),$(HANDOFF_DIR)/views/$(level).lef))
	@$(foreach level,$(LEVELS),cp $(call handoff_netlist,$(level)) $(HANDOFF_DIR)/netlists/$(level).v && \
	  cp $(call handoff_pnr,$(level))/final.spef $(HANDOFF_DIR)/spef/$(level).spef &&) true
	$(call handoff_sdc,$(HANDOFF_DIR)/sdc)
	@$(call port_budgets,$(HANDOFF_DIR)/sdc,doc/budgets.rst,$(HANDOFF_DIR)/budgets)
	@cp $(BUS_PLAN_PART_DOC) $(HANDOFF_DIR)/bus_plan.rst
	@cd $(HANDOFF_DIR) && { \
	  echo "commit $$(git -C $(CURDIR) rev-parse HEAD)$$(test -z "$$(git -C $(CURDIR) status --porcelain)" || echo ', with local changes')"; \
	  find . -type f ! -name MANIFEST -printf '%P\n' | sort | xargs sha256sum; \
	} > MANIFEST
	@tail -n +2 $(HANDOFF_DIR)/MANIFEST | (cd $(HANDOFF_DIR) && sha256sum --check --quiet)
	@echo "handoff: $(HANDOFF_DIR), $$(($$(wc -l < $(HANDOFF_DIR)/MANIFEST) - 1)) files, $$(head -1 $(HANDOFF_DIR)/MANIFEST)"

# The partitions' own sign-off runs compare the committed LEF with the copy here.
handoff-views:
	$(call need_files,$(PARTITION_VIEW_FILES))
	$(call plain_views,$(HANDOFF_DIR)/views)

signoff-bfe_slice signoff-bfe_copy: handoff-views

# The abstracts and timing views that are committed under views/, for chip integration.
# A part's views go into a folder of their own.
COMMITTED_VIEWS = views$(if $(GRADE),/grade_$(GRADE))

committed-views:
	$(call need_files,$(PARTITION_VIEW_FILES))
	$(call plain_views,$(COMMITTED_VIEWS))
	@git status --short $(COMMITTED_VIEWS)

# Two bad inputs, each of which must fail: the assembled GDS without the copy builder's cell,
# and the budget note with the slice's minimum lane_in budget changed from 48 to 47 ps. The edit
# is made in the section that the package's budget check reads, the grade's for the 1.2 GHz grade.
BUDGET_SECTION = $(if $(GRADE_SDC),$(GRADE_BUDGETS))
handoff-bad: $(CHECK_NETLISTS) $(HANDOFF_TOP_NETLIST)
	$(call need_files,$(HANDOFF_TOP_PNR)/final.gds $(PARTITION_VIEW_FILES))
	@mkdir -p $(HANDOFF_BAD_DIR)
	@$(PYTHON_EXE) scripts/handoff_gds.py cut $(HANDOFF_TOP_PNR)/final.gds --cell bfe_copy -o $(HANDOFF_BAD_DIR)/bfe_top.gds
	@! $(call handoff_gds_check,$(HANDOFF_BAD_DIR)/bfe_top.gds,$(filter %.lef,$(PARTITION_VIEW_FILES))) \
	  > $(HANDOFF_BAD_DIR)/gds.log 2>&1 || { cat $(HANDOFF_BAD_DIR)/gds.log; echo "handoff-bad: a GDS without bfe_copy passed"; exit 1; }
	@grep -q "^FAIL: no cell bfe_copy" $(HANDOFF_BAD_DIR)/gds.log \
	  || { cat $(HANDOFF_BAD_DIR)/gds.log; echo "handoff-bad: the missing cell was not reported"; exit 1; }
	@awk -v section="$(BUDGET_SECTION)" 'section == "" || $$0 == section {inside = 1} \
	  inside && !done && sub(/, 48 \(lane_in\)/, ", 47 (lane_in)") {done = 1} {print}' doc/budgets.rst > $(HANDOFF_BAD_DIR)/budgets.rst
	@! cmp -s doc/budgets.rst $(HANDOFF_BAD_DIR)/budgets.rst || { echo "handoff-bad: the edit changed nothing"; exit 1; }
	$(call handoff_sdc,$(HANDOFF_BAD_DIR)/sdc)
	@! $(call port_budgets,$(HANDOFF_BAD_DIR)/sdc,$(HANDOFF_BAD_DIR)/budgets.rst,) > $(HANDOFF_BAD_DIR)/budgets.log 2>&1 \
	  || { cat $(HANDOFF_BAD_DIR)/budgets.log; echo "handoff-bad: a changed budget passed"; exit 1; }
	@grep -q "lane_in\* input min is 48 ps in the constraints and 47 ps" $(HANDOFF_BAD_DIR)/budgets.log \
	  || { cat $(HANDOFF_BAD_DIR)/budgets.log; echo "handoff-bad: the changed budget was not reported"; exit 1; }
	@echo "handoff-bad: both bad inputs fail, as they must ($(HANDOFF_BAD_DIR)/gds.log, $(HANDOFF_BAD_DIR)/budgets.log)"
