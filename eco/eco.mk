# SETTINGS

BASE_ODB      ?= build/fandango/6_final.odb
# Via-1 keepouts that the base's route needed (flow/cut_keepout.py); the ECO's detailed route starts with them.
BASE_KEEPOUTS ?= $(patsubst %/,%,$(dir $(BASE_ODB)))/reports/cuts_keepouts.txt
export BASE_KEEPOUTS
ECO_BUILD     ?= build/fandango_eco
ECO_SOUTH_PINS := flow/pins/south_stepping2.txt
ECO_MOVED_GROUPS := fill dmd
ECO_SDC       := eco/func.sdc eco/shift.sdc
ECO_TCL       := flow/common.tcl eco/common.tcl
# A demand input whose loads lie farther than this from its moved pin gets a repeater at the pin (um).
ECO_REPEATER_DISTANCE ?= 50
ECO_REPEATER  ?= BUFx4_ASAP7_75t_$(MAIN_VT)
export ECO_REPEATER_DISTANCE ECO_REPEATER

ECO_STAMPS    := $(ECO_BUILD)/stamps
ECO_LOGS      := $(ECO_BUILD)/logs
ECO_REPORTS   := $(ECO_BUILD)/reports
ECO_TIME       = /usr/bin/time -f 'elapsed %e s, peak %M kB' -o $(ECO_LOGS)/$(1).time
ECO_ENV        = env BUILD_DIR=$(ECO_BUILD)
ECO_OPENROAD_TCL = $(call ECO_TIME,$(1)) $(ECO_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) \
  -log $(ECO_LOGS)/$(1).log
ECO_OPENROAD_PY = $(call ECO_TIME,$(1)) $(ECO_ENV) $(OPENROAD) -python -no_splash -exit -threads $(NUM_THREADS) \
  -log $(ECO_LOGS)/$(1).log
ECO_STAMP      = $(PYTHON) flow/stamp.py $@

.PHONY: eco eco_compare
eco: $(ECO_BUILD)/6_final.gds $(ECO_REPORTS)/eco_interfaces.txt $(ECO_REPORTS)/eco_wires.txt

# STAMPS
# As in the base flow, a stamp changes only with the content of its inputs.
$(ECO_STAMPS)/base.sha: FORCE
	@$(ECO_STAMP) --files eco/eco.mk $(BASE_ODB)

$(ECO_STAMPS)/pins.sha: FORCE $(ECO_BUILD)/0_base.odb
	@$(ECO_STAMP) --files eco/eco.mk eco/move_pins.py $(ECO_SOUTH_PINS) flow/pins/west.txt $(ECO_BUILD)/0_base.odb \
	  --set "ECO_MOVED_GROUPS=$(ECO_MOVED_GROUPS)"

$(ECO_STAMPS)/groute.sha: FORCE $(ECO_BUILD)/1_pins.odb
	@$(ECO_STAMP) --files eco/eco.mk $(ECO_TCL) eco/groute.tcl $(ECO_BUILD)/1_pins.odb \
	  --set NUM_THREADS=$(NUM_THREADS) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER)

$(ECO_STAMPS)/repair.sha: FORCE $(ECO_BUILD)/2_groute.odb
	@$(ECO_STAMP) --files eco/eco.mk $(ECO_TCL) eco/repair.tcl eco/spef_merge.py flow/views_spef.tcl $(ECO_SDC) $(FUNC_SDC) \
	  $(ECO_BUILD)/2_groute.odb \
	  --set NUM_THREADS=$(NUM_THREADS) ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) "HOLD_CELLS=$(HOLD_CELLS)" \
	  ECO_REPEATER_DISTANCE=$(ECO_REPEATER_DISTANCE) ECO_REPEATER=$(ECO_REPEATER) \
	  REPAIR_VT=$(REPAIR_VT) SLVT_MAX_PCT=$(SLVT_MAX_PCT) "DONT_USE=$(DONT_USE)" \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER)

# ECO_ROUTE=full routes the whole design again after each change (eco/droute.tcl), as release 1.1 did.
# ECO_ROUTE=held routes only the changed nets and holds every other net (eco/route_held.py), in rounds that
# release the nets that a remaining violation names; it does not sign off yet (run r12).
ECO_ROUTE ?= full
ECO_ROUTE_ROUNDS ?= 6
ECO_ROUTE_ITERATIONS ?= 16
export ECO_ROUTE_ROUNDS ECO_ROUTE_ITERATIONS
ECO_ROUTE_SETTINGS = NUM_THREADS=$(NUM_THREADS) ECO_ROUTE=$(ECO_ROUTE) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER) \
  ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)

