include flow/config.mk

PYTHON     ?= python3
YOSYS      ?= yosys
OPENROAD   ?= openroad
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

STAMPS     := $(BUILD_DIR)/stamps
LOGS       := $(BUILD_DIR)/logs
REPORTS    := $(BUILD_DIR)/reports
TIME        = /usr/bin/time -f 'elapsed %e s, peak %M kB' -o $(LOGS)/$(1).time
OPENROAD_TCL = $(call TIME,$(1)) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) -log $(LOGS)/$(1).log
OPENROAD_PY  = $(call TIME,$(1)) $(OPENROAD) -python -no_splash -exit -threads $(NUM_THREADS) -log $(LOGS)/$(1).log
STAMP       = $(PYTHON) flow/stamp.py $@

export DESIGN BUILD_DIR RTL_FILELIST BURST_SLOTS NUM_THREADS PLATFORM_DIR SITE TECH_LEF
export CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS SYNTH_LIBS MAIN_VT REPAIR_VT
export SYNTH_ARGS ADDER_MAP SYNTH_PERIOD CLOCK_GATE CLOCK_GATE_MIN_BITS DONT_USE
export CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_CHANNEL MACRO_BACK_GAP MACRO_HALO PIN_STEPPING
export TAP_CELL TAP_DISTANCE SCAN_CHAINS SCAN_FABRIC_CHAINS SCAN_SYNC_FIRST
export PLACE_DENSITY TIMING_DRIVEN ROUTABILITY_DRIVEN SETUP_MARGIN HOLD_MARGIN SLVT_MAX_PCT
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER CTS_BUFFERS CTS_NDR CTS_HOLD_MARGIN
export CTS_GATE CTS_LEAF_SINKS CTS_LEAF_SPAN CTS_WIDE_LEAF_BUFFER CTS_WIDE_GATE CTS_LEAF_BUFFER CTS_SRAM_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN
export ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN
export FILL_CELLS HOLD_CELLS

FUNC_SDC   := constraints/func.sdc
SHIFT_SDC  := constraints/shift.sdc
PIN_FILES  := flow/pins/south_stepping1.txt flow/pins/south_stepping2.txt flow/pins/west.txt
COMMON_TCL := flow/common.tcl

.PHONY: synth floorplan place groute cts route final FORCE
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
groute: $(BUILD_DIR)/3_groute.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
final: $(BUILD_DIR)/6_final.gds

# STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so that a fresh checkout reruns nothing.
$(STAMPS)/synth.sha: FORCE
	@$(STAMP) --files flow/flow.mk flow/synth.tcl $(SYNTH_LIBS) $(MACRO_LIBS) --filelist $(RTL_FILELIST) \
	  --set DESIGN=$(DESIGN) BURST_SLOTS=$(BURST_SLOTS) "SYNTH_ARGS=$(SYNTH_ARGS)" ADDER_MAP=$(ADDER_MAP) \
	  SYNTH_PERIOD=$(SYNTH_PERIOD) CLOCK_GATE=$(CLOCK_GATE) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	  "DONT_USE=$(DONT_USE)"

$(STAMPS)/floorplan.sha: FORCE $(BUILD_DIR)/1_synth.v
	@$(STAMP) --files flow/flow.mk $(COMMON_TCL) flow/floorplan.tcl flow/macros.py flow/pins.py flow/pdn.tcl \
	  flow/scan_swap.py flow/floorplan_check.tcl $(FUNC_SDC) $(PIN_FILES) $(BUILD_DIR)/1_synth.v \
	  --set "VT_FLAVOURS=$(VT_FLAVOURS)" CORE_WIDTH=$(CORE_WIDTH) \
	  CORE_HEIGHT=$(CORE_HEIGHT) CORE_MARGIN=$(CORE_MARGIN) MACRO_CHANNEL=$(MACRO_CHANNEL) \
	  MACRO_BACK_GAP=$(MACRO_BACK_GAP) MACRO_HALO=$(MACRO_HALO) PIN_STEPPING=$(PIN_STEPPING) \
	  TAP_CELL=$(TAP_CELL) TAP_DISTANCE=$(TAP_DISTANCE)

$(STAMPS)/place.sha: FORCE $(BUILD_DIR)/2_floorplan.odb
	@$(STAMP) --files flow/flow.mk $(COMMON_TCL) flow/global_place.tcl flow/scan_stitch.py flow/place.tcl \
	  $(FUNC_SDC) $(BUILD_DIR)/2_floorplan.odb \
	  --set NUM_THREADS=$(NUM_THREADS) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_FABRIC_CHAINS=$(SCAN_FABRIC_CHAINS) \
	  "SCAN_SYNC_FIRST=$(SCAN_SYNC_FIRST)" PLACE_DENSITY=$(PLACE_DENSITY) TIMING_DRIVEN=$(TIMING_DRIVEN) \
	  ROUTABILITY_DRIVEN=$(ROUTABILITY_DRIVEN) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
	  REPAIR_VT=$(REPAIR_VT) SLVT_MAX_PCT=$(SLVT_MAX_PCT)

