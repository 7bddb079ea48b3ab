source $::env(SCRIPTS_DIR)/util.tcl

proc read_constraints {} {
    # Turn the timer's warnings into errors while the SDC is read, so that a name that matches nothing stops the run.
    rename ::sta::sta_warn ::sta::sta_warn_as_warning
    proc ::sta::sta_warn {id message} { utl::error STA $id $message }
    set failed [catch {read_sdc $::env(SDC_FILE)} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_as_warning ::sta::sta_warn
    if {$failed} {
        error "$::env(SDC_FILE): $message"
    }
}

proc open_stage {database} {
    source $::env(PLATFORM_TCL)
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $library
        }
    }
    read_db $::env(RESULTS_DIR)/$database
    read_constraints
    source $::env(SET_RC_TCL)
}
