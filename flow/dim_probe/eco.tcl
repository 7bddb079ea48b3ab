source [file join [file dirname [info script]] ../common/open.tcl]
source [file join [file dirname [info script]] ../common/extract.tcl]
source [file join [file dirname [info script]] ../common/eco_guides.tcl]
source [file join [file dirname [info script]] ../common/clock_spread.tcl]
source [file join [file dirname [info script]] ../common/clock_leaf_split.tcl]
source [file join [file dirname [info script]] ../common/vt_swap.tcl]
set ::clock_tree_built 1
# The round starts from ECO_FROM (the detailed route, or the change order's database) and writes ECO_TO.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "8_route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "9_eco"}]
open_stage $eco_from.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# Extracted timing
# Extraction rewrites the wires of the session that runs it, and the router then finds markers on every
# net (at the top, 58,110 in a tenth of its first pass on an unchanged database). The routed database
# is therefore extracted in a session of its own, and this one only reads the parasitics.
set spef $::env(RESULTS_DIR)/$eco_from.spef
exec $::env(OPENROAD_EXE) -no_init -no_splash << "
    read_db $::env(RESULTS_DIR)/$eco_from.odb
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    exit
" >@ stdout 2>@1
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# Port budgets on extracted wires
# The SDC's mean-arrival references are picked when it is read, here before the parasitics. Where
# ECO_READ_SDC_AFTER_SPEF is 1 it is read again now, as the final stage does. The top's round without it
# read the load input load_data[39] at +11.65 ps of hold, which its final stage read at +2.70 ps.
if {[info exists ::env(ECO_READ_SDC_AFTER_SPEF)] && $::env(ECO_READ_SDC_AFTER_SPEF)} {
    read_constraints
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Global router session
# The resizer and odb report every change to the global router, which stops with signal 11 on the first
# swap unless its incremental mode has been started. Its end (global_route -end_incremental) is never
# called, since that rips up and unwires nets around the changed ones (route_guides_in_own_session).
global_route -start_incremental

# Port nets stay as routed
# Repair may not buffer the nets on the pins, and a cell on them that it resized takes its old master
# back before legalization (set dont_touch, such cells stop repair_design with ODB-0370 when it buffers
# their other pins).
set port_nets {}
set port_cells {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set port_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        lappend port_cells [[$iterm getInst] getName]
    }
}
set_dont_touch [get_nets [dict keys $port_nets]]
set port_cells [lsort -unique $port_cells]

# Pins of every net
# A net keeps its wires only if it has the same pins, on cells of the same footprint at the same place.
# Comparing whole pin lists also catches clones, swapped pins and removed buffers, which leave the
# driver and the loads of a net where they were.
# A cell's footprint: its master without the threshold voltage, and for a buffer that took its delay cell
# (vt_swap.tcl, which keeps every routed via on the new pins), the buffer it was.
proc cell_footprint {inst} {
    set name [[$inst getMaster] getName]
    if {[info exists ::delay_cell_swaps] && [dict exists $::delay_cell_swaps [$inst getName]]} {
        set name [dict get $::delay_cell_swaps [$inst getName]]
    }
    regsub {_ASAP7_75t_(L|R|SL)$} $name {} footprint
    return $footprint
}

proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set footprint [cell_footprint $inst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] $footprint]
        }
        foreach bterm [$net getBTerms] {
            lappend terms [$bterm getName]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set pins_before [net_pins $block]
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair on extracted wires
# The band has no room for rewiring: a round that split 3 clock leaves and buffered 32 slew nets
# rewired 108 nets there, and the router still read about 150 markers after 15 passes. So setup is repaired
# by swaps that keep each cell's footprint and pins, and only the hold buffers take new wires. Clock
# leaf splitting and slew repair run where ECO_CLOCK_LEAF_SPLIT and ECO_REPAIR_SLEW are 1. Hold is
# repaired to ECO_HOLD_MARGIN, since hold inside the partition reads a few ps worse in flat timing at
# the top. Buffer removal stays off: it leaves long routed wires undriven.
# Clock leaves and data pins over their slew limits get SLVT drivers of the same footprint first, which
# rewires nothing: sign-off read 8 clock pins over 60 ps at TT and 21 pins over 320 ps at SS on the
# round of 5e76103, which had no such step.
# The clock drivers' swap stays off (ECO_VT_CLOCK = 0): on the clean-checkout route it took 19 leaf
# drivers to SLVT, and sign-off then read the port registers spread 45.6 ps (limit 44.45; 31.9 before)
# and hold at the request pins -5.8 ps on 15 endpoints, for a clock-pin slew of 69.2 ps against 70.3.
if {$::env(ECO_VT_SLEW)} {
    if {$::env(ECO_VT_CLOCK)} {
        swap_drivers_to_slvt [slow_clock_pins $::env(CLOCK_SLEW_TARGET)] "clock pins over $::env(CLOCK_SLEW_TARGET) ps"
    }
    swap_drivers_to_slvt [slew_violating_pins $::env(SLEW_LIMIT) $::env(ECO_VT_SLEW_MARGIN)] \
        "pins within $::env(ECO_VT_SLEW_MARGIN) ps of $::env(SLEW_LIMIT) ps"
    report_clock_pin_slew 60
}
# Swaps only (ECO_REPAIR_HOLD = 0): setup is repaired by SLVT swaps along the failing paths
# (swap_setup_paths_to_slvt), and nothing else changes, so no net loses its wires. Otherwise the resizer
# repairs on extracted wires with placement estimates for new and changed nets (at the top, the resizer
# otherwise read a new buffer's wire as free: +3.6 ps in the round, -12.0 ps routed), made after the
# swaps, since a cell changed by odb once the estimates exist stops repair with EST-0104.
# ECO_HOLD_SWAP_MARGIN (ps, 0 where unset) is the hold margin of the RVT swaps, ECO_HOLD_BLOCK_MARGIN
# (ps, 0 where unset) takes hold at the input pins of hardened blocks to a margin of its own, and
# ECO_HOLD_SLEW_GUARD (ps, 0 where unset) gives back a hold swap that leaves a pin within 20 ps of that
# slew limit (vt_swap.tcl).
set hold_block_margin [expr {[info exists ::env(ECO_HOLD_BLOCK_MARGIN)] ? $::env(ECO_HOLD_BLOCK_MARGIN) : 0}]
set hold_slew_guard [expr {[info exists ::env(ECO_HOLD_SLEW_GUARD)] ? $::env(ECO_HOLD_SLEW_GUARD) : 0}]
set hold_swap_margin [expr {[info exists ::env(ECO_HOLD_SWAP_MARGIN)] ? $::env(ECO_HOLD_SWAP_MARGIN) : 0}]
if {!$::env(ECO_REPAIR_HOLD)} {
    swap_setup_paths_to_slvt $::env(ECO_SETUP_MARGIN) 4 $::env(ECO_SWAP_HOLD_GUARD)
    # ECO_HOLD_SWAP_PASSES (1 where unset): a pass reads only the worst path into each endpoint, so a
    # path behind one that it mended shows in the next pass. Passes stop once one swaps nothing.
    if {$::env(ECO_HOLD_SWAP)} {
        set hold_swap_passes [expr {[info exists ::env(ECO_HOLD_SWAP_PASSES)] ? $::env(ECO_HOLD_SWAP_PASSES) : 1}]
        for {set pass 1} {$pass <= $hold_swap_passes} {incr pass} {
            if {[swap_hold_paths_to_rvt $::env(ECO_HOLD_SWAP_SETUP_GUARD) $hold_block_margin $hold_slew_guard 20 \
                    $hold_swap_margin] == 0} break
        }
    }
    if {$::env(ECO_HOLD_DELAY_SWAP)} {
        swap_hold_paths_to_delay_cells $::env(ECO_HOLD_DELAY_MARGIN) $::env(ECO_HOLD_SWAP_SETUP_GUARD) \
            $hold_block_margin $hold_slew_guard
    }
} else {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    if {$::env(ECO_CLOCK_LEAF_SPLIT)} {
        split_slow_clock_leaves $::env(CLOCK_SLEW_TARGET) $::env(CLOCK_LEAF_SPLIT)
    }
    if {$::env(ECO_REPAIR_SLEW)} {
        repair_design -slew_margin 10 -cap_margin 10
    }
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal \
        -match_cell_footprint -skip_pin_swap -skip_gate_cloning -skip_buffering
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
report_worst_slack -min

# Hold leftovers
# repair_timing -hold can leave a few endpoints below zero (RSZ-0064). Each such endpoint with setup
# slack to spare gets a buffer in front of it, unless it sits on a port net.
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    lappend hold_pins [[$path_end path] pin]
}
set hold_buffers 0
if {!$::env(ECO_REPAIR_HOLD)} {
    set hold_pins {}
}
foreach pin $hold_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [dict exists $port_nets [[$iterm getNet] getName]]} continue
    if {[get_property $pin slack_max] < 50} continue
    incr hold_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_full_name $pin] \
        -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
}
puts "eco: [llength $hold_pins] hold endpoints left below zero, $hold_buffers buffered"
report_worst_slack -min

