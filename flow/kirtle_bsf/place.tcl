source [file join [file dirname [info script]] ../common/open.tcl]
source [file join [file dirname [info script]] ../common/scan_timing.tcl]
open_stage 4_scan.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Synthesis buffers
# Timing repair rebuilds the fanout trees once the cells have places, so the buffers that synthesis
# guessed without a layout are taken out first.
remove_buffers

# Port buffers
# Every port meets a buffer at its pin. buffer_ports passes over inputs under case analysis, so the test
# controls are freed while it runs.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Key registers along the spine
# Each key register feeds the partition of its dimension, so placement put it near that partition, up to
# 440 um from its pin on the west edge, and that wire took the whole input budget: sign-off read -68.8 ps
# from key_data to head_keys (4d10586). Placed at the pins, the paths were too short for the zero minimum
# input delay, and hold repair stopped at its buffer limit (RSZ-0060, 5,064 buffers). The registers that
# the key data pins reach in one stage are therefore placed in a block of the spine KEY_REGISTER_OFFSET um
# from the west edge, in the order of their pins, and held there while global placement runs. A few
# hundred um of wire before them is enough for hold at FF and short of the setup budget at SS, and the
# select from the tracker and the wires on to the partitions stay within half the spine.
proc key_register_slots {box columns} {
    set block [ord::get_db_block]
    lassign $box x0 y0 x1 y1
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set bbox [$inst getBBox]
            if {[$bbox xMax] > $x0 && [$bbox xMin] < $x1 && [$bbox yMax] > $y0 && [$bbox yMin] < $y1} {
                lappend fixed [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
            }
        }
    }
    set slots {}
    foreach row [$block getRows] {
        set bbox [$row getBBox]
        if {[$bbox yMin] < $y0 || [$bbox yMax] > $y1} continue
        set site [[$row getSite] getWidth]
        set step [expr {($x1 - $x0) / $columns}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$bbox xMin] + $site * int(ceil(double($x0 + $column * $step + $step / 4 - [$bbox xMin]) / $site))}]
            lappend slots [list $x [$bbox yMin] [$bbox yMax] [$row getOrient]]
        }
    }
    return [list $slots $fixed]
}

proc place_key_registers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lower 0
    set upper inf
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set bbox [$inst getBBox]
        if {[$bbox yMin] == [$core yMin] || [$bbox yMax] < [$core yCenter]} {
            set lower [expr {max($lower, [$bbox yMax])}]
        } else {
            set upper [expr {min($upper, [$bbox yMin])}]
        }
    }
    set margin [expr {round($::env(PARTITION_HALO) * $dbu)}]
    set x0 [expr {[$core xMin] + round($::env(KEY_REGISTER_OFFSET) * $dbu)}]
    set box [list $x0 [expr {$lower + $margin}] [expr {$x0 + round($::env(KEY_REGISTER_DEPTH) * $dbu)}] [expr {$upper - $margin}]]

    # Registers by the height of the pin that reaches them; one reached from pins of another group stays free.
    set heights {}
    set others {}
    # The data pins go first, so that a register takes the height of its own bit rather than of key_valid.
    set ports [concat [get_ports {key_data[*]}] [lmap port [get_ports *] {
        expr {[string match {key_data*} [get_full_name $port]] ? [continue] : $port}
    }]]
    foreach port $ports {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "input" || [regexp {^(scan_|test_mode|core_clk|reg_clk)} $name]} continue
        set key [string match {key_*} $name]
        set bterm [sta::sta_to_db_port $port]
        set y [[[lindex [$bterm getBPins] 0] getBBox] yCenter]
        foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
            set register [sta::sta_to_db_inst $cell]
            if {!$key} {
                dict set others $register 1
            } elseif {![dict exists $heights $register]} {
                dict set heights $register $y
            }
        }
    }
    set registers {}
    dict for {register y} $heights {
        if {![dict exists $others $register]} {
            lappend registers [list $y $register]
        }
    }
    set registers [lsort -integer -index 0 $registers]

    lassign [key_register_slots $box $::env(KEY_REGISTER_COLUMNS)] slots fixed
    set slots [lsort -integer -index 1 $slots]
    if {[llength $slots] < [llength $registers]} {
        error "[llength $registers] key registers, but only [llength $slots] slots in their block of the spine"
    }
    # Registers in pin order take the slots in row order, spread over the height of the spine.
    set stride [expr {double([llength $slots]) / [llength $registers]}]
    set placed {}
    set index 0
    foreach entry $registers {
        set inst [lindex $entry 1]
        set width [[$inst getMaster] getWidth]
        set slot_index [expr {int($index * $stride)}]
        while {1} {
            lassign [lindex $slots $slot_index] x y y_top orient
            set clear 1
            foreach box_fixed $fixed {
                lassign $box_fixed fx0 fy0 fx1 fy1
                if {$x < $fx1 && $x + $width > $fx0 && $y < $fy1 && $y_top > $fy0} {
                    set clear 0
                    break
                }
            }
            if {$clear} break
            incr slot_index
            if {$slot_index >= [llength $slots]} {
                error "no free slot for key register [$inst getName]"
            }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend placed $inst
        incr index
    }
    lassign [lmap value $box {expr {double($value) / $dbu}}] x0 y0 x1 y1
    puts [format "key registers: %d placed in x %.1f to %.1f um, y %.1f to %.1f um; %d also reached from other pins" \
        [llength $placed] $x0 $x1 $y0 $y1 [expr {[dict size $heights] - [llength $registers]}]]
    return $placed
}
set key_registers [place_key_registers]

