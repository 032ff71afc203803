# SETTINGS

ECO2_BUILD        ?= build/fandango_eco2
ECO2_BASE_ODB     ?= build/fandango_eco/6_final.odb
ECO2_BASE_SPEF    ?= $(ECO2_BASE_ODB:.odb=.spef)
ECO2_SYNTH        ?= $(ECO2_BUILD)/1_synth.v
ECO2_FROZEN_SYNTH ?= build/fandango/1_synth.v
# The route starts with the via-1 keepouts of both earlier steppings.
ECO2_KEEPOUTS     ?= $(BASE_KEEPOUTS) $(patsubst %/,%,$(dir $(ECO2_BASE_ODB)))/reports/cuts_keepouts.txt
# The third revision's layout runs at a thread count of its own, pinned, since the detailed router's result
# depends on it: at four threads it gave run r16, whose figures sign-off's record holds.
ECO2_THREADS      ?= 4
ECO2_TCL          := flow/common.tcl eco/common.tcl eco/eco2_common.tcl
ECO2_SDC          := eco/func.sdc eco/shift.sdc
ECO2_ROUTE_SETTINGS = NUM_THREADS=$(ECO2_THREADS) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER)
ECO2_REPAIR_SETTINGS = $(ECO2_ROUTE_SETTINGS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) "HOLD_CELLS=$(HOLD_CELLS)" REPAIR_VT=$(REPAIR_VT) "DONT_USE=$(DONT_USE)"

# full: the second stepping's route of the whole design (eco/droute.tcl). defheld: only the nets without wires
# and the nets over changed cells, in a session read from a DEF in which every other net is held as FIXED wiring
# (eco/route_def_held.py, run r18).
ECO2_ROUTE        ?= full
ECO2_DEFHELD_ENV   = $(ECO2_ROUTE_SETTINGS) TECH_LEF=$(TECH_LEF) "CELL_LEFS=$(CELL_LEFS)" "MACRO_LEFS=$(MACRO_LEFS)"

