# Clock arrival at the register and macro clock pins of one corner (CORNER=slow, typical or fast)
source flow/config.tcl

set build $::env(BUILD)
set corner $::env(CORNER)
set database $build/final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Corner
# Liberty and RC rules as sign-off pairs them. The SRAMs have typical views only.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
switch $corner {
  slow {set library ss_100C_1v60; set rc max}
  typical {set library tt_025C_1v80; set rc nom}
  fast {set library ff_n40C_1v95; set rc min}
  default {error "no corner $corner"}
}
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cells/sky130_fd_sc_hd__$library.lib
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $build/lib/${master}_TT_1p8V_25C.lib
}
read_db $database

set constraints constraints
if {[info exists ::env(CONSTRAINTS)]} {
  set constraints $::env(CONSTRAINTS)
}
set clock_tree_built 1
read_sdc $constraints/burwell_vd.func.sdc
set_propagated_clock [all_clocks]

# Parasitics
# A final database is timed on OpenRCX parasitics of its DEF, as sign-off
# extracts them: the final stage's SPEF at the slow and fast corners, which
# must be there and newer than the database, and an extraction made here for
# the typical corner, for which the flow writes none. Other databases are
# extracted in the session, as no stage before the final one writes a SPEF.
source scripts/stage_parasitics.tcl
if {[file tail $database] eq "final.odb"} {
  if {$corner eq "typical"} {
    set def [file rootname $database].def
    if {![file exists $def] || [file mtime $def] < [file mtime $database]} {
      error "no DEF of $database as new as the database"
    }
    if {![info exists ::env(EXTRACTOR)]} {
      error "EXTRACTOR must name the OpenRCX session, as in the Makefile"
    }
    source flow/extract_run.tcl
    set prefix [file dirname $database]/clock_insertion/final
    file mkdir [file dirname $prefix]
    set ::env(THREADS) $threads
    extract_openrcx $def $prefix [list typical $rules.$rc.calibre]
    set spef ${prefix}_typical.spef
  } else {
    set spef [final_spef $database $corner]
  }
  read_spef $spef
  set parasitics "OpenRCX SPEF $spef"
} else {
  extract_in_session $rules.$rc.calibre
  set parasitics "extracted in the session with the $rc RC rules"
}
puts "Database $database ([clock format [file mtime $database] -gmt 1 -format {%Y-%m-%d %H:%M UTC}]), corner $corner ($library), parasitics $parasitics"

# Clock pins
# Clock gates are part of the tree and are left out. A spare flop whose clock
# is still tied has no arrival and is counted apart.
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  if {[string match *sdlclkp* [$master getName]]} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macros" : "registers"}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK CLK_N clk0 clk1}} {
      lappend sinks [list $iterm $kind]
    }
  }
}

proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Every clock net must carry parasitics, or its arrivals come out early and
# still look plausible.
lassign [unannotated_clock_drivers [lmap sink $sinks {lindex $sink 0}]] nets bare
puts "Parasitics: [llength $bare] of the drivers of $nets clock nets without them"
if {[llength $bare]} {
  error "clock nets without parasitics, driven by [join [lrange $bare 0 4] {, }]"
}

proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set half_periods {}
foreach clock [all_clocks] {
  dict set half_periods [get_full_name $clock] [expr {[get_property $clock period] / 2.0}]
}

# Arrivals
# The macros use the falling edge too, so at every pin the earlier of the two
# edges counts for the earliest arrival and the later one for the latest, the
# falling edge less half a period.
proc measure {label} {
  global sinks half_periods scan
  set found {}
  set unclocked {}
  set spares 0
  foreach sink $sinks {
    lassign $sink iterm kind
    set name [pin_name $iterm]
    set pin [get_pins -quiet $name]
    set clocks [expr {$pin eq "" ? {} : [get_property $pin clocks]}]
    if {[llength $clocks] == 0} {
      if {[string match $scan(spare_prefix)* [[$iterm getInst] getName]]} {
        incr spares
      } else {
        lappend unclocked $name
      }
      continue
    }
    set clock [get_full_name [lindex $clocks 0]]
    set half [dict get $half_periods $clock]
    set values [lmap property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {arrival $pin $property}]
    if {"" in $values} {
      lappend unclocked $name
      continue
    }
    lassign $values min_rise min_fall max_rise max_fall
    set early [expr {min($min_rise, $min_fall - $half)}]
    set late [expr {max($max_rise, $max_fall - $half)}]
    set key "$clock $kind"
    if {![dict exists $found $key]} {
      dict set found $key [list 0 $early $name $late $name]
    }
    lassign [dict get $found $key] count low low_pin high high_pin
    if {$early < $low} {
      set low $early
      set low_pin $name
    }
    if {$late > $high} {
      set high $late
      set high_pin $name
    }
    dict set found $key [list [incr count] $low $low_pin $high $high_pin]
  }
  foreach key [lsort [dict keys $found]] {
    lassign [dict get $found $key] count low low_pin high high_pin
    puts [format "insertion %s %s: %d pins, earliest %.3f ns at %s, latest %.3f ns at %s" \
      $label $key $count $low $low_pin $high $high_pin]
  }
  puts "$label: [llength $unclocked] clock pins without an arrival, $spares spare flops tied"
  if {[llength $unclocked]} {
    error "no arrival at [join [lrange $unclocked 0 4] {, }]"
  }
  foreach clock {clk ring_clk} {
    if {![dict exists $found "$clock registers"]} {
      error "no register clock pin of $clock was measured"
    }
  }
}

# The constraints' 5% OCV derates, as the limit of 3.5 ns is judged, and then
# none, for balancing against the chip's own tree.
measure "$corner derated"
unset_timing_derate
measure "$corner nominal"
