source [file join [file dirname [info script]] ../common/open.tcl]
open_stage 2_floorplan.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# Rails on M1 and M2 feed the spine and channel rows and rise on M5 straps, which the partitions' own M5
# blocks from their outline. M6 to M9 cover the whole die, so the bumps on M9 reach every partition
# through the M6 straps that cross its M5 supply pins.
set pitch $::env(STRAP_PITCH)
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$pitch / 2}] -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$pitch / 2}] -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch $pitch -offset 2.0
# M8 and M9 pairs stand at half the bump pitch. At the full pitch, the M8 straps ran only under the VDD
# bump rows, and each VSS bump fed its M9 strap 20 um from the nearest M8 crossing: sign-off read 4.96%
# of drop on VSS against 2.87% on VDD (4d10586). At half the pitch both rails' bump rows lie on a crossing.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch [expr {$::env(BUMP_PITCH) / 2}] -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch [expr {$::env(BUMP_PITCH) / 2}] -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 and V8 arrays put cuts closer than the spacing rules allow.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dim_probe -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(RESULTS_DIR)/3_pdn.odb
