Kirtle-BSF integration notes
============================

A Kirtle-BSF filter is one hardened block, ``kirtle_bsf``, which contains eight instances of the hardened dimension-probe partition ``dim_probe``. The die carries four filters, one per table-scan pipeline, and they share nothing but clocks and supplies. The design specification (doc/plan.rst) planned about 644 x 322 um and about 340 mW at full load. The built block measures 640.71 x 319.95 um (204,995 um2, limit 205,000), and the partition 150.39 x 116.10 um (17,460 um2, limit 17,500), in the layouts of d19aa08; sign-off's power check on the testbench's workload read 238.9 mW for the block at TT, 227.4 mW of it in the partitions (runs/kirtle_bsf_closure.rst). Four filters therefore take about 0.82 mm2 and about 1.0 W.

The port-level rules are in doc/interface.rst. This document lists what the block needs from the chip around it.

Ports and placement
-------------------

=================  =========  ======  =============  ==========================
Interface          Clock      Edge    Pins           Budget outside, each way
=================  =========  ======  =============  ==========================
key input          core_clk   west    546            355 ps
survivor output    core_clk   east    134            400 ps
bitmap load        core_clk   south   80             490 ps
register port      reg_clk    south   75             4.0 ns
scan               both       south   68             30% of the period
clocks and resets             south   4              
=================  =========  ======  =============  ==========================

The key input budget assumes that the table-scan pipeline is placed next to the west edge, and the load budget allows the DMA engine to sit across the die. Every output leaves a register inside the block. The budgets assume a ``BUFx2_ASAP7_75t_R`` driver on each input and a 4 fF load on each output.

Clocks
------

``core_clk`` (889 ps) and ``reg_clk`` (10 ns) are asynchronous, and both run at 10 ns in scan shift. ``core_clk`` enters at the middle of the south edge, and the block balances its tree from that pin. The chip's tree only has to bring the clock to the pin, and the block's insertion delay is in its Liberty view. The four filters can share one core clock and one register clock.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low. Each must stay low for at least three cycles of its own clock (2.67 ns for ``core_rst_n``, 30 ns for ``reg_rst_n``); the times of assertion and release are otherwise free. The block synchronizes each in its own domain, so the chip needs no reset synchronizer. The registers inside are reset synchronously, so the clocks must run while a reset is low.

After ``core_rst_n`` rises, a group, a load or a register access may be offered in the next cycle, and it is accepted within 16 core cycles. A core reset alone drops the groups in flight and clears the registers and counters, and it keeps the bitmaps except for words accepted in the 8 core cycles before ``core_rst_n`` falls. A register-port reset alone leaves the core filtering. The rules are given in full in doc/interface.rst.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk`` (``reg_req``, ``reg_ack``). The host holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable from the rise of ``reg_req`` to the rise of ``reg_ack``, and the block holds ``reg_rdata`` while ``reg_ack`` is high. Every access is acknowledged, unmapped ones included, but none while the core is in reset. While the core is out of reset, ``reg_ack`` rises within 8 ``reg_clk`` cycles of ``reg_req``; the chip must not depend on a fixed count within that bound, since the handshake crosses into the core clock and back. The register map is in doc/interface.rst. After a core reset every dimension is disabled, so the host must write ``DIM_ENABLE`` before a filtered result means anything.

Bitmap loader
-------------

The loader writes one 64-bit word a transfer. ``load_addr`` is a word index in key space, and bit ``i`` of ``load_data`` is the bit of key ``{load_addr, i[5:0]}`` of dimension ``load_dim``. A dimension's bitmap is 2048 words, so loading all eight takes 16,384 transfers, about 15 us at one word a cycle.

A load is taken only after the groups already accepted have drained, and ``key_ready`` stays low until the burst of loads ends and its last word is written. The loader should therefore send its words back to back. The bitmaps are not reset and are undefined after power-up.

The layout is key order in both revisions of the design. The change order moves where the block stores a key's bit, and the block applies that mapping itself, so the loader must not change with it. A loader that adopted a permuted layout would give wrong results.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - Shift enable, and the test enable of every clock gate.
   * - ``test_mode``
     - High in every test mode. Takes the resets around their synchronizers.
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - Core-clock chains. Chain ``4d + c`` runs through partition ``u_dimd``.
   * - ``scan_in[32]``, ``scan_out[32]``
     - The ``reg_clk`` chain.

The block has two modes. In ``func`` both ``scan_en`` and ``test_mode`` are low, and in ``shift`` both are high and both clocks run at 10 ns. The lockup latches between the top and the partitions are inside the block, so the chip's test controller connects the 33 chains directly. The longest chain is 571 flops (the project's scan-shift simulation on the final netlists of b604fcb and 1b40c66 shifted 571 cycles; runs/kirtle_bsf_closure.rst).

Power and supplies
------------------

