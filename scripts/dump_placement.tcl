# Cells and net pins of a database, as tab-separated text for scripts/congestion_units.py
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
    list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
        [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set cells [open $::env(OUT)/cells.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            incr pins
        }
    }
    puts $cells [join [list [$inst getName] [$master getName] {*}[centre [$inst getBBox]] $area $pins] \t]
}
close $cells

set nets [open $::env(OUT)/nets.tsv w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set fields [list [$net getName]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend fields [join [list [$inst getName] [[$inst getMaster] getName] [$iterm isOutputSignal] \
            {*}[centre [$inst getBBox]]] |]
    }
    foreach bterm [$net getBTerms] {
        lappend fields [join [list PORT [$bterm getName] [expr {[$bterm getIoType] eq "INPUT"}] \
            {*}[centre [$bterm getBBox]]] |]
    }
    puts $nets [join $fields \t]
}
close $nets
exit
