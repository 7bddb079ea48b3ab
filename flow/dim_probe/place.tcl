source [file join [file dirname [info script]] ../common/open.tcl]
open_stage 5_1_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
# scan_en is free here, as in global placement, so that its tree is repaired
unset_case_analysis [get_ports scan_en]

# Channel blockages
# They steer global placement only. The detailed placer reads every blockage as hard, whatever its
# density, and fails on the cells in the channels, so they go before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
estimate_parasitics -placement

# Electrical and timing repair at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legal placement
detailed_placement
improve_placement
optimize_mirroring

# Scan chains
set scan_chains [dict create core_clk [lmap chain {0 1 2 3} {list "scan_in\[$chain\]" "scan_out\[$chain\]"}]]
source [file join [file dirname [info script]] ../common/scan_stitch.tcl]

check_placement -verbose
estimate_parasitics -placement

# Reports
set reports $::env(REPORTS_DIR)
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full -fields {fanout} -digits 1 \
        > $reports/5_place_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $reports/5_place_hold_$corner.txt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/5_place.odb

# Picture
write_def $::env(RESULTS_DIR)/5_place.def
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] ../common/picture.py] \
    $::env(RESULTS_DIR)/5_place.def $::env(RESULTS_DIR)/5_place.png \
    --lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
