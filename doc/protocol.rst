Link and replay-pool protocol
=============================

Every partition talks to the top over two links, ``req_*`` from the top and
``res_*`` back to it. Inside the partition, the pick and the replay pool decide
which request reaches each SRAM bank in each cycle, and the completion buffer
puts the results back in group order. These rules carry the partition's
correctness, so we checked them with two small Murphi models before the RTL was
written. This page states the rules as the RTL must implement them, what the
models contain, and what they found.

Push-with-stop links
--------------------

Both links work the same way. The receiver drives ready from a register. The
sender samples that ready into a register of its own, and decides to send a
beat (valid high for one cycle) only in a cycle in which that sampled ready is
high. The receiver
must take every beat that arrives and write it into its FIFO, so it lowers ready
early enough to leave room for every beat that is already on its way.

When the receiver computes ready at a clock edge, three beats can still arrive
that its FIFO count does not include yet:

* the beat in the data register, captured at this same edge (the partition's pin
  register on ``req``, the partition's output register on ``res``),
* the beat that the sender sends in this cycle on the old sampled ready,
* the beat that the sender sends in the next cycle, on the ready that was high
  in this cycle.

The rule, for ``req_ready`` at the request FIFO and for ``res_ready`` at each
alignment FIFO, is:

    Ready is registered, and is high in the next cycle only if the FIFO, after
    this edge's write and read, has at least three free entries.

"After this edge's write and read" means the FIFO's own next count, which
includes the beat written from the pin register at this edge and credits the
entry read at this edge. The beat captured into the pin register at this edge
is not counted, because it is one of the three. Every register added on either
path adds one beat, so a key-bus stage, a result-transport stage or a second
register on a ready each raise the margin to four.

A FIFO sustains one beat per cycle only if ready never falls while its consumer
reads every cycle. In that state the FIFO holds one entry after each edge, so
the depth must be at least the margin plus one. The request FIFO therefore
holds four groups. The alignment FIFOs hold eight, which leaves room for skew
between dimensions.

Pick and replay pool
--------------------

Groups of four requests wait in the request FIFO. The head group enters the pick
only in a cycle that starts with a free completion-buffer slot and at least four
free pool slots, both taken from registered state. It takes the completion slot
at the tail of the buffer, and each request carries that slot and its lane as
its tag.

In each cycle, for each bank, the pick grants the oldest valid request among the
pool entries and the entering group. Pool entries are ordered by the age matrix,
every pool entry is older than every new request, and among the new requests a
lower lane is older. So a pool entry never loses to a new request for its bank.
A granted pool entry clears its valid bit at the end of the cycle. At the start
of the cycle, four slots are reserved from the registered free vector (the four
lowest-numbered free slots, lane l taking the l-th), and every new request that
loses is written into its lane's reserved slot as the youngest entry. Slots
freed by this cycle's grants are reused from the next cycle on. Reserved slots
that are not needed stay free.

The grant is registered and drives the bank in the next cycle, and the result
bit is written into its completion slot and lane at the end of the cycle after
that. The head completion slot retires into the output register when all four
lanes are done at the start of a cycle and the sampled ``res_ready`` is high.

Because a group enters with four slots free and every bank with a pool entry
grants one, the pool never holds more than ``POOL_DEPTH - 1`` entries after a
cycle (15 at the planned depth), and ``stat_replay`` is at most 4.

A load is accepted at the top only while no group is in flight: each accepted
group's beat has been taken at the output, or the group has been found to have
no survivor, so a beat waiting at the port holds the load. No group is sent in
the cycle of the load or the cycle after it. The load's pin register drives the
SRAM write in the cycle after acceptance, so a group accepted after the load
reads the new word, and no grant meets the load on a bank.

The models
----------

Both models are in ``model/murphi``. One rule firing is one clock edge, and the
rule's parameters are the inputs of that cycle, so every sequence of sends,
loads and stalls is explored. Idle slots and beats have their fields undefined,
so a read of a stale field is reported as an error.

``link.m`` is one link with its ready register, the sender's sampled-ready
register, one data register and the receiver's FIFO, with a sender that sends
or not and a consumer that reads or stalls in every cycle. The beats carry a
sequence number.

``pipeline.m`` is one partition with the top around it: the top's sender with
its sampled ``req_ready``, the pin registers, the request FIFO, the pool with
its age matrix, the pick, the grant and SRAM-output registers of every bank, one
bitmap bit per bank, the completion buffer, the output register, the top's
alignment FIFO with its ``res_ready`` register, the top's output stage as a
consumer that may stall, and the load path. It is cut down to the smallest size
at which requests collide:

======================== ======= ======
item                     model   design
======================== ======= ======
lanes per group          2       4
banks                    2       16
``POOL_DEPTH``           4       16
completion slots         2       16
request FIFO (groups)    4       4
alignment FIFO (groups)  4       8
ready margin, both links 3       3
======================== ======= ======

The pool holds two groups' worth of requests in both. The rules are written per
lane, bank and slot, so at two lanes and two banks every collision of the design
already occurs: two lanes of a group on one bank, a pool entry and a new request
on one bank, and groups still arriving after ready falls. The completion buffer
is the one size that does not scale. With two slots it limits the pool, which
then holds at most two entries of one bank, and it keeps the result link from
carrying more than two beats back to back. The result-link margin is therefore
checked in the link model, and in the pipeline model with three completion
slots as a fault run (below). A run of the design with three slots reached
20 million states in about five minutes, before its liveness check, with no
assertion failing, so it is kept out of ``make``.

Properties
----------

============ ================================================================
kind         checked
============ ================================================================
ownership    no beat or group arrives at a full FIFO, no pool slot is written
             while valid, a group never enters without its pool slots and its
             completion slot, no result is written twice or into a free slot
data         each result bit lands in the lane whose bank it read, and equals
             the bitmap as loaded, a lookup after a load sees the load
order        per bank, a pool entry never loses to a newer request, the age
             matrix agrees with the order of arrival, beats and result groups
             leave in order
exclusion    a load and a lookup never access one bank in one cycle
progress     from every state, all groups can retire and ``req_ready`` can
             return (link model: the FIFO can drain and the sender can send),
             and ready never falls while the consumer reads every cycle
============ ================================================================

Progress is a Rumur liveness property, so it holds if from every reachable
state some sequence of inputs reaches the goal, here with the top sending no
more groups and its output stage taking results. It does not assume fairness.
The pipeline model also has cover properties for a full request FIFO with
``req_ready`` low, a full completion buffer with the output stalled, two pool
entries of one bank, and a lookup after a load. A cover that is never reached
fails the run.

Results
-------

The models are run with ``make -C model/murphi`` (both models, which must pass)
and ``make -C model/murphi faults`` (the faulty variants, which must fail with
the expected message). Each verifier is built with ``rumur --threads 4`` and
``cc -O2 -mcx16``, and its log is written to ``build/murphi``. Times were taken
on the shared 15-core machine.

======================== =================================== ========= ===== ======
run                      change                              states    time  result
======================== =================================== ========= ===== ======
``link``                 none                                138       < 1 s pass
``pipeline``             none                                1,185,150 146 s pass
``link_margin2``         margin 2                            51        < 1 s error
``link_extra_stage``     second data register                159       < 1 s error
``link_ready_stage``     second ready register               80        < 1 s error
``link_depth3``          FIFO of 3                           4         < 1 s error
``pipeline_direct``      no request FIFO                     184       < 1 s error
``pipeline_direct_pool`` no request FIFO, 4 completion slots 842       < 1 s error
``pipeline_load``        load with groups in flight          286       < 1 s error
``pipeline_new_first``   new group ahead of the pool         297       < 1 s error
``pipeline_req_margin2`` request margin 2                    919,659   7 s   error
``pipeline_res_margin2`` result margin 2, 3 completion slots 2,393,091 28 s  error
======================== =================================== ========= ===== ======

Most of the ``pipeline`` time is the liveness check, which runs on one thread.
State counts of the failing runs vary a little between runs, because the
search is parallel.

Counterexamples
---------------

Each case below is the shortest failing sequence found, and each becomes a
directed test of the testbench.

Margin of two (``link_margin2``).
  From reset the sender sends every cycle and the consumer never reads. Ready
  falls only when the FIFO holds three, two more beats are already on their way,
  and the fifth beat reaches a full FIFO of four. Test: hold ``out_ready`` low
  while results stream, and separately stall a partition's FIFO while groups
  are sent back to back, then check that no group is lost.

Extra register without extra margin (``link_extra_stage``, ``link_ready_stage``).
  The same sequence with one more register on the data path or on ready and a
  margin of three drops a beat. Test: the same test, run on every build that
  adds a key-bus or result-transport stage.

FIFO one entry short (``link_depth3``).
  With three entries and a margin of three, ready falls as soon as the first
  beat of a stream is written, although the consumer reads every cycle, so the link cannot carry one
  beat per cycle. Test: with ``out_ready`` held high and uniform keys, check
  that ``req_ready`` and ``res_ready`` never fall.

No request FIFO (``pipeline_direct``, ``pipeline_direct_pool``).
  ``req_ready`` is high while the pool and the completion buffer have room for
  one group, and the group in the pin register must enter the pick. With groups
  sent back to back, the third group arrives when two groups already hold the
  two completion slots. With more completion slots, three groups with both lanes
  in one bank leave three pool entries, and the fourth group finds one free
  slot. Test: every key of a dimension in bank 0, groups back to back,
  ``out_ready`` toggling, with checks that every group retires and the replay
  counter matches the bench's count.

Load while groups are in flight (``pipeline_load``).
  A group is accepted, and a load two cycles later. The group's grant and the
  load's write reach the same bank in the same cycle. Test: raise
  ``load_valid`` two cycles after ``key_valid`` and check that the load waits
  until the group has left, then look up the loaded word.

New group ahead of the pool (``pipeline_new_first``).
  Two groups with both lanes in bank 0 are sent back to back. The first group's
  lane 1 waits in the pool, and the second group's lane 0 is granted ahead of
  it. Test: an assertion bound into the pick that a pool entry is granted
  whenever one is valid for the bank, run with the hot-bank test.

Request margin of two (``pipeline_req_margin2``).
  Groups with both lanes in bank 0 are sent every cycle while the output stage
  stalls. The completion buffer fills, the head group stops entering, and the
  fifth group reaches a full request FIFO of four. Test: the hot-bank test with
  ``out_ready`` low for a long stretch.

Result margin of two (``pipeline_res_margin2``).
  The output stage stalls while completed groups retire back to back, and the
  fifth result beat reaches a full alignment FIFO of four. Test: ``out_ready``
  low for long stretches and then random, with every group checked in order.

What the models leave out
-------------------------

The bitmap is one bit per bank, so row and bit selection, the two 32-bit halves
of a load and the bank mapping (including the change order's) are not modelled,
and every load writes both banks. The model has one partition, so the top's
eight alignment FIFOs, the AND, the compaction and disabled dimensions are left
out, and so are the register port, the counters, resets in mid-traffic and
clock gating. Group sequence numbers are kept modulo 2, which finds two groups
that swap places, and a lost group shows as a failure of the progress check.
The result bits are checked where they are written and are not carried to the
output, because the retire path moves a whole slot. Loads are sent by the top
without the arbiter's draining phase, which the model reduces to the rule that
a load needs nothing in flight.
