Core-reset watch sampled by one flip-flop (29260bd)
===================================================

The register port's mend of c95cf1d watched ``core_rst_n`` on ``reg_clk`` through
``u_reg_port.u_core_watch``, whose output falls at once when the reset falls. That level fed the
``request``, ``reg_ack`` and 32 ``reg_rdata`` flip-flops on the same edge. A fall of ``core_rst_n``
within their setup window, or within the skew of their paths, could let them settle differently:
``reg_ack`` rising with the request to the core still high, so that the core performed an access
after its reset with whatever the host then drove, or read data taken by some bits and not others.

The fault and the check
-----------------------

A zero-delay simulation cannot show it, since every flip-flop sees the same value. The project's
check (scripts/check_reg_port_meta.py, ``make check-reg-port-meta``) synthesizes ``bsf_reg_port`` to
generic gates and simulates it in Icarus with a flip-flop model that settles at random when D moved
less than 25 ps before the clock edge, each flip-flop on its own draw. The register block and both
reset synchronizers are RTL. A ``DIM_ENABLE`` write and a ``ROW_BASE`` read each have ``core_rst_n``
fall 10 or 20 ps before the ``reg_clk`` edge that takes their acknowledge and rise ten core cycles
later, over 8 seeds. Each run must end in one of the two outcomes that the interface allows (taken
before the reset, or performed again after it), with no ``reg_ack`` while ``reg_req`` is low, no
write of the value the host left on the bus, and no read data that no register held.

.. list-table::
   :header-rows: 1

   * - Register port
     - Result
   * - dc17355 (watch sampled by 34 flip-flops), kept as the check's bad input
     - 19 of 32 runs miss: 3 of 16 writes (seed 1 at 10 ps: ``reg_ack`` at 245 ns with the request
       still high, a write of 0x55 at 258.141 ns after the reset, a second ``reg_ack`` at 285 ns with
       ``reg_req`` low, ``DIM_ENABLE`` reading 0x55) and 16 of 16 reads (torn data such as 0x00a1a504
       and 0x2500a424 during ``reg_ack``, non-zero ``reg_rdata`` with ``reg_ack`` low)
   * - 29260bd
     - 32 of 32 pass: 17 taken before the reset, 15 performed again after it (``reg_ack`` 60 ns
       after the edge, about 51 ns after ``core_rst_n`` rises); 400 runs (``--seeds 100``) all pass

The mend
--------

Only ``reg_ack`` samples the watch. The request to the core falls on every edge that offers an
acknowledge (``pending && ack_seen && !reg_ack``), whether ``reg_ack`` takes it or not. An access
that ``reg_ack`` did not take stays pending, and its request rises again once the core's
acknowledge has cleared, so the core performs it once it is out of reset. Read data are captured on
every offered edge without the watch, the last capture being the edge that raises ``reg_ack``, and
are shown only while ``reg_ack`` is high. The request level stays a register, so the crossing into
the core keeps its plain synchronizer. At the ports nothing changes in a zero-delay run: the top's
bench passes 16 of 16, with the same figures (4.00 rows a cycle, 156 of 322 writes and reads
completed after a reset).

The top's mutants pass (2 of 2 items, 450 s, ``signoff run signoff/kirtle_bsf.toml --only
lock,design,bench,mutants,coverage -j 6``). One new survivor is noted: ``offered`` stuck at 1 as
the capture enable of ``rdata_held``. With it the data are captured on every ``reg_clk`` edge, and
since ``port_rdata`` changes only at an access, which needs the request that falls when an
acknowledge is offered, the data are stable whenever ``reg_ack`` is high, so the ports see the
same values. The enable is what the crossings check needs to qualify the capture; no test at the
ports can tell the two apart.

Limits of the check's model: a flip-flop resolves at once to a clean level (no late resolution or
long clock-to-output), hold is not modelled, the watch's cells have zero delay so their recovery
and removal are not exercised, gates are zero delay, and only 10 and 20 ps before the edge are
tried. Reset falls at other times are the bench's ``core_reset`` run.

Layout of the top
-----------------

The top was laid out again once, for this change and for what the core-reset mends still needed:
the buffer at ``scan_out[32]`` (669ca83) and the swap round's view of hold at the load inputs.
Clean clone of main, the routed partition of 9f5b255's flow copied in (its views unchanged), 10
threads, ``make kirtle_bsf-final kirtle_bsf-gds``.

