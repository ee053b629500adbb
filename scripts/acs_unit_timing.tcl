# Setup timing of one synthesized ACS unit between the loop wires of the array

set netlist $::env(UNIT_NETLIST)
set top $::env(UNIT_TOP)
set out $::env(OUT)
set repeater sky130_fd_sc_hd__$::env(REPEATER)
set extra_root_load $::env(EXTRA_ROOT_LOAD)
set required_slack $::env(REQUIRED_SLACK)
foreach file [list $netlist flow/scan_insert.tcl] {
  if {![file exists $file]} {
    error "no $file"
  }
}
file mkdir $out

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# Loop wires around the unit
# Every input bit gets the flop that sends it in the array. Metrics and
# pointers come from a unit of another column: an sdfrtp_4 drives the
# broadcast, whose wire and loads the constraints below give, and a repeater
# drives the bit into this unit. Branch metrics and differences come
# straight from an sdfxtp_1 of the branch metric unit. Each decision bit
# leaves through a buf_6 into the long wire to its sdfrtp_1.
set file [open $netlist]
set text [read $file]
close $file
set inputs {pred_metric 56 pred_pointer 48 branch_metric 40 pair_difference 24}
set has_differences [regexp {input \[23:0\] pair_difference;} $text]
if {!$has_differences} {
  dict unset inputs pair_difference
}

set wrapper [open $out/wrapper.v w]
puts $wrapper "module acs_unit_loop (clk, rst_n, scan_en, data);"
puts $wrapper "  input clk, rst_n, scan_en, data;"
dict for {bus width} $inputs {
  puts $wrapper "  wire \[[expr {$width - 1}]:0\] ${bus}_root, ${bus};"
}
puts $wrapper "  wire \[2:0\] decision, decision_wire;"
puts $wrapper "  wire page_start;"
dict for {bus width} $inputs {
  for {set bit 0} {$bit < $width} {incr bit} {
    if {$bus in {pred_metric pred_pointer}} {
      puts $wrapper "  sky130_fd_sc_hd__sdfrtp_4 ${bus}_launch_$bit (.CLK(clk), .D(data), .SCD(data), .SCE(scan_en), .RESET_B(rst_n), .Q(${bus}_root\[$bit\]));"
      puts $wrapper "  $repeater ${bus}_repeater_$bit (.A(${bus}_root\[$bit\]), .X(${bus}\[$bit\]));"
    } else {
      puts $wrapper "  sky130_fd_sc_hd__sdfxtp_1 ${bus}_launch_$bit (.CLK(clk), .D(data), .SCD(data), .SCE(scan_en), .Q(${bus}\[$bit\]));"
    }
  }
}
puts $wrapper "  sky130_fd_sc_hd__sdfrtp_1 page_start_launch (.CLK(clk), .D(data), .SCD(data), .SCE(scan_en), .RESET_B(rst_n), .Q(page_start));"
for {set bit 0} {$bit < 3} {incr bit} {
  puts $wrapper "  sky130_fd_sc_hd__buf_6 decision_driver_$bit (.A(decision\[$bit\]), .X(decision_wire\[$bit\]));"
  puts $wrapper "  sky130_fd_sc_hd__sdfrtp_1 decision_capture_$bit (.CLK(clk), .D(decision_wire\[$bit\]), .SCD(data), .SCE(scan_en), .RESET_B(rst_n));"
}
set connections {.clk(clk), .gated_clk(clk), .rst_n(rst_n), .valid(data), .page_start(page_start), .decision(decision)}
dict for {bus width} $inputs {
  append connections ", .$bus\($bus\)"
}
puts $wrapper "  $top u_unit ($connections);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $netlist
read_verilog $out/wrapper.v
link_design acs_unit_loop

# Structure of the compares and adders
# Synthesis may rebuild written-out adders, so the check finds the kept nets
# of every pair compare and candidate adder, and the cell that drives each
# prefix net must read only the nets of the level below. A pair compare must
# also take each bit of its sum and carry words from a full adder, or from an
# exclusive or and a majority gate.
set kept_nets {}
foreach net [get_nets -hierarchical {u_unit/g_* u_unit/upper_wins*}] {
  dict set kept_nets [string range [get_full_name $net] 7 end] $net
}

