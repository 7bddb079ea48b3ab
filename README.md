# Kirtle-BSF

Kirtle-BSF is a bitmap star-join filter for one table-scan pipeline, built in ASAP7 for 1.125 GHz (889 ps at SS, 0.63 V, 100 C). Each cycle it takes a group of four fact rows with eight 17-bit surrogate keys each, looks every key up in its dimension's bitmap, and passes on the row IDs of the rows whose keys are set in every enabled dimension. It is eight hardened dimension-probe partitions (`dim_probe`, 16 SRAM banks each) around a top level (`kirtle_bsf`).

![routed top](runs/kirtle_bsf_final.png)

The routed top: eight partitions in two rows about the spine, with the key input on the west edge and the survivor output on the east. The routed partition (one bank row on each long edge, the logic band between them, pins on the south edge over the channels) is in runs/dim_probe_final.png.

The specification is in doc/: the design (doc/plan.rst), the ports and registers (doc/interface.rst), the protocol models (doc/protocol.rst), the review of the plan (doc/design_review.rst) and the integration notes (doc/integration.rst).

## Status

The design is **not signed off**. The top's RTL changed at c95cf1d: two faults around the core reset are mended (a register access in progress at a core reset could be acknowledged while `core_rst_n` was low and its write lost, and a group offered with a load after a reset was taken after the load, 21 cycles after the release), with bench tests that fail on the RTL before the mend (runs/kirtle_bsf_core_reset.rst). **The top of neither revision has been laid out on the mended RTL**, so every layout and sign-off figure of the top below is of the RTL before c95cf1d (f47113e and earlier). The partition's RTL did not change.

The machine was replaced before the runs of c95cf1d, and the build folders of every earlier layout went with it. The partition was rebuilt from a clean checkout on the new machine to global route (26 minutes on 12 threads, no overflow, setup +25.0 ps and hold +22.0 ps in the flow); its detailed route held 9 markers from pass 39 and was stopped in pass 44, as its passes had grown to 24 minutes, so no routed partition exists on this machine and the top's layout still waits for it (runs/kirtle_bsf_core_reset.rst). On the mended RTL the top's function checks (lock, design, bench 16 of 16, mutants) pass for both revisions, and its synthesis and early constraint checks pass (12,772 cells); a trial of the top's stages to global route on provisional partition views (written from the partition's tree stage) routed globally without overflow, with setup +2.96 ps and hold +15.18 ps in the flow and every partition input at least 21.8 ps from a hold miss, and sign-off's crossings (8 of 8) and gate-level simulation (24 of 24) pass on its netlist; the same trial routed to 0 markers in 47 minutes (8 threads; runs/kirtle_bsf_trial_provisional.png), and sign-off's equivalence and RTL comparison (6 of 6 each) pass on its final netlist against the mended RTL. Its timing does not judge the top, since the provisional views carry the partition's estimated clock latency (runs/kirtle_bsf_core_reset.rst). Figures below come from the records in runs/; the earlier builds ran in clean clones of this repository on the earlier machine, in the flow's order (partition route, its views, the top on them). The latest layout figures are from the runs of e118939 (partition, swap round with hold swaps), a77f96b (revised partition) and, for the top, the clean clones of 233f0d8 with the flow of 0a516d1 to f31c9bd (the top rebuilt on partition views with input slew limits), named in each line.

Latest layout runs (on the earlier machine, with the RTL before c95cf1d):

