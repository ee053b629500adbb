# Checks of the placed design before it goes further
set previous place
source flow/setup.tcl
set failures {}

# Constraints
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    lappend failures "check_setup reports unconstrained or unclocked objects"
}

# Placement
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    lappend failures "[llength $macros] macros, not 10"
}

foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other getName] > $name && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# Supplies
set supplies 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        incr supplies
        if {[catch {check_power_grid -net [$net getName]} message]} {
            lappend failures "check_power_grid [$net getName]: $message"
        }
    }
}
if {$supplies < 2} {
    lappend failures "$supplies supply nets"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "check: $failure"
    }
    puts "check: FAIL ([llength $failures] findings)"
    exit 1
}
puts "check: PASS ([llength $macros] macros, $supplies supply nets)"
