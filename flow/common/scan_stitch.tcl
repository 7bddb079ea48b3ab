# Scan chains stitched by placement
set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# The input of a buffer or inverter, or NULL for any other cell
proc repeater_input {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return NULL
    }
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    if {[llength $inputs] == 1 && $outputs == 1} {
        return [lindex $inputs 0]
    }
    return NULL
}

# The pin or port that drives a net, looking back through buffers and inverters
proc source_of {net} {
    while {[set source [net_driver $net]] ne "NULL"} {
        if {[string match *dbBTerm* $source]} {
            return $source
        }
        set input [repeater_input [$source getInst]]
        if {$input eq "NULL"} {
            return $source
        }
        set net [$input getNet]
    }
    return NULL
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [set source [net_driver $net]] ne "NULL"} {
        if {[string match *dbBTerm* $source]} {
            return [$source getName]
        }
        set inst [$source getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [repeater_input $inst]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The block pin that a net reaches through buffers, or NULL
proc block_load {net} {
    while {$net ne "NULL"} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                return $iterm
            }
            if {[repeater_input $inst] eq "NULL"} continue
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set next [$pin getNet]
                }
            }
        }
        set net $next
    }
    return NULL
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# An item is {x y flops}: one flop, or a synchronizer's two stages, which must stay adjacent.
proc items_by_x {items} {
    lsort -integer -index 0 $items
}

proc strips {items count} {
    set sorted [items_by_x $items]
    set result {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $sorted] / $count}]
        set last [expr {($index + 1) * [llength $sorted] / $count - 1}]
        lappend result [lrange $sorted $first $last]
    }
    return $result
}

# Serpentine in bands of about two flop pitches, bottom to top, or top to bottom
proc snake {items upward} {
    if {[llength $items] == 0} {
        return {}
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x_min + 1.0) * ([tcl::mathfunc::max {*}$ys] - $y_min + 1.0))}]
    set band_height [expr {max(1.0, 2.0 * sqrt($area / [llength $items]))}]
    set bands [dict create]
    foreach item $items {
        dict lappend bands [expr {int(([lindex $item 1] - $y_min) / $band_height)}] $item
    }
    set order [lsort -integer [dict keys $bands]]
    if {!$upward} {
        set order [lreverse $order]
    }
    set result {}
    set rightward 1
    foreach band $order {
        set row [items_by_x [dict get $bands $band]]
        if {!$rightward} {
            set row [lreverse $row]
        }
        lappend result {*}$row
        set rightward [expr {!$rightward}]
    }
    return $result
}

# Nearest neighbour order, starting next to a point
proc nearest_order {items x y} {
    set result {}
    while {[llength $items] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend result $item
        set items [lreplace $items $best $best]
        lassign $item x y
    }
    return $result
}

# Each item goes to the nearest target that still has room, the closest pairs first.
proc assign_balanced {items targets} {
    set room [dict create]
    set pairs {}
    set total 0
    foreach target $targets {
        lassign $target name x y share
        dict set room $name [expr {int(ceil($share * [llength $items]))}]
    }
    set index 0
    foreach item $items {
        foreach target $targets {
            lassign $target name x y
            lappend pairs [list [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}] $index $name]
        }
        incr index
    }
    set taken [dict create]
    set groups [dict create]
    foreach name [dict keys $room] {
        dict set groups $name {}
    }
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair distance index name
        if {[dict exists $taken $index] || [dict get $room $name] == 0} continue
        dict set taken $index 1
        dict incr room $name -1
        dict lappend groups $name [lindex $items $index]
    }
    return $groups
}

proc pin_location {iterm} {
    lrange [$iterm getAvgXY] 1 2
}

proc port_location {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock
set async_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
        lappend scan_flops $inst
    } elseif {[$master isSequential] && ([$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL")} {
        lappend async_flops $inst
    }
}
set clock_of [dict create]
foreach flop $scan_flops {
    dict set clock_of $flop [clock_port [$flop findITerm CLK]]
}

# Flops kept off the chains
# The reset synchronizers have asynchronous flops, which have no scan twin, and test_mode bypasses them
# with the two flops that follow each one. Those two stay off the chains and take their own D as SI, so
# that they shift like plain flops.
proc flop_fed_by {flop} {
    set source [source_of [[$flop findITerm D] getNet]]
    if {$source eq "NULL" || [string match *dbBTerm* $source]} {
        return NULL
    }
    return [$source getInst]
}
set off_chain [dict create]
foreach stage {1 2} {
    foreach flop $scan_flops {
        set feeder [flop_fed_by $flop]
        if {$stage == 1 && $feeder in $async_flops
                || $stage == 2 && [dict exists $off_chain $feeder] && [dict get $off_chain $feeder] == 1} {
            dict set off_chain $flop $stage
        }
    }
}
dict for {flop stage} $off_chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect [[$flop findITerm D] getNet]
}

# Bit synchronizers
# A first stage is a flop fed by a flop of another clock. It is followed on its chain by the flop that it
# feeds, so that its output reaches no other flop and no chain ends on it.
set first_stages {}
foreach flop $scan_flops {
    if {[dict exists $off_chain $flop]} continue
    set feeder [flop_fed_by $flop]
    if {$feeder ne "NULL" && [dict exists $clock_of $feeder] && [dict get $clock_of $feeder] ne [dict get $clock_of $flop]} {
        lappend first_stages $flop
    }
}
set second_of [dict create]
foreach flop $scan_flops {
    set feeder [flop_fed_by $flop]
    if {$feeder in $first_stages} {
        dict set second_of $feeder $flop
    }
}
set paired [dict values $second_of]
set items_of [dict create]
foreach flop $scan_flops {
    if {[dict exists $off_chain $flop] || $flop in $paired} continue
    set clock [dict get $clock_of $flop]
    if {![dict exists $scan_chains $clock]} {
        error "scan flop [$flop getName] is clocked by '$clock', which has no chains"
    }
    set flops [list $flop]
    if {[dict exists $second_of $flop]} {
        lappend flops [dict get $second_of $flop]
    }
    dict lappend items_of $clock [list {*}[inst_center $flop] $flops]
}

