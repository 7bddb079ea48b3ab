Kirtle-BSF design
=================

Kirtle-BSF is a bitmap star-join filter for one table-scan pipeline. Each cycle it can take a group of four fact rows, each carrying eight 17-bit surrogate keys (one per dimension), and it passes on the row IDs of the rows whose keys are set in the bitmap of every enabled dimension. The data-warehouse die carries four of these filters.

The filter is built in ASAP7 for 1.125 GHz (889 ps) at SS, 0.63 V, 100 C. It consists of eight hardened instances (``u_dim0`` to ``u_dim7``) of one dimension-probe partition, ``dim_probe``, around the top level ``kirtle_bsf``. A partition holds one dimension's bitmap in 16 SRAM banks and answers four lookups a cycle. The top sends each group to the partitions, realigns their answers, ANDs them and compacts the survivors.

What is seen at the ports and registers is specified in doc/interface.rst, and the handshakes between the units are derived and model-checked in the protocol document (doc/protocol.rst). Figures are the plan's estimates unless they name the run that measured them. The runs are listed in runs/runs.rst.

Function
--------

Key ``k`` of dimension ``d`` is bit ``k`` of that dimension's bitmap, which covers 128K keys. A partition stores it in 16 single-port banks of 256 words of 32 bits (``fakeram7_256x32``), which hold 16 x 256 x 32 = 131,072 bits. The key is split as follows.

=========  ============  =======
Field      Key bits      Range
=========  ============  =======
bank       ``k[8:5]``    0 to 15
row        ``k[16:9]``   0 to 255
bit        ``k[4:0]``    0 to 31
=========  ============  =======

For example, key 1000 (binary 11 1110 1000) is bit 8 of row 1 in bank 15. Runs of 32 neighbouring keys share a word, and the next run goes to the next bank, so dense key ranges spread over all the banks. The mapping is one function (``bank_of`` in ``bsf_pkg``) used by both the lookup and the load path, so that the change order touches one place.

A load writes one 64-bit word, in which bit ``i`` of ``load_data`` is key ``{load_addr, i[5:0]}`` of dimension ``load_dim``, so a dimension's bitmap is 2048 words. The 64 keys of a word share ``k[16:6]``, so they share the row ``load_addr[10:3]`` and fall into the bank pair ``{load_addr[2:0], 0}`` (low half) and ``{load_addr[2:0], 1}`` (high half). The partition writes both halves in one cycle. The top only decodes ``load_dim`` into one partition's ``ld_valid``, and the address and data go to all eight partitions. Loads and lookups cannot meet on a bank, because one registered arbiter drives ``key_ready`` and ``load_ready`` and admits a load only after the groups in flight have drained. The bitmaps are not reset.

Each accepted group takes the row IDs ``row_next`` to ``row_next + 3`` and captures the dimension-enable mask. The top sends the group's keys, in one cycle, to the partitions of the enabled dimensions only. Each partition answers its groups in order, with a delay that depends on bank conflicts. The top then ANDs the eight bits of each row, with disabled dimensions passing, and sends the survivors in the low lanes of one output beat, in row order. A group without survivors produces no beat. The exclusion rules, the register map and the timing of register writes are given in doc/interface.rst.

Pipeline and latency
--------------------

Latency is counted from the cycle in which ``key_valid`` and ``key_ready`` are both high (cycle 0) to the first cycle in which the group's beat is on the output with ``out_ready`` high. Without bank conflicts and with ``out_ready`` high it is 8 cycles.

=====  ==========  ==========================================================
Cycle  Level       Work
=====  ==========  ==========================================================
0      top, west   group accepted into the two-entry input skid
1      top         key bus on M6 and M7 to the partition pins, pin register
2      partition   bank decode, pick per bank, pool update
3      partition   registered grant through the crossbar to the SRAM pins
4      partition   SRAM read, 32-to-1 bit select, completion-buffer write
5      partition   head group complete, output register
6      top         result transport along the spine into the alignment FIFO
7      top, east   AND of the eight bits, compaction, output register
8      port        beat on the output
=====  ==========  ==========================================================

