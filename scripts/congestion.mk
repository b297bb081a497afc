# CONGESTION PICTURE
# The router's gcell usage at the end of the global-route stage, over the placed cells and macros,
# in one panel for each routing direction and one for each of the three top layers. It is drawn
# from the global-route database as it stands and never starts a layout stage, since a stage's
# stamp follows the flow files and may be judged by another make at the same time. The target
# fails when the database is missing (make grt-LEVEL writes it).
# $(1) level
define congestion_picture
.PHONY: picture-congestion-$(1)
picture-congestion-$(1):
	@test -f $(BUILD)/$(1)/pnr/grt.odb || { echo "picture-congestion-$(1): no $(BUILD)/$(1)/pnr/grt.odb"; exit 1; }
	@rm -rf $(BUILD)/$(1)/pnr/grt.def $(BUILD)/$(1)/pnr/grt_gcells.tsv $(BUILD)/$(1)/pnr/congestion $(BUILD)/$(1)/pnr/congestion.png
	$$(call place_route,flow/stages/grt_export.tcl,$(1),$(BUILD)/$(1)/synth/$(1).v,$(call sdc,$(1)),$(BUILD)/$(1)/pnr,grt_export)
	@QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$$(block_lefs_$(1))" DEF=$(BUILD)/$(1)/pnr/grt.def \
	  GCELLS=$(BUILD)/$(1)/pnr/grt_gcells.tsv PANEL_DIR=$(BUILD)/$(1)/pnr/congestion CAPTION=$(BUILD)/$(1) \
	  openroad -gui -exit -no_settings -no_splash -threads $$(THREADS) scripts/congestion_picture.tcl \
	  > $(BUILD)/$(1)/pnr/congestion.log 2>&1 || { tail -20 $(BUILD)/$(1)/pnr/congestion.log; exit 1; }
	@grep -h "^congestion \|^overflow " $(BUILD)/$(1)/pnr/congestion.log
	@$$(PYTHON_EXE) scripts/congestion_picture.py --panels $(BUILD)/$(1)/pnr/congestion/panels.tsv \
	  -o $(BUILD)/$(1)/pnr/congestion.png
endef

$(foreach level,$(LEVELS),$(eval $(call congestion_picture,$(level))))
