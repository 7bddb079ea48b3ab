source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/final.odb

set views $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
write_verilog -remove_cells [find_physical_only_masters] $views/$design.v

if {$::env(HANDOFF_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
