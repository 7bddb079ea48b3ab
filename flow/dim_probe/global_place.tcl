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

# Global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1

# Spare cells for the change order
# They sit beside the request and load pin registers, whose bank index paths the change order rewrites.
# ASAP7 has no MUX2 cell; AO22 with a shared inverted select serves as one.
set spare_masters {XOR2x2_ASAP7_75t_L AO22x2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
foreach {group pattern} {request req_keys_pin* load ld_*_pin*} {
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
            incr count
        }
    }
    if {!$count} {
        error "no registers match $pattern for the $group spare cells"
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]

    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] spare_${group}_tie]
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED

    for {set i 0} {$i < $::env(SPARE_CELLS_PER_GROUP)} {incr i} {
        foreach master_name $spare_masters {
            set master [[ord::get_db] findMaster $master_name]
            set kind [string tolower [lindex [split $master_name x] 0]]
            set spare [odb::dbInst_create $block $master spare_${group}_${kind}_$i]
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            $spare setLocation [expr {$x + ($i % 4 - 2) * 2 * $dbu}] [expr {$y + ($i / 4 - 1) * $dbu}]
            $spare setPlacementStatus PLACED
        }
    }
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
