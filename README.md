# Kirtle-BSF

Kirtle-BSF is a bitmap star-join filter for one table-scan pipeline, built in ASAP7 for 1.125 GHz (889 ps at SS, 0.63 V, 100 C). Each cycle it takes a group of four fact rows with eight 17-bit surrogate keys each, looks every key up in its dimension's bitmap, and passes on the row IDs of the rows whose keys are set in every enabled dimension. It is eight hardened dimension-probe partitions (`dim_probe`, 16 SRAM banks each) around a top level (`kirtle_bsf`).

![routed top](runs/kirtle_bsf_final.png)

The routed top: eight partitions in two rows about the spine, with the key input on the west edge and the survivor output on the east. The routed partition (one bank row on each long edge, the logic band between them, pins on the south edge over the channels) is in runs/dim_probe_final.png.

The specification is in doc/: the design (doc/plan.rst), the ports and registers (doc/interface.rst), the protocol models (doc/protocol.rst), the review of the plan (doc/design_review.rst) and the integration notes (doc/integration.rst).

## Status

The design is **not signed off**. The partition was rebuilt from placement and signed off again in this session (SIGNOFF FAIL, 22 checks passed, 14 before); its figures come from the layout of 1b40c66, with the detailed route held to 30 passes on the command line (runs/dim_probe_closure.rst, runs/signoff.csv). The top's figures still come from its sign-off of the layout of 4d10586 (runs/kirtle_bsf_closure.rst); a new top with the key registers along the spine, a denser M8/M9 grid and split reg_clk leaves (275480e) was taken to global route only. Closed: the specification, the protocol models, the reference model, the RTL of both levels (frozen at 45f2cb5; the one change since, a kept copy of the core reset for the storage gate's enable at 4d10586, answers a sign-off report), the testbench at both levels and for the change-order revision, the constraints, the partition's DRC, gate-level simulation, equivalence, power and IR, the macro views at the top, idle power (12.5% of load), and the hand-off target (`make handoff`).

Open, by class (signoff/pending has every figure):

- partition: setup -12.7 ps (SS) on 2 endpoints of the bit select (hold passes, +4.2 ps at FF); 12 router markers and 1 LVS short at the M4 pin edges of three banks; clock-pin slew 112.0 ps at TT on 54 pins against 60; port skew 60.6 ps on one read register against 44.45; 52 slew pins at SS. The route holds at 11 or 12 markers from pass 29, and a plain `make signoff` (64 passes) spends over an hour more there: up to pass 48 it did not get below 11.
- top (4d10586): setup -68.8 ps (SS) on the key inputs and hold -24.9 ps (FF) on the load inputs; static drop 2.87% (VDD) and 4.96% (VSS) against 2.5%; reg_clk clock-pin slew 301 ps at TT; 12 slew pins. The rebuild of 275480e addresses the key inputs, the drop and reg_clk (key paths gone from the list at global route, TNS -14,065 to -863 ps; grid pairs at half the bump pitch; reg_clk leaves in groups of at most 40 um) but is not routed or signed off, and it must be built on the new partition views.
- ECO rounds: the partition's round, run on a copy of the new route, repaired setup to +1.3 ps and hold to +10.0 ps in its own timing, but its detailed route read 25,656 markers after the first pass and was stopped, so it stays off (runs/dim_probe_closure.rst); the top's round routes clean but is not taken. The change order's layout ECO is equivalent to the patched RTL and moved no cell, but was made on the 9bd126b partition only; the revision's views and top GDS now have make targets (`make dim_probe-xor-views kirtle_bsf-xor-gds`), which have not been run.
- own checks: the partition's scan shift (4 chains of 413 flops) and SLVT share (0.6%) pass on the new layout; flat timing, the clock report, the IR sum and idle power wait for a top built on it, and their figures of 9bd126b are in signoff/pending.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 889 ps at SS and FF after routing | dim_probe sign-off: setup -12.7 ps (SS), hold +4.2 ps (FF); kirtle_bsf sign-off: setup -68.8 ps, hold -24.9 ps | runs/dim_probe_closure.rst (1b40c66), runs/kirtle_bsf_closure.rst (4d10586) |
| Sustained uniform throughput at least 3.4 rows a cycle | 4.00 rows a cycle on the RTL of both revisions and on both final netlists of 9bd126b | sign-off bench, `make power-workload` |
| Latency at most 11 cycles without conflicts | 8 cycles; 41 with one hot bank | sign-off bench (4d10586) |
| About 22,000 cells per partition (limit 44,000) | 25,101 placed cells, 19,596 logic cells | partition sign-off (1b40c66) |
| About 12,000 cells at the top (limit 24,000) | 19,558 placed cells, 11,796 logic cells | top sign-off (4d10586) |
| Partition outline, at most 17,500 um2 | die 150.39 x 116.10 um (17,460 um2), 51.2% utilization | partition sign-off (1b40c66) |
| Top outline, at most 205,000 um2 | die 640.71 x 319.95 um (204,995 um2), 72.9% utilization | top sign-off (4d10586) |
| SLVT at most 28% of cells at each level | 0.6% (partition, 1b40c66), 7.5% (top, 9bd126b) | scripts/check_vt_share.py |
| Static IR drop, partition 0.5%, top 2.5% | partition 0.218% (1b40c66); top 2.87% / 4.96% with the partitions' power counted (4d10586) | sign-off ir |
| Port registers within 44 ps of the mean arrival | partition 60.6 ps (SS, one read register over; 1b40c66); top passes in sign-off, but its port paths show the key and load registers off the mean (4d10586) | sign-off clocks |
| Idle standard-cell power at most 15% of full load | 12.5% (load 82.6 mW, idle 10.29 mW), every register and clock pin annotated | `make check-idle-power` on a full-net VCD (b15e518, 9bd126b netlists) |
| Function checks | bench 15 of 15 and 16 of 16; coverage 100%/100% (partition); mutants pass at both levels and for the revision; gatesim 24 of 24 at both levels | sign-off (4d10586, 1b40c66) |

