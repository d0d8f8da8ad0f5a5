Global placement checks on a damaged slice
==========================================

make ci-flow ends with two checks on the globally placed slice:
flow/report.tcl with STAGE=global_place in each mode (unconstrained
endpoints, constraints that match nothing, unconnected supply pins, macro
legality) and scripts/check_floorplan.tcl on the same database. Both were run
on a damaged copy of the slice that make ci had globally placed on commit
8513555, in a scratch copy of the repository. The database was damaged by
this script, run from the scratch copy's root in openroad::

  read_db build/voq_slice/global_place.odb
  set block [ord::get_db_block]
  set macros {}
  set cell ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } elseif {$cell eq "" && [[$inst getMaster] getType] eq "CORE"} {
      set cell $inst
    }
  }
  set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
  set moved [lindex $macros 0]
  set target [[lindex $macros 1] getBBox]
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {[$target xMin] + 1}] [$target yMin]
  [$cell findITerm VDD] disconnect
  set keep [[lindex $macros 2] getBBox]
  set site [[lindex [$block getRows] 0] getSite]
  odb::dbRow_create $block extra_row $site [expr {[$keep xMax] + 540}] [$keep yMin] R0 HORIZONTAL 10 [$site getWidth]
  write_db build/voq_slice/global_place.odb

It moves the descriptor onto a payload macro, 1 nm off the manufacturing
grid, disconnects one cell's VDD pin, and adds a row 0.54 um from a payload
macro. The copy's constraints/voq_slice.sdc lost the output delays of evt_*
and sts_*, and gained an input delay on a port that does not exist
(cfg_missing). The commands were::

  DESIGN=voq_slice DESIGN_JSON=designs/voq_slice.json STAGE=global_place MODE=func \
    openroad -no_init -exit flow/report.tcl
  DESIGN=voq_slice DESIGN_JSON=designs/voq_slice.json PLACED_ODB=build/voq_slice/global_place.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl

Both exited with status 1. The report printed::

  report: a constraint matches nothing: [WARNING STA-0366] port 'cfg_missing' not found
  report: unconstrained endpoints in func, see build/voq_slice/reports/global_place.func.check_setup.txt
  report: 1 supply pins are not connected
  report: 2 macro faults, the first: u_bufmgr/u_desc/u_descriptor/u_macro overlaps u_bufmgr/u_payload/g_bank\[0\].g_lane\[0\].u_macro/u_macro

and the floorplan check::

  FAIL keepout/channels             u_bufmgr/u_desc/u_descriptor/u_macro and u_bufmgr/u_payload/g_bank\[0\].g_lane\[0\].u_macro/u_macro -8.36 um apart
  FAIL keepout/rows                 172 rows inside a 2.0 um macro halo
  --   keepout/halos                not judged, the placement is not legalized
  check_floorplan: 2 failed

The 13 endpoints named in check_setup.txt are the evt_* and sts_* outputs.
The second macro fault is the moved macro's 1 nm offset. The row count
includes the rows under the moved descriptor, which the floorplan had not
cut for it. The undamaged database, in the make ci run of the same commit,
passed every item of both checks.

The metrics file then counted 14 unconstrained endpoints for the 13, because
the count included check_setup's heading line. The count now takes only the
endpoint lines. Cells in a macro halo are judged only on a legalized
database, since global placement lets a few hundred cells spill across a
halo's edge (365 in the slice of run J's netlist), which detailed placement
puts back on the rows. The rows themselves are judged on every database.
