source [file join [file dirname [info script]] ../common/open.tcl]
set ::clock_tree_built 1
open_stage 7_grt.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# Detailed route
detailed_route -output_drc $::env(REPORTS_DIR)/8_route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
write_db $::env(RESULTS_DIR)/8_route.odb
