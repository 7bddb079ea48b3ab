# Kirtle-BSF

Kirtle-BSF is a bitmap star-join filter for one table-scan pipeline, built in ASAP7 for 1.125 GHz (889 ps at SS, 0.63 V, 100 C). Each cycle it takes a group of four fact rows with eight 17-bit surrogate keys each, looks every key up in its dimension's bitmap, and passes on the row IDs of the rows whose keys are set in every enabled dimension. It is eight hardened dimension-probe partitions (`dim_probe`, 16 SRAM banks each) around a top level (`kirtle_bsf`).

![routed top](runs/kirtle_bsf_final.png)

The routed top: eight partitions in two rows about the spine, with the key input on the west edge and the survivor output on the east. The routed partition (one bank row on each long edge, the logic band between them, pins on the south edge over the channels) is in runs/dim_probe_final.png.

The specification is in doc/: the design (doc/plan.rst), the ports and registers (doc/interface.rst), the protocol models (doc/protocol.rst), the review of the plan (doc/design_review.rst) and the integration notes (doc/integration.rst).

## Status

The design is **not signed off**. In this session both levels were built and signed off again: the partition with a resistance-aware global route (ac40627, SIGNOFF FAIL, 23 checks passed; its slack now passes at every corner), and the top on the routed views of the 1b40c66 partition with the flow of b604fcb (SIGNOFF FAIL, 23 checks passed; DRC, LVS, routing and IR now pass). Records: runs/dim_probe_closure.rst, runs/kirtle_bsf_closure.rst, runs/signoff.csv. Both partition routes were held to 30 passes on the command line. The top's sign-off read the partition run of 1b40c66; it was not signed off again with the ac40627 partition, whose abstract is identical. Closed: the specification, the protocol models, the reference model, the RTL of both levels (frozen at 45f2cb5; the one change since, a kept copy of the core reset for the storage gate's enable at 4d10586, answers a sign-off report), the testbench at both levels and for the change-order revision, the constraints, the partition's timing, DRC, gate-level simulation, equivalence, power and IR, the top's DRC, LVS, routing and IR (2.28%, with the IR sum of both levels at 2.50% against 3%), idle power (11.6% of load on the new final netlists), the macro views at the top, and the hand-off target (`make handoff`).

Open, by class (signoff/pending has every figure):

- partition (ac40627): 15 router markers and 3 LVS shorts, 8 of them at the foot of bank 7, where the R0 north banks' first read-data pins face the band; clock-pin slew 71.9 ps at TT on 17 pins against 60; port skew 60.1 ps on one read register against 44.45; 77 slew pins at SS (the second repair round at global route does not repair slew); hold at FF has only 0.6 ps.
- top (b604fcb): setup -109.2 ps (SS) on the load inputs, whose pins stand under a partition so that each wire crosses it unbuffered; hold -32.6 ps (SS) on scan inputs, in both modes; clock-pin slew 104.8 ps at TT on 16 pins; 37 slew pins at SS.
- ECO rounds: the partition's round stays off; one pass on a copy read 7,681 markers, 90% of them in the band, where the 370 rewired nets must find new ways (runs/dim_probe_closure.rst). The top's round is not taken. The change order's layout ECO was made on the 9bd126b partition only; `make dim_probe-xor-views kirtle_bsf-xor-gds` has not been run.
- own checks on the layouts of this session: the IR sum (2.50% VDD, 2.42% VSS), the top's scan shift (33 chains) and SLVT share (0.5% top, 0.6% partition) pass; flat timing misses (setup -184.3 ps on the load input, hold -17 ps at FF into a partition) and so does the clock report (the port registers as it counts them spread 152.9 ps among the top's own registers at SS). Idle power passes on them: 11.6% of load, with every register and clock pin annotated from the workload's VCD.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 889 ps at SS and FF after routing | dim_probe sign-off: setup +7.8 ps (SS), hold +0.6 ps (FF), pass; kirtle_bsf sign-off: setup -109.2 ps, hold -32.6 ps | runs/dim_probe_closure.rst (ac40627), runs/kirtle_bsf_closure.rst (b604fcb) |
| Sustained uniform throughput at least 3.4 rows a cycle | 4.00 rows a cycle on the RTL of both revisions and on the final netlists of b604fcb (top) and 1b40c66 (partition) | sign-off bench, `make power-workload` |
| Latency at most 11 cycles without conflicts | 8 cycles; 41 with one hot bank | sign-off bench (b604fcb) |
| About 22,000 cells per partition (limit 44,000) | 19,596 logic cells, 22,417 from synthesis | partition sign-off (ac40627) |
| About 12,000 cells at the top (limit 24,000) | 12,808 cells from synthesis, 18,938 standard cells placed | top sign-off (b604fcb), scripts/check_vt_share.py |
| Partition outline, at most 17,500 um2 | die 150.39 x 116.10 um (17,460 um2) | partition sign-off (ac40627) |
| Top outline, at most 205,000 um2 | die 205,000 um2 | top sign-off (b604fcb) |
| SLVT at most 28% of cells at each level | 0.6% (partition, 1b40c66), 0.5% (top, b604fcb) | scripts/check_vt_share.py |
| Static IR drop, partition 0.5%, top 2.5% | partition 0.191% (ac40627); top 2.28% with the partitions' power counted (b604fcb) | sign-off ir |
| Port registers within 44 ps of the mean arrival | partition 60.1 ps (SS, one read register over; ac40627); top passes in sign-off (b604fcb) | sign-off clocks |
| Idle standard-cell power at most 15% of full load | 11.6% (load 87.38 mW, idle 10.1 mW), all 81,361 register and 25,527 clock-network pins from the VCD | `make power-workload check-idle-power` on the final netlists of b604fcb (top) and 1b40c66 (partition) |
| Function checks | bench 15 of 15 and 16 of 16; coverage 100%/100% (partition); mutants pass at both levels and for the revision; gatesim 24 of 24 at both levels | sign-off (b604fcb, ac40627) |

