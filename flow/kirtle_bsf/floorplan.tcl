source [file join [file dirname [info script]] ../common/open.tcl]
open_stage 1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_names {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# Spreads the pins evenly over an edge from one coordinate to another, each on a track of its layer,
# in the order given.
proc place_pin_row {names edge layer_name from to} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set die [[ord::get_db_block] getDieArea]
    set width [expr {double([$layer getWidth]) / $::dbu}]
    set depth 0.5
    if {$edge in {left right}} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set step [expr {double($step) / $::dbu}]
    set origin [expr {double($origin) / $::dbu}]
    set spacing [expr {($to - $from) / [llength $names]}]
    if {$spacing < 2 * $step} {
        error "[llength $names] pins do not fit on $edge between $from and $to um"
    }
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $spacing}]
        set along [expr {$origin + $step * round(($along - $origin) / $step)}]
        switch $edge {
            left   { set location [list [expr {double([$die xMin]) / $::dbu + $depth / 2}] $along]; set size [list $depth $width] }
            right  { set location [list [expr {double([$die xMax]) / $::dbu - $depth / 2}] $along]; set size [list $depth $width] }
            bottom { set location [list $along [expr {double([$die yMin]) / $::dbu + $depth / 2}]]; set size [list $width $depth] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -placed_status
        incr index
    }
}

proc chain_pins {first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Partitions by dimension
set named_partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dim_probe"} {
        if {![regexp {(\d+)\D*$} [$inst getName] -> dimension]} {
            error "partition [$inst getName] carries no dimension number"
        }
        lappend named_partitions [list $dimension $inst]
    }
}
if {[llength $named_partitions] != 8} {
    error "expected 8 dim_probe partitions, found [llength $named_partitions]"
}
set partitions [lmap entry [lsort -integer -index 0 $named_partitions] {lindex $entry 1}]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# Die and core
# Columns step by a multiple of 0.432 um, the common pitch of the placement sites and of M5, so that
# every partition's M5 pins lie on the top's M5 tracks. That makes the channels 9.936 um wide.
set column_pitch [expr {0.432 * floor(($partition_width + $::env(CHANNEL_WIDTH)) / 0.432)}]
set channel_width [expr {$column_pitch - $partition_width}]
set spine_height [expr {0.27 * round($::env(SPINE_HEIGHT) / 0.27)}]
set core_x0 $::env(EDGE_MARGIN_X)
set core_y0 $::env(EDGE_MARGIN_Y)
set core_x1 [expr {$core_x0 + 3 * $column_pitch + $partition_width}]
set core_y1 [expr {$core_y0 + 2 * $partition_height + $spine_height}]
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]
puts [format "partition %.3f x %.3f um, channels %.3f um, spine %.3f um, die %.3f x %.3f um (%.3f:1)" \
    $partition_width $partition_height $channel_width $spine_height $die_width $die_height \
    [expr {$die_width / $die_height}]]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(MAKE_TRACKS)

# Partition placement
# Dimensions 2c and 2c+1 share column c. The upper row keeps R0, so its pin edge faces down onto the
# spine, and the lower row is mirrored about x so that its pins face up.
set spine_y0 [expr {$core_y0 + $partition_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
foreach inst $partitions {
    set dimension [lsearch -exact $partitions $inst]
    set x [expr {$core_x0 + ($dimension / 2) * $column_pitch}]
    if {$dimension % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $spine_y1] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MX
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "dimension %d %-20s %s at %.3f %.3f" $dimension [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}

# Channel blockages
# The channels between neighbouring partitions carry wires and repeaters only. Soft blockages keep the
# global placer out of them, while the repair steps may still put buffers there.
foreach column {0 1 2} {
    set x0 [expr {$core_x0 + $column * $column_pitch + $partition_width}]
    foreach {y0 y1} [list $core_y0 $spine_y0 $spine_y1 $core_y1] {
        set blockage [odb::dbBlockage_create $block \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round(($x0 + $channel_width) * $dbu)}] [expr {round($y1 * $dbu)}]]
        $blockage setSoft
    }
}

# Pins
# Key pins keep 2 um clear of the partitions, so that their wires enter the spine straight.
set columns {}
foreach column {0 1 2 3} {
    set x0 [expr {$core_x0 + $column * $column_pitch}]
    lappend columns [list $x0 [expr {$x0 + $partition_width}]]
}
set horizontal $::env(PIN_LAYER_HORIZONTAL)
set vertical $::env(PIN_LAYER_VERTICAL)

# Key input on the west and survivor output on the east, both level with the spine
set key_pins [concat key_valid key_ready [port_names key_data*]]
place_pin_row $key_pins left $horizontal [expr {$spine_y0 + 2}] [expr {$spine_y1 - 2}]
set out_pins [concat out_ready out_valid [port_names out_mask*] [port_names out_row_id*]]
place_pin_row $out_pins right $horizontal [expr {$spine_y0 + 2}] [expr {$spine_y1 - 2}]

# Load and register ports, scan on the south
# The load word is broadcast to every partition from the middle of the spine, where the arbiter sits, so
# the bitmap load enters at one micron a pin next to the centre channel, under the second column. The
# register port enters under the third column. Each column's scan chains enter and leave under that
# column. The wires rise to the spine over the lower partitions.
set load_pins [concat load_valid load_ready [port_names load_dim*] [port_names load_addr*] [port_names load_data*]]
set register_pins [concat reg_req reg_ack reg_write [port_names reg_addr*] [port_names reg_wdata*] [port_names reg_rdata*]]
lassign [lindex $columns 1] second_x0 second_x1
set load_x0 [expr {$second_x1 - [llength $load_pins]}]
place_pin_row [chain_pins 0 7] bottom $vertical {*}[lindex $columns 0]
place_pin_row [concat scan_en test_mode [chain_pins 8 15]] bottom $vertical $second_x0 $load_x0
place_pin_row $load_pins bottom $vertical $load_x0 $second_x1
place_pin_row [concat $register_pins [chain_pins 32 32] [chain_pins 16 23]] bottom $vertical {*}[lindex $columns 2]
place_pin_row [chain_pins 24 31] bottom $vertical {*}[lindex $columns 3]

# Clocks and resets in the centre channel
place_pin_row {core_rst_n core_clk reg_clk reg_rst_n} bottom $vertical [lindex $columns 1 1] [lindex $columns 2 0]

# Rows and taps
# Rows stop PARTITION_HALO short of each partition, which keeps cells off its pin edge.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(PARTITION_HALO) \
    -halo_width_y $::env(PARTITION_HALO)

write_db $::env(RESULTS_DIR)/2_floorplan.odb
