# Stage table of the latest clock pins at the slow corner
source flow/config.tcl

set stage $::env(CHECK_STAGE)
set ::clock_tree_built 1
set previous $stage
source flow/setup.tcl
set block [ord::get_db_block]

source scripts/stage_parasitics.tcl
puts "Database $stage.odb, parasitics [read_stage_parasitics $block $stage]"
set_propagated_clock [all_clocks]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Latest flop and macro clock pin of each clock
set latest [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $cts(gate_master)} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macro" : "register"}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK clk0 clk1}} {
      continue
    }
    set pin [get_pins -quiet [plain "[$inst getName]/[[$iterm getMTerm] getName]"]]
    if {$pin eq ""} {
      continue
    }
    set clocks [get_property $pin clocks]
    set value [get_property $pin arrival_max_rise]
    if {![llength $clocks] || ![string is double -strict $value] || abs($value) > 1e6} {
      continue
    }
    set key "[get_full_name [lindex $clocks 0]] $kind"
    if {![dict exists $latest $key] || $value > [lindex [dict get $latest $key] 1]} {
      dict set latest $key [list $iterm $value]
    }
  }
}

# Wire length of a net, routed or as the half perimeter of its pins
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [format "%.0f" [ord::dbu_to_microns [$wire getLength]]]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [format "%.0f~" [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
}

# Total load of a net in fF, the larger of its two values
proc net_load {net} {
  with_output_to_variable text {report_net -digits 4 [plain [$net getName]]}
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no load reported for [$net getName]"
  }
  if {$high eq ""} {
    set high $low
  }
  return [format "%.1f" [expr {1000.0 * $high}]]
}

# Stages from the port to the pin, nearest the pin first
proc stages {iterm} {
  global block
  set rows {}
  set net [$iterm getNet]
  set sink $iterm
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } else {
        incr loads
      }
    }
    set sink_pin [get_pins [plain "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]]
    set sink_arrival [get_property $sink_pin arrival_max_rise]
    set sink_slew [get_property $sink_pin slew_max_rise]
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      lappend rows [list [$port getName] port $loads - [wire_length $net] $sink_arrival $sink_arrival $sink_slew]
      break
    }
    set inst [$driver getInst]
    set out_pin [get_pins [plain "[$inst getName]/[[$driver getMTerm] getName]"]]
    set cap [net_load $net]
    set input ""
    foreach candidate [$inst getITerms] {
      if {[[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
      }
    }
    set in_arrival 0.0
    if {$input ne ""} {
      set in_arrival [get_property [get_pins [plain "[$inst getName]/[[$input getMTerm] getName]"]] arrival_max_rise]
    }
    set out_arrival [get_property $out_pin arrival_max_rise]
    lappend rows [list [plain [$inst getName]] [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] $loads $cap [wire_length $net] \
      [format "%.3f" [expr {$sink_arrival - $in_arrival}]] $sink_arrival $sink_slew]
    if {$input eq ""} {
      break
    }
    set sink $input
    set net [$input getNet]
  }
  return [lreverse $rows]
}

dict for {key entry} $latest {
  lassign $entry iterm value
  puts [format "\n%s: latest %s/%s at %.3f ns (slow corner, rising edge)" $key [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName] $value]
  puts [format "%-58s %-18s %6s %8s %8s %8s %8s %8s" driver cell fanout load_fF wire_um delay_ns arrival slew_ns]
  foreach row [stages $iterm] {
    lassign $row name cell loads cap length delay arrival slew
    puts [format "%-58s %-18s %6s %8s %8s %8s %8.3f %8.3f" [string range $name end-57 end] $cell $loads $cap $length $delay $arrival $slew]
  }
}
