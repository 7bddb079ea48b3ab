source [file join [file dirname [info script]] open.tcl]
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(RESULTS_DIR)/final.odb

# Parasitics ahead of the constraints
# The port budgets take their reference register from the clock arrivals as the SDC is read, so the
# extracted wires go in first, as in sign-off.
set views $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $views/${design}_$corner.spef
}

set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp $views/${design}_$::env(SIGNOFF_MODE).sdc
