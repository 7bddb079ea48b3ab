# Slew repair by threshold voltage

# The SLVT master of a cell of the same footprint, or "" where the cell is already SLVT or has none.
proc slvt_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} fast]} {
        return ""
    }
    set master [[ord::get_db] findMaster $fast]
    if {$master eq "NULL"} {
        return ""
    }
    set old [$inst getMaster]
    if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
        return ""
    }
    return $master
}

# Worst slew of a pin at the slow corner in ps.
proc pin_slew_ps {pin} {
    set vertex [lindex [$pin vertices] 0]
    return [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
}

# Drivers of the pins' nets take their SLVT masters
# On a routed database such a swap keeps the cell's place, pins and wires, so the router has nothing to
# redo. Hardened blocks, ports and cells without an SLVT twin of the same size are left alone.
proc swap_drivers_to_slvt {pins label} {
    set swapped {}
    set left 0
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            incr left
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $swapped [$inst getName]]} continue
        set master [slvt_master $inst]
        if {$master eq ""} {
            incr left
            continue
        }
        $inst swapMaster $master
        dict set swapped [$inst getName] 1
    }
    puts "vt swap ($label): [llength $pins] pins, [dict size $swapped] drivers to SLVT, $left without a swap"
    return [dict size $swapped]
}

# Register and macro clock pins over a slew target (ps, slow corner).
proc slow_clock_pins {target} {
    set slow {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[pin_slew_ps $pin] > $target} {
            lappend slow $pin
        }
    }
    return $slow
}

# Pins over their slew limit less a margin (ps), read at the worst corner as report_check_types reads
# it. The limit is the library's max_transition (320 ps); a design-wide set_max_transition tightens it by
# the margin for the reading, and is then set far above it, where the library's limit binds again.
proc slew_violating_pins {limit margin} {
    set_max_transition [expr {$limit - $margin}] [current_design]
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set report [utl::teeStringEnd]
    set_max_transition 1e6 [current_design]
    set pins {}
    set unknown 0
    foreach line [split $report "\n"] {
        if {[llength $line] != 5 || [lindex $line end] ne "(VIOLATED)"} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
            incr unknown
            continue
        }
        lappend pins $pin
    }
    if {$unknown} {
        error "vt swap: $unknown pins of the slew report not found by name"
    }
    return $pins
}

# Cells on setup paths take their SLVT masters
# The resizer's own repair, run on a routed database with placement estimates, left the wires of about
# a hundred nets destroyed on the partition although it changed one cell (the pins of every net were as
# before), so those nets would have to be routed again. Here each round takes the worst path to every
# endpoint below the margin (ps, slow corner) and swaps each standard cell on it to its SLVT master of
# the same footprint, which keeps every pin and wire. Rounds stop when no endpoint is below the margin or
# no cell on those paths has a swap left. A cell on a path with less hold slack than hold_guard (ps,
# fast corner) keeps its master: on the clean-checkout partition, swaps to a 10 ps setup margin without
# that guard took hold from -9.0 to -3.9 ps, and to a 0 ps margin to +0.7 ps. Returns the number of
# cells swapped.
proc swap_setup_paths_to_slvt {margin rounds {hold_guard 15}} {
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        # Every cell is chosen before the first swap, and the hold search comes before the setup search:
        # each search frees the paths of the one before it, and the timer stopped with signal 6 and 11
        # on paths read after a later search.
        # Cells on the worst hold path to each endpoint with less than hold_guard of hold slack are left
        # alone.
        set hold_cells {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $hold_guard \
                -group_path_count 100000 -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] {
                if {[$pin is_top_level_port]} continue
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm ne "NULL"} {
                    dict set hold_cells [[$iterm getInst] getName] 1
                }
            }
        }
        set path_ends [find_timing_paths -path_delay max -slack_max $margin \
            -group_path_count 1000 -endpoint_path_count 1]
        set chosen {}
        foreach path_end $path_ends {
            foreach pin [[$path_end path] pins] {
                if {[$pin is_top_level_port]} continue
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL"} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [dict exists $chosen [$inst getName]]} continue
                if {[slvt_master $inst] eq "" || [dict exists $hold_cells [$inst getName]]} continue
                # A path's pins include its clock path; the tree's cells keep their masters, since a
                # faster branch moves every register on it (with them swapped, sign-off read hold at
                # the request pins -7.1 ps on 16 endpoints).
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
                dict set chosen [$inst getName] $inst
            }
        }
        set this_round 0
        dict for {name inst} $chosen {
            $inst swapMaster [slvt_master $inst]
            incr this_round
        }
        puts "setup swaps, round $round: [llength $path_ends] endpoints below $margin ps, $this_round cells to SLVT, [dict size $hold_cells] cells held for hold"
        incr swapped $this_round
        if {$this_round == 0} break
    }
    report_worst_slack -max
    return $swapped
}

