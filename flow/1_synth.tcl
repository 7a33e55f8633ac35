yosys -import
source flow/$::env(KIT).tcl
set build $::env(BUILD)
set top prml_channel

# READ
foreach lib [lsort -unique [concat $synth_libs $slow_libs]] {
  read_liberty -lib $lib
}
read_slang --top $top -G EQ_TAPS=$::env(EQ_TAPS) --blackboxed-module prml_clock_gate {*}$::env(RTL)
hierarchy -check -top $top

# REGISTER ARRAYS
# Arrays become flops here, word by word, so that the flops keep the RTL's indices. Left to synth, the memory
# pass first merged pairs of words into wider ones, and the flops of u_acs.path_metric[0:9] came out as
# path_metric[0:4][0:19], which the netlist-to-RTL comparison cannot match.
yosys proc
memory -nowiden
opt_clean

# GENERIC SYNTHESIS
# Multipliers become Booth rows and adders Han-Carlson prefix trees. Yosys warns of latches for the loop variable
# of its own han-carlson.v, and none of them reaches the netlist.
synth -top $top -flatten -booth -noabc -extra-map +/choices/han-carlson.v
opt_clean -purge

# CLOCK GATES
# The wrapper's RTL is a behavioural latch gate, so its instances are kept as black boxes and become
# the kit's integrated gate with test enable here.
techmap -map flow/$::env(KIT)_cells.v t:prml_clock_gate
stat -top $top

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLOPS
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC
# ABC's stock script maps for area and leaves every gate at its smallest size. This one restructures for delay
# and then sizes the gates against the load below, so placement starts from a netlist near timing.
setundef -zero
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
set abc_script $build/1_synth.abc
set file [open $abc_script w]
puts $file "&get -n\n&st\n&dch\n&nf"
for {set round 0} {$round < 3} {incr round} {
  puts $file "&st\n&syn2\n&if -g -K 6\n&synch2\n&nf"
}
puts $file "&put"
if {$abc_buffering} {
  puts $file "buffer -c"
}
puts $file "topo\nstime -c\nupsize -c\ndnsize -c"
close $file
set abc_constraints $build/1_synth.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell $abc_driver\nset_load $abc_load"
close $file
abc -script $abc_script -constr $abc_constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# CONSTANTS AND PASS WIRES
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
splitnets
opt_clean -purge

# REPORTS
tee -o $build/1_synth_check.rpt check -mapped
tee -o $build/1_synth_stat.rpt stat -top $top {*}$liberty_args -liberty $flop_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
