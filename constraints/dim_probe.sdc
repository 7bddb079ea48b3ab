# Times in ps, capacitances in fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "dim_probe.sdc: unknown SIGNOFF_MODE '$mode'"
}

# core_clk
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 889
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# Both are static within a mode, low in function and high in shift. In shift, scan_en selects every
# scan input and opens every clock gate.
set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]

# Port electrical
# The partition's timing views leave the driver out, as write_timing_model would count it into every arc.
if {![info exists ::timing_model]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
if {$mode eq "shift"} {
    set budget [expr {0.3 * $period}]
} else {
    set budget [expr {0.6 * $period}]
}
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