There is no register between the input skid and the partition's request FIFO. The layout may add up to three register stages, and only these: one in the key bus, one in the result transport and one after the SRAM. That brings the latency to at most 11 cycles, the specification's limit. A stage on the key bus or in the result transport lengthens that link's round trip by one beat and raises its ready margin by one entry (doc/protocol.rst). The placed top needed none of them (runs/kirtle_bsf_place.rst), so the count stays at 8 until the routed top says otherwise. The testbench's ``+test=latency`` run checks every group against 11 cycles and measures 8 on the RTL (commit 8e70d50).

Dimension-probe partition
-------------------------

Every partition input is captured in a register at the pin, and every output leaves a register at the pin. The units, in data-flow order:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Request FIFO
     - ``probe_request_fifo``
     - Four groups planned, filled from the pin register, protected by ``req_ready``.
   * - Pick and replay pool
     - ``probe_pool``
     - ``POOL_DEPTH`` fixed slots (16 planned, 8 to 24 allowed), age matrix, pick per bank.
   * - Crossbar and banks
     - ``probe_crossbar``, ``sram_bank``
     - Granted row to each of the 16 SRAM wrappers, with the bank's clock gate.
   * - Bit select
     - ``probe_crossbar``
     - 32-to-1 select of the read word by the granted bit index.
   * - Completion buffer
     - ``probe_completion``
     - ``COMPLETION_DEPTH`` group slots (16 planned) of four bits and a done mask.
   * - Output register
     - ``dim_probe``
     - ``res_valid``, ``res_hits``, ``busy`` and ``stat_replay`` at the pins.
   * - Load path
     - ``probe_load``
     - Bank pair and row from ``ld_addr``, write of both halves.
   * - Root clock gate
     - ``clock_gate``
     - Stops the partition's tree while it is idle.

Pick and pool
~~~~~~~~~~~~~

A pool slot holds a request's row, bit, bank and tag (completion slot and lane). An age matrix orders the slots. The four requests of a new group are younger than all pool entries and are ordered by lane among themselves. For each bank the pick grants the oldest valid request among the pool entries and the new requests. A pool entry therefore never loses to a new request for its bank, and each bank serves its requests oldest first.

The pick and the pool update form a loop that must close in one cycle. A granted request has to leave the pool before the next pick, because otherwise that pick would see it again and grant it twice. Masking it instead would need the previous grant, which is the same loop. So the loop holds only the registered pool state, the bank compare, the age-matrix grant and the clear of the granted valid bits. The pool state and the free vector are registers at its start, and the grant register is at its end. The crossbar works from the registered grant in the next cycle. The granted slot still holds its row and bit then, because a slot freed at an edge can be reserved only in the following cycle and written at the end of it.

Losers of the new group go into four slots that are reserved at the start of the cycle from the registered free vector. The slot search thus depends on no grant and stays out of the loop. The head group of the request FIFO enters the pick only in a cycle that starts with at least four free pool slots and one free completion slot. So neither the pool nor the completion buffer can overflow, however many groups are on the link, and ``req_ready`` has only the FIFO to protect. For example, if all keys of a dimension fall in bank 0, each group adds three or four requests to the pool while the pool drains one a cycle. Groups then enter about every fourth cycle, the request FIFO fills, ``req_ready`` falls and the top's skid waits, while the pool keeps draining.

With uniform keys, four requests into 16 banks are free of conflict in 16 x 15 x 14 x 13 / 16^4 = 67% of the cycles, so about a third of the groups leave something in the pool. The pool drains those requests in cycles when their bank is free, and the sustained rate should stay close to four rows a cycle. The pool depth matters for skewed keys and sets most of the partition's size. The specification estimates about 3.0 rows a cycle at 8 entries. Our reference model (model/bsf_model.py, 200,000 cycles) does not agree: it gives 3.9996 rows a cycle at 8 entries and 4.0 from 12 up, because the pool only blocks a group when fewer than four slots are free, which happens in 18 cycles of 200,000 at 8 entries. The model reaches 3.0 only at 4 or 5 entries. We keep 16 entries, the planned depth, because it puts the placed partition nearest the planned 22,000 cells (22,077 at the first placement). The ``+test=workload`` run measures 4.00 rows a cycle on the RTL.

Links and results
~~~~~~~~~~~~~~~~~

Both links between the top and a partition (``req_*`` and ``res_*``) are push-with-stop. The sender sends a beat only in a cycle in which its sampled ready is high, and the receiver takes every beat that arrives. The receiver's ready register, the sender's sampled-ready register and the pin register give a round trip of three beats. The receiver therefore keeps ready high only while it has room for three more beats beyond those it holds. The protocol document derives this margin and checks it in the Murphi link and pipeline models.

