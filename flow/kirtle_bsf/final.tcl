source [file join [file dirname [info script]] ../common/open.tcl]
source [file join [file dirname [info script]] ../common/extract.tcl]
source [file join [file dirname [info script]] ../common/scan_timing.tcl]
set ::clock_tree_built 1
open_stage $::env(FINAL_FROM)

# Filler cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Final database
# Written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

# Extracted timing
# The parasitics are read back for each corner, as sign-off reads them.
extract_for_timing $::env(RESULTS_DIR)/final.spef
read_constraints_again
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
