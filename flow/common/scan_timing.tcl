# Scan paths in the flow's functional timing
# The flow times the functional mode, in which the SDC holds scan_en at 0. A scan flop then captures D, so a
# path into its SI pin carries no data at the functional period. The same holds for a partition's scan_in
# pins, each of which reaches only the SI pin of its chain's first flop, and for a lockup latch, whose only
# load is the scan input of the next element of its chain. Those paths carry data only in shift, at the shift
# period, and sign-off times them there, in its shift mode. Timed at 889 ps in the flow, they were the worst
# endpoints at global route (-169.8 ps from scan_in[2] to u_output.entry_row_id[217]/SI, 275480e), so repair
# spent itself on them. Their setup check is therefore dropped in the flow only; their hold check stays,
# since hold does not depend on the period and the flow's hold repair is what keeps shift hold.
proc free_scan_setup {} {
    set pins {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {[string match SDF* $master]} {
            set wanted {SI}
        } elseif {[string match DLL* $master] && [string match scan_lockup_* [get_full_name $cell]]} {
            set wanted {D}
        } elseif {[string match dim_probe $master]} {
            set wanted {scan_in*}
        } else {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            set name [get_name [$pin port]]
            foreach pattern $wanted {
                if {[string match $pattern $name]} {
                    lappend pins $pin
                }
            }
        }
    }
    if {![llength $pins]} {
        error "free_scan_setup: no scan inputs found"
    }
    set_false_path -setup -to $pins
    puts "scan inputs without a functional setup check: [llength $pins]"
}

# Port budgets and the SDC's mean-arrival references are taken from the arrivals when the SDC is read, so
# the SDC is read again once the parasitics of a stage are in; read before them, the references were
# registers up to 110 ps from the mean clock arrival at global route (275480e).
proc read_constraints_again {} {
    read_constraints
    free_scan_setup
}
