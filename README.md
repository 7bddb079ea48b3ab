# Kirtle-BSF

Kirtle-BSF is a bitmap star-join filter for one table-scan pipeline, built in ASAP7 for 1.125 GHz (889 ps at SS, 0.63 V, 100 C). Each cycle it takes a group of four fact rows with eight 17-bit surrogate keys each, looks every key up in its dimension's bitmap, and passes on the row IDs of the rows whose keys are set in every enabled dimension. It is eight hardened dimension-probe partitions (`dim_probe`, 16 SRAM banks each) around a top level (`kirtle_bsf`).

![routed top](runs/kirtle_bsf_final.png)

The routed top: eight partitions in two rows about the spine, with the key input on the west edge and the survivor output on the east. The routed partition (one bank row on each long edge, the logic band between them, pins on the south edge over the channels) is in runs/dim_probe_final.png.

The specification is in doc/: the design (doc/plan.rst), the ports and registers (doc/interface.rst), the protocol models (doc/protocol.rst), the review of the plan (doc/design_review.rst) and the integration notes (doc/integration.rst).

## Status

The design is **not signed off**. Both levels were routed, streamed and signed off again in this session, and both end in SIGNOFF FAIL. Figures come from the partition layout of 04c437e and the top layout of 4d10586 (built against the routed partition views of 9bd126b), recorded in runs/dim_probe_closure.rst, runs/kirtle_bsf_closure.rst and runs/signoff.csv. Closed: the specification, the protocol models, the reference model, the RTL of both levels (frozen at 45f2cb5; the one change since, a kept copy of the core reset for the storage gate's enable at 4d10586, answers a sign-off report), the testbench at both levels and for the change-order revision, the constraints, the partition's DRC, the macro views at the top, and idle power (12.5% of load).

Open, by class (signoff/pending has every figure):

- partition: setup -48.5 ps (SS) on the pick loop and hold -3.2 ps (FF); 48 router markers after a route held to 30 passes (the uncapped route reached 26 at pass 41 and was stopped for memory), with 7 LVS shorts; clock-pin slew 116.9 ps at TT against 60; 105 slew pins. The scan_en tree's nets carried their buffers' names, which stopped the netlist readers, so gatesim, equiv, crossings, power and IR could not run on this layout; the names are fixed in flow/dim_probe/place.tcl, and the partition must be rebuilt from placement.
- top: setup -68.8 ps (SS) and hold -24.9 ps (FF), both on port paths, because the key registers are clocked about 100 ps before the mean arrival that the port budgets use and the load registers late; static drop 2.87% (VDD) and 4.96% (VSS) against 2.5%, since sign-off now counts the partitions' 227 mW at the top; 12 slew pins; reg_clk clock-pin slew 301 ps at TT. The LEF mismatch and the LVS shorts are gone, and every port but scan_out[32] has its buffer.
- ECO rounds: the top's round now routes to 0 markers (70 minutes), but its hold buffers on the load inputs cost setup (-95.4 ps), so it is not taken; the partition's round is off. The change order's layout ECO is equivalent to the patched RTL and moved no cell, but misses setup by 86.8 ps and was made on the 9bd126b partition only.
- own checks (flat timing, clock report, scan shift, SLVT share, IR sum) were not rerun on this session's layouts; their figures of 9bd126b are in signoff/pending.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 889 ps at SS and FF after routing | dim_probe sign-off: setup -48.5 ps (SS), hold -3.2 ps (FF); kirtle_bsf sign-off: setup -68.8 ps, hold -24.9 ps | runs/dim_probe_closure.rst (04c437e), runs/kirtle_bsf_closure.rst (4d10586) |
| Sustained uniform throughput at least 3.4 rows a cycle | 4.00 rows a cycle on the RTL of both revisions and on both final netlists of 9bd126b | sign-off bench, `make power-workload` |
| Latency at most 11 cycles without conflicts | 8 cycles; 41 with one hot bank | sign-off bench (4d10586) |
| About 22,000 cells per partition (limit 44,000) | 25,442 placed cells, 19,596 logic cells | partition sign-off (04c437e) |
| About 12,000 cells at the top (limit 24,000) | 19,558 placed cells, 11,796 logic cells | top sign-off (4d10586) |
| Partition outline, at most 17,500 um2 | die 150.39 x 116.10 um (17,460 um2), 51.3% utilization | partition sign-off (04c437e) |
| Top outline, at most 205,000 um2 | die 640.71 x 319.95 um (204,995 um2), 72.9% utilization | top sign-off (4d10586) |
| SLVT at most 28% of cells at each level | 0.5% (partition), 7.5% (top) | scripts/check_vt_share.py (9bd126b) |
| Static IR drop, partition 0.5%, top 2.5% | partition 0.172% / 0.165% (9bd126b); top 2.87% / 4.96% with the partitions' power counted | sign-off ir |
| Port registers within 44 ps of the mean arrival | partition 33.4 ps (SS, sign-off); top passes in sign-off, but its port paths show the key and load registers off the mean | sign-off clocks |
| Idle standard-cell power at most 15% of full load | 12.5% (load 82.6 mW, idle 10.29 mW), every register and clock pin annotated | `make check-idle-power` on a full-net VCD (b15e518, 9bd126b netlists) |
| Function checks | bench 15 of 15 and 16 of 16; coverage 100%/100% (partition); mutants pass at both levels and for the revision; gatesim 24 of 24 at the top | sign-off (4d10586, 04c437e) |

Known weaknesses: the partition's detailed route does not end at 0 markers on its own; the port registers at the top are not balanced against the mean arrival; the top grid was sized before the partitions' power counted at the top; the top's scan chains start far from their ports; mutant survivors remain in the reset-hold and root-gate enable terms. The customer's estimate of 3.0 rows a cycle at a pool depth of 8 is not reproduced by the reference model (3.9996).

## Building

One command rebuilds every result from a clean checkout:

    make signoff        # both levels to GDS, the sign-off command on each, then the project's own checks

It takes about six hours on 8 threads (the partition's detailed route alone about two, the top about two and a half, the sign-off runs under an hour); no run of it from a clean checkout has finished in one piece. Keep other routers off the machine while the partition routes: it peaks at 14 GB. The partition's ECO round is off (DIM_PROBE_ECO=0) and the top's final stage starts from its detailed route (FINAL_FROM in flow/kirtle_bsf/config.mk). CI runs `make ci` (through `.ci/run`): the sign-off command's function checks (lock, design, bench, mutants, coverage) at both levels, the reference-model tests, the project's own checks on their bad inputs, the partition flow through global placement with its floorplan check and early constraint check, and the top's synthesis with its early check.

Other targets: `make bench`, `make mutants`, `make model` (the Murphi models, needs rumur, outside CI), `make model-test`, `make dim_probe-place`, `make kirtle_bsf-place`, `make check-scripts`, `make scan-sim-dim_probe`, `make flat-timing`.

The change-order revision (bank index `k[8:5] ^ k[12:9]`) is kept as patches in eco/. `make rev_xor` copies rtl/, tb/ and model/ to build/rev_xor and applies them, and `make rev_xor-bench`, `make rev_xor-mutants` and `make rev_xor-model-test` test the copy, with the sign-off configurations signoff/dim_probe_xor.toml and signoff/kirtle_bsf_xor.toml. `make dim_probe-xor-eco` makes the change on a routed base partition (flow/dim_probe/change_order.tcl, runs/dim_probe_change_order.rst); the revision's other layout checks, its top and the hand-off views are not done.

## Tools

The project needs the `signoff` command installed on the machine: its verdict is the sign-off, and nothing in this repository repeats its checks. It also needs OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Python 3 with pytest, and rumur for the protocol models.
