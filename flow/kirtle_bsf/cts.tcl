source [file join [file dirname [info script]] ../common/open.tcl]
source [file join [file dirname [info script]] ../common/clock_spread.tcl]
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

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Root clock gates
# The gates that the clock port feeds directly go to the spine centre, where the trunk splits, so that
# their trees start at the root. Where placement left them, each hung from a leaf of a tree of its own
# across the spine, with its own tree and its leaf gates' trees stacked below, and the tree builder
# matched that with delay buffers in front of every free register (830 ps of insertion, against 550 ps
# from the centre). Their enables are buffered again after the tree.
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_x [microns [[$clock_pin getBBox] xCenter]]
set centre_y [expr {([microns [[$block getCoreArea] yMin]] + [microns [[$block getCoreArea] yMax]]) / 2}]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $inst setLocation [expr {round($pin_x * $dbu)}] [expr {round($centre_y * $dbu)}]
}
detailed_placement

# Register trees
# Long-wire repair of the tree's nets added a buffer to single branches, which put their registers 80 ps
# late, so the leaf clusters are kept small instead.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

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

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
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
read_constraints
estimate_parasitics -placement

# Trunk against the register tree
# The partitions' registers sit their own insertion delay (the minimum clock tree path of their timing views)
# behind their clock pins. Delay buffers go on whichever side is early, at the slow corner, until the top's
# registers and the partitions' registers are within one buffer delay.
proc view_latency {corner} {
    set text [read [set channel [open $::env(DIM_PROBE_VIEWS)/dim_probe_$corner.lib]]]
    close $channel
    if {![regexp {pin\("core_clk"\).*?min_clock_tree_path;.*?values\("([-0-9.]+)"\)} $text -> latency]} {
        error "dim_probe_$corner.lib has no minimum clock tree path on core_clk"
    }
    return $latency
}

proc clock_offset {corner} {
    lassign [::clock_arrival::measure core_clk] name latencies means
    set registers [expr {[dict get $means $corner] * 1e12}]
    set pins {}
    foreach inst $::partitions {
        set pin [get_pins [$inst getName]/core_clk]
        lappend pins [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner] * 1e12}]
    }
    set inside [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [view_latency $corner]}]
    puts [format "%s: top registers %.1f ps, partition pins from %.1f to %.1f ps, partition registers %.1f ps" $corner \
        $registers [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $inside]
    return [expr {$registers - $inside}]
}

set trunk_input [[$block findInst clock_trunk] findITerm A]
set delays 0
while {$delays < 20} {
    set offset [clock_offset slow]
    if {abs($offset) < $::env(CTS_BALANCE_TOLERANCE)} break
    if {$offset > 0} {
        set loads [list $trunk_input]
    } else {
        set loads $register_roots
    }
    set delay_net [add_clock_buffer clock_delay$delays $::env(CTS_DELAY_BUF) $pin_x $centre_y [[lindex $loads 0] getNet]]
    move_loads $loads $delay_net
    if {$offset < 0} {
        set register_roots [list [[$block findInst clock_delay$delays] findITerm A]]
    }
    incr delays
    estimate_parasitics -placement
}
puts "clock balance: $delays delay buffers"
foreach corner $::env(CORNERS) {
    clock_offset $corner
}
report_clock_spread core_clk
report_clock_spread reg_clk

# Legal places for the tree
# The tree builder clones clock gates and leaves their enable nets long and unbuffered.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# Timing repair
# Setup repair is capped, because the tree's spread leaves hundreds of endpoints to work through. Hold is
# not repaired: with this spread 2,300 endpoints miss, and the repair had not ended after ten minutes.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -max_iterations $::env(REPAIR_ITERATIONS)
detailed_placement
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
