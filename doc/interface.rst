Kirtle-BSF interface
====================

Kirtle-BSF filters fact rows against up to eight dimension bitmaps. Each accepted group carries four rows of eight 17-bit surrogate keys, one key per dimension. A row survives when, for every enabled dimension, its key's bit is set in that dimension's bitmap. Disabled dimensions pass every row. The row IDs of the survivors leave on the output port in acceptance order, packed into the low lanes.

This document specifies what is seen at the ports and registers of the top level (`kirtle_bsf`) and at the ports of the dimension-probe partition (`dim_probe`). The testbench checks the top level against it, so every rule that the testbench needs is stated here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 889 ps (1.125 GHz). Every port except the register port is synchronous to its rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to ``core_clk``.
   * - ``reg_clk``
     - in
     - Register-port clock, 10 ns, asynchronous to ``core_clk``.
   * - ``reg_rst_n``
     - in
     - Register-port reset, active low, asynchronous to ``reg_clk``.

Each reset is taken through a reset synchronizer in its own domain and then through two more flip-flops, so that both its assertion and its release reach the logic on a clock edge. All other registers use synchronous reset. Reset behaviour is given under `Resets`_.

Top-level ports
---------------

Key row ``r`` of dimension ``d`` is ``key_data[(r*8+d)*17 +: 17]``. Output lane ``l`` is ``out_row_id[l*32 +: 32]`` with ``out_mask[l]``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Port
     - Direction
     - Width
     - Clock
   * - Key input
     - ``key_valid``, ``key_ready``, ``key_data``
     - in, out, in
     - 1, 1, 544
     - ``core_clk``
   * - Bitmap load
     - ``load_valid``, ``load_ready``, ``load_dim``, ``load_addr``, ``load_data``
     - in, out, in, in, in
     - 1, 1, 3, 11, 64
     - ``core_clk``
   * - Survivor output
     - ``out_valid``, ``out_ready``, ``out_mask``, ``out_row_id``
     - out, in, out, out
     - 1, 1, 4, 128
     - ``core_clk``
   * - Register port
     - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - in, out, in, in, in, out
     - 1, 1, 1, 8, 32, 32
     - ``reg_clk``
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 33, 33
     - see `Scan`_

A valid never waits for its ready: ``out_valid`` rises whether or not ``out_ready`` is high, and the design never needs ``key_ready`` or ``load_ready`` high before the host raises ``key_valid`` or ``load_valid``. Every output leaves a register, except ``out_mask`` and ``out_row_id``, which are a multiplexer of two output-queue registers with a registered select, gated to 0 while ``out_valid`` is low. The valid/ready ports follow the usual rule: a transfer happens on a rising edge of ``core_clk`` at which both valid and ready are high. Once valid is raised, the sender keeps it and the data stable until the transfer.

Key input
---------

Each transfer on the key input is one group of four rows. The group takes the row IDs ``row_next``, ``row_next+1``, ``row_next+2`` and ``row_next+3`` for rows 0 to 3, and ``row_next`` then advances by 4, wrapping at 2^32. The group also captures ``DIM_ENABLE`` as it is accepted and uses that mask for its whole life.

``key_ready`` is low while the core is in reset, while a bitmap load is pending or in progress (see `Load and lookup exclusion`_), and while the design has no room for another group. Peak throughput is one group (four rows) a cycle. The sustained throughput on uniform random keys, all dimensions enabled and ``out_ready`` held high, is at least 3.4 rows a cycle.

Survivor output
---------------

Each accepted group with at least one survivor produces exactly one output beat. A group with no survivor produces no beat. Beats leave in the order in which their groups were accepted.

In a beat, the survivors of the group fill the low lanes in row order: the first survivor (lowest row) is in lane 0. ``out_mask`` is a thermometer code (``0001``, ``0011``, ``0111`` or ``1111``) that marks the filled lanes. Unfilled lanes carry a row ID of 0. While ``out_valid`` is low, ``out_mask`` and ``out_row_id`` are 0.

For example, with dimensions 0 and 3 enabled, a group accepted with ``row_next = 100`` whose rows 1 and 3 have both keys set in their bitmaps gives one beat with ``out_mask = 0011``, lane 0 = 101 and lane 1 = 103, and lanes 2 and 3 = 0. With no dimension enabled, every row survives and the beat carries all four rows.

Latency is counted from the cycle in which ``key_valid`` and ``key_ready`` are both high to the first cycle in which the group's beat is on the output with ``out_ready`` high. With no bank conflict and ``out_ready`` held high it is 8 core cycles, and it is never more than 11 cycles without conflicts (see the pipeline in the plan). A group accepted with ``DIM_ENABLE`` = 0 is sent to no partition, and its beat is on the output 3 cycles after acceptance, behind the beats of earlier groups.

