source [file join [file dirname [info script]] ../common/open.tcl]
source [file join [file dirname [info script]] ../common/extract.tcl]
source [file join [file dirname [info script]] ../common/clock_spread.tcl]
set ::clock_tree_built 1
open_stage $::env(FINAL_FROM)
set results $::env(RESULTS_DIR)

# Filler cells
# The platform appends its decap cells to FILL_CELLS, and decaps placed after routing can break spacing
# to the wires, so only the plain fillers are taken.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
global_connect
check_placement -verbose

# Final database
# Written ahead of extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def

# Layout
# The .lyt finds its LEFs relative to the DEF's folder, so the GDS is streamed from there.
exec $::env(KLAYOUT_CMD) -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$results/final.def \
    -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd out_file=$results/final.gds \
    -rd tech_file=$::env(OBJECTS_DIR)/klayout.lyt -rd layer_map= -r $::env(UTILS_DIR)/def2stream.py >@ stdout
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] ../common/picture.py] \
    $results/final.def $results/final.png --lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) >@ stdout

# Extracted timing at each corner
extract_for_timing $results/final.spef
set reports $::env(REPORTS_DIR)
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full -fields {fanout} -digits 1 \
        > $reports/final_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold_$corner.txt
}
report_clock_spread core_clk
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