proc driver_reads {name} {
  global kept_nets
  if {![dict exists $kept_nets $name]} {
    return -code error "missing"
  }
  set reads {}
  foreach pin [get_pins -of_objects [dict get $kept_nets $name]] {
    if {[get_property $pin direction] eq "output"} {
      set driver [get_property $pin instance]
      foreach input [get_pins -of_objects $driver -filter "direction == input"] {
        set net [get_nets -of_objects $input]
        if {$net ne ""} {
          lappend reads [string range [get_full_name $net] 7 end]
        }
      }
      return [list [get_property $driver ref_name] $reads]
    }
  }
  return -code error "undriven"
}

# The sign gate may drive upper_wins through one inverter or buffer.
proc sign_reads {name} {
  global kept_nets
  lassign [driver_reads $name] cell reads
  if {[regexp {__(inv|buf|clkbuf)_} $cell] && [llength $reads] == 1} {
    set net [lindex $reads 0]
    dict set kept_nets $net [get_nets u_unit/$net]
    lassign [driver_reads $net] cell reads
  }
  return $reads
}

set structure_faults {}
proc check_reads {name allowed} {
  global structure_faults
  if {[catch {driver_reads $name} result]} {
    lappend structure_faults "$name $result"
    return
  }
  lassign $result cell reads
  foreach read $reads {
    if {$read ni $allowed} {
      lappend structure_faults "$name is driven by $cell, which reads $read"
      return
    }
  }
}

for {set i 0} {$i < 4} {incr i} {
  set prefix "g_pair_compare\[$i\]."
  for {set bit 0} {$bit < 6} {incr bit} {
    if {[catch {driver_reads ${prefix}save_sum\[$bit\]} sum] || [catch {driver_reads ${prefix}save_carry\[$bit\]} carry]} {
      lappend structure_faults "${prefix}save_sum or save_carry bit $bit missing"
    } elseif {!([string match *__fa_* [lindex $sum 0]] && $sum eq $carry)
              && !([regexp {__x(n)?or2_} [lindex $sum 0]] && [string match *__maj3_* [lindex $carry 0]])} {
      lappend structure_faults "${prefix}save_sum and save_carry bit $bit come from [lindex $sum 0] and [lindex $carry 0]"
    }
  }
  check_reads ${prefix}generate_10 [list ${prefix}generate_bit\[1\] ${prefix}propagate_bit\[1\] ${prefix}save_sum\[0\]]
  foreach {high low} {3 2 5 4} {
    set inputs [list ${prefix}generate_bit\[$high\] ${prefix}propagate_bit\[$high\] ${prefix}generate_bit\[$low\] ${prefix}propagate_bit\[$low\]]
    check_reads ${prefix}generate_$high$low $inputs
    check_reads ${prefix}propagate_$high$low $inputs
  }
  check_reads ${prefix}generate_30 [list ${prefix}generate_32 ${prefix}propagate_32 ${prefix}generate_10]
  check_reads ${prefix}generate_50 [list ${prefix}generate_54 ${prefix}propagate_54 ${prefix}generate_30]
  if {[catch {sign_reads upper_wins\[$i\]} sign] || "${prefix}generate_50" ni $sign} {
    lappend structure_faults "upper_wins\[$i\] does not read ${prefix}generate_50 through its sign gate"
  }
}
for {set j 0} {$j < 8} {incr j} {
  set prefix "g_candidate\[$j\]."
  foreach name {generate_10 generate_32 propagate_32 generate_54 propagate_54} {
    if {![dict exists $kept_nets $prefix$name]} {
      lappend structure_faults "$prefix$name missing"
    }
  }
  check_reads ${prefix}generate_30 [list ${prefix}generate_32 ${prefix}propagate_32 ${prefix}generate_10]
  check_reads ${prefix}generate_50 [list ${prefix}generate_54 ${prefix}propagate_54 ${prefix}generate_30]
  foreach {name below} {generate_20 generate_10 generate_40 generate_30} {
    if {[catch {driver_reads $prefix$name} result] || "$prefix$below" ni [lindex $result 1]} {
      lappend structure_faults "$prefix$name does not read $prefix$below"
    }
  }
}
foreach fault $structure_faults {
  puts "structure: $fault"
}
puts "structure: [llength $structure_faults] faults in 4 pair compares and 8 candidate adders"

# The unit's flops take their scan twins, as after the floorplan, since
# their setup time is what the loop must meet.
set scan(enable_port) scan_en
source flow/scan_insert.tcl

set_cmd_units -time ns -capacitance fF

# Core clock
# Ideal clocks, with every launch flop 0.45 ns later than the unit's own
# flops and the decision flops, the derated skew that the tree is balanced to.
create_clock -name clk -period 11.111 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_case_analysis 0 [get_ports scan_en]