Bank conflicts add latency, but a lookup that waits in the replay pool is served ahead of every later lookup to its bank. So the latency stays bounded whatever the keys: a group's beat is on the output within 64 core cycles of its acceptance whenever ``out_ready`` stays high from its acceptance until its beat. For example, with all keys of a dimension in one bank the partition serves one lookup a cycle, takes a group every four cycles, and the latency then repeats 34, 37 and 40 cycles (reference model, ``POOL_DEPTH`` 16).

Bitmap load
-----------

A load writes one 64-bit word of one dimension's bitmap. ``load_addr`` is a word index in key space: bit ``i`` of ``load_data`` is the bit of key ``{load_addr, i[5:0]}`` of dimension ``load_dim``. So the 128K-key bitmap of one dimension is 2048 words. The bitmap layout seen by the loader is this key order in every revision of the design, including the revised bank mapping of the change order, and the loader must not change with it.

The bitmaps are not reset. Their content after power-up is undefined until loaded.

Load and lookup exclusion
~~~~~~~~~~~~~~~~~~~~~~~~~

``key_ready`` and ``load_ready`` are driven by one registered arbiter and are never high in the same cycle. The arbiter works as follows:

1. While no load is waiting, ``key_ready`` is high when there is room for a group.
2. ``load_valid`` is registered at the port, so ``key_ready`` falls on the second rising edge after ``load_valid`` rises. A group may still be accepted in the cycle in which ``load_valid`` first rises and in the one after it.
3. Every accepted group then drains: its beat is taken at the output, or it is found to have no survivor.
4. ``load_ready`` rises, within 8 cycles after ``load_valid`` rises when nothing is in flight. Every cycle with ``load_valid`` and ``load_ready`` high is a transfer, so a burst of loads is taken back to back.
5. When ``load_valid`` is low in a cycle in which ``load_ready`` is high, ``load_ready`` falls on the second rising edge after it. A load offered in between is still taken. ``key_ready`` rises again only after the last accepted word has been written to its SRAM, so a group accepted after a load sees the load, and within 8 cycles after ``load_ready`` falls unless another load is waiting.

A waiting load is therefore accepted after the groups already accepted have drained, however busy the key input is. If ``key_valid`` and ``load_valid`` rise in the same cycle while idle, the group is accepted first and sees the old bitmap, and the load follows. Loads to the same address take effect in order, so the last one wins.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
2. The design performs the access in the core domain and raises ``reg_ack``. For a read, ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The design lowers ``reg_ack``. The host may start the next access once it sees ``reg_ack`` low.

While the core is out of reset, ``reg_ack`` rises within 8 ``reg_clk`` cycles of the rise of ``reg_req``. ``reg_clk`` may be stopped while ``reg_req`` and ``reg_ack`` are low and ``reg_rst_n`` is high; the core keeps filtering.

``reg_rdata`` is 0 whenever ``reg_ack`` is low, and 0 during the acknowledge of a write. The host must hold ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable from the rise of ``reg_req`` to the rise of ``reg_ack``.

A write takes effect on one core clock edge between the rise of ``reg_req`` at the port and the rise of ``reg_ack``, and a read returns the values of one core cycle in that time. A group accepted before ``reg_req`` rises uses the old value, and a group accepted after ``reg_ack`` rises uses the new value. A group accepted in between uses either the old or the new value of each register, never a mix of bits. If a ``ROW_BASE`` write takes effect while a group is being accepted, that group takes its row IDs from the old ``row_next`` and the next group starts at the written value.

Register map
~~~~~~~~~~~~

``reg_addr`` is a byte address. Registers are 32 bits wide at multiples of 4. Every access is acknowledged. An address that is not in the table (including one with ``reg_addr[1:0]`` not 0) reads 0 and ignores writes. Writes to read-only registers are ignored. Reads have no side effects. The counters wrap at 2^32 and are cleared only by the core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``DIM_ENABLE``
     - RW
     - 0
     - Bit ``d`` enables dimension ``d``. Bits 31:8 read 0.
   * - 0x04
     - ``ROW_BASE``
     - RW
     - 0
     - A write sets ``row_next``. A read returns ``row_next``, the first row ID of the next group.
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - Bit 0: a group is in flight, from the cycle after its acceptance until its beat is taken or the output stage finds that it has no survivor. Bit 1: a load is waiting or in progress, from the second cycle after ``load_valid`` rises until ``key_ready`` rises again. Bits 31:2 read 0.
   * - 0x10
     - ``ROWS_IN``
     - RO
     - 0
     - Rows accepted, 4 per group.
   * - 0x14
     - ``ROWS_OUT``
     - RO
     - 0
     - Survivors sent: the number of ones in ``out_mask`` of every beat taken.
   * - 0x18
     - ``GROUPS_IN``
     - RO
     - 0
     - Groups accepted.
   * - 0x20 + 4d
     - ``REPLAYS0`` to ``REPLAYS7``
     - RO
     - 0
     - Lookups of dimension ``d`` that lost a bank conflict and entered the replay pool.

The counters count on the edge after the transfer that they count. A counter read in that window returns the value before or after the count; the choice is free.

