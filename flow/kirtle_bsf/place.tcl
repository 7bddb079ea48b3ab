source [file join [file dirname [info script]] ../common/open.tcl]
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

# Global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven \
    -pad_left $::env(CELL_PAD_IN_SITES) -pad_right $::env(CELL_PAD_IN_SITES)
estimate_parasitics -placement
report_worst_slack -max
report_tns
detailed_placement

# Scan chains
# Chain 4d+c runs through chain c of partition d on core_clk, and chain 32 holds the reg_clk registers.
set scan_chains [dict create reg_clk {{scan_in[32] scan_out[32]}}]
for {set chain 0} {$chain < 32} {incr chain} {
    dict lappend scan_chains core_clk [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
source [file join [file dirname [info script]] ../common/scan_stitch.tcl]
estimate_parasitics -placement

# Electrical repair
# Repair leaves a net under case analysis alone, which would leave scan_en's 2,900 scan enables on one
# unbuffered net. The test controls are freed while their trees are built, and then held at their
# functional values again, as the SDC holds them, for timing repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement

# Timing repair
# Both corners are loaded, so setup is repaired against the slow corner and hold against the fast one.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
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