# The model's flops all load one data port, and the reset's recovery is
# timed at the top, so neither port starts a path of this check.
set_false_path -from [get_ports {rst_n data}]
set_clock_latency 0.45 [get_pins *_launch*/CLK]

# Broadcast and decision wires
# The released broadcast root carries 144.8 fF of wire and loads, the
# repeater's input among them, and its repeater 48.9 fF with the unit's
# loads. The decision driver carries 140 fF with the flop's input.
proc pin_load {net} {
  set load 0.0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      set load [expr {$load + [get_property [get_property $pin liberty_port] capacitance]}]
    }
  }
  return $load
}

set root_total [expr {144.8 + $extra_root_load}]
foreach net [get_nets {pred_metric_root[*] pred_pointer_root[*]}] {
  set_load [expr {$root_total - [pin_load $net]}] $net
}
set column_wire_least 1e9
foreach net [get_nets {pred_metric[*] pred_pointer[*]}] {
  set column_wire [expr {max(0.0, 48.9 - [pin_load $net])}]
  set column_wire_least [expr {min($column_wire_least, $column_wire)}]
  set_load $column_wire $net
}
foreach net [get_nets {decision_wire[*]}] {
  set_load [expr {140.0 - [pin_load $net]}] $net
}

# Wires inside the unit
# The netlist has no wires, so every net of the unit but its ports carries
# 3 fF, a short wire within one ACS column.
set ports {clk gated_clk rst_n valid page_start pred_metric pred_pointer branch_metric pair_difference metric pointer source_pointer decision}
set inner_nets 0
foreach net [get_nets -hierarchical u_unit/*] {
  regexp {^u_unit/([^\[]*)} [get_full_name $net] -> base
  if {$base ni $ports} {
    set_load 3.0 $net
    incr inner_nets
  }
}
puts [format "wire model: broadcast root %.1f fF, repeater %s into 48.9 fF (%.1f fF of wire or more), decision wire 140.0 fF, 3 fF on %d nets of the unit" \
  $root_total $repeater $column_wire_least $inner_nets]

# Reports
set fields {slew cap input_pins fanout}
set decision_paths [find_timing_paths -path_delay max -to [get_pins decision_capture_*/D] -group_path_count 1]
set metric_paths [find_timing_paths -path_delay max -to [get_pins -hierarchical u_unit/metric*/D] -group_path_count 1]
set pointer_paths [find_timing_paths -path_delay max -to [get_pins -hierarchical u_unit/pointer*/D] -group_path_count 1]
foreach {name paths} [list decision $decision_paths metric $metric_paths pointer $pointer_paths] {
  if {[llength $paths] != 1} {
    error "no timed path into the $name registers"
  }
}

report_checks -path_delay max -to [get_pins decision_capture_*/D] -format full_clock_expanded -fields $fields -digits 3 > $out/decision.rpt
report_checks -path_delay max -to [get_pins -hierarchical u_unit/metric*/D] -format full_clock_expanded -fields $fields -digits 3 > $out/metric.rpt
report_checks -path_delay max -to [get_pins -hierarchical u_unit/pointer*/D] -format full_clock_expanded -fields $fields -digits 3 > $out/pointer.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out/endpoints.rpt

foreach bus {branch_metric pair_difference} {
  set launches [get_pins -quiet ${bus}_launch_*/CLK]
  if {[llength $launches] > 0} {
    set paths [find_timing_paths -path_delay max -from $launches -group_path_count 1]
    report_checks -path_delay max -from $launches -format full_clock_expanded -fields $fields -digits 3 > $out/$bus.rpt
    puts [format "%s path slack %.3f ns" $bus [get_property [lindex $paths 0] slack]]
  }
}

set decision_slack [get_property [lindex $decision_paths 0] slack]
set metric_slack [get_property [lindex $metric_paths 0] slack]
set pointer_slack [get_property [lindex $pointer_paths 0] slack]
puts [format "decision path slack %.3f ns" $decision_slack]
puts [format "metric path slack %.3f ns" $metric_slack]
puts [format "pointer path slack %.3f ns" $pointer_slack]

if {[llength $structure_faults] > 0} {
  puts "acs unit timing: FAIL, the compares and adders lost their structure"
} elseif {$decision_slack < $required_slack} {
  puts [format "acs unit timing: FAIL, the decision path must have %.2f ns" $required_slack]
} elseif {$metric_slack < 0 || $pointer_slack < 0} {
  puts "acs unit timing: FAIL, a path into the unit's own registers misses"
} else {
  puts [format "acs unit timing: PASS, decision path %.2f ns or more, metric and pointer paths met" $required_slack]
}
