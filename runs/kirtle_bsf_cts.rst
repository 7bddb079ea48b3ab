Top clock tree: delay chains removed, leaves padded
===================================================

The tree of 97b0c3e spread the top's 3,028 registers -109 to +125 ps about the mean. Grouping the registers by the clock gates above them showed the cause: the tree builder's latency balancer (CTS-0033, 47 delay buffers) put chains of up to 12 buffers in front of the free registers and the leaf gates, placed from the clock pin at the die's south edge, while our entry buffers then moved the root to the spine centre, 150 um away. The free registers came out at 759 ps against 630 ps behind the nested storage gates, and within the free group the west end's leaves were 70 ps later than the centre's.

Fixes, in flow/kirtle_bsf/cts.tcl and flow/kirtle_bsf/synth.tcl (ba26f23, 45f2cb5):

* The balancer's chains are removed after the tree, and every leaf is padded with BUFx2 chains to the partitions' register latency (their view's clock tree path plus the tap arrival), in three passes; padding shared by a branch goes once at its input (flow/common/clock_pad.tcl).
* Registers behind the storage gate and the key skid's keep their enables in the data path, so no gate nests under another. The skid's enable comes from every partition's req_ready; behind a gate with its own subtree it missed the gating check by 430 ps.
* Gates with more than 24 loads are copied per 24 loads, and the lockup latches take the free clock instead of the gated clock of the last top register, whose gate copy had stood beside the partition pin with its enable wire across the die.
* The SDC is read again once the tree is final, so the port references follow the padded tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Spread at SS (ps)
     - Spread at FF (ps)
     - Setup after repair (ps)
     - Hold (ps)
   * - 97b0c3e, stock balancer
     - -109 to +125
     - -73 to +102
     - -274.8
     - -198.2 (not repaired)
   * - 45f2cb5, padded
     - -15.1 to +32.6
     - -19.3 to +34.7
     - -114.5 (TNS -3,635)
     - +14.0 (3,124 hold buffers)

The tree stage took 57 minutes, most of it in hold repair of 1,992 endpoints, mostly input ports to the skid and scan inputs, whose registers sit at the late end of the spread at FF. The remaining setup misses are the output stage's scan inputs (u_output.entry_row_id SI, -48 ps), scan_in ports whose first flop lies across the die (scan_in[3] to u_output.entry_row_id[230], -92 ps before repair), and leaf-gate enables. Global route of this tree read -158.3 ps setup and -104.9 ps hold before repair (skid scan inputs); it was stopped during hold repair when the session ended, so the top has no routed database. The partition views that this run used were written before the extraction fix and carry no wire parasitics.
