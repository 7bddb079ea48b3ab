source [file join [file dirname [info script]] ../common/open.tcl]
source [file join [file dirname [info script]] ../common/clock_spread.tcl]
source [file join [file dirname [info script]] ../common/clock_pad.tcl]
source [file join [file dirname [info script]] ../common/scan_timing.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] port_paths.tcl]
set ::clock_tree_built 1
open_stage 6_cts.odb
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
# Routed as the global-route stage routes, with resistance-aware layer assignment.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -resistance_aware
estimate_parasitics -global_routing
report_clock_spread core_clk
foreach corner $::env(CORNERS) {
    clock_offset $corner
}

# Register tree against the partitions on routed wires
# The tree stage balances the top's registers against the partitions' on placement estimates. Routed, the
# top's registers came out 40.8 ps after the partitions' at SS (275480e), so the balance is set again here
# on the global-route estimate. This runs in a session of its own: with the new buffers made in the session
# of the global-route stage, that stage's repair stopped with inconsistent parasitics (EST-0104).
# Padding the register tree's leaves again on routed wires was tried as well (two passes, 133 delay
# buffers, 275480e): the port registers went from -11.8 to +64.4 ps about the mean to -19.0 to +56.6 ps,
# and the load input from -64.5 to -77.4 ps, so it is not done.
balance_register_tree $::env(CTS_PAD_STEP) $::env(CTS_PAD_BUF) $::env(CTS_DELAY_BUF) $::env(CTS_BALANCE_TOLERANCE)
detailed_placement -max_displacement {500 300}
global_route -congestion_iterations 100 -resistance_aware
estimate_parasitics -global_routing
read_constraints_again
foreach corner $::env(CORNERS) {
    clock_offset $corner
}
report_clock_spread core_clk
report_worst_slack -max
report_worst_slack -min
report_tns

# Clock leaves over the slew limit
# Sign-off read clock-pin slew of 104.8 ps at TT on u_output.write_index and 16 pins over 60 ps in all
# (b604fcb): leaves of 14 to 21 loads spread over the spine (u_output's index registers, the lockup
# latches), and the column taps, each of which drives the clock pins of two partitions. Splitting those
# leaves by copies of their drivers here (clock_leaf_split.tcl; 6 leaves and 4 taps, 21 copies) was tried
# and not kept. On these routes it took the pins over 60 ps from 82 to 12 (worst 143.8 to 102.9 ps),
# but the copies hang far out on their parents' nets, so the port registers went from +23.6 to +100.7 ps
# about the mean at SS and hold fell from -22.0 to -86.7 ps. The leaves need clustering by place in the
# tree stage instead, where the balance still follows.

# Scan-input hold, with its wider margin (port_paths.tcl)
pad_scan_input_hold $::env(SCAN_INPUT_HOLD_MARGIN) $::env(SCAN_INPUT_HOLD_BUF) $::env(SCAN_INPUT_HOLD_STEP)
detailed_placement -max_displacement {500 300}
global_route -congestion_iterations 100 -resistance_aware
estimate_parasitics -global_routing
read_constraints_again
report_clock_pin_slew 60
report_clock_spread core_clk
report_worst_slack -max
report_worst_slack -min

# The global-route stage routes again from this placement.
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/6_5_clock.odb
