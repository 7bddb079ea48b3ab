source [file join [file dirname [info script]] ../common/open.tcl]
source [file join [file dirname [info script]] ../common/extract.tcl]
source [file join [file dirname [info script]] ../common/clock_spread.tcl]
set ::clock_tree_built 1
open_stage 8_route.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# Extracted timing
extract_for_timing $::env(RESULTS_DIR)/8_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Clock leaves over the slew limit
# Sign-off holds clock pins to 60 ps of slew. On a few leaves the routed wire alone gives 110 ps at every
# corner, so each such leaf's driver is copied, and every copy drives a run of CLOCK_LEAF_SPLIT loads in
# order of x from their centre.
set slow_leaves {}
foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
    if {$slew > $::env(CLOCK_SLEW_TARGET)} {
        set iterm [sta::sta_to_db_pin $pin]
        dict set slow_leaves [[$iterm getNet] getName] [$iterm getNet]
    }
}
set copies 0
dict for {name net} $slow_leaves {
    set driver [[$net getFirstOutput] getInst]
    set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set loads [lsort -integer -index 0 [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [continue] : [list [lindex [$iterm getAvgXY] 1] $iterm]}
    }]]
    set groups [expr {int(ceil(double([llength $loads]) / $::env(CLOCK_LEAF_SPLIT)))}]
    for {set group 1} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
        set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split$group]
        set copy_net [odb::dbNet_create $block [$net getName]_split$group]
        $copy_net setSigType CLOCK
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        [$copy findITerm Y] connect $copy_net
        set x 0
        set y 0
        foreach member $members {
            set iterm [lindex $member 1]
            lassign [$iterm getAvgXY] -> pin_x pin_y
            incr x $pin_x
            incr y $pin_y
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "clock leaves over [set ::env(CLOCK_SLEW_TARGET)] ps: [dict size $slow_leaves], driver copies: $copies"

# Repair on extracted wires
# The routed wires are shorter than the global route's, so hold at the fast corner lost what the repair at
# global route had given it.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Only new and resized cells move
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 1] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# New routes
# Destroying only the wires of the changed nets left the router with a broken port net (checkConnectivity
# on ld_data[20]) in its first pass, so every signal wire goes and the whole block is routed again from a
# fresh global route.
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $added cells added"
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -congestion_report_file $::env(REPORTS_DIR)/9_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/9_eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
global_connect
write_db $::env(RESULTS_DIR)/9_eco.odb

# Timing after the repair
extract_for_timing $::env(RESULTS_DIR)/9_eco.spef
report_clock_spread core_clk
report_worst_slack -max
report_worst_slack -min
report_tns
