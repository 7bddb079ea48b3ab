source [file join [file dirname [info script]] ../common/open.tcl]
source [file join [file dirname [info script]] ../common/eco_guides.tcl]
set ::clock_tree_built 1
open_stage start.odb

# Filler cells
# The start is the ECO round's database, which is filled, so the new cells need the fillers' sites.
remove_fillers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
write_def $results/start.def

# Global router session
# The resizer and odb report every change to the global router, which stops with signal 11 on the first
# swap unless its incremental mode has been started. Its end (global_route -end_incremental) is never
# called, since that rips up and unwires nets around the changed ones (route_guides_in_own_session).
global_route -start_incremental

# Registers by name
# Synthesis names each register bit NAME[BIT], with packed dimensions flattened into BIT.
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.+)\\\[(\d+)\\\]\$_} [$inst getName] -> name bit]} {
        dict set registers $name $bit $inst
    }
}

proc register {name bit} {
    if {![dict exists $::registers $name $bit]} {
        error "no register $name\[$bit\]"
    }
    return [dict get $::registers $name $bit]
}

# Net and cell edits
# Every net that gains or loses a pin is recorded, since only those nets lose their wires.
set touched {}
set added {}

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

proc new_cell {master_name name location} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    if {$inst eq "NULL"} {
        error "cell $name exists already"
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict set ::added $name $inst
    return $inst
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $name"
    }
    return $iterm
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no input"
}

proc distance {location other} {
    expr {abs([lindex $location 0] - [lindex $other 0]) + abs([lindex $location 1] - [lindex $other 1])}
}

# Buffer trees
# Repair left buffers and inverters between each register and its loads. A register output QN holds
# the inverted bit.
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        return buffer
    }
    if {[regexp {^INV} $master]} {
        return inverter
    }
    return ""
}

proc inverted_output {iterm} {
    expr {[[$iterm getMTerm] getName] eq "QN"}
}

# Loads of a net past its buffers and inverters, each with its inversion from the net
proc ends {net {inverted 0}} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set kind [repeater $inst]
        if {$kind eq ""} {
            lappend result [list $iterm $inverted]
        } else {
            lappend result {*}[ends [[output_of $inst] getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
        }
    }
    return $result
}

# Driver of a net before its buffers and inverters, with the inversion to the net
proc source_of {net {inverted 0}} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        error "[$net getName] has no driver"
    }
    set inst [$iterm getInst]
    set kind [repeater $inst]
    if {$kind eq ""} {
        return [list $iterm $inverted]
    }
    return [source_of [[input_of $inst] getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
}

# Polarity of a net against the bit that the register stores (1 for the inverted bit)
proc polarity {net register} {
    lassign [source_of $net] iterm inverted
    if {[$iterm getInst] ne $register} {
        error "[$net getName] is driven from [[$iterm getInst] getName], not [$register getName]"
    }
    expr {$inverted ^ [inverted_output $iterm]}
}

# A load is stored if it is a register pin: a data input of another stage or a scan input.
proc stored {iterm} {
    [[$iterm getInst] getMaster] isSequential
}

proc load_kind {net} {
    set kinds {}
    foreach end [ends $net] {
        dict set kinds [expr {[stored [lindex $end 0]] ? "stored" : "logic"}] 1
    }
    if {[dict size $kinds] == 2} {
        return mixed
    }
    return [lindex [dict keys $kinds] 0]
}

# Spare cells
# The spares stand in the lower channels with their inputs on a tie net. A spare serves a site only
# within spare_reach, since a longer detour costs more than a new cell placed at the site.
set spare_reach [expr {12 * $dbu}]
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set inputs 0
    set tied 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
            incr tied [string match spare_*_low [[$iterm getNet] getName]]
        }
    }
    if {$inputs && $tied == $inputs} {
        dict set spares [$inst getName] $inst
    }
}
puts "change order: [dict size $spares] unused spare cells"
set spares_used 0

proc take_spare {master_prefix location} {
    set best ""
    set best_distance $::spare_reach
    dict for {name inst} $::spares {
        if {![string match $master_prefix* [[$inst getMaster] getName]]} continue
        set spare_distance [distance [$inst getLocation] $location]
        if {$spare_distance <= $best_distance} {
            set best $inst
            set best_distance $spare_distance
        }
    }
    if {$best ne ""} {
        dict unset ::spares [$best getName]
        $best setDoNotTouch 0
        incr ::spares_used
    }
    return $best
}

# A cell from the spares, or a new one at the site
proc place_cell {master_prefix master_name name location} {
    set inst [take_spare $master_prefix $location]
    if {$inst eq ""} {
        set inst [new_cell $master_name $name $location]
    }
    return $inst
}

