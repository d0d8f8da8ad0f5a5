source flow/settings.tcl
set_thread_count $threads
read_db $build/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap every flop for its scan twin. SDFH has two more pins than DFFHQN, so
# each flop is rebuilt under its own name with its connections.
set scan_en [port_net scan_en]
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en
  lappend flops $flop
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] || [string match DFFL* [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
global_connect

# rough placement, for stitching by location
global_placement -skip_io -density $place_density

# Flops are cut into vertical slabs of equal count, and each slab is walked
# in rows of 4.32 um, alternating direction.
proc band_sort {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] - [lindex $b 0]}]
  }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
}
proc slabs {flops count} {
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [$flop getLocation] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set result {}
  for {set slab 0} {$slab < $count} {incr slab} {
    set keyed {}
    foreach entry [lrange $by_x [expr {$slab * $total / $count}] [expr {($slab + 1) * $total / $count - 1}]] {
      set flop [lindex $entry 1]
      lassign [$flop getLocation] x y
      set band [expr {int($y / 4320)}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
    }
    set members {}
    foreach entry [lsort -command band_sort $keyed] {
      lappend members [lindex $entry 2]
    }
    lappend result $members
  }
  return $result
}

# A chain is a list of flops and slice chains ({instance index}).
set chains [slabs $flops $scan_chains]
if {$design eq "voq_top"} {
  set slices {}
  for {set index 0} {$index < 8} {incr index} {
    foreach iterm [[port_net "rx${index}_valid"] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "voq_slice"} {
        lappend slices [$iterm getInst]
      }
    }
  }
  if {[llength $slices] != 8} {
    error "scan: expected eight slices on the rx ports, found [llength $slices]"
  }
  # the clock port behind a flop, through clock gates and buffers
  proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
              set next [$input getNet]
            }
          }
        }
      }
      set net $next
    }
    return ""
  }

  # Chains are kept within one clock, so that no chain steps between
  # core_clk and fab_clk. In shift both clocks run in phase, and fab_clk's
  # tree is much shorter than core_clk's, so such a step missed hold by about
  # 300 ps, and in func it was a crossing without a bound. The fab_clk flops
  # form the last chain alone, and the other fifteen carry the core_clk flops
  # and the slices' 64 chains.
  set fab {}
  set core {}
  foreach flop $flops {
    if {[clock_port $flop] eq "fab_clk"} {
      lappend fab $flop
    } else {
      lappend core $flop
    }
  }
  set core_chains [expr {$scan_chains - 1}]
  set chains [concat [slabs $core $core_chains] [slabs $fab 1]]

  # The hub's flops lead each chain, and the chain then runs from the far
  # slice back toward the hub, so that neither scan port reaches a far slice
  # within its half-cycle port budget. The west chains take slice chain c of
  # u_slice0 to u_slice3. The seven east chains take slice chain c of u_slice4
  # to u_slice7, and the first four of them also chain 7 of one east slice.
  set joined {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set segments {}
    if {$chain < 8} {
      foreach index {0 1 2 3} {
        lappend segments [list [lindex $slices $index] $chain]
      }
    } else {
      set east [expr {$chain - 8}]
      foreach index {7 6 5 4} {
        lappend segments [list [lindex $slices $index] $east]
        if {$index == 7 - $east} {
          lappend segments [list [lindex $slices $index] 7]
        }
      }
    }
    lappend joined [concat [lindex $chains $chain] $segments]
  }
  lappend joined [lindex $chains end]
  set chains $joined
}

# a driver left with nothing to drive is removed
proc free_pin {iterm} {
  if {[$iterm getNet] eq "NULL"} {
    return
  }
  $iterm disconnect
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
    return
  }
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]

  # a chain must not end on a synchroniser's first stage
  set tail [lindex $members end]
  if {[llength $tail] == 1 && [string match *first_stage* [$tail getName]]} {
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      set member [lindex $members $index]
      if {[llength $member] == 2 || ![string match *first_stage* [$member getName]]} {
        set members [concat [lreplace $members $index $index] [list $member]]
        break
      }
    }
  }

  # nor feed a slice's scan_in: the crossings check takes a hardened
  # block's scan_in as a load of its own, and in run AO's top the flops
  # before u_slice7's segments of chains 8 and 9 were the first stages of
  # u_reset_sync.u_core_sync and u_hub_regs.u_request_sync. Such a flop
  # trades places with the nearest flop before it that is no first stage.
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set member [lindex $members $index]
    set next [lindex $members [expr {$index + 1}]]
    if {[llength $member] != 1 || [llength $next] != 2 || ![string match *first_stage* [$member getName]]} {
      continue
    }
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $members $other]
      if {[llength $candidate] == 1 && ![string match *first_stage* [$candidate getName]]} {
        set members [lreplace [lreplace $members $other $other $member] $index $index $candidate]
        break
      }
    }
  }

  set previous [port_net "scan_in\[$chain\]"]
  set flop_count 0
  foreach member $members {
    if {[llength $member] == 2} {
      lassign $member slice index
      set input [$slice findITerm "scan_in\[$index\]"]
      free_pin $input
      $input connect $previous
      set output [$slice findITerm "scan_out\[$index\]"]
      free_pin $output
      set previous [odb::dbNet_create $block "scan_[$slice getName]_$index"]
      $output connect $previous
    } else {
      [$member findITerm SI] connect $previous
      set previous [[$member findITerm QN] getNet]
      incr flop_count
    }
  }

  # scan_out is held low outside shift
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    free_pin $iterm
  }
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_en
  [$gate findITerm Y] connect $out_net
  set last [lindex $members end]
  puts $report "chain $chain own_flops $flop_count segments [llength $members] last [expr {[llength $last] == 2 ? "[[lindex $last 0] getName] scan_out[lindex $last 1]" : [$last getName]}]"
}
close $report
global_connect

write_db $build/scan.odb
write_verilog $build/scan.v
