# Kirtle-BSF

Kirtle-BSF is a bitmap star-join filter for one table-scan pipeline, built in ASAP7 for 1.125 GHz (889 ps at SS, 0.63 V, 100 C). Each cycle it takes a group of four fact rows with eight 17-bit surrogate keys each, looks every key up in its dimension's bitmap, and passes on the row IDs of the rows whose keys are set in every enabled dimension. It is eight hardened dimension-probe partitions (`dim_probe`, 16 SRAM banks each) around a top level (`kirtle_bsf`).

![placed top level](runs/kirtle_bsf_place.png)

The placed top: eight partitions in two rows about the spine, the lower row mirrored, key input on the west edge, survivor output on the east. The placed partition, with one bank row on each edge and the band between them, is in runs/dim_probe_place.png.

The specification is in doc/: the design (doc/plan.rst), the ports and registers (doc/interface.rst), the protocol models (doc/protocol.rst), the review of the plan (doc/design_review.rst) and the integration notes (doc/integration.rst).

## Status

The design is **not signed off**. Closed: the specification, the protocol models, the reference model, the full RTL of both levels, the self-checking testbench, the constraints, and both levels through placement at 889 ps. Open: no level has been detail-routed or signed off. The partition global-routes with no overflow on its revised floorplan (one bank row on each edge, runs/dim_probe_floorplan.rst) after the plan's floorplan did not; the top's clock tree spreads its registers too far and must be rebuilt on the revised partition views. signoff/pending lists every open sign-off item with its figure.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 889 ps at SS, placed slack at least -45 ps | dim_probe +37.0 ps (TNS 0); kirtle_bsf -13.9 ps (TNS -13.9 ps) | placement, runs/dim_probe_place.rst (7f68839), runs/kirtle_bsf_place.rst (97b0c3e) |
| Core clock 889 ps at SS and FF after routing | dim_probe at global route: setup -0.4 ps, hold +15.0 ps, 0 overflow; kirtle_bsf tree not accepted (-274.8 ps) | runs/dim_probe_floorplan.rst (4088c3e), runs/kirtle_bsf_route.rst (97b0c3e) |
| Sustained uniform throughput at least 3.4 rows a cycle | 4.00 rows a cycle on the RTL | bench `+test=workload` (8e70d50) |
| Latency at most 11 cycles without conflicts | 8 cycles on the RTL; 41 with one hot bank | bench `+test=latency`, `+test=hotbank` (8e70d50) |
| About 22,000 cells per partition (limit 44,000) | 22,077 placed standard cells at POOL_DEPTH 16 | runs/dim_probe_place.rst (7f68839) |
| About 12,000 cells at the top (limit 24,000) | about 12,500 placed standard cells before the tree | runs/kirtle_bsf_place.rst (97b0c3e) |
| Starting utilization 48% in the partition | 48.5% | scripts/check_floorplan.py (7f68839) |
| Partition 1:1.3, ports on the long south edge | 149.3 x 115.0 um (1.30), 168 pins on the south edge | scripts/check_floorplan.py (7f68839) |
| Top about 2:1, plain channels at most 10 um | 644.1 x 321.0 um (2.006), 9.936 um channels | runs/kirtle_bsf_place.rst |
| SLVT at most 28% of cells at each level | 0% at the placed levels (timing repair has used none yet) | scripts/check_vt_share.py |
| Static IR drop at most 3% per rail | not measured: no routed level | |
| Idle standard-cell power at most 15% of full load | not measured: no routed level | |
| Function checks: bench, coverage, mutants | bench 12 of 12; coverage 99.5% lines, 98.9% branches (top), 100% and 100% (partition); mutants 29 of 30 and 19 of 20 (top), 29 of 30 and 18 of 20 (partition) | `make mutants` (8e70d50) |
| Gate-level runs of the synthesized top from random starts | 12 of 12 pass | sign-off gatesim (3de940e) |

Known weaknesses: four mutant survivors change power or timing only (the partition's root-gate enable and reset-hold terms), two `busy` terms are covered by the top's settle count, and the pool's age-order term is caught only through the replay counters in some draws. The customer's estimate of 3.0 rows a cycle at a pool depth of 8 is not reproduced by the reference model (3.9996).

## Building

One command rebuilds every result from a clean checkout:

    make signoff        # both levels to GDS, the sign-off command on each, then the project's own checks

It takes hours, and no run of it has finished yet. CI runs `make ci` (through `.ci/run`): the sign-off command's function checks (lock, design, bench, mutants) at both levels, the reference-model tests, the project's own checks on their bad inputs, the partition flow through global placement with its floorplan check and early constraint check, and the top's synthesis with its early check.

Other targets: `make bench`, `make mutants`, `make model` (the Murphi models, needs rumur, outside CI), `make model-test`, `make dim_probe-place`, `make kirtle_bsf-place`, `make check-scripts`, `make scan-sim-dim_probe`, `make flat-timing`.

## Tools

The project needs the `signoff` command installed on the machine: its verdict is the sign-off, and nothing in this repository repeats its checks. It also needs OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Python 3 with pytest, and rumur for the protocol models.
