# SETTINGS
# The own checks of the second stepping, on the ECO's final database. The run_check and expect_fail macros and
# the check folder come from tests/checks.mk.

ECO_ODB       ?= $(ECO_BUILD)/6_final.odb
ECO_SYNTH_STAT ?= $(SYNTH_STAT)
ECO_CHECK_PINS := flow/pins/south_stepping2.txt

.PHONY: eco_checks eco_checks-fault eco_floorcheck eco_floorcheck-fault eco_scan_sim eco_scan_sim-fault
.PHONY: eco_clock_report eco_clock_report-fault eco_vt_share eco_vt_share-fault eco_dmd_timing eco_dmd_timing-fault

eco_checks: eco_floorcheck eco_scan_sim eco_clock_report eco_vt_share eco_dmd_timing
eco_checks-fault: eco_floorcheck-fault eco_scan_sim-fault eco_clock_report-fault eco_vt_share-fault \
  eco_dmd_timing-fault

# FLOORPLAN AND SCAN TARGETS WITH THE SECOND-STEPPING PIN ORDER

eco_floorcheck: | $(CHECKS_DIR)
	$(call run_check,eco_floorcheck,$(CHECK_OPENROAD_PY) tests/floorplan_check.py --odb $(ECO_ODB) \
	  --synth-stat $(ECO_SYNTH_STAT) --pins $(ECO_CHECK_PINS),FLOORPLAN CHECK PASS)

# The first stepping's order must not pass on the moved pins.
eco_floorcheck-fault: | $(CHECKS_DIR)
	$(call expect_fail,eco_floorcheck_old_order,$(CHECK_OPENROAD_PY) tests/floorplan_check.py --odb $(ECO_ODB) \
	  --synth-stat $(ECO_SYNTH_STAT) --pins flow/pins/south_stepping1.txt,FAIL pins:)

# SCAN SHIFT THROUGH EVERY CHAIN

eco_scan_sim: | $(CHECKS_DIR)
	$(call run_check,eco_scan_sim,python3 tests/scan_shift.py --odb $(ECO_ODB) \
	  --folder $(CHECKS_DIR)/eco_scan,SCAN SHIFT PASS)

eco_scan_sim-fault: | $(CHECKS_DIR)
	$(call expect_fail,eco_scan_sim_swap,python3 tests/scan_shift.py --odb $(ECO_ODB) --folder $(CHECKS_DIR)/eco_scan \
	  --break swap,$(scan_swap_catch))

# CLOCK TREE AND THRESHOLD MIX

eco_clock_report: | $(CHECKS_DIR)
	$(call run_check,eco_clock_report,env CLOCK_ODB=$(ECO_ODB) $(CHECK_OPENROAD_TCL) \
	  tests/clock_report.tcl,CLOCK REPORT PASS)

# Every ECO database carries the base's tree, so the bad input is the base's placed database, which has none.
eco_clock_report-fault: | $(CHECKS_DIR)
	$(call expect_fail,eco_clock_report_no_tree,env CLOCK_ODB=$(PLACED_ODB) $(CHECK_OPENROAD_TCL) \
	  tests/clock_report.tcl,FAIL core_clk:)

eco_vt_share: | $(CHECKS_DIR)
	$(call run_check,eco_vt_share,$(CHECK_OPENROAD_PY) tests/vt_share.py --odb $(ECO_ODB),VT SHARE PASS)

eco_vt_share-fault: | $(CHECKS_DIR)
	$(call expect_fail,eco_vt_share_swapped,$(CHECK_OPENROAD_PY) tests/vt_share.py --odb $(ECO_ODB) \
	  --fault,over the limit)

# DEMAND INPUT TIMING
# Worst setup slack of the paths from the dmd_ inputs at SS, on wires extracted afresh

ECO_DMD_TIMING = env PORT_ODB=$(ECO_ODB) PORT_SDC=eco/func.sdc PORT_SPEF_OUT=$(CHECKS_DIR)/eco_dmd_timing.spef \
  PORT_CHECK=dmd_in $(1) $(CHECK_OPENROAD_TCL) eco/port_timing.tcl

eco_dmd_timing: | $(CHECKS_DIR)
	$(call run_check,eco_dmd_timing,$(call ECO_DMD_TIMING,PORT_REPORT=$(CHECKS_DIR)/eco_dmd_timing.txt),PORT TIMING PASS)

# A budget 300 ps over the specification's must leave the demand inputs short.
eco_dmd_timing-fault: | $(CHECKS_DIR)
	$(call expect_fail,eco_dmd_timing_budget,$(call ECO_DMD_TIMING,PORT_REPORT=$(CHECKS_DIR)/eco_dmd_timing_fault.txt \
	  PORT_FAULT_PS=300),PORT TIMING FAIL: worst setup slack of the dmd_in paths)

# SCAN-ENABLE ARRIVALS
# A measurement for the tester's scan_en window (*Fandango-PFE specification*, section Clocking and modes): both
# steppings at SS and FF, scan_en free in the shift constraints, one corner to a session.
SE_DIR := $(CHECKS_DIR)/scan_enable
SE_BASE_BUILD ?= build/fandango
.PHONY: scan_enable_timing
scan_enable_timing: | $(CHECKS_DIR)
	@mkdir -p $(SE_DIR)
	@set -e; for stepping in base eco; do \
	  if [ $$stepping = base ]; then build=$(SE_BASE_BUILD); sdc=constraints/shift.sdc; \
	  else build=$(ECO_BUILD); sdc=eco/shift.sdc; fi; \
	  for corner in ss ff; do \
	    env BUILD_DIR=$(SE_DIR) SE_CORNER=$$corner SE_ODB=$$build/6_final.odb SE_SPEF=$$build/6_final.spef \
	      SE_SDC=$$sdc SE_REPORT=$(SE_DIR)/$${stepping}_$$corner.txt \
	      timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD_TCL) -log $(SE_DIR)/$${stepping}_$$corner.log \
	      flow/scan_enable_timing.tcl > /dev/null; \
	    grep -e '^SE pins' -e '^stable' -e '^worst' $(SE_DIR)/$${stepping}_$$corner.txt | sed "s/^/$$stepping $$corner: /"; \
	  done; \
	done
