yosys -import
source flow/settings.tcl

set reports $build/reports
file mkdir $reports

# libraries
set map_libs {}
foreach lib $slow_libs {
  if {[regexp {_(LVT|RVT)_} $lib]} {
    lappend map_libs $lib
    read_liberty -lib -ignore_miss_func $lib
  }
}
set flop_lib [lsearch -inline $map_libs *SEQ_LVT*]
foreach master $sram_masters {
  read_liberty -lib $kit/macros/$master.lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}

# rtl
set sources {}
foreach pattern [dict get $design_json files] {
  set sources [concat $sources [lsort [glob $pattern]]]
}
set slang_args [list --keep-hierarchy --top $top]
foreach define [expr {[dict exists $design_json defines] ? [dict get $design_json defines] : {}}] {
  lappend slang_args -D $define
}
# a hardened partition is a black box at the level above it
if {$top eq "voq_top"} {
  lappend slang_args --blackboxed-module voq_slice
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $top
# the slice's parameter takes its package value, and a netlist reader takes no parameter on a cell
if {$top eq "voq_top"} {
  setparam -unset VOQS t:voq_slice
}

# every module keeps its boundary, so cells carry their unit's name
setattr -mod -set keep_hierarchy 1 A:*
setattr -mod -unset keep_hierarchy $top

# coarse synthesis written out, so that every register of the RTL keeps a flop of its own for the rtl
# check: equal flops are not merged, since they differ from an unknown start, flop widths are not reduced,
# and no read pointer is folded into a table read
yosys proc
setattr -set keep 1 t:$*dff*
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
# The top keeps the RTL's state encoding. With every flop kept, fsm left the
# RTL's three state flops of hub_ahb beside its one-hot recoding, and the rtl
# check paired neither them nor access_request, whose next state they feed
# (run AH's sign-off run). The slice's recoded phase register pairs, and its
# netlist stays that of run BE.
if {$top ne "voq_top"} {
  fsm
}
opt
wreduce t:$*dff* %n
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nordff
opt_clean
synth -top $top -noabc -nordff -run fine:check

# unread flops
setattr -unset keep t:$*DFF*
opt_clean -purge

# flops named after their registers for equivalence
splitnets
yosys rename -wire t:$*DFF*

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# delay mapping; the adder map is left out on purpose, ripple FAx1 chains were too slow
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
abc -D $clock_period_ps -constr $constraints {*}$lib_args {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -o $reports/synth_stat.txt stat -top $top {*}$lib_args -liberty $kit/macros/fakeregfile_64x64.lib \
  -liberty $kit/macros/fakeregfile_128x64.lib -liberty $kit/macros/fakeram7_256x34.lib \
  -liberty $kit/macros/fakeram7_64x256.lib
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
