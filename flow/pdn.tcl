source flow/common.tcl
read_db $build/2_4_scan.odb

# TAPS
# Every row segment starts and ends with a tap, so short rows beside the macros keep their wells tied.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Pitches follow from the drop budget of 14 mV a rail (2% of 0.70 V) at 80 mW, taken as 3.4 uA/um2 over the
# whole core: rails 0.8 mV, stacks from M2 0.4, M5 straps 2.1, stacks from M5 to M8 3.7, M8 0.6, M9 vias 0.1.
# That is about 8 mV, and the stacks to M8 are the term to grow first.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 8.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M8 lies midway between the M6 straps and M5 joins it by via stacks where they cross. Joining M6 to M8
# along their length would lay a supply bar on M7 over every strap and block every vertical M7 wire.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
# The macros' supply pins are M4 stripes across them. With 0.12 um straps every 5.4 um over them, the register
# files dropped 35 mV (5%) in sign-off, well over the 14 mV of the budget. Straps of 0.216 um gave the M5 to M8
# stacks M7 pads of 0.192 um, an even multiple of the M7 width, which the deck forbids (M7.W.3). At 0.312 um
# the pads are 0.288 um.
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.08 0.08}

pdngen

write_db $build/2_5_pdn.odb