Known weaknesses: the partition's detailed route does not end at 0 markers on its own (it holds at 11 or 12 at the banks' pin edges); the port registers at the top are not balanced against the mean arrival in a signed-off layout; the flow's timer checks scan inputs at the functional period, so repair spends effort on paths that sign-off's functional mode does not time; the top's scan chains start far from their ports; mutant survivors remain in the reset-hold and root-gate enable terms. The customer's estimate of 3.0 rows a cycle at a pool depth of 8 is not reproduced by the reference model (3.9996).

## Building

One command rebuilds every result from a clean checkout:

    make signoff        # both levels to GDS, the sign-off command on each, then the project's own checks

It takes about six hours on 8 threads (the partition's detailed route alone over two, the top about two and a half, the sign-off runs under an hour); no run of it from a clean checkout has finished in one piece. The partition signed off in this state was routed with `DROUTE_END_ITER=30` on the command line (64 minutes); the setting stays at 64. Keep other routers off the machine while the partition routes: it peaks at 14 GB. The partition's ECO round is off (DIM_PROBE_ECO=0) and the top's final stage starts from its detailed route (FINAL_FROM in flow/kirtle_bsf/config.mk). CI runs `make ci` (through `.ci/run`): the sign-off command's function checks (lock, design, bench, mutants, coverage) at both levels, the reference-model tests, the project's own checks on their bad inputs, the partition flow through global placement with its floorplan check and early constraint check, and the top's synthesis with its early check.

Other targets: `make handoff`, `make bench`, `make mutants`, `make model` (the Murphi models, needs rumur, outside CI), `make model-test`, `make dim_probe-place`, `make kirtle_bsf-place`, `make check-scripts`, `make scan-sim-dim_probe`, `make flat-timing`.

The change-order revision (bank index `k[8:5] ^ k[12:9]`) is kept as patches in eco/. `make rev_xor` copies rtl/, tb/ and model/ to build/rev_xor and applies them, and `make rev_xor-bench`, `make rev_xor-mutants` and `make rev_xor-model-test` test the copy, with the sign-off configurations signoff/dim_probe_xor.toml and signoff/kirtle_bsf_xor.toml. `make dim_probe-xor-eco` makes the change on a routed base partition (flow/dim_probe/change_order.tcl, runs/dim_probe_change_order.rst), `make dim_probe-xor-views` writes its views and `make kirtle_bsf-xor-gds` streams the base top with it. `make handoff` collects GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of both levels into build/handoff/base (`REVISION=xor` for the revision, which fails until its layouts exist). The revision's layout sign-off is not done.

## Tools

The project needs the `signoff` command installed on the machine: its verdict is the sign-off, and nothing in this repository repeats its checks. It also needs OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Python 3 with pytest, and rumur for the protocol models.
