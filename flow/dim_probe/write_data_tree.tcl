# Write-data trees by location, sourced by place.tcl ahead of repair.
# Each write-data bit drives the same wd_in pin of eight banks (the even or the odd ones), two in each channel.
# repair_design clustered those loads by its own estimate and left branches such as a buffer in the channel
# of banks 10 and 11 driving banks 2 and 6, 50 to 85 um to the west, round the foot of an abutted bank pair.
# Here each such net gets one buffer for each channel, in the band at the channel's pin edge, driving that
# channel's banks; repair may still buffer the trunk from the driver to those buffers.
if {$::env(WRITE_DATA_TREE)} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set band_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set offset [expr {round(2.0 * $dbu)}]
    set master [[ord::get_db] findMaster $::env(WRITE_DATA_TREE_BUF)]
    proc write_data_driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return ""
    }
    proc write_data_is_buffer {inst} {
        string match BUF* [[$inst getMaster] getName]
    }
    # Root nets: walk up from each bank write-data pin through buffers.
    set roots [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![string match wd_in* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq ""} continue
            while {1} {
                set driver [write_data_driver $net]
                if {$driver eq "" || ![write_data_is_buffer [$driver getInst]]} break
                set net [[[$driver getInst] findITerm A] getNet]
            }
            dict set roots $net 1
        }
    }
    set rebuilt 0
    set buffers 0
    dict for {root -} $roots {
        # Leaves and old buffers of the tree; a tree with any other load is left alone.
        set leaves {}
        set old {}
        set nets [list $root]
        set pure 1
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] && [string match wd_in* [[$iterm getMTerm] getName]]} {
                    lappend leaves $iterm
                } elseif {[write_data_is_buffer $inst]} {
                    lappend old $inst
                    lappend nets [[$inst findITerm Y] getNet]
                } else {
                    set pure 0
                }
            }
            if {[llength [$net getBTerms]]} {
                set pure 0
            }
        }
        if {!$pure || [llength $leaves] < 4} continue
        foreach inst $old {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        # One buffer for each channel: the loads' pin edges, grouped with the channel side.
        set channels [dict create]
        foreach leaf $leaves {
            set bank [[$leaf getInst] getBBox]
            lassign [$leaf getAvgXY] found x y
            if {abs($x - [$bank xMin]) < abs($x - [$bank xMax])} {
                set x [expr {[$bank xMin] - $offset}]
            } else {
                set x [expr {[$bank xMax] + $offset}]
            }
            dict lappend channels $x $leaf
        }
        dict for {x channel_leaves} $channels {
            set name wd_tree_$buffers
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            foreach leaf $channel_leaves {
                $leaf disconnect
                $leaf connect $net
            }
            [$inst findITerm Y] connect $net
            [$inst findITerm A] connect $root
            $inst setLocation $x $band_y
            $inst setPlacementStatus PLACED
            incr buffers
        }
        incr rebuilt
    }
    global_connect
    puts "write-data trees: $rebuilt nets, $buffers channel buffers"
}