$(ECO_STAMPS)/droute.sha: FORCE $(ECO_BUILD)/3_repair.odb
	@$(ECO_STAMP) --files eco/eco.mk $(ECO_TCL) eco/route_held.py eco/droute.tcl $(ECO_BUILD)/3_repair.odb \
	  $(BASE_KEEPOUTS) \
	  --set $(ECO_ROUTE_SETTINGS)

$(ECO_STAMPS)/routed_repair.sha: FORCE $(ECO_BUILD)/4_droute.odb
	@$(ECO_STAMP) --files eco/eco.mk $(ECO_TCL) eco/repair_routed.tcl eco/route_held.py eco/droute.tcl flow/views_spef.tcl \
	  $(ECO_SDC) $(FUNC_SDC) \
	  $(ECO_BUILD)/4_droute.odb $(BASE_KEEPOUTS) \
	  --set $(ECO_ROUTE_SETTINGS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) "HOLD_CELLS=$(HOLD_CELLS)" \
	  REPAIR_VT=$(REPAIR_VT) "DONT_USE=$(DONT_USE)"

$(ECO_STAMPS)/cuts.sha: FORCE $(ECO_BUILD)/4_repair.odb
	@$(ECO_STAMP) --files eco/eco.mk $(ECO_TCL) flow/cut_keepout.py flow/cut_route.tcl eco/route_held.py \
	  $(ECO_BUILD)/4_repair.odb \
	  $(BASE_KEEPOUTS) --set $(ECO_ROUTE_SETTINGS)

$(ECO_STAMPS)/fill.sha: FORCE $(ECO_BUILD)/4_cuts.odb
	@$(ECO_STAMP) --files eco/eco.mk $(ECO_TCL) eco/fill.tcl $(ECO_BUILD)/4_cuts.odb \
	  --set NUM_THREADS=$(NUM_THREADS) "FILL_CELLS=$(FILL_CELLS)"

$(ECO_STAMPS)/final.sha: FORCE $(ECO_BUILD)/5_route.odb
	@$(ECO_STAMP) --files eco/eco.mk $(ECO_TCL) eco/final.tcl flow/stream.py flow/picture.py $(ECO_SDC) $(FUNC_SDC) \
	  $(ECO_BUILD)/5_route.odb $(KLAYOUT_TECH) $(CELL_GDS) \
	  --set NUM_THREADS=$(NUM_THREADS) "GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)"

$(ECO_STAMPS)/interfaces.sha: FORCE $(ECO_BUILD)/0_base.odb $(ECO_BUILD)/6_final.gds
	@$(ECO_STAMP) --files eco/eco.mk $(ECO_TCL) eco/port_timing.tcl $(ECO_SDC) $(FUNC_SDC) \
	  $(ECO_BUILD)/0_base.odb $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef \
	  --set NUM_THREADS=$(NUM_THREADS)

# BASE DATABASE
$(ECO_BUILD)/0_base.odb: $(ECO_STAMPS)/base.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	cp $(BASE_ODB) $@.part
	mv $@.part $@

# PIN MOVE
$(ECO_BUILD)/1_pins.odb: $(ECO_STAMPS)/pins.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $@
	$(call ECO_OPENROAD_PY,1_pins) eco/move_pins.py $(ECO_BUILD)/0_base.odb $@ --south $(ECO_SOUTH_PINS) \
	  --west flow/pins/west.txt --move $(ECO_MOVED_GROUPS) --report $(ECO_REPORTS)/eco_pins.txt
	test -f $@

# GLOBAL ROUTE OF THE MOVED NETS
$(ECO_BUILD)/2_groute.odb: $(ECO_STAMPS)/groute.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $@
	$(call ECO_OPENROAD_TCL,2_groute) eco/groute.tcl

# BUFFERING AND SIZING
$(ECO_BUILD)/3_repair.odb: $(ECO_STAMPS)/repair.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $@
	VIEW_ODB=$(ECO_BUILD)/2_groute.odb VIEW_SPEF=$(ECO_BUILD)/3_repair_extracted.spef \
	  $(call ECO_OPENROAD_TCL,3_1_extract) flow/views_spef.tcl
	$(call ECO_OPENROAD_TCL,3_repair) eco/repair.tcl

