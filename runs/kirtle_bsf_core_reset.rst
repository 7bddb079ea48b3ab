Core-reset mends at the top (c95cf1d)
=====================================

Two faults of the top's RTL around the core reset, found against the interface specification's
core-reset rules, and what was run on the mended RTL. The design and bench changes are in the
commits named; this record keeps the runs.

The faults
----------

- A register access in progress at a core reset could be acknowledged while ``core_rst_n`` was low,
  and its write lost: the core had performed it and raised its acknowledge, the reset cleared both,
  and the acknowledge already in the register port's synchronizer still completed the access. A read
  could also take data that the core rewrote under that acknowledge after the reset.
- A group and a load offered together after a core reset: the arbiter's wake state went straight to
  the load episode, so the load was taken first and the group 21 cycles after the release.

The mends (c95cf1d): ``core_rst_n`` enters ``reg_clk`` through ``u_reg_port.u_core_watch``
(rtl/reset_watch.sv), which asserts at once and releases on the second ``reg_clk`` edge after the
rise; while it is low the port takes no acknowledge and keeps its request, so the core performs the
access again after the reset, and the acknowledge synchronizer then holds only samples taken after
``core_rst_n`` rose. The core writes ``port_rdata`` only at an access out of reset. The arbiter's
wake state always ends in the lookup state, which moves on to the load at once with ``key_ready``
high for that one cycle.

Bench
-----

The top's bench gained, inside the ``core_reset`` run (the bench is at the sign-off command's limit
of twelve runs): ``core_rst_n`` falling at each offset from 0 to 80 ns after ``reg_req`` rises, in
0.5 ns steps, for 10 and for 3 core cycles (the shortest reset allowed), over a ``DIM_ENABLE`` write
and over a read, each followed by a read of ``DIM_ENABLE``; and a group and a load offered together
after resets of 3, 4, 6 and 10 cycles, in the first cycle, held through the reset, and with the load
three cycles after the group. The register monitor judges an acknowledge from the first ``reg_clk``
edge after the fall (it had allowed 25 ns).

Runs with the sign-off bench's Verilator build, seed 1 (runs/excerpts/core_reset_bench.txt):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result of ``+test=core_reset``
   * - f47113e (before the mends)
     - BENCH FAIL: on every reset length and form the group is taken 21 cycles after the release,
       after the load
   * - f47113e with c95cf1d's arbiter only
     - BENCH FAIL: from 28.0 ns on, writes acknowledged after the fall read back 0; with the error cap
       lifted in a copy of the bench, 22 (10-cycle resets) and 10 (3-cycle resets) of 161 writes lost,
       6 and 6 reads acknowledged after the fall with the value from before the reset, and 44
       acknowledges rising while ``core_rst_n`` was low
   * - c95cf1d and later
     - BENCH PASS; 156 of the 322 writes and 156 of the 322 reads are acknowledged after the fall and
       complete after the reset; the run ends at 139 us of simulated time (1.7 s). Seeds 2 and 3 pass.

All twelve runs pass on c95cf1d (Verilator, seed 1).

Transfer times after a core reset, from a copy of the bench that prints them (``core_reset`` run,
seed 1): a load offered alone in the first cycle is taken 15 cycles after the release (14 before the
mend, which leaves the lookup state open for one cycle first), a group alone 13; a group and a load
offered together, in any of the three forms and after any of the four reset lengths, are taken 13 and
18 cycles after the release, the group first. The specification's bound is 16 for the first transfer.

Sign-off function checks
------------------------

- ``signoff run signoff/kirtle_bsf.toml --only lock,design,bench,mutants`` on c95cf1d: lock, design,
  bench (16 of 16) and mutants (2 of 2) pass, 9 min. One new survivor: the clock of
  ``u_reg_port.u_core_watch.u_first`` inverted. Inverted, the watch releases half a ``reg_clk`` cycle
  early, so the port can take an acknowledge sampled before ``core_rst_n`` rose. The 3-cycle resets of
  the sweep were added for it (9b6a3d8), and a copy of the RTL with that clock inverted still passes:
  the core leaves reset about 3.5 ns after ``core_rst_n`` rises and performs the access again while
  the request is still high, so the early acknowledge and the new one are one level at the port, the
  write is done again, and the read data are stable at least 10 ns before they are captured. No test
  at the ports tells the two apart; the survivor is listed in the README.
