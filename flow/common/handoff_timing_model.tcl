source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] liberty_input_limit.tcl]
set views $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)

# The SDC's port driver is dropped, because write_timing_model would count it into every arc.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
open_stage final.odb
read_spef -corner $corner $views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
# The chip must drive each input within the cells' limit, as the top drives the partitions.
add_input_max_transition $views/${design}_$corner.lib 320
report_worst_slack -max
report_worst_slack -min
