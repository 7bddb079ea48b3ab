# Delay padding of a built clock tree
# Every leaf net (a clock buffer or gate driving registers) is brought up to a target latency with chains of
# delay buffers. The padding that all leaves below a branch share goes once at the branch input, so a late
# group costs one chain rather than one per leaf. Leaves already later than the target are left as they are.

namespace eval clock_pad {
    variable latency
    variable leaf_mean
    variable added 0

    # Register clock pins of one clock, as "instance/pin", with their latency in ps at the corner
    proc measure {clock corner} {
        variable latency {}
        dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            dict set latency "[$inst getName]/[get_name [$pin port]]" [expr {[dict get $corners $corner] * 1e12}]
        }
    }

    # Output net of a clock buffer, inverter or gate; NULL for anything else
    proc output_of {inst} {
        if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            return NULL
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
        return NULL
    }

    # Mean latency of each leaf net below net, and the smallest shortfall against the target below it
    proc shortfall {net target} {
        variable latency
        variable leaf_mean
        set times {}
        set smallest inf
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set key "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $latency $key]} {
                lappend times [dict get $latency $key]
            } elseif {![[$inst getMaster] isBlock] && [set output [output_of $inst]] ne "NULL"} {
                set smallest [expr {min($smallest, [shortfall $output $target])}]
            }
        }
        if {[llength $times]} {
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict set leaf_mean [$net getName] $mean
            set smallest [expr {min($smallest, $target - $mean)}]
        }
        return $smallest
    }

    proc add_chain {iterm count master} {
        variable added
        set block [ord::get_db_block]
        set parent [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        for {set i 0} {$i < $count} {incr i} {
            set name clock_pad_$added
            incr added
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $net
            set parent $net
        }
        $iterm disconnect
        $iterm connect $parent
    }

    # Pads every branch input below net by its share of the shortfall, given the padding already above it
    # A register that hangs from a branch net, beside the buffers, gets a chain of its own.
    proc pad {net target step master above} {
        variable latency
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set key "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $latency $key]} {
                set count [expr {int(floor(($target - [dict get $latency $key] - $above) / $step))}]
                if {$count > 0} {
                    add_chain $iterm $count $master
                }
                continue
            }
            set output [output_of $inst]
            if {$output eq "NULL"} continue
            set need [shortfall $output $target]
            if {$need == inf} continue
            set count [expr {max(0, int(floor(($need - $above) / $step + 0.5)))}]
            if {$count} {
                add_chain $iterm $count $master
            }
            pad $output $target $step $master [expr {$above + $count * $step}]
        }
    }
}

# Pads the tree below root_net to the given quantile of its leaf nets' mean latencies at the corner, or to
# floor if that is later
proc pad_clock_tree {clock root_net corner quantile step master_name {floor 0}} {
    ::clock_pad::measure $clock $corner
    set ::clock_pad::leaf_mean {}
    ::clock_pad::shortfall $root_net 0
    set means [lsort -real [dict values $::clock_pad::leaf_mean]]
    if {![llength $means]} {
        error "no leaf nets with registers of $clock below [$root_net getName]"
    }
    set target [expr {max($floor, [lindex $means [expr {int($quantile * ([llength $means] - 1))}]])}]
    set before $::clock_pad::added
    ::clock_pad::pad $root_net $target $step [[ord::get_db] findMaster $master_name] 0
    puts [format "clock padding of %s: %d leaf nets from %.1f to %.1f ps, target %.1f ps, %d delay buffers" \
        $clock [llength $means] [lindex $means 0] [lindex $means end] $target [expr {$::clock_pad::added - $before}]]
}
