Partition closure: band congestion, scan_en tree and route
=========================================================

Where the router failed
-----------------------

The capped route of 9bd126b left 227 markers (53% of them end-of-line keep-out on M2 and M4, 50 shorts). Binned at 4 um, they sat in two places of the middle band: x 64 to 76 um, y 40 to 68 um (160 markers), and x 36 to 40 um, y 60 to 64 um (28). Both lie over an inner bank pair (x 30 to 46, 67 to 83 and 104 to 120 um). The banks block M1 to M4 and M5 runs north and south, so the band over a pair is the only horizontal way between two channels, and it carries every wire from one channel to the next on M2 and M4.

scripts/dump_placement.tcl and scripts/congestion_units.py give each logic cell the unit of the registers that it drives and count the nets across a vertical cut. On the routed database of 9bd126b:

==================================  ============================================================
Place                               Contents
==================================  ============================================================
x 64-76, y 56-64 um (over pair 2)   414 cells: 215 of bank 5's crossbar select, 106 of the shared crossbar, 18 of ``result_tag``
x 32-44, y 60-64 um (over pair 1)   212 cells: 113 of the pool, 97 of ``grant_source``
cut at x = 75 um                    922 nets: 137 crossbar, 72 bank 13 select, 69 ``result_tag``
cut at x = 38 um                    775 nets: 158 pool, 133 ``grant_source``, 70 grant to pool
==================================  ============================================================

The cell density there was only 40 to 45%, but the pin density reached 20 to 24 pins per um2 against 13 to 17 in the rest of the band. So the through wires met the pins of the logic that the placer had put on the same few tracks, and the router could not finish them.

Fix
---

The floorplan stage now holds placement over each inner pair's part of the band to 30% (BRIDGE_DENSITY), with the same partial blockages that steer the channels, which come off before legalization. The logic moves to the band over the channels. The global-route adjustments are unchanged, so the capacity that global route sees is unchanged too.

Two other changes went into the same run. The scan_en tree is built by location after global placement: the repair tree of timing-driven placement (107 buffers) is taken out, and 107 BUFx4 leaves (one for each 15 um square, at most 24 enables each), six BUFx8 branches and a BUFx12 trunk beside the port buffer take its place. Placement also sets scan_en false, as the later stages do, because the first try repaired 1,705 scan-enable endpoints that sign-off never times. A first run also capped the tree builder's leaf clusters at 20 um and 16 sinks, for the 149 ps clock-pin slew. It made the registers spread -61 to +36 ps about the mean at SS (from -32 to +31) and left hold at -32.9 ps after repair at global route, so it was taken back. The slow clock leaves are split after routing instead, where their slew is measured on the real wires.

Global route of three placements (4 threads each, flow timer after repair at global route):

===========================  ===========  ===========  ============  ===========  ==========  ===========
Run                          Bridges      Wire (um)    M2/M3 used    WNS (ps)     TNS (ps)    Hold (ps)
===========================  ===========  ===========  ============  ===========  ==========  ===========
9bd126b                      none         280,481      34.8/37.1%    -1.6         -2.3        +2.7
without bridges (c)          none         277,051      33.8/36.3%    -15.0        -34.5       +13.2
with bridges (b2)            30%          331,696      40.8/44.5%    +0.5         0           +10.4
===========================  ===========  ===========  ============  ===========  ==========  ===========

The bridges cost 18% more wire, because the logic moves away from the shortest path, but they halve the cells over the pairs (214 and 65 cells in the two places above) while the nets across the cuts stay as many (947 and 742). Both runs ended global route with no overflow.