# Cells on hold paths take their RVT masters
# The RVT master of a cell of the same footprint, or "" where there is none.
proc rvt_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} slow]} {
        return ""
    }
    set master [[ord::get_db] findMaster $slow]
    if {$master eq "NULL"} {
        return ""
    }
    set old [$inst getMaster]
    if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
        return ""
    }
    return $master
}

# Each standard cell on the worst hold path to every endpoint below margin (ps, 0 by default) takes its RVT
# master of the same footprint, if the worst setup path through its output keeps more than setup_guard
# (ps, slow corner). The clock tree's cells and the ports are left alone. On the swap round's partition,
# the one hold miss (-9.0 ps, a scan stitch) read -0.2 ps with its launching flop alone in RVT, and its
# setup paths kept 516 ps. Returns the number of cells swapped.
# Where block_margin (ps) is above zero, the worst hold path to every input pin of a hardened block
# below that margin is taken too: hold into a partition read 6 to 9 ps worse in flat timing than at
# either level (flat timing of the top's swap round: -4.3 ps at u_dim3 ld_valid_pin, which the top
# alone read above zero). Where slew_limit (ps) is above zero, a swapped cell that leaves a pin of its
# net within slew_margin of that limit at the slow corner takes its master back.
proc swap_hold_paths_to_rvt {setup_guard {block_margin 0} {slew_limit 0} {slew_margin 20} {margin 0}} {
    set candidates [hold_path_cells [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] rvt_master]
    set block_pins {}
    if {$block_margin > 0} {
        set block_pins [block_input_pins]
    }
    if {[llength $block_pins] > 0} {
        set candidates [dict merge $candidates [hold_path_cells [find_timing_paths -path_delay min -to $block_pins \
            -slack_max $block_margin -group_path_count 5000 -endpoint_path_count 1] rvt_master]]
    }
    # Setup through each candidate's output, read before any swap (each search frees the one before). A
    # register's swap also moves its own setup time, so its data inputs count too: on the top's swap round
    # with a block margin, the load register ld_data[4] took RVT for a hold path from its output, and
    # sign-off then read setup -10.2 ps at SS on the path into its D pin from load_data[4].
    set chosen {}
    set block [ord::get_db_block]
    dict for {name pin_name} $candidates {
        set worst 1e6
        foreach path_end [find_timing_paths -path_delay max -through [get_pins $pin_name] -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $path_end slack])}]
        }
        set inst [$block findInst $name]
        if {[[$inst getMaster] isSequential]} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
                set data_pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
                if {$data_pin eq ""} {
                    set worst -1e6
                    continue
                }
                set slack [get_property $data_pin slack_max]
                if {$slack ne "" && $slack < $worst} {
                    set worst $slack
                }
            }
        }
        if {$worst > $setup_guard} {
            lappend chosen $name
        }
    }
    set old_masters {}
    foreach name $chosen {
        set inst [$block findInst $name]
        dict set old_masters $name [[$inst getMaster] getName]
        $inst swapMaster [rvt_master $inst]
    }
    set reverted 0
    if {$slew_limit > 0} {
        set reverted [revert_swaps_over_slew $old_masters $slew_limit $slew_margin]
    }
    puts "hold swaps: [dict size $candidates] cells on hold paths below $margin ps (block inputs below $block_margin ps), [llength $chosen] to RVT, $reverted back for slew"
    report_worst_slack -min
    return [expr {[llength $chosen] - $reverted}]
}

