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

# M6 OVER THE MASK RAMS
# The routed nets whose M6 wires cross the middle of each mask RAM in the compact slice's macro
# band, by port buffer and by the macros and stations they touch (runs note Compact part: top
# supply drop and global-route overflow). The bad input is a line that no wire crosses.
SLICE_RAM_BAND = --y-min 43.968 --y-max 127.968
.PHONY: slice-m6-crossings slice-m6-crossings-bad
slice-m6-crossings:
	@python3 scripts/wire_crossings.py $(BUILD)/bfe_slice/pnr/final.def --layer M6 --x 34.0 --x 61.0 $(SLICE_RAM_BAND) \
	  --group u_mask_low --group u_neighbor_ram --group lane_station --west 25.792 --channel 42.512 52.832

slice-m6-crossings-bad:
	@! python3 scripts/wire_crossings.py $(BUILD)/bfe_slice/pnr/final.def --layer M6 --x 500.0 $(SLICE_RAM_BAND) \
	  > $(BUILD)/bfe_slice/pnr/m6_crossings_bad.log 2>&1 || { echo "slice-m6-crossings-bad: a line outside the die passed"; exit 1; }
	@grep -q "no net on M6 crosses" $(BUILD)/bfe_slice/pnr/m6_crossings_bad.log \
	  || { cat $(BUILD)/bfe_slice/pnr/m6_crossings_bad.log; echo "slice-m6-crossings-bad: the empty line was not reported"; exit 1; }
	@echo "slice-m6-crossings-bad: the bad input fails, as it must ($(BUILD)/bfe_slice/pnr/m6_crossings_bad.log)"
