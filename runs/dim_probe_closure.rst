Partition closure: band congestion, scan_en tree and route
==========================================================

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

===========  =======  =======  =====  =====  =====  ========  =====  =====
Pass         0        2        5      10     14     20        30     41
===========  =======  =======  =====  =====  =====  ========  =====  =====
9bd126b      19,498   8,445    1,405  462    227    (capped)
bridges      18,481   7,212    882    217    103    41        30     26
===========  =======  =======  =====  =====  =====  ========  =====  =====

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

Clock leaves, scan order and a route that converges (1b40c66)
-------------------------------------------------------------

Three causes were read on the signed-off layout of 04c437e and fixed before the partition was rebuilt from placement (needed anyway for the renamed scan_en nets).

Clock-pin slew. The worst leaves (``clknet_3_0__leaf__21278_``, nine ``u_fifo.entries`` registers) have a BUFx12 with 11 ps of output slew, but 117 ps at the register pins at TT. Their wires are 72 um of M3 and 31 um of M2: the leaf nets route on the signal layers (the clock layer range binds only the levels above them), and the tree builder had left each leaf buffer at a branch point of its H-tree, up to 30 um from the registers it drives. Each leaf buffer now goes to the median of its registers after the tree is built (117 moved, 2,792 um in all), so that the long wire runs ahead of the buffer, where it drives one pin.

Scan hold. Hold repair after the tree put 2,040 buffers on the shift paths, 8% of the partition's cells, because the serpentine stitch of placement chained registers of branches up to 90 ps apart. The chains are stitched again after the tree, each with its own flops and ports: nearest flop first from the scan input, with each step charged 2 um for every ps by which the next flop's clock comes more than 15 ps after the current one's (SCAN_ORDER_WEIGHT, SCAN_ORDER_SLACK). Grouping strictly by leaf was tried first and rejected at global route: it took 1,056 hold buffers but 60% more scan wire, and global routing then ended with 31 gcells over capacity.

Setup after routing. Sign-off read 49 ps less than the global-route estimate on the pick loop (+0.5 ps at global route, -48.5 ps signed off), most of it on high-fanout nets that detailed routing lengthened (``place3796``, BUFx2 with fanout 21, from 150 to 181 ps). Global-route repair now aims at 25 ps (GRT_SETUP_SLACK_MARGIN).

One probe failed on the way: a stage script was edited while its stage ran, and OpenROAD, which reads a script as it goes, stopped at the edited line after 25 minutes of work (``invalid command name "}"``).

