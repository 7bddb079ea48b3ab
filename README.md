# Kirtle-BSF

Kirtle-BSF is a bitmap star-join filter for one table-scan pipeline, built in ASAP7 for 1.125 GHz (889 ps at SS, 0.63 V, 100 C). Each cycle it takes a group of four fact rows with eight 17-bit surrogate keys each, looks every key up in its dimension's bitmap, and passes on the row IDs of the rows whose keys are set in every enabled dimension. It is eight hardened dimension-probe partitions (`dim_probe`, 16 SRAM banks each) around a top level (`kirtle_bsf`).

![routed top](runs/kirtle_bsf_final.png)

The routed top: eight partitions in two rows about the spine, with the key input on the west edge and the survivor output on the east. The routed partition (one bank row on each long edge, the logic band between them, pins on the south edge over the channels) is in runs/dim_probe_final.png.

The specification is in doc/: the design (doc/plan.rst), the ports and registers (doc/interface.rst), the protocol models (doc/protocol.rst), the review of the plan (doc/design_review.rst) and the integration notes (doc/integration.rst).

## Status

The design is **not signed off**. Figures below come from the records in runs/ at this commit; the builds behind them ran in clean clones of this repository on this machine, in the flow's order (partition route, its views, the top on them). The latest figures are from the runs of e118939 (partition, swap round with hold swaps), 137ee7a (top, committed ECO round) and a77f96b (revised partition), named in each line.

Latest runs:

- Partition (`dim_probe`), ECO round by cell swaps on the clean-checkout route of 0053caf (8dea475 to e118939, on by default): SLVT masters for 13 drivers near the slew limit and 79 cells on the failing setup paths, RVT for the launching flop of the last hold miss, and the delay cell of the same outline (HB2xp67 for BUFx2) for one hold buffer on it, its vias on the new pins; no net changed and nothing routed again. Sign-off (e118939, clean clone): **SIGNOFF OPEN**, 23 passed; slack passes at every mode and corner (setup +12.1 ps at SS, hold +2.3 ps at FF; -21.8 and -9.0 ps before the round); slew pins at SS 21 to 6 (all on one net); port skew passes; clock-pin slew, the 9 router markers and the LVS short at bank 10's foot as before. Record: runs/dim_probe_closure.rst.
- Top (`kirtle_bsf`), the committed ECO round (137ee7a) on the clean-checkout top's route with setting G's partition views, full sign-off with DRC: **SIGNOFF FAIL**, 24 passed; the one failure is a stale pending row on electrical, whose every item passes (the storage gate copies' SE pins are fixed), and the row is gone; open: setup -14.8 ps at SS on a scan lockup latch timed into a partition's scan input, clock-pin slew 136.9 ps at TT on one far register, and levels. Hold passes (+9.7 ps at FF); the load-input setup miss of the first round is gone; DRC, LVS, routing (0 markers), IR 2.28%, port skew, equivalence and gate-level simulation pass. Record: runs/kirtle_bsf_closure.rst.
- Top tree stage: the far register clock pins that both remaining top misses sit on come from the tree builder itself. The stage now moves a pin over 50 um from its leaf buffer to a nearer leaf, or gives a group of such pins a copy of the leaf driver, before the leaf padding: from the same placement the clock stage read 59.5 ps and 0 pins over 60 ps (123.7 ps, 62 pins before), and global route setup +0.18 ps and hold +15.05 ps with no overflow. A top routed from this stage has not been run. (An earlier try moved far loads after routing, aa40c54, and broke setup; that move stays off.)
- Change order on setting G: 225 cells added, 0 moved, the base's swap round run again on the changed database (the change's LVT cells had left setup -12.65 ps). Revised partition sign-off (a77f96b): **SIGNOFF OPEN**, 24 passed; setup +0.64 ps, hold +2.1 ps, frozen, equivalence and goals pass; open classes are the base's. The revised top's frozen table now starts from the base top's detailed route (its final database and the revision's copy are byte-identical): PASS, and the 'tool:' row is gone. The revised top was not signed off in full on this database. Record: runs/dim_probe_change_order.rst.

