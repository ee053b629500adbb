# Procedures of the functional-change stages

source flow/extract_run.tcl

# Extracted wires
# Each round's layout goes through its DEF to OpenRCX, as in flow/final.tcl,
# so that repairs are judged on the parasitics that sign-off extracts.
proc extract_both_corners {prefix} {
  global final
  write_def $prefix.def
  extract_openrcx $prefix.def $prefix [list slow $final(rc_max) fast $final(rc_min)]
  foreach scene {slow fast} {
    read_spef -corner $scene ${prefix}_$scene.spef
  }
}

# Nets and the pins on them
# A net is routed again when it gains or loses a pin, or when a cell on it
# moves or changes its master. Each net gets a signature of its pins, their
# cells' masters and places.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc touched_nets {block before} {
  set touched {}
  dict for {name pins} [net_signatures $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched [$block findNet $name]
    }
  }
  return $touched
}

# Only new and resized cells move, and the cells that the change names
# (relocated): the others are locked around the legalization.
proc place_changed_cells {block start relocated} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED" && $name ni $relocated} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc route_touched_nets {block before reports} {
  set touched [touched_nets $block $before]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength $touched] nets to route again"
  global_route -end_incremental
  route_and_repair_antennas $reports
  return $touched
}

# Registers
# Registers are found by their names from synthesis, whose suffix ($_DFF_...)
# is dropped, and whose bus brackets the database escapes.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc register {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "no single register $name in the start database"
  }
  return [lindex [dict get $registers $name] 0]
}

# Spare cells
# Spares are taken by kind, a master without its drive strength (such as
# sky130_fd_sc_hd__inv), and the nearest free one to a point is used first.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc free_spares {kind} {
  global spares
  set free {}
  dict for {master pool} $spares {
    if {[string match ${kind}_* $master]} {
      lappend free {*}$pool
    }
  }
  return $free
}

proc use_spare {inst} {
  global spares used_spares
  set master [[$inst getMaster] getName]
  dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $inst]
  lappend used_spares $inst
}

proc kind {master} {
  regsub {_[0-9]+$} $master {} kind
  return $kind
}

# Spare gates and their tie nets are dont_touch, which keeps their pins from
# being moved, so the flag is lifted around each change. The gates keep it
# once in use, like every spare gate.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set held {}
  foreach object [list $inst [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Repeaters
proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_} [[$inst getMaster] getName]]
}

# Repairs on extracted wires
# Design, hold and setup repair may change only the nets that the change
# touched, and of the cells only the spares in use and the new ones.
# Everything else is dont_touch for the while, so that the cells of the base
# keep their masters and places. Each round is routed and extracted again.
proc repair_change {touched reports open_ties} {
  global block used_spares start_instances route scan
  set repair_rounds 3
  set open_nets [dict create]
  foreach net $touched {
    dict set open_nets [$net getName] 1
  }
  for {set round 1} {1} {incr round} {
    extract_both_corners $reports/extracted
    set setup_slack [worst_slack -max]
    set hold_slack [worst_slack -min]
    puts [format "ECO round %d: setup slack %.3f ns, hold slack %.3f ns" $round $setup_slack $hold_slack]
    if {$round > 1 && $setup_slack >= 0 && $hold_slack >= 0} {
      break
    }
    if {$round > $repair_rounds} {
      puts "ECO: timing still missed after $repair_rounds rounds of repair"
      break
    }

    set eco_cells [dict create]
    foreach inst $used_spares {
      dict set eco_cells [$inst getName] 1
    }
    foreach inst [$block getInsts] {
      if {![dict exists $start_instances [$inst getName]]} {
        dict set eco_cells [$inst getName] 1
      }
    }
    set held {}
    foreach net [$block getNets] {
      if {![$net isDoNotTouch] && ![dict exists $open_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    foreach inst [$block getInsts] {
      if {![$inst isDoNotTouch] && ![dict exists $eco_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    # The tie nets of the spare groups are dont_touch. With open_ties, those
    # that the change touched are opened too, since a shorter or rerouted tie
    # net can break the slew limit at the spares left on it.
    set ties {}
    dict for {name value} $open_nets {
      if {!$open_ties} {
        break
      }
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isDoNotTouch] && [string match $scan(spare_prefix)*_low_* $name]} {
        $net setDoNotTouch 0
        lappend ties $net
      }
    }
    puts "ECO round $round: [dict size $open_nets] nets and [dict size $eco_cells] cells open to repair"

    set before [net_signatures $block]
    global_route -start_incremental
    repair_design -slew_margin $route(eco_slew_margin) -cap_margin $route(eco_cap_margin)
    repair_hold_in_place -hold_margin $route(hold_margin)
    if {$setup_slack < 0} {
      repair_failing_setup_in_place -setup_margin 0
    }
    foreach object $held {
      $object setDoNotTouch 0
    }
    foreach net $ties {
      $net setDoNotTouch 1
    }
    place_changed_cells $block $start_instances {}
    check_placement -verbose
    file mkdir $reports/round_$round
    foreach net [route_touched_nets $block $before $reports/round_$round] {
      dict set open_nets [$net getName] 1
    }
  }
}
