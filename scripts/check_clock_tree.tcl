# Clock tree targets of a layout database after the tree is built
source flow/config.tcl

set stage place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
# The specification's limit, which CLOCK_INSERTION_LIMIT can only lower
set insertion_limit 3.5
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
  set insertion_limit [expr {min($insertion_limit, $::env(CLOCK_INSERTION_LIMIT))}]
}

# The constraints name the mean arrival of a built tree as the reference of
# the port budgets, which is what the flow reads from the tree stage on.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
set previous $stage
source flow/setup.tcl
set block [ord::get_db_block]
source scripts/check_report.tcl

# Parasitics
source scripts/stage_parasitics.tcl
if {[catch {read_stage_parasitics $block $stage} parasitics]} {
  result 0 clock/parasitics $parasitics
  puts "clock tree check: $passed passed, $failed failed"
  exit 1
}
set_propagated_clock [all_clocks]
puts "Database $stage.odb, propagated clocks, parasitics $parasitics"

# Clock pins
# Every flop and macro clock pin. A spare flop whose clock is still tied is
# counted apart, since it joins a leaf only with a change.
proc is_clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] eq "CLOCK"} {
    return 1
  }
  return [expr {[$mterm getName] in {CLK CLK_N clk0 clk1}}]
}

set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $cts(gate_master)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[is_clock_pin $iterm]} {
      lappend sinks $iterm
    }
  }
}

# The database keeps the escapes of bus brackets in names, the timer not.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
  return [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc sta_pin {iterm} {
  return [get_pins -quiet [pin_name $iterm]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Every clock net of the final database must be in its SPEF.
if {$stage eq "final"} {
  lassign [unannotated_clock_drivers $sinks] nets bare
  result [expr {[llength $bare] == 0}] clock/parasitics [expr {[llength $bare] ? \
    "[llength $bare] clock net drivers without parasitics ([join [lrange $bare 0 4] {, }])" : \
    "all $nets clock nets above [llength $sinks] clock pins are annotated"}]
}

# Tree built
# Without a tree the clock ports drive their flops and macros straight.
set bad {}
foreach port [list $scan(core_clock) $scan(ring_clock)] {
  set net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      incr direct
    }
  }
  if {$direct > 0} {
    lappend bad "$port drives $direct clock pins of flops, gates and macros"
  }
}
result [expr {[llength $bad] == 0}] tree/built [expr {[llength $bad] ? "no clock tree is built: [join $bad {, }]" : "both clock ports drive buffers only"}]

# Insertion delay
# The late arrival over both corners is the slow corner's. The falling edge
# counts from half the period, since the constraints give both clocks the
# default waveform, and the later of the two edges is taken at every pin
# because the macros also use the falling one.
proc arrival {pin transition} {
  set value [get_property $pin arrival_max_$transition]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set half_periods {}
foreach clock [all_clocks] {
  dict set half_periods [get_full_name $clock] [expr {[get_property $clock period] / 2.0}]
}

set worst 0.0
set worst_pin ""
set over {}
set unclocked {}
set spare_unclocked 0
set measured 0
set latency_of {}
set rise_of {}
foreach iterm $sinks {
  set pin [sta_pin $iterm]
  set name [pin_name $iterm]
  if {$pin eq ""} {
    lappend unclocked "$name not found by the timer"
    continue
  }
  set clocks [get_property $pin clocks]
  set rise [arrival $pin rise]
  set fall [arrival $pin fall]
  if {[llength $clocks] == 0 || $rise eq "" || $fall eq ""} {
    if {[string match $scan(spare_prefix)* [[$iterm getInst] getName]]} {
      incr spare_unclocked
    } else {
      lappend unclocked $name
    }
    continue
  }
  set half [dict get $half_periods [get_full_name [lindex $clocks 0]]]
  set latency [expr {max($rise, $fall - $half)}]
  dict set latency_of $name $latency
  dict set rise_of $name $rise
  incr measured
  if {$latency > $worst} {
    set worst $latency
    set worst_pin $name
  }
  if {$latency > $insertion_limit} {
    lappend over [format "%s %.3f ns" $name $latency]
  }
}
result [expr {[llength $unclocked] == 0 && $measured > 0}] clock/reach \
  [format "%d clock pins reached, %d unclocked%s, %d spare flops tied" $measured [llength $unclocked] \
  [expr {[llength $unclocked] ? " ([join [lrange $unclocked 0 4] {, }])" : ""}] $spare_unclocked]
result [expr {$measured > 0 && [llength $over] == 0}] clock/insertion \
  [format "largest %.3f ns at %s, limit %.2f ns, %d pins over%s" $worst $worst_pin $insertion_limit [llength $over] \
  [expr {[llength $over] ? ": [join [lrange [lsort -decreasing -real -index end-1 $over] 0 4] {, }]" : ""}]]

# Macro leaves
# The read data of a macro is held only about 1 ns past the next rising
# edge, with no timing arc for it, so each capture register must hang on the
# macro's own ungated branch and its rising edge must come no later than
# that of clk1. One leaf for a macro and its 32 registers spans about a
# millimetre and breaks the clock slew limit, so the registers and the clock
# pins may sit on separate leaves below one ungated branch buffer, at most
# three repeaters up. The capture registers are found from dout1 through
# buffers and inverters, past the router's antenna diodes.
proc is_repeater {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|inv|clkinv|clkinvlp|bufinv)_} [[$inst getMaster] getName]]
}