Each bank writes its result bit straight into the completion slot and lane named by the request's tag. The head slot retires to the output register when all four of its bits are done and the sampled ``res_ready`` allows, so results leave in group order whatever the replay order was. ``stat_replay`` carries the number of requests (0 to 4) that entered the pool in a cycle, and the top adds it into that dimension's ``REPLAYS`` counter.

Top level
---------

The top's logic stands in the spine between the two partition rows, in data-flow order from the key pins in the west to the output register in the east.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input skid
     - ``bsf_key_skid``
     - Two groups, so that ``key_ready`` leaves a register. Sends a group when every enabled partition's sampled ``req_ready`` is high.
   * - Arbiter
     - ``bsf_arbiter``
     - Drives ``key_ready`` and ``load_ready``, never both high. Decodes ``load_dim`` onto the load bus.
   * - Group tracker
     - ``bsf_tracker``
     - First row ID and enable mask of each group in flight. 16 groups planned, twice the latency.
   * - Alignment FIFOs
     - ``bsf_align_fifo``
     - One per dimension, 8 groups planned, absorbing the skew between partitions.
   * - Output stage
     - ``bsf_output``
     - Waits for the head group's bits from all enabled dimensions, ANDs them, compacts the survivors and forms the row IDs.
   * - Register block
     - ``bsf_registers``
     - Registers and counters, in the core domain.
   * - Register port
     - ``bsf_reg_port``, ``bit_sync``
     - Four-phase handshake on ``reg_clk`` and its crossing.
   * - Reset synchronizers
     - ``reset_sync``
     - One per clock, followed by the partition reset registers.

The tracker only holds the skid when it is full, so its depth affects throughput but not correctness. The ``+test=workload`` run measures 4.00 rows a cycle, so 16 groups do not limit the rate.

Clocks
------

=============  ============  ==================================================
Clock          Period        Contents
=============  ============  ==================================================
``core_clk``   889 ps        partitions, the top's data path, the register block
``reg_clk``    10 ns         the register port's side of the handshake
=============  ============  ==================================================

The two clocks are asynchronous. In scan shift both run at 10 ns.

The register port crosses between them as a qualified four-phase handshake. ``reg_req`` is captured in a ``reg_clk`` register and passes into the core domain through a two-stage synchronizer (``bit_sync``). The core performs the access on one edge, holds the read data, and returns its acknowledge level through a second two-stage synchronizer into ``reg_clk``, where ``reg_ack`` leaves a register and ``reg_rdata`` leaves a held data register gated by it. The request falls on the edge after ``reg_ack`` rises, and ``reg_ack`` also passes into the core through a third two-stage synchronizer, where it stops any access while it is seen high. Address, write data and read data cross without synchronizers, because the handshake holds them stable while they are sampled. The sign-off crossings check holds the netlist to this scheme. An access takes about four ``reg_clk`` cycles from ``reg_req`` to ``reg_ack`` by this count, and the testbench's ``+test=registers`` run will show it.

Resets
------

Each reset, ``core_rst_n`` and ``reg_rst_n``, enters a two-stage reset synchronizer in its own domain, which asserts asynchronously and releases on a clock edge. Two more flip-flops follow each synchronizer. Their output reaches the logic on a clock edge for assertion as well as release, so no synchronous-reset register sees a reset that starts in mid-cycle. All other registers use synchronous reset, because ASAP7's scan flip-flops have no asynchronous reset. A fall of ``core_rst_n`` thus reaches the top's logic on the third rising edge of ``core_clk``.

The core reset's last flip-flop has a twin with the same input, which drives only the enable of the storage clock gate. The gate's copies are clocked about 300 ps before the reset's flip-flop, and through the main reset's buffer tree that enable missed setup by 57 ps at SS in the top's first sign-off. Both flip-flops carry a keep attribute, since synthesis would otherwise merge them into one.

Each partition's ``rst_n`` comes from a register in the top, driven by the core reset, and is captured in the partition's pin register like the other inputs. The clocks must run while a reset is asserted, because the registers are reset synchronously.

