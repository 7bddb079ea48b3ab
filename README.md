# Kirtle-BSF

Kirtle-BSF is a bitmap star-join filter for one table-scan pipeline, built in ASAP7 for 1.125 GHz (889 ps at SS, 0.63 V, 100 C). Each cycle it takes a group of four fact rows with eight 17-bit surrogate keys each, looks every key up in its dimension's bitmap, and passes on the row IDs of the rows whose keys are set in every enabled dimension. It is eight hardened dimension-probe partitions (`dim_probe`, 16 SRAM banks each) around a top level (`kirtle_bsf`).

![routed partition](runs/dim_probe_final.png)

The routed partition: one bank row on each long edge and the logic band between them, pins on the south edge over the channels. The placed top, eight partitions in two rows about the spine with the key input on the west edge and the survivor output on the east, is in runs/kirtle_bsf_place.png.

The specification is in doc/: the design (doc/plan.rst), the ports and registers (doc/interface.rst), the protocol models (doc/protocol.rst), the review of the plan (doc/design_review.rst) and the integration notes (doc/integration.rst).

## Status

The design is **not signed off**. Figures below come from commits 8e70d50 to 45f2cb5, each row naming its run. Closed: the specification, the protocol models, the reference model, the RTL of both levels, the self-checking testbench, the constraints, and the partition to GDS. **RTL freeze** is declared at 45f2cb5 (coverage 100% lines and branches in the partition, 99.5% and 98.9% at the top): from here an RTL change needs a reason from a report, a review or a failing test, and CI runs the coverage check.

The partition is routed (one M3 spacing marker) and streamed, and its first full sign-off run failed on slack (-22.9 ps setup, -4.4 ps hold), scan_en slew, clock-pin slew at TT (111.8 ps against 60), static IR drop (0.61% against 0.5%) and one routing marker (runs/dim_probe_route.rst). The top has a balanced clock tree (-15.1 to +32.6 ps about the mean at SS, runs/kirtle_bsf_cts.rst) and global-routes with no overflow, but has no routed database, no GDS and no sign-off run. signoff/pending lists every open item with its figure.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 889 ps at SS, placed slack at least -45 ps | dim_probe +37.0 ps (TNS 0); kirtle_bsf -13.9 ps (TNS -13.9 ps) | placement, runs/dim_probe_place.rst (7f68839), runs/kirtle_bsf_place.rst (97b0c3e) |
| Core clock 889 ps at SS and FF after routing | dim_probe routed, sign-off: setup -22.9 ps (SS), hold -4.4 ps (FF); kirtle_bsf after the tree: -114.5 ps setup, +14.0 ps hold (flow timer), not routed | runs/dim_probe_route.rst (13dde49), runs/kirtle_bsf_cts.rst (45f2cb5) |
| Sustained uniform throughput at least 3.4 rows a cycle | 4.00 rows a cycle on the RTL | bench `+test=workload` (8e70d50) |
| Latency at most 11 cycles without conflicts | 8 cycles on the RTL; 41 with one hot bank | bench `+test=latency`, `+test=hotbank` (8e70d50) |
| About 22,000 cells per partition (limit 44,000) | 22,077 placed standard cells at POOL_DEPTH 16 | runs/dim_probe_place.rst (7f68839) |
| About 12,000 cells at the top (limit 24,000) | about 12,500 placed standard cells before the tree | runs/kirtle_bsf_place.rst (97b0c3e) |
| Starting utilization 48% in the partition | 48.5% | scripts/check_floorplan.py (7f68839) |
| Partition 1:1.3, ports on the long south edge | 149.3 x 115.0 um (1.30), 168 pins on the south edge | scripts/check_floorplan.py (7f68839) |
| Top about 2:1, plain channels at most 10 um | 644.1 x 321.0 um (2.006), 9.936 um channels | runs/kirtle_bsf_place.rst |
| SLVT at most 28% of cells at each level | 0% at the placed levels (timing repair has used none yet) | scripts/check_vt_share.py |
| Static IR drop at most 3% per rail (partition 0.5%) | partition 0.61% VDD, 0.58% VSS (sign-off); top not measured | runs/dim_probe_route.rst |
| Idle standard-cell power at most 15% of full load | not measured: no routed level | |
| Function checks: bench, coverage, mutants | bench 12 of 12; coverage 99.5% lines, 98.9% branches (top), 100% and 100% (partition); mutants 29 of 30 and 19 of 20 (top), 29 of 30 and 18 of 20 (partition) | `make mutants` (8e70d50) |
| Gate-level runs of the synthesized top from random starts | 12 of 12 pass | sign-off gatesim (3de940e) |

Known weaknesses: four mutant survivors change power or timing only (the partition's root-gate enable and reset-hold terms), two `busy` terms are covered by the top's settle count, and the pool's age-order term is caught only through the replay counters in some draws. The customer's estimate of 3.0 rows a cycle at a pool depth of 8 is not reproduced by the reference model (3.9996).

## Building

One command rebuilds every result from a clean checkout:

    make signoff        # both levels to GDS, the sign-off command on each, then the project's own checks

It takes hours, and no run of it has finished yet; the partition's ECO stage (9_eco) currently makes its timing worse (runs/dim_probe_route.rst). CI runs `make ci` (through `.ci/run`): the sign-off command's function checks (lock, design, bench, mutants, coverage) at both levels, the reference-model tests, the project's own checks on their bad inputs, the partition flow through global placement with its floorplan check and early constraint check, and the top's synthesis with its early check.

Other targets: `make bench`, `make mutants`, `make model` (the Murphi models, needs rumur, outside CI), `make model-test`, `make dim_probe-place`, `make kirtle_bsf-place`, `make check-scripts`, `make scan-sim-dim_probe`, `make flat-timing`.

## Tools

The project needs the `signoff` command installed on the machine: its verdict is the sign-off, and nothing in this repository repeats its checks. It also needs OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Python 3 with pytest, and rumur for the protocol models.