- The revision (``signoff run signoff/kirtle_bsf_xor.toml --only lock,design,bench,mutants`` on the
  patched copy of 8db1f82, whose bench carries the same sweep): lock, design, bench (16 of 16) and
  mutants (2 of 2) pass, 11.5 min, with the same three survivors as the base.
- The change-order patch of the reference-model tests stopped applying when the hot-bank latency test
  was appended at the end of the file (3ac4bfa; ``make rev_xor``: hunk 1 failed); the test moved up
  (8db1f82), and the revision's 34 model tests pass.

Top synthesis and early constraint check
----------------------------------------

``make kirtle_bsf-early`` on 3ac4bfa (clean clone): 12,772 cells from synthesis (six
``DFFASRHQNx1`` of the reset synchronizers, two of them the new watch); the early run passes
``constrained`` (12 of 12), ``exceptions`` (3 of 3) and ``sdc`` (21 of 21), SIGNOFF PARTIAL, with the
partition's Liberty not yet built on this machine, so paths into the partitions were not judged.

Trial of the top's stages on provisional views
----------------------------------------------

To try the mended RTL and the tree stage's new padding of partition inputs (1f878f1) before the
partition's route ends, a clean clone of 1f878f1 wrote provisional partition views from the
partition's tree-stage database (6_cts.odb of the rebuild below; ``make dim_probe-views`` takes the
newest of final, tree and placement databases) and ran the top to global route on them at 3
threads (``make kirtle_bsf-grt``). These views are not the routed partition's, so the figures judge
the flow's code and the RTL, not the top's closure:

- tree stage: bulk hold padding 1,439 endpoints under 15 ps, 1,411 padded with 2,840 buffers, 34
  short of setup room; partition inputs: 36 endpoints under 35 ps, 36 padded with 52 buffers, none
  short of setup room;
- global route: no overflow on any layer (6.2% of the resources used), 514,487 um of wire; after the
  stage's repairs setup +2.96 ps and hold +15.18 ps in the flow's timer, 73% utilization;
- the partitions' 1,232 input pins, read on that database with global-route parasitics: 3 under 35 ps
  of hold at FF, the worst +21.8 ps, none under 20 ps;
- ``signoff run`` of the top's configuration with the database pointed at that global-route netlist
  (a copy of signoff/kirtle_bsf.toml, not committed), ``--only crossings``: PASS, 8 of 8; the watch
  (``u_reg_port.u_core_watch.u_first`` and ``u_second``) is found under the reset entry of
  ``core_rst_n``, and ``port_rdata`` into ``reg_rdata`` under its qualified entry;
- the same copy, ``--only gatesim``: PASS, 24 of 24 (the twelve bench runs on the synthesized netlist
  and on that global-route netlist, the core-reset sweep among them), 155 s. The SDC checks asked in
  the same run stopped with 'extraction found no routed net', as a database before detailed routing
  has no wires; they passed on the synthesized netlist in the early run above.

The same trial went on through detailed route, the swap round and the final stage at 8 threads
(``make kirtle_bsf-final``; runs/kirtle_bsf_trial_provisional.png):

- detailed route: 4,753, 527, 224, 6 and 0 markers in five passes, 47 minutes, peak 14.7 GB;
- swap round: extracted before it, setup -71.2 ps and hold -31.4 ps; 3 slew drivers and 88 cells on
  setup paths to SLVT (setup 0 ps, latches borrowing), 158 cells on hold paths to RVT (hold
  -29.3 ps); the delay-cell step found 29 endpoints below its margins and swapped none, refusing all
  71 candidate buffers under the via check of 1f878f1; final stage: setup +15.3 ps, hold -6.0 ps in
  the flow's timer. The hold misses are those of provisional views: their clock latency is the
  partition's tree-stage estimate, not its routed tree's, which the top's tree balanced against;
- the via check on that routed database, over the 7,447 buffers that have a delay cell of their
  outline: the check before 1f878f1 (via centres on the new pin) accepts 4,399, the new one (the metal
  around each landing unchanged) 467, all of them among the 4,399. The new check gives up most
  swaps; those it keeps leave the metal around every via as the router left it.
- ``signoff run`` of the copy with the database pointed at this final database, ``--only equiv,rtl``:
  PASS, 6 of 6 each (equiv with the synthesized netlist, rtl with the mended RTL), compared with
  scan_en, test_mode and the partitions' scan inputs at 0 and the scan outputs left out, 1 min;
