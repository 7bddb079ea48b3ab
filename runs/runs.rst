Runs
====

One row per run that decided something. WNS, TNS and hold are at the slow corner (SS) for setup and the fast corner (FF) for hold, in the functional mode, from the flow's own timer unless the row says sign-off. Placement figures use placement parasitics and ideal clocks, and every figure rests on the SRAM's typical-only view (derated 10%), so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - First synthesis, POOL_DEPTH 16
     - 7f68839
     - dim_probe
     - synthesis
     -
     -
     -
     -
     -
     - 23,910 cells (16 macros, 2,873 buffers), 2,608 um2 standard cells
     - dim_probe_place.rst
   * - First placement
     - 7f68839
     - dim_probe
     - placed
     - +37.0
     - 0
     - +14.1
     -
     -
     - 22,077 standard cells, 2,635 um2, core 149.26 x 115.02 um
     - dim_probe_place.rst
   * - Stub partition view
     - 50ba540
     - kirtle_bsf
     - placed
     - -232
     - -164,000
     - +15
     -
     -
     - 14,964 cells, die 644.1 x 321.0 um
     - kirtle_bsf_place_stub.rst
   * - Real views, RTL before the port fix
     - 7f68839
     - kirtle_bsf
     - placed
     - -275.0
     - -161,657
     - +14.8
     -
     -
     -
     - kirtle_bsf_place.rst
   * - Real views, port fix, load pins west
     - a147d6a
     - kirtle_bsf
     - placed
     - -161.1
     - -456.6
     - +14.9
     -
     -
     -
     - kirtle_bsf_place.rst
   * - Real views, load pins central, scan stitched
     - a147d6a
     - kirtle_bsf
     - placed
     - -13.9
     - -13.9
     - +14.9
     -
     -
     - about 12,500 standard cells before the tree
     - kirtle_bsf_place.rst
   * - Scan stitched, clock tree
     - this commit
     - dim_probe
     - clock tree
     - +2.3
     - 0
     - +0.7
     -
     -
     - 28,626 instances (3,006 taps, 2,354 hold buffers, 1,033 channel buffers), 8,679 um2 with macros
     - dim_probe_place.rst
   * - First global route, 48%
     - this commit
     - dim_probe
     - global route (stopped)
     - -243
     -
     - -135
     - 8,351 (M2 5,956, M4 1,841)
     -
     -
     - dim_probe_place.rst
   * - Trial at 42% utilization (not taken)
     - scratch
     - dim_probe
     - global route
     -
     -
     -
     - 550
     -
     - core 158.3 x 122.0 um
     - dim_probe_place.rst
   * - Clock trunk and tree
     - 97b0c3e
     - kirtle_bsf
     - clock tree
     - -274.8
     - -1,907
     - -198.2
     -
     -
     - 3,028 registers spread -109 to +125 ps about the mean
     - kirtle_bsf_route.rst
   * - Global route
     - 97b0c3e
     - kirtle_bsf
     - global route
     - -401.0
     - -21,818
     - -309.5
     - 0
     -
     - 414,709 um of wire
     - kirtle_bsf_route.rst
   * - Detailed route (stopped)
     - 97b0c3e
     - kirtle_bsf
     - detailed route, second pass
     -
     -
     -
     - 0
     - 3,010 at 30% of pass 2
     -
     - kirtle_bsf_route.rst
   * - Split floorplan study (no tree, no repair)
     - scratch
     - dim_probe
     - global route
     -
     -
     -
     - 0 (4,318 on the old floorplan)
     -
     - 267k um of wire
     - dim_probe_floorplan.rst
   * - Split floorplan, pins over the channels
     - 4088c3e
     - dim_probe
     - global route, repaired
     - -0.4
     - -0.4
     - +15.0
     - 0
     -
     - 8,583 um2 with macros, 51%; 277,268 um of wire
     - dim_probe_floorplan.rst
   * - Detailed route on the split floorplan (stopped at the session end)
     - 13dde49
     - dim_probe
     - detailed route, fourth pass
     -
     -
     -
     - 0
     - 1,318 after the third pass
     -
     - dim_probe_floorplan.rst
   * - Detailed route and final, split floorplan
     - 13dde49
     - dim_probe
     - routed, GDS, sign-off run
     - -22.9 (sign-off)
     - -142 (sign-off)
     - -4.4 (sign-off)
     - 0
     - 1 (M3 spacing)
     - 24,541 cells, die 150.39 x 116.10 um, 235,411 um of wire
     - dim_probe_route.rst
   * - ECO on the routed partition, rerouted (not taken)
     - 45f2cb5
     - dim_probe
     - routed
     - -39.5
     - -626.6
     - -19.2
     - 0
     - 1
     - 297 cells added, 37 clock-leaf copies
     - dim_probe_route.rst
   * - Padded clock tree
     - 45f2cb5
     - kirtle_bsf
     - clock tree
     - -114.5
     - -3,635
     - +14.0
     -
     -
     - 73% utilization; registers -15.1 to +32.6 ps (SS) about the mean
     - kirtle_bsf_cts.rst
   * - Global route of the padded tree (stopped in hold repair)
     - 45f2cb5
     - kirtle_bsf
     - global route
     - -158.3
     - -15,187
     - -104.9
     - 0
     -
     -
     - kirtle_bsf_cts.rst
   * - Rebuild, straps at 3.78 um, global route repaired
     - 40b3534
     - dim_probe
     - global route
     - -1.6
     - -2.3
     - +2.7
     - 0
     -
     - 51% utilization
     - dim_probe_route.rst
   * - Rebuild, router capped at 14 passes, sign-off
     - 9bd126b
     - dim_probe
     - routed
     - -40.3 (sign-off)
     - -363 (sign-off)
     - -4.9 (sign-off)
     - 0
     - 219 router markers, 22 DRC, 28 LVS shorts
     - 24,756 cells, die 150.39 x 116.10 um, IR 0.172%
     - dim_probe_route.rst
   * - Top on clock-tree partition views, clock tree
     - 40b3534
     - kirtle_bsf
     - clock tree
     - -181.9
     - -8,661
     - +11.8
     -
     -
     - registers -12.7 to +49.7 ps (SS) about the mean
     - kirtle_bsf_route.rst
   * - Top, global route without buffer removal
     - 9bd126b
     - kirtle_bsf
     - global route
     - -138.3
     - -7,231
     - +5.5
     - 0
     -
     - 421,954 um
     - kirtle_bsf_route.rst
   * - Top routed, merged GDS, sign-off
     - 9bd126b
     - kirtle_bsf
     - routed
     - -57.0 (sign-off)
     - -243 (sign-off)
     - -22.4 (sign-off)
     - 0
     - 0 router markers, 45 DRC (sampled), 2 LVS shorts
     - die 640.71 x 319.95 um, 19,623 top cells, IR 0.628%
     - kirtle_bsf_route.rst
   * - Partition, leaf clusters capped at 20 um (taken back)
     - 04c437e
     - dim_probe
     - global route
     - +0.2
     - 0
     - -32.9
     - 0
     -
     - 331,696 um
     - dim_probe_closure.rst
   * - Partition, no bridge blockages
     - 04c437e
     - dim_probe
     - global route
     - -15.0
     - -34.5
     - +13.2
     - 0
     -
     - 277,051 um
     - dim_probe_closure.rst
   * - Partition, bridges at 30%, scan_en tree
     - 04c437e
     - dim_probe
     - global route
     - +0.5
     - 0
     - +10.4
     - 0
     -
     - 331,696 um
     - dim_probe_closure.rst
   * - Partition, bridges, uncapped route (killed at pass 42 for memory)
     - 04c437e
     - dim_probe
     - detailed route
     -
     -
     -
     -
     - 26 router markers at pass 41
     -
     - dim_probe_closure.rst
   * - Top rebuilt on the routed partition views of 9bd126b, reset copy, port buffers
     - 4d10586
     - kirtle_bsf
     - routed
     - -68.8 (sign-off)
     - -233 (sign-off)
     - -24.9 (sign-off)
     - 0
     - 0 router markers, 45 DRC (sampled), 0 LVS shorts
     - die 640.71 x 319.95 um, 19,558 top cells, IR 4.96%
     - kirtle_bsf_closure.rst
   * - Top ECO round (not taken)
     - 04c437e
     - kirtle_bsf
     - ECO
     - -95.4
     - -681
     - -2.2
     -
     - 0 router markers
     - 233 cells added
     - kirtle_bsf_closure.rst
   * - Change-order layout ECO on the 9bd126b partition
     - 16986ea
     - dim_probe (revision)
     - ECO
     - -86.8
     - -2,113
     - -14.7
     -
     - 106 router markers (base 227)
     - 225 cells added, 0 moved, equiv passes
     - dim_probe_change_order.rst
   * - Partition tree with leaf buffers at their registers and the scan reorder
     - 1b40c66
     - dim_probe
     - global route
     - +13.8
     - 0
     - +8.3
     - 13 gcells, one track each
     -
     - 1,473 hold buffers at the tree (was 2,029); clock-pin slew estimate 117 ps (slow)
     - dim_probe_closure.rst
   * - Partition route, held to 30 passes on the command line
     - 1b40c66
     - dim_probe
     - routed
     - -12.7 (sign-off)
     - -14.8 (sign-off)
     - +4.2 (sign-off)
     - 13 gcells
     - 12 router markers (uncapped: 11 or 12 from pass 29 to 48), DRC clean, 1 LVS short
     - 25,101 cells, 283,329 um of wire, 64 minutes on 8 threads
     - dim_probe_closure.rst
   * - Top with the key register block, half-pitch M8/M9 and reg_clk groups
     - 275480e
     - kirtle_bsf
     - global route
     - -169.8 (-72.7 on D pins)
     - -863
     - +15.1
     - 0
     -
     - 565 hold buffers at the tree (was 3,077); not routed
     - kirtle_bsf_closure.rst
   * - Partition ECO round, first pass only, on a copy
     - 8023d98
     - dim_probe
     - ECO
     -
     -
     -
     -
     - 7,681 router markers after one pass, 90% in the band (unchanged route: 12)
     - 193 cells added, 370 nets rewired; not taken
     - dim_probe_closure.rst
   * - Partition with resistance-aware global route and a second repair round
     - ac40627
     - dim_probe
     - global route
     - +25.6
     - 0
     - +13.4
     - 0
     -
     - clock-pin slew estimate 77.6 ps, 40 pins (was 117.4 ps, 75)
     - dim_probe_closure.rst
   * - Partition route of that build, held to 30 passes on the command line
     - ac40627
     - dim_probe
     - routed
     - +7.8 (sign-off)
     - 0 (sign-off)
     - +0.6 (sign-off)
     - 0
     - 15 router markers, DRC clean, 3 LVS shorts
     - 281,491 um of wire, 6 threads; slack passes at sign-off, 23 checks passed
     - dim_probe_closure.rst
   * - Top on the routed partition's views, routed balance, resistance-aware global route
     - b604fcb
     - kirtle_bsf
     - routed
     - -109.2 (sign-off)
     - -147.6 (sign-off)
     - -32.6 at SS (sign-off, scan inputs)
     - 0
     - 0 router markers after 5 passes (45 minutes, 8 threads); DRC, LVS, IR (2.28%) pass
     - die 205,000 um2, 474,690 um of wire, 238.9 mW; 23 checks passed
     - kirtle_bsf_closure.rst
   * - Partition with mirrored north banks and slew repair in both global-route rounds
     - d19aa08
     - dim_probe
     - global route
     - +25.0
     - 0
     - +22.0
     - 0
     -
     - 8,652 um2 of cells (51%); clock-pin slew estimate 78.0 ps, 37 pins
     - dim_probe_closure.rst
   * - Partition route of that build, held to 40 passes on the command line
     - d19aa08
     - dim_probe
     - routed
     - -21.8 (sign-off)
     - -147 (final stage)
     - -9.0 (sign-off)
     - 0
     - 9 router markers, DRC clean, 1 LVS short
     - 272,918 um of wire, 8 threads, 2 h 14 min on a shared machine; 23 checks passed
     - dim_probe_closure.rst
   * - Top port paths: surplus hold buffers off, scan-input hold padded, slew margin 35%
     - d19aa08
     - kirtle_bsf
     - global route
     - +1.2
     - 0
     - -5.5
     - 0
     -
     - 142,637 um2 of cells (73%)
     - kirtle_bsf_closure.rst
   * - Top route of that build, on the ac40627 partition's views
     - d19aa08
     - kirtle_bsf
     - routed
     - -6.7 (sign-off)
     - -13.0 (sign-off)
     - -13.5 (sign-off)
     - 0
     - 0 router markers after 5 passes (47 minutes, 8 threads)
     - clock-pin slew 121.0 ps; 5 slew pins
     - kirtle_bsf_closure.rst
   * - Change order on the routed partition of d19aa08
     - d19aa08
     - dim_probe (revision)
     - routed
     - -28.2 (final stage)
     - -299 (final stage)
     - -9.0 (final stage)
     - 0
     - 9 router markers (the base's)
     - 225 cells added, 28 spares used, 0 of the base's cells moved
     - dim_probe_change_order.rst
   * - ECO round on the routed partition of d19aa08 (footprint-keeping setup repair, hold buffers, guides from a global route of its own)
     - 5e76103
     - dim_probe
     - routed
     - +0.4 (sign-off)
     - 0
     - +2.3 (sign-off)
     - 0
     - 12 router markers after 16 passes (9 before), 1 LVS short
     - 3 cells added, 14 nets rewired; clock-pin slew 70.3 ps; 21 slew pins
     - dim_probe_closure.rst
   * - ECO round on the top of d19aa08, reloaded with the partition's abstract
     - 5e76103
     - kirtle_bsf
     - routed
     - +0.6 (round's repair)
     -
     - +10.2 (round's repair)
     -
     - stopped at 211 markers after a DRT-1231 retry
     - 57 cells added, 120 nets rewired; not taken
     - kirtle_bsf_closure.rst
   * - Clean-checkout rebuild on a new machine, global route and detailed route (40-pass cap)
     - bca9569
     - dim_probe
     - global route; routing
     - +25.0
     - 0
     - +22.0
     - 0
     - 9 router markers after 40 passes (4 h 35 min, 8 threads), those of d19aa08
     - as d19aa08 at global route
     - dim_probe_closure.rst
   * - ECO round with the SLVT step, on a four-pass route (1,893 markers)
     - 47062b3
     - dim_probe
     - routed
     - +11.81 (round's extraction)
     - 0
     - +11.31 (round's extraction)
     -
     - 2,035 router markers, mostly the route's own
     - 17 clock and 12 data drivers to SLVT, 3 cells added, 6 nets rewired
     - dim_probe_closure.rst
   * - Top on the partition's clock-tree views (stopped in the tree stage)
     - bca9569
     - kirtle_bsf
     - clock tree
     -
     -
     - -122.5 (before hold repair)
     -
     -
     - hold repair on 1,519 endpoints had not ended its first iteration after 2 h 25 min
     - kirtle_bsf_closure.rst
   * - Partition sign-off of the clean-checkout route, no ECO round
     - 0053caf
     - dim_probe
     - sign-off
     - -21.8
     - -147
     - -9.0
     -
     - 9 markers, 1 LVS short
     - SIGNOFF FAIL, 22 passed; every figure as d19aa08
     - dim_probe_closure.rst
   * - ECO round on the clean-checkout route (SLVT step, setup and hold repair)
     - 0053caf
     - dim_probe
     - sign-off
     - +11.1
     - 0
     - -21.0
     -
     - 52 markers, 11 LVS shorts
     - SIGNOFF FAIL, 22 passed; 19 clock and 13 data drivers to SLVT, 3 cells, 6 nets; not taken
     - dim_probe_closure.rst
   * - Marker repair at bank 10's foot (165 nets re-routed, corner capacity cut by 0.6; stopped)
     - 0053caf
     - dim_probe
     - detailed route
     -
     -
     -
     - 423 edges
     - 241 markers after 10 passes (from 9)
     - not kept
     - dim_probe_closure.rst
   * - Top on the routed views of the clean-checkout partition (stopped in the tree stage)
     - 0053caf
     - kirtle_bsf
     - clock tree
     - -41.4 (after setup repair)
     - -1,975
     - -47.5 (before hold repair)
     -
     -
     - hold repair on 1,448 endpoints had not ended its first iteration after 1 h 43 min
     - kirtle_bsf_closure.rst
   * - Top on the routed views of the clean-checkout partition, hold padded in bulk in the tree stage
     - da8e02c
     - kirtle_bsf
     - global route
     - +0.95
     - 0
     - -3.41
     - 0
     -
     - 3,091 hold buffers in the tree stage (10 min), 142,700 um2 of cells, 73%
     - kirtle_bsf_closure.rst
   * - Top on the routed partition's views, detailed route and sign-off
     - da8e02c
     - kirtle_bsf
     - sign-off
     - -15.6
     - -35.3
     - -7.1
     - 0
     - 0
     - 20,027 placed cells, 72.9%; router 0 markers after 5 passes, 58 min at 8 threads; SIGNOFF FAIL (grid only on a stale pending row), open: slack, clocks, electrical, levels
     - kirtle_bsf_closure.rst
   * - Top ECO round on the routed top (copy build), sign-off without DRC
     - 87cf81a
     - kirtle_bsf
     - ECO round
     - -14.3
     - -36.6
     - pass
     - 0
     - not run
     - 80 cells added, 159 nets rewired, 269 drivers to SLVT; router 0 markers after 7 passes (1 h 33 min, 6 threads); hold passes at every corner; 3 slew pins at SS
     - kirtle_bsf_closure.rst
   * - Top after the first ECO round, full sign-off with DRC
     - 87cf81a
     - kirtle_bsf
     - sign-off
     - -14.3
     - -36.6
     - +9.7
     - 0
     - 0
     - SIGNOFF OPEN, 24 passed (DRC, LVS, routing pass); open: slack (setup, load inputs), clocks (136.9 ps), electrical (3 SE pins at SS), levels
     - kirtle_bsf_closure.rst
   * - Revised top (base top with the revised partition), sign-off
     - da8e02c
     - kirtle_bsf_xor
     - sign-off
     - -15.6
     - -34.8
     - -7.1
     - 0
     - 0
     - SIGNOFF FAIL, 24 passed (DRC, LVS, equivalence pass); failed: frozen (tool row), slack, clocks, electrical, levels
     - dim_probe_change_order.rst
   * - Partition swap round (setting E) on the clean-checkout route, sign-off
     - 7a226e7
     - dim_probe
     - sign-off
     - +12.1
     - 0
     - -9.0
     - 0
     - 0
     - 13 data drivers and 79 path cells to SLVT, no net changed, nothing routed; 6 slew pins at SS (21 before); 9 markers and 1 short as before
     - dim_probe_closure.rst
   * - Top second ECO round (far clock loads moved), flow figures
     - aa40c54
     - kirtle_bsf
     - ECO round
     - -20.4
     - -195.6
     - -3.1
     - 0
     - not run
     - 13 clock pins moved, 81 cells added, 195 nets rewired; router 0 markers after 4 passes; three lockups at 177 ps clock slew; far-load move now off
     - kirtle_bsf_closure.rst
   * - Partition swap round with hold swaps (setting F), sign-off
     - 47c9e30
     - dim_probe
     - sign-off
     - +12.1
     - 0
     - -0.19
     - 0
     - 0
     - as setting E plus the launching flop of the one hold miss in RVT; SIGNOFF OPEN (routing, lvs, slack, clocks, electrical)
     - dim_probe_closure.rst
   * - Partition swap round with RVT and delay-cell hold swaps (setting G), sign-off
     - e118939
     - dim_probe
     - sign-off
     - +12.1
     - 0
     - +2.3
     - 0
     - 0
     - as setting F plus one hold buffer (hold4579) from BUFx2 to HB2xp67 of the same outline, its vias on the new pins, nothing routed; SIGNOFF OPEN, 23 passed (routing, lvs, clocks, electrical)
     - dim_probe_closure.rst
   * - Top tree stage with far clock loads moved or given leaf copies, to global route
     - this record's commit
     - kirtle_bsf
     - global route
     - +0.18
     - 0
     - +15.05
     - 0
     - not run
     - 14 pins moved, 6 leaf copies; clock stage 59.5 ps clock-pin slew, 0 pins over 60 ps (123.7 ps, 62 pins before); no overflow
     - kirtle_bsf_closure.rst
   * - Change order on setting G with the swap round run again, sign-off
     - a77f96b
     - dim_probe_xor
     - sign-off
     - +0.6
     - 0
     - +2.1
     - 9
     - 0
     - 225 cells added, 17 resized, 0 moved (0.000%), 558 nets rerouted; SIGNOFF OPEN, 24 passed (routing, lvs, clocks, electrical: the base's); before the round setup -12.65 ps on the change's LVT cells
     - dim_probe_change_order.rst
   * - Top, committed ECO round on setting G's views, sign-off
     - 137ee7a
     - kirtle_bsf
     - sign-off
     - -14.8
     - -17.5
     - +9.7
     - 0
     - 0
     - 76 cells added, 157 nets rewired, routed to 0 markers in 1 h 31 min (8 threads); SIGNOFF FAIL, 24 passed (electrical on a stale pending row, all its items pass); open: slack (a lockup latch into a partition scan input), clocks (136.9 ps), levels
     - kirtle_bsf_closure.rst
   * - Release bars, partition of setting G
     - 9022b62
     - dim_probe
     - sign-off
     - +12.1
     - 0
     - +2.3
     - 9
     - 0
     - ``--release``: SIGNOFF FAIL, 24 passed; failed: routing, lvs, clocks, electrical (the OPEN classes)
     - dim_probe_closure.rst
   * - Release bars, revised partition
     - 9022b62
     - dim_probe_xor
     - sign-off
     - +0.6
     - 0
     - +2.1
     - 9
     - 0
     - ``--release``: SIGNOFF FAIL, 25 passed; failed: routing, lvs, clocks, electrical (the base's OPEN classes)
     - dim_probe_change_order.rst
   * - Top from the far-load tree stage: detailed route
     - 9022b62
     - kirtle_bsf
     - detailed route
     - +8.3
     - 0
     - -5.6
     - 0
     - 0
     - 4,668, 451, 284, 3, 0 markers, 1 h 29 min on 8 threads (peak 15.2 GB)
     - kirtle_bsf_closure.rst
   * - Same route, rerouting ECO round
     - 9022b62
     - kirtle_bsf
     - ECO round
     -
     -
     - +10.3
     - 0
     - 200
     - 24 cells added, 50 nets; DRT-1231 retry cleared 445 nets; 200 markers from pass 7 to the cap (M1/M2 spacing at the storage-gate clock gates); not taken
     - kirtle_bsf_closure.rst
   * - Same route without a round, full sign-off
     - 9022b62
     - kirtle_bsf
     - sign-off
     - 0 (latch)
     - 0
     - -5.5
     - 0
     - 0
     - SIGNOFF FAIL, 26 passed; failed electrical (3 pins, 354 ps at SS); open slack (hold), levels; DRC, LVS, routing, clocks (16 of 16), IR pass
     - kirtle_bsf_closure.rst
   * - Same route, swap round (now the flow's), sign-off checks
     - 9022b62
     - kirtle_bsf
     - sign-off (partial)
     - 0 (latch)
     - 0
     - +5.8
     - 0
     - not run
     - 258 slew drivers and 58 setup cells to SLVT, 4 hold cells to RVT, 0 nets rewired; slack items all pass, electrical 13 of 13, clocks 16 of 16; flat: setup passes, hold -4 ps
     - kirtle_bsf_closure.rst
   * - Same swap round's database, full sign-off
     - 233f0d8
     - kirtle_bsf
     - sign-off
     - 0 (latch)
     - 0
     - +5.8
     - 0
     - 0
     - 204,995 um2 die
     - SIGNOFF OPEN, 28 passed, open levels only; DRC 3 of 3, LVS, routing, IR, clocks pass; IR sum 2.44 / 2.49%; partition inputs up to 695 ps (not judged); kirtle_bsf_closure.rst
   * - Flat slew reading on that pair
     - 0a516d1
     - both
     - flat timing
     - 0
     - 0
     - -4.3
     - -
     - -
     - -
     - 271 partition input buffers over 320 ps at SS (worst 695 ps), 140 at FF; kirtle_bsf_closure.rst
   * - Top rebuilt on the views with input limits
     - 0a516d1
     - kirtle_bsf
     - detailed route
     - +0.25 (grt)
     - 0
     - +15.1 (grt)
     - 0
     - 0 markers
     - 204,995 um2 die
     - placement repair 3,077 buffers in 1,077 nets; route to 0 markers on its own in 1 h 21 min (8 threads); no partition input over 300 ps; kirtle_bsf_closure.rst
   * - Same, swap round, sign-off slack and electrical
     - 0a516d1
     - kirtle_bsf
     - sign-off (partial)
     - 0 (latch)
     - 0
     - -0.46
     - -
     - -
     - -
     - hold -0.24 ps (SS) and -0.46 ps (FF), 2 slew pins (328.6 ps); flat: slew only the partition's own 48 pins and those 2, hold -12 ps; idle 11.7%, 4.00 rows a cycle; kirtle_bsf_closure.rst
   * - Same route, swap round keeping port-net swaps
     - f31c9bd
     - kirtle_bsf
     - sign-off (partial)
     - 0 (latch)
     - 0
     - -0.46
     - -
     - -
     - -
     - SS hold miss gone; FF hold -0.46 ps at u_dim2/req_keys[58] and the 2 slew pins left; kirtle_bsf_closure.rst
   * - Rebuilt top, full sign-off
     - f31c9bd
     - kirtle_bsf
     - sign-off
     - 0 (latch)
     - 0
     - -0.46
     - 0
     - 4 (M1.W.1)
     - 204,995 um2 die
     - SIGNOFF FAIL, 23 passed: slack (hold -0.46 ps), electrical (2 pins), DRC (4 markers) and routing (2) at two delay-cell swaps; LVS, clocks, IR, power, grid, equivalence, gatesim pass; IR sum 2.44 / 2.49%; kirtle_bsf_closure.rst
   * - Revised top on the rebuilt base top, checks without DRC
     - f31c9bd
     - kirtle_bsf_xor
     - sign-off (partial)
     - 0 (latch)
     - 0
     - -0.46
     - -
     - not run
     - -
     - frozen, LVS, macros, clocks pass; slack and electrical as the base top; levels OPEN; dim_probe_change_order.rst
   * - Core-reset mends, bench on the RTL before and after
     - c95cf1d, 9b6a3d8
     - kirtle_bsf
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - before: group after the load (21 cycles), 22 and 10 of 161 writes lost; after: BENCH PASS, 156 of 322 writes and reads completed after the reset; mutants pass (both revisions); kirtle_bsf_core_reset.rst
   * - Partition rebuilt on the new machine, 12 threads
     - f47113e
     - dim_probe
     - global route, detailed route
     - 25.0
     - 0
     - 22.0
     - 0
     - 9 (pass 43, stopped)
     - 51%
     - 26 min to global route; 2 h 1 min to pass 40, pass 43 alone 24 min; stopped in pass 44, no database; kirtle_bsf_core_reset.rst
   * - Top on the mended RTL, provisional partition views (tree stage), 3 threads
     - 1f878f1
     - kirtle_bsf
     - global route
     - 2.96
     - 0
     - 15.18
     - 0
     - -
     - 73%
     - partition inputs padded to 35 ps (36 endpoints, 52 buffers), worst input +21.8 ps at global route; crossings 8 of 8, gatesim 24 of 24 on its netlist; kirtle_bsf_core_reset.rst
   * - The same trial, detailed route, swap round and final stage, 8 threads
     - 1f878f1
     - kirtle_bsf
     - detailed route, final
     - 15.3
     - 0
     - -6.0
     - -
     - 0 markers (5 passes, 47 min)
     - 73%
     - provisional views, so hold does not judge the top; delay-cell step refused all 71 candidates under the new via check (467 of 7,447 buffers pass it, 4,399 passed the old); equiv and rtl 6 of 6 each; kirtle_bsf_trial_provisional.png, kirtle_bsf_core_reset.rst
   * - Partition rebuilt from a clean checkout, detailed route to the cap, 12 threads
     - 3ac4bfa to f73db4f (flow up to route the same as f47113e's)
     - dim_probe
     - detailed route
     - -
     - -
     - -
     - -
     - 9 (pass 40)
     - 51%
     - 16,964, 7,407, 7,070, 1,893 markers in the first four passes, 22 at pass 23, 10 from pass 30, 9 from pass 39; 2 h 27 min, peak 16.8 GB; the same markers as 0053caf's route; kirtle_bsf_core_reset.rst
   * - The same partition, swap round, final stage and views, 4 threads
     - 9f5b255
     - dim_probe
     - swap round, final
     - 12.06
     - 0
     - 6.42
     - -
     - 9
     - 51%
     - before the round setup -21.85 ps, hold -9.01 ps; 13 slew drivers and 79 setup cells to SLVT, 1 hold cell to RVT, hold4579 to HB2xp67 under the via check of 9f5b255 (the check of 1f878f1 refused all three buffers of that path and left hold at -0.19 ps, which sign-off read as -0.188 ps); views equal byte for byte to those written before the delay cell; kirtle_bsf_core_reset.rst
   * - Sign-off of that partition, -j 3, with --record
     - 9f5b255
     - dim_probe
     - sign-off
     - 12.1 (SS)
     - 0
     - 2.3 (FF)
     - -
     - DRC pass (39 windows)
     - 17,460 um2 die
     - SIGNOFF OPEN, 24 passed; open routing, lvs, clocks, electrical, as on e118939; every recorded figure equals e118939's; 25 min; kirtle_bsf_core_reset.rst
   * - Top of the mended RTL on the routed partition's views, 10 threads
     - f73db4f, pulled to 9f5b255 while routing
     - kirtle_bsf
     - global route
     - 1.98
     - 0
     - 15.34
     - 0
     - -
     - 73%
     - tree stage padded 20 partition inputs under 35 ps with 20 buffers; 518,072 um; kirtle_bsf_core_reset.rst
   * - The same top, detailed route, swap round and final stage
     - 9f5b255
     - kirtle_bsf
     - detailed route, final
     - 8.04
     - 0
     - 2.70
     - -
     - 0 markers (6 passes, 38 min)
     - 73%
     - before the round setup -156.9 ps; 5 slew drivers and 93 setup cells to SLVT, 59 hold cells to RVT, no delay cell needed; runs/kirtle_bsf_final.png
   * - Sign-off of that top in parts, -j 3 and -j 8
     - 9f5b255
     - kirtle_bsf
     - sign-off
     - 0 (SS, latches borrowing)
     - 0
     - -3.84 (SS); +10.5 (FF)
     - -
     - 0 (routing and DRC)
     - 204,995 um2 die
     - 20 checks pass, DRC on 416 windows, LVS 7 of 7, clocks 16 of 16 (port skew 32.4 ps), IR 2.28%; open slack (one load input at SS), electrical (no buffer at scan_out[32]), levels; flat hold -4 ps, scan, IR sum and idle power (11.7%) pass; excerpts/top_mended_signoff.txt
   * - Top of the one-flop watch, 10 threads, first attempt
     - 29260bd, 0a11daa
     - kirtle_bsf
     - global route
     - -12.74
     - -142.2
     - 15.08
     - 0
     - -
     - 73%
     - stopped in detailed route: an ICG on reg_clk split its tree (461 ps at the reg_clk pin) and scan enables read up to 607 ps; kirtle_bsf_reset_watch.rst
   * - Top with reg_clk ungated and the test controls freed at global route, 10 threads
     - 868ea3e
     - kirtle_bsf
     - global route
     - 0.83
     - 0
     - 15.02
     - 0
     - -
     - 73%
     - no slew violator; 521,112 um; kirtle_bsf_reset_watch.rst
   * - The same top, detailed route, swap round and final stage
     - 868ea3e
     - kirtle_bsf
     - detailed route, final
     - 6.51
     - 0
     - 6.08
     - -
     - 0 markers (5 passes, 38 min)
     - 73%
     - swap round reads the SDC again: 3 slew drivers and 90 setup cells to SLVT, 124 hold cells to RVT below 10 ps; scan_out_32_buffer; runs/kirtle_bsf_final.png
   * - Sign-off of that top, every check, -j 5
     - b7ef930
     - kirtle_bsf
     - sign-off
     - 0 (SS, latches borrowing)
     - 0
     - +13.5 (SS); +6.08 (FF)
     - -
     - 0 (routing and DRC)
     - 204,995 um2 die
     - SIGNOFF OPEN, 28 passed, open levels; revised top SIGNOFF OPEN, 29 passed; partitions OPEN as before; flat hold +13 ps, scan, IR sum, idle power (11.8%) pass; excerpts/top_reset_watch_signoff.txt
   * - Top of the register-port mend (reg_ack into the core), 10 threads
     - 814bf32
     - kirtle_bsf
     - global route
     - 0.28
     - 0
     - 15.03
     - 0
     - -
     - 73%
     - no overflow; 519,818 um; kirtle_bsf_reg_port_once.rst
   * - The same top, detailed route, swap round of one hold pass and final stage
     - 814bf32
     - kirtle_bsf
     - detailed route, final
     - 7.33
     - 0
     - -5.09
     - -
     - 0 markers (5 passes, 39 min)
     - 73%
     - hold -5.09 ps at FF on port_rdata[3], a path behind the worst into that endpoint; sign-off stopped; kirtle_bsf_reg_port_once.rst
   * - The same route, swap round with up to four hold passes, final stage
     - a011c9f
     - kirtle_bsf
     - final
     - 7.33
     - 0
     - 4.49
     - -
     - 0 markers
     - 73%
     - 192, 39, 10 and 3 cells to RVT, 2 delay cells, 100 setup cells to SLVT; runs/kirtle_bsf_final.png
   * - Sign-off of that top, every check, -j 6; partitions -j 3 at f18c073
     - a011c9f
     - kirtle_bsf
     - sign-off
     - 0 (SS, latches borrowing)
     - 0
     - +9.8 (SS); +5.1 (FF)
     - -
     - 0 (routing and DRC)
     - 204,995 um2 die
     - SIGNOFF OPEN, 28 passed, open levels; revised top SIGNOFF OPEN, 29 passed; partitions OPEN as before; flat setup and hold pass on both revisions (hold +10 ps SS, +5 ps FF), scan, IR sum, idle power (11.8%) pass; excerpts/top_reg_port_once_signoff.txt
