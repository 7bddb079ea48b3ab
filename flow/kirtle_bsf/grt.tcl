source [file join [file dirname [info script]] ../common/open.tcl]
source [file join [file dirname [info script]] ../common/clock_spread.tcl]
source [file join [file dirname [info script]] ../common/scan_timing.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] port_paths.tcl]
set ::clock_tree_built 1
open_stage 6_5_clock.odb
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set_dont_use $::env(DONT_USE_CELLS)
# The tree was built against M5's resistance (set_wire_rc -clock), so its nets stay on M4 to M7, whose
# resistance is at most M5's; M3 and M2 have 1.9 and 2.4 times it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# Global route
# The spine and channels hold every cell, so M2 and M3 carry most local wiring there; over the partitions
# only M6 and M7 are free, which the partitions' own obstructions already take care of.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Resistance-aware layer assignment puts long nets on the low-resistance upper layers. On the tree of
# 275480e it took the worst slack before repair from -109.8 to -39.3 ps and TNS from -7,078 to -98 ps.
global_route -congestion_iterations 100 -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints_again
report_clock_spread core_clk
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on routed wires
global_route -start_incremental
# Buffer removal is left out: on the global routes it took out 131 buffers of long port wires, after which
# a key input's wire ran 300 um unbuffered (657 ps of slew) and the worst slack fell from -162 to -306 ps.
# Slew is repaired with a wide margin: long spine nets read 1.6 times this estimate at sign-off
# (place9393/Y, a BUFx2 on 231 um of the key bus to u_dim1, next to its neighbours on M6: 273 ps here,
# 440 ps at SS, b604fcb), and 37 pins broke the 320 ps limit.
# Repair leaves a net under case analysis alone, and the tree stage moves and copies loads of the test
# controls (the storage gate's copies), so scan_en and test_mode are freed for the first slew repair, as at
# placement. Held throughout, the scan enables read up to 607 ps of slew here.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -max_iterations $::env(REPAIR_ITERATIONS) -skip_buffer_removal
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin 10
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement -max_displacement {500 300}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
read_constraints_again
report_worst_slack -max
report_worst_slack -min
report_tns

# Second round, on the rerouted wires and the references read again
# Hold buffers that the routed clock no longer needs come off the setup misses (port_paths.tcl), and
# slew, setup and hold are repaired once more.
global_route -start_incremental
remove_surplus_hold_buffers $::env(HOLD_SLACK_MARGIN)
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -max_iterations $::env(REPAIR_ITERATIONS) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement -max_displacement {500 300}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired2.rpt
estimate_parasitics -global_routing
read_constraints_again

# Reports
report_design_area
report_clock_skew
report_clock_spread core_clk
report_clock_spread reg_clk
foreach corner $::env(CORNERS) {
    clock_offset $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew input_pins} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
global_connect
write_db $::env(RESULTS_DIR)/7_grt.odb