# Input pins of the hardened blocks (signal nets only).
proc block_input_pins {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] == 0} {
        return {}
    }
    return [get_pins -of_objects [get_cells $names] -filter "direction == input"]
}

# Standard cells (not the clock tree's, not blocks) on the given hold paths that have a master from
# master_proc, as a dictionary of instance name to output pin name. Read at once: each search frees the
# path ends of the one before.
proc hold_path_cells {path_ends master_proc} {
    set cells {}
    foreach path_end $path_ends {
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
            set inst [$iterm getInst]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} continue
            if {[$master_proc $inst] eq ""} continue
            dict set cells [$inst getName] [get_full_name $pin]
        }
    }
    return $cells
}

# Swapped cells (dictionary of instance name to old master name) that drive a pin within margin (ps) of
# the slew limit at the slow corner take their old masters back. Returns how many did.
proc revert_swaps_over_slew {old_masters limit margin} {
    set block [ord::get_db_block]
    set reverted 0
    foreach pin [slew_violating_pins $limit $margin] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set name [[$driver getInst] getName]
        if {![dict exists $old_masters $name]} continue
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] eq [dict get $old_masters $name]} continue
        $inst swapMaster [[ord::get_db] findMaster [dict get $old_masters $name]]
        puts "slew guard: $name back to [dict get $old_masters $name] ([get_full_name $pin] within $margin ps of $limit ps)"
        incr reverted
    }
    return $reverted
}

# Buffers on hold paths take the delay cell of the same footprint
# After the RVT swaps, the partition's one hold miss (-0.19 ps at FF, ld_valid_pin to source_row[142]/SI,
# a scan stitch between two port registers 68 ps apart on the tree) ran through three BUFx2 hold buffers,
# all RVT already. HB2xp67 has BUFx2's outline, and its pins share the bars where the router lands: with
# the middle buffer swapped, that path read +9.7 ps at FF in the flow's timing of the routed partition.
# A buffer keeps its master unless every via and wire end on its pins fits the delay cell
# (vias_fit_master), so that no wire needs routing again.
# The delay cell of the same outline and threshold voltage, or "".
proc delay_cell_master {inst} {
    set old [$inst getMaster]
    if {![regexp {^BUFx\d+f?_ASAP7_75t_(L|R|SL)$} [$old getName] -> vt]} {
        return ""
    }
    foreach drive {1 2 3 4} {
        set master [[ord::get_db] findMaster HB${drive}xp67_ASAP7_75t_$vt]
        if {$master ne "NULL" && [$master getWidth] == [$old getWidth] && [$master getHeight] == [$old getHeight]} {
            return $master
        }
    }
    return ""
}

# A point of the die in the master's own coordinates, for the four row orientations.
proc master_point {inst x y} {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set dx [expr {$x - [$box xMin]}]
    set dy [expr {$y - [$box yMin]}]
    switch [$inst getOrient] {
        R0 { return [list $dx $dy] }
        MX { return [list $dx [expr {[$master getHeight] - $dy}]] }
        MY { return [list [expr {[$master getWidth] - $dx}] $dy] }
        R180 { return [list [expr {[$master getWidth] - $dx}] [expr {[$master getHeight] - $dy}]] }
    }
    return ""
}

