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