ECO2_STAMPS       ?= $(ECO2_BUILD)/stamps
ECO2_REPORTS      ?= $(ECO2_BUILD)/reports
ECO2_LOGS         ?= $(ECO2_BUILD)/logs
ECO2_STAMP        ?= $(PYTHON) flow/stamp.py $@
ECO2_TIME          = /usr/bin/time -f 'elapsed %e s, peak %M kB' -o $(ECO2_LOGS)/$(1).time
ECO2_ENV           = env BUILD_DIR=$(ECO2_BUILD) NUM_THREADS=$(ECO2_THREADS) BASE_KEEPOUTS=$(ECO2_BUILD)/base_keepouts.txt
ECO2_OPENROAD_TCL  = $(call ECO2_TIME,$(1)) $(ECO2_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(ECO2_THREADS) \
  -log $(ECO2_LOGS)/$(1).log
ECO2_OPENROAD_PY   = $(call ECO2_TIME,$(1)) $(ECO2_ENV) $(OPENROAD) -python -no_splash -exit -threads $(ECO2_THREADS) \
  -log $(ECO2_LOGS)/$(1).log
ECO2_CHECK_PY      = $(ECO2_ENV) $(OPENROAD) -python -no_splash -exit -threads $(ECO2_THREADS)

# A check inside a step passes only on its own PASS line and exit status 0; OpenROAD's log does not hold what
# a Python script prints, so the output goes to a log of its own. Arguments: log name, command, PASS line.
define eco2_checked
@$(call ECO2_TIME,$(1)) $(2) > $(ECO2_LOGS)/$(1).log 2>&1; status=$$?; \
grep -v -e '^\[INFO' -e '^\[WARNING' -e '^Found gzip' $(ECO2_LOGS)/$(1).log; \
if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(ECO2_LOGS)/$(1).log; then \
  echo "$(1): FAIL with exit status $$status, see $(ECO2_LOGS)/$(1).log"; exit 1; \
fi
endef

.PHONY: eco2_layout eco2_logic_check eco2_logic_check-fault eco2_rules eco2_rules-fault
eco2_layout: $(ECO2_BUILD)/6_final.gds $(ECO2_REPORTS)/eco2_cone_timing.txt $(ECO2_REPORTS)/eco2_wires.txt \
  $(ECO2_REPORTS)/eco2_rules.txt

# STAMPS
# As in the second stepping, a stamp changes only with the content of its inputs. The logic step reads the
# patched netlist, so a revised RTL patch redoes every step that its synthesis changes.
$(ECO2_STAMPS)/base.sha: FORCE
	@$(ECO2_STAMP) --files eco/eco2_layout.mk $(ECO2_BASE_ODB) $(ECO2_KEEPOUTS)

$(ECO2_STAMPS)/logic.sha: FORCE $(ECO2_BUILD)/0_base.odb $(ECO2_SYNTH)
	@$(ECO2_STAMP) --files eco/eco2_layout.mk eco/eco2_logic.py eco/eco2_netlist.py tests/scan_models.py \
	  $(ECO2_BUILD)/0_base.odb $(ECO2_FROZEN_SYNTH) $(ECO2_SYNTH) $(SYNTH_LIBS) --set NUM_THREADS=$(ECO2_THREADS)

$(ECO2_STAMPS)/scan.sha: FORCE $(ECO2_BUILD)/1_logic.odb
	@$(ECO2_STAMP) --files eco/eco2_layout.mk eco/eco2_scan.py tests/scan_trace.py eco/eco2_logic.py tests/scan_models.py \
	  eco/eco2_netlist.py $(ECO2_BUILD)/1_logic.odb $(ECO2_BUILD)/1_logic_scope.txt $(ECO2_SYNTH) $(SYNTH_LIBS) \
	  --set NUM_THREADS=$(ECO2_THREADS) CTS_LEAF_SINKS=$(CTS_LEAF_SINKS) CTS_LEAF_SPAN=$(CTS_LEAF_SPAN) \
	  CTS_LEAF_BUFFER=$(CTS_LEAF_BUFFER) SCAN_CHAINS=$(SCAN_CHAINS) "SCAN_SYNC_FIRST=$(SCAN_SYNC_FIRST)"

$(ECO2_STAMPS)/place.sha: FORCE $(ECO2_BUILD)/2_scan.odb
	@$(ECO2_STAMP) --files eco/eco2_layout.mk $(ECO2_TCL) eco/eco2_place.tcl $(ECO2_BUILD)/2_scan.odb \
	  $(ECO2_BUILD)/2_scan_places.txt --set NUM_THREADS=$(ECO2_THREADS) CTS_LEAF_SINKS=$(CTS_LEAF_SINKS) \
	  CTS_LEAF_SPAN=$(CTS_LEAF_SPAN) CTS_LEAF_BUFFER=$(CTS_LEAF_BUFFER)

$(ECO2_STAMPS)/repair.sha: FORCE $(ECO2_BUILD)/3_place.odb
	@$(ECO2_STAMP) --files eco/eco2_layout.mk $(ECO2_TCL) eco/eco2_repair.tcl eco/spef_merge.py flow/views_spef.tcl \
	  $(ECO2_SDC) $(FUNC_SDC) $(ECO2_BUILD)/3_place.odb \
	  --set $(ECO2_REPAIR_SETTINGS) ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN)

$(ECO2_STAMPS)/droute.sha: FORCE $(ECO2_BUILD)/3_repair.odb
	@$(ECO2_STAMP) --files eco/eco2_layout.mk $(ECO2_TCL) eco/droute.tcl eco/route_def_held.py \
	  $(ECO2_BUILD)/3_repair.odb $(ECO2_BUILD)/base_keepouts.txt --set $(ECO2_ROUTE_SETTINGS) ECO2_ROUTE=$(ECO2_ROUTE)