# A box of the die in the master's own coordinates: {x0 y0 x1 y1}.
proc master_box {inst x0 y0 x1 y1} {
    lassign [master_point $inst $x0 $y0] ax ay
    lassign [master_point $inst $x1 $y1] bx by
    return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# Every shape of a master on one layer (pins by name, obstructions as OBS) that overlaps a window, clipped
# to it and sorted, so that two masters can be compared around a point.
proc master_shapes_in_window {master layer window} {
    lassign $window wx0 wy0 wx1 wy1
    set shapes {}
    set sources {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend sources [$mterm getName] $box
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend sources OBS $box
    }
    foreach {name box} $sources {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
        set x0 [expr {max([$box xMin], $wx0)}]
        set y0 [expr {max([$box yMin], $wy0)}]
        set x1 [expr {min([$box xMax], $wx1)}]
        set y1 [expr {min([$box yMax], $wy1)}]
        if {$x0 > $x1 || $y0 > $y1} continue
        lappend shapes [list $name $x0 $y0 $x1 $y1]
    }
    return [lsort $shapes]
}

# True when one landing (a via's bottom shape or a wire's end, in the master's own coordinates) on a pin's
# layer keeps the metal that the router checked: either the new master's shapes in the window are the old
# master's, or the landing lies wholly inside one shape of its own pin in the new master and no shape of
# another pin or obstruction in the window is new. In the second case the landing merges into the new
# pin without a notch, and nothing of another net comes nearer to it than before; only the pin's own
# metal differs around it (on the partition, a hold buffer's delay cell whose input arm is 13 nm longer).
proc landing_fits {old_master master terminal layer landing window} {
    set old_shapes [master_shapes_in_window $old_master $layer $window]
    set new_shapes [master_shapes_in_window $master $layer $window]
    if {$old_shapes eq $new_shapes} {
        return 1
    }
    foreach shape $new_shapes {
        if {[lindex $shape 0] ne $terminal && $shape ni $old_shapes} {
            return 0
        }
    }
    lassign $landing lx0 ly0 lx1 ly1
    set mterm [$master findMTerm $terminal]
    if {$mterm eq "NULL"} {
        return 0
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
            if {[$box xMin] <= $lx0 && [$box yMin] <= $ly0 && [$box xMax] >= $lx1 && [$box yMax] >= $ly1} {
                return 1
            }
        }
    }
    return 0
}