A lookup enters the replay pool when, in the cycle in which its group enters the pick, its bank already holds a request in the pool or a lower row of the same group has the same bank. So a single group sent to an idle partition with all four keys of a dimension in one bank adds exactly 3 to that dimension's ``REPLAYS`` counter, and a group whose four keys fall in four different banks adds 0. Under continuous traffic on one bank each group adds 3 or 4.

Resets
------

Each reset must stay low for at least three cycles of its own clock: 2.67 ns for ``core_rst_n`` and 30 ns for ``reg_rst_n``. The times of assertion and release are otherwise free.

Core reset alone
~~~~~~~~~~~~~~~~

While ``core_rst_n`` is low, and for a few cycles after it rises, ``key_ready``, ``load_ready`` and ``out_valid`` are low and the register port gives no acknowledge. The reset clears every pipeline, FIFO, counter and register: groups in flight are dropped and produce no beat, ``DIM_ENABLE`` returns to 0 (every dimension disabled), and ``row_next`` to 0.

The falling edge of ``core_rst_n`` reaches the logic on the third rising edge of ``core_clk`` after it, so a transfer may still be accepted on the first three edges. Such a transfer is dropped with the rest. From the fourth edge on, ``key_ready``, ``load_ready`` and ``out_valid`` are low.

The bitmaps are kept through a core reset, except that a load word accepted in the 8 core cycles before ``core_rst_n`` falls may be lost and must be loaded again. Words accepted earlier are in their SRAMs.

A register access is in progress from the rise of ``reg_req`` until ``reg_ack`` rises. One that is in progress when the core is reset is completed after the core leaves reset: its write then takes effect on the reset values, even if the core had already performed it before the reset, since the reset clears it, and a read returns the values after the reset. A write acknowledged before ``core_rst_n`` falls is cleared by the reset like any other register. The register port acknowledges no access while the core is in reset.

After ``core_rst_n`` rises, the first group or load may be offered in the very next cycle. It is accepted once the core is out of reset, no later than 16 core cycles after ``core_rst_n`` rises. If a group and a load are offered together, the group is taken within that time (``key_ready`` is then high for one cycle) and the load follows the arbitration rules above. A register access offered in the first cycle is acknowledged once the core is out of reset.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` clears only the register port's side of the handshake: ``reg_ack`` and ``reg_rdata`` are 0 from the third rising edge of ``reg_clk`` after ``reg_rst_n`` falls until a new access is acknowledged. The core keeps filtering, and its registers and counters are unchanged. An access in progress when ``reg_rst_n`` falls is abandoned, and its write takes effect once or not at all, also when a core reset overlaps. The host may start a new access in the first ``reg_clk`` cycle after ``reg_rst_n`` rises. It is acknowledged once the previous access has been closed in the core domain.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``scan_en``
     - Shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - Held high in every test mode. Bypasses the reset synchronizers, so the resets come straight from the reset ports.
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - Core-clock chains. Chain ``4d+c`` passes through chain ``c`` of partition ``u_dimd`` and a share of the top's core registers.
   * - ``scan_in[32]``, ``scan_out[32]``
     - The ``reg_clk`` chain, holding only the register port's registers.

In the functional mode ``scan_en`` and ``test_mode`` are held low. Scan shift runs at 10 ns on both clocks.

Partition interface
-------------------

The top drives each partition over two push-with-stop links and a load bus. Every partition input is captured in a register at its pin, and every output leaves a register at its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from a top register.
   * - ``req_valid``, ``req_ready``, ``req_keys``
     - in, out, in
     - 1, 1, 68
     - Lookup request link. Lane ``r`` is ``req_keys[r*17 +: 17]``.
   * - ``ld_valid``, ``ld_addr``, ``ld_data``
     - in, in, in
     - 1, 11, 64
     - Load bus. A beat with ``ld_valid`` high is always taken.
   * - ``res_valid``, ``res_ready``, ``res_hits``
     - out, in, out
     - 1, 1, 4
     - Result link. ``res_hits[r]`` is the bit of lane ``r``'s key.
   * - ``busy``
     - out
     - 1
     - A request, result or load is inside the partition.
   * - ``stat_replay``
     - out
     - 3
     - Lookups that entered the replay pool in the previous cycle, 0 to 4.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Scan.

On a push-with-stop link the receiver drives ready from a register, and the sender samples it into a register of its own. The sender sends a beat (valid high for one cycle) only in a cycle in which its sampled ready is high, and the receiver takes every beat that arrives. Because of these registers and the receiver's pin register, up to three beats can still arrive after the receiver decides to lower ready, so the receiver keeps ready high only while it has room for at least three more beats beyond those it holds. The margin is derived and model-checked in the protocol document. ``res_hits`` is 0 while ``res_valid`` is low.

A partition answers its requests in the order received, one result beat per request beat, with a latency of its own that depends on bank conflicts. The top sends a group only to the enabled dimensions of that group, and all of them in the same cycle.

The load bus carries a word only while no lookup is in flight. The partition writes both 32-bit halves of the word in one cycle, to the two banks that the bank mapping gives.
