Top clock tree, routing and sign-off
====================================

Full pass to GDS (40b3534 to 9bd126b)
-------------------------------------

This run took the top from synthesis to the routed database in its own build folder, against partition views written from the rebuilt partition's clock-tree database (``make dim_probe-views DIM_PROBE_VIEWS_DB=6_cts.odb``, copied to ``build/dim_probe/views_cts``; ``make kirtle_bsf-route KIRTLE_BSF_BUILD=build/kirtle_bsf_cts DIM_PROBE_VIEWS=.../views_cts``). The routed partition came too late for the top's three hours, so its final views were not the ones this layout was built and balanced against; the sign-off run reads the final views. Outline and pins are the same in both.

Flow timer, slow corner for setup and fast for hold:

==============================  ==========  ==========  ==========  ========
Stage                           WNS (ps)    TNS (ps)    hold (ps)   overflow
==============================  ==========  ==========  ==========  ========
placed (ideal clock)            0.0         0           +14.7
clock tree, repaired            -181.9      -8,661      +11.8
global route, before repair     -198.8      -28,148     -8.9        0
global route, repaired          -138.3      -7,231      +5.5        0
==============================  ==========  ==========  ==========  ========

Clock tree: the top's registers lie -12.7 to +49.7 ps about their mean at SS (682.0 ps) and -16.4 to +36.9 ps at FF; the port registers -10.8 to +16.8 ps and -16.4 to +18.3 ps. The partitions' registers, from their pins (320 to 340 ps) and the views' own insertion delay, come at 673.3 ps, so no trunk delay buffer was needed. Hold repair after the tree fixed 2,051 endpoints; the stage took 69 minutes.

Global route runs the clock nets on M4 to M7 now. The stage's first run repaired setup with buffer removal allowed: it took out 131 buffers on long port wires, a key input's wire then ran about 300 um unbuffered (657 ps of slew) and the worst slack fell from -162 to -306 ps. Without buffer removal, and with a second repair_design after setup repair, the stage ends at -138.3 ps. The global route has no overflow (421,954 um; M2 17.9%, M3 6.6%, M4 11.5%, M5 3.6%, M6 1.6%, M7 0.2%).

What the remaining paths show:

* Port paths lose about 10% of the clock latency to the on-chip-variation derates. An input's reference is the mean arrival taken late (774.7 ps at SS after global route, for ``key_data[534]``), and the capturing register's clock is taken early (661.5 ps), with no reconvergence credit between the two, so about 110 ps of the 889 ps goes before the first gate. The latency itself, about 680 ps, is set by the partitions: their pins are reached at 330 ps and their registers 340 ps later.
* The lockup latch before each partition's scan input is opened by the falling edge of the top's clock (about 700 ps late), while the partition's scan-input check counts from its clock pin (about 340 ps): ``scan_lockup_3`` to ``u_dim0/scan_in[3]`` misses by 138 ps in the functional mode, whose check on SI has no condition on SE.
* Each chain through a partition starts with a wire from its scan-in port at the south edge to the first of its top flops beside the partition, up to 750 um for chains 2 and 3 (stitch order in flow/common/scan_stitch.tcl).

Detailed route ended clean: 4,674 markers after the first pass, 593 after the second, 312 after the third, 10 and then none (64 passes allowed). The final stage's extracted timing read -57.0 ps setup (TNS -198 ps) and -29.6 ps hold. The merged GDS takes the routed partition's GDS (``make kirtle_bsf-gds``).

.. image:: kirtle_bsf_final.png

An ECO round on the routed top (flow/kirtle_bsf/eco.tcl) repaired setup to 0 and hold to -0.7 ps on the extracted wires (6 clones, 13 resizes, 219 hold buffers, 440 nets to reroute). Its router first stopped on a broken port net (checkConnectivity on ``key_data[113]``); with the port nets kept, its first pass reported 496,720 markers at 90%, so it was stopped and the final stage takes the detailed route (FINAL_FROM in config.mk).

Sign-off run
~~~~~~~~~~~~