# DETAILED ROUTE
$(ECO_BUILD)/4_droute.odb: $(ECO_STAMPS)/droute.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $@
ifeq ($(ECO_ROUTE),held)
	$(call ECO_TIME,4_droute) $(ECO_ENV) $(PYTHON) eco/route_held.py $(ECO_BUILD)/3_repair.odb $@.part.odb eco
else
	ROUTE_IN=$(ECO_BUILD)/3_repair.odb ROUTE_OUT=$@.part.odb ROUTE_TAG=eco \
	  $(call ECO_OPENROAD_TCL,4_droute) eco/droute.tcl
endif
	mv $@.part.odb $@

# REPAIR ON EXTRACTED WIRES
# Extraction runs in a session of its own (flow/views_spef.tcl), since it reorders the wires of the database
# that it reads and drops the router's patches. The cones are repaired again once routed, and the nets of the cells that this repair changes are routed
# with the rest held.
$(ECO_BUILD)/4_repair.odb: $(ECO_STAMPS)/routed_repair.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $@ $(ECO_BUILD)/4_repair_placed.odb
	VIEW_ODB=$(ECO_BUILD)/4_droute.odb VIEW_SPEF=$(ECO_BUILD)/4_repair_before.spef \
	  $(call ECO_OPENROAD_TCL,4_1_extract) flow/views_spef.tcl
	$(call ECO_OPENROAD_TCL,4_2_repair) eco/repair_routed.tcl
ifeq ($(ECO_ROUTE),held)
	$(call ECO_TIME,4_3_repair_route) $(ECO_ENV) ECO_ROUTE_ALLOW_NONE=1 $(PYTHON) eco/route_held.py \
	  $(ECO_BUILD)/4_repair_placed.odb $@.part.odb eco_repair
else
	ROUTE_IN=$(ECO_BUILD)/4_repair_placed.odb ROUTE_OUT=$@.part.odb ROUTE_TAG=eco_repair ROUTE_ALLOW_NONE=1 \
	  $(call ECO_OPENROAD_TCL,4_3_repair_route) eco/droute.tcl
endif
	mv $@.part.odb $@

# VIA-1 CORNER SPACING
# As in the base flow (flow/cut_keepout.py), but only the router nets at a close pair lose their wires, and
# they are routed with the rest held; the detailed route above starts with the base's keepouts, so with no
# new pair nothing changes.
$(ECO_BUILD)/4_cuts.odb: $(ECO_STAMPS)/cuts.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $@ $(ECO_BUILD)/4_cuts_marked.odb $(ECO_BUILD)/4_cuts_routed.odb
ifeq ($(ECO_ROUTE),held)
	$(call ECO_OPENROAD_PY,4_4_cuts_mark) flow/cut_keepout.py mark $(ECO_BUILD)/4_repair.odb \
	  $(ECO_BUILD)/4_cuts_marked.odb $(ECO_REPORTS)/cuts_marked.txt $(ECO_REPORTS)/cuts_keepouts.txt --pair-nets
	$(call ECO_TIME,4_5_cuts_route) $(ECO_ENV) ECO_ROUTE_ALLOW_NONE=1 $(PYTHON) eco/route_held.py \
	  $(ECO_BUILD)/4_cuts_marked.odb $(ECO_BUILD)/4_cuts_routed.odb cuts
else
	$(call ECO_OPENROAD_PY,4_4_cuts_mark) flow/cut_keepout.py mark $(ECO_BUILD)/4_repair.odb \
	  $(ECO_BUILD)/4_cuts_marked.odb $(ECO_REPORTS)/cuts_marked.txt $(ECO_REPORTS)/cuts_keepouts.txt
	CUT_IN=$(ECO_BUILD)/4_cuts_marked.odb CUT_OUT=$(ECO_BUILD)/4_cuts_routed.odb CUT_TAG=cuts \
	  $(call ECO_OPENROAD_TCL,4_5_cuts_route) flow/cut_route.tcl
endif
	$(call ECO_OPENROAD_PY,4_6_cuts_clear) flow/cut_keepout.py clear $(ECO_BUILD)/4_cuts_routed.odb $@.part.odb \
	  $(ECO_REPORTS)/cuts_clear.txt
	mv $@.part.odb $@

# FILL
$(ECO_BUILD)/5_route.odb: $(ECO_STAMPS)/fill.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $@
	$(call ECO_OPENROAD_TCL,5_fill) eco/fill.tcl

