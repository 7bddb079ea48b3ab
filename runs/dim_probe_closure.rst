Partition closure: band congestion, scan_en tree and route
=========================================================

Where the router failed
-----------------------

The capped route of 9bd126b left 227 markers (53% of them end-of-line keep-out on M2 and M4, 50 shorts). Binned at 4 um, they sat in two places of the middle band: x 64 to 76 um, y 40 to 68 um (160 markers), and x 36 to 40 um, y 60 to 64 um (28). Both lie over an inner bank pair (x 30 to 46, 67 to 83 and 104 to 120 um). The banks block M1 to M4 and M5 runs north and south, so the band over a pair is the only horizontal way between two channels, and it carries every wire from one channel to the next on M2 and M4.

scripts/dump_placement.tcl and scripts/congestion_units.py give each logic cell the unit of the registers that it drives and count the nets across a vertical cut. On the routed database of 9bd126b:

==================================  ============================================================
Place                               Contents
==================================  ============================================================
x 64-76, y 56-64 um (over pair 2)   414 cells: 215 of bank 5's crossbar select, 106 of the shared crossbar, 18 of ``result_tag``
x 32-44, y 60-64 um (over pair 1)   212 cells: 113 of the pool, 97 of ``grant_source``
cut at x = 75 um                    922 nets: 137 crossbar, 72 bank 13 select, 69 ``result_tag``
cut at x = 38 um                    775 nets: 158 pool, 133 ``grant_source``, 70 grant to pool
==================================  ============================================================

The cell density there was only 40 to 45%, but the pin density reached 20 to 24 pins per um2 against 13 to 17 in the rest of the band. So the through wires met the pins of the logic that the placer had put on the same few tracks, and the router could not finish them.

Fix
---

The floorplan stage now holds placement over each inner pair's part of the band to 30% (BRIDGE_DENSITY), with the same partial blockages that steer the channels, which come off before legalization. The logic moves to the band over the channels. The global-route adjustments are unchanged, so the capacity that global route sees is unchanged too.

Two other changes went into the same run. The scan_en tree is built by location after global placement: the repair tree of timing-driven placement (107 buffers) is taken out, and 107 BUFx4 leaves (one for each 15 um square, at most 24 enables each), six BUFx8 branches and a BUFx12 trunk beside the port buffer take its place. Placement also sets scan_en false, as the later stages do, because the first try repaired 1,705 scan-enable endpoints that sign-off never times. A first run also capped the tree builder's leaf clusters at 20 um and 16 sinks, for the 149 ps clock-pin slew. It made the registers spread -61 to +36 ps about the mean at SS (from -32 to +31) and left hold at -32.9 ps after repair at global route, so it was taken back. The slow clock leaves are split after routing instead, where their slew is measured on the real wires.

Global route of three placements (4 threads each, flow timer after repair at global route):

===========================  ===========  ===========  ============  ===========  ==========  ===========
Run                          Bridges      Wire (um)    M2/M3 used    WNS (ps)     TNS (ps)    Hold (ps)
===========================  ===========  ===========  ============  ===========  ==========  ===========
9bd126b                      none         280,481      34.8/37.1%    -1.6         -2.3        +2.7
without bridges (c)          none         277,051      33.8/36.3%    -15.0        -34.5       +13.2
with bridges (b2)            30%          331,696      40.8/44.5%    +0.5         0           +10.4
===========================  ===========  ===========  ============  ===========  ==========  ===========

The bridges cost 18% more wire, because the logic moves away from the shortest path, but they halve the cells over the pairs (214 and 65 cells in the two places above) while the nets across the cuts stay as many (947 and 742). Both runs ended global route with no overflow.

Detailed route without a pass cap
---------------------------------

``make dim_probe-route`` on the bridge placement (8 threads, DROUTE_END_ITER 64) converged faster than the route of 9bd126b at every pass:

===========  =======  =======  =====  =====  =====  =====  =====  =====
Pass         0        2        5      10     14     20     30     41
===========  =======  =======  =====  =====  =====  =====  =====  =====
9bd126b      19,498   8,445    1,405  462    227    (capped)
bridges      18,481   7,212    882    217    103    41     30     26
===========  =======  =======  =====  =====  =====  =====  =====  =====

It did not end on its own: from pass 21 it held between 26 and 50 markers (metal spacing, shorts and end-of-line on M2 to M4), with the router's wider rip-up passes (208 at pass 25) in between. At pass 42, after 141 minutes, the kernel stopped it for lack of memory, because a second router (the top's ECO round) and a sign-off run had started beside it (``Out of memory: Killed process ... openroad.bin, anon-rss 14.0 GB``), so no database was written. The route was started again from the same global route with the pass count held to 30 on the command line (``DROUTE_END_ITER=30``), so that the partition could be streamed and signed off within the session. Its figures are below.

The capped route ended after 30 passes with 48 markers (the last passes read 208, 117, 50, 48 and 48), in 111 minutes on 8 threads. The final stage's extracted timing read -48.5 ps setup (TNS -690 ps) and -3.2 ps hold.

.. image:: dim_probe_final.png

Sign-off
--------

``signoff run signoff/dim_probe.toml -j 10 --record`` (configuration of 16986ea, 5 minutes) ended in SIGNOFF FAIL with 14 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - no deck markers (was 22); the check failed only on its stale pending row, which is removed
   * - routing
     - 48 router markers, at x 66 to 84 um and y 72 to 74 um, at the foot of the upper bank pair over the second channel's east side, no longer in the band's centre
   * - lvs
     - 7 shorts at those markers (was 28)
   * - slack
     - setup -48.5 ps at SS (``u_pool.valid[0]`` to ``grant_valid[15]``, 56 endpoints, -690 ps in all); hold -3.2 ps at FF (``req_keys_pin[26]`` to ``u_fifo.entries[26]``, 3 endpoints)
   * - clocks
     - clock-pin slew 116.9 ps at TT, 141 of 1,652 pins; port skew 33.4 ps at SS (limit 44.45)
   * - electrical
     - 105 pins over 320 ps at SS, worst 404 ps at ``load_slew6706/A``
   * - parasitics, gatesim, equiv, rtl, structure, crossings, power, ir
     - could not run: the scan_en tree's nets were created with the names of their buffers (``scan_en_branch_0`` is a cell and a net), and Yosys stops on the netlist (``Cannot add cell `\scan_en_branch_0' because a signal with the same name was already created``); the 114 nets also read no parasitics. The nets are now named with ``_net`` in flow/dim_probe/place.tcl, which reruns the partition from placement.

Figures: die 150.39 x 116.10 um (17,460 um2, goal at most 17,500), 25,442 placed cells, 51.3% utilization, 284,405 um of wire.

Not run on this layout: the ECO round (off), the views' use at the top (the top's run used 9bd126b's views), and the project's own checks.