- the same copy on the same database, ``--only crossings,sdc,constrained,exceptions,structure,size,
  routing,antenna,grid,placement`` at ``-j 10``: size (2 of 2), structure (7 of 7), crossings (8 of 8),
  placement (4 of 4), constrained (19 of 19), exceptions (3 of 3) and sdc (21 of 21) pass, antenna
  N/A (the kit has no antenna rules), grid (7 of 7) and routing (5 of 5) pass, 50 min in all; SIGNOFF
  PARTIAL with 9 passed (runs/excerpts/top_trial_provisional.txt). DRC, LVS and the macro check need
  the routed partition's GDS, and slack, clocks, electrical and IR its views, so none was run.

Layout
------

The machine that held the earlier builds was replaced, and its build folders went with it. The
partition was routed again from a clean checkout, and the top of the mended RTL was laid out on the
routed partition's views, in clean clones of this repository.

Partition, first attempt (clean clone of f47113e, ``make dim_probe-route NUM_CORES=12``, with
DROUTE_END_ITER at 64): synthesis to placement 6 min (50% utilization, setup +35.3 ps, hold -7.4 ps
before the tree), tree 3 min (setup +0.02 ps, hold +14.9 ps), global route and repair 16 min (no
overflow, 31.9% of M2 to M5, 316,493 um; setup +25.0 ps, hold +22.0 ps). Its detailed route held 9
markers from pass 39 and was stopped during pass 44, after 2 h 31 min, when pass 43 alone had taken 24
minutes; no database was written. The setting is now 40 (flow/dim_probe/config.mk).

Partition, second attempt (the same clone pulled to f73db4f, whose only change to the partition's
stages up to detailed route is that cap, so the stages before it were not run again;
``make dim_probe-route NUM_CORES=12``): detailed route to the cap in 2 h 27 min, peak 16.8 GB, nothing
else on the machine. Markers by pass: 16,964, 7,407, 7,070, 1,893, 1,376, 915, 668, 612, 561, 496
(pass 10), 265, 200, 148, 140, 131, 115, 119, 233, 89, 59 (20), 58, 58, 24, 24, 22, 22, 22, 15, 15, 10
(30), 10 from pass 30 to 38, and 9 in passes 39 and 40. The 9 markers lie at the foot of bank 10, where
every route of this partition since d19aa08 left them (runs/dim_probe_closure.rst).

Swap round, final stage and views (``make dim_probe-final dim_probe-views``):

- with the via check of 1f878f1 (12 threads, 5.5 min in all): before the round setup -21.85 ps and
  hold -9.01 ps; 13 drivers near the slew limit and 79 cells on the failing setup paths to SLVT
  (setup +12.06 ps), 1 cell on a hold path to RVT; the delay-cell step found the one endpoint below
  5 ps (ld_valid_pin to source_row[142]/SI, a scan stitch through three BUFx2 hold buffers) and swapped
  none, refusing all three buffers under the via check, so hold ended at -0.19 ps. Sign-off of that
  partition (``-j 2``, stopped after its timing checks, once the cause was found) read slack FAIL on
  that endpoint alone, -0.188 ps at FF in both modes, and routing, lvs, clocks and electrical as
  below.
- The three refusals, read shape by shape: on two of the buffers HB2xp67's output pin starts 57 nm
  further in than BUFx2's, so the routed via would lie off the new pin and touch an obstruction; these
  are true refusals. On the middle buffer (hold4579) both vias lie wholly inside a bar of their own pin
  that is the same in both masters, and the only change in the window is the input pin's arm, 13 nm
  longer. The check now also accepts a landing that lies wholly inside one shape of its own pin in
  the new master, with no shape of another pin or obstruction new in the window (9f5b255). On the
  partition it accepts 1,178 of the 4,643 buffers that have a delay cell of their outline, and on the
  trial top's routed database (provisional views, below) 1,610 of 7,447 (the check of 1f878f1 took
  467, the one before it 4,399). It still refuses the two buffers above.
- with the via check of 9f5b255 (clean clone of 9f5b255 with a copy of the routed partition, 4
  threads, 5 min): the same round, and the delay-cell step swapped hold4579 to HB2xp67; hold +6.42 ps,
  setup +12.06 ps in the flow's timer, 9 markers standing, no net routed again. The views' LEF and
  all three Liberty files are equal byte for byte to those written before the swap, which is inside
  the partition; only the views' netlist differs.