# True when every via and wire point of the instance's signal nets that lands on a pin's own layer inside
# that pin fits the new master (landing_fits). The window is the landing grown by 50 nm, more than the
# layer's spacing: a via that lies on the new pin but reaches past its edge, where the old pin was wider,
# left a 14 nm notch of M1 at two delay cells on the top (M1.W.1 at sign-off), and the delay cell's output
# pin of HB2xp67 starts 57 nm further in than BUFx2's, where the buffer's via would touch an obstruction.
proc vias_fit_master {inst master} {
    set old_master [$inst getMaster]
    set grow [expr {round(0.05 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            return 0
        }
        set pin_box [$iterm getBBox]
        set terminal [[$iterm getMTerm] getName]
        set new_mterm [$master findMTerm $terminal]
        if {$new_mterm eq "NULL"} {
            return 0
        }
        set pin_layers [lsort -unique [lmap box [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {$mpin getGeometry}]] {
            [$box getTechLayer] getName
        }]]
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        set width 0
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
                set layer [[$decoder getLayer] getName]
                set width [[$decoder getLayer] getWidth]
                continue
            }
            set boxes {}
            if {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
                lassign [$decoder getPoint] x y
                if {$op == $odb::dbWireDecoder_TECH_VIA} {
                    set via [$decoder getTechVia]
                } else {
                    set via [$decoder getVia]
                }
                set check_layer [[$via getBottomLayer] getName]
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $check_layer} {
                        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
                # The path goes on from the via's other layer.
                set bottom_layer [$via getBottomLayer]
                set top_layer [$via getTopLayer]
                if {$layer eq [$bottom_layer getName]} {
                    set layer [$top_layer getName]
                    set width [$top_layer getWidth]
                } elseif {$layer eq [$top_layer getName]} {
                    set layer [$bottom_layer getName]
                    set width [$bottom_layer getWidth]
                }
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [$decoder getPoint]
                set x [lindex $point 0]
                set y [lindex $point 1]
                set check_layer $layer
                set half [expr {$width / 2}]
                lappend boxes [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
            } else {
                continue
            }
            if {$x < [$pin_box xMin] || $x > [$pin_box xMax] || $y < [$pin_box yMin] || $y > [$pin_box yMax]} continue
            if {$check_layer ni $pin_layers} continue
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                set window [master_box $inst [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
                if {![landing_fits $old_master $master $terminal $check_layer [master_box $inst $x0 $y0 $x1 $y1] $window]} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Worst slack (ps) of the given kind through a pin, or 1e6 where no path runs through it.
proc worst_slack_through {pin_name kind} {
    set worst 1e6
    foreach path_end [find_timing_paths -path_delay $kind -through [get_pins $pin_name] -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

# Each endpoint below margin (ps, fast corner) has the buffers on its worst hold path swapped to their
# delay cells one at a time, from the endpoint back, until it reaches the margin. A buffer whose worst
# setup path (slow corner) would keep less than setup_guard (ps) after the swap goes back to its master.
# Returns the number of cells swapped.
# Endpoints at the input pins of hardened blocks are taken to block_margin (ps) where that is larger
# (see swap_hold_paths_to_rvt), and slew_limit and slew_margin guard the swaps as there.
proc swap_hold_paths_to_delay_cells {margin setup_guard {block_margin 0} {slew_limit 0} {slew_margin 20}} {
    set block [ord::get_db_block]
    set endpoints [hold_path_buffers [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] $margin]
    set block_pins {}
    if {$block_margin > $margin} {
        set block_pins [block_input_pins]
    }
    if {[llength $block_pins] > 0} {
        lappend endpoints {*}[hold_path_buffers [find_timing_paths -path_delay min -to $block_pins \
            -slack_max $block_margin -group_path_count 5000 -endpoint_path_count 1] $block_margin]
    }
    set swapped 0
    set refused 0
    set old_masters {}
    foreach entry $endpoints {
        lassign $entry endpoint buffers target
        foreach buffer $buffers {
            lassign $buffer name pin_name
            if {[worst_slack_through $endpoint min] >= $target} break
            set inst [$block findInst $name]
            set master [delay_cell_master $inst]
            if {$master eq ""} continue
            if {![vias_fit_master $inst $master]} {
                incr refused
                continue
            }
            set old [$inst getMaster]
            $inst swapMaster $master
            if {[worst_slack_through $pin_name max] < $setup_guard} {
                $inst swapMaster $old
                continue
            }
            dict set ::delay_cell_swaps $name [$old getName]
            dict set old_masters $name [$old getName]
            puts "hold delay cell: $name [$old getName] to [$master getName] for $endpoint"
            incr swapped
        }
    }
    set reverted 0
    if {$slew_limit > 0} {
        set reverted [revert_swaps_over_slew $old_masters $slew_limit $slew_margin]
        dict for {name old} $old_masters {
            if {[[[$block findInst $name] getMaster] getName] eq $old} {
                dict unset ::delay_cell_swaps $name
            }
        }
    }
    puts "hold delay cells: [llength $endpoints] endpoints below $margin ps (block inputs below $block_margin ps), $swapped buffers swapped, $reverted back for slew, $refused whose vias do not fit"
    report_worst_slack -min
    return [expr {$swapped - $reverted}]
}

# Each path end's endpoint, the buffers on its path that have a delay cell (from the endpoint back), and
# the target slack.
proc hold_path_buffers {path_ends target} {
    set endpoints {}
    foreach path_end $path_ends {
        set buffers {}
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
            set inst [$iterm getInst]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            if {[delay_cell_master $inst] eq ""} continue
            lappend buffers [list [$inst getName] [get_full_name $pin]]
        }
        lappend endpoints [list [get_full_name [$path_end pin]] [lreverse $buffers] $target]
    }
    return $endpoints
}
