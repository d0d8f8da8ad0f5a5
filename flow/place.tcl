source flow/settings.tcl
load_stage global_place
load_constraints
set_dont_use $dont_use

set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer

# The slice registers every port beside its pin, but the placer pulls a port
# register towards its logic: in_tag[15] landed 165 um from rx_tag[15] and
# read -175 ps on the global routes. Where a port's registers lie more than
# 30 um from its pin, they are moved to the pin with the port buffer and any
# buffer or inverter between, held there through timing-driven placement,
# then legalised with the rest. The data buses stay with the placer, since
# their registers sit at the payload macros' pins. Moving every port
# register put 250 tx_data registers and the control pins' cells into a few
# rows along the north edge, and global routing did not clear the overflow
# in 30 iterations.
set port_cells {}
set port_register_reach [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
if {$design eq "voq_slice"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(core_clk|scan_|rx_data|tx_data)} $port]} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set net [$bterm getNet]
    set chain {}
    set registers {}
    for {set hop 0} {$hop < 3} {incr hop} {
      # cells on the far side of this net: sinks of an input, the driver of an output
      set cells {}
      foreach iterm [$net getITerms] {
        if {$input != [$iterm isOutputSignal]} {
          lappend cells [$iterm getInst]
        }
      }
      set masters [lmap inst $cells {[$inst getMaster] getName}]
      if {[llength $cells] == 0 || [llength $cells] > 4} {
        break
      }
      if {[llength [lsearch -all -regexp $masters {^(DFF|SDF)}]] == [llength $cells]} {
        set registers $cells
        break
      }
      if {[llength $cells] != 1 || ![regexp {^(BUF|INV)} [lindex $masters 0]]} {
        break
      }
      set inst [lindex $cells 0]
      lappend chain $inst
      set next {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set next [$iterm getNet]
        }
      }
      if {$next eq ""} {
        break
      }
      set net $next
    }
    if {[llength $registers] == 0} {
      puts "place: port $port left to the placer ([llength $chain] cells, no register behind them)"
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set far 0
    foreach inst $registers {
      set location [$inst getLocation]
      set far [expr {max($far, abs([lindex $location 0] - $x) + abs([lindex $location 1] - [$pin yMin]))}]
    }
    if {$far < $port_register_reach} {
      continue
    }
    if {[$pin yMin] <= [$core yMin]} {
      set y [expr {[$core yMin] + $row_height}]
    } else {
      set y [expr {[$core yMax] - 2 * $row_height}]
    }
    foreach inst [concat $chain $registers] {
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}] $y
      $inst setPlacementStatus LOCKED
      lappend port_cells $inst
    }
  }
  puts "place: [llength $port_cells] port cells moved beside their pins"
}

# timing-driven global placement, from the positions of the first pass
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
foreach inst $port_cells {
  $inst setPlacementStatus PLACED
}

# Synthesis leaves one tie cell of each kind in a module, and repair_design
# never buffers a tie net, so one TIEHI drove 321 pins at 1.5 ns of slew.
# Every tied pin gets a tie cell of its own beside it instead.
repair_tie_fanout -separation 1.0 [join $tie_high /]
repair_tie_fanout -separation 1.0 [join $tie_low /]
estimate_parasitics -placement

# slew, capacitance and fanout
repair_design

# Setup is repaired here against ideal clocks in the functional mode alone.
# With scan_en free, the shift paths are timed at the core period and the
# repair gives up on them (run P).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/place.odb