Partition sign-off (``signoff run signoff/dim_probe.toml -j 3 --record`` in that clone, 25 min):
**SIGNOFF OPEN**, 24 passed; open routing (the 9 markers), lvs (the short net3050 to net3372 to
net4346 at the same corner), clocks (clock-pin slew 70.3 ps at TT on 8 of 1,652 pins) and electrical
(6 pins up to 328.6 ps at SS on one net). Slack passes in both modes at every corner: setup +12.1 ps
(SS), +138.6 ps (TT), +183.8 ps (FF); hold +21.4 ps (SS), +19.2 ps (TT), +2.3 ps (FF). Port skew 31.9
ps, IR 0.212%, power 28.6 mW, DRC passes on 39 windows, gate-level simulation 24 of 24, mutants and
coverage pass. Every figure that the command records equals the one recorded for e118939's
partition on the earlier machine; the two new figures are the bench's reset counts (156 and 156),
which the first run without ``--record`` failed on as figures missing from runs/signoff.csv.

Change-order partition (the same clone, ``make rev_xor-synth dim_probe-xor-eco dim_probe-xor-views
NUM_CORES=3``, 49 min): the change order on a copy of the partition's swap-round database, its router
passes, the base's swap round again and the final stage; 0 cells moved (limit 2%); setup +0.64 ps and
hold +6.37 ps in the flow's timer. Sign-off (``signoff run signoff/dim_probe_xor.toml -j 3``, 25 min):
25 passed, routing, lvs, clocks and electrical open as the base's, frozen 5 of 5, setup +0.6 ps and
hold +2.1 ps, port skew 31.3 ps, IR 0.218%, as a77f96b's; it failed only ``record`` on the bench's two
new reset counts, so it was run again with ``--record``.

Top of the mended RTL on those views (clean clone of f73db4f, pulled to 9f5b255 while the top
routed; ``make kirtle_bsf-final kirtle_bsf-gds NUM_CORES=10``). The views read by the top are the ones
written before the partition's delay cell, which are equal to those after it. The top's tree stage ran
with the vt_swap.tcl of f73db4f; it calls only block_input_pins from that file, which 9f5b255 did not
change, and the swap round ran with 9f5b255's via check. Stages and figures (flow's timer, setup at
SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - floorplan to placement
     - 7 min
     - 20,597 cells placed by the end of global route
   * - tree
     - 3 min
     - bulk hold padding: 1,444 endpoints under 15 ps, 1,418 padded with 2,861 buffers, 34 short of
       setup room; partition inputs: 20 endpoints under 35 ps, 20 padded with 20 buffers, none short
       of setup room
   * - tree on routed clock wires
     - 8 min
     - setup -5.24 ps, hold +2.76 ps
   * - global route and repair
     - 7 min
     - no overflow (6.26% of M1 to M7 used; 24.9% of M2), 518,072 um; setup +1.98 ps, hold +15.34 ps,
       73% utilization
   * - detailed route
     - 38 min, peak 14.0 GB
     - 5,475, 648, 307, 1, 1 and 0 markers in six passes; 481,589 um
   * - swap round
     - 2 min
     - extracted before it: setup -156.90 ps, hold +11.65 ps; slew at the load registers' data pins up
       to 320.2 ps (ld_data[12]) against the flow's 300 ps; 5 slew drivers and 93 cells on setup paths
       to SLVT (setup 0.00 ps, the latches borrowing), 59 cells on the hold paths of partition inputs under 25 ps to RVT, the delay-cell
       step found 1 endpoint below 5 ps and needed no swap; no net routed again
   * - final stage
     - 2 min
     - setup +8.04 ps, hold +2.70 ps; runs/kirtle_bsf_final.png

