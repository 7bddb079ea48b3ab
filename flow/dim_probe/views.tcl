source [file join [file dirname [info script]] ../common/open.tcl]
source [file join [file dirname [info script]] ../common/extract.tcl]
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

# Input pins carry the cells' slew limit
# write_timing_model gives the view's pins no max_transition, so the top's repair saw no limit at them:
# the top routed from the far-load tree stage drove 279 partition inputs over 320 ps at SS, up to 695 ps
# (u_dim6/req_keys[44], read in its swap round), and every such pin meets an input buffer inside whose
# library limit is 320 ps (the kit's default_max_transition at every corner). Each input pin of the view
# gets that limit, so the top's repair buffers those nets and the top's sign-off checks the pins.
set input_slew_limit 320
set file [open $views/dim_probe_$corner.lib]
set liberty [read $file]
close $file
set inputs [regsub -all {\n( *)direction : input;} $liberty "\n\\1direction : input;\n\\1max_transition : $input_slew_limit;" liberty]
if {$inputs == 0} {
    error "views: no input pin found in $views/dim_probe_$corner.lib"
}
set file [open $views/dim_probe_$corner.lib w]
puts -nonewline $file $liberty
close $file
puts "views: max_transition $input_slew_limit ps on $inputs input pins and buses of dim_probe_$corner"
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
