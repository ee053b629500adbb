# Start instances that an ECO moved, resized or removed
# The specification allows an ECO to move or resize at most 200 existing
# instances. Fill cells are left out, since every routed change takes them
# out and places them again.
set eco_move_limit 200

# Master and place of every instance but fill, by name
proc eco_instances {block} {
  set instances [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set instances [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $instances
}

# Compares the start instances, taken from the start database with
# eco_instances, with the block as it stands. Writes the changed and the added
# instances to the report, prints the count and fails above the limit.
proc eco_count {start block limit report} {
  set now [eco_instances $block]
  set changed {}
  dict for {name entry} $start {
    if {![dict exists $now $name]} {
      lappend changed [list $name removed [lindex $entry 0] -]
      continue
    }
    set after [dict get $now $name]
    if {$after eq $entry} {
      continue
    }
    set kinds {}
    if {[lindex $after 0] ne [lindex $entry 0]} {
      lappend kinds resized
    }
    if {[lrange $after 1 end] ne [lrange $entry 1 end]} {
      lappend kinds moved
    }
    lappend changed [list $name [join $kinds ,] [lindex $entry 0] [lindex $after 0]]
  }
  set added {}
  dict for {name entry} $now {
    if {![dict exists $start $name]} {
      lappend added [list $name [lindex $entry 0]]
    }
  }

  set file [open $report w]
  puts $file "# instance change start_master master"
  foreach entry $changed {
    puts $file [join $entry " "]
  }
  foreach entry $added {
    puts $file "[lindex $entry 0] added - [lindex $entry 1]"
  }
  close $file

  set count [llength $changed]
  puts "ECO count: $count of [dict size $start] start instances moved, resized or removed (limit $limit), [llength $added] added"
  foreach entry $changed {
    puts "  [lindex $entry 0] [lindex $entry 1] [lindex $entry 2] [lindex $entry 3]"
  }
  if {$count > $limit} {
    error "ECO count: $count start instances moved, resized or removed, over the limit of $limit"
  }
  return $added
}

# Repairs that keep every cell in place, which the tool layer may provide
proc repair_hold_in_place {args} {
  repair_timing -hold {*}$args
}

proc repair_failing_setup_in_place {args} {
  repair_failing_setup {*}$args
}

if {[info exists ::env(ECO_HOOKS)]} {
  source $::env(ECO_HOOKS)
}
