# Clock arrival at the registers against their mean, in ps at each loaded corner. Port registers are those that a
# data port reaches in one stage; the test controls and the scan ports are left out.
proc clock_spread {clock} {
    set data_inputs [lmap port [all_inputs -no_clocks] {
        expr {[regexp {^(scan_|test_mode)} [get_full_name $port]] ? [continue] : $port}
    }]
    set data_outputs [lmap port [all_outputs] {
        expr {[string match scan_* [get_full_name $port]] ? [continue] : $port}
    }]
    set port_registers {}
    foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
            [get_fanin -to $data_outputs -startpoints_only -only_cells]] {
        dict set port_registers [get_full_name $cell] 1
    }

    set all_times {}
    set port_times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        set port [dict exists $port_registers [get_full_name [$pin instance]]]
        dict for {corner time} $corners {
            dict lappend all_times $corner [expr {$time * 1e12}]
            if {$port} {
                dict lappend port_times $corner [expr {$time * 1e12}]
            }
        }
    }
    set spread {}
    dict for {corner all} $all_times {
        set port [dict get $port_times $corner]
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        dict set spread $corner [dict create registers [llength $all] mean $mean \
            min [expr {[tcl::mathfunc::min {*}$all] - $mean}] max [expr {[tcl::mathfunc::max {*}$all] - $mean}] \
            port_registers [llength $port] port_offset [expr {[tcl::mathop::+ {*}$port] / [llength $port] - $mean}] \
            port_min [expr {[tcl::mathfunc::min {*}$port] - $mean}] port_max [expr {[tcl::mathfunc::max {*}$port] - $mean}]]
    }
    return $spread
}

proc report_clock_spread {clock} {
    dict for {corner figures} [clock_spread $clock] {
        dict with figures {
            puts [format "%s %s: %d registers at %.1f (%+.1f to %+.1f), %d port registers at %+.1f (%+.1f to %+.1f)" \
                $clock $corner $registers $mean $min $max $port_registers $port_offset $port_min $port_max]
        }
    }
}

# Slew at the register clock pins, the worst over the loaded corners, in ps: the count over a limit and the
# worst few with their nets. Sign-off judges the typical corner; the flow loads the slow and fast ones, so the
# figure here is the slow corner's and reads above sign-off's.
proc report_clock_pin_slew {limit {count 5}} {
    set slews {}
    foreach pin [all_registers -clock_pins] {
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set over 0
    foreach entry $slews {
        if {[lindex $entry 0] > $limit} {
            incr over
        }
    }
    puts [format "clock-pin slew: worst %.1f ps, %d of %d pins over %s ps" [lindex $slews 0 0] $over [llength $slews] $limit]
    foreach entry [lrange $slews 0 [expr {$count - 1}]] {
        puts [format "  %6.1f %s (%s)" {*}$entry]
    }
}
