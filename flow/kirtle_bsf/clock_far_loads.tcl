# Far loads of clock leaves
# On the routed top of da8e02c the slowest clock pins each sat far from their own leaf: the leaf buffer
# clkbuf_leaf_39 (x 575 um) drove four output-stage registers beside it and u_registers.replays[190]
# at x 419 um (149 ps of slew at SS after its driver went SLVT, 140 ps at TT in sign-off against 60),
# and clkbuf_leaf_88 (x 90 um) drove four scan lockups beside it and u_key_skid.spill_keys[93] at x 232.
# A copy of the driver (clock_leaf_split.tcl) would hang a further long wire on the branch above; here
# the far clock pin moves to the nearest leaf buffer of the same tree instead, whose wire then grows by
# a short stub. Its clock arrival changes by the difference between the two leaves, which the round's
# hold and setup repair then see.
# A pin moves only when the new leaf buffer is nearer than far_share of the old distance. Returns the
# number of pins moved. The caller reroutes the changed nets (their pins change).
proc move_far_clock_loads {pins far_share} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_leaf_\d+_(\S+)$} [$inst getName] -> tree]
                && [string match BUF* [[$inst getMaster] getName]]} {
            dict lappend leaves $tree $inst
        }
    }
    set moved 0
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {^clkbuf_leaf_\d+_(\S+)$} [$driver getName] -> tree] || ![dict exists $leaves $tree]} continue
        lassign [$iterm getAvgXY] -> x y
        lassign [[$net getFirstOutput] getAvgXY] -> driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set best ""
        set best_distance $distance
        foreach leaf [dict get $leaves $tree] {
            if {$leaf eq $driver} continue
            set output [$leaf findITerm Y]
            if {[$output getNet] eq "NULL"} continue
            lassign [$output getAvgXY] -> leaf_x leaf_y
            set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$leaf_distance < $best_distance} {
                set best $leaf
                set best_distance $leaf_distance
            }
        }
        if {$best eq "" || $best_distance > $far_share * $distance} continue
        set units [$block getDbUnitsPerMicron]
        puts [format "clock far load: %s from %s (%.1f um) to %s (%.1f um)" [get_full_name $pin] \
            [$driver getName] [expr {double($distance) / $units}] [$best getName] [expr {double($best_distance) / $units}]]
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        incr moved
    }
    puts "clock far loads: [llength $pins] slow clock pins, $moved moved"
    return $moved
}
