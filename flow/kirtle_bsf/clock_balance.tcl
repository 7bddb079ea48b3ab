# Clock balance between the top's register tree and the partitions
# Shared by the tree stage, which builds the balance on placement estimates, and the global-route stage,
# which sets it again on routed wires. Both need the list of partition instances in ::partitions.

# Clock buffer named name at (x, y) um, driven from input_net; returns its output net
proc add_clock_buffer {name master x y input_net} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    return $output
}

# Moves each load iterm onto net
proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Internal clock latency of the partition at the corner: the minimum clock tree path of its timing view
proc view_latency {corner} {
    set text [read [set channel [open $::env(DIM_PROBE_VIEWS)/dim_probe_$corner.lib]]]
    close $channel
    if {![regexp {pin\("core_clk"\).*?min_clock_tree_path;.*?values\("([-0-9.]+)"\)} $text -> latency]} {
        error "dim_probe_$corner.lib has no minimum clock tree path on core_clk"
    }
    return $latency
}

# Earliest and latest partition clock pin, and the mean latency of the partitions' registers, in ps
proc partition_latency {corner} {
    set pins {}
    foreach inst $::partitions {
        set pin [get_pins [$inst getName]/core_clk]
        lappend pins [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner] * 1e12}]
    }
    return [list [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
        [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [view_latency $corner]}]]
}

# Mean latency of the top's registers less that of the partitions' registers, in ps
proc clock_offset {corner} {
    lassign [::clock_arrival::measure core_clk] name latencies means
    set registers [expr {[dict get $means $corner] * 1e12}]
    lassign [partition_latency $corner] first last inside
    puts [format "%s: top registers %.1f ps, partition pins from %.1f to %.1f ps, partition registers %.1f ps" $corner \
        $registers $first $last $inside]
    return [expr {$registers - $inside}]
}

# Balance on routed wires
# The tree stage balances the two on placement estimates, and global routing moves them apart: at 275480e
# the top's registers came out 40.8 ps after the partitions' at SS on routed wires. Where the top's registers
# are early by more than the tolerance, a chain of delay buffers goes in front of each root of the register
# tree on the spine net; where they are late, delay buffers go in front of the trunk. New cells stand at the
# pin they serve, for the legalizer.
proc balance_register_tree {step pad_master delay_master tolerance} {
    set block [ord::get_db_block]
    set spine_net [[[$block findInst clock_spine] findITerm Y] getNet]
    set offset [clock_offset slow]
    set trunk_side {}
    set roots {}
    foreach iterm [$spine_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[regexp {^clock_(trunk|delay)} [[$iterm getInst] getName]]} {
            lappend trunk_side $iterm
        } else {
            lappend roots $iterm
        }
    }
    if {[llength $trunk_side] != 1 || ![llength $roots]} {
        error "balance_register_tree: expected one trunk input and the register roots on [$spine_net getName]"
    }
    set added 0
    if {$offset < -$tolerance} {
        set count [expr {int(round(-$offset / $step))}]
        set master [[ord::get_db] findMaster $pad_master]
        foreach iterm $roots {
            ::clock_pad::add_chain $iterm $count $master
            incr added $count
        }
        puts [format "register tree %.1f ps early: %d delay buffers in front of %d roots" [expr {-$offset}] $added [llength $roots]]
    } elseif {$offset > $tolerance} {
        set trunk_input [lindex $trunk_side 0]
        lassign [[$trunk_input getInst] getLocation] x y
        set count [expr {int(round($offset / $step))}]
        for {set i 0} {$i < $count} {incr i} {
            set name clock_delay_routed$i
            set net [add_clock_buffer $name $delay_master [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [$trunk_input getNet]]
            move_loads [list $trunk_input] $net
            set trunk_input [[$block findInst $name] findITerm A]
            incr added
        }
        puts [format "register tree %.1f ps late: %d delay buffers in front of the trunk" $offset $added]
    } else {
        puts [format "register tree within %.1f ps of the partitions" $offset]
    }
    return $added
}