$(ECO2_STAMPS)/routed_repair.sha: FORCE $(ECO2_BUILD)/4_droute.odb
	@$(ECO2_STAMP) --files eco/eco2_layout.mk $(ECO2_TCL) eco/eco2_repair.tcl eco/droute.tcl flow/views_spef.tcl \
	  eco/route_def_held.py eco/unwired.tcl \
	  $(ECO2_SDC) $(FUNC_SDC) $(ECO2_BUILD)/4_droute.odb $(ECO2_BUILD)/base_keepouts.txt \
	  --set $(ECO2_REPAIR_SETTINGS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO2_ROUTE=$(ECO2_ROUTE)

$(ECO2_STAMPS)/cuts.sha: FORCE $(ECO2_BUILD)/4_repair.odb
	@$(ECO2_STAMP) --files eco/eco2_layout.mk $(ECO2_TCL) flow/cut_keepout.py flow/cut_route.tcl \
	  $(ECO2_BUILD)/4_repair.odb --set $(ECO2_ROUTE_SETTINGS)

$(ECO2_STAMPS)/fill.sha: FORCE $(ECO2_BUILD)/4_cuts.odb
	@$(ECO2_STAMP) --files eco/eco2_layout.mk $(ECO2_TCL) eco/fill.tcl $(ECO2_BUILD)/4_cuts.odb \
	  --set NUM_THREADS=$(ECO2_THREADS) "FILL_CELLS=$(FILL_CELLS)"

$(ECO2_STAMPS)/final.sha: FORCE $(ECO2_BUILD)/5_route.odb
	@$(ECO2_STAMP) --files eco/eco2_layout.mk $(ECO2_TCL) eco/eco2_final.tcl flow/stream.py flow/picture.py \
	  $(ECO2_SDC) $(FUNC_SDC) $(ECO2_BUILD)/5_route.odb $(KLAYOUT_TECH) $(CELL_GDS) \
	  --set NUM_THREADS=$(ECO2_THREADS) "GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)"

$(ECO2_STAMPS)/cone_timing.sha: FORCE $(ECO2_BUILD)/0_base.odb $(ECO2_BUILD)/6_final.gds
	@$(ECO2_STAMP) --files eco/eco2_layout.mk $(ECO2_TCL) eco/eco2_cone_timing.tcl $(ECO2_SDC) $(FUNC_SDC) \
	  $(ECO2_BUILD)/0_base.odb $(ECO2_BASE_SPEF) $(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/6_final.spef \
	  $(ECO2_BUILD)/1_logic_scope.txt --set NUM_THREADS=$(ECO2_THREADS)

$(ECO2_STAMPS)/wires.sha: FORCE $(ECO2_BUILD)/0_base.odb $(ECO2_BUILD)/6_final.gds
	@$(ECO2_STAMP) --files eco/eco2_layout.mk eco/wire_compare.py $(ECO2_BUILD)/0_base.odb $(ECO2_BUILD)/6_final.odb

ECO2_TIMING_REPORTS = $(ECO2_REPORTS)/final_timing.txt $(ECO2_REPORTS)/final_interfaces.txt

$(ECO2_STAMPS)/rules.sha: FORCE $(ECO2_BUILD)/0_base.odb $(ECO2_BUILD)/6_final.gds
	@$(ECO2_STAMP) --files eco/eco2_layout.mk eco/eco2_rules.py $(ECO2_BUILD)/0_base.odb $(ECO2_BUILD)/6_final.odb \
	  $(ECO2_TIMING_REPORTS)

# BASE DATABASE
$(ECO2_BUILD)/0_base.odb: $(ECO2_STAMPS)/base.sha
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	cat $(ECO2_KEEPOUTS) > $(ECO2_BUILD)/base_keepouts.txt
	cp $(ECO2_BASE_ODB) $@.part
	mv $@.part $@

# LOGIC CHANGE
# The cones of the registers whose function differs between the frozen and the patched netlist are copied into
# the database, where an existing net of the same function is not found, and the gates left dead are removed.
$(ECO2_BUILD)/1_logic.odb: $(ECO2_STAMPS)/logic.sha
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	rm -f $@
	$(call ECO2_OPENROAD_PY,1_logic) eco/eco2_logic.py apply $(ECO2_BUILD)/0_base.odb $(ECO2_FROZEN_SYNTH) \
	  $(ECO2_SYNTH) $@.part.odb --report $(ECO2_REPORTS)/eco2_logic.txt --scope $(ECO2_BUILD)/1_logic_scope.txt
	mv $@.part.odb $@

# CLOCK LEAVES AND SCAN CHAINS OF THE NEW FLOPS
# The database must then match the patched netlist register by register, with clocks.
$(ECO2_BUILD)/2_scan.odb: $(ECO2_STAMPS)/scan.sha
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	rm -f $@
	$(call ECO2_OPENROAD_PY,2_1_scan) eco/eco2_scan.py $(ECO2_BUILD)/1_logic.odb $@.part.odb \
	  --scope $(ECO2_BUILD)/1_logic_scope.txt --report $(ECO2_REPORTS)/eco2_scan.txt \
	  --chains $(ECO2_REPORTS)/eco2_scan_chains.txt --places $(ECO2_BUILD)/2_scan_places.txt
	$(call eco2_checked,2_2_logic_check,$(ECO2_CHECK_PY) eco/eco2_logic.py check $@.part.odb $(ECO2_SYNTH) \
	  --report $(ECO2_REPORTS)/eco2_logic_check.txt,LOGIC CHECK PASS)
	mv $@.part.odb $@

# PLACEMENT
$(ECO2_BUILD)/3_place.odb: $(ECO2_STAMPS)/place.sha
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	rm -f $@
	$(call ECO2_OPENROAD_TCL,3_place) eco/eco2_place.tcl

# REPAIR ON ESTIMATES
# Extraction runs in a session of its own, since it reorders the wires of the database that it reads.
$(ECO2_BUILD)/3_repair.odb: $(ECO2_STAMPS)/repair.sha
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	rm -f $@
	VIEW_ODB=$(ECO2_BUILD)/3_place.odb VIEW_SPEF=$(ECO2_BUILD)/3_repair_extracted.spef \
	  $(call ECO2_OPENROAD_TCL,3_1_extract) flow/views_spef.tcl
	REPAIR_IN=$(ECO2_BUILD)/3_place.odb REPAIR_SPEF=$(ECO2_BUILD)/3_repair_extracted.spef REPAIR_OUT=$@.part.odb \
	  REPAIR_TAG=estimate REPAIR_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) \
	  $(call ECO2_OPENROAD_TCL,3_2_repair) eco/eco2_repair.tcl
	mv $@.part.odb $@

# DETAILED ROUTE
# The second stepping's default: the whole design routed again from the guides (eco/droute.tcl).
$(ECO2_BUILD)/4_droute.odb: $(ECO2_STAMPS)/droute.sha
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	rm -f $@
ifeq ($(ECO2_ROUTE),defheld)
	$(call eco2_checked,4_droute,env $(ECO2_DEFHELD_ENV) $(ECO2_ENV) $(PYTHON) eco/route_def_held.py \
	  $(ECO2_BUILD)/3_repair.odb $@.part.odb eco2,ROUTE DEF HELD PASS)
else
	ROUTE_IN=$(ECO2_BUILD)/3_repair.odb ROUTE_OUT=$@.part.odb ROUTE_TAG=eco2 \
	  $(call ECO2_OPENROAD_TCL,4_droute) eco/droute.tcl
endif
	mv $@.part.odb $@

# REPAIR ON EXTRACTED WIRES
$(ECO2_BUILD)/4_repair.odb: $(ECO2_STAMPS)/routed_repair.sha
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	rm -f $@ $(ECO2_BUILD)/4_repair_placed.odb
	VIEW_ODB=$(ECO2_BUILD)/4_droute.odb VIEW_SPEF=$(ECO2_BUILD)/4_repair_before.spef \
	  $(call ECO2_OPENROAD_TCL,4_1_extract) flow/views_spef.tcl
	REPAIR_IN=$(ECO2_BUILD)/4_droute.odb REPAIR_SPEF=$(ECO2_BUILD)/4_repair_before.spef \
	  REPAIR_OUT=$(ECO2_BUILD)/4_repair_placed.odb REPAIR_TAG=routed REPAIR_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  $(call ECO2_OPENROAD_TCL,4_2_repair) eco/eco2_repair.tcl
ifeq ($(ECO2_ROUTE),defheld)
	ROUTE_IN=$(ECO2_BUILD)/4_repair_placed.odb UNWIRED_OUT=$(ECO2_REPORTS)/eco2_repair_unwired.txt \
	  $(call ECO2_OPENROAD_TCL,4_3_unwired) eco/unwired.tcl
	if [ "$$(cat $(ECO2_REPORTS)/eco2_repair_unwired.txt)" = 0 ]; then \
	  cp $(ECO2_BUILD)/4_repair_placed.odb $@.part.odb; \
	else \
	  env $(ECO2_DEFHELD_ENV) $(ECO2_ENV) $(PYTHON) eco/route_def_held.py $(ECO2_BUILD)/4_repair_placed.odb \
	    $@.part.odb eco2_repair > $(ECO2_LOGS)/4_3_repair_route.log 2>&1 && \
	  grep -q '^ROUTE DEF HELD PASS' $(ECO2_LOGS)/4_3_repair_route.log || \
	  { echo "4_3_repair_route: FAIL, see $(ECO2_LOGS)/4_3_repair_route.log"; exit 1; }; \
	fi
else
	ROUTE_IN=$(ECO2_BUILD)/4_repair_placed.odb ROUTE_OUT=$@.part.odb ROUTE_TAG=eco2_repair ROUTE_ALLOW_NONE=1 \
	  $(call ECO2_OPENROAD_TCL,4_3_repair_route) eco/droute.tcl
endif
	mv $@.part.odb $@

# VIA-1 CORNER SPACING
$(ECO2_BUILD)/4_cuts.odb: $(ECO2_STAMPS)/cuts.sha
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	rm -f $@ $(ECO2_BUILD)/4_cuts_marked.odb $(ECO2_BUILD)/4_cuts_routed.odb
	$(call ECO2_OPENROAD_PY,4_4_cuts_mark) flow/cut_keepout.py mark $(ECO2_BUILD)/4_repair.odb \
	  $(ECO2_BUILD)/4_cuts_marked.odb $(ECO2_REPORTS)/cuts_marked.txt $(ECO2_REPORTS)/cuts_keepouts.txt
	CUT_IN=$(ECO2_BUILD)/4_cuts_marked.odb CUT_OUT=$(ECO2_BUILD)/4_cuts_routed.odb CUT_TAG=cuts \
	  $(call ECO2_OPENROAD_TCL,4_5_cuts_route) flow/cut_route.tcl
	$(call ECO2_OPENROAD_PY,4_6_cuts_clear) flow/cut_keepout.py clear $(ECO2_BUILD)/4_cuts_routed.odb $@.part.odb \
	  $(ECO2_REPORTS)/cuts_clear.txt
	mv $@.part.odb $@

# FILL
$(ECO2_BUILD)/5_route.odb: $(ECO2_STAMPS)/fill.sha
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	rm -f $@
	$(call ECO2_OPENROAD_TCL,5_fill) eco/fill.tcl

# FINAL DATABASE, DEF AND GDS
$(ECO2_BUILD)/6_final.gds: $(ECO2_STAMPS)/final.sha
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	rm -f $@ $(ECO2_BUILD)/6_final.odb
	$(call ECO2_OPENROAD_TCL,6_1_final) eco/eco2_final.tcl
	$(call ECO2_TIME,6_2_stream) $(KLAYOUT_PYTHON) flow/stream.py $(ECO2_BUILD)/6_final.def $@.part \
	  --design $(DESIGN) --tech $(KLAYOUT_TECH) --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' > $(ECO2_LOGS)/6_2_stream.log 2>&1
	mv $@.part $@
	$(call ECO2_TIME,6_3_picture) $(KLAYOUT_PYTHON) flow/picture.py $(ECO2_BUILD)/6_final.boxes \
	  $(ECO2_REPORTS)/6_final.png > $(ECO2_LOGS)/6_3_picture.log 2>&1

# CHANGED CONES BEFORE AND AFTER
# Both databases on their final SPEF with the second stepping's SDC
$(ECO2_REPORTS)/eco2_cone_timing.txt: $(ECO2_STAMPS)/cone_timing.sha
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	rm -f $@
	CONE_ODB=$(ECO2_BUILD)/0_base.odb CONE_SPEF=$(ECO2_BASE_SPEF) CONE_REPORT=$(ECO2_REPORTS)/eco2_cone_base.txt \
	  CONE_TITLE="second stepping" $(call ECO2_OPENROAD_TCL,7_1_cones_before) eco/eco2_cone_timing.tcl
	CONE_ODB=$(ECO2_BUILD)/6_final.odb CONE_SPEF=$(ECO2_BUILD)/6_final.spef \
	  CONE_REPORT=$(ECO2_REPORTS)/eco2_cone_final.txt CONE_TITLE="third revision" \
	  $(call ECO2_OPENROAD_TCL,7_2_cones_after) eco/eco2_cone_timing.tcl
	cat $(ECO2_REPORTS)/eco2_cone_base.txt $(ECO2_REPORTS)/eco2_cone_final.txt > $@.part
	mv $@.part $@

# WIRES AGAINST THE SECOND STEPPING
$(ECO2_REPORTS)/eco2_wires.txt: $(ECO2_STAMPS)/wires.sha
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	rm -f $@
	$(call ECO2_OPENROAD_PY,8_wires) eco/wire_compare.py $(ECO2_BUILD)/0_base.odb $(ECO2_BUILD)/6_final.odb $@.part
	mv $@.part $@

# LAYOUT RULES
# Macros and pins in place, no clock cell added, resized or moved, at most 4% of the cells changed, and no
# negative slack at either corner or on the second stepping's port budgets
$(ECO2_REPORTS)/eco2_rules.txt: $(ECO2_STAMPS)/rules.sha
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	rm -f $@
	$(call eco2_checked,9_rules,$(ECO2_CHECK_PY) eco/eco2_rules.py $(ECO2_BUILD)/0_base.odb \
	  $(ECO2_BUILD)/6_final.odb $@.part --timing $(ECO2_TIMING_REPORTS),RULES PASS)
	mv $@.part $@

# OWN CHECKS ON BROKEN INPUTS
# The logic check must fail on the second stepping's database, which lacks the change, and the rules on a
# moved macro, a second pin shape, a resized clock leaf and slacks 1 ns short.
eco2_logic_check-fault: | $(CHECKS_DIR)
	$(call expect_fail,eco2_logic_check_base,$(ECO2_CHECK_PY) eco/eco2_logic.py check $(ECO2_BUILD)/0_base.odb \
	  $(ECO2_SYNTH) --report $(CHECKS_DIR)/eco2_logic_check_base.txt,LOGIC CHECK FAIL)

ECO2_RULE_FAULTS := macro pin clock budget
eco2_rules_catch_macro := FAIL macros:
eco2_rules_catch_pin := FAIL pins:
eco2_rules_catch_clock := FAIL clock tree:
eco2_rules_catch_budget := FAIL timing:

eco2_rules-fault: $(addprefix eco2_rules-fault-,$(ECO2_RULE_FAULTS))

eco2_rules-fault-%: | $(CHECKS_DIR)
	$(call expect_fail,eco2_rules_$*,$(ECO2_CHECK_PY) eco/eco2_rules.py $(ECO2_BUILD)/0_base.odb \
	  $(ECO2_BUILD)/6_final.odb $(CHECKS_DIR)/eco2_rules_$*.txt --timing $(ECO2_TIMING_REPORTS) \
	  --fault $*,$(eco2_rules_catch_$*))
