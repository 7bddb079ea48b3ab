Top closure: reset copy, port buffers and the routed partition's views
======================================================================

Rebuild (4d10586)
-----------------

The top was rebuilt from synthesis in its own folder (``make kirtle_bsf-final KIRTLE_BSF_BUILD=build/kirtle_bsf_r``, 6 threads, 141 minutes to the final stage) with two changes:

- The storage clock gate's enable takes its own kept copy of the core reset's last flip-flop (rtl/reset_sync.sv, ``COPIES = 2``). In the first sign-off the enable path ran from ``u_core_reset.retime[1]`` through the reset's buffer tree (fanout 67 and 55) to the gate copies, which are clocked about 300 ps earlier, and missed setup by 57 ps on 8 endpoints. The bench (16 of 16), the four-state check and the early check pass on the new RTL.
- Every port is buffered at its pin (``buffer_ports`` with the test controls freed from case analysis), which inserted 703 input and 200 output buffers.

It was built against the routed partition's views of 9bd126b (a copy in build/views_route_9bd126b), since the partition's new route was still running. Detailed route ended clean after 5 passes (4,812, 467, 201, 6 and 0 markers). The flow's extracted timing read -67.6 ps setup and -25.7 ps hold; the storage gate's paths are gone from the list.

Sign-off
--------

``signoff run signoff/kirtle_bsf.toml -j 6 --out build/signoff/kirtle_bsf_r_oldpart`` (configuration of 16986ea, 9bd126b's partition views and GDS) ended in SIGNOFF FAIL with 21 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - macros, lvs
     - pass: the LEF mismatch and the two shorts into u_dim3 are gone with the routed partition's views; they failed only on their stale pending rows, which are removed
   * - electrical
     - port buffers: only ``scan_out[32]`` (was 157 ports); 12 slew pins at SS, worst 430 ps at ``_16648_/A2``
   * - slack
     - setup -68.8 ps at SS, ``key_data[106]`` to ``head_keys[106]``, 14 endpoints (-233 ps in all); hold -24.9 ps at FF, ``load_dim[1]`` to ``u_arbiter.word_dim[1]``, 26 endpoints; -20.3 ps at SS, -14.6 ps at TT. The storage gate's paths pass.
   * - clocks
     - clock-pin slew 301.4 ps at TT on ``reg_rdata[2]`` (``reg_clk``), 54 pins over 60 ps; port skew passes
   * - ir
     - 2.87% on VDD and 4.96% on VSS at u_dim7 (560.4, 62.9), limit 2.5%. The sign-off command now counts each partition's 28.43 mW at the top (power 236.6 mW, 227.4 of it in the partitions; the first run counted the top's own 9.23 mW and read 0.46% and 0.63%), so the top's grid now carries the whole block's current.
   * - drc
     - 45 sampled markers (M4.AUX.3 14, M4.S.2 26, V4.S.1-2-3 5), most inside the partitions at 9bd126b's router markers
   * - levels
     - the partition's own run is older than the RTL change to reset_sync.sv, which the partition lists but does not use

