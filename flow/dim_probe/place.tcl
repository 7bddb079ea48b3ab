source [file join [file dirname [info script]] ../common/open.tcl]
open_stage 5_1_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
# scan_en is free here, as in global placement, so that its tree is repaired
unset_case_analysis [get_ports scan_en]

# Channel blockages
# They steer global placement only. The detailed placer reads every blockage as hard, whatever its
# density, and fails on the cells in the channels, so they go before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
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

# Channel branches
# Above the south band the banks block every horizontal layer up to M5, so a net gets from one channel to
# another only through the band. Where a net reaches into a channel other than its driver's, that channel's
# loads get a buffer of their own at the channel's mouth, in the band: the net's tree then stays in the band,
# and each branch in its channel. Clock nets are left to the tree.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set band_top [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
set bottom_row [lsort -integer -index 0 [lmap inst $macros {
    set box [$inst getBBox]
    expr {[$box yMin] == $band_top ? [list [$box xMin] [$box xMax]] : [continue]}
}]]
set channels {}
foreach left [lrange $bottom_row 0 end-1] right [lrange $bottom_row 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > $dbu} {
        lappend channels [list [lindex $left 1] [lindex $right 0]]
    }
}

# A bank's pins lie just inside its edge, so a channel reaches 1 um over the banks on each side.
proc pin_zone {iterm} {
    upvar #0 channels channels band_top band_top dbu dbu
    lassign [$iterm getAvgXY] -> x y
    if {$y < $band_top} {
        return band
    }
    foreach channel $channels {
        if {$x >= [lindex $channel 0] - $dbu && $x <= [lindex $channel 1] + $dbu} {
            return [lsearch -exact $channels $channel]
        }
    }
    return band
}

set buffer_master [[ord::get_db] findMaster $::env(CHANNEL_BUFFER_CELL)]
set row_height [$buffer_master getHeight]
set branches 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver_zone band
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk GCLK} || [[$iterm getInst] isDoNotTouch]} {
            set clock 1
            break
        }
        if {[$iterm isOutputSignal]} {
            set driver_zone [pin_zone $iterm]
        } else {
            dict lappend loads [pin_zone $iterm] $iterm
        }
    }
    if {$clock} continue
    set far_channels [lmap zone [dict keys $loads] {expr {$zone ni [list band $driver_zone] ? $zone : [continue]}}]
    if {[llength $far_channels] < ($driver_zone eq "band" ? 2 : 1)} continue
    foreach zone $far_channels {
        set buffer [odb::dbInst_create $block $buffer_master channel_buffer_$branches]
        set branch [odb::dbNet_create $block channel_net_$branches]
        foreach iterm [dict get $loads $zone] {
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        lassign [lindex $channels $zone] x0 x1
        $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {$band_top - 3 * $row_height}]
        $buffer setPlacementStatus PLACED
        incr branches
    }
}
global_connect

# The mouths are closed while the buffers are legalised, so that none of them lands above the band.
set blockages [$block getBlockages]
foreach channel $channels {
    lassign $channel x0 x1
    create_blockage -region [list [expr {double($x0) / $dbu}] [expr {double($band_top) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($band_top) / $dbu + 3.0}]]
}
detailed_placement
foreach blockage [$block getBlockages] {
    if {$blockage ni $blockages} {
        odb::dbBlockage_destroy $blockage
    }
}
puts "channel branches: $branches buffers"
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
