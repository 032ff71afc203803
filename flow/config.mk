# DESIGN
DESIGN        ?= fandango
RTL_FILELIST  ?= rtl/files.f
BURST_SLOTS   ?= 24
BUILD_DIR     ?= build/fandango
NUM_THREADS   ?= 8

# KIT
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       := $(PLATFORM_DIR)/lef
TECH_LEF      := $(LEF_DIR)/asap7_tech_1x_201209.lef
SITE          := asap7sc7p5t

# The first flavour gives the flops, ties and clock gates. SLVT is loaded for repair only.
VT_FLAVOURS   ?= L R SL
REPAIR_VT     ?= SL
MACROS        := fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_64x64

vt_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

MACRO_LIBS    := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS    := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
SLOW_LIBS     := $(call vt_libs,SS,$(VT_FLAVOURS)) $(MACRO_LIBS)
FAST_LIBS     := $(call vt_libs,FF,$(VT_FLAVOURS)) $(MACRO_LIBS)
CELL_LEFS     := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# SYNTHESIS
MAIN_VT       := $(word 1,$(VT_FLAVOURS))
SYNTH_LIBS    := $(call vt_libs,SS,$(MAIN_VT))
SYNTH_ARGS    ?= -noabc
ADDER_MAP     ?=
SYNTH_PERIOD  ?= 1111
CLOCK_GATE    ?= ICGx1_ASAP7_75t_$(MAIN_VT)
CLOCK_GATE_MIN_BITS ?= 8
DONT_USE      ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# FLOORPLAN
# The core is 533 rows by 5330 sites, 52% utilization of the synthesized cells (6,021 um2 at
# 24 burst slots) and the macros (15,497 um2). The die keeps the 2:1 shape around it. The outline is
# fixed at RTL freeze (commit 88b3f59).
CORE_WIDTH    ?= 287.82
CORE_HEIGHT   ?= 143.91
CORE_MARGIN   ?= 1.08
MACRO_CHANNEL ?= 11.0
MACRO_BACK_GAP ?= 2.0
PIN_STEPPING  ?= 1
TAP_CELL      ?= TAPCELL_ASAP7_75t_R
TAP_DISTANCE  ?= 25
MACRO_HALO    ?= 2.0

# SCAN
SCAN_CHAINS   ?= 16
SCAN_FABRIC_CHAINS ?= 1
SCAN_SYNC_FIRST ?= sync[^.]*[.]stage1\b

# PLACEMENT
PLACE_DENSITY ?= 0.62
TIMING_DRIVEN ?= 1
ROUTABILITY_DRIVEN ?= 1
SETUP_MARGIN  ?= 0
HOLD_MARGIN   ?= 10
SLVT_MAX_PCT  ?= 25

# CLOCK TREE
# Every sink hangs on a clock gate, a clone of one or a leaf buffer with at most CTS_LEAF_SINKS sinks, and the
# tree is built down to those cells. A leaf cell whose sinks span more than CTS_LEAF_SPAN (um) is swapped to
# the wide variant afterwards. Cluster size and diameter (cells, um) and the distance between buffers (um) are
# left to the tree builder when empty. The tree is built of SLVT buffers, which took about 40 ps off the
# insertion delay for some 300 cells.
CTS_BUFFERS   ?= BUFx12f_ASAP7_75t_$(REPAIR_VT)
CTS_GATE      ?= ICGx4_ASAP7_75t_$(REPAIR_VT)
CTS_LEAF_SINKS ?= 16
CTS_LEAF_SPAN ?= 30
CTS_LEAF_BUFFER ?= BUFx6f_ASAP7_75t_$(REPAIR_VT)
CTS_SRAM_BUFFER ?= BUFx12f_ASAP7_75t_$(REPAIR_VT)
CTS_WIDE_LEAF_BUFFER ?= BUFx12f_ASAP7_75t_$(REPAIR_VT)
CTS_WIDE_GATE ?= ICGx8DC_ASAP7_75t_$(REPAIR_VT)
CTS_CLUSTER_SIZE ?= 10
CTS_CLUSTER_DIAMETER ?= 25
CTS_BUFFER_DISTANCE ?=
CTS_NDR       ?= none
CTS_HOLD_MARGIN ?= 10
HOLD_CELLS    ?= HB*xp67_ASAP7_75t_*

# ROUTING
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7
MIN_CLOCK_LAYER   ?= M6
# The margins cover the last full global route and extraction, which took up to 24 ps of hold slack and
# multiplied the setup TNS by 35 against the repaired estimate. Slew and capacitance margins are in percent of
# the limits: 35 pins came out of extraction up to 23% over the slew limit at SS.
ROUTE_SETUP_MARGIN ?= 40
ROUTE_HOLD_MARGIN ?= 20
ROUTE_SLEW_MARGIN ?= 25
ROUTE_CAP_MARGIN ?= 20
# Repair on the routed database, with extracted wires. The stage routes the whole design again after the
# repair, which moves slack by a few ps; in r06 the routed design stood at -11.5 ps setup and -1.2 ps hold. In r07
# four scan-enable pins of clock-gate clones came out of that last route 5.6% over the slew limit, so slew and
# capacitance keep the route stage's margins.
ECO_SETUP_MARGIN ?= 15
ECO_HOLD_MARGIN ?= 10
ECO_SLEW_MARGIN ?= 25
ECO_CAP_MARGIN ?= 20
FILL_CELLS    ?= $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# FINAL
KLAYOUT_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS      := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY ?= fake.*
