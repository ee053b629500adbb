# Macro clocks against their capture registers
# Every macro's read clock (clk1) must reach the macro no earlier than the
# clock of any register that captures its read data (the wrapper's
# read_data register). Arrivals are taken midway between early and late, as
# the port budgets take them.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc report_macro_leaves {file} {
  set block [ord::get_db_block]
  set report [open $file w]
  set late 0
  foreach macro [$block getInsts] {
    if {![$macro isBlock]} {
      continue
    }
    set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]
    set registers {}
    foreach inst [$block getInsts] {
      if {[string match "$wrapper.read_data*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend registers $inst
      }
    }
    if {![llength $registers]} {
      error "no read registers found for [$macro getName]"
    }
    foreach corner {slow fast} {
      set read_clock [clock_arrival [get_pins [$macro getName]/clk1] $corner]
      set latest -1e30
      foreach inst $registers {
        set latest [expr {max($latest, [clock_arrival [get_pins [$inst getName]/CLK] $corner])}]
      }
      if {$latest > $read_clock} {
        incr late
      }
      puts $report [format "%-34s %-5s %2d registers, clk1 %.3f ns, latest register %.3f ns, margin %+.3f ns" \
        [$macro getName] $corner [llength $registers] $read_clock $latest [expr {$read_clock - $latest}]]
    }
  }
  close $report
  puts "Macro clocks: $late macro and corner pairs with a capture register clocked after clk1"
  return $late
}
