Change order: layout ECO on the routed partition
================================================

The revision's RTL differs from the base in one function, ``bank_of`` in bsf_pkg (``key[8:5] ^ key[12:9]``), which the pick path applies at the request FIFO's head and the load path to the bank pair. flow/dim_probe/change_order.tcl (``make dim_probe-xor-eco``) makes the change on a routed base partition, finding every object by register name and connectivity:

- Request path. Synthesis merged the FIFO head's mux for key bits 5 to 8 into the bank compare, so there is no head net to cut. Each of the 80 registers that hold those bits (16 pin registers and 64 FIFO entries) gets an XOR with the same lane's bit four places up, so the head passes the revised bank. The pins that must keep the stored bit (the FIFO's D and the scan inputs) stay on the register's own output, for which 22 buffers and inverters were copied.
- Load path. Each of the three pair bits gets an XOR with address bit j+4, at the D pins of ``load_row``, and the half swap on address bit 3 takes 64 AO22 with a select and its complement on each side.

On a copy of the routed partition of 9bd126b (4 threads, 41 minutes, 11 router passes):

==========================  ==============  ==============
Figure                      Base            Revision
==========================  ==============  ==============
Cells added                 -               225 (28 of them spares)
Cells moved                 -               0 of 24,756 (scripts/moved_cells.py)
Router markers              227             106, none on a touched net
Setup, flow, SS             -40.3 ps        -86.8 ps (TNS -2,113 ps)
Hold, flow, FF              -4.9 ps         -14.7 ps
Equivalence                 -               passes (sign-off equiv, 6 of 6)
Frozen items                -               pass (ports, pins, pin order, outline, clock tree)
==========================  ==============  ==============

The spares served the load path (16 AO22, one XOR2 and three buffers in the group of the third channel) but not the request path: the bank-bit registers stand at y 60 to 80 um in the band, 40 to 70 um from the lower channels' spares, so 77 new XNOR2 cells went beside them. The partner bits come from registers about 94 um away, which costs about 0.2 ns of setup, and hold fell on the scan paths of the 80 changed registers, whose outputs now carry less load. A trial with repeaters on the partner wires did not help the bank paths (-96.7 ps) and slowed the unchanged reset path into the root gate, so it was not kept. Equivalence was also run on the unchanged base against the revised RTL, where it fails with 470 of 1,669 registers' next states differing.

Not done: the run must be made again on the final base partition; the revision's timing, DRC, LVS and goals, its top, and the hand-off views are not run; ``make signoff`` does not call the ECO yet.

Again on the routed partition of d19aa08 (build/dim_probe_xor_m)
-----------------------------------------------------------------

``make dim_probe-xor-eco DIM_PROBE_XOR_BUILD=build/dim_probe_xor_m DIM_PROBE_XOR_START=build/dim_probe_m/8_route.odb NUM_CORES=4``, on the detailed route of the mirrored-bank build (dim_probe_closure.rst), 4 threads, 38 minutes for the change order stage and one more for the final stage.

==========================  ==================  ==================
Figure                      Base (d19aa08)      Revision
==========================  ==================  ==================
Cells added                 -                   225 (28 of them spares; 68 spares left)
Cells moved                 -                   0 of 25,388 (scripts/moved_cells.py, limit 2%)
Router markers              9                   9 (43 after the first repair passes, 9 from pass 7 on)
Setup, final stage, SS      -21.8 ps            -28.2 ps (TNS -299 ps)
Hold, final stage, FF       -9.0 ps             -9.0 ps
==========================  ==================  ==================

The same 80 request registers were folded and 22 buffers copied as on 9bd126b. The revision's setup is 6.4 ps under the base's here, against 46.5 ps on 9bd126b (-40.3 to -86.8 ps); the base's own miss (bank 2's read path) is most of it. The 9 markers are the base's, at bank 10. 
Sign-off of the revision: ``signoff run signoff/dim_probe_xor.toml -j 8 --record --out build/signoff/dim_probe_xor_m`` (10 minutes), with build/dim_probe linked to the d19aa08 partition (the [frozen] start) and build/dim_probe_xor to this folder: SIGNOFF FAIL, 23 checks passed; failed: routing, lvs, slack, clocks, electrical, goals. Passed among them: equiv (the ECO'd netlist against the revised RTL's synthesis, 6 of 6), frozen (ports, pins, pin order, outline, clock tree against the base's routed database, 5 of 5), DRC, IR, bench, coverage, mutants and gatesim.

- Setup -28.2 ps at SS (23 endpoints, -299 ps in all), from bank 2's read path as in the base; hold -9.0 ps at FF on the base's endpoint. The goal's setup line fails on the same figure.
- Routing: the base's 9 markers at bank 10; LVS: the base's 1 short.
- Electrical: 22 slew pins at SS (the base has 21); clocks: the base's clock-pin slew.

Every failure but one slew pin is the base's. The top with the revised partition, the revision's views, and `make signoff` calling the ECO are not done.

Change order on the partition with its ECO round (5e76103)
-----------------------------------------------------------

``make dim_probe-xor-eco DIM_PROBE_XOR_BUILD=build/dim_probe_xor_e4 DIM_PROBE_XOR_START=build/dim_probe_e4/9_eco.odb`` (4 threads). The first try stopped in detailed placement (DPL-0036 on all 225 new cells), since the round's database is filled; the script now removes the fillers first. Second try: 225 cells added (28 spares), 502 nets rerouted, guides from a global route of its own, 11 router markers after 10 passes (1,597 after the first), 0 cells moved (moved share 0.000%, limit 2%). Its sign-off was not run in this session.

On the clean-checkout partition without its ECO round (0053caf, second clean clone)
-----------------------------------------------------------------------------------

``make rev_xor-synth`` and ``make dim_probe-xor-eco DIM_PROBE_ECO=0 NUM_CORES=4`` on the partition's detailed route (dim_probe_closure.rst: 9 markers, the figures of d19aa08), then ``make dim_probe-xor-views``. The change order stage took 76 minutes at 4 threads beside the top's tree stage (08:23 to 09:39), the final stage and the three views 5 minutes more.

- As before: 80 request registers folded, 22 buffers copied, 225 cells added (28 of them spares, 68 spares left), 502 nets rerouted, 0 of 25,388 cells moved (moved share 0.000%, limit 2%).
- Router: 1,626 markers after the first pass, 124, 105, 48, 45, 45, then 9 from the seventh pass to the tenth (the cap); the 9 are the base's, at the foot of bank 10.
- Final stage: setup -23.6 ps at SS (TNS -196 ps), hold -9.0 ps at FF, the base's -21.8 and -9.0 ps.

``signoff run signoff/dim_probe_xor.toml -j 8 --record`` (25 minutes): SIGNOFF FAIL, 21 passed; failed: frozen, routing, lvs, slack, clocks, electrical, goals. Passed among them: equiv against the revised RTL's synthesis, DRC, IR, power, gatesim 24 of 24, bench, coverage, mutants.

- Setup -23.6 ps at SS (16 endpoints, bank 2's read path as in the base, -196 ps in all); hold -9.0 ps at FF on the base's endpoint. The goal's setup line fails on the same figure.
- Routing and LVS: the base's 9 markers and 1 short. Electrical: the base's 21 slew pins. Clocks: 71.1 ps at TT on 11 pins (the base: 70.3 ps on 8).
- Frozen could not run: the configuration named the base's ECO round (``build/dim_probe/9_eco.odb``) as the start, and that round is now off, so the file did not exist; goals then had no moved-cell figure. The configuration now starts from the detailed route (``start = "8_route.odb"``, -D start=9_eco.odb where the round is on); with it, ``signoff run signoff/dim_probe_xor.toml --only lock,design,frozen -j 4 --out build/signoff/xor_frozen`` passed frozen (ports, pins, pin order, outline and clock tree against the base's route, 5 of 5). The full run was not repeated, so goals was not judged again.

Every failure but the frozen error and 3 more clock pins is the base's. The revised top was not made, since the base top was not rebuilt on this partition.

Revised top (second clean clone, the base top of da8e02c with the revised partition)
------------------------------------------------------------------------------------

``make kirtle_bsf-xor-gds`` copied the routed base top (adc716f's record in kirtle_bsf_closure.rst) and merged the revised clean-checkout partition's GDS into its GDS; its database is the base's, unchanged. ``signoff run signoff/kirtle_bsf_xor.toml -j 7 --record`` (2 h 10 min beside two other runs; DRC alone 1 h 52 min): **SIGNOFF FAIL**, 24 passed; failed: frozen, slack, clocks, electrical, levels. The run's rows in runs/signoff.csv are the kirtle_bsf_xor rows.

- Passed among them: DRC, LVS (with the revised partition's GDS), routing, equivalence with the revised design's synthesis, gate-level simulation 24 of 24 and the bench on the revised RTL, coverage, mutants, IR, power, grid, macros, crossings, the SDC checks.
- Slack: the base top's misses on the same database (setup -15.6 ps at SS on ``load_addr[8]``; hold -7.1 ps at FF on ``port_rdata[10]``), and one more: output setup -0.98 ps at SS from the revised partition's scan output (``u_dim4/scan_out[1]`` to ``scan_out[17]``), whose view differs from the base's.
- Clocks and electrical: the base top's (140.3 ps clock-pin slew at TT; 14 slew pins at SS).
- Levels: the revised partition's run is SIGNOFF FAIL.
- Frozen: the command refuses a [frozen] start that is the final layout itself ("frozen.start is the final layout itself"), and the revised top's database is by construction a copy of the base's. This was a 'tool:' row in signoff/pending until the next entry.
- Frozen, run again on signoff 1.6d (2026-12-24, clean clone of fa12b2b, ``--only frozen``): the same refusal, which is right: the revised top's database is a copy of the base's final one, so the check would compare a file with itself. A start at the database that the base's final stage starts from passed there, on a base top with no ECO round (its 8_route.odb: every kept item and all 17 layers 0 changes, base_layers failing on 186,059 fill and decap cells). On the base top of the committed ECO round (below), that start (9_eco.odb) was refused again: the round places the fill, so its database, the final one and the revised top's copy are byte-identical (MD5 11312a7a... for all three). The start is now the base top's detailed route before its ECO round (``start = build/kirtle_bsf/$start``, ``8_route.odb``), and the kept items are those that the base's own round leaves alone: ports, placement (no cell moved or removed), pins, pin order and outline. ``signoff run signoff/kirtle_bsf_xor.toml --only frozen`` (clean clone of this record's commit): **PASS**, 5 of 5 items, 0 changes each; figures cells_added 76, cells_resized 280, nets_rerouted 355, all from the base's round. The 'tool:' row is removed.

Every miss now has a row of its own for both revision configurations in signoff/pending (kirtle_bsf_xor and dim_probe_xor), so that a rerun reads OPEN where nothing else fails.

Change order on the partition's swap round with hold swaps (setting G; clean clones of a89eb17 to a77f96b, 4 threads)
---------------------------------------------------------------------------------------------------------------------

The change ran on a copy of setting G's round database (9_eco.odb, the start that signoff/dim_probe_xor.toml names), with flow/dim_probe/change_order.tcl as committed: 00:12 to 01:27 for the change and its route (``XOR_DROUTE_END_ITER=10``), then the final stage, the moved-cell count and the three views, one corner a session, to 01:34 (2026-12-25).

- The change: 225 cells added (28 of the 96 spare XOR2 and AO22 cells used, 68 left), 0 removed, 558 nets rerouted; the router ended with the base's 9 markers at bank 10's foot. scripts/moved_cells.py: 0 cells moved, 0.000% (limit 2%).
- Sign-off (clean clone of 137ee7a, ``signoff run signoff/dim_probe_xor.toml -j 4 --record``): **SIGNOFF OPEN**, 22 passed; frozen 5 of 5, equivalence with the revised synthesis, DRC, gate-level simulation 24 of 24, bench 15 of 15, mutants, IR and power pass. Open: setup **-12.65 ps** at SS on 2 endpoints (``u_fifo.entries[130]`` to ``stat_replay[1]``, through the change's own ``bank_partner_73`` BUFx4 and ``bank_xor_73`` XNOR2x2, both LVT, 117 ps for the XNOR alone), and with it the goal on setup; hold +2.1 ps at FF. Routing, LVS, clock-pin slew (71.1 ps at TT, 11 pins) and the 6 slew pins are the base's.

The setup miss is the change's own cells at LVT on a path that the base's swap round had brought to +12 ps. The base's round now runs again on the changed database (flow/dim_probe/eco.tcl with ``ECO_FROM=9_xor ECO_TO=9_xor_eco``; ``XOR_ECO ?= 1`` in eco/eco.mk, a77f96b): 19 cells on the 2 failing paths to SLVT; the slew step found 12 pins within 20 ps of the limit, all behind drivers that are SLVT already; no hold swap; no net changed. Flow: setup -12.65 to **+0.64 ps**, hold +6.37 ps, 0 nets to route, 0 cells moved (02:27 to 02:38 with the final stage and views). The revised top's GDS was merged again with this partition.
- Sign-off after that round (clean clone of a77f96b, ``signoff run signoff/dim_probe_xor.toml -j 4 --record``, 42 min beside the top's run): **SIGNOFF OPEN**, 24 passed; open: routing, lvs, clocks, electrical, all the base partition's (the 9 markers and the short at bank 10's foot, clock-pin slew 71.1 ps at TT on 11 pins, the 6 slew pins on one net). Slack passes at every mode and corner: setup **+0.64 ps** at SS, hold +2.1 ps at FF. Frozen 5 of 5 (ports, pins, pin order, outline, clock tree); goals pass (die 17,460 um2, moved cells 0%, setup at least 0). Figures: cells_added 225, cells_resized 17, nets_rerouted 558, cells_moved 0. The plan's 60 ps of margin for the change is not there: the revised partition meets setup by 0.6 ps. The dim_probe_xor rows of runs/signoff.csv are this run's.

Revised top on the committed ECO top (clean clone of 5865f27)
--------------------------------------------------------------

The revised top was made as eco/eco.mk makes it: the base top's final database of the committed ECO round, copied, with the revised partition (after its swap round) merged into its GDS. ``signoff run signoff/kirtle_bsf_xor.toml --only frozen,electrical,slack,clocks,levels -j 5`` (03:29 to 04:20, beside the base top's partial run): **SIGNOFF PARTIAL**, nothing failed. Frozen PASS 5 of 5 against the base top's detailed route; electrical PASS 13 of 13; slack OPEN, setup -12.4 ps at SS on the base's lockup path (``scan_lockup_2/Q`` to ``u_dim0/scan_in[2]``, the revised partition's view), hold +9.7 ps at FF; clocks OPEN (136.9 ps, the base top's far register); levels OPEN (the revised partition's run is OPEN). DRC, LVS, routing, IR, equivalence and the function checks were not run on this database; a full run of the revised top is still to be made.

Gate-level workload and idle power on the revision's final netlists (clean clone of 9022b62, 3 threads)
-------------------------------------------------------------------------------------------------------

``make power-workload check-idle-power`` with the revised partition's sign-off folder (a77f96b's run) and the revised top's netlist (the base top's of 137ee7a, byte-identical in both top folders), the patched bench (``POWER_BENCH`` = the revision's copy, ``POWER_PLUSARGS=+revision=xor``), 2026-12-25 05:00 to 05:30 beside the base's run:

- The bench on the final netlists: ``BENCH PASS``, ``FIGURE rows_per_cycle 4.00`` over 3,318 cycles (the uniform workload, limit at least 3.4).
- Idle power: PASS, idle 10.2 mW against 86.95 mW of load (standard cells, TT), **11.7%** (limit 15%); activity from the VCD for 81,361 of 81,361 register pins and 25,316 of 25,316 clock-network pins; OpenSTA annotated 810,345 of 812,132 pins.

Lines: runs/excerpts/power_workload.txt.

Release bars on the revised partition (clean clone of 9022b62, 3 threads)
--------------------------------------------------------------------------

``signoff run signoff/dim_probe_xor.toml --release -j 3 --out build/signoff/dim_probe_xor_release`` (a77f96b's database), 2026-12-25 05:21 to 06:05: **SIGNOFF FAIL**, 25 passed; failed: routing, lvs, clocks, electrical, the base's four open classes (9 router markers and the short at bank 10's foot, clock-pin slew 71.1 ps at TT, 6 slew pins on net3074). Frozen 5 of 5, equivalence, slack (+0.64 / +2.1 ps), goals (moved cells 0%) pass. Lines: runs/excerpts/signoff_release.txt.

Hand-off views of the revision (clean clone of 9022b62, 4 threads)
-------------------------------------------------------------------

``make handoff REVISION=xor`` with the revised partition (a77f96b's database and views) and the revised top (the committed ECO top of 137ee7a with the revised partition's GDS merged), 2026-12-25 06:05 to 06:22: rc 0. It wrote into build/handoff/xor, for each level, the GDS, the abstract LEF, the netlist, Liberty and SPEF for the slow, fast and typical corners (each Liberty in a session of its own) and the SDC of the func and shift modes: 11 files for ``dim_probe`` (GDS 62.4 MB) and 11 for ``kirtle_bsf`` (GDS 220.0 MB). The partition's LEF and Liberty are the copies the top was built and signed off with. Nothing of it is committed.

Project checks on the revision (clean clone of 9022b62, 2 to 3 threads)
-----------------------------------------------------------------------

The steps that ``make signoff`` runs on the revision's sign-off folders, run with the revised partition's folder (a77f96b) and the revised top's partial folder (the committed ECO top of 137ee7a, same netlist and parasitics as the base top), 2026-12-25 06:37 to 07:02:

- Scan shift (``make -k scan-sim-dim_probe scan-sim-kirtle_bsf SCAN_OUT=build/scan_sim_xor``): PASS at both levels, the partition's 4 chains of 413 flops in 477 shift cycles, the top's 33 chains in 571.
- Four-state (``make check-xprop XPROP_DESIGN=designs/kirtle_bsf_xor.json``): PASS, 0 unknown samples on the outputs over 136 core cycles from the end of reset.
- Flat timing: MISS, as on the base pair: setup -31 ps at SS in function (``scan_lockup_2/Q`` to ``u_dim0`` ``req_keys_pin[61]/SI``, the lockup latch 154 um from its leaf buffer), hold -7 ps at FF in function and in shift (``head_mask[5]`` to ``u_dim5`` ``req_valid_pin``); the revised partition's outputs meet setup into the top's scan outputs by 20 ps at SS.
- Clock report: MISS, as on the base pair: the top's own port registers spread 127.7 ps at SS (104.5 ps flat), 91.0 ps at FF; the revised partition alone 31.3 ps at SS.

The IR sum and the SLVT share of the revision need the revised top's full sign-off report and were not run here (the SLVT share of the revised partition, 1.0%, is in the base's record). Lines: runs/excerpts/project_checks_xor.txt.

Revised views with input limits and the revised top on the rebuilt base top (2026-12-25)
-----------------------------------------------------------------------------------------

The revised partition's views were written again through views.tcl with the 320 ps input limit (``make dim_probe-views DIM_PROBE_BUILD=build/dim_probe_xor DIM_PROBE_VIEWS_DB=final.odb`` on a copy of a77f96b's revised partition): they differ from the old views in the max_transition lines only. On the base top rebuilt on the base views with that limit (runs/kirtle_bsf_closure.rst), the revised top (that database with the revised partition's GDS merged) read: frozen PASS 5 of 5, LVS PASS 7 of 7, macros PASS 7 of 7, clocks PASS 16 of 16; slack and electrical fail on the base top's own misses (hold -0.46 ps at FF on ``u_dim2/req_keys[58]``, 2 slew pins at 328.6 and 327.7 ps at SS), listed in signoff/pending for both revisions; levels OPEN on the revised partition's run. DRC, the function checks and the project scripts were not run on it.
