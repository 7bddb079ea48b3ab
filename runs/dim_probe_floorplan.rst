Partition floorplan: bank rows on both edges
============================================

The first global route of the partition overflowed (runs/dim_probe_place.rst), because the banks block M1 to M4 and M5 runs north and south, so the band under the two bank rows was the only horizontal path between the four channels. We compared three floorplans that keep the specification's 48% starting utilization, 1:1.3 and every port on the south edge, each on the same netlist from ``1_synth.odb``. These runs went through floorplan, grid, scan swap, timing-driven global placement, design repair, detailed placement and scan stitching, then global route with 30 iterations at the flow's adjustments (M2 0.25, M3 to M5 0.15). They left out timing repair, the clock tree and its hold buffers, so their overflow is lower than the full flow's 8,351 for the same floorplan.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Core (um)
     - Overflow
     - Where
     - Wire (um)
     - Placed WNS SS (ps)
   * - Both rows north, band south (committed before)
     - 148.12 x 113.94
     - 4,318
     - 3,042 horizontal over the banks, 1,086 in the band
     - 388k
     - +35.7
   * - 7 um gap between the rows
     - 145.80 x 115.56
     - 4,288
     - over the banks, in the band and the gap
     - 419k
     - +11.4
   * - Per-bank cells moved into their own channel
     - 148.12 x 113.94
     - 9,079
     - over the banks
     - 479k
     - -78.7
   * - One row on each edge, band in the middle
     - 148.12 x 113.94
     - 0
     -
     - 267k
     - +58.9

A gap between the rows takes its height from the band, so the horizontal room stays 31.5 um in total and the overflow stays where it was. Moving each bank's crossbar cells into its channel sends the pool's shared fields up every channel, which is worse. With one row on the south edge and one on the north, every channel opens into the band from both sides, no bank pin is more than 42 um from the band, and 139 of the 143 port registers move into the lower channels next to their pins, so the band holds only the pool, the FIFO and the completion buffer. The wire falls by 31%.

It still has 3,339 overflow at the earlier adjustments (M2 0.5, M3 to M5 0.3), concentrated over the two inner bank pairs, so the band there is the next thing to watch.

A review of the change found that 74 of the 168 pins still stood over lower banks, whose wires the global router had taken sideways through the 1 um strip between the die edge and the lower row, outside the core, and that ``core_clk`` put the root gate inside a bank. The pins now stand only over the channels, grouped by bus, with ``core_clk`` at the middle of the second channel.

The floorplan is now the split one (flow/dim_probe/floorplan.tcl). The channel-mouth buffers of the first placement are no longer inserted, because every channel now opens into the band. scripts/check_floorplan.py passes on it (48.52%, 1.300, R0 and MY in pairs, four channels, 168 pins on the south edge). Not yet run on it: the full flow with timing repair, the clock tree and hold repair through global route (started with this change), detailed route and sign-off.

Full flow on the new floorplan
------------------------------

Commit 4088c3e, ``make dim_probe-grt`` on eight threads: placement, scan stitching, the clock tree with its repair, then global route and repair on the global routes. Global route needed a few extra iterations and ended with no overflow::

    M2              319991        110126           34.42%             0 /  0 /  0
    M4              349472         87176           24.95%             0 /  0 /  0
    Total          1443095        394828           27.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 277268 um

The pins over the channels put the root gate at the foot of the second channel, and the port registers stay inside the 44 ps window at both corners on global-route wires::

    core_clk slow: 1652 registers at 460.0 (-32.6 to +36.9), 157 port registers at -3.8 (-20.5 to +16.6)
    core_clk fast: 1652 registers at 255.3 (-24.5 to +30.0), 157 port registers at +8.1 (-10.8 to +30.0)
    worst slack max -0.41
    worst slack min 15.01

==============================  ============  ============  ============  ==========
Stage (flow timer)              WNS SS (ps)   TNS SS (ps)   hold (ps)     overflow
==============================  ============  ============  ============  ==========
placed                          +4.5          0             -4.1
clock tree, repaired            -1.7          -1.7          +10.7
global route, before repair     -94.6         -4,494        -11.3         0
global route, repaired          -0.4          -0.4          +15.0         0
==============================  ============  ============  ============  ==========

The worst path before repair ran from an SRAM read into ``u_completion.hits``. About twenty inputs still miss the 320 ps slew limit by up to 11 ps after repair. Detailed routing was then run from this database (commit 13dde49, ``make dim_probe-route`` on twelve threads, after the stage's layer options were replaced by ``set_routing_layers``). The marker count fell at every pass until the session ended, with the run still going::

    [INFO DRT-0199]   Number of violations = 6680.
    [INFO DRT-0199]   Number of violations = 5943.
    [INFO DRT-0199]   Number of violations = 1318.
        Completing 40% with 1256 violations.

So there is no routed partition yet. GDS, the routed views and the sign-off run were not made.
