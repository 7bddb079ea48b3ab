source [file join [file dirname [info script]] ../common/open.tcl]
open_stage 1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Banks by name
set named_banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        lappend named_banks [list [$inst getName] $inst]
    }
}
if {[llength $named_banks] != 16} {
    error "expected 16 fakeram7_256x32 banks, found [llength $named_banks]"
}
set banks [lmap entry [lsort -dictionary -index 0 $named_banks] {lindex $entry 1}]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Core size from the synthesized area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set macro_area [expr {16 * $bank_width * $bank_height}]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set core_width [expr {0.054 * round(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / 0.054)}]
set core_height [expr {0.54 * round($core_area / $core_width / 0.54)}]
set channel_width [expr {($core_width - 8 * $bank_width) / 4}]
set band_height [expr {$core_height - 2 * $bank_height}]
puts [format "cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um, channels %.2f um, middle band %.2f um" \
    $cell_area $macro_area $core_width $core_height $channel_width $band_height]
if {$channel_width < $::env(BANK_CHANNEL_WIDTH)} {
    error "channels of $channel_width um are narrower than BANK_CHANNEL_WIDTH"
}
if {$band_height < $::env(BAND_HEIGHT)} {
    error "middle band of $band_height um is lower than BAND_HEIGHT"
}

# Die and core
set margin $::env(CORE_MARGIN)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(MAKE_TRACKS)

# Bank placement
# One row of eight stands on the south edge and one on the north edge, with the band between them, so that
# every channel opens into the band and the band is the only horizontal way between channels. The banks
# block M1 to M4 and M5 runs north and south, so the pins stand over the channels and their wires run up them.
# Channel c serves banks 4c to 4c+3. Each load pair (2j, 2j+1) faces the same channel in one row, the
# west bank mirrored so that both pin edges face the channel; the non-pin edges of neighbouring pairs abut.
# The north row is also mirrored about x (MX, and R180 for the west bank), so that both rows turn the same
# pin end to the band: the clock pin, 0.55 um from the macro edge. In R0 the north banks put their first
# read-data pin 48 nm from the edge that faces the band, where every channel's wiring turns, and the
# router left 8 of its 15 markers there (ac40627). Every orientation used keeps the pins on a vertical edge,
# so the M4 pins keep their horizontal exit.
# Rows sit on the pin layer's track lattice, so that every bank pin lies on a track.
set channel_width [expr {0.054 * floor($channel_width / 0.054)}]
foreach term [$bank_master getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
        set pin_shape [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
        break
    }
}
set pin_grid [$block findTrackGrid [$pin_shape getTechLayer]]
lassign [$pin_grid getGridPatternY 0] track_origin track_count track_step
set pin_offset [expr {([$pin_shape yMin] + [$pin_shape yMax]) / 2}]
set mirrored_offset [expr {[$bank_master getHeight] - $pin_offset}]
set north_steps [expr {int(floor((($core_y1 - $bank_height) * $dbu - $track_origin + $mirrored_offset) / $track_step))}]
set south_steps [expr {int(ceil(($core_y0 * $dbu - $track_origin + $pin_offset) / $track_step))}]
set north_y [expr {double($track_origin - $mirrored_offset + $track_step * $north_steps) / $dbu}]
set south_y [expr {double($track_origin - $pin_offset + $track_step * $south_steps) / $dbu}]
puts [format "bank rows at %.3f and %.3f um, band %.3f um" $south_y $north_y [expr {$north_y - $south_y - $bank_height}]]
foreach inst $banks {
    set index [lsearch -exact $banks $inst]
    set pair_x [expr {$core_x0 + ($index / 4) * (2 * $bank_width + $channel_width)}]
    set north [expr {$index % 4 >= 2}]
    set y [expr {$north ? $north_y : $south_y}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $pair_x $y] -orientation [expr {$north ? "R180" : "MY"}] -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$pair_x + $bank_width + $channel_width}] $y] \
            -orientation [expr {$north ? "MX" : "R0"}] -exact
    }
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "bank %2d %-40s %s at %.3f %.3f" $index [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
# Every signal pin must lie on a track of its layer.
foreach inst $banks {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($y - $track_origin) % $track_step} {
            error "[$inst getName]/[[$iterm getMTerm] getName] at y [expr {double($y) / $dbu}] lies off the M4 tracks"
        }
    }
}

# Channel density
# The channels hold the address registers and bit selects but also carry the crossbar and the load bus
# to the bank pins, so placement in them is held to partial density. The band stays at full density.
foreach channel {0 1 2 3} {
    set x0 [expr {$core_x0 + $channel * (2 * $bank_width + $channel_width) + $bank_width}]
    foreach row_y [list $south_y $north_y] {
        create_blockage -region [list $x0 $row_y [expr {$x0 + $channel_width}] [expr {$row_y + $bank_height}]] \
            -max_density [expr {round(100 * $::env(BANK_CHANNEL_DENSITY))}]
    }
}

# Bridge density
# The band over each inner bank pair is the only horizontal way between two channels, and the detailed
# router failed there with the placer's logic on top of the through wires. Placement over the pairs is
# held to partial density, so the logic moves to the band over the channels.
foreach pair [expr {$::env(BRIDGE_DENSITY) < 1 ? {1 2 3} : {}}] {
    set x0 [expr {$core_x0 + $pair * (2 * $bank_width + $channel_width) - $bank_width}]
    set band_y0 [expr {$south_y + $bank_height}]
    create_blockage -region [list $x0 $band_y0 [expr {$x0 + 2 * $bank_width}] $north_y] \
        -max_density [expr {round(100 * $::env(BRIDGE_DENSITY))}]
}

# Rows and taps
# Rows stop MACRO_PIN_HALO short of every bank, which keeps cells off the pin edges.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_PIN_HALO) \
    -halo_width_y $::env(MACRO_PIN_HALO)

write_db $::env(RESULTS_DIR)/2_floorplan.odb
