Floorplan check on a damaged slice
==================================

scripts/check_floorplan.tcl was run on a copy of the placed voq_slice (run B
in runs.csv) that tests/cases/bad_floorplan.tcl had damaged in four ways: one
payload macro moved 5 um away from its stacked partner and mirrored, rx_data[0]
moved to the north edge, and one scan flop's SI pin disconnected. The commands
were::

  openroad -no_init -exit tests/cases/bad_floorplan.tcl
  DESIGN=voq_slice DESIGN_JSON=designs/voq_slice.json PLACED_ODB=/tmp/bad_floorplan.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl

The check exited with status 1 and reported::

  FAIL keepout/channels   u_bufmgr/u_payload/g_bank\[0\].g_lane\[0\].u_macro/u_macro and u_bufmgr/u_payload/g_bank\[1\].g_lane\[0\].u_macro/u_macro 5.00 um apart
  FAIL keepout/halos      223 cells inside a 2.0 um macro halo
  FAIL macros/orientation u_bufmgr/u_payload/g_bank\[0\].g_lane\[0\].u_macro/u_macro MY
  FAIL pins/sides         rx_data[0] on the north edge
  FAIL scan/chains        chain 1 breaks after depth_limit\[1\]$_DFF_P_
  FAIL scan/balance       own flops a chain 835 to 1580
  check_floorplan: 6 failed

Every damage was caught, and the halo and balance items failed as a
consequence of the moved macro and the broken chain. The same check on the
undamaged database passed all 15 items. Before that, the check had failed on
two faults, one of the floorplan and one of the check, which were fixed: a
macro snapped 0.04 um above the core edge by place_macro (the floorplan now
rounds macro positions down onto the 0.048 um pin pitch and places them
exactly), and a scan_out name matched as a glob pattern.
