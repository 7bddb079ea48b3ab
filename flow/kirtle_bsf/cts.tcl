source [file join [file dirname [info script]] ../common/open.tcl]
source [file join [file dirname [info script]] ../common/clock_spread.tcl]
source [file join [file dirname [info script]] ../common/clock_pad.tcl]
source [file join [file dirname [info script]] ../common/scan_timing.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] clock_far_loads.tcl]
open_stage 5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

# Partition clock pins
# The partitions leave the register tree, which is built for the top's own registers alone, and are hung
# on the spine trunk afterwards.
set clock_net [[$block findBTerm core_clk] getNet]
set partitions {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend partitions [$iterm getInst]
        $iterm disconnect
    }
}

# Lockup latches
# Each was stitched on the clock net of the last top register of its chain, often a leaf gate's, whose copy
# then stood beside the partition pin with its enable wire across the die. In shift every gate is open, so
# the latch takes the free clock instead.
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $clock_net
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_x [microns [[$clock_pin getBBox] xCenter]]
set centre_y [expr {([microns [[$block getCoreArea] yMin]] + [microns [[$block getCoreArea] yMax]]) / 2}]

# Clock gates by cluster
# A gate that drives a large group has a tree of its own below it, so its clock pin sees the clock that
# much earlier than the registers that launch its enable, which the gating check then charges to the
# enable path (up to 940 ps with the gates at the spine centre). Each gate is copied once for every
# CTS_GATE_CLUSTER loads, in order of x along the spine, and each copy drives its share from their centre.
# Inner gates go first, so that the storage gate's copies are placed among the copies of its inner gates.
proc gate_loads {gate} {
    lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isOutputSignal] ? [continue] : $iterm}
    }
}

proc gate_depth {gate} {
    set depth 0
    foreach iterm [gate_loads $gate] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set depth [expr {max($depth, [gate_depth $inst] + 1)}]
        }
    }
    return $depth
}

set gates [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set gates [lsort -command {apply {{a b} {expr {[gate_depth $a] - [gate_depth $b]}}}} $gates]
set copies 0
foreach gate $gates {
    set loads [lsort -real -index 0 [lmap iterm [gate_loads $gate] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        list $x $y $iterm
    }]]
    set groups [expr {max(1, int(round(double([llength $loads]) / $::env(CTS_GATE_CLUSTER))))}]
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * [llength $loads] / $groups}]
        set last [expr {($group + 1) * [llength $loads] / $groups - 1}]
        set members [lrange $loads $first $last]
        set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members])}]
        if {$group == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$group]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gate getName]_copy${group}_clock]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach member $members {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        if {$groups > 1} {
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
        }
    }
}
puts "clock gates: [llength $gates], copies added: $copies"
detailed_placement -max_displacement {500 300}

