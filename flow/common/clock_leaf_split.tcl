# Clock leaves over a slew target
# Sign-off holds clock pins to 60 ps of slew at TT. Where a leaf's routed wire alone breaks that, the
# leaf's driver is copied, and every copy drives a run of group_size loads in order of x, placed at their
# centre. Nets with a single load (a bank's gated clock) are left alone: a copy cannot shorten them.
# With block_pin set, the hardened blocks' pins of that name (their clock input) are read instead of the
# registers' clock pins, and only nets whose loads are all such pins are split.
# The caller legalizes and routes the new cells; start an incremental global route before calling this.
proc split_slow_clock_leaves {target group_size {block_pin ""}} {
    set block [ord::get_db_block]
    set slow_leaves {}
    set pins [sta::all_registers -clock_pins]
    set blocks_only [expr {$block_pin ne ""}]
    if {$blocks_only} {
        set pins {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] eq $block_pin} {
                    lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                }
            }
        }
    }
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
        if {$slew > $target} {
            set iterm [sta::sta_to_db_pin $pin]
            dict set slow_leaves [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    set copies 0
    set split_nets 0
    dict for {name net} $slow_leaves {
        set driver [[$net getFirstOutput] getInst]
        set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set loads [lsort -integer -index 0 [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] ? [continue] : [list [lindex [$iterm getAvgXY] 1] $iterm]}
        }]]
        # Only buffers are copied: a clock gate's copy would need its enable too.
        if {[llength $inputs] != 1 || [llength $loads] <= $group_size} continue
        if {$blocks_only && [llength [lmap member $loads {
            expr {[[[[lindex $member 1] getInst] getMaster] isBlock] ? [continue] : 1}
        }]]} continue
        set input [lindex $inputs 0]
        set groups [expr {int(ceil(double([llength $loads]) / $group_size))}]
        for {set group 1} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
            set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split$group]
            set copy_net [odb::dbNet_create $block [$net getName]_split$group]
            $copy_net setSigType CLOCK
            [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
            [$copy findITerm Y] connect $copy_net
            set x 0
            set y 0
            foreach member $members {
                set iterm [lindex $member 1]
                lassign [$iterm getAvgXY] -> pin_x pin_y
                incr x $pin_x
                incr y $pin_y
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
            $copy setPlacementStatus PLACED
            incr copies
        }
        incr split_nets
    }
    puts "clock leaves over $target ps: [dict size $slow_leaves], split: $split_nets, driver copies: $copies"
    return $copies
}