Both remaining timing misses are at the ports. The key inputs (west edge) are captured by ``head_keys`` and ``u_key_skid.spill_keys``, whose clock arrives about 100 ps before the mean arrival that the port budgets use (626 against 725 ps at SS in the tree stage's report), and the load inputs (south edge) by ``u_arbiter``, whose clock arrives late. That is the port-register balance that the clock report already read as 59 to 73 ps; the tree needs balanced branches for the port registers, and the ECO round can only patch the paths.

Figures: die 640.71 x 319.95 um (204,995 um2, goal at most 205,000), 19,558 placed cells at the top (11,796 logic), 72.9% utilization, 388,001 um of wire.

ECO round on the rebuilt top
----------------------------

The first ECO round (9bd126b) reported 496,720 markers in its router's first pass. Two probes on a copy of the routed top, with no change at all, found the cause: extracting parasitics in the routing session cut the wire shapes from 807,940 to 149,432, and the router then saw 58,110 markers in a tenth of its first pass, against none without extraction. The round now extracts in a child session and only reads the SPEF (04c437e). A second stop remained: in its third pass the router stopped on a pin without an access point (DRT-1231, ``u_registers.replays[107]/SE``) on a net that kept its wires, and wiping that one net and routing again stopped on the same pin. The round now wipes every signal net on the cells within 5 um of such a pin before it routes again.

``make kirtle_bsf-eco KIRTLE_BSF_BUILD=build/kirtle_bsf_r`` (4 threads, beside the partition's router, 70 minutes) on the rebuilt top:

- repair: 24 slew buffers, 9 resized cells and 5 pin swaps for setup, 207 hold buffers and 2 more on leftover endpoints; 233 cells added, 442 nets rewired
- detailed route: 2,081, 210, 207, 2, 2 and 0 markers; it ended clean without a DRT-1231 stop
- flow's extracted timing: hold from -25.7 to -2.2 ps, but setup from -67.6 to -95.4 ps (TNS -681 ps)

Setup got worse because hold repair put chains of up to five buffers on the load inputs (``load_data[24]`` to ``ld_data[24]``: the port buffer, then ``hold12778``, ``hold12602``, ``hold12779``, ``hold12603`` and ``hold12604``), whose setup budget they then use up. Both misses come from the same port registers being clocked away from the mean arrival, so the round is not taken (FINAL_FROM stays 8_route.odb) and the fix belongs in the tree: balanced branches for the port registers of the west, east and south edges.

Key registers, grid and reg_clk leaves (275480e)
------------------------------------------------

The top was placed again in its own folder (build/kirtle_bsf_s, 4 threads, against the routed partition views of 9bd126b) with three changes, each aimed at one class of the sign-off of 4d10586.

Key input setup. Placement had put each of the 1,092 registers that the key pins reach (``head_keys`` and ``u_key_skid.spill_keys``) near the partition of its dimension: their x ran from 10 to 443 um (median 333) while the pins are at x 0, and the 435 um wire of ``key_data[106]`` took 469 ps of the budget. A first try placed them against the pins (x 5 to 41 um) and held them there during global placement. That removed the long input wires but left the inputs with almost no delay against the zero minimum input delay, and hold repair in the tree stage stopped at its buffer limit (``RSZ-0060 Max buffer count reached`` after 5,064 buffers, 2,594 endpoints, -71.6 ps at ``u_key_skid.spill_keys[0]``). The head-load select from the tracker also had to cross 460 um to reach them (-142.9 ps at ``head_keys[516]`` after the tree's setup repair). The block now sits 225 um from the west edge (x 230 to 290 um, KEY_REGISTER_OFFSET), where the wire before the registers is long enough for hold at FF and short of the setup budget at SS. Placement read +19.2 ps before repair (was -25.9 ps), and the tree stage's setup repair ended at -90.2 ps on 6 endpoints (TNS -350 ps) against -101.2 ps on 245 (TNS -6,055 ps).

IR drop. The M8 straps ran at the bump pitch under the VDD bump rows only, so each VSS bump fed its M9 strap 20 um from the nearest M8 crossing, which is why VSS read 4.96% against 2.87% on VDD. The M8 and M9 pairs now stand at half the bump pitch, which puts both rails' bump rows on a crossing. scripts/bumps.py accepts either pitch and still writes the same source points.

reg_clk slew. The register port's 40 registers hung on four leaves of 10 to 14 registers each, and sign-off read 301 ps of slew at TT on their clock pins. Every reg_clk leaf is now cut into groups of at most 40 um half-perimeter, each with its own BUFx4 at the group's median: 8 groups, and the reg_clk registers spread from -5.1 to +4.5 ps about their mean at SS.

Judged at global route (build/kirtle_bsf_s, 4 threads; placement 3 minutes, tree 73 minutes, global route 7 minutes), against the same stage of 4d10586:

=========================================  =================  =================
Global route, after repair                 4d10586            275480e
=========================================  =================  =================
worst setup, D pins                        -123.1 ps          -72.7 ps
                                           (``head_keys``)    (``u_arbiter.word_dim[1]``)
worst setup, all endpoints                 -132.1 ps          -169.8 ps
TNS                                        -14,065 ps         -863 ps
hold                                       +13.2 ps           +15.1 ps
hold buffers at the tree                   3,077              565
overflow                                   0                  0
=========================================  =================  =================

.. image:: kirtle_bsf_keyblock_grt.png

The placement density at global route shows the key block in the spine west of the centre. The key paths are gone from the list, and TNS fell to a sixteenth. The worst endpoints at both commits are scan inputs timed at the functional period (``u_output.entry_row_id[217]/SI``, ``u_dim0/scan_in[3]``), which the flow's timer checks with the test controls free and sign-off's functional mode does not; the new block lengthened the chain hops into it. They belong at the shift period in the flow. The load input (``load_dim`` to ``u_arbiter.word_dim``, -72.7 ps) remains. The tree stage also left 2 hold endpoints on scan inputs of ``u_output`` that hold repair could not mend (-66.4 ps, RSZ-0064), which global-route repair then closed (+15.1 ps).

This top was not routed or signed off in the session: its partition views are those of 9bd126b, and the routed partition's new abstract differs in its obstructions (``RECT 1.08 0 149.31 116.033`` against ``115.844``), so a top built on the old views would fail sign-off's macro check against the new ones. Sign-off of the top waits for a rebuild on the new partition's views. The IR and reg_clk changes are therefore not yet measured by sign-off.

Top on the routed partition's views (b604fcb)
---------------------------------------------

The top was built again from synthesis in build/kirtle_bsf_t on the views of the partition of 1b40c66 (build/dim_probe/views at the time, the layout signed off in dim_probe_closure.rst), 8 threads, with 275480e's key block, grid and reg_clk groups and four flow changes, each judged first on the global-route database of 275480e:

- Scan inputs lose their functional setup check in the flow (flow/common/scan_timing.tcl). With scan_en held at 0 the scan flop captures D, so the paths into SI pins, partition scan inputs and lockup latches carry data only at the shift period, where sign-off times them. They had been the flow's worst endpoints (-169.8 ps). Their hold check stays.
- The SDC is read again once a stage's parasitics are in. Read before them, the port budgets counted from the register nearest the mean on unrouted wires (``u_key_skid.spill_row[13]``; the mean was 460.6 ps there and 701.0 ps on the global routes, where that register came at 709.0 ps). Read again, the reference became ``head_keys[66]``. The load input gained 8 ps from it (-72.7 to -64.5 ps).
- Resistance-aware global route. Before repair it took the worst slack from -109.8 to -39.3 ps and TNS from -7,078 to -98 ps.
- The register tree is balanced against the partitions again on routed wires, in a stage of its own (6_5_clock.odb), since new clock buffers made in the global-route session stopped its repair with inconsistent parasitics (``EST-0104``; four probes without new cells passed). Padding the leaves again on routed wires was tried and not taken: the port registers went from -11.8 to +64.4 ps about the mean to -19.0 to +56.6 ps, and the load input got worse.

Stage figures (build/kirtle_bsf_t):

- placement 3 minutes; tree 58 minutes, 669 hold buffers, hold -47.1 ps left at its end
- routed balance: the top's registers 27.9 ps after the partitions' (646.3 against 618.4 ps at SS), one trunk delay buffer, then 645.2 against 647.7 ps
- global route after repair: -99.4 ps on one endpoint (``load_dim[2]`` to ``u_arbiter.word_dim[2]``, TNS -99.4 ps), hold +15.0 ps, no overflow, no slew miss; core_clk registers -35.8 to +55.1 ps about their mean at SS, port registers -21.8 to +23.6 ps; reg_clk registers -3.7 to +3.0 ps
- detailed route: 4,429, 470, 328, 5 and 0 markers, ended on its own after 5 passes in 45 minutes
- final stage's extracted timing: -109.5 ps setup (TNS -150 ps), -32.1 ps hold (a scan input)

.. image:: kirtle_bsf_final.png

``signoff run signoff/kirtle_bsf.toml -j 7 --record`` (41 minutes, drc most of it) ended in SIGNOFF FAIL with 23 checks passed (21 for 4d10586). Lines are in excerpts/signoff_kirtle_bsf.txt.

.. list-table::
   :header-rows: 1

   * - Check
     - 4d10586 (9bd126b's partition)
     - b604fcb (1b40c66's partition)
   * - setup, func
     - -68.8 ps at SS (``key_data[106]`` to ``head_keys[106]``, 14 endpoints)
     - -109.2 ps at SS (``load_dim[2]`` to ``u_arbiter.word_dim[2]``, 7 endpoints, -147.6 ps in all); TT and FF pass
   * - hold
     - -24.9 ps at FF (``load_dim[1]`` to ``u_arbiter.word_dim[1]``, 26 endpoints)
     - -32.6 ps at SS, -24.9 ps at TT, -22.6 ps at FF, in both modes, on scan inputs (``scan_in[25]`` to ``g_align[7].u_align_fifo.hits[0][1]/SI``; 2, 3 and 9 endpoints)
   * - clocks
     - clock-pin slew 301.4 ps at TT on reg_clk, 54 pins
     - clock-pin slew 104.8 ps at TT (``u_output.write_index``), 16 of 3,069 pins; port skew passes
   * - electrical
     - 12 pins at SS, worst 430 ps
     - 37 pins at SS, worst 440 ps at ``place9393/Y``; 4 at TT and 2 at FF (``ld_addr[1]/D``, 394 ps at TT)
   * - ir
     - 2.87% VDD, 4.96% VSS
     - pass: 2.28% (16.0 mV); the check fails only on its pending row, which is removed
   * - drc
     - 45 markers in the sampled windows
     - pass; fails only on its pending row, which is removed
   * - lvs, routing, equiv, gatesim, macros, power, bench, mutants, coverage
     - pass
     - pass; power 238.9 mW
   * - levels
     - the partition's run fails
     - the partition's run fails

Figures: die 205,000 um2 (the limit is at most 205,000), 12,808 cells from synthesis, 474,690 um of wire.

Causes of what is left:

- Load input setup. The load pins stand on the south edge at x 236 to 315 um, under ``u_dim3`` (x 165 to 315, y 4.9 to 121 um), so every load wire crosses the partition, where no buffer can stand, to registers at the spine's lower edge 121 um up. With a zero minimum input delay the fast corner needs delay on these paths, and hold repair put its buffers at the pin end (``hold13625``, a BUFx2 driving the 27 fF wire, 138 ps at SS), which the setup budget cannot carry. The input budgets also count from a reference register, so the late derate on its 690 ps latency and the early derate on the capture register's cost about 65 ps that no common path gives back. Fixes to judge: the load pins moved to the centre channel beside core_clk, or the registers held at the pins with the hold delay after them.
- Scan-input hold (2 to 9 endpoints, both modes). The chains' first wires run from the pins to the first flops; hold repair at the tree and at global route closed these paths (+15.0 ps at global route), and detailed routing took the margin. An ECO round on the routed top would mend them; the top's round (FINAL_FROM 8_route.odb) stays off since its last run (below 4d10586's record above).
- Electrical: 37 pins at SS, most on the outputs of placement buffers on long spine nets (``place9393``, ``place9395``) and the load address registers' D pins; repair at global route saw none of them.
- Clock-pin slew: 16 pins at 61 to 105 ps at TT.

Own checks on this layout (with the partition of 1b40c66, from the sign-off runs' netlists and parasitics): the IR sum passes (VDD 0.218% + 2.280% = 2.498%, VSS 2.423%, limit 3%); the scan shift passes (33 chains, 571 shift cycles); SLVT is 0.5% of the top's cells; ``make power-workload`` ran the bench on both final netlists at 4.00 rows a cycle, and ``make check-idle-power`` read idle at 11.6% of load (87.38 mW load, 10.1 mW idle, standard cells only) with all 81,361 register pins and 25,527 clock-network pins taking their activity from the VCD, so that pending row is removed. Flat timing misses setup by -184.3 ps at SS on the same load input and hold by -17 ps at FF into a partition (``head_keys[447]`` to ``u_dim2`` ``req_keys_pin[56]``); the clock report misses on the port registers as it counts them (152.9 ps among the top's own at SS, 96.1 ps flat), where sign-off's port-skew check of the top passes. Lines are in excerpts/flat_timing_clock_report.txt.

Port paths at global route (d19aa08, build/kirtle_bsf_u)
--------------------------------------------------------

Built from the tree of b604fcb (its 6_cts.odb, copied), with the clock stage, global route, detailed route and final stage run again on 8 threads against the routed views of ac40627 (whose abstract differs from 1b40c66's in none of its pins). The stages were run straight from ORFS (``make ... run RUN_SCRIPT=...``), since the view stamp of this folder names the views by path.

Causes read on b604fcb before the run, each with a query of the sign-off netlist and parasitics and of the flow's own global-route estimate:

- Load-input setup (-109.2 ps). At FF, sign-off read +109 ps of hold on ``load_dim[2]`` through three hold buffers that the tree stage had put there against the tree's latencies, before the register tree was balanced again on routed wires; the flow's own estimate after rerouting read +85.5 ps. The buffers were no longer needed, and their 270 ps at SS was the setup miss.
- Scan-input hold (-32.6 ps). On the global routes the wire from ``scan_in[25]`` read 23.0 fF, against 11.6 fF extracted, and its capture register 77 ps after the reference against 98 ps at sign-off, so the flow saw +26.9 ps (fast) where sign-off saw -22.6 ps (FF).
- Slew (37 pins). The worst, ``place9393/Y``, is a BUFx2 on 231 um of the key bus to ``u_dim1`` on M6, beside its neighbours: 273 ps on the flow's estimate, 440 ps extracted (65.5 fF, about 1.6 times the flow's per-micron capacitance, the neighbours' coupling). A fit of all routed nets' extracted capacitance against their per-layer length gave 0.19 fF/um on M6, close to the platform's 0.18, so the gap is the bus's coupling rather than the layer figure.

Changes (flow/kirtle_bsf/port_paths.tcl, grt.tcl, clock_routed.tcl):

- Surplus hold buffers. After the reroute, each hold buffer on a setup miss is taken out while the hold slack through it, less its own fast delay, keeps the 15 ps margin; then slew, setup and hold are repaired once more and the nets routed again. It removed 3 of 3 (the ``load_dim[2]`` chain).
- Scan-input hold. In the clock stage, each scan input's endpoint under 70 ps of hold gets a BUFx2 for every 10 ps missing: 10 endpoints, 31 buffers. These paths have no functional setup check and 10 ns in shift. ``insert_buffer`` crashed here twice (signal 11 in its name uniquifier; with names given, signal 8 in its legalizer), so the cells are made in odb, in the clock stage's session.
- Slew repaired with a 35% margin in both rounds at global route (198 buffers in 239 nets in the first round).
- Tried and not kept: splitting the slow clock leaves by copies of their drivers (6 leaves, 4 column taps, 21 copies). It took the clock pins over 60 ps on the global routes from 82 to 12, but the copies hang far out on their parents' nets, so the port registers went from +23.6 to +100.7 ps about the mean at SS and hold fell to -86.7 ps.

Stages: clock stage 7 min, global route 11 min (setup +1.19 ps, hold -5.46 ps at ``ld_data[53]``, TNS 0, no overflow, 142,637 um2 of cells, 73%), detailed route 47 min to 0 markers in 5 passes (2,740, 352, 232, 2, 0), final stage: setup -13.8 ps, hold -13.5 ps.

``signoff run signoff/kirtle_bsf.toml -j 8 --record --out build/signoff/kirtle_bsf_u`` (44 minutes): SIGNOFF OPEN, 25 checks passed; open: slack, clocks, electrical, levels (the level check reads the ac40627 partition's run, which failed). Lines are in excerpts/signoff_kirtle_bsf.txt. It ran with build/dim_probe linked to the ac40627 partition (its views and GDS, whose abstract this top was routed against):

=========================================  ======================  ======================
Figure                                     b604fcb                 d19aa08
=========================================  ======================  ======================
setup func SS                              -109.2 ps, 7 endpoints  -6.7 ps, 3 endpoints
output setup func SS                       passes                  -12.2 ps (u_dim4/scan_out[1] to scan_out[17])
hold func SS / TT / FF                     -32.6 / -24.9 / -22.6   -4.5 / -5.7 / -13.5 ps
worst hold path                            scan_in[25] to SI       u_output.read_index to entry_row_id[2]/SI (FF)
slew pins SS                               37, worst 440 ps        5, worst 369 ps
clock-pin slew TT (limit 60)               104.8 ps, 16 pins       121.0 ps (scan_lockup_4), 16 pins
DRC, LVS, routing, macros                  pass                    pass
IR (limit 2.5%)                            2.28%                   2.28% (VDD 2.277%, VSS 2.280%)
verdict                                    FAIL, 23 passed         OPEN, 25 passed (41 min)
=========================================  ======================  ======================

Sign-off was run against the partition of d19aa08 first (its views and GDS): the same setup, hold, slew and clock figures, output setup -2.4 ps, and macros failed on the abstract, whose obstruction heights differ from the ac40627 abstract that this top was routed against; it was stopped and run again as above.

The scan-input and load-input misses are gone. What is left is within 14 ps: three load-data setup endpoints (``load_data[16]`` to ``ld_data[16]``, -6.7 ps), the partition's scan output to the top's port (-12.2 ps), a few hold endpoints on the top's own scan paths and one load input, all of which the flow's final stage already showed (-13.8 / -13.5 ps). They belong to a post-route ECO round, which is still off at the top. The clock-pin slew of the spine's leaves needs clustering by place in the tree stage.

Own checks on this top with the ac40627 partition (``make flat-timing clock-report HIER_LEVELS='--top-out build/signoff/kirtle_bsf_u --partition-out build/signoff/dim_probe_r' HIER_OUT=build/hier_u``):

- Flat timing misses: setup -76.6 ps at SS in function (``load_data[16]`` to ``ld_data[16]``, TNS -4.07 ns; sign-off of the top alone read -6.7 ps on the same path, since the flat mean arrival that sets the input budgets' reference includes the partitions' registers), hold -22 ps at FF in both modes (``head_keys[447]`` to ``u_dim2`` ``req_keys_pin[56]``, as on b604fcb). Shift setup passes (+4.6 ns).
- Clock report misses as before: the port registers spread 154.7 ps (SS) and 111.2 ps (FF) among the top's own registers as the script counts them, 97.4 and 83.1 ps flat.
- IR sum (scripts/check_ir_sum.py on the two sign-off reports) passes: VDD 0.191% + 2.277% = 2.468%, VSS 0.127% + 2.280% = 2.407% with the ac40627 partition; VDD 2.442%, VSS 2.492% with the d19aa08 partition (limit 3%).
- SLVT share (scripts/check_vt_share.py) passes: 0.5% of the top's cells, 0.6% of the d19aa08 partition's.
- Scan shift and idle power were not run again on this layout.

The top of d19aa08 on the partition with its ECO round (build/kirtle_bsf_v)
---------------------------------------------------------------------------

The routed top of d19aa08 was reloaded with the abstract of the d19aa08 partition, which the ECO round leaves unchanged (the same LEF): the database was written as DEF with its global-route guides and read back into a fresh one with the new LEF, so its placement and wiring are the routed ones (19,910 nets, each with wires and guides). This step was run by hand and is not part of the flow, which builds the top on the final views from synthesis.

ECO round (flow/kirtle_bsf/eco.tcl, 6 threads, on the views of d19aa08): the extracted timing read -4.45 ps setup and -15.58 ps hold. The round resized 4 cells and added 4 buffers for slew, resized 2 cells for setup (+0.58 ps) and added 53 hold buffers (+10.22 ps), 57 cells and 120 rewired nets in all. The router's first pass took 37 minutes over the whole die (514 markers, 209 after the second). In the third it stopped on a pin without an access point (``u_tracker.rows[1][20]/D``, DRT-1231); the retry took the wires of the 478 nets around it, and the router then read 1,001, 427, 431 and 211 markers at about 20 minutes a pass. It was stopped at 22:30 so that the session could sign off, and the round is not taken (FINAL_FROM stays 8_route.odb). A first try of the same round on a reload without the guides was stopped after the same DRT-1231 retry, since the 478 nets had no guides to be routed again from.

Cause still open: which new or moved cell takes the access of that pin. The round pads new cells by one site, which cleared the same stop on an earlier top.

Sign-off of that top with the partition of 5e76103: ``signoff run signoff/kirtle_bsf.toml -j 8 --record --out build/signoff/kirtle_bsf_v`` (final stage from 8_route.odb, GDS merged with the partition's): SIGNOFF FAIL, 24 checks passed; failed: grid; open: slack, clocks, electrical, levels. Slack is as in d19aa08 (setup -6.7 ps, output setup -3.1 ps, hold -13.5 ps at FF); DRC, LVS, routing, IR and macros pass. The grid failure is the hand reload's: DEF carries no global-connection rules, so the final stage tied none of the 371,202 filler supply pins. It is listed in signoff/pending; a build by the flow keeps the rules.

Top on the partition's clock-tree views (build/kirtle_bsf_dev, not kept)
------------------------------------------------------------------------

On the new machine the top had no partition views. To try the top's ECO round and the flat-timing changes while the partition routed, a top was built with ``make kirtle_bsf-final`` (6 threads) on views written from the rebuilt partition's clock-tree database (6_cts.odb). That deviates from the flow's order on purpose and could not be signed off.

Placement took 11 minutes. In the tree stage the padding against the partitions aimed at 645 ps (214 to 228 leaf nets, 424 delay buffers in three passes), the latency of those placement-parasitic views; setup repair left 267 endpoints, and hold repair then found 1,519 endpoints at -122.5 ps (worst ``u_output.read_index`` to a scan input) and had not finished its first iteration after 2 h 25 min. The run was stopped. On the routed views of ac40627 the same stage took 58 to 73 minutes with 669 hold buffers, so the latency of the clock-tree views is the likely cause (the sign-off command's closing notes give about 40 ps above a routed block's for such views); it was not pursued, since the top belongs on the routed views.

Top on the routed views of the clean-checkout partition (0053caf, a second clean clone, 8 threads, stopped in the tree stage)
-----------------------------------------------------------------------------------------------------------------------------

The top was started from its kept synthesis on the views of the partition signed off without its ECO round (dim_probe_closure.rst: the detailed route of the clean checkout, 9 markers, as d19aa08), in the order that ``make signoff`` uses: partition route, final stage, views (one corner a session), then ``make kirtle_bsf-gds NUM_CORES=8``.

- Floorplan, grid and placement: 15 minutes; placement read setup +4.45 ps and hold +14.3 ps (placement parasitics, ideal clocks).
- Tree stage: the padding against the partitions aimed at 645.5 ps in three passes (215 leaf nets, 219, 67 and 56 delay buffers), as on the routed views of ac40627 (645.2 ps there). Slew repair added 5 buffers on 21 nets; setup repair (110 endpoints, worst -139.8 ps at a storage gate's enable) reached -41.4 ps at ``u_arbiter.word_dim[0]`` and left one endpoint (RSZ-0062).
- Hold repair then found 1,448 endpoints at -47.5 ps (TNS -4,256 ps, worst ``g_align[5].u_align_fifo.write_index[1]/SI``) and had not ended its first iteration 1 h 43 min later, when the run was stopped so that this record could land. A stack sample of the process (gdb) showed the resizer in ``RepairHold::repairEndHold`` calling ``Sta::worstSlack``, which searched the arrivals again (``Search::findArrivals1`` from ``wnsTnsPreamble``): a timing update over the whole top for each endpoint repaired.

Reading: the stop of the top on the partition's clock-tree views (above) had the same signature (1,519 endpoints at -122.5 ps, first iteration not ended after 2 h 25 min), and the record put it down to those views' latency. On routed views with the same padding target the stage stops in the same way, so the latency was not the cause: on this machine's OpenROAD the top's hold repair costs a full timing update per endpoint, and the earlier machine's build (58 to 73 minutes for the whole stage, 669 buffers) cannot be repeated as it stands. The fix to try next: pad the hold endpoints of the tree stage in bulk from one timing report (a delay buffer in front of each endpoint with setup slack to spare, as the scan-input padding of port_paths.tcl does), and leave the last picoseconds to the global-route stage's repair. Not run. The top was therefore not rebuilt on the routed partition's views (flow order), its ECO round (FINAL_FROM 9_eco.odb) was not tried, and the flat-timing and clock-report scripts were not run on a routed top.

Hold padding in bulk in the tree stage (second clean clone, from the same placement, 8 threads)
-----------------------------------------------------------------------------------------------

The tree stage's ``repair_timing -hold`` was replaced by flow/kirtle_bsf/hold_pad.tcl: one timing report lists every hold miss under HOLD_SLACK_MARGIN (15 ps), every slack (hold, then setup) is read before the first edit, and each endpoint gets BUFx2 buffers in front of it, one per 8 ps missing (HOLD_PAD_STEP), as long as its setup slack keeps 25 ps per buffer (HOLD_PAD_SETUP_RESERVE); the cells are made in odb and legalized by the stage's last detailed placement. Two first tries failed and are part of the script's comments: a setup slack read after an edit searched the whole top's arrivals again per endpoint (the same signature as the resizer's), and a setup slack read between reads of the path ends let go of them (signal 11).

- Tree stage: 1,448 endpoints under 15 ps, 1,440 padded with 3,091 buffers, 32 of them short of setup room; the stage ended in 10 minutes after its setup repair (against more than 1 h 43 min without an end). Its end: setup -41.6 ps, hold -7.8 ps, TNS -57.9 ps (placement parasitics), 142,646 um2 of cells, 73%, as the d19aa08 top at global route (142,637 um2).
- Clock stage (routed clock balance, port paths): setup -11.4 ps, hold -14.7 ps; scan-input padding 10 endpoints, 22 buffers.
- Global route: no overflow (6.19% of the resources used); before its repair rounds setup -26.8 ps, hold -14.7 ps, TNS -160 ps.
- Global-route stage (35 minutes from the start of the tree stage to its end): the first repair round found 25 setup and 22 hold endpoints, the surplus hold buffers on setup misses were removed (3 of 3), and the second round ended with no hold violation found by the resizer; the stage's end reads setup +0.95 ps, hold -3.41 ps, TNS 0, no overflow, 142,700 um2 of cells (73%). The d19aa08 top read +1.19 / -5.46 ps at the same stage.

The top is now at global route on the routed views of the clean-checkout partition in the flow's order, closer than the d19aa08 top was there. Its detailed route was started at 12:05 (``make kirtle_bsf-gds``) too late for this record, so the routed top, its sign-off, its ECO round and the flat-timing and clock-report scripts on it are still to be done.

Routed top on the routed partition's views, and its sign-off (da8e02c flow, second clean clone, 8 threads)
----------------------------------------------------------------------------------------------------------

The detailed route of the global route above was started again from 7_grt.odb (the earlier start had stopped with the session): ``make kirtle_bsf-gds NUM_CORES=8 THREADS=8``. It ended on its own after 5 passes with 4,966, 518, 279, 5 and 0 markers, in 57 min 42 s (CPU 5 h 44 min, peak 15.2 GB). The final stage's extraction read setup -15.29 ps (``ld_addr[8]``), hold -7.09 ps, TNS -24.8 ps. The layout picture is runs/kirtle_bsf_final.png.

``signoff run signoff/kirtle_bsf.toml -j 8 --record`` (83 minutes, most of it DRC): **SIGNOFF FAIL**, 23 passed; failed: grid, only because its pending row named a miss that is gone (the row is now removed); open: slack, clocks, electrical, levels. Lines in runs/excerpts/signoff_kirtle_bsf.txt.

================================  ==========================================  ===========================================
figure                            top of d19aa08 (ac40627 partition)          this top (clean-checkout partition, routed)
================================  ==========================================  ===========================================
setup func SS                     -6.7 ps (3 endpoints)                       -15.6 ps (4 endpoints, ``load_addr[8]`` to ``ld_addr[8]``)
setup func TT, FF                 pass                                        pass
hold func SS / TT / FF            -4.5 / -5.7 / -13.5 ps                      +0.5 / +2.8 / -7.1 ps (FF: 8 endpoints, ``row_base[10]`` to ``port_rdata[10]``)
shift                             as func                                     as func in hold; setup +4.27 ns at SS
router markers, DRC, LVS          0, pass, pass                               0, pass (0 violations), pass       
slew pins over 320 ps             5 at SS                                     14 at SS (``place9376/Y`` 365 ps), 5 at TT and 6 at FF on the storage gate copies' SE pins
clock-pin slew at TT (limit 60)   121.0 ps, 16 pins                           140.3 ps, 10 pins (``u_registers.replays[190]``)
port skew                         24.1 ps                                     25.9 ps
IR drop                           2.28%                                       2.28%
grid                              pass (flow build)                           pass
wire                              474,739 um                                  476,209 um
cells                             20,027 placed                               20,027 placed, 2,746.6 um2 of standard cells, 72.9%
================================  ==========================================  ===========================================

Reading of the misses:

- Setup: ``load_addr[8]`` enters under a partition and reaches its port register through the port buffer, a BUFx3 and a BUFx16f whose last wire arrives with 170 ps of slew (56 ps of wire delay); the other three endpoints are load-data registers of the same kind. The flow's final stage showed the same paths.
- Hold at FF: the register file's ``row_base`` bits into the register read port (``port_rdata``), behind the tree stage's padding, 8 endpoints by 31.7 ps in all. The flow read -7.09 ps on the same database.
- Clock-pin slew: the leaf ``clkbuf_leaf_39_core_clk_regs`` (BUFx8) drives 6 registers spread over 204 um of the spine (x 419 to 623 um); the tree builder's clustering, not the drive, makes the slew.
- Slew pins: the key-bus buffers beside each other in the spine (``place9376``, ``place9380``), and the SE pins of the storage gate's kept copies at TT and FF.

This is the first top built in the flow's order (partition route, views, top) from clean checkouts on this machine since the flow changed, and the first routed top with no LEF mismatch, LVS short or grid miss.

The project's own timing scripts on the same pair (``make -k flat-timing clock-report`` in the clone, 4 threads; runs/excerpts/flat_timing_clock_report.txt):

- Flat timing: setup -26 ps at SS in function (TNS -1.25 ns; worst ``scan_lockup_2`` to ``u_dim0`` ``req_keys_pin[61]/SI``, a scan input that the script still times at the functional period, then ``u_dim4`` ``read_bit[18]`` to ``scan_out[17]`` at -3 ps), hold -15 ps at FF in both modes (``head_keys[449]`` to ``u_dim2`` ``req_keys_pin[58]``), shift hold -1 ps at SS; against -76.6 / -22 ps on the d19aa08 top. It misses.
- Clock report: the top's own 1,362 port registers as the script counts them spread 127.4 ps at SS and 90.9 ps at FF, 95.5 and 68.4 ps flat, against 44 ps (154.7 / 111.2 and 97.4 / 83.1 ps before); the partition alone 31.9 and 24.3 ps. It misses; sign-off's port-skew check of the top passes at 25.9 ps.

ECO round on the routed top (copy build, 6 threads)
---------------------------------------------------

The round (flow/kirtle_bsf/eco.tcl, ``make kirtle_bsf-eco KIRTLE_BSF_BUILD=build/kirtle_bsf_eco``) was run on a copy of the routed top above. Its first start stopped before routing: the guide route of its own read GRT_CONGESTION_ITERATIONS, which only the partition's configuration set; the top's configuration now sets it (30) in its repair section.

- Extracted timing before the round: setup -15.29 ps, hold -7.09 ps, as the final stage.
- SLVT step: 37 clock pins over 70 ps at SS, 5 drivers swapped; 366 data pins within 20 ps of the 320 ps limit, 264 drivers swapped (one without a swap). The worst clock pin then read 149.3 ps at SS (156.7 before), on the leaf that spans 204 um.
- repair_design: 6 buffers. Setup repair: one resized cell, -15.31 to +3.55 ps on its estimate. Hold repair: 74 buffers, -9.79 to +10.10 ps. 80 cells added in all, 159 nets rewired.
- Detailed route of the rewired nets: 591, 214, 212, 7, 2, 2 and 0 markers, ended on its own after 7 passes in 1 h 33 min (CPU 7 h 39 min, peak 15.6 GB). The round fills with FILLER cells alone (decap cells placed after routing can break spacing), 1,730,512 of them, where the final stage's filler placement with the decap cells placed 186,059; the database is therefore 458 MB and the GDS 219 MB, and the sign-off's placement check took 19 minutes instead of 4.
- Extracted timing after the round: setup -12.03 ps (TNS -19.7 ps), hold +9.74 ps.

The round now routes to 0 markers at the top from a clean start. Its database was signed off in a third clone whose build folder links the copy build and the partition's run, without DRC (``signoff run signoff/kirtle_bsf.toml -j 8 --only size,structure,design,equiv,parasitics,electrical,slack,corners,crossings,placement,grid,gatesim,macros,power,lvs,routing,ir,clocks,exceptions,constrained,sdc --out build/signoff/kirtle_bsf_eco``, so SIGNOFF PARTIAL at best). When this record was written, 56 minutes in:

- hold passes at every corner in both modes (it read -7.1 ps at FF before the round); setup -14.3 ps at SS on 5 endpoints (``load_data[5]`` to ``ld_data[5]``, -15.6 ps before): the round may not touch the port nets, and these load-input paths end on them;
- slew: 3 pins at SS and TT, 6 at FF, all on the storage gate copies' SE pins (worst 336 ps at FF), against 14 at SS before;
- size, structure, design, equivalence, gate-level simulation (24 of 24), placement, LVS, grid, macros, parasitics and corners pass;
- clocks, routing, IR, crossings, power and the SDC checks had not reported, and DRC was left out.

FINAL_FROM stays 8_route.odb until the round's database passes a full sign-off with DRC; the round is the candidate for the default, since it closes the top's hold and most of its slew misses.

Full sign-off of the first ECO round's database (third clone, with DRC)
-----------------------------------------------------------------------

``signoff run signoff/kirtle_bsf.toml -j 8 --record --out build/signoff/kirtle_bsf_eco`` on the round above (build/kirtle_bsf linked to the copy build; 2 h 40 min beside three other runs, DRC the last to end): **SIGNOFF OPEN**, 24 passed; open: slack, clocks, electrical, levels; nothing failed outside the pending rows. The figures in runs/signoff.csv for kirtle_bsf are this run's; lines in runs/excerpts/signoff_kirtle_bsf_eco.txt.

- DRC passes on the round's database with its 1,730,512 FILLER cells; LVS, routing (0 markers), grid, IR, port skew, equivalence and gate-level simulation pass.
- Hold passes at every corner in both modes (+9.7 ps at FF as recorded; -7.1 ps before the round).
- Setup -14.3 ps at SS on 5 load-input endpoints (``load_data[5]`` to ``ld_data[5]``, -36.6 ps in all; -15.6 ps before). The flow's extraction of the same database read -12.0 ps through a BUFx2 that the round's repair_design had put on the last wire: the round's resizer had no parasitics for that new net (EST-0027) and read it as free.
- Clock-pin slew 136.9 ps at TT (140.3 before): the round's SLVT swap of the leaf driver does not shorten the 165 um wire to ``u_registers.replays[190]``.
- Slew: 3 pins at SS and TT, 6 at FF, all on the storage gate copies' SE pins (336 ps at FF), which repair did not see under case analysis (14 at SS before).

The second version of the round (flow/kirtle_bsf/eco.tcl at aa40c54) answers the last three: placement estimates for new and changed nets under the extracted parasitics, a 20 ps setup margin, the test controls freed while repair_design buffers, and the far clock loads moved to the nearest leaf buffer of their tree before extraction.


Second ECO round on the routed top (fourth clone, aa40c54, 6 threads)
---------------------------------------------------------------------

The round of aa40c54 on a copy of the same routed top (clean-checkout partition views of 0053caf): far clock loads moved first (13 clock pins more than 50 um from their leaf buffer, each to a leaf buffer within 0.7 of that distance; their 13 leaf nets lost their wires), then extraction in its own session, the SLVT swaps, placement estimates under the extracted parasitics, repair_design with scan_en and test_mode freed, setup repair to 20 ps and hold repair. Two earlier starts stopped with EST-0104 (the far loads had been moved once estimates existed); the order above is the fix.

- After the moves, on the extraction: setup -60.5 ps (``u_output.full``), hold -21.3 ps; clock-pin slew 62.8 ps at SS on 2 pins before routing, on the estimates.
- repair_design: 7 buffers on 8 nets. Setup repair: 178 cells resized (128 Vt, 50 up), 11 buffers, 6 clones, +20.3 ps on the estimates. Hold repair: 57 buffers, +10.0 ps. 81 cells added, 195 nets rerouted.
- Detailed route: 927, 215, 2 and 0 markers, ended on its own (20:28 to 21:50 beside three other runs).
- Extracted after the round (the flow's own timer): setup -20.38 ps (TNS -195.6 ps), 12 and more ``u_output.entry_row_id`` endpoints; hold -3.07 ps at FF (``port_rdata[14]``); clock-pin slew at SS 177.2 ps on three scan lockups of ``clknet_leaf_16`` and at most 62.8 ps elsewhere (5 pins over 60 ps, against 40 before the round).

The moves cured the long leaves but changed the leaves' latencies, which the tree had balanced with the far loads on them: ``clkbuf_leaf_39`` lost its 165 um wire and now clocks the output stage earlier, and the lockups left on ``clknet_leaf_16`` read more slew after their net was routed again. The round is worse than the first in setup and hold, so the far-load move is off (``ECO_CLOCK_FAR_SHARE = 0``); the moved leaves would need their latency restored (a delay pad) before it can serve. The committed round (the first round's steps with the estimates, the 20 ps setup margin and the freed test controls) has not itself been run; its database was not signed off in this session.

Flat timing and clock report on the latest pair (clean clone of 7a226e7, 3 threads)
-----------------------------------------------------------------------------------

``make -k flat-timing clock-report`` with the top's sign-off folder of the first ECO round and the partition's sign-off folder of its swap round (runs/excerpts/flat_timing_clock_report.txt). The top was built on the partition's views from before the swap round, so this pair is the check of that mix.

- Flat timing: setup -26 ps at SS in function (TNS -78 ps; ``scan_lockup_2`` to ``u_dim0`` ``req_keys_pin[61]/SI``, a scan input that the functional mode still times, as on the pair before); hold -8 ps at FF in function (``head_mask[5]`` to ``u_dim5`` ``req_valid_pin``) and -6 ps in shift, against -15 and -1 ps on the pair before the rounds. It misses.
- Clock report: the top's own port registers spread 127.8 ps at SS and 91.1 ps at FF as the script counts them, 104.1 and 72.3 ps flat; the partition alone 31.9 ps at SS. It misses; sign-off's port-skew checks of both levels pass.

Far clock loads in the tree stage (experiment, 4 threads at low priority, 2026-12-24 23:42 to 01:11)
-----------------------------------------------------------------------------------------------------

Cause, read on the tree stage's database of the clean-checkout top (6_cts.odb, da8e02c's flow): the far clock pins that sign-off reads are there before any repair or routing. Six leaf buffers of the register tree drove a pin 83 to 164 um away: ``clkbuf_leaf_39`` (x 574 um) drove ``u_registers.replays[190]`` (x 419), ``clkbuf_leaf_88`` ``u_key_skid.spill_keys[93]`` (153 um), ``clkbuf_leaf_16`` and ``clkbuf_leaf_40`` the scan lockups beside the partitions' scan pins (157 and 92 um), ``clkbuf_leaf_62`` three registers about 100 um off. The tree builder hangs a register that stands apart on some cluster, whatever the distance, although its cluster diameter is 40 um. Moved after routing (the second ECO round), such a pin changed its leaf's latency with nothing left to balance it.

Fix, in flow/kirtle_bsf/cts.tcl (``CTS_FAR_UM = 50``, ``CTS_FAR_SHARE = 0.7``): right after the tree is built, and before the padding that brings every leaf to the common latency, a register clock pin more than 50 um from its leaf buffer moves to the nearest leaf buffer of its tree where that is nearer than 0.7 of the distance (``move_far_clock_loads``); the far pins left are grouped, each group within 50 um of its farthest pin, and each group gets a copy of its leaf's driver at its centre, fed from the driver's input net (``split_far_clock_loads``). The padding then treats the copies as leaves.

Runs from the clean-checkout top's placement (5_place.odb) on the partition views of the swap round, tree stage, clock stage and global route, judged on the clock stage's report (placement parasitics) and at global route:

=============================================  ==================  ==================  ==================
figure                                         before (clean2)     move only           move and copies
=============================================  ==================  ==================  ==================
pins moved / leaf copies                       -                   14 / -              14 / 6 (17 pins)
clock stage: clock-pin slew, pins over 60 ps   123.7 ps, 62        116.6 ps, 36        **59.5 ps, 0**
clock stage: port registers about the mean SS  -29.6 to +17.8 ps   -16.0 to +16.4 ps   -19.9 to +24.0 ps
clock stage: setup / hold (ps)                 -11.40 / -14.71     -10.62 / -14.19     -21.55 / -15.45
global route: setup / hold (ps)                +0.95 / -3.41       not run             +0.18 / +15.05
global route: overflow, wire length            0, 512,216 um       -                   0, 512,209 um
placed cells after global route                20,027              -                   20,164
=============================================  ==================  ==================  ==================

With the move alone the worst pins were the lockups of ``clknet_leaf_16``, which have no leaf buffer near them; the copies took them too. The worst clock-pin slew left (59.5 ps) is on the partitions' own clock pins, driven by the column taps. The setting is in the flow from the commit of this record on, but the routed top of the sign-off that follows was built before it: its tree stage has no far-load step, so a top routed from this stage is still to be run and signed off.

Committed ECO round on the routed top, on setting G's partition views (clean clones of a89eb17 and 137ee7a, 8 threads)
-------------------------------------------------------------------------------------------------------------------------

The round as committed (the first round's steps; placement estimates for new nets made after the SLVT swaps; a 20 ps setup margin; scan_en and test_mode freed around repair_design; far clock loads left on their leaves) ran on a copy of the clean-checkout top's detailed route (8_route.odb, built on the base partition's views), with the partition views of setting G (the swap round only changes masters of the same footprint, so the abstract is the same): 2026-12-24 23:36 to 2026-12-25 01:16, then the final stage and the GDS with setting G's partition merged (to 01:23).

- On the extraction before the round: setup -15.29 ps, hold -7.09 ps; clock-pin slew at SS 156.7 ps, 56 pins over 60 ps.
- SLVT drivers: 5 for clock pins over 70 ps, 264 for pins within 20 ps of the slew limit (1 without a twin); clock-pin slew at SS 149.3 ps, 40 pins over.
- repair_design: 7 buffers on 8 nets. Setup repair: 26 cells resized (14 Vt, 12 up), one pin swap, -15.31 to +20.01 ps on the estimates. Hold repair: 69 buffers, +10.10 ps. 3 cells on port nets restored to their size. 76 cells added, 157 nets rewired.
- Detailed route: 705, 216, 213, 6, 2 and 0 markers, ending on its own after 1 h 31 min.
- Flow's extraction after the round and in the final stage: setup +9.72 ps, hold +9.71 ps, TNS 0.