# FINAL DATABASE, DEF AND GDS
$(ECO_BUILD)/6_final.gds: $(ECO_STAMPS)/final.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $@ $(ECO_BUILD)/6_final.odb
	$(call ECO_OPENROAD_TCL,6_1_final) eco/final.tcl
	$(call ECO_TIME,6_2_stream) $(KLAYOUT_PYTHON) flow/stream.py $(ECO_BUILD)/6_final.def $@.part \
	  --design $(DESIGN) --tech $(KLAYOUT_TECH) --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' > $(ECO_LOGS)/6_2_stream.log 2>&1
	mv $@.part $@
	$(call ECO_TIME,6_3_picture) $(KLAYOUT_PYTHON) flow/picture.py $(ECO_BUILD)/6_final.boxes \
	  $(ECO_REPORTS)/6_final.png > $(ECO_LOGS)/6_3_picture.log 2>&1

# INTERFACE TIMING BEFORE AND AFTER
# The base database is timed with both budgets, the ECO's with the second stepping's, all at SS and FF on
# extracted wires.
$(ECO_REPORTS)/eco_interfaces.txt: $(ECO_STAMPS)/interfaces.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $@
	$(call ECO_TIME,7_1_before) env PORT_ODB=$(ECO_BUILD)/0_base.odb PORT_SDC=$(FUNC_SDC) \
	  PORT_SPEF_OUT=$(ECO_BUILD)/0_base.spef PORT_REPORT=$(ECO_REPORTS)/eco_interfaces_base.txt \
	  PORT_TITLE="base database, first-stepping budgets" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) -log $(ECO_LOGS)/7_1_before.log eco/port_timing.tcl
	$(call ECO_TIME,7_2_before) env PORT_ODB=$(ECO_BUILD)/0_base.odb PORT_SDC=eco/func.sdc \
	  PORT_SPEF=$(ECO_BUILD)/0_base.spef PORT_REPORT=$(ECO_REPORTS)/eco_interfaces_before.txt \
	  PORT_TITLE="base database, second-stepping budgets" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) -log $(ECO_LOGS)/7_2_before.log eco/port_timing.tcl
	$(call ECO_TIME,7_3_after) env PORT_ODB=$(ECO_BUILD)/6_final.odb PORT_SDC=eco/func.sdc \
	  PORT_SPEF=$(ECO_BUILD)/6_final.spef PORT_REPORT=$(ECO_REPORTS)/eco_interfaces_after.txt \
	  PORT_TITLE="ECO database, second-stepping budgets" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) -log $(ECO_LOGS)/7_3_after.log eco/port_timing.tcl
	cat $(ECO_REPORTS)/eco_interfaces_base.txt $(ECO_REPORTS)/eco_interfaces_before.txt \
	  $(ECO_REPORTS)/eco_interfaces_after.txt > $@.part
	mv $@.part $@

# WIRES AGAINST THE BASE
# Every clock net must keep the base's wires shape for shape; the report counts the nets with other shapes.
$(ECO_STAMPS)/wires.sha: FORCE $(ECO_BUILD)/0_base.odb $(ECO_BUILD)/6_final.gds
	@$(ECO_STAMP) --files eco/eco.mk eco/wire_compare.py $(ECO_BUILD)/0_base.odb $(ECO_BUILD)/6_final.odb \
	  --set ECO_ROUTE=$(ECO_ROUTE)

$(ECO_REPORTS)/eco_wires.txt: $(ECO_STAMPS)/wires.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $@
	$(call ECO_OPENROAD_PY,8_wires) eco/wire_compare.py $(ECO_BUILD)/0_base.odb $(ECO_BUILD)/6_final.odb \
	  $@.part $(if $(filter held,$(ECO_ROUTE)),--keep-clock)
	mv $@.part $@

# FROZEN CHECK AND CHANGED-CELL SHARE
# The goal takes placed_cells from the placement check, and the bench goals of the base's limits need the bench.
# The configuration's folders follow BASE_ODB and ECO_BUILD.
ECO_CONFIG    ?= signoff/fandango_eco.toml
ECO_SIGNOFF_VARS = -D base_build=$(patsubst %/,%,$(dir $(BASE_ODB))) -D eco_build=$(ECO_BUILD)

eco_compare:
	signoff run $(ECO_CONFIG) --only lock,design,bench,frozen,placement,goals -j $(SIGNOFF_CORES) -v \
	  $(ECO_SIGNOFF_VARS) --out build/signoff_eco_compare

-include tests/eco_checks.mk