# Chain ends
# scan_out is tied low in the RTL. The tie is found through the port's buffers, and its load there
# takes the chain's last flop instead.
proc tied_load {bterm} {
    set load $bterm
    set net [$bterm getNet]
    while {[set source [net_driver $net]] ne "NULL" && ![string match *dbBTerm* $source]} {
        set inst [$source getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            return $load
        }
        set load [repeater_input $inst]
        if {$load eq "NULL"} break
        set net [$load getNet]
    }
    return NULL
}

proc connect_chain {flops head_net} {
    set net $head_net
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
    }
    return $net
}

# The caller's scan_chains maps each clock port to its list of {scan_in scan_out} port pairs.
set lockups 0
dict for {clock ports} $scan_chains {
    set items [dict get $items_of $clock]
    set chains {}
    set through_block 0
    foreach pair $ports {
        lassign $pair scan_in scan_out
        set in_port [$block findBTerm $scan_in]
        set out_port [$block findBTerm $scan_out]
        set block_pin [block_load [$in_port getNet]]
        if {$block_pin ne "NULL"} {
            incr through_block
        }
        lappend chains [list $scan_in $in_port $out_port $block_pin]
    }

    # Chains of flops alone: strips across the block, each a U from its ports and back
    if {$through_block == 0} {
        set chains [lsort -integer -index 0 [lmap chain $chains {
            list [lindex [port_location [lindex $chain 1]] 0] {*}$chain
        }]]
        foreach strip [strips $items [llength $chains]] chain $chains {
            lassign $chain x name in_port out_port
            set halves [strips $strip 2]
            set strip_y [expr {[tcl::mathop::+ {*}[lmap item $strip {lindex $item 1}]] / [llength $strip]}]
            set upward [expr {[lindex [port_location $in_port] 1] <= $strip_y}]
            set order [concat [snake [lindex $halves 0] $upward] [snake [lindex $halves 1] [expr {!$upward}]]]
            set flops [concat {*}[lmap item $order {lindex $item 2}]]
            set tail [connect_chain $flops [$in_port getNet]]
            set load [tied_load $out_port]
            if {$load eq "NULL"} {
                error "[$out_port getName] is not tied low, so its chain was stitched already"
            }
            $load disconnect
            $load connect $tail
            puts "scan chain [$in_port getName] -> [$out_port getName]: [llength $flops] flops"
        }
        continue
    }
    if {$through_block != [llength $chains]} {
        error "clock $clock mixes chains through partitions with chains of its own"
    }

    # Chains through partitions: each flop goes to the nearest partition, in strips towards its scan inputs
    set partitions [dict create]
    foreach chain $chains {
        lassign $chain name in_port out_port block_pin
        dict lappend partitions [$block_pin getInst] $chain
    }
    set targets {}
    dict for {partition partition_chains} $partitions {
        set pins [lmap chain $partition_chains {pin_location [lindex $chain 3]}]
        set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
        set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
        lappend targets [list $partition $x $y [expr {double([llength $partition_chains]) / [llength $chains]}]]
    }
    set groups [assign_balanced $items $targets]
    dict for {partition partition_chains} $partitions {
        set partition_chains [lsort -integer -index 0 [lmap chain $partition_chains {
            list [lindex [pin_location [lindex $chain 3]] 0] {*}$chain
        }]]
        foreach strip [strips [dict get $groups $partition] [llength $partition_chains]] chain $partition_chains {
            lassign $chain x name in_port out_port block_pin
            lassign [pin_location $block_pin] pin_x pin_y
            set flops [concat {*}[lmap item [lreverse [nearest_order $strip $pin_x $pin_y]] {lindex $item 2}]]
            if {[llength $flops] == 0} continue
            set head_net [$block_pin getNet]
            $block_pin disconnect
            set tail [connect_chain $flops $head_net]

            # Lockup latch at the partition's scan input
            # It is open while the clock is low, so it holds the top's last bit for half a cycle
            # beyond the rising edge, which covers the partition's later clock.
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
            set latch_out [odb::dbNet_create $block scan_lockup_${lockups}_out]
            [$latch findITerm D] connect $tail
            [$latch findITerm CLK] connect [[[lindex $flops end] findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_out
            $block_pin connect $latch_out
            set outline [[$block_pin getInst] getBBox]
            if {$pin_y - [$outline yMin] < [$outline yMax] - $pin_y} {
                set latch_y [expr {[$outline yMin] - 2 * [$lockup_master getHeight]}]
            } else {
                set latch_y [expr {[$outline yMax] + [$lockup_master getHeight]}]
            }
            $latch setLocation [expr {$pin_x - [$lockup_master getWidth] / 2}] $latch_y
            $latch setPlacementStatus PLACED
            incr lockups
            puts "scan chain [$in_port getName] -> [$out_port getName]: [llength $flops] flops,\
                then [[$block_pin getInst] getName]/[[$block_pin getMTerm] getName]"
        }
    }
}

# Ties left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

global_connect
detailed_placement
puts "scan stitch: [llength $scan_flops] scan flops, [dict size $off_chain] off the chains,\
    [dict size $second_of] synchronizers kept with their second stage, $lockups lockup latches"