$(STAMPS)/groute.sha: FORCE $(BUILD_DIR)/3_place.odb
	@$(STAMP) --files flow/flow.mk $(COMMON_TCL) flow/groute.tcl flow/named_paths.tcl flow/picture.py $(FUNC_SDC) \
	  $(BUILD_DIR)/3_place.odb \
	  --set NUM_THREADS=$(NUM_THREADS) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER)

$(STAMPS)/cts.sha: FORCE $(BUILD_DIR)/3_place.odb
	@$(STAMP) --files flow/flow.mk $(COMMON_TCL) flow/cts.tcl $(FUNC_SDC) $(BUILD_DIR)/3_place.odb \
	  --set NUM_THREADS=$(NUM_THREADS) "CTS_BUFFERS=$(CTS_BUFFERS)" CTS_GATE=$(CTS_GATE) CTS_LEAF_SINKS=$(CTS_LEAF_SINKS) CTS_LEAF_SPAN=$(CTS_LEAF_SPAN) \
	  CTS_WIDE_LEAF_BUFFER=$(CTS_WIDE_LEAF_BUFFER) CTS_WIDE_GATE=$(CTS_WIDE_GATE) \
	  CTS_LEAF_BUFFER=$(CTS_LEAF_BUFFER) CTS_SRAM_BUFFER=$(CTS_SRAM_BUFFER) \
	  CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) \
	  CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) CTS_BUFFER_DISTANCE=$(CTS_BUFFER_DISTANCE) CTS_NDR=$(CTS_NDR) \
	  CTS_HOLD_MARGIN=$(CTS_HOLD_MARGIN) "HOLD_CELLS=$(HOLD_CELLS)" \
	  SETUP_MARGIN=$(SETUP_MARGIN) REPAIR_VT=$(REPAIR_VT) SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER)

$(STAMPS)/route.sha: FORCE $(BUILD_DIR)/4_cts.odb
	@$(STAMP) --files flow/flow.mk $(COMMON_TCL) flow/route.tcl flow/droute.tcl $(FUNC_SDC) $(BUILD_DIR)/4_cts.odb \
	  --set NUM_THREADS=$(NUM_THREADS) ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) \
	  ROUTE_SLEW_MARGIN=$(ROUTE_SLEW_MARGIN) ROUTE_CAP_MARGIN=$(ROUTE_CAP_MARGIN) "HOLD_CELLS=$(HOLD_CELLS)" \
	  REPAIR_VT=$(REPAIR_VT) SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER)

$(STAMPS)/repair.sha: FORCE $(BUILD_DIR)/5_2_droute.odb
	@$(STAMP) --files flow/flow.mk $(COMMON_TCL) flow/repair.tcl $(FUNC_SDC) $(BUILD_DIR)/5_2_droute.odb \
	  --set NUM_THREADS=$(NUM_THREADS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  "HOLD_CELLS=$(HOLD_CELLS)" REPAIR_VT=$(REPAIR_VT) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER)

$(STAMPS)/cuts.sha: FORCE $(BUILD_DIR)/5_3_repair.odb
	@$(STAMP) --files flow/flow.mk $(COMMON_TCL) flow/cut_keepout.py flow/cut_route.tcl $(BUILD_DIR)/5_3_repair.odb \
	  --set NUM_THREADS=$(NUM_THREADS) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER)

$(STAMPS)/fill.sha: FORCE $(BUILD_DIR)/5_4_cuts.odb
	@$(STAMP) --files flow/flow.mk $(COMMON_TCL) flow/fill.tcl $(BUILD_DIR)/5_4_cuts.odb \
	  --set NUM_THREADS=$(NUM_THREADS) "FILL_CELLS=$(FILL_CELLS)"

$(STAMPS)/final.sha: FORCE $(BUILD_DIR)/5_route.odb
	@$(STAMP) --files flow/flow.mk $(COMMON_TCL) flow/final.tcl flow/stream.py flow/picture.py $(FUNC_SDC) \
	  $(BUILD_DIR)/5_route.odb $(KLAYOUT_TECH) $(CELL_GDS) \
	  --set NUM_THREADS=$(NUM_THREADS) "GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)"

