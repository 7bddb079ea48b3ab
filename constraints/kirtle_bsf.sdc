# Times in ps, capacitances in fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "kirtle_bsf.sdc: unknown SIGNOFF_MODE '$mode'"
}

# Clocks
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 889
}
set reg_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# Test controls
# Both are static within a mode, low in function and high in shift. In shift, scan_en selects every
# scan input and opens every clock gate, and test_mode takes the resets around their synchronizers.
set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]

# Port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

proc set_port_budget {outside budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

set key_inputs [get_ports {key_valid key_data[*]}]
set load_inputs [get_ports {load_valid load_dim[*] load_addr[*] load_data[*]}]
set out_inputs [get_ports out_ready]
set reg_held [get_ports {reg_write reg_addr[*] reg_wdata[*]}]
set reg_inputs [concat [get_ports reg_req] $reg_held]
# Chains 0 to 31 shift on core_clk, and chain 32 holds the register port's reg_clk registers.
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set resets [get_ports {core_rst_n reg_rst_n}]

if {$mode eq "func"} {
    # key input, bitmap load and survivor output
    set_port_budget $core_outside 355 $key_inputs [get_ports key_ready]
    set_port_budget $core_outside 490 $load_inputs [get_ports load_ready]
    set_port_budget $core_outside 400 $out_inputs [get_ports {out_valid out_mask[*] out_row_id[*]}]

    # register port
    set_port_budget $reg_outside 4000 $reg_inputs [get_ports {reg_ack reg_rdata[*]}]

    # scan and test ports
    set_port_budget $core_outside [expr {0.3 * $core_period}] $core_scan_inputs $core_scan_outputs
    set_port_budget $reg_outside [expr {0.3 * $reg_period}] [get_ports {scan_in[32]}] [get_ports {scan_out[32]}]
} else {
    # every port, scan shift
    set_port_budget $core_outside [expr {0.3 * $core_period}] \
        [concat $key_inputs $load_inputs $out_inputs $core_scan_inputs [get_ports core_rst_n]] \
        [concat [get_ports {key_ready load_ready out_valid out_mask[*] out_row_id[*]}] $core_scan_outputs]
    set_port_budget $reg_outside [expr {0.3 * $reg_period}] \
        [concat $reg_inputs [get_ports {scan_in[32] reg_rst_n}]] \
        [get_ports {reg_ack reg_rdata[*] scan_out[32]}]
}

# Asynchronous resets
# Each reset reaches the asynchronous pins of its own synchronizer, and core_rst_n also those of the
# register port's core-reset watch on reg_clk (u_reg_port.u_core_watch). Each synchronizer resolves a
# release close to the clock edge, so those paths keep a bound of one core period beyond the reset's input
# delay, and no removal check. In shift, test_mode also takes both resets around their synchronizers to
# every register, and those paths are timed as ordinary inputs above.
set reset_synchronizers [get_cells {u_core_reset.u_first u_core_reset.u_second u_reg_reset.u_first u_reg_reset.u_second u_reg_port.u_core_watch.u_first u_reg_port.u_core_watch.u_second}]
set reset_bound [expr {$core_period + ($mode eq "shift" ? 0.3 * $core_period : 0)}]
set_max_delay -ignore_clock_latency $reset_bound -from $resets -to $reset_synchronizers
set_false_path -hold -from $resets -to $reset_synchronizers

# Register port crossing
# The request level, the acknowledge level and reg_ack (into the core as taken) each cross through a
# two-flop synchronizer. One core period bounds each crossing wire, well inside the cycle that the first
# stage has to settle. Hold is not checked across the clocks, because neither side samples on a known edge
# of the other.
set request_sync [get_cells u_registers.u_request_sync.first_stage*]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to $request_sync
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync
set taken_sync [get_cells u_registers.u_taken_sync.first_stage*]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to $taken_sync
set_false_path -hold -from [get_clocks reg_clk] -to $taken_sync
set ack_sync [get_cells u_reg_port.u_ack_sync.first_stage*]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $ack_sync
set_false_path -hold -from [get_clocks core_clk] -to $ack_sync

# The host holds reg_write, reg_addr and reg_wdata from the rise of reg_req until reg_ack, and the core
# reads them only once the synchronized request is seen, at least a reg_clk cycle and two core cycles
# later. Read data is held the same way until the acknowledge has been seen on reg_clk. A bound of one
# core period, after the port's own budget on the way in, keeps held data settled before that edge.
set_max_delay -ignore_clock_latency [expr {4000 + $core_period}] -from $reg_held -to [get_clocks core_clk]
set_false_path -hold -from $reg_held -to [get_clocks core_clk]
set read_capture [get_cells u_reg_port.rdata_held*]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $read_capture
set_false_path -hold -from [get_clocks core_clk] -to $read_capture
