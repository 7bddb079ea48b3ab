# Far loads of clock leaves
# On the routed top of da8e02c the slowest clock pins each sat far from their own leaf: the leaf buffer
# clkbuf_leaf_39 (x 575 um) drove four output-stage registers beside it and u_registers.replays[190]
# at x 419 um (149 ps of slew at SS after its driver went SLVT, 140 ps at TT in sign-off against 60),
# and clkbuf_leaf_88 (x 90 um) drove four scan lockups beside it and u_key_skid.spill_keys[93] at x 232.
# A copy of the driver (clock_leaf_split.tcl) would hang a further long wire on the branch above; here
# a far clock pin moves to the nearest leaf buffer of the same tree instead, whose wire then grows by
# a short stub. Its clock arrival changes by the difference between the two leaves, which the round's
# hold and setup repair then see.
# A register's clock pin moves when it stands more than far_um (Manhattan) from its leaf buffer and the
# nearest leaf buffer of the same tree is nearer than far_share of that distance. The choice is made by
# place alone, before the round reads any parasitics: a connection changed by odb once the resizer's
# estimates exist stopped repair_design with EST-0104 (inconsistent parasitics state). The changed nets
# lose their wires here, so that the round's extraction leaves them out and they keep a placement
# estimate until the router has routed them again. Returns the number of pins moved.
proc move_far_clock_loads {far_um far_share} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_leaf_\d+_(\S+)$} [$inst getName] -> tree]
                && [string match BUF* [[$inst getMaster] getName]]} {
            dict lappend leaves $tree $inst
        }
    }
    set moved 0
    set changed {}
    dict for {tree drivers} $leaves {
        foreach driver $drivers {
            set output [$driver findITerm Y]
            set net [$output getNet]
            if {$net eq "NULL"} continue
            lassign [$output getAvgXY] -> driver_x driver_y
            foreach iterm [$net getITerms] {
                # Clock pins of flops, latches and clock gates; the tree's dummy loads stay.
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] ne "CLK"
                        || ![regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
                lassign [$iterm getAvgXY] -> x y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                if {$distance <= $far_um * $units} continue
                set best ""
                set best_distance $distance
                foreach leaf $drivers {
                    if {$leaf eq $driver} continue
                    set leaf_output [$leaf findITerm Y]
                    if {[$leaf_output getNet] eq "NULL"} continue
                    lassign [$leaf_output getAvgXY] -> leaf_x leaf_y
                    set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
                    if {$leaf_distance < $best_distance} {
                        set best $leaf
                        set best_distance $leaf_distance
                    }
                }
                if {$best eq "" || $best_distance > $far_share * $distance} continue
                set new_net [[$best findITerm Y] getNet]
                puts [format "clock far load: %s/%s from %s (%.1f um) to %s (%.1f um)" [$inst getName] \
                    [[$iterm getMTerm] getName] [$driver getName] [expr {double($distance) / $units}] \
                    [$best getName] [expr {double($best_distance) / $units}]]
                lappend changed $net $new_net
                $iterm disconnect
                $iterm connect $new_net
                incr moved
            }
        }
    }
    foreach net [lsort -unique $changed] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "clock far loads: $moved pins moved, [llength [lsort -unique $changed]] leaf nets lose their wires"
    return $moved
}

# Far loads left after the move: a leaf of their own
# Where no leaf buffer stands near a far clock pin (the scan lockups beside the partitions' scan pins,
# 154 um from their leaf buffer after the move in the tree stage of the routed top of da8e02c's flow),
# the far pins of a leaf are grouped, each group within far_um of its farthest pin, and each group gets
# a copy of the leaf's driver at its centre, fed from the driver's input net. Called in the tree stage
# ahead of the leaf padding, which then brings the new leaves to the common latency. Returns the number
# of copies.
proc split_far_clock_loads {far_um} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set copies 0
    foreach driver [$block getInsts] {
        if {![regexp {^clkbuf_leaf_\d+_\S+$} [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} continue
        set output [$driver findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        lassign [$output getAvgXY] -> driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "CLK"
                    || ![regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
            lassign [$iterm getAvgXY] -> x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $far_um * $units} {
                lappend far [list $distance $x $y $iterm]
            }
        }
        set far [lsort -real -decreasing -index 0 $far]
        set group_index 0
        while {[llength $far]} {
            lassign [lindex $far 0] -> seed_x seed_y
            set group {}
            set rest {}
            foreach entry $far {
                lassign $entry -> x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $far_um * $units} {
                    lappend group $entry
                } else {
                    lappend rest $entry
                }
            }
            set far $rest
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                lassign $entry -> x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set name [$driver getName]_far$group_index
            incr group_index
            set copy [odb::dbInst_create $block [$driver getMaster] $name]
            $copy setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
            $copy setPlacementStatus PLACED
            set copy_net [odb::dbNet_create $block ${name}_net]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [[$driver findITerm A] getNet]
            [$copy findITerm Y] connect $copy_net
            foreach entry $group {
                set iterm [lindex $entry 3]
                $iterm disconnect
                $iterm connect $copy_net
            }
            puts [format "clock far group: %d pins of %s to %s at %.1f, %.1f um" [llength $group] [$driver getName] \
                $name [expr {$sum_x / [llength $group] / double($units)}] [expr {$sum_y / [llength $group] / double($units)}]]
            incr copies
        }
    }
    puts "clock far groups: $copies leaf copies"
    return $copies
}
