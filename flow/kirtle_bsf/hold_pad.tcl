# Hold padding in bulk
# repair_timing -hold updates the timing of the whole top for each endpoint it repairs, and on 1,448
# endpoints it had not ended its first pass after 1 h 43 min. Here one timing report gives every hold
# miss, and each endpoint gets delay buffers in front of it, one for every step ps missing, as long as its
# setup slack keeps setup_reserve ps per buffer. The cells are made in odb (insert_buffer crashed at the
# top, see port_paths.tcl), so no repair runs after this in the same session; the caller legalizes them.
# With to_pins, only the endpoints among those pins are padded; prefix names the new cells and nets, and
# must differ between calls in one session.
proc pad_hold_endpoints {margin buffer_cell step setup_reserve {to_pins {}} {prefix hold_pad}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set ends {}
    set search [list -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $to_pins] > 0} {
        lappend search -to $to_pins
    }
    foreach path_end [find_timing_paths {*}$search] {
        lappend ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }
    # A pin's setup slack is read only once every path end has been read: the first such query let go
    # of the path ends, and the next read of one stopped the session (signal 11).
    set ends [lmap end $ends {linsert $end end [get_property [get_pins [lindex $end 0]] slack_max]}]
    # Every slack is read before the first edit: after an edit in odb each timing query searched the
    # arrivals of the whole top again (a stack sample showed Search::findArrivals1 under pinSlack).
    set padded 0
    set buffers 0
    set short 0
    foreach end $ends {
        lassign $end pin_name slack setup
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set count [expr {int(ceil(($margin - $slack) / $step))}]
        # An endpoint without a setup check reports a huge slack.
        set room [expr {$setup / $setup_reserve}]
        if {$room < $count} {
            set room [expr {int(floor($room))}]
            incr short
            set count [expr {max(0, $room)}]
        }
        if {$count == 0} continue
        lassign [$iterm getAvgXY] -> x y
        for {set i 0} {$i < $count} {incr i} {
            set name ${prefix}_$buffers
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            set from [$iterm getNet]
            $iterm disconnect
            [$buffer findITerm A] connect $from
            [$buffer findITerm Y] connect $net
            $iterm connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr buffers
        }
        incr padded
    }
    puts "hold padding ($prefix): [llength $ends] endpoints under $margin ps, $padded padded with $buffers buffers, $short short of setup room"
    return $buffers
}
