# Setup timing, size and adder chains of the branch metric unit alone, from its synthesized netlist in BUILD

set build $::env(BUILD)
set netlist $build/bvd_branch_metric.v
if {![file exists $netlist]} {
  error "no $netlist"
}

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog $netlist
link_design bvd_branch_metric
read_sdc scripts/branch_metric_unit.sdc
set_operating_conditions -analysis_type on_chip_variation

# Wires
# The unit is not placed, so every net gets 3 fF of wire, about a short
# local route.
set_load 0.003 [get_nets *]

# Worst path into each stage
# Stage n loads on edge t + 2 + n of a step that enters the decoder on edge t.
set stages {
  1 {stage1_*}
  2 {stage2_*}
  3 {stage3_*}
  4 {stage4_*}
  5 {stage5_*}
  6 {stage6_* bm_choice*}
  flags {stage_valid* stage_erase* stage_force* stage_slot* bm_valid* bm_slot*}
}
set summary {}
set failing {}
foreach {stage patterns} $stages {
  set registers [get_cells $patterns]
  if {[llength $registers] == 0} {
    error "stage $stage: no register matches $patterns"
  }
  set data [get_pins -of_objects $registers -filter "direction == input && name == D"]
  if {[llength $data] == 0} {
    error "stage $stage: its registers have no D pins"
  }
  set paths [find_timing_paths -path_delay max -to $data -group_path_count 1]
  if {[llength $paths] != 1} {
    error "stage $stage: no constrained path"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts "== stage $stage: [llength $registers] registers"
  report_checks -path_delay max -to $data -fields {slew cap fanout} -digits 3
  if {$slack < 0} {
    lappend failing "stage $stage"
  }
  lappend summary [format "stage %-5s %5d registers  worst slack %7.3f ns  %s to %s" $stage [llength $registers] $slack $start $end]
}

# Size
set cells [get_cells *]
set flops [all_registers -cells -edge_triggered]
set gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]
set area 0.0
foreach cell $cells {
  set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
}
puts "== size"
foreach {name group} [list cells $cells flops $flops "clock gates" $gates] {
  puts [format "%-12s %6d" $name [llength $group]]
}
puts [format "%-12s %9.1f um2" area $area]

# Full-adder chains
# A chain is a path of full-adder or majority cells, each fed by the one
# before. Prefix trees leave none longer than MAX_CHAIN.
set max_chain 2
if {[info exists ::env(MAX_CHAIN)]} {
  set max_chain $::env(MAX_CHAIN)
}
set adders [get_cells -filter "ref_name =~ sky130_fd_sc_hd__fa_* || ref_name =~ sky130_fd_sc_hd__maj3_*" *]
set adder_names {}
foreach cell $adders {
  dict set adder_names [get_full_name $cell] 1
}

proc chain_length {cell} {
  global adder_names chain
  set name [get_full_name $cell]
  if {[dict exists $chain $name]} {
    return [dict get $chain $name]
  }
  set longest 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set source [$driver instance]
      if {[dict exists $adder_names [get_full_name $source]]} {
        set longest [expr {max($longest, [chain_length $source])}]
      }
    }
  }
  dict set chain $name [expr {$longest + 1}]
  return [expr {$longest + 1}]
}

set chain {}
set longest 0
set longest_cell none
foreach cell $adders {
  set length [chain_length $cell]
  if {$length > $longest} {
    set longest $length
    set longest_cell [get_full_name $cell]
  }
}
puts "== full adders"
puts [format "%d full-adder and majority cells, longest chain %d (ends at %s), limit %d" [llength $adders] $longest $longest_cell $max_chain]

puts "== summary"
foreach line $summary {
  puts $line
}
if {$longest > $max_chain} {
  lappend failing "a chain of $longest full adders"
}
if {[llength $failing] > 0} {
  puts "BRANCH METRIC CHECK FAIL: [join $failing {, }]"
  exit 1
}
puts "BRANCH METRIC CHECK PASS"
