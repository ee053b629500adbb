# Cell area of a layout database by origin, for the outline's sizing
set database $::env(CHECK_DATABASE)
read_db $database
set block [ord::get_db_block]

proc origin {name master} {
  switch -glob -- $name {
    TAP_* { return taps }
    FILLER_* { return fill }
    spare_* { return spares }
    hold* { return "hold buffers" }
    input* - output* - scan_en_buffer* - test_mode_buffer* { return "port buffers" }
    clk_* - ring_clk_* - *_clock - *_clock_* - *_copy_* { return "clock tree" }
    *u_clock_gate.u_cell { return "clock tree" }
    rebuffer* - split* - load_slew* - wire* - max_length* - fanout* - gate_clone* - remap* { return "repair cells" }
    ANTENNA* - *diode* { return "antenna diodes" }
  }
  if {[regexp {^net[0-9]+$} $name] || [regexp {^place[0-9]+$} $name]} {
    return "repair cells"
  }
  return netlist
}

set areas {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set key [origin [$inst getName] [$master getName]]
  dict incr counts $key
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set areas $key [expr {[dict exists $areas $key] ? [dict get $areas $key] + $area : $area}]
}
set total 0.0
foreach key [lsort [dict keys $areas]] {
  puts [format "area: %-16s %7d cells %10.0f um2" $key [dict get $counts $key] [dict get $areas $key]]
  set total [expr {$total + [dict get $areas $key]}]
}
puts [format "area: %-16s %7s       %10.0f um2" total "" $total]
