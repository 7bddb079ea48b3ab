source [file join [file dirname [info script]] ../common/open.tcl]
source [file join [file dirname [info script]] ../common/clock_spread.tcl]
open_stage 5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]

# Clock gates by their loads
# A bank's gate drives only its macro's clock pin, which gets no tree buffer, so the gate stands beside the pin
# at four times the drive. The root gate goes to the clock pin,
# at the foot of the second channel beside the port registers.
set bank_gate [[ord::get_db] findMaster $::env(BANK_GATE_CELL)]
set halo [expr {round($::env(MACRO_PIN_HALO) * $dbu)}]
set clock_net [[$block findBTerm core_clk] getNet]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] eq $clock_net} {
        lassign [[$block findBTerm core_clk] getFirstPinLocation] -> pin_x pin_y
        $inst setLocation $pin_x [[$block getCoreArea] yMin]
        continue
    }
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![[[$load getInst] getMaster] isBlock]} continue
        set macro [[$load getInst] getBBox]
        lassign [$load getAvgXY] -> pin_x pin_y
        $inst swapMaster $bank_gate
        if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
            set x [expr {[$macro xMin] - $halo - [$bank_gate getWidth]}]
        } else {
            set x [expr {[$macro xMax] + $halo}]
        }
        $inst setLocation $x [expr {$pin_y - [$bank_gate getHeight] / 2}]
    }
}
detailed_placement

# Clock tree
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M4 and M5, at about 20.
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
    -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_spread core_clk

# Port register branch
# The tree builder balances the free branch against the latest gated registers, which puts the port registers
# well after the mean of all registers. Its chain of single buffers is shortened to bring them just ahead of it.
set chain {}
set register [sta::sta_to_db_inst [lindex [get_fanout -from [get_ports req_valid] -endpoints_only -only_cells] 0]]
set net [[$register findITerm CLK] getNet]
while {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {[$driver getNet] eq "NULL"} break
    set buffer [$driver getInst]
    if {[llength [$net getITerms]] == 2} {
        lappend chain $buffer
    }
    set net [[$buffer findITerm A] getNet]
}
proc port_offsets {} {
    dict map {corner figures} [clock_spread core_clk] {dict get $figures port_offset}
}
proc remove_buffer {buffer} {
    remove_buffers [$buffer getName]
}
# One buffer is taken out to measure its share at each corner, since the corners scale the branches differently;
# then as many as bring the worst corner closest to PORT_CLOCK_LEAD ahead of the mean.
set before [port_offsets]
remove_buffer [lindex $chain 0]
set after [port_offsets]
set best_count 1
set best_cost inf
for {set count 1} {$count <= [llength $chain]} {incr count} {
    set cost [tcl::mathfunc::max {*}[lmap {corner offset} $after {
        set step [expr {[dict get $before $corner] - $offset}]
        expr {abs($offset - ($count - 1) * $step + $::env(PORT_CLOCK_LEAD))}
    }]]
    if {$cost < $best_cost} {
        set best_count $count
        set best_cost $cost
    }
}
foreach buffer [lrange $chain 1 [expr {$best_count - 1}]] {
    remove_buffer $buffer
}
puts "port register branch: $best_count buffers removed"
report_clock_spread core_clk

# Port budgets from the tree
# scan_en stays free for its buffer tree. Sign-off holds it constant in each mode, so its paths are not timed here.
read_constraints
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Timing repair at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set reports $::env(REPORTS_DIR)
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full -fields {fanout} -digits 1 \
        > $reports/6_cts_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $reports/6_cts_hold_$corner.txt
}
report_clock_spread core_clk
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/6_cts.odb
