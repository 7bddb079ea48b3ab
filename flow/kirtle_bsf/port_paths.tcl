# Port-path repairs for the global-route stage

# Surplus hold buffers on setup misses
# Hold repair in the tree stage ran against the tree's latencies before the register tree was balanced
# again on routed wires. On the load inputs it left three hold buffers (hold13625, hold13516,
# hold13517 on load_dim[2], b604fcb) that the routed clock no longer needs: sign-off read +109 ps of
# hold at FF through them and -109.2 ps of setup at SS. For every endpoint that misses setup, each
# hold buffer on its worst path is taken out while the hold slack through it, less its own fast delay,
# keeps the margin. The buffer's input and output arrivals give that delay at the early corner.
proc remove_surplus_hold_buffers {margin} {
    set removed 0
    set checked 0
    # The paths are read in full before any change, since a change invalidates them.
    set names {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[string match hold* $name] && $name ni $names} {
                lappend names $name
            }
        }
    }
    foreach name $names {
        # An earlier endpoint's path may have taken it out already. remove_buffers with no
        # instance strips every buffer, so the name is checked first.
        if {[llength [get_cells -quiet $name]] != 1} continue
        incr checked
        set cell [get_cells $name]
        set input [get_pins -of_objects $cell -filter "direction==input"]
        set output [get_pins -of_objects $cell -filter "direction==output"]
        if {[llength $input] != 1 || [llength $output] != 1} continue
        set delay_rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
        set delay_fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
        set slack [get_property $output slack_min]
        if {$slack - max($delay_rise, $delay_fall) >= $margin} {
            if {[catch {remove_buffers $name} message]} {
                puts "surplus hold buffer $name kept: $message"
            } else {
                incr removed
            }
        }
    }
    puts "surplus hold buffers on setup misses: $removed of $checked removed"
    return $removed
}

# Scan-input hold
# The chains' first wires from the scan_in ports read about twice the capacitance on the global routes
# that extraction gives (scan_in[25]: 23.0 against 11.6 fF), and their capture registers 20 ps earlier,
# so the flow read +26.9 ps of hold where sign-off read -22.6 ps at FF and -32.6 ps at SS (b604fcb).
# These paths have no functional setup check and 10 ns in shift, so each scan input's endpoints are held
# to a wider margin by buffers at the endpoint: one for every step ps of slack missing. The new cells are
# made in odb, so this runs in the clock stage's session (clock_routed.tcl): in the session that repairs,
# they stop the resizer with inconsistent parasitics (EST-0104).
proc pad_scan_input_hold {margin buffer_cell step} {
    set padded 0
    set buffers 0
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -from [get_ports scan_in*] -slack_max $margin \
                          -group_path_count 1000 -endpoint_path_count 1] {
        lappend ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }
    foreach end $ends {
        lassign $end pin_name slack
        set pin [get_pins $pin_name]
        set count [expr {int(ceil(($margin - $slack) / $step))}]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        lassign [$iterm getAvgXY] -> x y
        # Cells are made in odb: insert_buffer crashed here in its name uniquifier (signal 11) and, with
        # names given, in its legalizer (signal 8). The caller legalizes and routes them, in a later session.
        set block [ord::get_db_block]
        set master [[ord::get_db] findMaster $buffer_cell]
        for {set i 0} {$i < $count} {incr i} {
            set name scan_hold_$buffers
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            set from [$iterm getNet]
            $iterm disconnect
            [$buffer findITerm A] connect $from
            [$buffer findITerm Y] connect $net
            $iterm connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr buffers
        }
        incr padded
    }
    puts "scan-input hold: $padded endpoints under $margin ps, $buffers buffers"
    return $buffers
}