# Exclusive OR onto a net
# first, partner and target are {net polarity}, with polarity 1 for the inverted bit. A spare XOR2
# serves where the polarities suit it; a new cell is an XOR2 or an XNOR2 as they need.
proc add_xor {name first partner target location} {
    lassign $first first_net first_polarity
    lassign $partner partner_net partner_polarity
    lassign $target target_net target_polarity
    set plain [expr {($first_polarity ^ $partner_polarity) == $target_polarity}]
    set inst ""
    if {$plain} {
        set inst [take_spare XOR2 $location]
    }
    if {$inst eq ""} {
        set master [expr {$plain ? "XOR2x2" : "XNOR2x2"}]
        set inst [new_cell ${master}_ASAP7_75t_L $name $location]
    }
    attach [pin $inst A] $first_net
    attach [pin $inst B] $partner_net
    attach [pin $inst Y] $target_net
    return $inst
}

# Loads that must keep the stored bit
# After the XOR drives a register's old output net, the register pins on it go back to the register's
# own net. A buffer or inverter that feeds both kinds of load is copied for the register pins.
set copy_count 0
proc keep_stored {net raw} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[repeater $inst] eq ""} {
            if {[stored $iterm]} {
                attach $iterm $raw
            }
            continue
        }
        set out [[output_of $inst] getNet]
        switch [load_kind $out] {
            stored {
                attach $iterm $raw
            }
            mixed {
                incr ::copy_count
                set copy [new_cell [[$inst getMaster] getName] bank_keep_$::copy_count [$inst getLocation]]
                set copy_net [new_net bank_keep_net_$::copy_count]
                attach [input_of $copy] $raw
                attach [output_of $copy] $copy_net
                keep_stored $out $copy_net
            }
        }
    }
}

# Request path
# The bank of a lane is key bits 5 to 8, read only by the bank compare and the pool's bank field
# (rows are bits 9 to 16). Synthesis merged the FIFO head mux into that logic, so the head has no net
# for these bits. Each register that holds one of them, the pin register and every FIFO entry, gets
# an XOR with the same lane's bit 4 places up; the mux then passes key[8:5] ^ key[12:9].
set key_width 17
set bank_bit 5
set fold 4
set lanes [expr {[dict size [dict get $registers req_keys_pin]] / $key_width}]
set depth [expr {[dict size [dict get $registers u_fifo.entries]] / ($lanes * $key_width)}]
set request_sources {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    for {set b 0} {$b < $fold} {incr b} {
        set bit [expr {$lane * $key_width + $bank_bit + $b}]
        lappend request_sources req_keys_pin $bit
        for {set entry 0} {$entry < $depth} {incr entry} {
            lappend request_sources u_fifo.entries [expr {$entry * $lanes * $key_width + $bit}]
        }
    }
}

# Each partner bit comes from the lower rows, so it gets a driver of its own beside its register and
# the register's own loads keep their timing. A spare XOR2 takes the partner inverted by that driver,
# a new XNOR2 takes it buffered.
set folded 0
foreach {name bit} $request_sources {
    set register [register $name $bit]
    set partner [register $name [expr {$bit + $fold}]]
    set output [output_of $register]
    set net [$output getNet]
    set raw [new_net bank_raw_[incr folded]]
    attach $output $raw

    set xor [take_spare XOR2 [$register getLocation]]
    set needed 0
    if {$xor eq ""} {
        set xor [new_cell XNOR2x2_ASAP7_75t_L bank_xor_$folded [$register getLocation]]
        set needed 1
    }
    set partner_output [output_of $partner]
    if {[inverted_output $partner_output] != $needed} {
        set driver [place_cell INV INVx3_ASAP7_75t_L bank_partner_$folded [$partner getLocation]]
    } else {
        set driver [place_cell BUF BUFx4_ASAP7_75t_L bank_partner_$folded [$partner getLocation]]
    }
    set partner_net [new_net bank_partner_net_$folded]
    attach [input_of $driver] [$partner_output getNet]
    attach [output_of $driver] $partner_net

    attach [pin $xor A] $raw
    attach [pin $xor B] $partner_net
    attach [pin $xor Y] $net
    keep_stored $net $raw
}
puts "change order: $folded request registers folded, $copy_count buffers copied"

