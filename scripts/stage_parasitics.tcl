# Parasitics of a layout stage for the clock checks
# The final database is timed on the SPEF files that the final stage writes
# with OpenRCX, the extraction that sign-off runs on the same DEF, and a
# missing or stale file stops the check. No stage before it writes a SPEF, so
# a routed database there is extracted in the session with the maximum RC
# rules and an unrouted one is estimated from placement. Returns the source
# for the check's header line.
proc final_spef {database corner} {
  set spef [file rootname $database]_$corner.spef
  if {![file exists $spef]} {
    error "no $spef for $database; the final stage writes it"
  }
  if {[file mtime $spef] < [file mtime $database]} {
    error "$spef is older than $database"
  }
  return $spef
}

proc read_stage_parasitics {block stage} {
  if {$stage eq "final"} {
    set files {}
    foreach corner {slow fast} {
      set spef [final_spef $::env(BUILD)/final.odb $corner]
      read_spef -corner $corner $spef
      lappend files [file tail $spef]
    }
    return "OpenRCX SPEF of the final stage ([join $files {, }])"
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      extract_in_session $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
      return "extracted in the session, maximum RC (the $stage stage writes no SPEF)"
    }
  }
  estimate_parasitics -placement
  return "estimated from placement (the $stage stage writes no SPEF)"
}

# The timer sees an extraction once it is written and read back as SPEF.
proc extract_in_session {rules} {
  extract_parasitics -ext_model_file $rules
  set file [file tempfile spef burwell_vd_session.spef]
  close $file
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# Drivers in the clock network above the given clock pins that the timer
# holds no parasitics for. A net left out of a SPEF would time as a bare pin,
# early by up to 0.3 ns on a macro branch and still plausible. The network is
# traced up from each pin through the clock or A input of every driver.
proc unannotated_clock_drivers {iterms} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [lrange [split $annotation \n] 1 end] {
    if {[string trim $line] ne ""} {
      dict set unannotated [string map {\\ {}} [string trim $line]] 1
    }
  }
  set frontier {}
  foreach iterm $iterms {
    lappend frontier [$iterm getNet]
  }
  set seen {}
  set bare {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[dict exists $unannotated [$port getName]]} {
        dict set bare [$port getName] 1
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set name [string map {\\ {}} "[$inst getName]/[[$driver getMTerm] getName]"]
      if {[dict exists $unannotated $name]} {
        dict set bare $name 1
      }
      foreach input [$inst getITerms] {
        set mterm [$input getMTerm]
        if {[$input isInputSignal] && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] in {A CLK})} {
          lappend frontier [$input getNet]
        }
      }
    }
  }
  return [list [dict size $seen] [dict keys $bare]]
}
