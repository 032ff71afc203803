yosys -import

set top $::env(DESIGN)
set build $::env(BUILD_DIR)
file mkdir $build/reports

# LIBRARIES
set dont_use {}
foreach pattern $::env(DONT_USE) { lappend dont_use -dont_use $pattern }
set liberty {}
foreach lib $::env(SYNTH_LIBS) { lappend liberty -liberty $lib }

foreach lib $::env(SYNTH_LIBS) { read_liberty -lib -overwrite $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty -lib -overwrite $lib }

# RTL
set sources {}
set list [open $::env(RTL_FILELIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  if {![file exists $line]} { error "$::env(RTL_FILELIST) names a missing file: $line" }
  lappend sources $line
}
close $list

read_slang -D SYNTHESIS --top $top -G BURST_SLOTS=$::env(BURST_SLOTS) {*}$sources
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -flatten -top $top -run :fine {*}$::env(SYNTH_ARGS)
synth -top $top -run fine:check {*}$::env(SYNTH_ARGS)
opt -purge

# CLOCK GATES
clockgate -pos $::env(CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_BITS)

# Name every flop after the register it holds, so that equivalence and scan reports read like the RTL.
splitnets
yosys rename -wire t:*DFF*

# ADDERS
if {$::env(ADDER_MAP) ne ""} {
  extract_fa
  techmap -map $::env(ADDER_MAP)
  techmap
  opt -fast -purge
}

# MAPPING
dfflibmap -liberty [lindex $::env(SYNTH_LIBS) end] {*}$dont_use
opt

setundef -zero

set constraints $build/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_$::env(MAIN_VT)"
puts $out "set_load 3.9"
close $out
abc -D $::env(SYNTH_PERIOD) -constr $constraints {*}$liberty {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$::env(MAIN_VT) H -locell TIELOx1_ASAP7_75t_$::env(MAIN_VT) L
insbuf -buf BUFx2_ASAP7_75t_$::env(MAIN_VT) A Y
opt_clean

# REPORTS
tee -o $build/reports/synth_check.txt check
check -assert -mapped
set macro_liberty {}
foreach lib $::env(MACRO_LIBS) { lappend macro_liberty -liberty $lib }
tee -o $build/reports/synth_stat.txt stat {*}$liberty {*}$macro_liberty
set cells [llength [split [string trim [tee -q -s result.string select -list t:*]] "\n"]]
set buffers [llength [split [string trim [tee -q -s result.string select -list t:BUF*]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list t:DFF*]] "\n"]]
set gates [llength [split [string trim [tee -q -s result.string select -list t:ICG*]] "\n"]]
set report [open $build/reports/synth_stat.txt a]
puts $report "instances                 $cells"
puts $report "instances without buffers [expr {$cells - $buffers}]"
puts $report "flops                     $flops"
puts $report "clock gates               $gates"
close $report

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