# Register trees
# Long-wire repair of the tree's nets added a buffer to single branches, which put their registers 80 ps
# late, so the leaf clusters are kept small instead.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# Latency balancer's delay buffers
# The tree builder balances each gated branch with chains of delay buffers that it places at the clock pin,
# which the entry below moves 150 um away, and it counts the nested storage gates short: the free registers
# came out 130 ps after the gated ones. The chains go, and the padding below replaces them.
set delay_buffers [lmap inst [$block getInsts] {
    expr {[string match delaybuf_* [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $delay_buffers]} {
    remove_buffers {*}$delay_buffers
}
puts "[llength $delay_buffers] delay buffers of the tree builder removed"

# Far loads of the register trees
# The tree builder hangs a register that stands apart on some cluster whatever the distance: in this
# stage's database of the routed top of da8e02c's flow, six leaves drove a clock pin 83 to 164 um away
# (clkbuf_leaf_39 at x 574 um and u_registers.replays[190] at x 419, which sign-off read at 137 ps of
# clock-pin slew at TT against 60; clkbuf_leaf_16 and scan_lockup_0, 157 um). Moved after routing, such
# a pin changed its leaf's latency with nothing left to balance it (runs/kirtle_bsf_closure.rst). Here
# it moves to the nearest leaf buffer of its tree (clock_far_loads.tcl) before the padding below sets
# every leaf's latency.
# Pins with no leaf buffer near them get a copy of their leaf's driver among them.
if {$::env(CTS_FAR_SHARE) > 0} {
    move_far_clock_loads $::env(CTS_FAR_UM) $::env(CTS_FAR_SHARE)
    split_far_clock_loads $::env(CTS_FAR_UM)
}

# Clock entry
# core_clk comes in at the south end of the centre channel. One buffer at the pin drives the climb through
# the channel to the spine centre, where the trunk and the register tree split.
set entry_y [expr {[microns [[$block getCoreArea] yMin]] + 1}]
set clock_net [[$block findBTerm core_clk] getNet]
set register_roots [$clock_net getITerms]
set entry_net [add_clock_buffer clock_entry $::env(CTS_TRUNK_BUF) $pin_x $entry_y $clock_net]
set spine_net [add_clock_buffer clock_spine $::env(CTS_TRUNK_BUF) $pin_x $centre_y $entry_net]
move_loads $register_roots $spine_net

# Spine trunk
# An H along the spine: the centre feeds one buffer for each half, and each half one tap per column. The
# upper partition of a column is the even dimension and the lower the odd one; their clock pins face each
# other across the spine at the same x, so the tap sits midway between them.
set columns {}
foreach inst $partitions {
    set box [[$inst findITerm core_clk] getBBox]
    dict lappend columns [expr {round([microns [$box xCenter]] * 1000)}] $inst
}
set column_keys [lsort -integer [dict keys $columns]]
if {[llength $column_keys] != 4} {
    error "expected partition clock pins in 4 columns, found [llength $column_keys]"
}
set column_x [lmap key $column_keys {expr {$key / 1000.0}}]
set trunk_net [add_clock_buffer clock_trunk $::env(CTS_TRUNK_BUF) $pin_x $centre_y $spine_net]
foreach half {west east} pair [list [lrange $column_x 0 1] [lrange $column_x 2 3]] keys [list [lrange $column_keys 0 1] [lrange $column_keys 2 3]] {
    set half_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set half_net [add_clock_buffer clock_$half $::env(CTS_TRUNK_BUF) $half_x $centre_y $trunk_net]
    foreach x $pair key $keys {
        set column [lsearch -exact $column_keys $key]
        set tap_net [add_clock_buffer clock_column$column $::env(CTS_TAP_BUF) $x $centre_y $half_net]
        foreach inst [dict get $columns $key] {
            [$inst findITerm core_clk] connect $tap_net
        }
    }
}

# Timing with the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints_again

# Padding against the partitions
# The partitions' registers sit their own insertion delay (the minimum clock tree path of their timing views)
# behind their clock pins. Every leaf of the register tree is padded at the slow corner up to that latency,
# or to the 95th percentile of the leaves if that is later; a pass measures again and pads what the last one
# left short. Leaves later than the target are not touched.
clock_offset slow
foreach pass {1 2 3} {
    pad_clock_tree core_clk $spine_net slow $::env(CTS_PAD_QUANTILE) $::env(CTS_PAD_STEP) $::env(CTS_PAD_BUF) \
        [lindex [partition_latency slow] 2]
    estimate_parasitics -placement
    report_clock_spread core_clk
}

# Trunk against the register tree
# Where the padded registers end later than the partitions, delay buffers go in front of the trunk.
set trunk_input [[$block findInst clock_trunk] findITerm A]
set delays 0
while {$delays < 20 && [clock_offset slow] > $::env(CTS_BALANCE_TOLERANCE)} {
    set delay_net [add_clock_buffer clock_delay$delays $::env(CTS_DELAY_BUF) $pin_x $centre_y [$trunk_input getNet]]
    move_loads [list $trunk_input] $delay_net
    set trunk_input [[$block findInst clock_delay$delays] findITerm A]
    incr delays
    estimate_parasitics -placement
}
puts "clock balance: $delays trunk delay buffers"
foreach corner $::env(CORNERS) {
    clock_offset $corner
}
report_clock_spread core_clk
report_clock_spread reg_clk

# reg_clk leaves by location
# The register port's registers lie along the south edge. The tree builder gave them four leaves of 10 to 14
# registers, each over up to 163 x 106 um, and sign-off read 301 ps of slew at TT on their clock pins
# (4d10586). Every leaf net of reg_clk is cut by halves along its longer side until each group spans at
# most REG_CLOCK_GROUP_SPAN um (half perimeter), and each group gets its own buffer at its median. Every
# leaf gets the buffer, split or not, so that all reg_clk registers keep the same depth.
proc median_of {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}
proc split_groups {members span} {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span || [llength $members] < 2} {
        return [list $members]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [split_groups [lrange $sorted $half end] $span]]
}
set leaf_nets {}
foreach pin [all_registers -clock reg_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set leaf_nets [[$iterm getNet] getName] 1
}
set span [expr {round($::env(REG_CLOCK_GROUP_SPAN) * $dbu)}]
set group_count 0
foreach name [dict keys $leaf_nets] {
    set net [$block findNet $name]
    set members {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend members [list $x $y $iterm]
    }
    foreach group [split_groups $members $span] {
        set x [median_of [lmap member $group {lindex $member 0}]]
        set y [median_of [lmap member $group {lindex $member 1}]]
        set group_net [add_clock_buffer reg_clock_group$group_count [lindex $::env(CTS_BUF_LIST) 0] \
            [microns $x] [microns $y] $net]
        move_loads [lmap member $group {lindex $member 2}] $group_net
        incr group_count
    }
}
puts "reg_clk leaves: [dict size $leaf_nets], groups with their own buffer: $group_count"
detailed_placement -max_displacement {500 300}
estimate_parasitics -placement
report_clock_spread reg_clk

# Port budgets from the finished tree
# The SDC took its port references from the tree before padding, 30 ps earlier at the fast corner, which
# showed as hold misses on every input port.
read_constraints_again

# Legal places for the tree
# The tree builder clones clock gates and leaves their enable nets long and unbuffered.
detailed_placement -max_displacement {500 300}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement -max_displacement {500 300}
estimate_parasitics -placement

# Timing repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -max_iterations $::env(REPAIR_ITERATIONS)
source [file join [file dirname [info script]] hold_pad.tcl]
pad_hold_endpoints $::env(HOLD_SLACK_MARGIN) $::env(HOLD_PAD_BUF) $::env(HOLD_PAD_STEP) $::env(HOLD_PAD_SETUP_RESERVE)
# Partition inputs keep a wider margin: the partition's views carry no derates and an ideal clock edge,
# so hold into a partition read up to 19 ps worse in flat timing than at the top (-12 ps flat at
# u_dim2/req_keys[58] on the top that read -0.46 ps at sign-off), and the swap round after routing
# cannot add a buffer.
source [file join [file dirname [info script]] ../common/vt_swap.tcl]
pad_hold_endpoints $::env(BLOCK_INPUT_HOLD_MARGIN) $::env(HOLD_PAD_BUF) $::env(HOLD_PAD_STEP) \
    $::env(HOLD_PAD_SETUP_RESERVE) [block_input_pins] hold_block
detailed_placement -max_displacement {500 300}
check_placement -verbose
estimate_parasitics -placement

# Reports
report_design_area
report_clock_skew
report_clock_spread core_clk
report_clock_spread reg_clk
foreach corner $::env(CORNERS) {
    clock_offset $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew input_pins} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
global_connect
write_db $::env(RESULTS_DIR)/6_cts.odb
