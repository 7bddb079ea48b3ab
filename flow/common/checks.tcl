source [file join [file dirname [info script]] open.tcl]
# open_stage stops on any constraint that matches nothing
open_stage $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
puts "constraints: $::env(SDC_FILE) read with every timer warning as an error"

# Unconstrained endpoints and other setup faults
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock \
    -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
    lappend failures "check_setup:\n$setup_report"
}
puts "timing setup: [expr {$setup_report eq "" ? "clean" : "faults"}]"

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    # Pins stay on a vertical edge in these four, so the M4 pins keep a horizontal exit.
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}
puts "macros: [llength $macros] checked for fixed status, orientation, core, grid and overlap"

# Supplies
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    lappend failures "$open_pins supply pins on no net"
}
# Standard cells are not on rows yet after global placement, so only fixed cells (banks, taps) are
# held to the grid here.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}
puts "supplies: $open_pins unconnected supply pins, VDD and VSS grids checked with their fixed cells"

if {[llength $failures]} {
    puts "CHECKS FAILED"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "CHECKS PASSED"
