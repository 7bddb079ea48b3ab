source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan flops
# The flow's scan_replace does not handle this library, so each DFFHQN is rebuilt as its SDFH twin under the
# same name. Both have only QN, and SDFH gives QN = !SI in shift. Until the chains are stitched by location,
# SI takes the flop's own QN, which puts the load of a chain on QN without a tie cell for every flop.
set excluded [env_var_or_empty SCAN_EXCLUDED_REGISTERS]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
    set name [$inst getName]
    if {[lsearch -glob $excluded $name] >= 0} continue
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    set output [[$scan_inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_QN]
        [$scan_inst findITerm QN] connect $output
    }
    [$scan_inst findITerm SI] connect $output
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Clock gate test enables
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
}

# Ties left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

global_connect
set plain [llength [lmap inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    set inst
}]]
puts "scan flops swapped $swapped, clock gates moved to scan_en $gates, plain flops left $plain"
write_db $::env(RESULTS_DIR)/4_scan.odb
