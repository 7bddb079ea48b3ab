Design review
=============

The reviews read the plan and worked concrete cases through it by hand, and nothing was run for them.

Rows R1 to R10 come from the review made before design work by readers who had no part in the plan, rows S1 to S3 from a second reading of it, row F1 from the first global route of the partition, which changed the floorplan, and rows F2 to F4 from a review of that change by a reader who had no part in it, who read the floorplan database of the study run. Every fix is in the design specification (doc/plan.rst) and the interface specification (doc/interface.rst). The status of a row becomes "shown" when every named test or run has passed, and names the commit of that run. A row stays "open" while any of its runs has not passed or has not been made.

Testbench runs are named by their ``+test`` argument. The Murphi models are the link and pipeline models of the protocol document (doc/protocol.rst). Sign-off checks are named as in ``signoff help checks``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - ``req_ready`` reserved pool and completion slots for a single group, while up to three more groups were already on the link when it fell. With all keys of a dimension in bank 0 the pool grows by three a cycle. At 12 entries the group in the request register takes the last slots, the next group's losers find none and are dropped, and the head group never retires. The completion buffer fails the same way with ``out_ready`` low.
     - high
     - A request FIFO of four groups at the partition pins. The head group enters the pick only in a cycle that starts with four free pool slots and a free completion slot, and ``req_ready`` protects only the FIFO.
     - ``hotbank``, ``backpressure``, Murphi pipeline model
     - shown on RTL, 54499dc (testbench); Murphi pipeline model passes
   * - R2
     - ``res_ready`` registered at the partition pin arrives a cycle late. When the alignment FIFO fills, the partition retires group g+1 over group g, or sends a beat twice when ready returns. The top then ANDs bits of different groups, and the last group waits forever.
     - high
     - Both links are push-with-stop. The sender sends only on a sampled ready, the receiver takes every beat, and ready falls with a margin of three beats, the round trip.
     - ``backpressure`` (``out_ready`` low for long stretches, then random), ``random``, Murphi link model
     - shown on RTL, 54499dc (testbench); Murphi link model passes
   * - R3
     - At idle ``key_ready`` and ``load_ready`` are both high, so a group and a load are taken in one cycle and meet on a single-port bank. Under continuous key traffic nothing is ever out of flight, so a load waits forever.
     - high
     - One registered arbiter drives both readies and never raises both. A seen ``load_valid`` lowers ``key_ready``, the groups drain, the load is taken, and ``key_ready`` returns after the write.
     - ``loadkey`` (both valids raised together at idle and in traffic, then lookups of the loaded word), Murphi pipeline model
     - shown on RTL, 54499dc (testbench); Murphi pipeline model passes
   * - R4
     - After a core reset the partition's busy state clears and its root gate closes while the internal reset is still asserted. The first load opens the gate for one edge, the reset swallows it, and the word is lost. A partition that starts with busy low is never reset.
     - high
     - The root gate's enable includes the reset and a few cycles after its release, and comes only from registered state.
     - ``core_reset`` (reset in mid-traffic, then a load and a group in the first cycle after it), sign-off gatesim from random starts
     - shown, 9bd126b: ``core_reset`` passes on RTL and sign-off gatesim passes 24 of 24 at both levels, on the synthesized and the final netlists
   * - R5
     - The wake-up term ran from the ``req_valid`` pin to the root gate, ahead of the pin registers that the 40% inside budget counts to. About 218 ps remain at SS for the gate and a tree of 260 to 300 ps, so setup fails by 30 to 100 ps in all eight partitions.
     - high
     - The pin registers sit on an ungated branch of the tree, and the root gate is enabled from their registered valid one cycle ahead of the pick.
     - sign-off timing (gating check at SS on the routed partition), flat-timing script, idle-power script
     - open: the partition's sign-off after its swap round with hold swaps (e118939, on by default, on the clean-checkout route of 0053caf) passes slack in both modes at every corner, the gating checks at the root gate included (setup +12.1 ps at SS, the worst endpoint a bank gate's enable; hold +2.3 ps at FF); idle power is 11.6% of load (b604fcb and 1b40c66); flat timing on the top rebuilt on the views with input limits (swap round keeping port-net swaps, flow of f31c9bd) with that partition passes setup and misses hold by -12 ps at FF (a partition's key input, where the top alone reads -0.46 ps; the views carry no derates and an ideal clock edge), not on the wake-up path; on the top built on the old views, -4 ps
   * - R6
     - The SRAM Liberty charges 1.345 pJ on each clock edge, so an ungated macro draws 3.0 mW rather than the 1.0 mW planned, and sign-off adds the specified 1.0 mW on top. The 16 macros of a partition alone would then draw 16 x 4.0 = 64 mW, over 5 W/mm^2 across the bank rows, and the drop would pass the 3% limit.
     - high
     - A clock gate per SRAM, enabled by the bank's access. The IR limit is split 0.5% partition and 2.5% top, bumps are modelled on a 40 um pitch per rail, and the top grid is sized for the bank rows.
     - sign-off power and ir at both levels on the ``workload`` activity, IR-sum script
     - shown: sign-off power and IR pass at both levels on the ``workload`` activity (partition 0.212%, top 2.28% with the partitions' power counted, d19aa08), the IR-sum script passes (2.47% VDD, 2.41% VSS against 3%, d19aa08), and idle power is 11.6% of load (b604fcb and 1b40c66)
   * - R7
     - The latency table left out the top's request register per dimension, so the base was 9 cycles and the allowed extra stages reached 12, past the limit of 11.
     - medium
     - The spine request register is removed, and groups go from the input skid straight to the partition's request FIFO. The base is 8 cycles, with at most three named extra stages.
     - ``latency`` (every group checked against 11, figure reported)
     - shown on RTL, 54499dc: 8 cycles
   * - R8
     - A register write was said to change only groups accepted after ``reg_ack``, but the acknowledge reaches the port 11 to 22 core cycles after the core applies the write, so any group in that window breaks the rule.
     - medium
     - The write takes effect on one core edge between the rise of ``reg_req`` and the rise of ``reg_ack``. A group in that window sees the old or the new value of a register, never a mix.
     - ``reg_write`` and ``enables`` (writes of ``DIM_ENABLE`` and ``ROW_BASE`` in mid-traffic)
     - shown on RTL, 54499dc
   * - R9
     - ``stat_replay`` was one pulse a cycle, but up to four requests can enter the pool in one cycle, so the ``REPLAYS`` counters undercount.
     - medium
     - ``stat_replay[2:0]`` carries the count, 0 to 4, and the top adds it.
     - ``hotbank`` (counters checked against the testbench's own count), ``registers``
     - shown on RTL, 54499dc
   * - R10
     - Synthesis would put leaf gates on the wide port registers (544-bit key input, 133-bit output) but not on the one-bit handshake registers. An ASAP7 gate adds 45 to 75 ps, past the 44 ps that sign-off allows between port registers and the mean arrival.
     - medium
     - Port registers are never behind a leaf gate, and their enables go through the data input.
     - sign-off clocks at both levels, port-skew script
     - open: sign-off port skew passes at both levels (partition e118939; top on the swap round's database of 9022b62's clean clones, clocks 16 of 16), but the clock-report script reads 124.0 ps (SS) and 92.6 ps (FF) among the top's own port registers on the top rebuilt on the views with input limits, 105.5 and 74.0 ps flat (runs/excerpts/top_rebuilt_input_limits.txt; 141.0 and 102.8 ps on the top before)
   * - S1
     - A reset synchronizer asserts asynchronously, so its output reaches synchronous-reset registers at any point in the cycle. An output register can then capture a half-cleared beat with ``out_valid`` high.
     - high
     - Two more flip-flops follow each synchronizer, so assertion as well as release reaches the logic on a clock edge.
     - ``core_reset``, ``reg_reset``, sign-off crossings
     - shown, 9bd126b: ``core_reset`` and ``reg_reset`` pass on RTL, sign-off crossings pass at both levels
   * - S2
     - A loader that adopts a changed bitmap layout for the change order gets wrong results, because the hardware already applies the XOR to the key.
     - high
     - The interface specifies that load data stays in key order in both revisions and that the loader must not change.
     - the change order's testbench runs with ``+revision=xor``, which load in key order, and ``remap`` among them, which looks up every bit of a load burst across ``load_addr[6:3]``
     - shown on RTL, 0091ee6: every run of the change order's bench, ``remap`` among them, passes on the patched RTL at both levels, and ``remap`` fails when the bench is told the wrong revision
   * - S3
     - Words accepted just before a core reset can still be in the load pipeline when the reset reaches it, and are then lost.
     - medium
     - None in the logic. The interface states that words accepted in the 8 core cycles before the reset may be lost and that every earlier word is kept.
     - ``load_reset``
     - shown on RTL, 54499dc
   * - F1
     - The plan stood both bank rows across the north 84 um with the band under them. The banks block M1 to M4 and M5 runs north and south, so every net between two channels had to pass through the 30 um band, which also held the pool, the crossbar fan-out and every port register. The first global route of the partition overflowed by 25,527, and by 8,351 after the cross-channel nets were buffered at the channel mouths.
     - high
     - One row of banks on the north edge and one on the south edge, with the band between them, at the same core size and 48% utilization. A gap between the rows and per-bank placement were tried and did not help.
     - partition global route (runs/dim_probe_floorplan.rst), floorplan check
     - open: the split floorplan routes globally without overflow, and with placement held to 30% over the inner bank pairs the detailed route ended at 9 markers after a 40-pass cap (d19aa08), against 227 after 14 passes before the hold; a rebuild of bca9569 from a clean checkout ended with the same 9 markers at the foot of bank 10 after 40 passes in 4 h 35 min, its late passes spent on a few tiles with one or two threads busy (runs/dim_probe_closure.rst); it has not yet ended at 0 on its own
   * - F2
     - After the change, 74 of the 168 pins stood over lower banks. The router took their wires sideways through the 1 um strip between the die edge and the lower row, outside the core, where no buffer can stand, and ``core_clk`` put the root gate inside a bank, 43 um below its loads.
     - high
     - The pins stand only over the four channels, grouped by bus, with ``core_clk`` at the middle of the second channel, where the root gate now stands beside the port registers.
     - partition global route and clock tree on the new floorplan, sign-off clocks
     - shown, 9bd126b: global route has no overflow, the root gate stands beside the port registers, and sign-off port skew passes at 40.1 ps (SS); the clock-pin slew miss on the port-register leaves is a separate item in signoff/pending
   * - F3
     - The port registers now sit in all four lower channels rather than one cluster in the band, and the port branch of the tree is only trimmed on one chain, so the 44 ps rule for port registers is unproven on the new floorplan.
     - medium
     - Trim the port branch per channel and check the spread's minimum and maximum as well as its mean.
     - clock tree run of the new floorplan, clock report script, sign-off clocks
     - shown, 9bd126b: sign-off port skew 40.1 ps at SS, 26.3 ps at TT and 23.5 ps at FF against 44.45 ps, 0 of 157 port registers over
   * - F4
     - The change order's spare cells are placed at the centroid of each register group, against a bank's pin-edge halo, while the key bits of lanes 2 and 3 are registered in another channel, about 40 um away, which would use up the 60 ps ECO margin. Each group also holds 12 XOR2 and 12 AO22, while the change needs 16 XOR2 in the request path and 64 MUX2 in the load path.
     - medium
     - One spare group per lower channel, found from that lane's key-bit registers, sized to the change's cell counts. Cells may also be added in the ECO, so a shortfall costs placement moves rather than function.
     - the change order's ECO run
     - shown on the change order's ECO run on the clean-checkout partition route (0053caf; runs/dim_probe_change_order.rst): 225 cells added, 28 of them spares (16 AO22 of the load path in one group), 0 of 25,388 cells moved, equivalence with the revised RTL passes, and setup at SS went from -21.8 to -23.6 ps, well inside the planned 60 ps; the request path's XOR went to 77 new cells beside the bank-bit registers, not to the spares
