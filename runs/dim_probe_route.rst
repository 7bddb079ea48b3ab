Partition detailed route, first sign-off run and ECO
====================================================

Rebuild from a clean build folder (40b3534 to 9bd126b)
------------------------------------------------------

The partition was built again from synthesis with three changes: M5 straps at a pitch of 3.78 um instead of 5.4 um (for the 0.61% static drop of the first sign-off run), one spare group in each of the four lower channels (4 XOR2, 16 AO22, 2 inverters, 2 buffers and a tie each), and global-route adjustments of 0.22 on M2 and 0.10 on M4 (from 0.25 and 0.15).

With the old adjustments the denser straps left 37 overflows in the band's centre (x 66 to 75 um, y 42 to 69 um, 29 of them on M4), and global route stopped (GRT-0116). With the new ones it has none (M2 34.8%, M3 37.1%, M4 24.0%, M5 11.0% used). Flow timer, slow corner for setup and fast for hold:

============================  ==========  ==========  ==========
Stage                         WNS (ps)    TNS (ps)    hold (ps)
============================  ==========  ==========  ==========
placed                        +5.5        0           -6.9
clock tree, repaired          +7.8        0           +11.5
global route, before repair   -134.7      -7,457      -26.0
global route, repaired        -1.6        -2.3        +2.7
============================  ==========  ==========  ==========

After the tree the registers lie -32.3 to +31.2 ps about the mean at SS and the port registers -17.7 to -2.5 ps; on the global routes, -31.8 to +36.2 ps and -26.2 to +28.0 ps. Nine scan_en buffers still read up to 608 ps of slew on the global routes after repair_design (the net from the scan_en port buffer spans 85 x 45 um); with placement parasitics the same net has none, so repair at that stage does not see it.

The detailed route converged more slowly than on the 5.4 um straps: markers after each pass were 19,498, 9,156, 8,445, 2,841, 1,738, 1,405, 1,021, 855, 716, 566, 462, 338, 317, 245, 227, 181, 137 and 143, at 3 to 9 minutes a pass on 8 threads (with the top's router beside it). At 64 passes it would not have ended within the session, so it was stopped and rerun with the router capped at 14 passes (DROUTE_END_ITER). The ECO round (9_eco) is switched off until a base route ends clean, since its router would spend its passes on the base route's markers (DIM_PROBE_ECO).

The capped route ended after 15 passes with 227 markers (the sign-off router check counts 219). The final stage's extracted timing read -40.3 ps setup (TNS -443.9 ps) and -4.9 ps hold, with the registers -40.1 to +41.5 ps about the mean at SS.

.. image:: dim_probe_final.png

Second sign-off run
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dim_probe.toml -j 8 --record`` (configuration of 9bd126b, layout of this rebuild, 8 minutes) ended in SIGNOFF FAIL with 19 checks passed, among them IR, power, placement, grid, equiv, crossings, gatesim (24 of 24), bench, coverage (100% lines and branches) and mutants (96.7%, control 90%). Its figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ir
     - pass: 0.172% on VDD, 0.165% on VSS (limit 0.5%), at clkbuf_0_core_clk_regs; it was 0.61% with straps 5.4 um apart
   * - slack
     - setup -40.3 ps at SS (u_fifo.read_pointer[0] to stat_replay[0], 32 of 4,031 endpoints, -363 ps in all); hold -4.9 ps at FF and -2.9 ps at SS, one endpoint each; TT and FF setup +130.8 and +180.0 ps
   * - electrical
     - 80 pins over 320 ps of slew at SS, 46 at TT, 63 at FF, all on the scan_en net (worst 592 ps)
   * - clocks
     - clock-pin slew 149.4 ps at TT (limit 60), 92 of 1,652 pins; port skew 40.1 ps at SS (limit 44.45), clock latency 450.5 ps at SS
   * - routing
     - 219 router markers
   * - drc
     - 22 markers in four rules (M4.AUX.3, M4.S.1, M4.S.2, V4.S.1-2-3), all in the band where the router left its markers
   * - lvs
     - 28 shorts at the router's markers
   * - structure, record
     - failed only on stale pending rows (test_mode is allowed; the record was written by this run); the rows are removed

Figures: die 150.39 x 116.10 um, core 148.23 x 113.94 um, 24,756 placed cells (19,596 logic cells), 50.9% utilization, 237,491 um of wire, 28.43 mW on the bench's workload (23.94 mW in the SRAMs), SLVT 0.5% of the cells (scripts/check_vt_share.py on the sign-off netlist).

The split floorplan's detailed route (route stage of 13dde49, 12 threads, 64 iterations at most) converged: 16,996 markers after the first pass, 1,318 after the fourth, 28 after the tenth and one from the 27th pass on, an M3 spacing marker beside ``u_crossbar.g_bank[7].u_sram``. The final stage placed fillers and streamed the GDS (runs/dim_probe_final.png).

.. image:: dim_probe_final.png

First sign-off run
------------------

``signoff run signoff/dim_probe.toml -j 8`` on that layout (configuration of ba26f23, before the ``test_mode`` allowance) ended in SIGNOFF FAIL with 18 checks passed. Passed: lock, size, placement, design, grid, parasitics, corners, equiv, macros, exceptions, constrained, sdc, crossings, rtl, coverage (100% lines and branches), bench (15 of 15), gatesim (24 of 24), mutants. DRC, LVS and power passed too, and failed only because their pending rows were stale, which are now removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -22.9 ps at SS (u_pool.valid[5] to the gating check of ``_42006_``, 16 endpoints, -142 ps in all); hold -4.4 ps at FF (req_keys_pin[19] to u_fifo.entries[223], 1 endpoint)
   * - electrical
     - 88 pins over 320 ps of slew at SS, on the scan_en tree
   * - clocks
     - clock-pin slew 111.8 ps at TT against 60 ps, 52 pins on four leaves; port skew 29.1 ps (limit 44.45)
   * - routing
     - 1 M3 spacing marker
   * - ir
     - 0.61% VDD, 0.58% VSS against 0.5%
   * - structure
     - ``test_mode`` unread (now allowed with its reason)

Figures: die 150.39 x 116.10 um (17,460 um2), core 148.23 x 113.94 um, 24,541 placed cells, 50.8% utilization, 235,411 um of wire, 28.4 mW on the bench's workload (23.9 mW in the SRAMs), clock latency 445.6 ps at SS.

Cause of the flow's optimism
----------------------------

The flow's final report read +77.3 ps setup and -25.5 ps hold on the same layout. ``extract_parasitics`` alone does not annotate the timer, so those figures carried no wire parasitics (16 ps of slew at req_keys_pin[11]/CLK, against 115 ps once the same SPEF is read). Extraction now goes through a SPEF that is read back for every corner (flow/common/extract.tcl), and the flow's figures then equal sign-off's (-22.89 ps, -4.35 ps). The views written from that layout carry the same fault and are to be written again.

ECO stage
---------

The ECO stage (flow/dim_probe/eco.tcl, 45f2cb5) split the 38 clock leaves over 50 ps (37 driver copies), repaired slew, setup and hold on extracted wires (223 hold buffers, 297 cells in all) and routed the block again. Its first form, which destroyed only the changed nets' wires, stopped in the router on a broken port net (checkConnectivity on ld_data[20]). Rerouted from a fresh global route it ends with one marker, but at -39.5 ps setup and -19.2 ps hold (flow timer, now annotated), worse than before, with the port registers -38.6 to +5.5 ps about the mean at SS. The rerouted wires differ from the ones the repair saw, so the ECO is not taken yet: the next round repairs on the rerouted database and keeps the original routes of untouched nets.
