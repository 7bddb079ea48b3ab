source [file join [file dirname [info script]] open.tcl]
set views $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)

# The SDC's port driver is dropped, because write_timing_model would count it into every arc.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
open_stage final.odb
read_spef -corner $corner $views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
report_worst_slack -max
report_worst_slack -min