``signoff run signoff/kirtle_bsf.toml -j 7 --record``, with ``build/kirtle_bsf`` linked to this build folder, on 9bd126b's configuration plus the pending list of this commit's predecessor, ended in SIGNOFF FAIL with 18 checks passed in 39 minutes, among them lock, size, structure, design, parasitics, corners, crossings, placement, grid, rtl, coverage, constrained, exceptions, sdc, bench (16 of 16), gatesim (24 of 24) and mutants. equiv, routing, power and ir failed only on stale pending rows.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -57.0 ps at SS (u_core_reset.retime[1] to the storage gate copy's enable, 8 of 7,368 endpoints, -243 ps in all); hold -22.4 ps at FF (24 endpoints, -239 ps in all), -20.2 ps at SS, -21.0 ps at TT
   * - electrical
     - 7 pins over 320 ps of slew at SS (worst 366 ps); 157 ports meet logic with no buffer between
   * - clocks
     - clock-pin slew 67.7 ps at TT on 3 reg_clk pins (limit 60); port skew 37.7 ps (limit 44.45); latency 627 ps at SS
   * - macros
     - the partition LEF of the clock-tree database, which this layout was made with, differs from the routed partition's in 11 obstructions
   * - lvs
     - 2 shorts, one of them into u_dim3, where the top's wires cross obstructions of the routed partition that the earlier LEF lacked
   * - drc
     - 45 markers in three rules in the sampled windows (416 of 2,080), most inside the partitions at their router's markers
   * - ir
     - pass: 0.458% on VDD, 0.628% on VSS, from the 384 bump points per rail
   * - levels
     - open: the partition's own run fails

Figures: die 640.71 x 319.95 um, core 631.21 x 310.23 um, 19,623 placed cells at the top (11,808 logic cells) around eight partitions of 24,756, so 217,671 in all, 72.9% utilization, 383,346 um of wire, 9.23 mW in the top's own cells on the workload, SLVT 7.5% of the top's cells (scripts/check_vt_share.py on build/kirtle_bsf_cts/final.v).

Own checks on the routed levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run on the sign-off runs' netlists and parasitics of both levels, after the two sign-off runs above:

============================  ======  =================================================================
Check                         Result  Figures
============================  ======  =================================================================
make scan-sim-dim_probe       pass    4 chains of 413 flops, 477 shift cycles, 37 s
make scan-sim-kirtle_bsf      pass    33 chains (32 of 506 or 507 flops with one lockup latch, one of 36), 571 shift cycles, 119 s
make flat-timing              miss    func SS setup -76 ps (TNS -4.43 ns), hold -5 ps; func FF setup +66 ps, hold -22 ps; shift hold -4 ps (SS), -1 ps (FF)
make clock-report             miss    mean arrival at SS: partition alone 450.5 ps (skew 81.6), top's own registers 626.6 ps (skew 99.9), flat 664.0 ps (skew 162.5); port registers spread 40.1 (partition), 59.3 (top), 69.1 ps (flat) against 44
make power-workload           pass    the bench's workload on both final netlists, 4.00 rows a cycle
make check-idle-power         miss    idle 19.47 mW against 32.62 mW under load (59.7%, limit 15%), with only 10,507 of 795,352 pins annotated from the VCD
make check-ir-sum             pass    VDD 0.172% + 0.458% = 0.629%, VSS 0.165% + 0.628% = 0.793% (limit 3%)
check_vt_share.py             pass    SLVT 0.5% (partition), 7.5% (top), limit 28%
make check-xprop              pass    no control output unknown over 136 core cycles after reset (RTL)
============================  ======  =================================================================

Each of these checks reported its miss on its bad input in this session (``make check-scripts``, ``make scan-sim-bad``, ``make hier-checks-bad``). The idle-power figure is not yet a measurement: the VCD names too few of the netlists' pins, which the script does not refuse.

This run took the placed top (``runs/kirtle_bsf_place.rst``, WNS -13.9 ps at SS) through the clock
tree and global routing into detailed routing, with ``make kirtle_bsf-route``. The partitions are
still the views of the placed partition with an ideal clock, and no routed partition GDS existed.

Clock tree
----------

``core_clk`` enters at the south end of the centre channel, climbs the channel through one buffer to
the spine centre, and splits there. The partitions hang on an H along the spine (centre, one buffer
for each half, one BUFx24 tap for each column that feeds the two clock pins facing each other across
the spine), and the top's registers on the tree builder's tree below the same split. Six BUFx4 delay
buffers in front of the trunk bring the partition pins to the mean of the top's registers at SS::

    slow: top registers 520.6 ps, partition pins from 527.3 to 529.4 ps, partition registers 528.4 ps
    fast: top registers 337.6 ps, partition pins from 381.4 to 383.5 ps, partition registers 382.5 ps

The top's own tree is the problem of this run. Its clock gates are nested two deep (the storage gate
in front of the tracker and the alignment FIFOs, and synthesis' leaf gates below it), and the tree
builder treats each gate as a leaf of the tree above and builds a full tree below it. Without latency
balancing the free registers came at about 390 ps and the twice-gated ones at up to 900 ps; with it
the builder put 119 to 141 delay buffers in front of the free registers (830 to 870 ps of insertion).
Moving the gates that the port feeds to the spine centre cut that to 42 delay buffers and 547 ps,
but the registers still spread from -109 to +125 ps about the mean, the port registers too::

    core_clk slow: 3028 registers at 520.6 (-109.0 to +125.1), 1518 port registers at +19.8 (-109.0 to +125.1)

That misses the specification's 44 ps for port registers. It also leaves each root gate's clock about
400 ps ahead of the registers that compute its enable, which is the worst setup path, and 2,300 hold
misses (-198 ps at ``u_key_skid.spill_keys[398]``/SI). A balancing of each gate's own registers
against the free tree (moving a late gate up its path and delaying an early one) brought every gate
that the port feeds to within 18 ps, but could not raise the storage gate's registers (1,108 ps) or
its leaf gates (975 ps), whose own trees are deeper than the whole free tree. The fix is in the tree's
structure: clone the storage gate per column next to its leaf gates and give each cluster of the
alignment FIFOs one gate level, so that the gated trees are no deeper than the free one.

Routing
-------

Global route has no overflow on any layer (M2 18.4%, M3 5.9%, M4 12.3%, M5 3.3%, M6 1.1%, M7 0.5%,
414,709 um). Timing repair on the global routes made the gate enables worse (-401 to -426 ps), and
hold repair of 2,111 endpoints had not finished after six minutes, so the stage now repairs only
slew and capacitance (74 nets) and both repairs wait for a tree with less spread.

=========================  ===========  ===========  ===========  ==========
Stage                      WNS SS (ps)  TNS SS (ps)  hold (ps)    overflow
=========================  ===========  ===========  ===========  ==========
placed                     -13.9        -13.9        +14.9        
clock tree, repaired       -274.8       -1,907       -198.2       
global route               -401.0       -21,818      -309.5       0
=========================  ===========  ===========  ===========  ==========

Detailed route was still converging at the end of this session: 4,058 markers after the first pass,
almost all on M2 in the spine (1,299 end-of-line keep-outs, 893 rechecks, 283 shorts, 148 spacing),
and 3,010 at 30% of the second pass, after 20 minutes a pass on four threads. So there is no
``final.odb``, no routed picture and no merged GDS yet.

Sign-off
--------

The full run was made on the global-routed database (a copy of ``7_grt.odb`` named as ``files.odb``,
output in a scratch folder), so that every check that does not need wires could be judged:

=============  =======  ==================================================================
check          result   cause
=============  =======  ==================================================================
lock, design   pass
placement      pass     taps and legality
size           pass
structure      pass     the 32 lockup latches are listed
crossings      pass     after the held register-port inputs went to scheme ``other``
bench          pass     16 of 16, 4 rows a cycle, latency 8 cycles
coverage       pass
mutants        pass
goals          pass
macros         fail     the partition LEF has gained SLVT obstructions since the floorplan
grid           fail     2,734 supply pins of repair buffers; each stage now ends with
                        global_connect
gatesim        fail     ``probe_completion.sv:102`` asserts at time 0 from the random start,
                        before any reset, inside the partition's RTL
equiv, rtl     fail     the partitions' scan inputs, which the stitch feeds through lockup
                        latches; ``[[inserted]]`` takes top ports only, so they stay open;
                        rtl also leaves 5 registers undecided
timing, power  error    no routed net to extract
drc, lvs       error    no GDS
levels         error    no routed partition GDS
=============  =======  ==================================================================

The first try of ``structure`` and ``crossings`` stopped in Yosys because each trunk buffer and its
output net had the same name (``clock_column0``); the nets now take a ``_net`` suffix, and the names in
the scratch copy were changed the same way by hand.

Not run or not checked: hold repair anywhere after the tree, the merged GDS (no routed partition), and
any timing with the partitions' own clock latency (the views have an ideal clock).