The first attempt (29260bd, with the SDC's capture name mended at 0a11daa) was stopped in detailed
route after reading global route: synthesis had put an ICG on ``reg_clk`` for the read-data
capture registers, which no longer drive ports, and the tree builder split the small ``reg_clk``
tree into a gate tree and a register tree with roots 155 and 183 um from the port (461 ps of slew on
the ``reg_clk`` pin at SS). The scan enables read up to 607 ps as well, since global route repaired
slew with ``scan_en`` under case analysis, which repair leaves alone, after the tree stage had moved
and copied their loads. 868ea3e keeps the ``reg_clk`` registers ungated (39 registers, as the port
registers are) and frees the test controls for the first slew repair at global route.

The run of 868ea3e (72 minutes from synthesis to GDS):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (flow's timer; setup at SS, hold at FF)
   * - synthesis
     - 12,858 cells; no ICG on ``reg_clk`` (21 ICGs on the first attempt, 20 now)
   * - placement
     - ``scan_out_32_buffer`` added in front of ``scan_out[32]``; setup +9.53 ps, hold +14.89 ps
   * - tree
     - bulk hold padding 1,387 of 1,417 endpoints under 15 ps (2,847 buffers); 19 partition inputs
       under 35 ps padded with 20 buffers; one ``reg_clk`` tree of 43 sinks
   * - global route
     - no overflow (6.3% of the resources), 521,112 um; 253 slew nets buffered in the first repair
       (218 on the first attempt); setup +0.83 ps, hold +15.02 ps, no slew violator
   * - detailed route
     - 5,396, 594, 330, 16 and 0 markers in five passes, 38 min 29 s, peak 14.7 GB
   * - swap round
     - read on the extracted route with the SDC read again: setup -160.5 ps, hold +1.69 ps; 3 slew
       drivers and 90 setup cells to SLVT, 124 of 126 cells on hold paths below 10 ps to RVT
       (hold +6.08 ps), no delay cell (2 refused by the via check); nothing rerouted
   * - final stage
     - setup +6.51 ps, hold +6.08 ps

Before the SDC was read again there, the round read +11.65 ps as its worst hold on the earlier top,
where the final stage read +2.70 ps and sign-off -3.84 ps on ``load_data[39]``. The partition's ECO
round, rerun with the scripts of 29260bd (whose new settings are off for it), wrote a ``9_eco.odb``
byte-identical to 9f5b255's.

Sign-off
--------

The first full run of the base top (868ea3e, ``-j 12 --record``, 74 min) passed every item of
slack and electrical, and failed both checks only on their pending rows, which no longer had
anything to cover (``nothing fails under the pending row``). The rows went at b7ef930, and every
level was signed off again from there, in a clone sharing the build. The partitions were run again
too: their bench runs the top's RTL, and the top's level check had read their earlier runs as
changed since ``rtl/bsf_reg_port.sv``.

.. list-table::
   :header-rows: 1

   * - Run (b7ef930, ``--record``)
     - Verdict
     - Figures
   * - ``dim_probe``, ``-j 3``, 30 min
     - SIGNOFF OPEN, 24 passed; open routing, lvs, clocks, electrical
     - as 9f5b255's: setup +12.1 ps, hold +2.3 ps, IR 0.212%
   * - ``dim_probe_xor``, ``-j 3``, 33 min
     - SIGNOFF OPEN, 25 passed; open as the base
     - setup +0.6 ps, hold +2.1 ps, 0 cells moved
   * - ``kirtle_bsf``, ``-j 5``, 97 min
     - SIGNOFF OPEN, 28 passed; open levels
     - setup 0 ps at SS (into a lockup latch, which borrows), hold +13.5 ps (SS), +17.5 ps (TT),
       +6.08 ps (FF); worst slew 318.4 ps (ld_data[7]/D, SS); port skew 31.8 ps; clock-pin slew
       35.6 ps (TT); IR 2.27% / 2.28%; DRC 258 rules on 416 windows; LVS 7 of 7; 0 router markers;
       238.6 mW
   * - ``kirtle_bsf_xor``, ``-j 5``, 98 min
     - SIGNOFF OPEN, 29 passed; open levels
     - frozen 5 of 5; slack as the base's; IR 2.28% / 2.28%; 238.9 mW

Before and after, on the top of the same partition:

.. list-table::
   :header-rows: 1

   * - Item
     - Top of c95cf1d (runs/kirtle_bsf_core_reset.rst)
     - Top of 868ea3e
   * - hold at SS
     - -3.84 ps (load_data[39] to ld_data[39])
     - +13.5 ps
   * - hold at FF
     - +10.5 ps
     - +6.08 ps
   * - port_buffers
     - fails at ``scan_out[32]``
     - passes
   * - flat hold
     - -4 ps at SS
     - +13 ps at SS, +6 ps at FF

Project checks
--------------

On both revisions: scan shift (33 chains, 571 shift cycles), the workload (4.00 rows a cycle), idle
power (11.8% of load: 86.74 and 10.21 mW on the base, 87.19 and 10.24 mW on the revision), SLVT
share (1.0% partition, 1.7% top, 1.0% revised partition), the IR sum (base 2.438% VDD and 2.489%
VSS, revision 2.442% and 2.497%, limit 3%) and the four-state reset check pass. The clock report
misses as on the earlier tops (123.5 ps at SS among the top's own port registers as it counts
them). Flat timing passes setup and hold on the base. On the revision it misses setup by 0.2 ps at
SS in the function mode on ``u_dim2/u_crossbar.read_bit[18]`` to ``scan_out[9]``, a scan-out path
that carries data only in shift, where it passes by 4.6 ns. The base reads that path at +5 ps, and
sign-off of the revised top at +7.3 ps. Both revisions read the partition's 6 slew pins in each of
the eight instances.

Verdict and fail lines of every run: runs/excerpts/top_reset_watch_signoff.txt. The layout
picture is runs/kirtle_bsf_final.png.
