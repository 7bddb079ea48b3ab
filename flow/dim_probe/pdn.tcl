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
# The request bus takes the west half, the load and result buses the east half, as the top's spine
# carries keys from the west and results to the east. The clock sits at the middle, flanked by reset and test.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set middle [expr {$die_width / 2}]
set edge_margin [expr {$::env(CORE_MARGIN) + 1.0}]
place_group [ports core_clk] [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_group [ports scan_in* scan_en test_mode rst_n] [expr {$middle - 6.0}] [expr {$middle - 1.0}]
place_group [ports scan_out*] [expr {$middle + 1.0}] [expr {$middle + 4.0}]
place_group [ports req_valid req_ready req_keys*] $edge_margin [expr {$middle - 8.0}]
place_group [ports ld_valid ld_addr* ld_data* res_valid res_ready res_hits* busy stat_replay*] \
    [expr {$middle + 6.0}] [expr {$die_width - $edge_margin}]

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

write_db $::env(RESULTS_DIR)/3_pdn.odb
