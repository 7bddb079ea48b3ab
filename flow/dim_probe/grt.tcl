source [file join [file dirname [info script]] ../common/open.tcl]
source [file join [file dirname [info script]] ../common/clock_spread.tcl]
source [file join [file dirname [info script]] ../common/clock_leaf_split.tcl]
set ::clock_tree_built 1
open_stage 6_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Clock nets without the tree's rule
# The tree's double spacing costs the band tracks that it does not have, and the router would take it off
# net by net, restarting its iterations each time.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Global route
# The tree was built for M4 and M5, whose resistance its wire estimate assumed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Resistance-aware layer assignment takes long nets to M4 and M5. On the tree of 1b40c66 it took the worst
# slack before repair from -113.4 to -89.0 ps, TNS from -3,406 to -270 ps, the worst clock-pin slew from
# 117.4 to 77.6 ps (40 pins over 60 ps against 75), and M2 and M3 demand down by 3%, with no overflow.
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/7_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_spread core_clk
report_clock_pin_slew 60
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on routed wires
# The first route needed its extra iterations to clear overflow, and the repair's changes then left a few
# gcells over capacity, which stops an incremental route (GRT-0232). Congestion is allowed in the
# incremental route, and the final report below shows what overflow is left for the detailed router.
global_route -start_incremental -allow_congestion -resistance_aware
# Clock leaves
# The gated leaves of the port registers (source_tag, source_bit) route on the signal layers and read
# 65 to 72 ps at TT at sign-off (limit 60; ac40627), 17 pins; their drivers are copied on these wires.
split_slow_clock_leaves $::env(GRT_CLOCK_SLEW_TARGET) $::env(CLOCK_LEAF_SPLIT)
# Slew and capacitance are repaired with a margin: at sign-off 77 pins of ac40627 were over the slew
# limit at SS on wires that this estimate read just under it.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
# Setup is repaired with a margin: the routed and extracted partition read 49 ps worse than this estimate
# (04c437e: +0.5 ps here, -48.5 ps at sign-off, most of it on high-fanout nets that detailed routing lengthened).
repair_timing -setup -setup_margin $::env(GRT_SETUP_SLACK_MARGIN) -repair_tns 100
# Hold gets more margin than in placement: ac40627 ended at +13.4 ps here and +0.6 ps at FF at
# sign-off, and hold inside the partition reads 4 to 6 ps worse in flat timing at the top.
repair_timing -hold -hold_margin $::env(GRT_HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/7_congestion_repaired.rpt
estimate_parasitics -global_routing

# Second round
# Rerouting the repaired nets moved the estimate: repair ended at +25.4 ps and the rerouted database read
# -34.3 ps (TNS -218 ps, 1b40c66's tree). A second round on the rerouted wires ended at +25.6 ps, hold
# +13.4 ps, TNS 0.
report_worst_slack -max
report_tns
global_route -start_incremental -allow_congestion -resistance_aware
# The second round repairs slew too: without it the rerouted nets left 77 slew pins at sign-off (ac40627).
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(GRT_SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(GRT_HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware
estimate_parasitics -global_routing

# Reports
set reports $::env(REPORTS_DIR)
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full -fields {fanout} -digits 1 \
        > $reports/7_grt_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $reports/7_grt_hold_$corner.txt
}
report_clock_spread core_clk
report_clock_pin_slew 60
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/7_grt.odb
