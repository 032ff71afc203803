# SETTINGS

# Leave the default goal of the including Makefile alone.
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_DIR := build/checks
CHECK_THREADS := 4
CHECK_TIMEOUT := 1800
CHECK_OPENROAD_PY := openroad -python -no_splash -exit -threads $(CHECK_THREADS)
CHECK_OPENROAD_TCL := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
PLACED_ODB := build/fandango/3_place.odb
SYNTH_STAT := build/fandango/reports/synth_stat.txt
LATER_ODBS := $(wildcard build/fandango/6_final.odb build/fandango/5_route.odb build/fandango/4_cts.odb)
CLOCK_ODB ?= $(firstword $(LATER_ODBS) build/fandango/4_cts.odb)
VT_ODB ?= $(firstword $(LATER_ODBS) $(PLACED_ODB))

.PHONY: floorcheck floorcheck-fault scan_sim scan_sim-fault clock_report clock_report-fault
.PHONY: vt_share vt_share-fault four_state-fault

$(CHECKS_DIR):
	mkdir -p $@

# A check passes only on its own PASS line and exit status 0, so a crash, a time-out or a silent exit fails.
# Arguments: log name, command, PASS line.
define run_check
@timeout $(CHECK_TIMEOUT) $(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
grep -v -e '^\[INFO' -e '^\[WARNING' -e '^Found gzip' $(CHECKS_DIR)/$(1).log; \
if [ $$status -ne 0 ] || ! grep -qF '$(3)' $(CHECKS_DIR)/$(1).log; then \
  echo "$(1): FAIL with exit status $$status$$([ $$status -eq 124 ] && echo ', timed out'), see $(CHECKS_DIR)/$(1).log"; \
  exit 1; \
fi
endef

# A run on a broken input must stop with a non-zero status and print the expected FAIL line.
# Arguments: log name, command, FAIL line.
define expect_fail
@timeout $(CHECK_TIMEOUT) $(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
grep -e 'FAIL' -e 'fault' -e 'broken' $(CHECKS_DIR)/$(1).log; \
if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qF '$(3)' $(CHECKS_DIR)/$(1).log; then \
  echo "$(1): FAIL, the broken input was not caught as expected (exit status $$status), see $(CHECKS_DIR)/$(1).log"; \
  exit 1; \
fi; \
echo "$(1): stopped as expected"
endef

# FLOORPLAN AND SCAN TARGETS ON THE PLACED DESIGN

floorcheck: | $(CHECKS_DIR)
	$(call run_check,floorcheck,$(CHECK_OPENROAD_PY) tests/floorplan_check.py --odb $(PLACED_ODB) \
	  --synth-stat $(SYNTH_STAT),FLOORPLAN CHECK PASS)

# Each fault breaks the loaded copy of the database in one way and names the check that must catch it.
FLOOR_FAULTS := outline pin_order macro_orient keepout scan_cut scan_domain scan_sync_end
floor_catch_outline := outline
floor_catch_pin_order := pins
floor_catch_macro_orient := macro row
floor_catch_keepout := keep-outs
floor_catch_scan_cut := scan chains
floor_catch_scan_domain := scan chains
floor_catch_scan_sync_end := scan chains

floorcheck-fault: $(addprefix floorcheck-fault-,$(FLOOR_FAULTS) utilization routing_layer)

floorcheck-fault-%: | $(CHECKS_DIR)
	$(call expect_fail,floorcheck_$*,$(CHECK_OPENROAD_PY) tests/floorplan_check.py --odb $(PLACED_ODB) \
	  --synth-stat $(SYNTH_STAT) --fault $*,FAIL $(floor_catch_$*):)

floorcheck-fault-utilization: | $(CHECKS_DIR)
	sed 's/^\( *Chip area for module .*\): [0-9.]*$$/\1: 26000.0/' $(SYNTH_STAT) > $(CHECKS_DIR)/synth_stat_fault.txt
	grep -q ': 26000.0$$' $(CHECKS_DIR)/synth_stat_fault.txt
	$(call expect_fail,floorcheck_utilization,$(CHECK_OPENROAD_PY) tests/floorplan_check.py --odb $(PLACED_ODB) \
	  --synth-stat $(CHECKS_DIR)/synth_stat_fault.txt,FAIL utilization:)

floorcheck-fault-routing_layer: | $(CHECKS_DIR)
	$(call expect_fail,floorcheck_routing_layer,env MAX_ROUTING_LAYER=M8 $(CHECK_OPENROAD_PY) \
	  tests/floorplan_check.py --odb $(PLACED_ODB) --synth-stat $(SYNTH_STAT),FAIL routing layers:)

# SCAN SHIFT SIMULATION

scan_sim: | $(CHECKS_DIR)
	$(call run_check,scan_sim,python3 tests/scan_shift.py,SCAN SHIFT PASS)

# The swap joins chains 2 and 5 crosswise, the cut leaves a scan input of chain 9 open.
scan_swap_catch := FAIL chain 5 (
scan_cut_catch := FAIL chain 9 (

scan_sim-fault: | $(CHECKS_DIR)
	$(call expect_fail,scan_sim_swap,python3 tests/scan_shift.py --break swap,$(scan_swap_catch))
	$(call expect_fail,scan_sim_cut,python3 tests/scan_shift.py --break cut,$(scan_cut_catch))

# CLOCK TREE AND THRESHOLD MIX

clock_report: | $(CHECKS_DIR)
	$(call run_check,clock_report,env CLOCK_ODB=$(CLOCK_ODB) $(CHECK_OPENROAD_TCL) tests/clock_report.tcl,CLOCK REPORT PASS)

# The placed design has no tree yet: one net drives every sink and the limits cannot be met.
clock_report-fault: | $(CHECKS_DIR)
	$(call expect_fail,clock_report_no_tree,env CLOCK_ODB=$(PLACED_ODB) $(CHECK_OPENROAD_TCL) tests/clock_report.tcl,FAIL core_clk:)

vt_share: | $(CHECKS_DIR)
	$(call run_check,vt_share,$(CHECK_OPENROAD_PY) tests/vt_share.py --odb $(VT_ODB),VT SHARE PASS)

vt_share-fault: | $(CHECKS_DIR)
	$(call expect_fail,vt_share_swapped,$(CHECK_OPENROAD_PY) tests/vt_share.py --odb $(VT_ODB) --fault,over the limit)

# FOUR-STATE SIMULATION ON A BROKEN COPY
# The copy keeps the repository's layout, so that the script finds its sources beside itself. The broken
# register is the state of every buffer slot, whose reset alone keeps a lookup's hit known.

FOUR_STATE_COPY := $(CHECKS_DIR)/four_state_fault

four_state-fault: | $(CHECKS_DIR)
	rm -rf $(FOUR_STATE_COPY)
	mkdir -p $(FOUR_STATE_COPY)/tests $(FOUR_STATE_COPY)/tb
	cp -r rtl $(FOUR_STATE_COPY)/rtl
	cp -r tb/models $(FOUR_STATE_COPY)/tb/models
	cp tests/four_state.py tests/four_state_tb.sv $(FOUR_STATE_COPY)/tests/
	sed '/if (!reset_n) begin/{N;s/\n *slot_state\[way\]\[set\] <= SLOT_INVALID;//}' rtl/prefetch_buffer.sv \
	  > $(FOUR_STATE_COPY)/rtl/prefetch_buffer.sv
	test $$(diff rtl/prefetch_buffer.sv $(FOUR_STATE_COPY)/rtl/prefetch_buffer.sv | grep -c '^<') -eq 1
	$(call expect_fail,four_state_no_reset,python3 $(FOUR_STATE_COPY)/tests/four_state.py,FOUR-STATE FAIL: control outputs unknown)

.DEFAULT_GOAL := $(checks_default_goal)

# VIA-1 SCRIPT ON A DATABASE WITHOUT ROUTER CUTS
# The placed database has no wires, so the via-1 stage must stop rather than report no close pair.
.PHONY: cut_keepout-fault
cut_keepout-fault: | $(CHECKS_DIR)
	$(call expect_fail,cut_keepout_placed,$(CHECK_OPENROAD_PY) flow/cut_keepout.py mark $(PLACED_ODB) \
	  $(CHECKS_DIR)/cut_keepout_placed.odb $(CHECKS_DIR)/cut_keepout_placed.txt $(CHECKS_DIR)/cut_keepout_keepouts.txt,no router via-1 cut read)