# Load path
# A load word covers key {address, half, 5'b0}, so its bank is {address[2:0], half} ^ address[6:3].
# The halves swap on address bit 3, and pair bit j gains address bit j+4. The new inputs come from
# the D pins of the load_row registers, which hold address[10:3] after their hold buffers, so the
# new paths keep that hold delay.
proc stored_input {register} {
    set output [output_of $register]
    foreach end [ends [$output getNet] [inverted_output $output]] {
        lassign $end iterm inverted
        if {[stored $iterm] && [[$iterm getMTerm] getName] eq "D"} {
            return [list [$iterm getNet] $inverted]
        }
    }
    error "[$register getName] feeds no register data input"
}

for {set j 0} {$j < 3} {incr j} {
    set pair [register u_load.pair $j]
    set address [register ld_addr_pin $j]
    set d [pin $pair D]
    set old [$d getNet]
    set old_polarity [polarity $old $address]
    set pair_net [new_net load_pair_net_$j]
    attach $d $pair_net
    add_xor load_pair_$j [list $old $old_polarity] [stored_input [register ld_addr_pin [expr {$j + 4}]]] \
        [list $pair_net $old_polarity] [$pair getLocation]
}

# Swap select
# Each side of the data registers gets its own select and complement driver, 32 muxes each.
lassign [stored_input [register ld_addr_pin 3]] swap_net swap_polarity
set words [dict size [dict get $registers even_data]]
foreach side {even odd} {
    set x 0
    set y 0
    for {set i 0} {$i < $words} {incr i} {
        lassign [[register ${side}_data $i] getLocation] register_x register_y
        incr x $register_x
        incr y $register_y
    }
    set centre [list [expr {$x / $words}] [expr {$y / $words}]]
    foreach role {select complement} {
        set inverting [expr {($role eq "complement") ^ $swap_polarity}]
        set prefix [expr {$inverting ? "INV" : "BUF"}]
        set driver [place_cell $prefix ${prefix}x2_ASAP7_75t_L load_${role}_$side $centre]
        set net [new_net load_${role}_net_$side]
        attach [input_of $driver] $swap_net
        attach [output_of $driver] $net
        dict set select_nets $side $role $net
    }
}

# Half swap
# ASAP7 has no MUX2: each mux is an AO22 on the select and its complement.
set mux_count 0
for {set i 0} {$i < $words} {incr i} {
    set even [register even_data $i]
    set odd [register odd_data $i]
    set even_old [[pin $even D] getNet]
    set odd_old [[pin $odd D] getNet]
    if {[polarity $even_old [register ld_data_pin $i]] != [polarity $odd_old [register ld_data_pin [expr {$i + $words}]]]} {
        error "even_data\[$i\] and odd_data\[$i\] take their data at opposite polarity"
    }
    foreach side {even odd} register [list $even $odd] straight [list $even_old $odd_old] crossed [list $odd_old $even_old] {
        set mux [place_cell AO22 AO22x2_ASAP7_75t_L load_swap_[incr mux_count] [$register getLocation]]
        set net [new_net load_swap_net_$mux_count]
        attach [pin $mux A1] [dict get $select_nets $side select]
        attach [pin $mux A2] $crossed
        attach [pin $mux B1] [dict get $select_nets $side complement]
        attach [pin $mux B2] $straight
        attach [pin $mux Y] $net
        attach [pin $register D] $net
    }
}
puts "change order: [dict size $added] cells added, $spares_used spare cells used, [dict size $spares] spare cells left"

# Only new cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets lose their wires
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "change order: [dict size $touched] nets rerouted"
route_guides_in_own_session 9_xor

# Detailed route
# Nets that kept their wires are fixed in the router's first three passes, which route only the new
# and touched nets; the passes after them repair around markers. The base's own markers stay in the
# report, so XOR_DROUTE_END_ITER caps the passes that would chase them. The router can stop on a pin
# without an access point (DRT-1231) on a net that kept its wires. That net then loses its wires too,
# and the route runs again.
file delete $::env(REPORTS_DIR)/9_xor_drc.rpt
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $::env(REPORTS_DIR)/9_xor_drc.rpt -droute_end_iter $::env(XOR_DROUTE_END_ITER) -verbose 1
    } message]
    set router_log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $router_log -> pin_name]} {
        error $message
    }
    set net [[$block findITerm $pin_name] getNet]
    puts "change order: $pin_name has no access point, [$net getName] loses its wires"
    odb::dbWire_destroy [$net getWire]
}
set markers 0
if {[file exists $::env(REPORTS_DIR)/9_xor_drc.rpt]} {
    set drc_report [open $::env(REPORTS_DIR)/9_xor_drc.rpt]
    set markers [regexp -all {violation type} [read $drc_report]]
    close $drc_report
}
puts "change order: $markers router markers"

write_db $results/9_xor.odb
write_verilog $results/9_xor.v
