source [file join [file dirname [info script]] ../common/open.tcl]
open_stage 2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# The M5 straps are the partition's supply pins, which the top reaches through V5.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) \
    -offset [expr {$::env(STRAP_PITCH) / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Bank grid
# The banks' supply pins are M4 bars across their full width; the core straps cross them.
define_pdn_grid -name banks -macro -cells fakeram7_256x32
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Pins
# Pins go in after the grid so that they keep off the tracks under the M5 straps.
set pin_layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set strap_spans {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $pin_layer} {
                lappend strap_spans [list [$box xMin] [$box xMax]]
            }
        }
    }
}
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step
set clearance [expr {[$pin_layer getSpacing] + [$pin_layer getWidth]}]
set free_tracks {}
for {set i 0} {$i < $track_count} {incr i} {
    set x [expr {$track_origin + $i * $track_step}]
    set blocked 0
    foreach span $strap_spans {
        if {$x > [lindex $span 0] - $clearance && $x < [lindex $span 1] + $clearance} {
            set blocked 1
            break
        }
    }
    if {!$blocked} {
        lappend free_tracks $x
    }
}

proc ports {args} {
    set names {}
    foreach pattern $args {
        set matches [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            set name
        }]]
        if {![llength $matches]} {
            error "no port matches $pattern"
        }
        lappend names {*}$matches
    }
    return $names
}

# Pins spread evenly over the free tracks between two x positions, in the given order.
proc place_group {names x0 x1} {
    upvar free_tracks free_tracks dbu dbu
    set tracks [lmap x $free_tracks { expr {$x >= $x0 * $dbu && $x <= $x1 * $dbu ? $x : [continue]} }]
    set count [llength $names]
    if {[llength $tracks] < $count} {
        error "only [llength $tracks] free tracks for $count pins between $x0 and $x1 um"
    }
    if {$count == 1} {
        set first [expr {([llength $tracks] - 1) / 2}]
        set step 0
    } else {
        set first 0
        set step [expr {double([llength $tracks] - 1) / ($count - 1)}]
    }
    foreach name $names {
        set index [lsearch -exact $names $name]
        set x [lindex $tracks [expr {$first + int(round($index * $step))}]]
        place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list [expr {double($x) / $dbu}] 0.144] \
            -pin_size {0.024 0.288} -force_to_die_boundary
    }
}

# Pin groups along the south edge
# The lower bank row stands on the south edge, so pins go only over the four channels, where the M5 tracks
# lead straight into the channel and up to the band. West to east as the top's spine runs: the request bus,
# then clock, reset and test, then the load bus, then results and status.
set lower_row [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > [[$block getCoreArea] yMin] + 10 * $dbu} continue
    list [$box xMin] [$box xMax]
}]]
set channels {}
foreach left [lrange $lower_row 0 end-1] right [lrange $lower_row 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > $dbu} {
        lappend channels [list [expr {double([lindex $left 1]) / $dbu + 1.0}] [expr {double([lindex $right 0]) / $dbu - 1.0}]]
    }
}
if {[llength $channels] != 4} {
    error "expected four channels under the lower bank row, found [llength $channels]"
}
lassign [lindex $channels 1] test_x0 test_x1
set test_middle [expr {($test_x0 + $test_x1) / 2}]
place_group [ports req_valid req_ready req_keys*] {*}[lindex $channels 0]
place_group [ports core_clk] [expr {$test_middle - 0.5}] [expr {$test_middle + 0.5}]
place_group [ports scan_in* scan_en test_mode rst_n] $test_x0 [expr {$test_middle - 1.0}]
place_group [ports scan_out*] [expr {$test_middle + 1.0}] $test_x1
place_group [ports ld_valid ld_addr* ld_data*] {*}[lindex $channels 2]
place_group [ports res_valid res_ready res_hits* busy stat_replay*] {*}[lindex $channels 3]

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

write_db $::env(RESULTS_DIR)/3_pdn.odb
