Top clock tree, routing and sign-off
===================================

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
