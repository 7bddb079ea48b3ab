# Two port registers behind a clock buffer ten times slower than its Liberty, far beyond the specification's 44 ps spread
foreach pin [get_pins -quiet {key_ready$_SDFF_PN0_/CLK req_valid_pin$_DFF_P_/CLK}] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    foreach cell [get_cells -quiet -of_objects $driver] {
        set_timing_derate -early 10 -cell_delay $cell
        set_timing_derate -late 10 -cell_delay $cell
    }
}