- Partition (`dim_probe`), ECO round by cell swaps on the clean-checkout route of 0053caf (8dea475 to e118939, on by default): SLVT masters for 13 drivers near the slew limit and 79 cells on the failing setup paths, RVT for the launching flop of the last hold miss, and the delay cell of the same outline (HB2xp67 for BUFx2) for one hold buffer on it, its vias on the new pins; no net changed and nothing routed again. Sign-off (e118939, clean clone): **SIGNOFF OPEN**, 23 passed; slack passes at every mode and corner (setup +12.1 ps at SS, hold +2.3 ps at FF; -21.8 and -9.0 ps before the round); slew pins at SS 21 to 6 (all on one net); port skew passes; clock-pin slew, the 9 router markers and the LVS short at bank 10's foot as before. Record: runs/dim_probe_closure.rst.
- Partition views: write_timing_model gives a view's pins no slew limit, so the top had driven partition inputs at up to 695 ps at SS (223 inputs over 320 ps, read with sign-off's parasitics), which neither level's sign-off judged; flat timing, which now reads every pin's slew limit, missed on 271 partition input buffers. Each view's input pins now carry the cells' 320 ps limit (flow/common/liberty_input_limit.tcl, 0a516d1), and so does the top's hand-off Liberty. The same views also leave out on-chip-variation derates and assume an ideal clock edge, which is why hold into a partition reads worse flat than at the top (up to 19 ps; a view with a 35 ps clock edge reads 7.2 ps more hold at FF). Record: runs/kirtle_bsf_closure.rst.
- Top (`kirtle_bsf`) rebuilt from synthesis on those views (setting G's partition): placement repair buffered 1,077 nets; detailed route to 0 markers on its own in 1 h 21 min (8 threads); swap round (SLVT, RVT and delay-cell swaps, no net rewired; hold at partition inputs to 25 ps at the top; same-footprint swaps on port-net cells now kept, f31c9bd). No partition input is over 300 ps. Full sign-off (clean clone, `-j 14`): **SIGNOFF FAIL**, 23 passed; slack fails only on hold -0.46 ps at FF on one partition input, electrical only on 2 slew pins (328.6 and 327.7 ps at SS), and DRC on 4 M1.W.1 markers at two of the swap round's three delay-cell swaps; LVS, clocks 16 of 16 (port skew), grid, equivalence, gate-level simulation 24 of 24, bench, coverage, mutants, crossings and the SDC checks pass; the routing check fails on 2 M1 markers at the same two swaps; 23 passed, levels open. IR (2.27% VDD, 2.28% VSS, the partitions' power counted) and power pass, and the IR sum reads 2.44% / 2.49% (limit 3%). Record: runs/kirtle_bsf_closure.rst; lines: runs/excerpts/signoff_kirtle_bsf_rebuilt.txt and runs/excerpts/top_rebuilt_input_limits.txt.
- The top built on the old views (far-load tree stage and swap round, 9022b62's clean clones) had a full sign-off in a clean clone of 233f0d8: **SIGNOFF OPEN, 28 passed, levels the only open item** (DRC, LVS, routing, IR, clocks, slack, electrical pass; IR sum 2.44% / 2.49%, SLVT 1.9%, scan shift pass), with its partition inputs over the limit unjudged (runs/excerpts/signoff_kirtle_bsf_swap_full.txt).
- Change order on setting G: 225 cells added, 0 moved, the base's swap round run again on the changed database (the change's LVT cells had left setup -12.65 ps). Revised partition sign-off (a77f96b): **SIGNOFF OPEN**, 24 passed; setup +0.64 ps, hold +2.1 ps, frozen, equivalence and goals pass; open classes are the base's. The revised top's frozen table now starts from the base top's detailed route (its final database and the revision's copy are byte-identical): PASS, and the 'tool:' row is gone. The revised top has had no full sign-off; its checks on the rebuilt base top are under Open below. Record: runs/dim_probe_change_order.rst.

Closed: the specification, the protocol models, the reference model, the RTL of both levels (frozen at 45f2cb5; changed since by a kept copy of the core reset for the storage gate's enable at 4d10586, which answers a sign-off report, and by the core-reset mends of c95cf1d, whose layout is open), the testbench at both levels and for the change-order revision, the constraints, the partition's setup, hold, DRC, gate-level simulation, equivalence, power, IR and port skew, the top's DRC, LVS, routing, grid, IR, port skew and macro views on the routed partition's views (LVS, grid, IR, power and port skew on the rebuilt top; DRC and routing on the top built on the old views, where no delay-cell swap was made), partition inputs within the cells' slew limit, idle power (11.7% of load on the rebuilt top's final netlists with setting G's partition; 11.8% and 11.7% for the base and the revision on 137ee7a's), and the hand-off target (`make handoff`). Release 1.0 is not made, since neither level is signed off.

Open, by class (signoff/pending has every figure and cause):

- core-reset mends (c95cf1d): the top's layout of both revisions on the mended RTL, on the routed partition's views, and their sign-off; so far only a trial on provisional views has run, on whose netlists crossings, gate-level simulation, equivalence, the RTL comparison, the SDC checks, structure, size, placement, grid and routing pass (runs/excerpts/top_trial_provisional.txt); DRC, LVS, slack, clocks, electrical and IR need the routed partition. The figures of the top below are of the earlier RTL.
- partition (swap round on 0053caf's route): 9 router markers and 1 LVS short at the foot of bank 10 after four attempts at their cause; clock-pin slew 70.3 ps at TT on 8 pins, as before the round; 6 slew pins at SS.
- top (rebuilt on the views with input limits, flow of f31c9bd): hold -0.46 ps at FF on one partition input (u_dim2/req_keys[58]) and 2 slew pins at 328.6 and 327.7 ps at SS (the load register inputs ld_data[8] and ld_data[6]): both need a buffer, which the swap round cannot add and the rerouting round could not route on this top (190 markers after its first pass); levels, on the partition's OPEN run. DRC and routing: 4 markers of M1.W.1 and 2 M1 routing markers at two delay-cell swaps of the swap round, whose via check tested a via's centre against the new pin and not its M1 enclosure (changed at 1f878f1, not yet run on a top).
- change order: the revised partition carries the base's routing, LVS, clock-slew and slew classes; it meets setup by 0.6 ps, not the 60 ps that the plan set aside for the change. The revised top on the rebuilt base top (the same database with the revised partition's views, written again with the input limit, and its GDS): frozen PASS 5 of 5, LVS PASS 7 of 7, macros PASS 7 of 7, slack and electrical with the base top's misses (hold -0.46 ps, 2 slew pins), clocks PASS 16 of 16, levels OPEN; DRC and the rest not run on it.
- own checks on the rebuilt top with setting G's partition: flat timing passes setup in both modes at both corners, misses hold by -12 ps at FF (the same partition input; the views carry no derates and an ideal clock edge) and slew on 50 pins (the partition's own 48, dim_probe:electrical, and the top's 2); the clock report misses on the port registers as it counts them (124.0 ps among the top's own at SS, 105.5 ps flat; sign-off's port-skew check passes (clocks 16 of 16)); idle power 11.7% and the gate-level workload 4.00 rows a cycle, scan shift (33 chains) and SLVT share (0.8%) pass; the IR sum passes (2.44% and 2.49% against 3%).
- release: `signoff run --release` on the partition of setting G (e118939's database) and on the revised partition (a77f96b's) reads SIGNOFF FAIL on each (24 and 25 passed; routing, lvs, clocks and electrical fail, since the release bars allow no open item; runs of 9022b62, runs/excerpts/signoff_release.txt). It was not run on the tops, which carry open items of their own and would fail the same way.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 889 ps at SS and FF after routing | dim_probe sign-off after the swap round: setup +12.1 ps (SS), hold +2.3 ps (FF), both pass (e118939 on the route of 0053caf); dim_probe_xor +0.6 / +2.1 ps, both pass (a77f96b); kirtle_bsf rebuilt on the views with input limits (f31c9bd's flow): setup passes (0 ps at SS, latch borrowing), hold -0.46 ps (FF, one endpoint); flat: setup passes, hold -12 ps (FF); the top on the old views (9022b62's clean clones): every slack item passes, hold +5.8 ps, flat hold -4 ps | runs/dim_probe_closure.rst, runs/kirtle_bsf_closure.rst |
| Sustained uniform throughput at least 3.4 rows a cycle | 4.00 rows a cycle on the RTL of both revisions; on the final netlists 4.00 for the base (the rebuilt top, clean clones of 233f0d8 with 0a516d1's flow, and the partition of e118939; 4.00 on 137ee7a's top) and 4.00 for the revision (137ee7a's top, revised partition of a77f96b), runs of 9022b62 | sign-off bench, `make power-workload` (runs/excerpts/power_workload.txt) |
| Latency at most 11 cycles without conflicts | 8 cycles; with one hot bank it repeats 34, 37 and 40 cycles (41 in the ramp before) | sign-off bench (d19aa08); reference model, `make model-test` (test_hot_bank_latency_repeats, 8db1f82) |
| About 22,000 cells per partition (limit 44,000) | 19,596 logic cells, 22,417 from synthesis | partition sign-off (d19aa08) |
| About 12,000 cells at the top (limit 24,000) | 12,808 cells from synthesis, 11,796 logic cells, 20,027 placed | top sign-off (adc716f) |
| Partition outline, at most 17,500 um2 | die 150.39 x 116.10 um (17,460 um2) | partition sign-off (d19aa08) |
| Top outline, at most 205,000 um2 | die 640.71 x 319.95 um (204,995 um2) | top sign-off (adc716f) |
| SLVT at most 28% of cells at each level | 1.0% (partition, e118939), 0.8% (rebuilt top; 1.9% on the old views' top), 1.0% (revised partition, a77f96b) | scripts/check_vt_share.py |
| Static IR drop, partition 0.5%, top 2.5% | partition 0.212% (0053caf); top 2.27% (VDD) and 2.28% (VSS) with the partitions' power counted (rebuilt top); 2.27% on the old views' top (2.44% and 2.49% summed with the partition's) | sign-off ir |
| Port registers within 44 ps of the mean arrival | partition 31.9 ps (SS, d19aa08; passes after the swap round); top: sign-off port skew passes (clocks 16 of 16) on the rebuilt top; the project's clock report counts the top's port registers wider and misses (124.0 ps, 105.5 ps flat; 141.0 and 96.8 ps on the old views' top) | sign-off clocks, `make clock-report` |
| Idle standard-cell power at most 15% of full load | base 11.7% on the rebuilt top (load 86.71 mW, idle 10.19 mW; 11.8% on 137ee7a's top), revision 11.7% (86.95 / 10.2 mW, 137ee7a's top), all register and clock-network pins from the VCD | `make power-workload check-idle-power` on the final netlists of the rebuilt top (clean clones of 233f0d8) and of 137ee7a with e118939 and a77f96b (partitions) |
| Function checks | bench 15 of 15 and 16 of 16; coverage 100%/100% (partition); mutants pass at both levels and for the revision; gatesim 24 of 24 at both levels (d19aa08). On the mended RTL of c95cf1d: the top's bench 16 of 16 and mutants 2 of 2 for both revisions, gatesim 24 of 24 on the trial's global-route netlist, crossings 8 of 8 on it | sign-off (d19aa08); runs/kirtle_bsf_core_reset.rst |

Known weaknesses: the top's swap round (flow/kirtle_bsf/swap.tcl) places its own plain filler cells (1,730,252 on the far-load top, where the top's final stage places 186,019 fill and decap cells), so the top's final database has no decap cells and its GDS is about twice the size; the top's rerouting ECO round (`make kirtle_bsf-eco`) stopped at 200 router markers at the storage-gate clock gates after clearing 445 nets around a pin without an access point, and is off the path to the final stage; hold into a partition's input reads up to 19 ps worse in flat timing than at the top, since the partition's views are written without derates (write_timing_model applies none) and with an ideal clock edge; the top's swap round takes partition inputs to 25 ps at the top, but cannot add a buffer, so one input reads -12 ps flat; the top's swap round cannot mend a hold or slew miss whose path has no cell with a slower or faster master of its footprint, and the rerouting round that could buffer them read 190 to 200 router markers on the top; the top's tree stage pads hold misses with a buffer chain at each endpoint (3,091 BUFx2 at da8e02c) where the resizer, on the earlier machine, shared 669 buffers over the same misses; the partition's detailed route does not end at 0 markers on its own (9 after 40 passes at bank 10's foot in d19aa08; 11 to 15 at the banks' pin edges in the R0 builds); mirroring the north banks cost the read path from those banks about 30 ps; the top's load pins stand under a partition, and met setup only after the committed ECO round's estimates for new nets (-14.3 ps before); a clock leaf split in the partition's global-route stage stops it with EST-0104 (seen on a changed placement; the clean-checkout build splits none); config.mk comments inside a section must start with ## or the settings under them leave the stage stamps; the top's scan chains start far from their ports; the flat and clock-report scripts count port registers differently from sign-off's port-skew check; mutant survivors remain in the reset-hold and root-gate enable terms, and in the clock of the core-reset watch's first stage (u_reg_port.u_core_watch.u_first), which no test at the ports reaches: inverted, it releases the watch half a reg_clk cycle early, but the core is out of reset about 3.5 ns after core_rst_n rises and repeats the access while the request is still high, so the port sees the same acknowledge level and stable data (runs/kirtle_bsf_core_reset.rst); the partition's ECO round times with scan_en free, so its own hold reading can differ from the final stage's (+0.7 against -6.9 ps in one run); SLVT swaps of clock-leaf drivers or of cells on the clock paths moved the partition's port registers past the 44.45 ps skew limit, so both are left out of the swap round; moving far clock loads to nearer leaves after routing changed the leaves' latencies (setup -20.4 ps), so that move is off in the ECO round and now runs in the tree stage, ahead of the leaf padding; the resizer's setup repair on a routed database with placement estimates destroyed the wires of unchanged nets (102 on the partition), which the swap round avoids by swapping along paths itself. The delay-cell swap's via check tested the via centres against the new pin shapes, not the enclosure: the partition's one swap passed DRC and LVS, and on the rebuilt top two of three swaps left M1 width notches (4 DRC markers); since 1f878f1 it compares the metal around each via landing, which has not yet run on a routed top. The register port samples the core-reset watch on the reg_clk edge that would take an acknowledge, in its request, reg_ack and reg_rdata flip-flops at once: a fall of core_rst_n inside their setup and hold window at that very edge can leave them disagreeing (an acknowledge with the request still up, or read data not captured), which no RTL simulation shows; only a fall in the reg_clk cycle in which an acknowledge arrives can meet that window of some tens of ps. The customer's estimate of 3.0 rows a cycle at a pool depth of 8 is not reproduced by the reference model (3.9996).

## Building

One command rebuilds every result from a clean checkout:

    make signoff        # both levels to GDS, the sign-off command on each, then the project's own checks

It takes more than one eight-hour session, and no run of it from a clean checkout has finished in one piece: on the earlier machine the partition's detailed route alone took 4 h 35 min to 40 passes on 8 threads (runs/dim_probe_closure.rst), and on this one the partition's stages to global route took 26 minutes and its detailed route 2 h 1 min to pass 40 on 12 threads (runs/kirtle_bsf_core_reset.rst), and the top's stages to global route take about 35 minutes with the bulk hold padding of da8e02c, its detailed route about an hour more (58 minutes to 0 markers in the run of adc716f; runs/kirtle_bsf_closure.rst); the partition's final stage, views and sign-off take about 35 minutes. The partition signed off in this state (d19aa08) was routed with `DROUTE_END_ITER=40` on the command line (8 threads, 2 h 14 min on a shared machine); the setting in flow/dim_probe/config.mk is 40 since the rebuild on this machine, whose router held 9 markers from pass 39 to pass 43, the last of them taking 24 minutes. The top of d19aa08 was built from the tree of b604fcb with its later stages run straight from ORFS on the ac40627 partition's views (runs/kirtle_bsf_closure.rst). Keep other routers off the machine while the partition routes: it peaks at 14 GB. The partition's ECO round (cell swaps only, no routing) is on (DIM_PROBE_ECO=1; `DIM_PROBE_ECO=0` skips it), and the top's final stage starts from its swap round (`make kirtle_bsf-swap`, flow/kirtle_bsf/swap.tcl: the partition's swap-only round on the routed top, about 8 minutes, no routing; FINAL_FROM in flow/kirtle_bsf/config.mk). The top's rerouting ECO round (`make kirtle_bsf-eco`) stays available; on the far-load tree stage's route it stopped at 200 router markers. The top's detailed route from the far-load tree stage took 1 h 29 min on 8 threads to 0 markers, and 1 h 21 min on the views with input limits (runs/kirtle_bsf_closure.rst). CI runs `make ci` (through `.ci/run`): the sign-off command's function checks (lock, design, bench, mutants, coverage) at both levels, the reference-model tests, the project's own checks on their bad inputs, the partition flow through global placement with its floorplan check and early constraint check, and the top's synthesis with its early check.

Other targets: `make handoff`, `make bench`, `make mutants`, `make model` (the Murphi models, needs rumur, outside CI), `make model-test`, `make dim_probe-place`, `make kirtle_bsf-place`, `make check-scripts`, `make scan-sim-dim_probe`, `make flat-timing`.

The change-order revision (bank index `k[8:5] ^ k[12:9]`) is kept as patches in eco/. `make rev_xor` copies rtl/, tb/ and model/ to build/rev_xor and applies them, and `make rev_xor-bench`, `make rev_xor-mutants` and `make rev_xor-model-test` test the copy, with the sign-off configurations signoff/dim_probe_xor.toml and signoff/kirtle_bsf_xor.toml. `make dim_probe-xor-eco` makes the change on a routed base partition (flow/dim_probe/change_order.tcl, runs/dim_probe_change_order.rst) and runs the base's swap round on the result (`XOR_ECO=0` skips it), `make dim_probe-xor-views` writes its views and `make kirtle_bsf-xor-gds` streams the base top with it. `make handoff` collects GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode of both levels into build/handoff/base (`REVISION=xor` into build/handoff/xor for the revision, once its layouts exist; built in the run of 9022b62, runs/dim_probe_change_order.rst). `make signoff` builds the revision after the base with `make rev_xor-synth dim_probe-xor-eco dim_probe-xor-views kirtle_bsf-xor-gds`, runs both revision configurations and then the project's own checks on the revision's sign-off folders. Its workload runs the patched bench (`POWER_BENCH`, `POWER_PLUSARGS=+revision=xor`), and its results go to build/scan_sim_xor, build/hier_xor, build/power_xor, build/xprop_xor and build/checks/idle_power_xor. The revised partition is signed off as OPEN on its base's classes; the revised top has had a partial run only on the committed ECO top.

## Tools

The project needs the `signoff` command installed on the machine: its verdict is the sign-off, and nothing in this repository repeats its checks. It also needs OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Python 3 with pytest, and rumur for the protocol models.
