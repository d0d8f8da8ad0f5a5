# Writes a damaged copy of the placed slice for check_floorplan: a macro
# 5 um from its neighbour and mirrored, rx_data[0] on the north edge, and a
# broken scan chain.
read_db build/voq_slice/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros $inst
  }
}
set moved [lindex $macros 0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setOrient MY
$moved setLocation $x [expr {$y - 5 * $dbu}]

set pin [lindex [[$block findBTerm {rx_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[$block getTech] findLayer M5] [$box xMin] [expr {[$die yMax] - $height}] [$box xMax] [$die yMax]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db /tmp/bad_floorplan.odb
