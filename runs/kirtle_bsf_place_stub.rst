Top placement on a stub partition view
======================================

Commit 50ba540, make kirtle_bsf-place with a stub dim_probe abstract (151.2 x 116.64 um, the partition's pins on its south edge, a plain Liberty). The top RTL was the first complete version. Timing at SS with 5% derate and 25 ps uncertainty, ideal clocks, placement parasitics.

The top placed at 14,964 cells (3,167 buffers and 2,915 registers, taps and endcaps not counted) in a die of 644.1 x 321.0 um with a 78 um spine. Setup missed by 232 ps, and almost every failing path started at a handshake input and fanned out to a wide enable:

==========================  ===============================  =========  ======
From                        To                               Endpoints  Worst
==========================  ===============================  =========  ======
``key_valid``               ``u_key_skid.spill_keys``        543        -232
``key_valid``               ``row_next``, ``groups_in``      54         -226
``load_valid``              arbiter, ``key_ready``           9          -226
``out_ready``               ``rows_out``                     29         -207
``out_ready``               ``out_row_id``, ``out_mask``     132        -187
``out_ready``               alignment FIFO pointers          56         -149
``head_mask``               ``head_keys``                    244        -131
==========================  ===============================  =========  ======

The input delays leave 534 ps (key), 399 ps (load) and 489 ps (output) inside the cycle, and the placer had spread the skid registers up to 456 um from the west pins because they also drive the key bus to every partition. A placement fence for the port registers made the global placer diverge (GPL-0305, GPL-0307), because each region is charged with the area of every fixed tap on the die.

We fixed it in the RTL instead. Port inputs now drive only one-bit valid flags: the skid's data registers load from registered state, the counters and row IDs advance from a registered accept strobe, ``load_valid`` is registered at the port (the interface now lets ``key_ready`` fall on the second edge), and the output is a two-entry queue whose data registers are written from registered state, so ``out_ready`` reaches only a few flops.

Not checked in this run: clock tree, routing, the real partition view, scan chains.
