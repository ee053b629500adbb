# Scan flops in place of plain ones

# The place-and-route tool has no scan commands, and a plain flop cannot take
# its scan twin's master in place (the pins differ), so each flop is rebuilt
# under its own name with the scan master and its old connections. The timer
# of this session then drops the exceptions that named a rebuilt flop
# (STA-3294); the next stage reads the constraints again onto the new cells.
set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm $scan(enable_port)]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan(enable_port)]
  $enable_port connect $enable_net
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped {}
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regexp {^(sky130_fd_sc_hd__)(.*)$} $master_name -> prefix base
  set scan_master [$db findMaster ${prefix}s$base]
  if {$scan_master eq "NULL"} {
    error "$name: $master_name has no scan twin"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable_net
  dict incr swapped [$scan_master getName]
}

puts "Scan flops: [llength $flops] swapped"
dict for {master count} $swapped {
  puts [format "  %-28s %6d" $master $count]
}
