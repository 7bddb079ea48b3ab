# Kirtle-BSF

Kirtle-BSF is a bitmap star-join filter for one table-scan pipeline, built in ASAP7 for 1.125 GHz (889 ps at SS, 0.63 V, 100 C). Each cycle it takes a group of four fact rows with eight 17-bit surrogate keys each, looks every key up in its dimension's bitmap, and passes on the row IDs of the rows whose keys are set in every enabled dimension. It is eight hardened dimension-probe partitions (`dim_probe`, 16 SRAM banks each) around a top level (`kirtle_bsf`).

![routed top](runs/kirtle_bsf_final.png)

The routed top: eight partitions in two rows about the spine, with the key input on the west edge and the survivor output on the east. The routed partition (one bank row on each long edge, the logic band between them, pins on the south edge over the channels) is in runs/dim_probe_final.png.

The specification is in doc/: the design (doc/plan.rst), the ports and registers (doc/interface.rst), the protocol models (doc/protocol.rst), the review of the plan (doc/design_review.rst) and the integration notes (doc/integration.rst).

## Status

The design is **not signed off**. Figures below are from the runs of 2026-12-26 in clean clones, recorded in runs/kirtle_bsf_reg_port_once.rst (the top laid out from 814bf32 with the swap round of a011c9f, signed off at a011c9f, and the partitions signed off at f18c073) and runs/kirtle_bsf_core_reset.rst (the partition, built with the flow of 9f5b255), unless a line names another commit.

The top's RTL changed at c95cf1d (two faults around the core reset), at 29260bd (the register port's core-reset watch, which falls asynchronously, is sampled by `reg_ack` alone) and at f18c073: the request to the core now stays high until `reg_ack` has taken an acknowledge and falls on the edge after, and `reg_ack` enters the core through a synchronizer of its own (`u_registers.u_taken_sync`), which stops any access while it is seen high. Before f18c073, a `ROW_BASE` write caught by a short core reset could be performed twice after the reset and hand out row IDs twice. The bench's `core_reset` run now checks that no row ID repeats over 82 such resets, and the project's check with metastable flip-flops (`make check-reg-port-meta`) moves the fall of `core_rst_n` over the whole access: 1,216 of 1,216 runs pass, where the port of 29260bd misses 276 and that of dc17355 misses 38. The top was laid out again from synthesis (814bf32, whose SDC bounds the new crossing) with a swap round whose hold swaps now run in up to four passes (a011c9f). Its sign-off at a011c9f is **SIGNOFF OPEN** with 28 checks passed, and the revised top's **SIGNOFF OPEN** with 29 passed: slack, electrical, DRC, LVS, routing, clocks, IR, crossings and the function checks pass at both, and only levels is open, on the partitions' OPEN runs. The partition's RTL did not change, but its bench runs at the top, so both partitions were signed off again at f18c073 with the same results.

Latest layout runs:

