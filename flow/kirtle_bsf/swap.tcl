# Swap round on the routed top
# The partition's ECO round (flow/dim_probe/eco.tcl) in its swap-only setting: SLVT drivers of the same
# footprint for pins within 20 ps of the slew limit, SLVT cells along setup paths below 0 ps, RVT cells and
# delay cells of the same outline on hold paths below zero. Every change keeps each cell's footprint and
# pins, so no net loses its wires and the router does not run. The top's own rerouting round (eco.tcl)
# stopped at 200 router markers on the clean-checkout route of the far-load tree stage (a pin without an
# access point, DRT-1231, and the 445 nets cleared around it; runs/kirtle_bsf_closure.rst), so the final
# stage starts from this round (FINAL_FROM in config.mk).
# The round places plain filler cells itself, so the final stage finds no room for more.
foreach {name value} {
    ECO_FROM 8_route
    ECO_TO 9_swap
    ECO_REPAIR_HOLD 0
    ECO_HOLD_SWAP 1
    ECO_HOLD_SWAP_SETUP_GUARD 50
    ECO_HOLD_DELAY_SWAP 1
    ECO_HOLD_DELAY_MARGIN 5
    ECO_VT_SLEW 1
    ECO_VT_CLOCK 0
    SLEW_LIMIT 320
    ECO_VT_SLEW_MARGIN 20
    ECO_SETUP_MARGIN 0
    ECO_SWAP_HOLD_GUARD -1000
    CLOCK_SLEW_TARGET 70
    ECO_CLOCK_LEAF_SPLIT 0
    ECO_REPAIR_SLEW 0
    ECO_HOLD_MARGIN 10
    ECO_DROUTE_END_ITER 16
} {
    set ::env($name) $value
}
source [file join [file dirname [info script]] ../dim_probe/eco.tcl]