A core reset alone clears every pipeline, FIFO, counter and register, drops the groups in flight, and holds ``key_ready``, ``load_ready`` and ``out_valid`` low. The register port gives no acknowledge until the core is out of reset. It watches ``core_rst_n`` through a synchronizer on ``reg_clk`` that asserts at once, and only the ``reg_ack`` register samples that level, so an edge close to the fall either takes the acknowledge as a whole or leaves the access to be performed again after the reset. An acknowledge that ``reg_ack`` does not take leaves the request high, so the core performs the access once after its reset on that same request level, and ``reg_ack`` takes the acknowledge of that performance. A register-port reset alone clears only the port's side of the handshake. The core keeps filtering, and a half-finished access is abandoned without a second write. The port-level rules, including the words of a load that a core reset may lose, are in doc/interface.rst.

Scan
----

Every register is on a scan chain except the reset synchronizers and the flip-flops that follow them, two after the ``reg_clk`` synchronizer and three after the core one. ``test_mode`` takes each reset around these flip-flops, so in test the top's logic sees the reset port directly. A partition has four chains, and the top has 33. Chain ``4d + c`` runs through chain ``c`` of partition ``u_dimd`` and a share of the top's core-clock registers, and chain 32 holds the ``reg_clk`` registers alone, so no chain mixes clocks. A lockup latch is placed wherever a chain crosses between the top and a partition. The scan flip-flops are swapped in by our own script on the synthesized netlist, since the flow's scan replacement does not work on ASAP7, and the chains are stitched after placement in placement order. The first scan stitch will give the chain lengths, and the scan shift simulation runs through each of them.

Each clock gate is an ``ICGx*`` cell behind the ``clock_gate`` wrapper, with its test enable driven by ``scan_en``.

Clock gating and idle power
---------------------------

Idle means all dimensions enabled and no key groups, and the specification allows at most 15% of the full-load standard-cell power there. From the plan's power estimates (see `Power and IR drop`_), a partition draws about 40 mW, of which 29 mW is SRAM, and the whole block about 340 mW. Standard cells thus take about 8 x 11 + (340 - 320) = 108 mW at full load, and the idle limit is about 16 mW.

Gating at the leaves alone cannot reach that. With leaf gates only, the clock network keeps running at idle: the trunk and branch buffers, the clock pins of the leaf gates, and all registers that no leaf gate serves (port and handshake registers, counters, narrow control). At 1.125 GHz such a network is commonly a quarter to a third of a pipeline's standard-cell power, which is 27 to 36 mW here, about twice the limit before leakage is counted. The eight partitions hold about 80% of the standard-cell power, so their trees must stop at the root.

Each partition has a root clock gate at its clock pin. Its enable comes only from registered state: a valid request or load in the pin registers, a request FIFO that is not empty, the partition busy, the reset asserted or released within the last few cycles, or ``scan_en``. The reset term keeps the partition clocked through a reset and on the edge that releases it. The pin registers sit on an ungated branch of the same tree, balanced with the gated one. A request is captured there while the rest of the partition is stopped, and its registered valid opens the gate for the next edge, which is the cycle of the pick. At idle a partition clocks only its input pin registers (147 bits) and the gate's enable logic.

Each SRAM's clock passes through its own gate in the ``sram_bank`` wrapper, enabled by that bank's access. The macro's Liberty charges 1.345 pJ on each clock edge, which is 2 x 1.345 pJ x 1.125 GHz = 3.0 mW per macro if it ran ungated. The top gates its tracker and alignment FIFOs the same way, so at idle only the spine trunk, the port registers, the input control and the register block are clocked. The key input register (544 bits) is the largest of these loads. The project's idle-power script will measure the idle figure on the final netlists with the testbench's activity.

Registers at the ports of either level are never behind a leaf gate. Their enables go through the data input, so they stay within the 44 ps (5%) of the mean clock arrival that sign-off allows. Leaf gates from synthesis serve the wider enabled registers inside (eight bits or more).

Cells are LVT, with RVT where slack allows. SLVT is left to timing repair and must stay below 28% of each level's cells, which a project script counts.

Power and IR drop
-----------------

The static IR limit of 3% per rail is shared between the levels, because their drops add. The partition gets 0.5%, from its M5 supply pins down to the rails, and the top gets 2.5%, from the bumps down to the partition pins. The project's IR-sum script adds the two levels' drops per rail.

