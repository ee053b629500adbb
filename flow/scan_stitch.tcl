# Scan chains stitched by location
set db [ord::get_db]
set block [ord::get_db_block]

# Clock domain of a flop
# The clock pin is traced back through buffers, inverters and clock gates to
# a port. Spare flops have their clock tied and belong to no domain.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]]
}

# First stages of synchronizers
# A chain must not end on one. The scan output would then read that stage
# in functional mode too, and a first stage may feed only the second.
# The patterns are matched against the plain name, since the database keeps
# the escapes of the bus brackets (stage\[0\]) and a pattern read as a list
# has lost its own.
proc is_synchronizer_first_stage {inst} {
  global scan
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $scan(synchronizer_first_stages) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set domains [dict create $scan(core_clock) {} $scan(ring_clock) {}]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [string match $scan(spare_prefix)* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  set source [clock_source $clock_pin]
  if {![dict exists $domains $source]} {
    error "[$inst getName]: clock from '$source', not from a scan clock"
  }
  dict lappend domains $source $inst
}

# Order by location
# Core flops are cut into vertical strips of equal count, one chain each.
# A chain runs north through the west half of its strip and back south
# through the east half, so both of its ends lie near the test pins.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {insts band direction} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    if {$direction eq "down"} {
      set row [expr {-$row}]
    }
    set key_x [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $key_x $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc chain_order {insts} {
  set keyed [lmap inst $insts {list [lindex [location $inst] 0] $inst}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  set band [ord::microns_to_dbu 40]
  return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] $band up] \
    [serpentine [lrange $sorted $half end] $band down]]
}

set core_flops [dict get $domains $scan(core_clock)]
set keyed [lmap inst $core_flops {list [lindex [location $inst] 0] $inst}]
set core_flops [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $scan(core_chains)} {incr chain} {
  set first [expr {$chain * $count / $scan(core_chains)}]
  set last [expr {($chain + 1) * $count / $scan(core_chains) - 1}]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order [dict get $domains $scan(ring_clock)]]

# A synchronizer's first stage at the end of a chain swaps places with the
# nearest flop before it that is not one.
set ordered {}
foreach flops $chains {
  for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
    if {![is_synchronizer_first_stage [lindex $flops $i]]} {
      break
    }
  }
  if {$i < 0} {
    error "a chain holds only synchronizer first stages"
  }
  set last [lindex $flops $i]
  lappend ordered [concat [lreplace $flops $i $i] [list $last]]
}

# Stitching
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster $scan(port_buffer)]
foreach flops $ordered chain {0 1 2 3 4 5 6 7} {
  set previous [port_net scan_in\[$chain\]]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [net_of [$inst findITerm Q] scan_q_[$inst getId]]
  }

  # The port's tie from synthesis gives way to a buffer from the last flop.
  set out_net [port_net scan_out\[$chain\]]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          incr used
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [location [lindex $flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Scan chain %d: %d flops, ends on %s" $chain [llength $flops] [[lindex $flops end] getName]]
}
global_connect
