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

# Leaf buffers at their registers
# The tree builder leaves each leaf buffer at a branch point of its H-tree. Under the clock gates the register
# groups are irregular, and that point lay up to 30 um from the registers that the buffer drives. The leaf nets
# route on the signal layers (the clock layer range binds only the levels above), so that distance ran on M2
# and M3, and the registers at its end read 80 to 117 ps of slew at TT. Each leaf buffer goes to the median of
# its registers, with the tree's dummy loads beside it, so that the long wire runs ahead of the buffer, where
# it drives a single pin.
proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}
set leaf_moves 0
set leaf_distance 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set buffer [$driver getInst]
    set xs {}
    set ys {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} {
            set leaf 0
            break
        }
        if {[string match clkload* [$inst getName]]} {
            lappend dummies $inst
            continue
        }
        lassign [$iterm getAvgXY] -> x y
        lappend xs $x
        lappend ys $y
    }
    if {!$leaf || [llength $xs] == 0} continue
    set box [$buffer getBBox]
    set dx [expr {[median $xs] - ([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {[median $ys] - ([$box yMin] + [$box yMax]) / 2}]
    if {abs($dx) + abs($dy) < 5 * $dbu} continue
    foreach inst [concat [list $buffer] $dummies] {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    }
    incr leaf_moves
    set leaf_distance [expr {$leaf_distance + double(abs($dx) + abs($dy)) / $dbu}]
}
detailed_placement
puts [format "leaf buffers moved to their registers: %d, %.0f um in all" $leaf_moves $leaf_distance]
estimate_parasitics -placement
report_clock_spread core_clk

# Scan order by clock arrival
# Placement stitched each chain as a serpentine through its strip, so neighbours on a chain often hang on
# branches up to 90 ps apart, and hold repair of the shift paths took 2,040 buffers here (04c437e). Each
# chain keeps its flops and its ports and is stitched again, nearest flop first from its scan input, with
# each step charged SCAN_ORDER_WEIGHT um for every ps by which the next flop's clock comes more than
# SCAN_ORDER_SLACK ps after the current one's. Grouping by leaf alone took 1,056 buffers but 60% more
# wire (the band then overflowed in global routing).
proc chain_flops {in_port} {
    set flops {}
    set net [$in_port getNet]
    while {1} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal]} {
                set next [$iterm getInst]
                break
            }
        }
        if {$next eq "NULL"} break
        lappend flops $next
        set net [[$next findITerm QN] getNet]
        if {[llength $flops] > 100000} {
            error "scan chain from [$in_port getName] does not end"
        }
    }
    return $flops
}
proc tail_load {out_port last_flop} {
    set load $out_port
    set net [$out_port getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "[$out_port getName] has no driver"
        }
        if {[$driver getInst] eq $last_flop} {
            return $load
        }
        set load [lindex [lmap iterm [[$driver getInst] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }] 0]
        if {[llength [[$driver getInst] getITerms]] > 4} {
            error "[$out_port getName] is not driven by its chain's last flop through buffers"
        }
        set net [$load getNet]
    }
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc reorder_chain {flops start arrivals} {
    set items {}
    foreach flop $flops {
        lassign [[$flop findITerm CLK] getAvgXY] -> x y
        lappend items [list $x $y $flop [dict get $arrivals $flop]]
    }
    set weight [expr {$::env(SCAN_ORDER_WEIGHT) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set order {}
    set here $start
    set here_arrival -inf
    while {[llength $items]} {
        set best_index 0
        set best inf
        set index 0
        foreach item $items {
            set late [expr {[lindex $item 3] - $here_arrival - $::env(SCAN_ORDER_SLACK)}]
            set cost [expr {[distance $item $here] + ($late > 0 ? $weight * $late : 0)}]
            if {$cost < $best} {
                set best $cost
                set best_index $index
            }
            incr index
        }
        set item [lindex $items $best_index]
        set items [lreplace $items $best_index $best_index]
        lappend order [lindex $item 2]
        set here [lrange $item 0 1]
        set here_arrival [lindex $item 3]
    }
    return $order
}
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        dict set arrivals [[sta::sta_to_db_pin $pin] getInst] $arrival
    }
}
set moved_links 0
foreach chain {0 1 2 3} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set flops [chain_flops $in_port]
    set tail [tail_load $out_port [lindex $flops end]]
    set pin_box [[lindex [$in_port getBPins] 0] getBBox]
    set order [reorder_chain $flops [list [$pin_box xCenter] [$pin_box yCenter]] $arrivals]
    if {[llength $order] != [llength $flops]} {
        error "scan chain $chain: [llength $flops] flops before the reorder and [llength $order] after"
    }
    set net [$in_port getNet]
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $net} {
            incr moved_links
            $si disconnect
            $si connect $net
        }
        set net [[$flop findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net
    set late_steps 0
    set length 0
    foreach flop [lrange $order 1 end] previous [lrange $order 0 end-1] {
        lassign [[$flop findITerm CLK] getAvgXY] -> x y
        lassign [[$previous findITerm CLK] getAvgXY] -> previous_x previous_y
        set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
        if {[dict get $arrivals $flop] - [dict get $arrivals $previous] > $::env(SCAN_ORDER_SLACK)} {
            incr late_steps
        }
    }
    puts [format "scan chain %d: %d flops, %.0f um between flops, %d steps to a clock over %s ps later" \
        $chain [llength $order] [expr {double($length) / $dbu}] $late_steps $::env(SCAN_ORDER_SLACK)]
}
puts "scan links changed by the reorder: $moved_links"
estimate_parasitics -placement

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