The SRAMs dominate. Sign-off adds the specified 1.0 mW per macro to what the Liberty gives. With uniform keys a cycle touches 16 x (1 - (15/16)^4) = 3.6 of the 16 banks, so about a quarter of the bank gates open, and the Liberty adds about 0.25 x 3.0 = 0.8 mW. A macro then counts about 1.8 mW, and a partition's 16 macros about 29 mW. With about 11 mW of cells, a partition draws about 40 mW, and eight of them with a top of about 20 mW give about 340 mW. Over the die of 644 x 322 um that is 1.6 W/mm^2 on average. The bank rows are denser, with about 34 mW (the SRAMs and the channel logic) over two rows of 149 x 42 um, which is about 2.7 W/mm^2, and the top's grid is sized for that density. These figures rest on the SRAM's typical-only view and are estimates. The sign-off power check on the ``+test=workload`` activity will measure them.

The top is fed from the die's bumps, modelled as 16 um pads on a 40 um pitch per rail, with a source point on the M9 straps under each pad. Over the die that is about 16 x 8 = 128 pads per rail, each feeding about 2.7 mW. The drop inside a partition is set by the M1 and M2 rails between the M5 straps: at a strap pitch of 5.4 um the partition's sign-off run read 0.61% (runs/dim_probe_route.rst), so the straps now stand 3.78 um apart, which shortens the longest rail run from 2.7 to 1.89 um. The sign-off IR check at each level will measure both shares.

Floorplans
----------

Partition
~~~~~~~~~

The partition's size comes from its cells and macros at the starting utilization of 48%, counted as cell plus macro area over core area.

==========================================  ==================
Item                                        Estimate
==========================================  ==================
standard cells (22,000)                     2,600 um^2
macros (16 x 8.36 x 42 um)                  5,618 um^2
core at 48%                                 17,100 um^2
core at 1:1.3, long edge south              149 x 115 um
bank rows (2 x 42 um)                       north and south edges
logic band                                  30 um, middle
==========================================  ==================

The first synthesis measured 2,608 um^2 of standard cells (23,910 cells with 16 macros and 2,873 buffers), and the floorplan came out at 149.3 x 115.0 um at 48.5% (runs/dim_probe_place.rst). All ports are on the south (long) edge, 168 pins on M5 over 149 um.

The banks were planned in two rows of eight across the north 84 um, and now stand in one row on each edge (see below). Their pins lie on one 42 um side edge, on M4, so neighbouring banks are mirrored in pairs (MY and R0) with their pin edges facing a shared vertical channel, and the non-pin edges of neighbouring pairs abut. The plan gave the channels about 15 um and left about 11 um at each end of a row. The floorplan gives the whole width to the channels instead, which makes them 20.3 um. Each of the four channels serves four banks (a pair in each row) and holds their address registers, clock gates and bit selects at partial placement density. The plan kept the macros in R0 or MY, because the M4 pins need a horizontal exit. MX and R180 keep that exit too, and the north row now uses them (see below): in R0 the north banks turned their first read-data pin, 48 nm from the macro edge, to the band, and the router left 8 of its 15 markers there (ac40627). Mirrored, both rows turn the clock pin, 0.55 um from the edge, to the band. The request FIFO, pool, pick and completion buffer fill the band, and the load bus runs up and down the channels.

The first global route showed a fault in this arrangement (runs/dim_probe_place.rst). The banks block M1 to M4, and M5 runs north and south, so no wire can cross a bank row horizontally. Every net that joins two channels must go down into the band and back up, and the band also carries the crossbar's fan-out from the pool to every channel. With the channels widened to 20 um to use the whole width, the first global route overflowed by 25,527, and 8,351 remained after the cross-channel nets were buffered at the channel mouths. A taller band at 42% utilization got down to 550, but the specification fixes the starting utilization at 48%. So the floorplan now stands one row of eight banks on the north edge and the other on the south edge, with the band of about 30 um between them (runs/dim_probe_floorplan.rst). Every channel opens into the band, no bank pin is more than 42 um from it, and the port registers sit in the lower channels next to their pins. The pins stand only over the four channels (the request bus over the first, clock, reset and test over the second, the load bus over the third, results and status over the fourth), so every port wire runs straight up its channel. ``core_clk`` is therefore at the middle of the second channel, about 18 um west of the edge's middle, and the top's clock taps follow it. On the same netlist the global route went from 4,318 overflow to none, and the wire fell by 31%. The core, the channels and the pin edge are unchanged.