Closed: the specification, the protocol models, the reference model, the RTL of both levels (frozen at 45f2cb5; the one change since, a kept copy of the core reset for the storage gate's enable at 4d10586, answers a sign-off report), the testbench at both levels and for the change-order revision, the constraints, the partition's setup, hold, DRC, gate-level simulation, equivalence, power, IR and port skew, the top's hold, electrical, DRC, LVS, routing, grid, IR, port skew and macro views on the routed partition's views, idle power (11.8% of load for the base and 11.7% for the revision, on the final netlists of 137ee7a with e118939 and a77f96b), and the hand-off target (`make handoff`). Release 1.0 is not made, since neither level is signed off.

Open, by class (signoff/pending has every figure and cause):

- partition (swap round on 0053caf's route): 9 router markers and 1 LVS short at the foot of bank 10 after four attempts at their cause; clock-pin slew 70.3 ps at TT on 8 pins, as before the round; 6 slew pins at SS.
- top (committed ECO round): setup -14.8 ps at SS on a lockup latch into a partition scan input, clock-pin slew 136.9 ps at TT, levels; both timing misses are far clock loads that the tree-stage step now handles, on a top not yet rebuilt from that stage.
- change order: the revised partition carries the base's routing, LVS, clock-slew and slew classes; it meets setup by 0.6 ps, not the 60 ps that the plan set aside for the change; the revised top (same database as the base) carries the base top's misses (setup -12.4 ps on the same lockup path, clock slew 136.9 ps) and has had only frozen, electrical, slack, clocks and levels run on this database (PARTIAL, nothing failed).
- own checks: flat timing (-33 ps setup at SS through the same lockup into a partition's first scan flop, timed in the functional mode; -6 ps hold at FF at a partition request input) and the clock report (127.8 ps port-register spread among the top's own as it counts them, 104.1 ps flat) miss on the committed ECO top with setting G's partition; the IR sum (2.44% VDD, 2.49% VSS against 3%), the SLVT share (1.0%, 1.8%, 1.0% with the revised partition) and scan shift (4 and 33 chains) pass on that pair; idle power passes on that pair (11.8%) and on the revision's (11.7%), with the gate-level workload at 4.00 rows a cycle on both (runs of 9022b62).
- release: `signoff run --release` on the partition of setting G (e118939's database) and on the revised partition (a77f96b's) reads SIGNOFF FAIL on each (24 and 25 passed; routing, lvs, clocks and electrical fail, since the release bars allow no open item; runs of 9022b62, runs/excerpts/signoff_release.txt). It was not run on the tops, which carry open items of their own and would fail the same way.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 889 ps at SS and FF after routing | dim_probe sign-off after the swap round: setup +12.1 ps (SS), hold +2.3 ps (FF), both pass (e118939 on the route of 0053caf); dim_probe_xor +0.6 / +2.1 ps, both pass (a77f96b); kirtle_bsf sign-off after the committed ECO round: setup -14.8 ps (SS), hold +9.7 ps (FF) (137ee7a); flat: -33 / -6 ps on that pair | runs/dim_probe_closure.rst, runs/kirtle_bsf_closure.rst |
| Sustained uniform throughput at least 3.4 rows a cycle | 4.00 rows a cycle on the RTL of both revisions; on the final netlists 4.00 for the base (top of 137ee7a, partition of e118939) and 4.00 for the revision (same top, revised partition of a77f96b), runs of 9022b62 | sign-off bench, `make power-workload` (runs/excerpts/power_workload.txt) |
| Latency at most 11 cycles without conflicts | 8 cycles; 41 with one hot bank | sign-off bench (d19aa08) |
| About 22,000 cells per partition (limit 44,000) | 19,596 logic cells, 22,417 from synthesis | partition sign-off (d19aa08) |
| About 12,000 cells at the top (limit 24,000) | 12,808 cells from synthesis, 11,796 logic cells, 20,027 placed | top sign-off (adc716f) |
| Partition outline, at most 17,500 um2 | die 150.39 x 116.10 um (17,460 um2) | partition sign-off (d19aa08) |
| Top outline, at most 205,000 um2 | die 640.71 x 319.95 um (204,995 um2) | top sign-off (adc716f) |
| SLVT at most 28% of cells at each level | 1.0% (partition, e118939), 1.8% (top, 137ee7a), 1.0% (revised partition, a77f96b) | scripts/check_vt_share.py |
| Static IR drop, partition 0.5%, top 2.5% | partition 0.212% (0053caf); top 2.28% with the partitions' power counted (137ee7a; 2.44% and 2.49% summed with the partition's) | sign-off ir |
| Port registers within 44 ps of the mean arrival | partition 31.9 ps (SS, d19aa08; passes after the swap round); top 25.9 ps (adc716f; passes after the first ECO round); the project's clock report counts the top's port registers wider and misses (127.8 ps, 104.1 ps flat) | sign-off clocks, `make clock-report` |
| Idle standard-cell power at most 15% of full load | base 11.8% (load 86.5 mW, idle 10.17 mW), revision 11.7% (86.95 / 10.2 mW), all 81,361 register and 25,316 clock-network pins from the VCD | `make power-workload check-idle-power` on the final netlists of 137ee7a (top) with e118939 and a77f96b (partitions), runs of 9022b62 |
| Function checks | bench 15 of 15 and 16 of 16; coverage 100%/100% (partition); mutants pass at both levels and for the revision; gatesim 24 of 24 at both levels | sign-off (d19aa08) |

Known weaknesses: the top's tree stage pads hold misses with a buffer chain at each endpoint (3,091 BUFx2 at da8e02c) where the resizer, on the earlier machine, shared 669 buffers over the same misses; the partition's detailed route does not end at 0 markers on its own (9 after 40 passes at bank 10's foot in d19aa08; 11 to 15 at the banks' pin edges in the R0 builds); mirroring the north banks cost the read path from those banks about 30 ps; the top's load pins stand under a partition, and met setup only after the committed ECO round's estimates for new nets (-14.3 ps before); a clock leaf split in the partition's global-route stage stops it with EST-0104 (seen on a changed placement; the clean-checkout build splits none); config.mk comments inside a section must start with ## or the settings under them leave the stage stamps; the top's scan chains start far from their ports; the flat and clock-report scripts count port registers differently from sign-off's port-skew check; mutant survivors remain in the reset-hold and root-gate enable terms; the partition's ECO round times with scan_en free, so its own hold reading can differ from the final stage's (+0.7 against -6.9 ps in one run); SLVT swaps of clock-leaf drivers or of cells on the clock paths moved the partition's port registers past the 44.45 ps skew limit, so both are left out of the swap round; moving far clock loads to nearer leaves after routing changed the leaves' latencies (setup -20.4 ps), so that move is off in the ECO round and now runs in the tree stage, ahead of the leaf padding; the resizer's setup repair on a routed database with placement estimates destroyed the wires of unchanged nets (102 on the partition), which the swap round avoids by swapping along paths itself. The delay-cell swap's via check tests the via centres against the new pin shapes, not the enclosure, so sign-off's DRC and LVS are what judge a swap (both passed on the one swap made). The customer's estimate of 3.0 rows a cycle at a pool depth of 8 is not reproduced by the reference model (3.9996).

## Building

One command rebuilds every result from a clean checkout:

    make signoff        # both levels to GDS, the sign-off command on each, then the project's own checks

It takes more than one eight-hour session on 8 threads, and no run of it from a clean checkout has finished in one piece: on this machine the partition's detailed route alone took 4 h 35 min (runs/dim_probe_closure.rst), and the top's stages to global route take about 35 minutes with the bulk hold padding of da8e02c, its detailed route about an hour more (58 minutes to 0 markers in the run of adc716f; runs/kirtle_bsf_closure.rst); the partition's final stage, views and sign-off take about 35 minutes. The partition signed off in this state (d19aa08) was routed with `DROUTE_END_ITER=40` on the command line (8 threads, 2 h 14 min on a shared machine); the setting stays at 64. The top of d19aa08 was built from the tree of b604fcb with its later stages run straight from ORFS on the ac40627 partition's views (runs/kirtle_bsf_closure.rst). Keep other routers off the machine while the partition routes: it peaks at 14 GB. The partition's ECO round (cell swaps only, no routing) is on (DIM_PROBE_ECO=1; `DIM_PROBE_ECO=0` skips it), and the top's final stage starts from its ECO round (FINAL_FROM in flow/kirtle_bsf/config.mk), whose detailed route took 1 h 20 to 1 h 33 min on 6 threads. CI runs `make ci` (through `.ci/run`): the sign-off command's function checks (lock, design, bench, mutants, coverage) at both levels, the reference-model tests, the project's own checks on their bad inputs, the partition flow through global placement with its floorplan check and early constraint check, and the top's synthesis with its early check.

Other targets: `make handoff`, `make bench`, `make mutants`, `make model` (the Murphi models, needs rumur, outside CI), `make model-test`, `make dim_probe-place`, `make kirtle_bsf-place`, `make check-scripts`, `make scan-sim-dim_probe`, `make flat-timing`.

The change-order revision (bank index `k[8:5] ^ k[12:9]`) is kept as patches in eco/. `make rev_xor` copies rtl/, tb/ and model/ to build/rev_xor and applies them, and `make rev_xor-bench`, `make rev_xor-mutants` and `make rev_xor-model-test` test the copy, with the sign-off configurations signoff/dim_probe_xor.toml and signoff/kirtle_bsf_xor.toml. `make dim_probe-xor-eco` makes the change on a routed base partition (flow/dim_probe/change_order.tcl, runs/dim_probe_change_order.rst) and runs the base's swap round on the result (`XOR_ECO=0` skips it), `make dim_probe-xor-views` writes its views and `make kirtle_bsf-xor-gds` streams the base top with it. `make handoff` collects GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of both levels into build/handoff/base (`REVISION=xor` into build/handoff/xor for the revision, once its layouts exist; built in the run of 9022b62, runs/dim_probe_change_order.rst). `make signoff` builds the revision after the base with `make rev_xor-synth dim_probe-xor-eco dim_probe-xor-views kirtle_bsf-xor-gds`, runs both revision configurations and then the project's own checks on the revision's sign-off folders. Its workload runs the patched bench (`POWER_BENCH`, `POWER_PLUSARGS=+revision=xor`), and its results go to build/scan_sim_xor, build/hier_xor, build/power_xor, build/xprop_xor and build/checks/idle_power_xor. The revised partition is signed off as OPEN on its base's classes; the revised top has had a partial run only on the committed ECO top.

## Tools

The project needs the `signoff` command installed on the machine: its verdict is the sign-off, and nothing in this repository repeats its checks. It also needs OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Python 3 with pytest, and rumur for the protocol models.