The static IR limit of 3% per rail is split into 0.5% inside each partition and 2.5% in the top's grid. The top's share assumes that the block sits under the die's bumps, modelled as 16 um pads on a 40 um pitch per rail with a source point on the M9 straps under each pad. That is about 128 pads per rail over one filter. If the chip feeds the block from a coarser bump array or from a ring, the top's IR check must be run again with the real bump map before the budget holds. The top's grid uses M6 to M9 and its signals reach M7, so the chip routes no signal over the block.

Standard-cell power at idle (all dimensions enabled, no groups) is held below 15% of full load, because each partition stops its clock tree when it has nothing to do. The project's idle-power script read 11.6% (10.1 mW idle against 87.38 mW at load, standard cells only) on the final netlists of b604fcb and 1b40c66 (runs/kirtle_bsf_closure.rst).

Constraints
-----------

Each level has one SDC file under constraints/, ``kirtle_bsf.sdc`` and ``dim_probe.sdc``. The mode is chosen by the environment variable ``SIGNOFF_MODE`` (``func`` or ``shift``), and each file sets ``scan_en`` and ``test_mode`` by case analysis for its mode. The files hold the clocks, 25 ps setup and 8 ps hold uncertainty, 5% on-chip variation (10% on the SRAM, which has a typical view only), and the port budgets, drivers and loads above. The chip replaces the port budgets with real ones once its floorplan is known.

Revisions
---------

Two revisions are delivered, and the chip takes one of them.

- **base**: a key's dimension bank is surrogate-key bits 5 to 8.
- **xor** (the change order): the bank is bits 5 to 8 XOR bits 9 to 12, in both the pick path and the load path, with no new flops. It is a layout ECO of the base revision's routed partition (flow/dim_probe/change_order.tcl); the partition's outline, pins, macro placement and clock tree are those of the base, and the top's database is the base's with the revised partition's GDS and views.

For the chip the two are the same block: the same outline, pins, LEF abstract, clocks, resets, scan ports, supplies and bitmap layout. They differ in the partition's netlist, GDS, Liberty and SPEF, and in timing. Take all views of one revision from that revision's hand-off folder, never a mix. The loader writes key order in both (see Bitmap loader), so its software does not change with the revision; only the spread of keys over banks, and so the replay rate on skewed keys, changes.

What the integrator must confirm
--------------------------------

- The sign-off state of the revision taken: README's table and signoff/pending list every check that is not passed, with its figure and cause. Do not take a view whose level is listed there without accepting that miss.
- Port budgets: replace the budgets of the table above with the chip's own once its floorplan is known, and time the block's Liberty view against them at both corners; the block's views are written from an SDC without the port driving cell.
- Input slew: every input pin of the block's Liberty views carries ``max_transition : 320`` (ps), the cells' own limit, since write_timing_model writes none; drive each input within it. The same limit on the partition's views is what the top is built against.
- Hold margin: the block's Liberty views are written without on-chip-variation derates (write_timing_model applies none) and with an ideal edge at the clock pins, so hold at the block's inputs reads optimistic by some picoseconds against flat timing (up to 19 ps at FF between the top and its partitions, runs/kirtle_bsf_closure.rst). Leave hold margin at the block's inputs, or time the chip flat with the block's netlist and SPEF.
- Power: the top's IR share of 2.5% assumes the bump model above. Run the top's static IR check again with the chip's real bump or ring map.
- Clocks: bring ``core_clk`` and ``reg_clk`` to their south-edge pins; the insertion delay is in the Liberty view, and the chip balances to it.
- Scan: connect the 33 chains to the test controller; both controls are static within a mode.
- Routing: no chip signal over the block (the top's grid uses M6 to M9).
- Loader: key order in both revisions; the bitmaps are undefined after power-up and must be loaded before ``DIM_ENABLE`` is set.

Hand-off views
--------------

``make handoff`` collects the hand-off views of both levels from the routed databases into ``build/handoff/base``, and ``make handoff REVISION=xor`` does the same for the change-order revision into ``build/handoff/xor``. The target fails and names every missing input if a level has not been built yet. Each Liberty view and each SPEF file is written in an OpenROAD session of its own, because with several corners loaded a view takes the slow corner's delays.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - GDS
     - ``LEVEL.gds``
     - routed database, with the partitions merged into the top
   * - LEF
     - ``LEVEL.lef``
     - routed database (abstract with obstructions on every layer used)
   * - Liberty
     - ``LEVEL_CORNER.lib``
     - routed database and its parasitics, from an SDC without the port driving cell
   * - netlist
     - ``LEVEL.v``
     - routed database, with the partitions as instances in the top
   * - SPEF
     - ``LEVEL_CORNER.spef``
     - extraction of the routed database (the kit has one rule set, so the corners' files are equal)
   * - SDC
     - ``LEVEL_MODE.sdc``
     - the level's file in constraints/ for the mode, written out with the port budgets resolved

``LEVEL`` is ``kirtle_bsf`` or ``dim_probe``, ``CORNER`` is ``slow``, ``fast`` or ``typical``, and ``MODE`` is ``func`` or ``shift``. The chip normally needs only the top's views, and the partition's views are used to rebuild or re-time the top. Timing inside the SRAM rests on its typical-only view with a 10% derate, so the block's Liberty is an estimate to that extent.