Top
~~~

The partitions stand in two rows of four, facing a central horizontal spine. The upper row is placed R0 with its ports down, and the lower row is mirrored (MX) with its ports up. The channels between neighbours are 10 um wide and carry only wires and repeaters.

==========================================  ==================
Item                                        Estimate
==========================================  ==================
partition with its edge                     151 x 117 um
width (4 x 151 + 3 x 10 + 2 x 5 um)         644 um
height at 2:1                               322 um
spine (322 - 2 x 117 - 2 x 5 um)            78 um
==========================================  ==================

The spine's height follows from the 2:1 shape rather than from its logic. The top's 12,000 cells need well under a tenth of the spine's 49,000 um^2, so it has room for the repeaters, the clock trunk and the port registers next to their pins.

The key input (546 pins) is on the west edge, the survivor output (134 pins) on the east, and the load, register, scan, clock and reset ports on the south. ``core_clk`` enters at the south edge through the centre channel. It is carried along the spine as a balanced trunk with one tap per column, each feeding the clock pins of an upper and a lower partition at the middle of their port edges.

The key bus crosses over the partition rows on M6 and drops to the pins through M7. A row carries four partitions' links of 70 wires, which take about 15% of the 1,800 M6 tracks over a 117 um row. The farthest partition is about 600 um of wire from the skid, so repeaters are placed in the spine and the channels only, and none over a partition.

Routing layers
--------------

===========  ==================  ==============================================
Level        Signals             Power grid
===========  ==================  ==============================================
partition    M1 to M5            M1 and M2 rails, M5 straps and supply pins
top          M1 to M7            M6 to M9, down to the partition M5 straps by V5
===========  ==================  ==============================================

The partitions stop at M5 because the top carries the key bus over them on M6 and M7.

Timing budgets
--------------

A register-to-register path in the core domain gets about 740 ps of logic and wire.

=================================================  =========
Item                                               ps
=================================================  =========
period                                             889
setup uncertainty                                  -25
derate, 5% of the path                             about -45
clock-to-Q and setup (LVT flip-flop at SS)         about -80
logic and wire                                     about 740
=================================================  =========