- Partition (`dim_probe`), rebuilt from a clean checkout on this machine: detailed route to the 40-pass cap in 2 h 27 min on 12 threads, with the 9 markers at bank 10's foot that every route since d19aa08 has left; the swap round (13 slew drivers and 79 setup cells to SLVT, one hold cell to RVT, one hold buffer to its delay cell under the via check of 9f5b255, no net routed again). Sign-off (`-j 3 --record`, f18c073): **SIGNOFF OPEN**, 24 passed; setup +12.1 ps (SS), hold +2.3 ps (FF), port skew 31.9 ps, IR 0.212%, DRC, gate-level simulation, mutants and coverage pass; open routing (9 markers), lvs (1 short at the same corner), clocks (clock-pin slew 70.3 ps at TT on 8 pins) and electrical (6 pins up to 328.6 ps at SS on one net). The partition's ECO round, rerun with the scripts of 29260bd, wrote a database byte-identical to 9f5b255's; a011c9f adds a setting to that script (ECO_HOLD_SWAP_PASSES) that only the top's swap round sets, and the partition was not built again for it.
- Revised partition (`dim_probe_xor`) on that partition: 0 cells moved, **SIGNOFF OPEN**, 25 passed (f18c073), setup +0.6 ps, hold +2.1 ps, frozen 5 of 5; open classes are the base's.
- Partition views: each view's input pins carry the cells' 320 ps limit (flow/common/liberty_input_limit.tcl, 0a516d1), each corner is written in a session of its own, and the SDC they are written from has no driving cell. They leave out on-chip-variation derates and assume an ideal clock edge, which is why the top's tree stage pads partition inputs to 35 ps of hold (1f878f1).
- Top (`kirtle_bsf`) of 814bf32 on those views (`make kirtle_bsf-final kirtle_bsf-gds`, 10 threads, about 80 minutes from synthesis to GDS beside the partitions' sign-offs): 12,975 cells from synthesis; partition inputs padded at the tree (17 endpoints under 35 ps, 19 buffers); global route without overflow (setup +0.28 ps, hold +15.03 ps in the flow); detailed route to 0 markers in five passes (39 min, 13.8 GB). The swap round with one hold pass left hold at -5.09 ps at FF in the flow on `port_rdata[3]`, from `dim_enable[3]` through the read multiplexer, a path behind the worst one into that endpoint, which a single pass does not read; a011c9f runs up to four passes (192, 39, 10 and 3 cells to RVT), and the final stage reads setup +7.33 ps and hold +4.49 ps, with 100 setup cells and one slew driver to SLVT and nothing routed again. Sign-off (`signoff run signoff/kirtle_bsf.toml -j 6 --record`, a011c9f, 95 min beside the revised top's): **SIGNOFF OPEN**, 28 passed, open levels alone; setup passes at every corner (0 ps at SS on a path into a lockup latch, which borrows), hold +9.8 ps (SS), +5.6 ps (TT) and +5.1 ps (FF, `port_rdata[5]`), slew and capacitance pass, every port buffered, clocks 16 of 16 (port skew 33.5 ps at SS, clock-pin slew 39.3 ps), IR 2.26%, DRC (416 windows), LVS 7 of 7, routing 0 markers, crossings 9 of 9 (the new synchronizer among them), 237.2 mW. Flat timing: setup and hold pass in both modes at both corners (hold +10 ps at SS, +5 ps at FF, the worst into a partition +5 ps at FF); the 48 slew pins are the partitions' own.
- Revised top (`kirtle_bsf_xor`): the base top's database with the revised partition's GDS merged (`make kirtle_bsf-xor-gds`, under a minute). Sign-off (`-j 6 --record`, a011c9f, 85 min): **SIGNOFF OPEN**, 29 passed, open levels alone; frozen 5 of 5 against the base top's route, slack as the base's, IR 2.27%, 237.5 mW. Flat timing: the base's figures; the scan-out path into `scan_out[9]` that missed setup by 0.2 ps on the earlier revised top reads +27 ps at SS.
- Earlier tops: the top of 868ea3e (SIGNOFF OPEN with 28 passed, before f18c073's mend; runs/kirtle_bsf_reset_watch.rst), the top of c95cf1d's RTL (SIGNOFF in parts: hold -3.84 ps at SS on load_data[39], no buffer at `scan_out[32]`; runs/kirtle_bsf_core_reset.rst), the top rebuilt on the views with input limits (f31c9bd's flow, SIGNOFF FAIL with 23 passed) and the top on the old views (SIGNOFF OPEN with 28 passed; runs/kirtle_bsf_closure.rst).

Closed: the specification, the protocol models, the reference model, the RTL of both levels (frozen at 45f2cb5; changed since by a kept copy of the core reset for the storage gate's enable at 4d10586, by the core-reset mends of c95cf1d, by the register port's watch at 29260bd and by the register port's request and the core's view of `reg_ack` at f18c073), the testbench at both levels and for the change-order revision, the register port's check with metastable flip-flops, the constraints, the partition's setup, hold, DRC, gate-level simulation, equivalence, power, IR and port skew, the revised partition's setup, hold and frozen check, the top's slack, electrical, DRC, LVS, routing, grid, IR, clocks, macros, equivalence, RTL comparison, gate-level simulation and crossings for both revisions, flat setup and hold on both revisions of the top, partition inputs within the cells' slew limit, idle power, scan shift and the IR sum of both levels for both revisions, and the hand-off target (`make handoff`). Release 1.0 is not made, since neither level is signed off.

Open, by class (signoff/pending has every figure and cause):

- partition: 9 router markers and 1 LVS short at the foot of bank 10 after four attempts at their cause; clock-pin slew 70.3 ps at TT on 8 pins; 6 slew pins at SS on one net.
- top, both revisions: levels, on the partitions' OPEN runs. Nothing else.
- change order: the revised partition carries the base's classes and meets setup by 0.6 ps, not the 60 ps that the plan set aside for the change.
- own checks: flat timing reads the partition's 6 slew pins in each of the 8 instances (48 pins) on both revisions; the clock report, as the project counts port registers, misses as on the earlier tops (122.3 ps at SS among the top's own; sign-off's port skew passes).
- release: `signoff run --release` was last run on the partitions of setting G and a77f96b (SIGNOFF FAIL, the release bars allow no open item; runs/excerpts/signoff_release.txt).

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 889 ps at SS and FF after routing | dim_probe sign-off: setup +12.1 ps (SS), hold +2.3 ps (FF), both pass (rebuilt on this machine with the flow of 9f5b255); dim_probe_xor +0.6 / +2.1 ps, both pass; kirtle_bsf of 814bf32 with a011c9f's swap round: setup and hold pass at every corner in both modes, hold +5.1 ps at worst (FF), for both revisions; flat: setup and hold pass on both revisions (hold +10 ps SS, +5 ps FF) | runs/kirtle_bsf_reg_port_once.rst |
| Sustained uniform throughput at least 3.4 rows a cycle | 4.00 rows a cycle on the RTL of both revisions and on the final netlists of both revisions of the top of 814bf32 | sign-off bench, `make power-workload` |
| Latency at most 11 cycles without conflicts | 8 cycles; with one hot bank it repeats 34, 37 and 40 cycles (41 in the ramp before) | sign-off bench (d19aa08); reference model, `make model-test` (test_hot_bank_latency_repeats, 8db1f82) |
| About 22,000 cells per partition (limit 44,000) | 19,596 logic cells, 22,417 from synthesis | partition sign-off (the rebuild of 2026-12-26, as d19aa08) |
| About 12,000 cells at the top (limit 24,000) | 12,975 cells from synthesis of 814bf32, 21,028 placed standard cells | top sign-off (size), runs/kirtle_bsf_reg_port_once.rst |
| Partition outline, at most 17,500 um2 | die 150.39 x 116.10 um (17,460 um2) | partition sign-off (d19aa08) |
| Top outline, at most 205,000 um2 | die 640.71 x 319.95 um (204,995 um2) | top sign-off (a011c9f) |
| SLVT at most 28% of cells at each level | 1.0% (partition), 1.2% (top of a011c9f, both revisions), 1.0% (revised partition) | scripts/check_vt_share.py on the final databases of 2026-12-26 |
| Static IR drop, partition 0.5%, top 2.5% | partition 0.212%; top 2.26% with the partitions' power counted (a011c9f; revision 2.27%); summed 2.43% (VDD) and 2.48% (VSS) against 3% (revision 2.43% and 2.48%) | sign-off ir, scripts/check_ir_sum.py |
| Port registers within 44 ps of the mean arrival | partition 31.9 ps (SS); top 33.5 ps (sign-off clocks, 16 of 16, a011c9f, both revisions); the project's clock report counts the top's port registers wider and misses (122.3 ps) | sign-off clocks, `make clock-report` |
| Idle standard-cell power at most 15% of full load | 11.8% on the top of a011c9f (load 86.61 mW, idle 10.23 mW) and 11.8% on its revision (87.07 and 10.26 mW), all register and clock-network pins from the VCD | `make power-workload check-idle-power` on the final netlists of the partitions and the top of 2026-12-26 |
| Function checks | bench 16 of 16 at both levels and for the revision; coverage 100%/100% (partition); mutants 2 of 2 at both levels and for the revision; gatesim 24 of 24 and crossings 9 of 9 on the final netlists of both revisions of the top of 814bf32; the register port's check with metastable flip-flops 1,216 of 1,216 runs | sign-off at f18c073 (partitions) and a011c9f (tops); runs/kirtle_bsf_reg_port_once.rst |

Known weaknesses: the top's swap round (flow/kirtle_bsf/swap.tcl) places its own plain filler cells (1,730,252 on the far-load top, where the top's final stage places 186,019 fill and decap cells), so the top's final database has no decap cells and its GDS is about twice the size; the top's rerouting ECO round (`make kirtle_bsf-eco`) stopped at 200 router markers at the storage-gate clock gates after clearing 445 nets around a pin without an access point, and is off the path to the final stage; hold into a partition's input reads up to 19 ps worse in flat timing than at the top, since the partition's views are written without derates (write_timing_model applies none) and with an ideal clock edge; the top's swap round takes partition inputs to 25 ps at the top but cannot add a buffer (an earlier top read -12 ps flat on one input; on the top of 868ea3e every partition input reads at least +9 ps at FF flat); the top's swap round cannot mend a hold or slew miss whose path has no cell with a slower or faster master of its footprint, and the rerouting round that could buffer them read 190 to 200 router markers on the top; the top's tree stage pads hold misses with a buffer chain at each endpoint (3,091 BUFx2 at da8e02c) where the resizer, on the earlier machine, shared 669 buffers over the same misses; the partition's detailed route does not end at 0 markers on its own (9 after 40 passes at bank 10's foot in d19aa08; 11 to 15 at the banks' pin edges in the R0 builds); mirroring the north banks cost the read path from those banks about 30 ps; the top's load pins stand under a partition, and met setup only after the committed ECO round's estimates for new nets (-14.3 ps before); a clock leaf split in the partition's global-route stage stops it with EST-0104 (seen on a changed placement; the clean-checkout build splits none); config.mk comments inside a section must start with ## or the settings under them leave the stage stamps; the top's scan chains start far from their ports; the flat and clock-report scripts count port registers differently from sign-off's port-skew check; mutant survivors remain in the reset-hold and root-gate enable terms, in the clock of the core-reset watch's first stage (u_reg_port.u_core_watch.u_first), which no test at the ports reaches: inverted, it releases the watch half a reg_clk cycle early, but the core is out of reset about 3.5 ns after core_rst_n rises and repeats the access while the request is still high, so the port sees the same acknowledge level and stable data (runs/kirtle_bsf_core_reset.rst), and in the capture enable of the register port's read data (`offered` stuck at 1), which the ports cannot tell apart because the core's read data change only at an access, and no access starts while the core sees reg_ack high (runs/kirtle_bsf_reg_port_once.rst); the register port's check with metastable flip-flops resolves each one at once to a clean level and models no hold window, late resolution or gate delay; the partition's ECO round times with scan_en free, so its own hold reading can differ from the final stage's (+0.7 against -6.9 ps in one run); SLVT swaps of clock-leaf drivers or of cells on the clock paths moved the partition's port registers past the 44.45 ps skew limit, so both are left out of the swap round; moving far clock loads to nearer leaves after routing changed the leaves' latencies (setup -20.4 ps), so that move is off in the ECO round and now runs in the tree stage, ahead of the leaf padding; the resizer's setup repair on a routed database with placement estimates destroyed the wires of unchanged nets (102 on the partition), which the swap round avoids by swapping along paths itself. The delay-cell swap's via check tested the via centres against the new pin shapes, not the enclosure, and on the earlier rebuilt top two of three swaps left M1 width notches (4 DRC markers); since 9f5b255 a via is taken only where its landing lies wholly inside one shape of its own pin in the delay cell and no metal of another pin or obstruction comes newly near it (after the partition's one swap under it, DRC passes and LVS finds only the short at bank 10; the mended top's round needed none). The top's swap round times with its own extraction, which read hold on one load-register input 6.5 ps better than sign-off on the top of c95cf1d's RTL; it now reads the SDC again on those wires and swaps hold paths below 10 ps in up to four passes (a011c9f: final stage +4.49 ps, sign-off +5.1 ps at FF), so a larger gap would still leave a miss that only sign-off sees; the hold margin left at the top is 5 ps, on the core's register read paths into `port_rdata`, where the capture clock arrives about 67 ps after the launch. The customer's estimate of 3.0 rows a cycle at a pool depth of 8 is not reproduced by the reference model (3.9996).

## Building

One command rebuilds every result from a clean checkout:

    make signoff        # both levels to GDS, the sign-off command on each, then the project's own checks

It takes about eight hours on this machine, in the flow's order, and no run of the whole target from a clean checkout has finished in one piece. Measured here in the clean clones of 2026-12-26 (runs/kirtle_bsf_core_reset.rst): the partition's stages to global route 26 minutes and its detailed route 2 h 27 min to the 40-pass cap (12 threads, peak 16.8 GB, keep other routers off the machine meanwhile); its swap round, final stage and views 5 minutes; its sign-off 25 minutes at `-j 3`; the revised partition 49 minutes and its sign-off 25; the top from synthesis to its GDS about 80 minutes on 10 threads beside the partitions' sign-offs (detailed route 39 minutes, 814bf32), and its swap round, final stage and GDS 8 minutes; the top's whole sign-off 74 minutes at `-j 12` (868ea3e), and 95 minutes at `-j 6` with the revised top's beside it (a011c9f). The partition's ECO round (cell swaps only, no routing) is on (DIM_PROBE_ECO=1; `DIM_PROBE_ECO=0` skips it), and the top's final stage starts from its swap round (`make kirtle_bsf-swap`, flow/kirtle_bsf/swap.tcl: the partition's swap-only round on the routed top, no routing; FINAL_FROM in flow/kirtle_bsf/config.mk). The top's rerouting ECO round (`make kirtle_bsf-eco`) stays available; on an earlier top's route it stopped at 200 router markers (runs/kirtle_bsf_closure.rst). CI runs `make ci` (through `.ci/run`): the sign-off command's function checks (lock, design, bench, mutants, coverage) at both levels, the reference-model tests, the project's own checks on their bad inputs (the register port's check on the ports of dc17355 and 29260bd among them), the register port's core-reset check with metastable flip-flops (`make check-reg-port-meta`, 1,216 runs), the partition flow through global placement with its floorplan check and early constraint check, and the top's synthesis with its early check.

Other targets: `make handoff`, `make bench`, `make mutants`, `make model` (the Murphi models, needs rumur, outside CI), `make model-test`, `make dim_probe-place`, `make kirtle_bsf-place`, `make check-scripts`, `make check-reg-port-meta`, `make scan-sim-dim_probe`, `make flat-timing`.

The change-order revision (bank index `k[8:5] ^ k[12:9]`) is kept as patches in eco/. `make rev_xor` copies rtl/, tb/ and model/ to build/rev_xor and applies them, and `make rev_xor-bench`, `make rev_xor-mutants` and `make rev_xor-model-test` test the copy, with the sign-off configurations signoff/dim_probe_xor.toml and signoff/kirtle_bsf_xor.toml. `make dim_probe-xor-eco` makes the change on a routed base partition (flow/dim_probe/change_order.tcl, runs/dim_probe_change_order.rst) and runs the base's swap round on the result (`XOR_ECO=0` skips it), `make dim_probe-xor-views` writes its views and `make kirtle_bsf-xor-gds` streams the base top with it. `make handoff` collects GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of both levels into build/handoff/base (`REVISION=xor` into build/handoff/xor for the revision, once its layouts exist; built in the run of 9022b62, runs/dim_probe_change_order.rst). `make signoff` builds the revision after the base with `make rev_xor-synth dim_probe-xor-eco dim_probe-xor-views kirtle_bsf-xor-gds`, runs both revision configurations and then the project's own checks on the revision's sign-off folders. Its workload runs the patched bench (`POWER_BENCH`, `POWER_PLUSARGS=+revision=xor`), and its results go to build/scan_sim_xor, build/hier_xor, build/power_xor, build/xprop_xor and build/checks/idle_power_xor. The revised partition is signed off as OPEN on its base's classes, and the revised top on the levels class alone (f18c073 and a011c9f).

## Tools

The project needs the `signoff` command installed on the machine: its verdict is the sign-off, and nothing in this repository repeats its checks. It also needs OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Python 3 with pytest, and rumur for the protocol models.
