Register access performed once across a short core reset (f18c073)
===================================================================

With the port of 29260bd, the request to the core fell on every ``reg_clk`` edge that offered an
acknowledge, and rose again for an access that ``reg_ack`` had not taken as soon as the
synchronized acknowledge read low. After a short core reset that low reading can be only the gap
between two acknowledges: the one from before the reset, and the one of the access that the core
has already performed again after the reset on the request level still in its synchronizer. The
core leaves reset about five core cycles after ``core_rst_n`` rises, and the watch releases on the
second ``reg_clk`` edge after it, so the core can perform the access before the port decides not
to take the old acknowledge. Raising the request again then has the core perform it a second time
after the reset. For a ``ROW_BASE`` write, the groups accepted between the two performances get
their row IDs again.

The tests
---------

The top's bench (``+test=core_reset``) has a new part, ``reset_across_base_writes``. It first
measures the ``reg_clk`` edge that takes the acknowledge of an undisturbed ``ROW_BASE`` write (39
ns after ``reg_req`` rises). Then, for falls of ``core_rst_n`` from 25 to 5 ns before that edge in
0.5 ns steps, each with a reset of the shortest allowed length (three core cycles, 2.67 ns) and
of ten cycles, it writes ``ROW_BASE`` with a new random value, offers a group in every core cycle
from the release, and takes every beat. ``DIM_ENABLE`` is 0 after the reset, so every row survives
and each beat shows the four row IDs of its group. No row ID may come out twice, and the written
value must come out unless ``reg_ack`` rose before the fall.

- On the port of 29260bd (the RTL before f18c073, run with the new bench in Verilator): the sweep
  reports row IDs handed out twice (9b8c8864 to 9b8c8877) and the bench stops at its limit of 20
  errors.
- On f18c073: all 82 points complete the write after the reset, no row ID repeats, and the
  bench passes 16 of 16 runs.

The project's check with metastable flip-flops (scripts/check_reg_port_meta.py, ``make
check-reg-port-meta``) now moves the fall of ``core_rst_n`` over the whole access: every 1 ns from
the rise of ``reg_req`` to the edge E that raises ``reg_ack`` in a run without a reset, and 10 and
20 ps before E, with the reset low for 2.67 ns or for ten core cycles, over 8 seeds (each with its
own core clock phase) for a ``DIM_ENABLE`` write and a ``ROW_BASE`` read: 1,216 runs in about 13 s
with 8 jobs. A run now misses if the access is performed more than once after ``core_rst_n``
rises, or at all after the rise once ``reg_ack`` had taken it before the fall, and if the request
to the core is still high one edge after ``reg_ack`` rises.

.. list-table::
   :header-rows: 1

   * - Register port
     - Result
   * - dc17355 (watch sampled by 34 flip-flops), bad input
     - 38 of 1,216 runs miss (among them: a write of 0x55 after the reset, an access performed again
       after an acknowledge taken before the fall, ``reg_ack`` with ``reg_req`` low, non-zero
       ``reg_rdata`` with ``reg_ack`` low)
   * - 29260bd, second bad input
     - 276 of 1,216 runs miss: the write or the read performed twice after the reset's rise (138 of
       each), for falls 5 to 17 ns before E with the 2.67 ns reset (49 runs of each form) and 11 to
       22 ns before E with the ten-cycle reset (89)
   * - f18c073
     - 1,216 of 1,216 pass: 38 taken before the fall, 1,178 performed once after the reset

Both bad inputs tie the new ``taken`` output low, which leaves the core's register block as it was
before it had that input.

The mend
--------

- The request to the core stays high until ``reg_ack`` has taken an acknowledge, and falls on the
  edge after. An acknowledge that ``reg_ack`` does not take leaves it high, so the core performs
  the access once after its reset on that same level, and ``reg_ack`` takes the acknowledge of that
  performance. ``reg_ack`` is still the only flip-flop that samples the core-reset watch; the
  request follows ``reg_ack``, not the watch.
- Since the request now falls an edge after ``reg_ack`` rises, the host may already have changed
  the bus when a core that has just left reset still sees the request high. ``reg_ack`` therefore
  also enters the core, as ``taken``, through a two-stage synchronizer of its own
  (``u_registers.u_taken_sync``), and no access starts while it is seen high. The core's
  acknowledge is set by an access and cleared when the request is seen low.
- Read data are captured on every offered edge, the last capture being the edge that raises
  ``reg_ack``, and are shown only while ``reg_ack`` is high, as before.
- The top's SDC bounds the new crossing as it bounds the request's (one core period, no hold check
  across the clocks; 814bf32), and both top configurations list it as a synchroniser.

Each handshake takes one ``reg_clk`` cycle longer to close, so the bench's figures that follow
register accesses moved (bench cycles 3,318 to 3,374, the load window 20 ns later); throughput
(4.00 rows a cycle), latency and the reset sweeps are unchanged.

The top's mutants pass (2 of 2 items, 447 s, ``signoff run signoff/kirtle_bsf.toml --only
lock,design,bench,mutants -j 6``) with the same four survivors as before, among them ``offered``
stuck at 1 as the capture enable of ``rdata_held``: ``port_rdata`` changes only at an access, and
no access starts while the synchronized ``reg_ack`` is high, so the data are stable whenever
``reg_ack`` is high and the ports see the same values.

Limits of the check's model, as before: a flip-flop resolves at once to a clean level, hold, late
resolution and gate delays are not modelled, and the watch's cells have zero delay.

Layout of the top
-----------------