Sign-off of that top, in parts with their own output folders (``signoff run signoff/kirtle_bsf.toml
--only ...``; the partition's run and folder are those above, copied into the top's clone with the
partition's database and GDS, which are the same files):

- ``--only equiv,rtl,structure,crossings,size,sdc,constrained,exceptions,gatesim -j 3`` (27 min):
  size (2 of 2), structure (7 of 7), equiv (6 of 6), rtl (6 of 6), gatesim (24 of 24: the twelve bench
  runs, the core-reset sweep among them, on the synthesized and the final netlist), crossings (8 of 8),
  constrained (19 of 19), exceptions (3 of 3) and sdc (21 of 21) pass.
- ``--only slack,clocks,electrical,parasitics,corners,routing,macros,lvs,grid,placement,ir,power,levels
  -j 8`` (52 min): grid (7 of 7), placement (4 of 4), macros (7 of 7), lvs (7 of 7), parasitics,
  corners, power and ir pass; clocks pass 16 of 16 (port skew 32.4 ps against 44 ps, clock-pin slew
  36.3 ps); IR 2.28% with the partitions' power counted (limit 2.5%), power 238.5 mW of which 228.8 mW
  in the partitions' views. Routing passes every rule (0 markers) and failed only because the pending
  list still carried the earlier top's routing row, now removed. Open:

  - slack: setup passes in both modes at every corner (sign-off's setup figure is 0 ps, the latches
    borrowing; the first path of the function mode's reports reads +42.4 ps at SS, +256.2 ps at TT and
    +371.8 ps at FF);
    hold +7.3 ps at TT and +10.5 ps at FF, and -3.84 ps at SS on one endpoint, load_data[39] to
    ld_data[39]/D. The flow's final stage read that path at +2.70 ps with the same required time
    (641.3 ps) and an arrival 6.5 ps later, on the 18.4 fF wire from place10902 (BUFx3) to the
    register; the swap round before it, which times with scan_en free, read +11.65 ps as its worst hold,
    so it left the path's two LVT buffers alone, though both have RVT masters of the same footprint. A
    10 ps margin for the round's RVT swaps, tried on a copy of this top's route (3 threads, 2 min),
    swapped the same 59 cells, since the round never saw that path under 10 ps; it was not kept.
  - electrical: every slew, capacitance and fanout item passes (the two load-register slew pins of the
    earlier top are gone: the round took 5 drivers to SLVT), and port_buffers fails on scan_out[32],
    which the reg_clk chain's last flop (reg_rdata[11]) drives with no buffer. The RTL ties that
    output low until the chain is stitched, buffer_ports passes over a port that a tie drives, and on
    the trial top a long-wire repair buffer happened to sit on that net. The top's placement now adds
    a buffer in front of any scan output that a flop drives (669ca83); tried on this top's scan
    database, the place stage adds scan_out_32_buffer at the port and ends at setup +3.17 ps and hold
    +14.47 ps (3 threads, 3.4 min). It has not run to a routed top.
  - levels: the partition's own run is OPEN.

- ``--only drc -j 12`` (34 min; a first run at ``-j 3`` was stopped after 186 of its windows to give
  it more cores): every rule of the deck passes on the 416 windows drawn of 2,080 (the 19 rules that
  stock blocks break too are not judged); the run failed only because the pending list still carried
  the earlier top's M1.W.1 row, now removed with the revised top's copy of it. The delay-cell swaps
  that left those markers are gone: this top's round needed none.

- ``make flat-timing`` (scripts/flat_timing.py on those two sign-off folders, 7 min): setup passes in
  both modes at both corners; hold -4 ps at SS in the function mode (the same load-register input);
  every hold into a partition at least +4 ps at FF (the partition-input padding of the tree stage;
  -12 ps flat on the earlier top); 48 slew pins, all inside the partitions (the partition's 6 in each
  of the 8 instances, dim_probe:electrical).
- SLVT share (scripts/check_vt_share.py on the final databases): partition 1.0%, top 1.1%, revised
  partition 1.0%, each against 28%.

The revised top's GDS (eco/eco.mk's recipe for ``kirtle_bsf-xor-gds``, run by hand in the top's clone so
that make would not weigh the top's stage stamps, which 9f5b255 changed for the tree stage): the base
top's final database with the revised partition's GDS merged, 2 min. No sign-off has run on it.

Verdict and fail lines of these runs: runs/excerpts/top_mended_signoff.txt.

The project's own checks on those sign-off folders (clean clone of the top):

- ``scripts/check_ir_sum.py``: VDD 0.164% + 2.274% = 2.438%, VSS 0.212% + 2.276% = 2.489%, limit 3%:
  PASS.
- ``make scan-sim-kirtle_bsf`` on the top's and the partition's final netlists (2 threads, 4 min): 33
  chains traced, 571 shift cycles, PASS (chain 32: 36 flops).
- ``scripts/clock_report.py`` (3 min): the port registers as it counts them spread 122.2 ps (SS) and
  91.1 ps (FF) among the top's own, 95.9 and 65.9 ps flat, against 44 ps: MISS, as on the earlier tops
  (124.0 and 105.5 ps at SS), where sign-off's port-skew check passes (32.4 ps).
- ``make power-workload check-idle-power`` on the final netlists of the partition and the top (2
  threads, 17 min): the gate-level workload passes at 4.00 rows a cycle; standard-cell power 86.44 mW
  under load and 10.11 mW idle, 11.7% (limit 15%): PASS.
