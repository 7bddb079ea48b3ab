# Extracted parasitics for the timer
# extract_parasitics alone leaves the timer on its own estimate, so the result goes through a SPEF file
# and is read back for every loaded corner. ASAP7 has one set of extraction rules for all corners.
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
