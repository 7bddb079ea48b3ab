# Kirtle-BSF

Kirtle-BSF is a bitmap star-join filter for one table-scan pipeline, built in ASAP7 for 1.125 GHz (889 ps at SS, 0.63 V, 100 C). Each cycle it takes a group of four fact rows with eight 17-bit surrogate keys each, looks every key up in its dimension's bitmap, and passes on the row IDs of the rows whose keys are set in every enabled dimension. It is eight hardened dimension-probe partitions (`dim_probe`, 16 SRAM banks each) around a top level (`kirtle_bsf`).

![routed top](runs/kirtle_bsf_final.png)

The routed top: eight partitions in two rows about the spine, with the key input on the west edge and the survivor output on the east. The routed partition (one bank row on each long edge, the logic band between them, pins on the south edge over the channels) is in runs/dim_probe_final.png.

The specification is in doc/: the design (doc/plan.rst), the ports and registers (doc/interface.rst), the protocol models (doc/protocol.rst), the review of the plan (doc/design_review.rst) and the integration notes (doc/integration.rst).

## Status

The design is **not signed off**. Both levels are routed and streamed, and each has had a full sign-off run (figures from the layouts of 9bd126b, recorded in runs/signoff.csv): both end in SIGNOFF FAIL. Closed: the specification, the protocol models, the reference model, the RTL of both levels, the self-checking testbench, the constraints, the static IR drop at both levels, and gate-level simulation. **RTL freeze** is declared at 45f2cb5 (coverage 100% lines and branches in the partition): from here an RTL change needs a reason from a report, a review or a failing test, and CI runs the coverage check.

Open, by class (signoff/pending has every figure; runs/dim_probe_route.rst and runs/kirtle_bsf_route.rst the runs):

- partition: setup -40.3 ps (SS), hold -4.9 ps (FF); scan_en slew (80 pins over 320 ps); clock-pin slew 149.4 ps at TT against 60; 219 router markers left by the router's 14-pass cap, which make 22 DRC markers and 28 LVS shorts.
- top: setup -57.0 ps (SS), hold -22.4 ps (FF); 7 slew pins and 157 unbuffered ports; clock-pin slew 67.7 ps on reg_clk; 2 LVS shorts and a LEF mismatch, because the top was built against the partition's clock-tree views, not its routed ones; the partition's markers in the merged DRC.
- own checks: flat timing -76 ps setup and -22 ps hold; port-register spread 59 to 73 ps at the top against 44; idle power 59.7% of load against 15%, on an activity file that names too few pins.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 889 ps at SS and FF after routing | dim_probe sign-off: setup -40.3 ps (SS), hold -4.9 ps (FF); kirtle_bsf sign-off: setup -57.0 ps, hold -22.4 ps; flat: -76 ps, -22 ps | runs/dim_probe_route.rst, runs/kirtle_bsf_route.rst (9bd126b) |
| Sustained uniform throughput at least 3.4 rows a cycle | 4.00 rows a cycle on the RTL and on both final netlists | sign-off bench, `make power-workload` (9bd126b) |
| Latency at most 11 cycles without conflicts | 8 cycles; 41 with one hot bank | sign-off bench (9bd126b) |
| About 22,000 cells per partition (limit 44,000) | 24,756 placed cells, 19,596 logic cells | partition sign-off (9bd126b) |
| About 12,000 cells at the top (limit 24,000) | 19,623 placed cells, 11,808 logic cells; 217,671 cells with the partitions | top sign-off (9bd126b) |
| Partition 1:1.3, ports on the long south edge | die 150.39 x 116.10 um, core 148.23 x 113.94 um, 50.9% utilization | partition sign-off (9bd126b) |
| Top about 2:1, plain channels at most 10 um | die 640.71 x 319.95 um, core 631.21 x 310.23 um, 72.9% utilization | top sign-off (9bd126b) |
| SLVT at most 28% of cells at each level | 0.5% (partition), 7.5% (top) | scripts/check_vt_share.py on the final netlists |
| Static IR drop at most 3% per rail (partition 0.5%) | partition 0.172% VDD, 0.165% VSS; top 0.458%, 0.628%; sum 0.629%, 0.793% | sign-off ir, `make check-ir-sum` (9bd126b) |
| Port registers within 44 ps of the mean arrival | partition 40.1 ps (SS); top 37.7 ps by sign-off, 59.3 ps by the clock report | sign-off clocks, `make clock-report` |
| Idle standard-cell power at most 15% of full load | 59.7%, on 1.3% of pins annotated: not yet a measurement | `make check-idle-power` |
| Power on the workload | partition 28.43 mW (23.94 mW in SRAMs); top's own cells 9.23 mW | sign-off power (9bd126b) |
| Function checks: bench, coverage, mutants, gate-level runs | bench 16 of 16; coverage 100%/100% (partition); mutants pass at both levels; gatesim 24 of 24 at both levels; scan shift on both final netlists | sign-off, `make scan-sim-*` (9bd126b) |

How this session's top differs from `make signoff`: the top was built in its own folder against partition views written from the partition's clock-tree database (`make dim_probe-views DIM_PROBE_VIEWS_DB=6_cts.odb`, `KIRTLE_BSF_BUILD=build/kirtle_bsf_cts`), since the routed partition came too late for the top's run; sign-off read the routed partition's views. `make signoff` builds the top against the routed partition's views.

Known weaknesses: the partition's clock-tree slew and scan_en slew are not repaired after routing; neither level has a working ECO round after routing (the partition's stays off until its route is clean, the top's router failed); the scan chains' first wires at the top run up to 750 um; the idle-power script accepts a VCD that names few of the netlist's pins; mutant survivors remain in the reset-hold and root-gate enable terms. The customer's estimate of 3.0 rows a cycle at a pool depth of 8 is not reproduced by the reference model (3.9996).

## Building

One command rebuilds every result from a clean checkout:

    make signoff        # both levels to GDS, the sign-off command on each, then the project's own checks

It takes about five hours on 8 threads (the partition about two, the top about two and a half, the two sign-off runs under an hour); no run of it from a clean checkout has finished in one piece (the runs of 9bd126b are described above). The partition's ECO round is off (DIM_PROBE_ECO=0) and the top's final stage starts from its detailed route (FINAL_FROM in flow/kirtle_bsf/config.mk). CI runs `make ci` (through `.ci/run`): the sign-off command's function checks (lock, design, bench, mutants, coverage) at both levels, the reference-model tests, the project's own checks on their bad inputs, the partition flow through global placement with its floorplan check and early constraint check, and the top's synthesis with its early check.

Other targets: `make bench`, `make mutants`, `make model` (the Murphi models, needs rumur, outside CI), `make model-test`, `make dim_probe-place`, `make kirtle_bsf-place`, `make check-scripts`, `make scan-sim-dim_probe`, `make flat-timing`.

The change-order revision (bank index `k[8:5] ^ k[12:9]`) is kept as patches in eco/. `make rev_xor` copies rtl/, tb/ and model/ to build/rev_xor and applies them, and `make rev_xor-bench`, `make rev_xor-mutants` and `make rev_xor-model-test` test the copy, with the sign-off configurations signoff/dim_probe_xor.toml and signoff/kirtle_bsf_xor.toml. The revision's layout ECO is not in the repository yet, so the layout checks of those configurations cannot run.

## Tools

The project needs the `signoff` command installed on the machine: its verdict is the sign-off, and nothing in this repository repeats its checks. It also needs OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Python 3 with pytest, and rumur for the protocol models.