On the SRAM stage the macro takes the place of the launching flip-flop. Its read takes 218 ps in the typical-only view, derated by 10% to 240 ps, so about 740 + 55 - 240 = 555 ps remain after it (55 ps being the flip-flop's clock-to-Q). The wire from the upper bank row down to the completion buffer in the band (up to about 90 um) takes about 100 ps of that, and the bit select and the completion write share about 450 ps. This figure rests on the typical-only SRAM view and is an estimate. The first placement run of ``dim_probe`` will measure it.

A partition's input and output pins are budgeted at 60% of the period outside and 40% inside. The top thus has 533 ps to bring a signal from its register to a partition pin, and the partition has 356 ps, less uncertainty and setup, from the pin to its pin register. The project's flat-timing script checks the paths across the boundary as a whole.

The top's port budgets come from the specification's limits, and the first register of each interface is placed next to its pins.

==================  =============  ==========================
Interface           Outside        Inside, after uncertainty
==================  =============  ==========================
key input           355 ps         509 ps
bitmap load         490 ps         374 ps
survivor output     400 ps         464 ps
register port       4.0 ns         5.975 ns
scan, in shift      3.0 ns (30%)   6.975 ns
==================  =============  ==========================

The budget of an interface applies to its outputs too, ``key_ready``, ``load_ready`` and ``reg_ack`` included, which is why each handshake output leaves a register.

Change order
------------

After the base revision is signed off, the bank index becomes ``k[8:5] ^ k[12:9]`` in both the pick and the load path, without new flip-flops. In the lookup path only ``bank_of`` changes, and the row and bit stay as they are. The top does not know the bank mapping, so the top database stays frozen.

In the load path, bank bit 0 becomes ``k[5] ^ k[9]``, which is ``i[5] ^ load_addr[3]``. A word still fills one bank pair, with pair index ``load_addr[2:0] ^ load_addr[6:4]``, but when ``load_addr[3]`` is 1 its two 32-bit halves swap banks. The change therefore adds a swap of the two halves of the write data, 64 MUX2 cells, besides the XORs. For example, key 544 (bits 9 and 5 set) moves from bank 1 to bank 0. It is bit 32 of word 8, and because ``load_addr[3]`` is 1 the high half of that word now goes to bank 0.

Load data stays in key order in both revisions, and the loader must not change. The change moves where a key's bit is stored, never what the loader writes, so the results at the ports are the same for every sequence of loads and lookups. Only the conflict pattern changes.

The base revision is built so that the change fits as an ECO:

- The bank-index paths (request register through the bank decode into the pick) and the load-write paths (load register through the bank select to the SRAM pins) keep 60 ps of setup margin at SS.
- Spare cells are placed in four groups, one in each channel under the lower bank row, at the centroid of the request and load pin registers in that channel (the middle of the channel where it has none). Each group holds 4 XOR2, 16 AO22 (a MUX2 with a shared inverted select), 2 inverters, 2 buffers and a tie cell, so that together they match the change's 16 XOR2 and 64 MUX2 (flow/dim_probe/global_place.tcl).
- At most 2% of the partition's cells, about 440, may be moved.

The change needs about 16 XOR2 cells in the bank decode of the four lanes, 3 in the pair index and the 64 MUX2 cells of the swap. The partition outline, pins, macro placement and clock tree are frozen, as is the top database. The ECO is a script on the routed partition, proved equivalent to the changed RTL, and the RTL and test changes are a patch in eco/. ``make`` builds both revisions from the frozen database and the patch, and the revised partition has a sign-off configuration of its own with the same limits and a table of the frozen items. All eight instances and the top are signed off again on it.

The revision lives in eco/ as three patches: the RTL change (``bank_of`` in ``bsf_pkg``), the testbench, and tests of the reference model. ``make rev_xor`` copies rtl/, tb/ and model/ to build/rev_xor and applies them, and a hunk that needs fuzz stops it. Synthesis of the copy (``make rev_xor-synth``) maps 1,652 flip-flops, as the base does. Elaborated, ``bank_of`` stands in 22 places: the four lanes, the two halves of a load and the 16 pool slots, whose bank registers load ``bank_of`` of the parked key. In the RTL, bits 8:5 of a parked key feed nothing but that register, so the ECO can drive the slots' existing select of those bits from the lanes' new bank decode instead of adding 64 XOR2 in the slots.

The testbench takes ``+revision=xor``. Its default is the base revision, and on the base RTL its runs give the same figures as before. The ``remap`` run covers the new conflict pattern and the revised layout. Groups whose four keys of a dimension share bits 8:5 but not bits 12:9 replay three lookups per dimension in the base and none in the revision, and groups that share only the revised bank do the reverse. The run checks the ``REPLAYS`` counters after one group of each kind at idle and after back-to-back streams of each, and a stream that spreads must be taken one group a cycle. It then loads a burst of 16 words in each dimension, one for each value of ``load_addr[6:3]``, which reaches every bank pair in both half orders, and reads back every bit of every word. The bench allows twelve runs, so the revision's configurations (signoff/dim_probe_xor.toml and signoff/kirtle_bsf_xor.toml) hold ``reg_reset``, which tests only the top's register port, as an extra bench that counts for mutants and coverage. They also list the frozen items against the start database and carry the revision's own targets: at most 2% of the partition's cells moved, and no negative setup slack at SS once the change has used its 60 ps.

On the patched RTL the bench passes at both levels, with 4.00 rows a cycle on the workload. The mutant check catches 29 of 30 and 18 of 20 in control logic in the partition, and 29 of 30 and 19 of 20 at the top, with the same survivors as the base revision (the reset into the completion buffer, the root-gate enable, the load term of ``busy`` and one age bit of the pool). The runs ``remap``, ``hotbank`` and ``registers`` fail when the bench is told the wrong revision, and ``remap`` also fails on RTL that keeps the base mapping in the load path alone.

RTL freeze
----------

The RTL of both levels is frozen from commit 45f2cb5 on, with 100% of lines and branches covered in the partition and 99.5% and 98.9% at the top. A later RTL change needs a reason from a report, a review or a failing test. The top's clock structure is unchanged by the freeze: the storage gate stays, and synthesis keeps the enables of the registers behind it and of the key skid in the data path, so that no leaf gate nests under it.
