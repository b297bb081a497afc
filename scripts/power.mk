# IDLE POWER
# The whole design in an idle stretch: both clocks running after reset, no headers and no AHB
# traffic. A gate-level simulation of the final netlists, the top with its partitions' own,
# records IDLE_CYCLES core cycles once every reset has ended. Each level instance is then powered
# on its sign-off database and typical SPEF with its part of the VCD, in openroad, as the sign-off
# power run is, and summed by the groups of the power breakdown. Without GRADE the inputs are
# those of the release 1.2 part. With GRADE (make GRADE=lp idle-power) they are the part's own
# sign-off folders and netlists, and each of them can also be named on the command line.
IDLE_DIR = $(BUILD)/idle
IDLE_CYCLES ?= 2000
IDLE_SIGNOFF ?= build/signoff
IDLE_PART = $(if $(GRADE),-$(GRADE))
IDLE_TOP_FOLDER ?= $(IDLE_SIGNOFF)/bfe_top$(if $(GRADE),-$(GRADE))-entry
IDLE_SLICE_FOLDER ?= $(IDLE_SIGNOFF)/bfe_slice$(IDLE_PART)
IDLE_COPY_FOLDER ?= $(IDLE_SIGNOFF)/bfe_copy$(IDLE_PART)
IDLE_NETLISTS ?= $(if $(GRADE),$(BUILD)/checks/netlists,$(BUILD)/checks-entry/netlists)
IDLE_PIN_LIMIT ?= 1.0

IDLE_BENCH = $(IDLE_DIR)/bench
IDLE_CELLS = $(IDLE_DIR)/cells.v
IDLE_INSTANCES = bfe_top u_slice0 u_slice1 u_slice2 u_slice3 u_copy
idle_level = $(if $(filter u_slice%,$(1)),slice,$(if $(filter u_copy,$(1)),copy,top))
idle_folder_top = $(IDLE_TOP_FOLDER)
idle_folder_slice = $(IDLE_SLICE_FOLDER)
idle_folder_copy = $(IDLE_COPY_FOLDER)

.PHONY: idle-power idle-power-bad idle-bench $(addprefix idle-session-,$(IDLE_INSTANCES))

idle-bench:
	@mkdir -p $(IDLE_DIR)
	@python3 scripts/scan_shift_check.py models $(IDLE_CELLS)
	@rm -f $(IDLE_BENCH)/idle.vcd
	@python3 scripts/idle_power.py bench --out $(IDLE_BENCH) --sdc $(call sdc,bfe_top) --models $(IDLE_CELLS) \
	  --top-netlist $(IDLE_NETLISTS)/bfe_top.v --netlist $(IDLE_NETLISTS)/bfe_slice.v --netlist $(IDLE_NETLISTS)/bfe_copy.v \
	  --cycles $(IDLE_CYCLES)
	$(call four_state_simulation,$(IDLE_BENCH),idle_tb,idle.log)
	@grep -h "^IDLE" $(IDLE_BENCH)/idle.log; \
	  if [ "$$(cat $(IDLE_BENCH)/idle.log.status)" != 0 ] || ! grep -q "^IDLE PASS" $(IDLE_BENCH)/idle.log; then \
	    tail -20 $(IDLE_BENCH)/idle.log; echo "idle-bench: FAIL"; exit 1; \
	  fi

# One session per instance, each on one thread.
# $(1) instance, $(2) output folder, $(3) more options of the session
define idle_session
	@python3 scripts/idle_power.py session $(1) --out $(2) --bench $(IDLE_BENCH) \
	  --signoff $(idle_folder_$(call idle_level,$(1))) --netlist $(IDLE_NETLISTS)/bfe_$(call idle_level,$(1)).v $(3)
	@echo "power: $(2)"
	@cd $(2) && { openroad -no_splash -no_init -threads 1 -exit power.tcl > power.log 2>&1; echo $$? > power.status; }
endef

# $(1) instance
define idle_session_rule
idle-session-$(1): idle-bench
	$$(call idle_session,$(1),$(IDLE_DIR)/$(1))
endef

$(foreach instance,$(IDLE_INSTANCES),$(eval $(call idle_session_rule,$(instance))))

idle-power: $(addprefix idle-session-,$(IDLE_INSTANCES))
	@python3 scripts/idle_power.py report --bench $(IDLE_BENCH) $(foreach instance,$(IDLE_INSTANCES),--session $(IDLE_DIR)/$(instance)) \
	  --pin-limit $(IDLE_PIN_LIMIT) --out $(IDLE_DIR)/idle_power.tsv > $(IDLE_DIR)/idle_power.txt; \
	  status=$$?; cat $(IDLE_DIR)/idle_power.txt; exit $$status

# The bad input is the copy builder's session with a VCD scope that names no instance, so that
# no pin gets the simulated activity. It passes only when the check reports that scope.
IDLE_BAD_DIR = $(IDLE_DIR)/bad
IDLE_BAD_SCOPE = idle_tb/dut/u_missing

idle-power-bad: idle-bench
	$(call idle_session,u_copy,$(IDLE_BAD_DIR)/u_copy,--scope $(IDLE_BAD_SCOPE))
	@! python3 scripts/idle_power.py check $(IDLE_BAD_DIR)/u_copy > $(IDLE_BAD_DIR)/check.log 2>&1 \
	  || { cat $(IDLE_BAD_DIR)/check.log; echo "idle-power-bad: a scope without pins passed"; exit 1; }
	@grep -q "the VCD scope $(IDLE_BAD_SCOPE) matches no pin" $(IDLE_BAD_DIR)/check.log \
	  || { cat $(IDLE_BAD_DIR)/check.log; echo "idle-power-bad: the empty scope was not reported"; exit 1; }
	@echo "idle-power-bad: the bad input fails, as it must ($(IDLE_BAD_DIR)/check.log)"
