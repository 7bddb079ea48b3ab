# Swap round on the routed top
# The partition's ECO round (flow/dim_probe/eco.tcl) in its swap-only setting: SLVT drivers of the same
# footprint for pins within 20 ps of the slew limit, SLVT cells along setup paths below 0 ps, RVT cells and
# delay cells of the same outline on hold paths below zero. Every change keeps each cell's footprint and
# pins, so no net loses its wires and the router does not run. The top's own rerouting round (eco.tcl)
# stopped at 200 router markers on the clean-checkout route of the far-load tree stage (a pin without an
# access point, DRT-1231, and the 445 nets cleared around it; runs/kirtle_bsf_closure.rst), so the final
# stage starts from this round (FINAL_FROM in config.mk).
# Hold at the partitions' input pins is taken to 25 ps at the top: flat timing of this round's first
# database read -4.3 ps at u_dim3 ld_valid_pin (from u_arbiter.word_dim[2] through one AND3x1), where
# sign-off of the top alone read +14.5 ps, and -1.0 ps at u_dim2 req_keys_pin[58] (top +6.3 ps). The
# partition's views leave out two things that flat timing counts: the on-chip variation derates
# (write_timing_model applies none: a view written without them is the same) and the clock pin's
# transition (a view written with 35 ps on core_clk reads 7.2 ps more hold at FF than one with an ideal
# edge; runs/kirtle_bsf_closure.rst). A hold swap that leaves a pin within 20 ps of the 320 ps slew
# limit takes its master back.
# The round reads the SDC again on its extracted wires, so that its port budgets are the final stage's, and
# swaps to RVT on hold paths below 10 ps: on the mended top, sign-off read hold at SS on load_data[39] to
# ld_data[39] 6.5 ps worse than the final stage did (-3.84 against +2.70 ps), on the wire into the register.
# The hold swaps run in up to four passes: a pass reads only the worst path into each endpoint. On the top
# of f18c073's RTL one pass left hold at -5.09 ps at FF on port_rdata[3], from dim_enable[3] through the
# read multiplexer, a path that the pass had not read; three more passes on that final database swapped
# 39, 10 and 3 cells and read +3.64 ps.
# The round places plain filler cells itself, so the final stage finds no room for more.
foreach {name value} {
    ECO_FROM 8_route
    ECO_TO 9_swap
    ECO_REPAIR_HOLD 0
    ECO_HOLD_SWAP 1
    ECO_HOLD_SWAP_MARGIN 10
    ECO_HOLD_SWAP_PASSES 4
    ECO_READ_SDC_AFTER_SPEF 1
    ECO_HOLD_SWAP_SETUP_GUARD 50
    ECO_HOLD_DELAY_SWAP 1
    ECO_HOLD_DELAY_MARGIN 5
    ECO_HOLD_BLOCK_MARGIN 25
    ECO_HOLD_SLEW_GUARD 320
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
