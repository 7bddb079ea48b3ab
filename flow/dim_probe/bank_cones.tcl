# Bank input cones, sourced by global_place.tcl before global placement.
# Each bank's exclusive input cone (the cells within BANK_CONE_LEVELS levels before its address, enable and
# write inputs whose every load is that bank or that cone) is set in a strip of its own channel, against its
# pin edge and at the band end, where its address, enable and clock pins stand. Timing-driven placement had
# put these cones up to 68 um from their pins, some in the channel on the far side of an abutted bank pair,
# so their nets turned round the pair's foot at the band, where the partition's router markers sat.
# The cone cells are held (FIRM) in their strips while global placement places the rest around them, and are
# released (PLACED) afterwards, for repair and legalization. Fence regions were tried first: the global
# placer counts every fixed cell of the core into each region's area and diverged (GPL-0302, GPL-0304).
set levels $::env(BANK_CONE_LEVELS)
set ::bank_cone_cells {}
if {$levels > 0} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set strip_width [expr {round($::env(BANK_CONE_WIDTH) * $dbu)}]
    set strip_height [expr {round($::env(BANK_CONE_HEIGHT) * $dbu)}]
    proc bank_fence_driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
        return ""
    }
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend banks $inst
        }
    }
    set fenced 0
    foreach bank [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] {
        set cone [dict create]
        set frontier {}
        set pin_x {}
        foreach iterm [$bank getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "" || [$net getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getName] eq "clk"} continue
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend pin_x $x
            }
            set driver [bank_fence_driver $net]
            if {$driver ne ""} {
                lappend frontier $driver
            }
        }
        for {set level 0} {$level < $levels} {incr level} {
            set next {}
            foreach inst [lsort -unique $frontier] {
                if {[dict exists $cone $inst] || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
                if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} continue
                set exclusive 1
                foreach out [$inst getITerms] {
                    if {![$out isOutputSignal]} continue
                    set net [$out getNet]
                    if {$net eq ""} continue
                    if {[llength [$net getBTerms]]} {
                        set exclusive 0
                    }
                    foreach load [$net getITerms] {
                        if {![$load isInputSignal]} continue
                        set load_inst [$load getInst]
                        if {$load_inst ne $bank && ![dict exists $cone $load_inst]} {
                            set exclusive 0
                            break
                        }
                    }
                }
                if {!$exclusive} continue
                dict set cone $inst 1
                foreach in [$inst getITerms] {
                    if {![$in isInputSignal]} continue
                    set net [$in getNet]
                    if {$net eq "" || [$net getSigType] ne "SIGNAL"} continue
                    set driver [bank_fence_driver $net]
                    if {$driver ne ""} {
                        lappend next $driver
                    }
                }
            }
            set frontier $next
        }
        if {![dict size $cone]} continue
        # The strip: in the channel beside the pin edge, at the end of the bank that faces the band.
        set box [$bank getBBox]
        set edge [lindex [lsort -integer -unique $pin_x] 0]
        if {abs($edge - [$box xMin]) < abs($edge - [$box xMax])} {
            set x0 [expr {[$box xMin] - $strip_width}]
            set x1 [$box xMin]
        } else {
            set x0 [$box xMax]
            set x1 [expr {[$box xMax] + $strip_width}]
        }
        if {[$box yMin] > $core_mid_y} {
            set y0 [$box yMin]
            set y1 [expr {[$box yMin] + $strip_height}]
        } else {
            set y0 [expr {[$box yMax] - $strip_height}]
            set y1 [$box yMax]
        }
        # Cells in rows from the band end of the strip, on the site grid, at half density.
        set site [[lindex [$block getRows] 0] getSite]
        set site_width [$site getWidth]
        set row_height [$site getHeight]
        set from_band [expr {[$box yMin] > $core_mid_y}]
        set x $x0
        set row 0
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $cone]] {
            set width [[$inst getMaster] getWidth]
            if {$x + $width > $x1} {
                set x $x0
                incr row
            }
            set y [expr {$from_band ? $y0 + $row * $row_height : $y1 - ($row + 1) * $row_height}]
            set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
            set sx [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
            $inst setLocation $sx $y
            $inst setPlacementStatus FIRM
            lappend ::bank_cone_cells $inst
            set x [expr {$sx + 2 * $width}]
        }
        incr fenced [dict size $cone]
        puts [format "bank cone %s: %d cells in %d rows at %.2f-%.2f x %.2f-%.2f um" [$bank getName] [dict size $cone] \
            [expr {$row + 1}] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
    }
    puts "bank cones: $fenced cells in [llength $banks] strips"
}