proc capture_registers {macro} {
  set registers {}
  set others {}
  set frontier {}
  foreach iterm [$macro getITerms] {
    if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[regexp {^sky130_fd_sc_hd__diode_} [[$inst getMaster] getName]]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] $inst
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } else {
        lappend others [plain [$inst getName]]
      }
    }
  }
  return [list [dict values $registers] $others]
}

# Clock nets above a pin, through repeaters only, nearest first
proc nets_above {net} {
  set nets {}
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    lappend nets $net
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $nets
}

# A leaf is ungated when its net reaches the clock port through buffers alone.
proc gate_above {net} {
  global cts
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "an undriven net"
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [plain [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "an unconnected buffer"
    }
  }
  return "a chain of 64 buffers"
}

set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
foreach macro $macros {
  set name [$macro getName]
  set bad {}
  set clk1 [$macro findITerm clk1]
  set clk0 [$macro findITerm clk0]
  if {[$clk1 getNet] eq "NULL" || [$clk0 getNet] eq "NULL"} {
    result 0 leaf/$name "a clock pin is unconnected"
    continue
  }
  lassign [capture_registers $macro] registers others
  set branches [nets_above [$clk1 getNet]]
  foreach pin [concat [list $clk0] [lmap register $registers {$register findITerm CLK}]] {
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set above [nets_above [$pin getNet]]
    set branches [lmap net $branches {expr {[lsearch -exact $above $net] >= 0 ? $net : [continue]}}]
  }
  if {![llength $branches]} {
    lappend bad "no common branch within three repeaters of clk0, clk1 and the capture registers"
    set leaf "NULL"
  } else {
    set leaf [lindex $branches 0]
    set gate [gate_above $leaf]
    if {$gate ne ""} {
      lappend bad "branch [$leaf getName] hangs below $gate"
    }
  }
  if {[llength $registers] == 0} {
    lappend bad "no capture register found from dout1"
  }
  if {[llength $others]} {
    lappend bad "dout1 also feeds logic ([join [lrange $others 0 2] {, }])"
  }
  set macro_pin [pin_name $clk1]
  set macro_arrival ""
  if {[dict exists $rise_of $macro_pin]} {
    set macro_arrival [dict get $rise_of $macro_pin]
  } else {
    lappend bad "clk1 has no clock arrival"
  }
  set latest -1e9
  set latest_register ""
  foreach register $registers {
    set clock_pin [$register findITerm CLK]
    if {$clock_pin eq "NULL"} {
      lappend bad "[plain [$register getName]] has no CLK pin"
      continue
    }
    set pin_key [pin_name $clock_pin]
    if {![dict exists $rise_of $pin_key]} {
      lappend bad "[plain [$register getName]] has no clock arrival"
      continue
    }
    set value [dict get $rise_of $pin_key]
    if {$value > $latest} {
      set latest $value
      set latest_register [plain [$register getName]]
    }
  }
  if {$macro_arrival ne "" && $latest_register ne "" && $latest > $macro_arrival} {
    lappend bad [format "%s clocked %.3f ns after clk1" $latest_register [expr {$latest - $macro_arrival}]]
  }
  set detail [format "%d capture registers below branch %s" [llength $registers] [expr {$leaf eq "NULL" ? "-" : [$leaf getName]}]]
  if {$macro_arrival ne "" && $latest_register ne ""} {
    append detail [format ", clk1 at %.3f ns, latest register at %.3f ns, margin %.3f ns" \
      $macro_arrival $latest [expr {$macro_arrival - $latest}]]
  }
  result [expr {[llength $bad] == 0}] leaf/$name [expr {[llength $bad] ? [join $bad ", "] : $detail}]
}
if {[llength $macros] != 10} {
  result 0 leaf/count "[llength $macros] macros, not 10"
}

puts "clock tree check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
