source [file join [file dirname [info script]] ../common/open.tcl]
source [file join [file dirname [info script]] ../common/extract.tcl]
source [file join [file dirname [info script]] ../common/liberty_input_limit.tcl]
# One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
# The SDC then leaves out the port driver, which write_timing_model would count into every arc.
set ::timing_model 1
set database $::env(VIEWS_DB)
set routed [expr {$database eq "final.odb"}]
set ::clock_tree_built [expr {$database ne "5_place.odb"}]
open_stage $database
set views $::env(RESULTS_DIR)/views
file mkdir $views

# Parasitics
if {$routed} {
    extract_for_timing $::env(OBJECTS_DIR)/views_$::env(CORNERS).spef
} else {
    estimate_parasitics -placement
}

set corner $::env(CORNERS)
write_timing_model -library_name dim_probe_$corner $views/dim_probe_$corner.lib

# Input pins carry the cells' slew limit (liberty_input_limit.tcl)
add_input_max_transition $views/dim_probe_$corner.lib 320
report_worst_slack -max
report_worst_slack -min

# Abstract, netlist and parasitics, once
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/dim_probe.lef
    write_verilog $views/dim_probe.v
    if {$routed} {
        write_spef $views/dim_probe.spef
    }
}
