# Setup paths of one revision's sign-off run (RUN) that a clk period of PERIOD ns would fail, by unit and cause, into OUT

set run $::env(RUN)
set period $::env(PERIOD)
set out $::env(OUT)
set corner $run/timing/func/ss_100C_1v60
foreach file [list $run/layout/final.odb $run/parasitics/ss_100C_1v60.spef $corner/effective.sdc $corner/sta.tcl $run/report.json] {
  if {![file exists $file]} {
    error "no $file"
  }
}

# Libraries as the run read them
set script [open $corner/sta.tcl]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\]]+)\]} $text -> libraries] || [llength $libraries] < 3} {
  error "cannot find the Liberty list in $corner/sta.tcl"
}
foreach library $libraries {
  read_liberty $library
}
read_db $run/layout/final.odb
read_spef $run/parasitics/ss_100C_1v60.spef

# The effective SDC is written in ns and fF.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $corner/effective.sdc
set_operating_conditions -analysis_type on_chip_variation

set sdc [open $corner/effective.sdc]
set text [read $sdc]
close $sdc
if {![regexp {create_clock -name clk -period ([0-9.]+)} $text -> run_period]
    || ![regexp {set_clock_uncertainty -setup ([0-9.]+) clk} $text -> uncertainty]} {
  error "cannot find the period and setup uncertainty of clk in $corner/effective.sdc"
}

set report [open $run/report.json]
set text [read $report]
close $report
if {![regexp {"setup_slack_func_ss_100C_1v60_ns": *(-?[0-9.eE+-]+)} $text -> reported]} {
  error "no slow-corner setup slack in $run/report.json"
}
set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
if {abs($worst - $reported) > 0.002} {
  error [format "worst setup slack %.4f ns here, %.4f ns in the run" $worst $reported]
}
set margin [expr {$run_period - $period}]
puts [format "%s: clk %.3f ns, worst setup slack %.4f ns as reported; paths under %.3f ns fail at %.3f ns" \
  $run $run_period $worst $margin $period]

# Path figures
proc unit {pin} {
  if {[$pin is_top_level_port]} {
    return ports
  }
  set name [get_full_name [$pin instance]]
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

proc on_macro {pin} {
  expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}
}

proc place {pin} {
  if {[$pin is_top_level_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A repeater is a buffer or inverter, and a net's delay is the step into a load pin.
proc repeater_delay {points} {
  set total 0.0
  set previous_time [get_property [lindex $points 0] arrival]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set step [expr {$time - $previous_time}]
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] eq "input"} {
      set total [expr {$total + $step}]
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_} [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} {
      set total [expr {$total + $step}]
    }
    set previous_time $time
  }
  return $total
}

# Causes
# A path is put down to the first cause that alone covers its shortfall at
# the new period: an SRAM pin at either end, the clock skew between launch and
# capture, or repeaters and net delay on a path that spans 500 um or more
# (four ACS columns). The rest is logic depth.
set groups {}
set unchanged 0
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
  if {[get_full_name [$end target_clk]] ne "clk"} {
    incr unchanged
    continue
  }
  set slack [get_property $end slack]
  set shortfall [expr {$margin - $slack}]
  set points [get_property $end points]
  set start [get_property [lindex $points 0] pin]
  set finish [$end pin]
  set skew [expr {[$end clk_skew] * 1e9 - $uncertainty}]
  set repeaters [repeater_delay $points]
  lassign [place $start] x0 y0
  lassign [place $finish] x1 y1
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {[on_macro $start] || [on_macro $finish]} {
    set cause "SRAM access"
  } elseif {$skew >= $shortfall} {
    set cause clock
  } elseif {$span >= 500.0 && $repeaters >= $shortfall} {
    set cause "long wires"
  } else {
    set cause "logic depth"
  }
  set key [list "[unit $start] to [unit $finish]" $cause]
  set path [list $slack [get_full_name $start] [get_full_name $finish] $skew $repeaters $span]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 1 $path]
  } else {
    lassign [dict get $groups $key] count worst_path
    if {$slack < [lindex $worst_path 0]} {
      set worst_path $path
    }
    dict set groups $key [list [incr count] $worst_path]
  }
}
if {[dict size $groups] == 0} {
  error "no path under $margin ns, which a run of this design cannot give"
}

# Table
set table [open $out w]
puts $table [format "# %s, clk %.3f to %.3f ns, slow corner" $run $run_period $period]
puts $table [join {units cause paths worst_slack_ns slack_at_period_ns skew_ns repeaters_ns span_um start end} \t]
set total 0
foreach key [lsort -index 0 [dict keys $groups]] {
  lassign $key units cause
  lassign [dict get $groups $key] count path
  lassign $path slack start finish skew repeaters span
  incr total $count
  puts $table [join [list $units $cause $count [format %.3f $slack] [format %.3f [expr {$slack - $margin}]] \
    [format %.2f $skew] [format %.2f $repeaters] [format %.0f $span] $start $finish] \t]
}
close $table
puts "$total paths in [dict size $groups] groups written to $out; $unchanged captured on other clocks"
