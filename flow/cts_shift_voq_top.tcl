source flow/backend.tcl
load_stage cts

# Hold repair in shift, where both clocks run in phase at 10 ns. The flow's
# func view bounds every crossing with no hold check, so paths from one clock
# to the other are repaired here alone.
set ::clock_tree_built 1
read_sdc [constraints_of shift]
source $kit/layer_rc.tcl
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 1

set_dont_use $dont_use
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use $dont_use

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -digits 1 > $build/reports/cts.shift_hold.$corner.txt
}
write_db $build/cts.odb
