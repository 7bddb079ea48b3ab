source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] extract.tcl]
open_stage final.odb
extract_for_timing $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).spef