# Global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven \
    -pad_left $::env(CELL_PAD_IN_SITES) -pad_right $::env(CELL_PAD_IN_SITES)
foreach inst $key_registers {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
report_worst_slack -max
report_tns
detailed_placement -max_displacement {500 300}

# Scan chains
# Chain 4d+c runs through chain c of partition d on core_clk, and chain 32 holds the reg_clk registers.
set scan_chains [dict create reg_clk {{scan_in[32] scan_out[32]}}]
for {set chain 0} {$chain < 32} {incr chain} {
    dict lappend scan_chains core_clk [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
source [file join [file dirname [info script]] ../common/scan_stitch.tcl]

# Scan output buffers
# buffer_ports passes over a port that a tie drives, and scan_out[32] is tied low in the RTL, so its chain's
# last flop met the port with no buffer between (sign-off's port_buffers, on the top of the mended RTL; on
# the trial before it, a long-wire repair buffer happened to sit there). A scan output whose driver is not
# a buffer gets one at its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match scan_out* [$bterm getName]]} continue
    set driver [net_driver [$bterm getNet]]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} continue
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _ stem
    set stem [string trimright $stem _]
    set port_net [odb::dbNet_create $block "${stem}_port"]
    set tail [$bterm getNet]
    $bterm disconnect
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${stem}_buffer"]
    lassign [port_location $bterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tail
    [$buffer findITerm Y] connect $port_net
    incr port_buffers
    puts "scan output [$bterm getName]: driven by [[$driver getInst] getName], [$buffer getName] added"
}
puts "scan output buffers added: $port_buffers"
estimate_parasitics -placement
free_scan_setup

# Electrical repair
# Repair leaves a net under case analysis alone, which would leave scan_en's 2,900 scan enables on one
# unbuffered net. The test controls are freed while their trees are built, and then held at their
# functional values again, as the SDC holds them, for timing repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Repair puts buffers along the key wires from the west end of the spine, a few over a partition more
# than the legalizer's default 100 rows from the spine (DPL-0036); such a buffer may go that far.
detailed_placement -max_displacement {500 300}
estimate_parasitics -placement

# Timing repair
# Both corners are loaded, so setup is repaired against the slow corner and hold against the fast one.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement -max_displacement {500 300}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew input_pins} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
global_connect
write_db $::env(RESULTS_DIR)/5_place.odb
