source [file join [file dirname [info script]] ../common/open.tcl]
open_stage 5_1_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
# scan_en is free here, as in global placement, so that its tree is repaired. Sign-off holds it constant in
# each mode, so its paths are not timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Channel blockages
# They steer global placement only. The detailed placer reads every blockage as hard, whatever its
# density, and fails on the cells in the channels, so they go before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# scan_en tree
# Repair only sees scan_en at estimated wire lengths, and its routed port net reached 592 ps. The tree that
# timing-driven placement buffered is taken out and placed again by location: a leaf buffer for each
# SCAN_EN_LEAF square of scan enables, a branch buffer for each sixth of the core, and a trunk buffer beside
# the port buffer. Each net takes its driver's name with _net, since a net named like a cell breaks the
# netlist readers.
set scan_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_net getITerms] {
    if {[$iterm isInputSignal]} {
        set port_buffer [$iterm getInst]
    }
}
set scan_net [[$port_buffer findITerm Y] getNet]
set scan_loads {}
set other_loads {}
set old_buffers {}
set nets [list $scan_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            lappend scan_loads $iterm
        } else {
            lappend other_loads $iterm
        }
    }
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
foreach iterm [concat $scan_loads $other_loads] {
    if {[$iterm getNet] ne $scan_net} {
        $iterm disconnect
        $iterm connect $scan_net
    }
}
set leaf_size [expr {round($::env(SCAN_EN_LEAF) * $dbu)}]
set bins [dict create]
foreach iterm $scan_loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend bins [list [expr {$x / $leaf_size}] [expr {$y / $leaf_size}]] [list $x $y $iterm]
}
proc place_driver {master name loads} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
    foreach load $loads {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $net
    }
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    list $x $y [$inst findITerm A]
}
set leaves {}
dict for {bin loads} $bins {
    set loads [lsort -integer -index 0 $loads]
    set count [expr {int(ceil([llength $loads] / double($::env(SCAN_EN_FANOUT))))}]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $loads] / $count}]
        set last [expr {($part + 1) * [llength $loads] / $count - 1}]
        lappend leaves [place_driver BUFx4_ASAP7_75t_L scan_en_leaf_[llength $leaves] [lrange $loads $first $last]]
    }
}
set core [$block getCoreArea]
set regions [dict create]
foreach leaf $leaves {
    lassign $leaf x y
    set column [expr {min(2, 3 * ($x - [$core xMin]) / [$core dx])}]
    set row [expr {min(1, 2 * ($y - [$core yMin]) / [$core dy])}]
    dict lappend regions [list $column $row] $leaf
}
set branches {}
dict for {region region_leaves} $regions {
    lappend branches [place_driver BUFx8_ASAP7_75t_L scan_en_branch_[llength $branches] $region_leaves]
}
lassign [$port_buffer getLocation] x y
set trunk [place_driver BUFx12_ASAP7_75t_L scan_en_trunk $branches]
[lindex $trunk 2] connect $scan_net
[[lindex $trunk 2] getInst] setLocation $x [expr {$y + [[$port_buffer getMaster] getHeight]}]
puts "scan_en tree: [llength $scan_loads] scan enables, [llength $old_buffers] buffers replaced, [llength $leaves] leaves, [llength $branches] branches"
source [file join [file dirname [info script]] write_data_tree.tcl]
estimate_parasitics -placement

# Electrical and timing repair at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legal placement
detailed_placement
improve_placement
optimize_mirroring

# Scan chains
set scan_chains [dict create core_clk [lmap chain {0 1 2 3} {list "scan_in\[$chain\]" "scan_out\[$chain\]"}]]
source [file join [file dirname [info script]] ../common/scan_stitch.tcl]

check_placement -verbose
estimate_parasitics -placement

# Reports
set reports $::env(REPORTS_DIR)
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full -fields {fanout} -digits 1 \
        > $reports/5_place_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $reports/5_place_hold_$corner.txt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/5_place.odb

# Picture
write_def $::env(RESULTS_DIR)/5_place.def
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] ../common/picture.py] \
    $::env(RESULTS_DIR)/5_place.def $::env(RESULTS_DIR)/5_place.png \
    --lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
