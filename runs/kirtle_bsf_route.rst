Top clock tree, routing and sign-off
===================================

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
