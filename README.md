# Kirtle-BSF

Kirtle-BSF is a bitmap star-join filter for one table-scan pipeline, built in ASAP7 for 1.125 GHz (889 ps at SS, 0.63 V, 100 C). Each cycle it takes a group of four fact rows with eight 17-bit surrogate keys each, looks every key up in its dimension's bitmap, and passes on the row IDs of the rows whose keys are set in every enabled dimension. It is eight hardened dimension-probe partitions (`dim_probe`, 16 SRAM banks each) around a top level (`kirtle_bsf`).

![routed top](runs/kirtle_bsf_final.png)

The routed top: eight partitions in two rows about the spine, with the key input on the west edge and the survivor output on the east. The routed partition (one bank row on each long edge, the logic band between them, pins on the south edge over the channels) is in runs/dim_probe_final.png.

The specification is in doc/: the design (doc/plan.rst), the ports and registers (doc/interface.rst), the protocol models (doc/protocol.rst), the review of the plan (doc/design_review.rst) and the integration notes (doc/integration.rst).

## Status

Latest runs (commit 0053caf, two clean clones on this machine, 8 threads): the clean-checkout route of the partition (9 markers after 40 passes in 4 h 35 min) was finished and signed off both ways. Without the ECO round its sign-off equals d19aa08's to the digit (SIGNOFF FAIL, 22 passed; failed: slack at -21.8 ps SS and -9.0 ps FF; open: routing with the 9 markers at the foot of bank 10, LVS 1 short, clock-pin slew 70.3 ps, 21 slew pins), so the flow rebuilds that partition exactly from a clean checkout. With the ECO round (SLVT step, footprint-keeping setup repair, 3 hold buffers) setup passed (+11.1 ps at SS), but the round's router left 52 markers and 14 shorts, hold -21.0 ps at FF, clock-pin slew 162 ps and 68 slew pins; the round is therefore off by default now (DIM_PROBE_ECO=0). The cause of the bank-10 markers was read on the route: of 63 nets planned past that corner, 31 are write-data trees of the west banks and bank 7's address muxes that placement put in the channel of banks 10 and 11, and about 33 are the crossbar's broadcast selects; a marker repair that re-routed the 165 nets there with less corner capacity read 241 markers after 10 passes and was not kept. The fix it points to (each bank's input cone placed in its own channel) needs a new placement and route and was not run. The top was started on this partition's routed views in the flow's order, but its tree stage's hold repair (1,448 endpoints, -47.5 ps) had not ended its first iteration after 1 h 43 min; a stack sample shows a full timing update for each endpoint repaired. With that repair replaced by padding the hold misses in bulk from one timing report (da8e02c: 3,091 buffers, the stage ends in 10 minutes), the top reached global route on the routed partition's views with setup +0.95 ps, hold -3.41 ps, TNS 0 and no overflow; its detailed route was not finished in time, so the top's figures below remain those of d19aa08 on the ac40627 partition. The change order was made again on the new partition (225 cells, 0 moved, 9 markers); its sign-off (SIGNOFF FAIL, 21 passed) failed on the base's own misses (setup -23.6 ps, hold -9.0 ps, the 9 markers and the short, slew) and on frozen, whose start named the now-disabled ECO round's database; with the start corrected, frozen passed on its own. Stage stamps now name files relative to the checkout, since a second checkout had redone synthesis. Records: runs/dim_probe_closure.rst, runs/kirtle_bsf_closure.rst, runs/dim_probe_change_order.rst.

Earlier runs (commit 0735469 and after): the partition's ECO round worked on the routed partition of d19aa08 (guides from a global route of its own, footprint-keeping setup repair, hold buffers; 3 cells, 14 nets rewired) and was on by default until 0053caf. Its sign-off (build/signoff/dim_probe_e4) was SIGNOFF OPEN with 25 checks passed: slack passes (setup +0.4 ps at SS, hold +2.3 ps at FF); routing (12 markers at the feet of banks 10 and 7), LVS (1 short there), clock-pin slew (70.3 ps) and 21 slew pins stay open. The top of d19aa08, reloaded by hand with that partition's abstract, signed off FAIL with 24 passed: slack as before (setup -6.7 ps, hold -13.5 ps at FF), clocks and electrical open, and grid failed because the hand reload dropped the global-connection rules (the flow's own builds keep them). The top's ECO round was stopped at 211 markers after a DRT-1231 retry. The change order on the new partition routed with 11 markers and 0 cells moved; its sign-off and the revised top's were not run. Release 1.0 is not made, since nothing is signed off.

The design is **not signed off**. Figures come from the flow of d19aa08. In that run both levels were built and signed off again: the partition from its floorplan with the north bank row mirrored and slew repair in both global-route rounds (build of d19aa08: SIGNOFF FAIL, 23 checks passed; failed: slack), and the top from the tree of b604fcb with its port paths repaired at global route, on the routed views and GDS of the ac40627 partition, whose abstract it was routed against (SIGNOFF FAIL; slack, electrical and clocks open, see below). The change order was made again as a layout ECO on the new routed partition (225 cells, none of the base's moved). Records: runs/dim_probe_closure.rst, runs/kirtle_bsf_closure.rst, runs/dim_probe_change_order.rst, runs/runs.rst, runs/signoff.csv. Closed: the specification, the protocol models, the reference model, the RTL of both levels (frozen at 45f2cb5; the one change since, a kept copy of the core reset for the storage gate's enable at 4d10586, answers a sign-off report), the testbench at both levels and for the change-order revision, the constraints, the partition's DRC, gate-level simulation, equivalence, power, IR and port skew, the top's DRC, LVS, routing, IR and macro views (see the run), idle power (11.6% of load, on the netlists of b604fcb and 1b40c66), and the hand-off target (`make handoff`).

Open, by class (signoff/pending has every figure):

- partition (d19aa08, rebuilt to the same figures at 0053caf): setup -21.8 ps at SS on 14 endpoints from bank 2's read data (the mirrored north banks put their read-data pins about 40 um further from the band), hold -9.0 ps at FF on one scan input; 9 router markers and 1 LVS short, all at the foot of bank 10, where the R180 bank's lowest pins meet the band; clock-pin slew 70.3 ps at TT on 8 pins; 21 slew pins at SS. The R0 build of ac40627 passed slack (+7.8 / +0.6 ps) with 15 markers, 77 slew pins and a port-skew miss.
- top (d19aa08, on the ac40627 partition): setup -6.7 ps (SS, 3 load-data endpoints), output setup -12.2 ps (a partition's scan output), hold -13.5 ps at FF (8 endpoints on the top's own scan paths and a load input), all shown by the flow's final stage; clock-pin slew 121.0 ps at TT on 16 spine pins; 5 slew pins at SS. The load-input (-109.2 ps) and scan-input (-32.6 ps) misses of b604fcb are gone.
- ECO rounds after routing: the partition's is off (on the clean-checkout route it met setup but left 52 markers, hold -21.0 ps and slew misses); the top's is not taken.
- change order: its layout on the d19aa08 partition (225 cells, 0 moved) signed off FAIL with 23 checks passed: equivalence to the revised RTL and the frozen items pass; setup -28.2 ps and the base's markers, LVS short, hold, slew and clock misses remain (runs/dim_probe_change_order.rst). Its top and its views are not done.
- own checks: on the top of d19aa08 with the ac40627 partition, flat timing misses (setup -76.6 ps on a load input, hold -22 ps at FF into a partition) and so does the clock report (port registers spread 154.7 ps among the top's own at SS as it counts them); the IR sum (2.47% VDD, 2.41% VSS) and the SLVT share (0.5% top, 0.6% partition) pass; scan shift and idle power passed on b604fcb with 1b40c66 and were not run again.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 889 ps at SS and FF after routing | dim_probe sign-off: setup -21.8 ps (SS), hold -9.0 ps (FF) on d19aa08 and on its clean-checkout rebuild at 0053caf (the R0 build of ac40627 passed, +7.8 / +0.6 ps); kirtle_bsf sign-off: setup -6.7 ps (SS), output setup -12.2 ps, hold -13.5 ps (FF) | runs/dim_probe_closure.rst, runs/kirtle_bsf_closure.rst (d19aa08) |
| Sustained uniform throughput at least 3.4 rows a cycle | 4.00 rows a cycle on the RTL of both revisions and on the final netlists of b604fcb (top) and 1b40c66 (partition) | sign-off bench, `make power-workload` |
| Latency at most 11 cycles without conflicts | 8 cycles; 41 with one hot bank | sign-off bench (d19aa08) |
| About 22,000 cells per partition (limit 44,000) | 19,596 logic cells, 22,417 from synthesis | partition sign-off (d19aa08) |
| About 12,000 cells at the top (limit 24,000) | 12,808 cells from synthesis, 11,796 logic cells, 19,164 placed | top sign-off (d19aa08) |
| Partition outline, at most 17,500 um2 | die 150.39 x 116.10 um (17,460 um2) | partition sign-off (d19aa08) |
| Top outline, at most 205,000 um2 | die 640.71 x 319.95 um (204,995 um2) | top sign-off (d19aa08) |
| SLVT at most 28% of cells at each level | 0.6% (partition), 0.5% (top), d19aa08 | scripts/check_vt_share.py |
| Static IR drop, partition 0.5%, top 2.5% | partition 0.212% (d19aa08); top 2.28% with the partitions' power counted (d19aa08) | sign-off ir |
| Port registers within 44 ps of the mean arrival | partition 31.9 ps (SS, d19aa08); top 24.1 ps (d19aa08) | sign-off clocks |
| Idle standard-cell power at most 15% of full load | 11.6% (load 87.38 mW, idle 10.1 mW), all 81,361 register and 25,527 clock-network pins from the VCD | `make power-workload check-idle-power` on the final netlists of b604fcb (top) and 1b40c66 (partition) |
| Function checks | bench 15 of 15 and 16 of 16; coverage 100%/100% (partition); mutants pass at both levels and for the revision; gatesim 24 of 24 at both levels | sign-off (d19aa08) |

Known weaknesses: the top's tree stage pads hold misses with a buffer chain at each endpoint (3,091 BUFx2 at da8e02c) where the resizer, on the earlier machine, shared 669 buffers over the same misses; the partition's detailed route does not end at 0 markers on its own (9 after 40 passes at bank 10's foot in d19aa08; 11 to 15 at the banks' pin edges in the R0 builds); mirroring the north banks cost the read path from those banks about 30 ps; the top's load pins stand under a partition (their wires now pass, with no hold buffer left that the routed clock does not need); the top was routed against the ac40627 partition's abstract, whose bank-area obstructions stand 0.12 um higher than those of d19aa08; the top's scan chains start far from their ports; the flat and clock-report scripts count port registers differently from sign-off's port-skew check; mutant survivors remain in the reset-hold and root-gate enable terms. The customer's estimate of 3.0 rows a cycle at a pool depth of 8 is not reproduced by the reference model (3.9996).

## Building

One command rebuilds every result from a clean checkout:

    make signoff        # both levels to GDS, the sign-off command on each, then the project's own checks

It takes more than one eight-hour session on 8 threads, and no run of it from a clean checkout has finished in one piece: on this machine the partition's detailed route alone took 4 h 35 min (runs/dim_probe_closure.rst), and the top's stages to global route take about 35 minutes with the bulk hold padding of da8e02c, its detailed route about 45 more (runs/kirtle_bsf_closure.rst); the partition's final stage, views and sign-off take about 35 minutes. The partition signed off in this state (d19aa08) was routed with `DROUTE_END_ITER=40` on the command line (8 threads, 2 h 14 min on a shared machine); the setting stays at 64. The top of d19aa08 was built from the tree of b604fcb with its later stages run straight from ORFS on the ac40627 partition's views (runs/kirtle_bsf_closure.rst). Keep other routers off the machine while the partition routes: it peaks at 14 GB. The partition's ECO round is off (DIM_PROBE_ECO=0; `make dim_probe-final DIM_PROBE_ECO=1` runs it) and the top's final stage starts from its detailed route (FINAL_FROM in flow/kirtle_bsf/config.mk). CI runs `make ci` (through `.ci/run`): the sign-off command's function checks (lock, design, bench, mutants, coverage) at both levels, the reference-model tests, the project's own checks on their bad inputs, the partition flow through global placement with its floorplan check and early constraint check, and the top's synthesis with its early check.

Other targets: `make handoff`, `make bench`, `make mutants`, `make model` (the Murphi models, needs rumur, outside CI), `make model-test`, `make dim_probe-place`, `make kirtle_bsf-place`, `make check-scripts`, `make scan-sim-dim_probe`, `make flat-timing`.

The change-order revision (bank index `k[8:5] ^ k[12:9]`) is kept as patches in eco/. `make rev_xor` copies rtl/, tb/ and model/ to build/rev_xor and applies them, and `make rev_xor-bench`, `make rev_xor-mutants` and `make rev_xor-model-test` test the copy, with the sign-off configurations signoff/dim_probe_xor.toml and signoff/kirtle_bsf_xor.toml. `make dim_probe-xor-eco` makes the change on a routed base partition (flow/dim_probe/change_order.tcl, runs/dim_probe_change_order.rst), `make dim_probe-xor-views` writes its views and `make kirtle_bsf-xor-gds` streams the base top with it. `make handoff` collects GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of both levels into build/handoff/base (`REVISION=xor` for the revision, which fails until its layouts exist). `make signoff` builds the revision after the base with `make rev_xor-synth dim_probe-xor-eco dim_probe-xor-views kirtle_bsf-xor-gds`, runs both revision configurations and then the project's own checks on the revision's sign-off folders. Its workload runs the patched bench (`POWER_BENCH`, `POWER_PLUSARGS=+revision=xor`), and its results go to build/scan_sim_xor, build/hier_xor, build/power_xor, build/xprop_xor and build/checks/idle_power_xor. The revision's layout sign-off is not done.

## Tools

The project needs the `signoff` command installed on the machine: its verdict is the sign-off, and nothing in this repository repeats its checks. It also needs OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Python 3 with pytest, and rumur for the protocol models.