=====================================  ============  ============
Global route, after repair             04c437e       1b40c66
=====================================  ============  ============
setup (slow / fast corners loaded)     +0.5 ps       +13.8 ps
hold                                   +10.4 ps      +8.3 ps
hold buffers at the tree               2,029 [#]_    1,473
scan wire between flops                (serpentine)  4,640 um
clock-pin slew estimate (slow)         (not read)    117 ps, 75 pins over 60
gcells over capacity after repair      0             13, one track each
=====================================  ============  ============

.. [#] Today's rebuild from placement with the tree stage of 04c437e, before the changes above.

Detailed route
--------------

``make dim_probe-route`` (8 threads, DROUTE_END_ITER 64) converged well ahead of the route of 04c437e: 1,321 markers after pass 4 (was 1,331 after pass 5), 83 after pass 13 (103 after 14), 12 after pass 29 (30). From pass 29 it held at 11 or 12, while its stubborn-tile passes grew to 19 and 20 minutes each (passes 43 and 46). It was stopped in pass 49 after 138 minutes, with no database written, so that the partition could be signed off in the session, and started again from the same global route with the pass count held to 30 on the command line (``DROUTE_END_ITER=30``; the setting stays at 64). On 8 threads the run repeats exactly: the same count at every pass, 12 markers after 30 passes, 64 minutes.

The 12 markers (M2 to M4 spacing, end-of-line on M4 and two shorts) sit at the pin edges of the R0 banks 5, 7 and 11 (x 66.7 and 103.8 um, each a channel's east side) and under bank 6, on wires that reach the banks' M4 pins. They are no longer in the band. The next step is the global router's view of the pin edges (a macro extension, or less capacity beside the pins), judged at global route.

The final stage's extracted timing read -12.7 ps setup and +4.2 ps hold.

.. image:: dim_probe_final.png

Sign-off
--------

``signoff run signoff/dim_probe.toml -j 10 --record`` (7 minutes) ended in SIGNOFF FAIL with 22 checks passed (14 before). Lines are in excerpts/signoff_dim_probe.txt.

.. list-table::
   :header-rows: 1

   * - Check
     - 04c437e
     - 1b40c66
   * - slack
     - setup -48.5 ps (56 endpoints), hold -3.2 ps
     - setup -12.7 ps at SS (``u_crossbar.read_bit[16]`` to ``u_completion.hits[40]``, 2 endpoints, -14.8 ps in all); hold passes, +4.2 ps at FF
   * - routing, lvs
     - 48 markers, 7 shorts
     - 12 markers, 1 short (``grant_valid[2]`` at the foot of bank 7)
   * - clocks
     - clock-pin slew 116.9 ps at TT, 141 pins; port skew 33.4 ps
     - clock-pin slew 112.0 ps at TT, 54 pins (worst ``source_tag[83]``); port skew 60.6 ps at SS on ``u_crossbar.read_bit[50]``, 1 of 161 port registers (limit 44.45)
   * - electrical
     - 105 pins at SS, worst 404 ps
     - 52 pins at SS, worst 373 ps at ``place3162/A``; 3 at TT, 2 at FF
   * - parasitics, gatesim, equiv, rtl, structure, crossings, power, ir
     - could not run (scan_en net names)
     - pass: gatesim 24 of 24, equivalence with scan_en and test_mode at 0, power 28.67 mW, IR 0.218%; parasitics failed only on its stale pending row, which is removed
   * - drc, macros, bench, mutants, coverage
     - pass
     - pass

Figures: die 150.39 x 116.10 um (17,460 um2), 25,101 placed cells (19,596 logic), 51.2% utilization, 283,329 um of wire, 12 router markers.

The port-skew miss is new: sign-off counts ``u_crossbar.read_bit[50]`` among the 161 port registers, and its gated branch arrives at 505.8 ps against the mean of 445.2 ps at SS. SLVT is 0.6% of the cells (scripts/check_vt_share.py on final.odb). Not run on this layout: the ECO round in the default flow (it was measured on a copy, below), the views' use at the top, flat timing and the clock report.

ECO round on a copy
-------------------

``make dim_probe-eco DIM_PROBE_BUILD=build/dim_probe_eco DIM_PROBE_ECO=1`` (4 threads, beside the sign-off) on a copy of the new route. Its own extraction read the same timing as sign-off (-12.7 ps setup, +4.2 ps hold). The round split 39 clock leaves over 50 ps at the slow corner with 45 driver copies, repaired setup to +1.3 ps with 9 resized cells and hold to +10.0 ps with 92 buffers, and rewired 370 nets for 193 new cells. Its detailed route then read 25,656 markers after the first pass, where the base route had ended with 12, and it was stopped during the second pass for lack of time. The round is not taken, and DIM_PROBE_ECO stays 0. Where those markers lie was not read; that comes before the round runs again.

The first pass of that round was read again on the same copy, with the router held to one pass (``ECO_DROUTE_END_ITER=1``, 4 threads): 7,681 markers, M2 and M3 shorts and end-of-line spacing most of them, and 90% of them in the band between y 40 and 80 um, most between x 50 and 90 um. The same router on the unchanged route, one pass, read the route's own 12. Clearing the guides of every net that the round did not touch (24,114 of them) changed nothing in the first pass (7,618 markers at the same point), so the router is not rerouting the untouched nets: the 370 rewired nets have to find new ways through the band, the partition's most crowded area, and the round meets the same congestion as the first route did. The round stays off until the band has room.

Resistance-aware global route (ac40627)
---------------------------------------

The global router assigns layers by congestion alone, so long nets ran on M2 and M3, whose resistance is 2.4 and 1.9 times M5's. Its ``-resistance_aware`` option was judged at global route on the tree of 1b40c66 (4 threads, scratch folders), then built in build/dim_probe_r from the same tree (6 threads):

=========================================  ==================  ==================
Global route                               1b40c66             ac40627
=========================================  ==================  ==================
setup before repair                        -113.4 ps           -89.0 ps
TNS before repair                          -3,406 ps           -270 ps
hold before repair                         -44.3 ps            +1.8 ps
clock-pin slew estimate (slow)             117.4 ps, 75 pins   77.6 ps, 40 pins
port registers about the mean (SS)         -30.0 to +10.5 ps   -13.2 to +21.6 ps
M2 / M3 demand                             40.6% / 43.9%       39.3% / 42.4%
overflow                                   0                   0
setup, hold after repair                   +13.8 / +8.3 ps     +25.6 / +13.4 ps
=========================================  ==================  ==================

With the option on the first route alone, rerouting the repaired nets incrementally moved the estimate from +25.4 ps (the repair's own) to -98.9 ps (TNS -3,092 ps). With the option on the incremental routes too it read -34.3 ps (TNS -218 ps), and a second repair round on the rerouted wires ended at +25.6 ps, hold +13.4 ps, TNS 0. Both are in the stage now.

Detailed route, build/dim_probe_r (6 threads, held to 30 passes on the command line as before): 17,254, 7,158, 6,541, 2,069 and 1,120 markers after the first five passes (the route of 1b40c66: 18,650, 7,900, 7,058, 2,319, 1,321), 35 after pass 21 and 15 after pass 30 (12 for 1b40c66). Eight of the 15 are at the foot of bank 7 (x 66.7 to 66.8 um, y 72.98 to 73.12 um), the rest at the foot of bank 10 and the pin edges of banks 4 and 5. The north banks stand in R0, so their first read-data pins (``rd_out[0]`` 48 nm above the macro's lower edge, ``rd_out[1]``) face the band, where every channel's wiring turns; the router keeps missing the end-of-line and spacing rules between the wires to those pins, the banks' M4 supply strips and the wires that pass just under the bank. The final stage's extracted timing read +7.8 ps setup and +0.65 ps hold. The abstract is identical to that of 1b40c66 (``diff`` of the two LEF files is empty).

``signoff run signoff/dim_probe.toml -j 6 --record --out build/signoff/dim_probe_r`` (10 minutes, with build/dim_probe linked to build/dim_probe_r) ended in SIGNOFF FAIL with 23 checks passed (22 for 1b40c66). Lines are in excerpts/signoff_dim_probe.txt.

.. list-table::
   :header-rows: 1

   * - Check
     - 1b40c66
     - ac40627
   * - slack
     - setup -12.7 ps at SS (2 endpoints); hold +4.2 ps at FF
     - pass in both modes at every corner: setup +7.8 ps (SS), +133.2 (TT), +177.1 (FF); hold +14.4 (SS), +8.3 (TT), +0.6 ps (FF); it fails only on its pending row, which is removed
   * - routing, lvs
     - 12 markers, 1 short
     - 15 markers, 3 shorts (M2 at x 62.1 y 68.2 um; M4 at x 66.6 y 43.2 um and x 83.6 y 72.3 um)
   * - clocks
     - clock-pin slew 112.0 ps at TT, 54 pins; port skew 60.6 ps
     - clock-pin slew 71.9 ps at TT (``source_bit[82]``), 17 pins; port skew 60.1 ps at SS on ``u_crossbar.read_bit[50]``, as before
   * - electrical
     - 52 pins at SS, worst 373 ps
     - 77 pins at SS (39 at TT and FF), worst 464 ps at ``_23211_/B``
   * - ir, power
     - 0.218%, 28.67 mW
     - 0.191%, 28.64 mW
   * - drc, equiv, gatesim, mutants, bench, parasitics, crossings, placement, grid, macros
     - pass
     - pass

The electrical misses grew: the second repair round at global route repairs timing only, and the slew of the nets it rerouted was not repaired again; ``repair_design`` belongs in that round too. Hold at FF has 0.6 ps, and flat timing reads hold 4 to 6 ps worse than the block alone, so the margin has to come back in the ECO round. The top of this session (kirtle_bsf_closure.rst) was built on the views of 1b40c66, and the abstract of this build is identical to that one, but the top was not signed off again with these timing views and this GDS; its level check still reads the partition run of 1b40c66.

Mirrored north banks and slew repair at global route (d19aa08, build/dim_probe_m)
---------------------------------------------------------------------------------

Cause taken on: 8 of the 15 markers of ac40627 sat at the foot of bank 7, where the R0 north banks turn their first read-data pin (48 nm from the macro edge) to the band; 77 slew pins at SS came from the second repair round at global route, which had no ``repair_design``; hold at FF had 0.6 ps.

Changes, all in one build from the floorplan (synthesis of ac40627 reused):

- The north row is mirrored about x (MX, and R180 for the west bank of each pair), so both rows turn the clock pin, 0.55 um from the edge, to the band. The pins stay on a vertical edge, so the M4 pins keep their horizontal exit; the plan's R0/MY rule was widened to the four orientations that keep it (doc/plan.rst, scripts/check_floorplan.py, flow/common/checks.tcl). The floorplan now also stops if any bank pin lies off the M4 tracks.
- Both global-route repair rounds run ``repair_design -slew_margin 10``, and hold is repaired to 22 ps there (GRT_HOLD_SLACK_MARGIN).
- A leaf split for clock nets over GRT_CLOCK_SLEW_TARGET (70 ps on the slow estimate) was added; on this build it found 16 leaves over, all single-load bank clocks, and split none.

Global route: setup +25.0 ps, hold +22.0 ps, TNS 0, no overflow, clock-pin slew estimate 78.0 ps (37 pins over 60 ps).

Detailed route, 8 threads, held to 40 passes on the command line (``DROUTE_END_ITER=40``; the setting stays at 64), on a machine shared with the top's route: 15,452, 7,364, 7,031, 1,890 and 1,376 markers after the first five passes, 22 after pass 25, 10 after pass 30 and 9 after pass 40, in 2 h 14 min. It did not end at 0 on its own. The final stage's extracted timing read -21.85 ps setup and -9.01 ps hold.

``signoff run signoff/dim_probe.toml -j 5 --record --out build/signoff/dim_probe_m`` (15 minutes): SIGNOFF FAIL, 23 checks passed; failed: slack; open: routing, lvs, clocks, electrical. Lines are in excerpts/signoff_dim_probe.txt.

=========================================  ====================  ====================
Figure                                     ac40627 (R0 north)    d19aa08 (MX north)
=========================================  ====================  ====================
router markers (pass cap)                  15 (30)               9 (40)
LVS shorts                                 3                     1
setup func SS                              +7.8 ps               -21.8 ps, 14 endpoints
hold func FF                               +0.6 ps               -9.0 ps, 1 endpoint
slew pins SS / TT                          77 / 39               21 / 3
clock-pin slew TT (limit 60)               71.9 ps, 17 pins      70.3 ps, 8 pins
port skew SS (limit 44.45)                 60.1 ps               passes
wire                                       281,491 um            272,918 um
power                                      28.64 mW              28.59 mW
=========================================  ====================  ====================

Reading:

- Routing. All 9 markers now sit at the foot of bank 10 (x 83.4 to 83.6 um, y 72.9 to 74.5 um): the R180 bank's pin edge faces the channel at x 83.5, and its lowest pins (``clk``, ``ce_in``, ``we_in``, from 0.55 um up) meet the band's wiring there, with 2 shorts (M2, M3) and M4 spacing to the bank. The markers at the feet of banks 4, 5 and 7 are gone. So the pin that faces the band moved the markers from four banks to one, but a pin 0.55 um from the edge still does not leave the router room at the busiest channel mouth. Not fixed.
- Setup. All 14 misses start at bank 2 (``rd_out`` to ``u_completion.hits``). Mirrored, the north banks' read-data pins stand at the far (north) end of their edge, about 40 um further from the band, and the read path from the bank's clock to the completion buffer carries that wire. This is the cost of the orientation.
- Hold at FF: one endpoint, ``ld_valid_pin`` to ``source_row[142]/SI`` (-9.0 ps), after 22 ps of margin at global route.
- Electrical and clocks improved with the slew repair in both rounds; port skew now passes, and clock-pin slew is 70.3 ps on 8 pins (u_fifo.entries leaves).

Next attempts, not run: keep the GRT changes and return the north banks to R0 with a routing keep-out in the band under their first pins; or keep MX and place the completion buffer's bank-2 registers by the channel mouth. The change-order ECO was run on this build (dim_probe_change_order.rst).

ECO round on the routed partition of d19aa08 (build/dim_probe_e4)
-----------------------------------------------------------------

The round (flow/dim_probe/eco.tcl) was run on a copy of the routed partition above, 8 threads, straight from ORFS with the stage script of this commit. Three attempts were needed, and the first two were stopped.

1. The round as it stood (clock leaf split at 70 ps on extracted SS wires, slew repair, setup and hold repair) made 52 cells and rewired 108 nets. Its router read 18,934 markers in the first pass, more than the route from scratch (16,964), and still 4,096 after the third.
2. The cause was read in a probe of the same round without the router (build/dim_probe_p): after every edit 119 nets had no wires, and after ``global_route -end_incremental`` 839 did. The incremental global route rips up and unwires the nets around the changed ones in the band, so the router had to route them again through the busiest area. Clearing the stored guides of the nets that kept their wires changed nothing (19,604 markers in the first pass). The guides now come from a global route in a session of its own (flow/common/eco_guides.tcl), which routes only the nets without wires (116 of 116 in a test) and leaves the others their wires. With that, the same edits read 2,541 markers in the first pass and 179 after the fourth, but the router's fifth pass (a rip-up of every net in its window) went back to 2,511, and the round still had about 150 after 15 passes. It was stopped.
3. The band has no room for 108 rewired nets. The round now repairs setup only with swaps that keep each cell's footprint and pins (``-match_cell_footprint``, no buffering, cloning or pin swaps), and leaves clock leaf splitting and slew repair off on the partition (ECO_CLOCK_LEAF_SPLIT, ECO_REPAIR_SLEW). The incremental global route is still started, since without it the first swap stopped the session with signal 11 in the global router's callback, but it is never ended.

Third attempt: the extracted timing read -21.85 ps setup and -9.01 ps hold, as sign-off did. Setup repair resized 3 cells (2 up, 1 to a faster threshold) and reached +2.95 ps; hold repair added 3 buffers and reached +11.10 ps. 3 cells were added and 14 nets rewired (17 nets without wires in all).

Rebuild from a clean checkout on a new machine (bca9569, build of /var/cache clean clone)
-----------------------------------------------------------------------------------------

The machine was replaced between sessions, so nothing built was left. ``make signoff THREADS=8 NUM_CORES=8 DROUTE_END_ITER=40`` was started on a clean clone of bca9569, the pass count held on the command line as for d19aa08 (the setting stays at 64), since an uncapped route of this floorplan had run 19 to 20 minutes a pass past pass 40.

Synthesis to the clock tree took 14 minutes and global route 29 minutes. Global route came out as that of d19aa08 to the figure: setup +25.0 ps, hold +22.0 ps, TNS 0, no overflow, clock-pin slew estimate 78.0 ps on 37 pins, 316,493 um of wire.

Detailed route, 8 threads (markers and minutes of each pass):

=======  =======  =======  =======  =======  =======  =======  =======  =======  =======
Pass     0        1        2        3        4        5        6        7        8        9
=======  =======  =======  =======  =======  =======  =======  =======  =======  =======
markers  16,964   7,407    7,070    1,893    1,376    915      668      612      561      496
minutes  12.8     16.7     12.6     8.9      5.9      4.6      4.5      4.3      5.7      8.1
=======  =======  =======  =======  =======  =======  =======  =======  =======  =======

=======  =======  =======  =======  =======  =======  =======  =======  =======  =======
Pass     10       11       12       13       14       15       16       17       18       19
=======  =======  =======  =======  =======  =======  =======  =======  =======  =======
markers  265      200      148      140      131      115      119      233      89       59
minutes  4.9      8.3      7.2      6.0      17.3     22.8     14.7     5.5      10.2     7.8
=======  =======  =======  =======  =======  =======  =======  =======  =======  =======

=======  =======  =======  =======  =======  =======  =======
Pass     20       21       22       23       24       25       26
=======  =======  =======  =======  =======  =======  =======
markers  58       58       24       24       22       22       22
minutes  6.9      7.0      14.2     4.4      2.4      5.0      3.2
=======  =======  =======  =======  =======  =======  =======

The first pass matched d19aa08's count (15,452 while it ran, 16,964 at its end); later passes differ slightly from that record (7,407 against 7,364 after the second). From pass 10 the router spends most of a pass on a few tiles with one or two threads busy (CPU time 1.1 to 1.3 times the elapsed time); passes 14 to 16 took 15 to 23 minutes each at about 120 markers. Passes 27 to 39 read 22 down to 9 markers, and the route ended after 40 passes with 9 markers in 4 h 35 min (CPU 15 h 57 min), against 2 h 14 min for d19aa08. The 9 markers are those of d19aa08, at the same places and on the same nets: all at the foot of bank 10 (x 83.40 to 83.60 um, y 72.95 to 74.51 um), shorts on M2 and M3 (net3372 with net4346 and net3050) and on M4 into the bank, and M4 spacing to the bank and its VDD pin (excerpts/dim_probe_rebuild.txt). The ECO round, final stage and sign-off were started on it too late to be recorded here, so the partition was not signed off again, and the top and the change order were not rebuilt. This is the main obstacle to ``make signoff`` finishing in one session: the tail of the partition's detailed route at a few tiles, not the amount of routing.

Two side runs were made on copies of the database:

- Corner capacity (build/dim_probe_x, not kept). Global route was run again with ``set_global_routing_region_adjustment`` boxes at the band-facing pin corner of each of the 16 banks (4 x 5 um, 0.5 on M2 to M4). It ended with 194 overflow edges and stopped (GRT-0116), so the corners' tracks are needed by the through wires. With 0.3 on M2 and M3 and smaller boxes it ended without overflow, but the congestion report's M2 and M3 resources rose from 334,022 and 434,993 to about 5.0 million each, which we could not explain, and the detailed route was not run. Not an answer yet.
- ECO round test (build/dim_probe_t, 7 threads). The same global route was detail-routed for four passes only (1,893 markers, 55 minutes), and the ECO round of 47062b3 was run on it with two router passes (``ECO_DROUTE_END_ITER=1``), to try the new SLVT step and the stage as a whole on extracted wires. Extracted timing before the round: setup +4.14 ps, hold -8.84 ps. The SLVT step found 19 clock pins over 70 ps at SS and swapped 17 drivers, and 65 pins within 20 ps of the 320 ps limit and swapped 12; the worst clock pin then read 72.7 ps at SS (32 pins over 60 ps). Setup and hold repair added 3 cells and rewired 6 nets, and the round ended at +11.81 ps setup and +11.31 ps hold with 2,035 markers, most of them the route's own. The stage runs end to end; its slew figures on so unfinished a route (83 pins over 320 ps at the end, up to 545 ps on nets with open or detoured wires) say nothing about a finished one, and the effect of the swaps at sign-off is still to be measured.

Sign-off of the clean-checkout route, and the ECO round on it (0053caf; builds in two clean clones, 8 threads)
--------------------------------------------------------------------------------------------------------------

The route above (8_route.odb, 9 markers) was taken two ways, each in a checkout of its own so that each top and sign-off reads a consistent ``build/dim_probe``:

- Without the ECO round (``make dim_probe-final dim_probe-views DIM_PROBE_ECO=0``; final stage and the three views in 6 minutes). ``signoff run signoff/dim_probe.toml -j 6 --record`` (27 minutes): SIGNOFF FAIL, 22 passed; failed: slack; open: routing, lvs, clocks, electrical. Every figure equals that of d19aa08 to the last digit: setup func SS -21.8 ps (14 endpoints, bank 2 ``rd_out[16]`` to ``u_completion.hits[43]``), TT +138.6, FF +183.8; hold SS +21.4, TT +2.1, FF -9.0 ps (``ld_valid_pin`` to ``source_row[142]/SI``), shift as func; 9 router markers and 1 LVS short at the foot of bank 10; clock-pin slew 70.3 ps at TT on 8 pins; 21 slew pins at SS (worst ``place2929/A`` 346 ps); IR 0.212%, 28.59 mW, 272,918 um of wire, DRC, equiv, gatesim 24 of 24, mutants, coverage pass. So the flow rebuilds d19aa08's partition exactly from a clean checkout, and the layout picture (runs/dim_probe_final.png) is unchanged. This is the partition the top below was built on.
- With the ECO round (``make dim_probe-final dim_probe-views``, the default until this record). Extracted timing before the round: setup -21.85 ps, hold -9.01 ps. The SLVT step swapped 19 clock drivers (21 clock pins over 70 ps at SS; the worst then read 73.6 ps) and 13 data drivers (70 pins within 20 ps of 320 ps); setup repair resized one cell to a faster threshold (-7.98 to +12.06 ps on the two worst endpoints), hold repair added 3 buffers (+11.10 ps). 3 cells added, 6 nets rewired, 111 nets without wires routed by a global route of their own (128 overflow edges, 12 s). The router's first pass read 1,930 markers, then 140 after the fifth, 90 after the twelfth and 52 at the sixteenth (the cap, ECO_DROUTE_END_ITER), 1 h 40 min at 8 threads. Extracted after the round: setup +11.13 ps, hold -20.98 ps. Sign-off (``-j 8``, 18 minutes): SIGNOFF FAIL; setup passes at every corner (SS +11.1 ps) but hold fails at TT (-9.7 ps) and FF (-21.0 ps, ``source_bit[14]`` to ``source_bit[59]/SI``, 7 endpoints), routing has 52 markers with 14 shorts (at the feet of banks 10, 7, 5, 8 and 11), LVS 11 shorts, clock-pin slew 162.4 ps at TT on 16 pins and 68 slew pins at SS up to 644 ps, on the nets that the router left shorted or detoured. The router's passes over the whole band disturbed wires far from the 6 rewired nets, as in the first attempts of the round (above). Not taken: the ECO round is now off by default (DIM_PROBE_ECO=0 in flow/dim_probe.mk), so that ``make signoff`` builds the partition measured here.

Cause of the markers at the foot of bank 10
-------------------------------------------

Read on the clean-checkout route with odb (the stored guides of each net, and the cells on each net's pins). Of the 63 nets that global route planned through a 0.7 x 2.1 um box at the foot of bank 10 (x 83.3 to 84.0 um, y 72.7 to 74.8 um), where all 9 markers sit:

- 7 serve bank 10 itself (``ce_in``, ``we_in``, ``clk`` from its gate, three address bits, one write-data bit) and 1 serves bank 11;
- 11 are write-data bits of the west banks (``wd_in`` of banks 2 and 6, and 3 and 7). The load path's write-data bus reaches all 16 banks through buffer trees that repair_design built after placement, and some of their branches run from a buffer in the channel of banks 10 and 11 back to the west banks: ``place2664`` at (93.0, 82.9 um) drives banks 10 and 14 and ``place2663`` at (93.5, 84.8 um), which drives ``wd_in[12]`` of banks 2 and 6, 50 to 85 um to the west, around the foot of the bank pair 7/10;
- 4 are address bits of bank 7, whose address mux cells were placed in the channel of banks 10 and 11 (``_29369_`` at (86.7, 83.7 um) ends at bank 7's ``addr_in[4]``, whose pin is at x 66.8 um, on the far side of the abutted pair 7/10);
- about 33 are the crossbar's broadcast select nets (6 to 35 pins each, such as ``net3050`` and ``net3372``), whose loads are the per-bank address and read-data mux cells in the channels of both bank pairs 6/7 and 10/11;
- 4 are clock nets.

A bank pair (7 and 10, abutted, 16.7 um wide and 42 um tall) has no horizontal layer over it (M4 is the bank's, and the partition routes on M2 to M5), so every net between the two channels goes round the pair's foot, by the band. The markers sit where those nets meet bank 10's lowest pins (``clk``, ``ce_in``, ``we_in``, 0.55 to 1.6 um above the corner), and 31 of the 63 nets would not pass there if each bank's mux cells and write-data buffers stood in the channel beside its own pins. The per-bank cone measured on the placed database agrees: of the cells within six levels before a bank's input pins, bank 7 has 467 of 561 more than 12 um from its pin edge (mean 21.4 um), bank 10 103 of 528 (9.1 um). The fix this points to is placement, not routing: hold each bank's exclusive input cone (address and write-data muxes and their buffers) in the channel beside its pins, and keep the write-data buffer trees in the band, not in a channel. It needs a new placement and a full detailed route (about 4.5 hours here), and was not run.

Marker repair on the routed database (tried, not kept)
------------------------------------------------------

A repair stage was tried on a copy of the clean-checkout route (build/dim_probe_r, 4 threads): every net whose guides crossed a box 1.5 um around the markers (one box, 81.9 to 85.1 by 71.4 to 76.0 um, 165 nets) lost its wires and was routed globally again in a session of its own with the box's M2 to M4 capacity cut by 0.6, then detail-routed. The global route ended with 423 overflow edges, and the router read 5,243, 832, 645, 453, 374, 337, 316, 314, 277 and 241 markers in its first ten passes (about 70 minutes), against the 9 it started from. The 165 nets have nowhere else to go round the pair's foot, which confirms the cause above. The run was stopped and the script was not committed.

Bank input cones beside their banks, and write-data trees by channel (tried at global route, not kept)
------------------------------------------------------------------------------------------------------

The placement fix named above was built and judged at global route, from the global placement of the clean-checkout build (synthesis, floorplan, grid and scan reused), 6 threads, in a build of its own.

Reading first (analysis with odb on the placed partition of the clean-checkout build): each bank's exclusive input drivers, the cells whose every load is that bank's address, enable or write pins, stood far from those pins. Their centroid lay 68 um east of bank 0's pins (x 77.8 um against 9.4 um), 40 um west of bank 13's, and in the channel of banks 10 and 11 for bank 7 (x 86.6 um against its pin edge at 66.8 um). Three levels deep the cones hold 48 cells a bank, 768 in all, and their centroids are within a few um of the first level's. Each write-data bit is one net to the same ``wd_in`` pin of the eight even or the eight odd banks.

Changes (flow/dim_probe/bank_cones.tcl, flow/dim_probe/write_data_tree.tcl, settings in the Placement section of flow/dim_probe/config.mk):

- Each bank's three-level exclusive input cone is set, at half density, in a 4 x 9 um strip of its own channel against its pin edge and at the band end, where the address, enable and clock pins stand, and held there (FIRM) while global placement places the rest around it; the cells are then released for repair and legalization. Fence regions were tried first and stopped the global placer: it counted the core's fixed cells into each 36 um2 region (target density -0.0000, GPL-0302) and diverged (GPL-0304).
- Each write-data net gets, ahead of repair, one buffer for each channel in the band at the channel's pin edge, driving that channel's two banks (64 nets, 256 buffers), in place of the trees that repair built.

Result with both (BANK_CONE_LEVELS = 3, WRITE_DATA_TREE = 1): placement and the tree stage ended as before (setup -0.26 ps and hold +14.8 ps after the tree, against +0.02 and +14.9 ps; 8,583 um2 against 8,562 um2), but global route stopped with congestion after its 30 extra iterations (GRT-0116): 3,216 overflow edges (M2 2,505, M4 640, M3 52, M5 19), 400,250 um of wire against 316,493 um (+26%), 39.3% of the routing resources used against 31.9%. Holding the cones by their banks lengthens every broadcast net that feeds them (each lane's address and the crossbar's selects then reach sixteen strips instead of one cluster in the band), and the band cannot carry it. Not kept: BANK_CONE_LEVELS is 0, so no cone is held.

With the write-data trees alone (BANK_CONE_LEVELS = 0, WRITE_DATA_TREE = 1, 4 threads; a first try of this did not rebuild placement, since a comment line inside the Placement section of config.mk had left the new settings out of the stage stamps; such comments now start with ``##``): global route ended without overflow at 315,267 um of wire (316,493 um before), and setup read -139.2 ps before repair (-133.3 ps before). The stage then stopped in repair_design with EST-0104 (inconsistent parasitics state): this placement left one clock leaf over the split target with more loads than a group, so the leaf split made its first driver copy in odb, which the clean-checkout build never did. Legalizing, routing and estimating the copies again before repair did not cure it (the same error at repair_design), so that change was not kept; a split of a clock leaf at global route is therefore a latent stop in the partition's flow, listed under the known weaknesses. The trees alone were not taken to a detailed route, so their effect on the markers at bank 10's foot is not known, and WRITE_DATA_TREE is 0.

This is the fourth attempt at the partition's routing class, after the mirrored north banks, the corner capacity cut and the marker repair; it leaves the class open with the 9 markers of the clean-checkout route.

ECO round by cell swaps on the clean-checkout route (clean clones of 8dea475 to c962ded, 4 threads)
----------------------------------------------------------------------------------------------------

The partition's ECO round had been off since its hold buffers, routed again through the band, left 52 markers and hold -21.0 ps. The round now has a mode that changes no net (``ECO_REPAIR_HOLD = 0``): SLVT masters of the same footprint for the drivers of pins near the slew limit, and for every cell on the failing setup paths (``swap_setup_paths_to_slvt`` in flow/common/vt_swap.tcl), and no router run when no net of two pins or more lacks its wires. Each run took a copy of the clean-checkout route (8_route.odb of 0053caf, 9 markers), then the final stage and the three views, about 17 minutes in all.

What the tries showed on the way:

- With placement estimates made before the SLVT swaps, repair stopped with EST-0104 (inconsistent parasitics state) at both levels: a cell changed by odb once estimates exist. The estimates now come after the swaps.
- The resizer's own setup repair, with footprint-matching swaps only (one cell changed), left 102 nets without wires whose pins were as before, so the router would have run through the band again. The swaps are now made by path search in place of the resizer.
- The timer stopped with signal 6 and then 11 when the paths of one search were read after another search (each search frees the paths of the one before it); the hold search now runs first.

Four settings were built to the views, three of them signed off (``signoff run signoff/dim_probe.toml -j 8 --record``, or ``-j 10``, in a clean clone whose build/dim_probe links the run's folder). Columns: A, the clean-checkout route without the round (0053caf); B, clock-leaf and data drivers to SLVT and path swaps to a 0 ps margin; C, as B with a 10 ps margin and cells on hold paths under 15 ps held back (flow only); D, data drivers and path swaps to 0 ps, the paths' clock cells included; E, as D with the clock tree's cells left alone (the setting, 7a226e7).

==============================  ===============  ================  ===============  ================  ================
figure                          A                B                 C                D                 E
==============================  ===============  ================  ===============  ================  ================
cells to SLVT                   -                19 clock, 13      19 clock, 13     13 data, 105 on   13 data, 79 on
                                                 data, 29 paths    data, 54 paths   paths             paths
flow setup SS / hold FF (ps)    -21.85 / -9.01   +5.65 / -6.91     +12.06 / -9.01   +11.48 / +1.62    +12.06 / -9.01
sign-off verdict                FAIL, 23 passed  OPEN, 22 passed   not run          OPEN              OPEN
setup func SS                   -21.8 ps         pass              -                pass              +12.1 ps
hold func FF                    -9.0 ps, 1 ep.   -5.8 ps, 15 ep.   -                -7.1 ps, 16 ep.   -9.0 ps, 1 ep.
port skew SS (limit 44.45)      31.9 ps          45.6 ps           -                52.0 ps           pass
clock-pin slew TT (limit 60)    70.3 ps, 8 pins  69.2 ps, 3 pins   -                70.3 ps, 8 pins   70.3 ps, 8 pins
slew pins SS (limit 320 ps)     21               6                 -                6                 6
router markers, LVS shorts      9, 1             9, 1              9, 1             9, 1              9, 1
==============================  ===============  ================  ===============  ================  ================

In B and D the hold misses moved to the request pins' registers (``req_keys[25]`` to ``req_keys_pin[25]``) and port skew failed: a faster clock branch moves every port register on it. In the flow's own timing (the round times with scan_en free, and the final stage with it held) D read hold +1.62 ps where sign-off read -7.1 ps, so the round's hold figure is not the one to judge by. E keeps the tree as it was: setup passes at every corner, the slew pins at SS fall from 21 to 6, and hold, port skew, clock slew, markers and the short stay as on A. E was the default from 7a226e7 (``DIM_PROBE_ECO ?= 1``) to 47c9e30. Its sign-off: **SIGNOFF OPEN**, 22 passed; open: routing, lvs, slack (hold), clocks, electrical; DRC, equivalence, gate-level simulation 24 of 24, IR and power pass.

The SLVT swap of clock-leaf drivers (B) bought 1 ps of clock slew; it is off (``ECO_VT_CLOCK = 0``). The hold guard (C) kept the capture clock's cells too and left hold as it was; it is off (``ECO_SWAP_HOLD_GUARD = -1000``). The top was not built again on E's views in this session, so the default flow (round on) has not been run through the top.

Setting F (47c9e30, now the setting) adds hold swaps to E: each cell on the worst hold path to an endpoint below zero takes its RVT master of the same footprint where setup through its output keeps 50 ps (``swap_hold_paths_to_rvt``). On E's one hold miss only the launching flop had such a twin (the cells between it and the scan input are RVT already): ``ld_valid_pin`` went to SDFHx1 RVT, with 516 ps of setup left through it. Flow: setup +12.06 ps, hold -0.19 ps. Sign-off (clean clone of 47c9e30, ``-j 14 --record``): setup passes (+12.1 ps at SS), hold **-0.19 ps** at FF on that one scan input (was -9.0), port skew passes, 6 slew pins at SS, clock-pin slew 70.3 ps at TT on 8 pins, and the router markers and the short as before: **SIGNOFF OPEN**, 22 passed; open: routing, lvs, slack (hold), clocks, electrical (runs/excerpts/signoff_dim_probe.txt, the dim_probe rows of runs/signoff.csv).

Release bars on the partition (clean clone of 7a226e7)
------------------------------------------------------

``signoff run signoff/dim_probe.toml -j 12 --release --out build/signoff/dim_probe_release`` on setting E: **SIGNOFF FAIL**, 23 passed; failed: routing, lvs, slack, clocks, electrical. Under the release bars an item on the pending list fails instead of standing open; the five classes are those of the sign-off above.