# Port cells back to their size
# A cell on a port net that repair resized takes its old master back. One that kept its footprint (a Vt
# swap, or a buffer's delay cell of the same outline) keeps the new master, since its pins and the port
# net's wires stay as they were: on the top rebuilt on the views with input limits, taking 9 such swaps
# back left load_data[27] to ld_data[27] at -0.24 ps of hold at SS in sign-off; with them kept, that
# endpoint passes.
unset_dont_touch [get_nets [dict keys $port_nets]]
set restored 0
set kept 0
foreach name $port_cells {
    set inst [$block findInst $name]
    set master [dict get $masters_before $name]
    if {[[$inst getMaster] getName] eq $master} continue
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint_before
    if {[cell_footprint $inst] eq $footprint_before} {
        incr kept
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
}
puts "eco: $restored cells on port nets restored to their size, $kept swaps of the same footprint kept"

# Only new and resized cells move
# A Vt swap keeps the footprint and the pins, and a delay cell swap its outline and every routed via, so
# such cells stay locked like unchanged ones.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    regsub {_ASAP7_75t_(L|R|SL)$} [dict get $masters_before $name] {} footprint_before
    if {[cell_footprint $inst] eq $footprint_before} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# New and resized cells keep a site from their neighbours. Abutted, they took the access points of
# routed pins beside them, and the router stopped on those pins (DRT-1231) in its third pass.
set moving [lmap inst [$block getInsts] {
    expr {[$inst getPlacementStatus] eq "PLACED" ? [$inst getName] : [continue]}
}]
set_placement_padding -instances [get_cells $moving] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells $moving] -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed nets lose their wires
set pins_after [net_pins $block]
set rerouted 0
dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added, $rerouted nets rerouted"
set to_route [lmap net [$block getNets] {
    expr {[$net isSpecial] || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 ? [continue] : $net}
}]
puts "eco: [llength $to_route] nets to route"

# Detailed route
# The router can stop on a pin without an access point (DRT-1231) on a net that kept its wires. Every
# signal net on the cells within 5 um of that pin then loses its wires too, since the first retry of a
# single net stopped on the same pin again; those nets get guides again from a global route of their
# own (without them, a retry at the top rerouted 478 nets from nothing and read 1,001 markers), and the
# route runs again.
# Where no net lost its wires, the router is not run: it would only work again on the detailed route's
# own markers, which stand as they were. The resizer's setup repair destroyed the wires of 102 nets
# whose pins it left as they were (seen on the clean-checkout route), so the nets to route are all nets
# of two pins or more without wires, not only those whose pins changed.
file delete $::env(REPORTS_DIR)/${eco_to}_drc.rpt
for {set attempt 1} {[llength $to_route] > 0} {incr attempt} {
    if {$attempt == 1} {
        route_guides_in_own_session $eco_to
    }
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $::env(REPORTS_DIR)/${eco_to}_drc.rpt -droute_end_iter $::env(ECO_DROUTE_END_ITER) -verbose 1
    } message]
    set router_log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $router_log -> pin_name]} {
        error $message
    }
    set box [[[$block findITerm $pin_name] getInst] getBBox]
    set reach [expr {5 * [$block getDbUnitsPerMicron]}]
    set cleared {}
    foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach
                || [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $cleared [$net getName]]} continue
            dict set cleared [$net getName] 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "eco: $pin_name has no access point, [dict size $cleared] nets around it lose their wires"
    route_guides_in_own_session ${eco_to}_retry$attempt
}
set markers 0
if {[file exists $::env(REPORTS_DIR)/${eco_to}_drc.rpt]} {
    set drc_report [open $::env(REPORTS_DIR)/${eco_to}_drc.rpt]
    set markers [regexp -all {violation type} [read $drc_report]]
    close $drc_report
}
if {[llength $to_route] > 0} {
    puts "eco: $markers router markers"
} else {
    puts "eco: no net to route; the detailed route's markers stand"
}

# Filler cells
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/$eco_to.odb

# Timing after the round
extract_for_timing $::env(RESULTS_DIR)/$eco_to.spef
report_clock_spread core_clk
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
