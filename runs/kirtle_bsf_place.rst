Top placement with the partition views
======================================

The first top placement ran against a stub partition view and missed by 232 ps at SS, on paths from
input ports into wide enables. This record covers the placements that followed with the views of the
placed partition (``build/dim_probe/views``, written from its ``5_place.odb`` with an ideal clock, so
every figure here that crosses a partition pin is an estimate until the routed views exist). All runs
are ``make kirtle_bsf-place`` with four threads, timed at SS (slow) and FF (fast) with placement
parasitics.

Real views, RTL before the fix
------------------------------

With the real views and the RTL of 7f68839, the worst paths were still the port inputs that the RTL
engineer was taking off wide enables. ``out_ready`` fed the 32-bit ``rows_out`` counter's enable
through a chain of OR gates::

    u_registers.rows_out[31]$_SDFFE_PN0P_/D  835.49 1110.50 -275.01 (VIOLATED)
    out_row_id[17]$_SDFF_PN0_/D              839.91 1100.15 -260.23 (VIOLATED)

The fix in a147d6a registers the port first, so the port drives only one-bit flags.

Load port under the west column
-------------------------------

With the fixed RTL, twelve endpoints were left, all on the bitmap load::

    load_ready (output)                      374.00  535.14 -161.14 (VIOLATED)
    u_arbiter.word_dim[1]$_DFF_P_/D          823.27  936.39 -113.13 (VIOLATED)

The load pins sat on the south edge under the west column, but the arbiter and the load registers
were placed in the middle of the spine (``load_ready`` register at x = 268 um), because the load word
is broadcast to all eight partitions from there. The path ran 260 um west along the spine and then
121 um down over ``u_dim1``, where no repeater can stand (157 ps on one wire, 476 ps slew). The
floorplan now puts the 82 load pins at one micron a pin beside the centre channel, under the second
column, and the scan pins of that column to its west.

Load port beside the centre channel, scan stitched
--------------------------------------------------

The scan chains are now stitched in the placement stage, after the first detailed placement, with
``flow/common/scan_stitch.tcl`` (33 chains, 3,032 scan flops, 32 lockup latches at the partition scan
inputs). One endpoint is left, a scan input in the functional mode, whose chain starts at a flop
across the spine from its pin::

    u_registers.replay_sampled[23]$_SDFF_PN0_/SI  819.46  833.32  -13.86 (VIOLATED)
    scan_in[2] (in) ... 7 buffers ... 566 ps of wire

That is inside the specification's placement budget of -45 ps.

========================================  ===========  ============  ===========
Run                                       WNS SS (ps)  TNS SS (ps)   hold (ps)
========================================  ===========  ============  ===========
stub view, RTL 50ba540                    -232         not recorded  not recorded
real views, RTL 7f68839                   -275.0       -161,657      +14.8
real views, RTL a147d6a, load west        -161.1       -456.6        +14.9
real views, RTL a147d6a, load central     -13.9        -13.9         +14.9
========================================  ===========  ============  ===========

The placed top holds 8 partitions and about 12,500 standard cells before the clock tree (placement
area 142,039 um2 with the partitions, 73% of the core). The 28 PDN-0195 warnings of the grid are
partial M5-to-M6 vias at the south ends of ``u_dim5``'s VDD straps (y = 5.69 um), where the M6 strap
only half covers the strap end; every strap keeps its other vias, and ``check_power_grid`` passes on
both nets.

Not checked here: hold at the partition pins rests on the view's ideal clock, and the placement
figures use the platform's average wire RC, which overstates the M6 and M7 wires over the partitions.