The top was laid out again from synthesis for the new RTL, in a clean clone of main with the routed
partition of 9f5b255's flow in its build (views unchanged), 10 threads, ``make kirtle_bsf-final
kirtle_bsf-gds``. The first start, on f18c073, was stopped in placement: the SDC did not yet bound
the new crossing, so the flow would have timed ``reg_ack`` into ``u_taken_sync`` as a path within
one clock. 814bf32 gives it the request's bound.

.. list-table::
   :header-rows: 1

   * - Stage (814bf32)
     - Result (flow's timer; setup at SS, hold at FF)
   * - synthesis
     - 12,983 cells; scan stitch keeps 3 synchronizers with their second stage (request,
       acknowledge and the new ``taken``)
   * - tree
     - bulk hold padding 1,344 of 1,374 endpoints under 15 ps (3,066 buffers); 17 partition inputs
       under 35 ps padded with 19 buffers
   * - global route
     - no overflow (6.29% of the resources), 519,818 um; 236 slew violations and 26 setup endpoints
       repaired; setup +0.28 ps, hold +15.03 ps
   * - detailed route
     - 5,290, 537, 196, 4 and 0 markers in five passes, 38 min 49 s, peak 13.8 GB
   * - swap round, one hold pass
     - read on the extracted route: setup -117.26 ps, hold -9.63 ps; 1 slew driver and 100 setup
       cells to SLVT, 192 of 196 cells on hold paths below 10 ps to RVT, 1 delay cell; final stage
       setup 0 ps (latches borrowing), hold -5.09 ps at FF on ``port_rdata[3]``, from
       ``dim_enable[3]`` through the read multiplexer (``OA222x2``, LVT, and ``AOI21x1``), with the
       capture clock 67 ps later than the launch
   * - swap round, up to four hold passes (a011c9f)
     - hold -5.09, -1.04, +3.29 and +3.64 ps after passes of 192, 39, 10 and 3 swaps to RVT; 2 delay
       cells (6 refused by the via check), hold +4.49 ps; nothing rerouted
   * - final stage (a011c9f)
     - setup +7.33 ps, hold +4.49 ps

The first sign-off of the one-pass top was stopped once the flow's -5.09 ps had been read, and the
swap round was run again on the same route with the passes of a011c9f; every stage before it kept
its database.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run (``--record``)
     - Verdict
     - Figures
   * - ``dim_probe``, f18c073, ``-j 3``, 27 min
     - SIGNOFF OPEN, 24 passed; open routing, lvs, clocks, electrical
     - as 9f5b255's: setup +12.1 ps, hold +2.3 ps; bench 15 of 15 with the new sweep (82 writes
       completed after the reset), gatesim 24 of 24, mutants 2 of 2, 28.44 mW
   * - ``dim_probe_xor``, f18c073, ``-j 3``, 31 min
     - SIGNOFF OPEN, 25 passed; open as the base
     - setup +0.6 ps, hold +2.1 ps, frozen 5 of 5
   * - ``kirtle_bsf``, a011c9f, ``-j 6``, 95 min
     - SIGNOFF OPEN, 28 passed; open levels
     - setup 0 ps at SS (into a lockup latch, which borrows), +27.9 ps at FF; hold +9.8 ps (SS),
       +5.6 ps (TT), +5.1 ps (FF, ``port_rdata[5]`` from ``u_registers.groups_in[3]``); slew and
       capacitance pass; port skew 33.5 ps; clock-pin slew 39.3 ps; IR 2.26%; DRC on 416 of 2,080
       windows; LVS 7 of 7; 0 router markers; crossings 9 of 9; 237.2 mW; 12,975 cells from
       synthesis, 21,028 placed
   * - ``kirtle_bsf_xor``, a011c9f, ``-j 6``, 85 min
     - SIGNOFF OPEN, 29 passed; open levels
     - frozen 5 of 5; slack as the base's; IR 2.27%; 237.5 mW

The sign-off's hold at FF (+5.1 ps) is 0.6 ps above the final stage's (+4.49 ps), on the same
family of paths into ``port_rdata``.

Project checks
--------------

On both revisions (``make`` targets in the clone of a011c9f, on the four sign-off folders):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Revision
   * - scan shift (``scan-sim-*``)
     - 33 chains, 572 shift cycles, pass; partition 4 chains, 477 cycles
     - the same
   * - flat timing
     - setup and hold pass in both modes at both corners: setup 0 ps at SS (lockup latches
       borrowing), hold +10 ps at SS and +5 ps at FF (into a partition: u_dim2 req_keys_pin[58]);
       48 slew pins, the partition's 6 in each instance
     - the same; ``u_dim2`` ``u_crossbar.read_bit[18]`` to ``scan_out[9]``, which missed setup by 0.2
       ps on the earlier revised top, reads +27 ps at SS
   * - clock report
     - misses: 122.3 ps (SS) and 89.2 ps (FF) among the top's own port registers, 98.1 and 69.2 ps
       flat
     - 122.3/89.1 and 98.6/69.4 ps
   * - workload
     - 4.00 rows a cycle
     - 4.00 rows a cycle
   * - idle power
     - 11.8% (load 86.61 mW, idle 10.23 mW)
     - 11.8% (87.07 and 10.26 mW)
   * - IR sum
     - VDD 0.164% + 2.262% = 2.426%, VSS 0.212% + 2.264% = 2.476%, limit 3%
     - VDD 2.429%, VSS 2.484%
   * - SLVT share
     - partition 1.0%, top 1.2%
     - revised partition 1.0%, top 1.2%
   * - four-state reset
     - pass
     - pass

Verdict and open lines of every sign-off run: runs/excerpts/top_reg_port_once_signoff.txt. The
layout picture is runs/kirtle_bsf_final.png.
