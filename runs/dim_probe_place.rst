Partition placement and the band between the bank rows
=======================================================

The partition was placed with ``make dim_probe-place`` (eight threads), scan chains stitched after
detailed placement, and carried through the clock tree to a first global route. All figures use
the flow's own timer with placement or global-route parasitics, so they are estimates.

Floorplan
---------

Synthesis gave 2,482 um2 of cells beside 5,618 um2 of banks. At 48% the core is 148.1 x 113.9 um,
with four 20.3 um channels and a 29.9 um band under the bank rows. Placement with four scan chains
of 413 flops each (``flow/common/scan_stitch.tcl``) ended at 50% utilization::

    worst slack max 4.39
    worst slack min -9.59
    Design area 8341 um^2 49% utilization.

The worst setup paths at placement run from ``scan_en`` into clock gate test pins, which sign-off
never times (``scan_en`` is constant in both modes). The flow now keeps ``scan_en`` free for its
buffer tree but sets a false path from it from the clock tree on. The next real paths were SRAM
reads into the completion buffer.

Clock tree
----------

The clock enters at the middle of the south edge. The root gate goes to the clock pin, and each bank's
gate, the only driver of its macro's clock pin, goes beside that pin at ICGx4. With the clock wire
estimate at M5's resistance, the tree builder balanced the free branch of the 157 port registers
against the latest gated registers, which left them 60 ps after the mean at SS (the limit is 44)::

    core_clk slow: 1652 registers at 465.7 (-39.0 to +64.3), 157 port registers at +59.8 (+56.3 to +64.3)
    core_clk fast: 1652 registers at 254.6 (-24.7 to +53.0), 157 port registers at +49.4 (+46.4 to +53.0)

The stage now takes buffers out of that branch's delay chain, measuring one first, since SS and FF
scale the branches differently. Four came out, and after timing repair::

    core_clk slow: 1652 registers at 461.7 (-38.8 to +41.5), 157 port registers at -25.2 (-29.9 to -21.8)
    core_clk fast: 1652 registers at 251.3 (-23.8 to +21.6), 157 port registers at -1.3 (-4.9 to +1.7)
    worst slack max 2.27
    worst slack min 0.74

At typical the port registers sit 22 ps ahead of the mean (-29 to -17), and the worst clock-pin slew
is 61.5 ps at ``u_crossbar.g_bank[0].u_sram.u_gate.u_icg/CLK``, 1.5 ps over the limit. Hold repair
added 2,026 buffers, most on scan shift paths between gated branches and on the port inputs, whose
hold counts from the mean arrival.

Global route on the first placement
-----------------------------------

The first global route did not converge in 100 iterations. With two rounds cut short, the
congestion report showed where the overflow was::

    M2              212300        122230           57.57%             7 /  2 / 16139
    M4              280945        109573           39.00%             8 /  2 /  7589
    Total          1130548        510338           45.14%            19 / 16 / 25527

Of 24,024 overflow units in the run before, 14,131 were horizontal edges over the banks, where the
capacity is zero: the banks block M1 to M4, and M5 runs north and south. 523 nets had pins in
two or more channels above the band. Most were buffers that placement put in one channel for loads
in another, for example a load-data buffer in channel 3 driving ``wd_in[24]`` of banks 0 and 4::

    net2590: u_crossbar.g_bank[4].u_sram.u_ram(38,31) u_crossbar.g_bank[0].u_sram.u_ram(1,31) place2590(123,60)

Such a net can only reach the other channel through the band, and the pattern router never
chooses that path. The rest were the crossbar's ``source_row`` fan-out and a few clock leaf nets.

Fix
---

Placement now gives each channel's loads of a net that reaches into a channel other than its
driver's a buffer of their own at the channel's mouth, in the band (1,033 buffers). The channel
mouths are closed while these are legalised, so that none of them lands above the band. The
global-route adjustments were lowered, since the band carries all traffic between channels.

.. list-table::
   :header-rows: 1

   * - Run
     - Branch buffers
     - Adjustment M2 / M3-M5
     - Overflow after 2 iterations
     - Horizontal over banks
   * - First placement
     - 0
     - 0.5 / 0.3
     - 25,527
     - 14,131
   * - Bank pins counted in their channel
     - 1,033
     - 0.25 / 0.15
     - 8,231
     - 6,360
   * - Buffers kept in the band
     - 1,033
     - 0.25 / 0.15
     - 8,753
     - 6,715

What did not work: the remaining overflow still sits over the banks, on 2-pin nets from a channel
to a buffer in the band, because the band itself is full (1,447 units of horizontal overflow there).
The router's iterations did not clear it in 100 rounds at 0.25, nor in 40 at 0.05, and each round
that took a clock net's double spacing away started them again. With those rules taken off first,
ten iterations ended at::

    M2              319878        142238           44.47%             6 /  1 / 5956
    M4              350236        105169           30.03%             5 /  1 / 1841
    Total          1443520        583019           40.39%            13 / 14 / 8351
    core_clk slow: 1652 registers at 566.6 (-112.1 to +80.8), 157 port registers at -107.5 (-112.1 to -102.1)
    worst slack max -243.22
    worst slack min -134.97

The clock's own leaf nets detour through the band too, which moves the port registers 108 ps ahead
of the mean on these global-route wires. The run was stopped there, and nothing was detail-routed.
The band is the only horizontal way between channels, so the floorplan needs more horizontal room
(a taller band, or the banks' pins facing fewer channels) before the partition routes clean.

A trial with the same flow at 42% utilization (core 158.3 x 122.0 um, band 38.0 um, channels
22.9 um; 788 branch buffers) showed the effect of a taller band after two iterations::

    M2              386385        127451           32.99%             3 /  0 / 1093
    M4              421406        106353           25.24%             5 /  0 /  407
    Total          1738463        497967           28.64%             8 /  5 / 1570

against 8,753 on the 48% floorplan. With the clock rules taken off and 30 iterations, it ended at
550 (M2 300, M4 235), where the 48% floorplan was still at 8,351. That outline is 160.5 x 124.2 um, larger than the views already
given to the top (150.3 x 116.1 um), so it is not taken without the top's agreement.