# SYNTHESIS
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $@
	$(call TIME,1_synth) $(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

# FLOORPLAN
$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $@
	$(call OPENROAD_TCL,2_1_init) flow/floorplan.tcl
	$(call OPENROAD_PY,2_2_macros) flow/macros.py $(BUILD_DIR)/2_1_init.odb $(BUILD_DIR)/2_2_macros.odb
	$(call OPENROAD_PY,2_3_pins) flow/pins.py $(BUILD_DIR)/2_2_macros.odb $(BUILD_DIR)/2_3_pins.odb \
	  flow/pins/south_stepping$(PIN_STEPPING).txt flow/pins/west.txt
	$(call OPENROAD_PY,2_4_scan_swap) flow/scan_swap.py $(BUILD_DIR)/2_3_pins.odb $(BUILD_DIR)/2_4_scan.odb
	$(call OPENROAD_TCL,2_5_pdn) flow/pdn.tcl
	$(call OPENROAD_TCL,2_6_check) flow/floorplan_check.tcl

# PLACEMENT
$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.sha
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $@
	$(call OPENROAD_TCL,3_1_global_place) flow/global_place.tcl
	$(call OPENROAD_PY,3_2_scan_stitch) flow/scan_stitch.py $(BUILD_DIR)/3_1_global_place.odb \
	  $(BUILD_DIR)/3_2_scan.odb $(REPORTS)/scan_chains.txt
	$(call OPENROAD_TCL,3_3_place) flow/place.tcl

# GLOBAL ROUTE
$(BUILD_DIR)/3_groute.odb: $(STAMPS)/groute.sha
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $@
	$(call OPENROAD_TCL,3_4_groute) flow/groute.tcl
	$(call TIME,3_5_picture) $(KLAYOUT_PYTHON) flow/picture.py $(BUILD_DIR)/3_groute.boxes $(REPORTS)/3_groute.png \
	  > $(LOGS)/3_5_picture.log 2>&1

# CLOCK TREE
$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.sha
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $@
	$(call OPENROAD_TCL,4_1_cts) flow/cts.tcl

# ROUTING
# Detailed routing is most of the run, so filler cells are a step of their own.
$(BUILD_DIR)/5_2_droute.odb: $(STAMPS)/route.sha
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $@
	$(call OPENROAD_TCL,5_1_groute) flow/route.tcl
	$(call OPENROAD_TCL,5_2_droute) flow/droute.tcl

# The last setup and hold misses are repaired on the routed database with extracted wires.
$(BUILD_DIR)/5_3_repair.odb: $(STAMPS)/repair.sha
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $@
	$(call OPENROAD_TCL,5_3_repair) flow/repair.tcl

# The router's technology LEF lacks the corner rule of via 1 against the cells' own via-1 cuts (V1.S.2):
# router cuts that come too close get a keepout and the design is routed again (flow/cut_keepout.py).
$(BUILD_DIR)/5_4_cuts.odb: $(STAMPS)/cuts.sha
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $@ $(BUILD_DIR)/5_4_cuts_marked.odb $(BUILD_DIR)/5_4_cuts_routed.odb
	$(call OPENROAD_PY,5_4_cuts_mark) flow/cut_keepout.py mark $(BUILD_DIR)/5_3_repair.odb \
	  $(BUILD_DIR)/5_4_cuts_marked.odb $(REPORTS)/cuts_marked.txt $(REPORTS)/cuts_keepouts.txt
	CUT_IN=$(BUILD_DIR)/5_4_cuts_marked.odb CUT_OUT=$(BUILD_DIR)/5_4_cuts_routed.odb CUT_TAG=cuts \
	  $(call OPENROAD_TCL,5_4_cuts_route) flow/cut_route.tcl
	$(call OPENROAD_PY,5_4_cuts_clear) flow/cut_keepout.py clear $(BUILD_DIR)/5_4_cuts_routed.odb $@.part.odb \
	  $(REPORTS)/cuts_clear.txt
	mv $@.part.odb $@

$(BUILD_DIR)/5_route.odb: $(STAMPS)/fill.sha
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $@
	$(call OPENROAD_TCL,5_5_fill) flow/fill.tcl

# FINAL DATABASE, GDS AND REPORTS
$(BUILD_DIR)/6_final.gds: $(STAMPS)/final.sha
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $@ $(BUILD_DIR)/6_final.odb
	$(call OPENROAD_TCL,6_1_final) flow/final.tcl
	$(call TIME,6_2_stream) $(KLAYOUT_PYTHON) flow/stream.py $(BUILD_DIR)/6_final.def $@.part --design $(DESIGN) \
	  --tech $(KLAYOUT_TECH) --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' > $(LOGS)/6_2_stream.log 2>&1
	mv $@.part $@
	$(call TIME,6_3_picture) $(KLAYOUT_PYTHON) flow/picture.py $(BUILD_DIR)/6_final.boxes $(REPORTS)/6_final.png \
	  > $(LOGS)/6_3_picture.log 2>&1