Known weaknesses: the partition's detailed route does not end at 0 markers on its own (it holds at 11 to 15 at the banks' pin edges by the band); the top's load pins stand under a partition; the top's scan chains start far from their ports; the flat and clock-report scripts count port registers differently from sign-off's port-skew check; mutant survivors remain in the reset-hold and root-gate enable terms. The customer's estimate of 3.0 rows a cycle at a pool depth of 8 is not reproduced by the reference model (3.9996).

## Building

One command rebuilds every result from a clean checkout:

    make signoff        # both levels to GDS, the sign-off command on each, then the project's own checks

It takes about six hours on 8 threads (the partition's detailed route alone over two, the top about two and a half, the sign-off runs under an hour); no run of it from a clean checkout has finished in one piece. The partition signed off in this state was routed with `DROUTE_END_ITER=30` on the command line (6 threads); the setting stays at 64. Keep other routers off the machine while the partition routes: it peaks at 14 GB. The partition's ECO round is off (DIM_PROBE_ECO=0) and the top's final stage starts from its detailed route (FINAL_FROM in flow/kirtle_bsf/config.mk). CI runs `make ci` (through `.ci/run`): the sign-off command's function checks (lock, design, bench, mutants, coverage) at both levels, the reference-model tests, the project's own checks on their bad inputs, the partition flow through global placement with its floorplan check and early constraint check, and the top's synthesis with its early check.

Other targets: `make handoff`, `make bench`, `make mutants`, `make model` (the Murphi models, needs rumur, outside CI), `make model-test`, `make dim_probe-place`, `make kirtle_bsf-place`, `make check-scripts`, `make scan-sim-dim_probe`, `make flat-timing`.

The change-order revision (bank index `k[8:5] ^ k[12:9]`) is kept as patches in eco/. `make rev_xor` copies rtl/, tb/ and model/ to build/rev_xor and applies them, and `make rev_xor-bench`, `make rev_xor-mutants` and `make rev_xor-model-test` test the copy, with the sign-off configurations signoff/dim_probe_xor.toml and signoff/kirtle_bsf_xor.toml. `make dim_probe-xor-eco` makes the change on a routed base partition (flow/dim_probe/change_order.tcl, runs/dim_probe_change_order.rst), `make dim_probe-xor-views` writes its views and `make kirtle_bsf-xor-gds` streams the base top with it. `make handoff` collects GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of both levels into build/handoff/base (`REVISION=xor` for the revision, which fails until its layouts exist). The revision's layout sign-off is not done.

## Tools

The project needs the `signoff` command installed on the machine: its verdict is the sign-off, and nothing in this repository repeats its checks. It also needs OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Python 3 with pytest, and rumur for the protocol models.
