source [file join [file dirname [info script]] ../common/open.tcl]
source [file join [file dirname [info script]] ../common/extract.tcl]
set ::clock_tree_built 1
open_stage 8_route.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# Extracted timing
extract_for_timing $::env(RESULTS_DIR)/8_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Global route kept
# Every wire that the round does not touch stays: the routed database's guides are loaded for an
# incremental global route, and only the nets whose pins change lose their wires.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Port nets stay as routed
# Rounds that rerouted port nets stopped the router on a broken port net (checkConnectivity on ld_data[20]
# in the partition, on key_data[113] at the top). Repair may not buffer the nets on the pins, and a cell
# on them that it resized takes its old master back before legalization (set dont_touch, such cells stop
# repair_design with ODB-0370 when it buffers their other pins).
set port_nets {}
set port_cells {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend port_nets [$net getName]
    foreach iterm [$net getITerms] {
        lappend port_cells [[$iterm getInst] getName]
    }
}
set_dont_touch [get_nets $port_nets]
set port_cells [lsort -unique $port_cells]

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on extracted wires
# A run of this round (9bd126b) repaired setup to 0 and hold to -0.7 ps, but its router then reported
# 496,720 markers in its first pass, so the final stage takes the detailed route (FINAL_FROM) for now.
# Buffer removal stays off, as at global route. Hold is repaired to ECO_HOLD_MARGIN, below the earlier
# stages' margin, since the extracted wires give sign-off's figures.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -max_iterations $::env(REPAIR_ITERATIONS) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
unset_dont_touch [get_nets $port_nets]
set restored 0
foreach name $port_cells {
    set inst [$block findInst $name]
    set master [lindex [dict get $before $name] 1]
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
}
puts "eco: $restored cells on port nets restored to their size"

# Only new and resized cells move
set locked {}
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

# Changed nets lose their wires
# A net is changed if it is new, or if one of its cells is new, resized or moved.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set changed [$net getName] $net
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/9_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/9_eco_drc.rpt -droute_end_iter $::env(ECO_DROUTE_END_ITER) -verbose 1
global_connect
write_db $::env(RESULTS_DIR)/9_eco.odb

# Timing after the round
extract_for_timing $::env(RESULTS_DIR)/9_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
