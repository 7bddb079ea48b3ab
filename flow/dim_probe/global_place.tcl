source [file join [file dirname [info script]] ../common/open.tcl]
open_stage 4_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# scan_en stays free in the flow: under case analysis it would get neither a port buffer nor a buffer tree
# for its 1,700 loads. Sign-off times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Bank input cones, held beside their banks during global placement
source [file join [file dirname [info script]] bank_cones.tcl]

# Global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1
foreach inst $::bank_cone_cells {
    $inst setPlacementStatus PLACED
}

# Spare cells for the change order
# One group in each of the four channels under the lower bank row, at the centroid of the request and load
# pin registers that stand in that channel, so that each lane's key bits find spares within the channel.
# Sized to the change: 16 XOR2 in the request path and 64 MUX2 in the load path, spread over the four
# groups, with a few buffers. ASAP7 has no MUX2 cell; AO22 with a shared inverted select serves as one.
set spare_counts {XOR2x2_ASAP7_75t_L 4 AO22x2_ASAP7_75t_L 16 INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2}
set core [$block getCoreArea]
set lower_row [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > [$core yMin] + 10 * $dbu} continue
    list [$box xMin] [$box xMax]
}]]
set channels {}
foreach left [lrange $lower_row 0 end-1] right [lrange $lower_row 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > $dbu} {
        lappend channels [list [lindex $left 1] [lindex $right 0]]
    }
}
if {[llength $channels] != 4} {
    error "expected four channels under the lower bank row for the spare cells, found [llength $channels]"
}
set group 0
foreach channel $channels {
    lassign $channel x0 x1
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match req_keys_pin* $name] && ![string match ld_*_pin* $name]} continue
        lassign [$inst getLocation] inst_x inst_y
        if {$inst_x < $x0 || $inst_x > $x1} continue
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
        incr count
    }
    if {!$count} {
        # A channel without pin registers takes its group at the channel's middle, low in the core.
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {[$core yMin] + 10 * $dbu}]
    } else {
        set x [expr {$x / $count}]
        set y [expr {$y / $count}]
    }
    puts "spare group $group: [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um, $count pin registers in the channel"

    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] spare_${group}_tie]
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED

    set i 0
    foreach {master_name number} $spare_counts {
        set master [[ord::get_db] findMaster $master_name]
        set kind [string tolower [lindex [split $master_name x] 0]]
        for {set k 0} {$k < $number} {incr k} {
            set spare [odb::dbInst_create $block $master spare_${group}_${kind}_$k]
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            $spare setLocation [expr {$x + ($i % 4 - 2) * 2 * $dbu}] [expr {$y + ($i / 4 - 3) * $dbu / 2}]
            $spare setPlacementStatus PLACED
            incr i
        }
    }
    incr group
}
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(RESULTS_DIR)/5_1_global_place.odb
