.. ----------------------------------------------------------------------------
.. plan.rst   Specification of the issue scheduler
.. ----------------------------------------------------------------------------

=======================================
Sandakan-IQ Issue Scheduler: Datasheet
=======================================

1 Design
========

The issue scheduler takes up to four renamed micro-ops per cycle from a
credit-based dispatch link, predicts the cycle in which each op's sources will
be ready, and steers the op into one of six in-order issue queues or into a
wakeup-select window. Six issue ports take a ready queue head first and
otherwise a window pick. An op with ready sources that enters an empty queue
is on its issue port six cycles after it is on the dispatch port.

The block is one flat level, ``issue_scheduler``, on ASAP7 at 900 MHz
(1.111 ns). It holds about 48,000 cells and twelve ``fakeregfile_32x46``
two-port macros, two per queue. A flat level is used because the one-cycle
steering loop and the result-tag broadcast reach every unit, so a partition
edge would cut the tightest paths.

The ports, fields and register map are given in the Interface Specification.
This document gives the behaviour cycle by cycle, which the reference model in
``model/`` follows exactly.

2 Units
=======

The units are listed below in the order of the data flow. Each is one module
in one file of ``rtl/``.

=====================  =========================================================
Unit                   Contents
=====================  =========================================================
``dispatch_buffer``    port register, 16-entry op buffer, credit count and return
``ready_time``         128 predicted ready stamps and producing queues, reads,
                       forwarding, latency sums, the masked maximum and the
                       tail compares
``steering``           six tail stamps and finished flags, queue allocation,
                       stall decision, tail update
``scoreboard``         128 ready bits, set by result tags, cleared at steering
``issue_queue``        pointers, two ``queue_sram`` banks, head register, head
                       check, flush drain (six instances)
``queue_sram``         wrapper around one ``fakeregfile_32x46`` (twelve)
``issue_window``       ``WINDOW_ENTRIES`` entries, tag wakeup, age matrix, pick
                       of two
``issue_select``       six port multiplexers and issue registers
``config_ring``        ring chain, shadow and handshake on ``ring_clk``
``config_regs``        active configuration on ``clk``
``clock_gate``         wrapper around the integrated clock gate cell
``sync_cell``          wrapper around a two-flop synchroniser
=====================  =========================================================

3 Pipeline
==========

A group is the set of up to four ops that advance together from the buffer.
The stages are shown below for an op that is on the dispatch port in cycle 0.
Each stage ends at the clock edge that starts the next cycle.

=====  ======  =================================================================
Cycle  Stage   Work
=====  ======  =================================================================
0      port    op on ``disp_uop_N``, captured into the port register
1      R1      group taken from buffer and port register, table and
               scoreboard reads, dependences inside the group, latency sums
2      R2      forwarding from the groups in S and W, masked maximum, stamps
3      S       steering, tail update, table write, scoreboard clear
4      W       queue write or head bypass, window insert
5      H       head check against scoreboard and pin tags, window pick, port
               select
6      issue   op on ``iss_uop_N``
=====  ======  =================================================================

Stages R1, R2 and S advance together. When S stalls, the groups in R2 and S
hold, no group is taken from the buffer, and W receives an empty group. W and H
never stall. So the latency of 6 cycles is two cycles inside the limit of 8.

4 Time stamps
=============

A free-running 11-bit cycle counter ``now`` is cleared by a core reset and
counts every cycle. Stamps are compared modulo 2048: a stamp ``a`` is no later
than ``b`` when ``(b - a) mod 2048 < 1024``, and ``wmax`` is the later of two
stamps by this rule. With at most 64 ops in flight and class latencies of at
most 15 cycles, no prediction lies more than 960 cycles from ``now`` while
every tag comes by its predicted cycle, so the comparison holds. A later tag
can leave terms that are not ordered. Section 6.3 gives the result, and only
the prediction is affected.

5 Dispatch buffer and credits
=============================

The port register captures the four slots at every edge, with no enable and
no reset, so that each dispatch pin drives one flop beside it. Its ops count
only through the op count of the buffer and port register, which a core reset
clears, so slots captured during a reset are never taken. A group
of up to four ops is taken in R1, oldest first, from the buffer and then from
the port register, in every cycle in which the pipeline advances. Ops of the
port register that are not taken enter the buffer at the same edge. The buffer
and port register together never hold more than 16 ops, because each op on
the link spends one credit.

An op's credit is freed in the cycle in which the op leaves the buffer or port
register, either into R2 or by a flush. Freed credits join a pending count, and
the return register takes the smaller of 7 and the pending count at each edge:

::

   returned = min(7, pending + freed)
   pending' = pending + freed - returned

A core reset sets the pending count to 16 and holds the return at zero for 16
cycles after the reset ends. The credits are therefore on ``cred_return`` as 7,
7 and 2 in cycles 16, 17 and 18 after the reset ends, and the dispatcher must be
out of reset and counting by cycle 16. This margin covers a dispatcher whose own
reset synchroniser releases it up to 16 cycles after the block.

The credit loop is three cycles: an op on the port in cycle 0 frees its credit
in cycle 1, the credit is on ``cred_return`` in cycle 2, and the dispatcher may
spend it in cycle 3. Sixteen credits over a three-cycle loop sustain four ops
per cycle with one group of slack. A dispatcher that spends a credit one cycle
later still sustains four ops per cycle.

6 Ready-time prediction
=======================

6.1 Table
---------

The ready-time table holds, for each of the 128 physical registers, an 11-bit
predicted ready stamp and a 3-bit producing queue (0 to 5, or 7 for the window
or no queue). A core reset clears every stamp to 0 and every queue to 7.

6.2 Source times
----------------

For a group taken in R1 in cycle ``c``, the base stamp is ``base = now + 2``,
the cycle in which the group reaches S without a stall. The table and the
scoreboard are read as they stand at the start of cycle ``c``. The time of a
valid source ``s`` of op ``i`` is chosen by the first rule that applies:

1. An older op ``k`` of the same group has a valid destination equal to ``s``:
   the time is ``dest(k)`` of the youngest such ``k``. The source has no
   producing queue.
2. An op of the group in S has a valid destination equal to ``s`` (the
   youngest such slot): the time is that op's ``dest``. Its producing queue is
   the queue that S chooses for it, which is taken from the W registers when
   this group reaches S.
3. An op of the group in W has a valid destination equal to ``s`` (the
   youngest such slot): the time is that op's ``dest`` and the producing queue
   the one it was given.
4. The scoreboard bit of ``s`` was set: the time is ``base``, and the source
   is ready, with no producing queue.
5. Otherwise the time and producing queue are the table's.

Rules 2 and 3 are applied in R2, where the groups in S and W are the two
groups that had not yet written the table when this group read it. While a
stall holds a group in R2, the forwarded values are written back into its R2
registers at the end of each cycle, so they survive the older group leaving W.
Likewise a producing queue taken from W under rule 2 is written back into the S
registers while the consumer is held in S.

The stamp of rule 3 is already taken at the end of R1, since the group that
will be in W is then in S with its stamps settled. Its producing queue is
chosen in S in the same cycle and is therefore taken in R2.

6.3 Op stamps
-------------

::

   ready(i) = wmax(base, time(src1), time(src2))      over valid sources
   dest(i)  = ready(i) + latency(class(i))            modulo 2048

The latency is the active configuration's latency for the op's class, read in
R1. The definition is sequential over the group, and the RTL computes it as
latency sums along the dependences inside the group (R1) and one masked
maximum per op (R2).

The tail compares of section 7.1 are made in R2 against the terms of the
maximum, not against the stamp. Each queue tail, and each stamp of the group in
S that may become a tail, is compared with every term, and the winning term
selects the result, so the compares run beside the maximum. The list holds the
base plus the longest latency sum into the op, then the source times of each op
of the group that feeds it, from slot 0 up to the op itself, src1 before src2,
each plus the latency sum from that op. A term wins when it is not no later
than any active term before it in the list and every active term after it is no
later than it, so of two terms exactly 1024 apart the later in the list wins.
At most one term wins. None wins only when the active terms are not ordered
modulo 2048, and ``ready(i)`` and ``dest(i)`` are then both 0, so the compares
against 0 are taken. The order of a source against a producer inside the group
(section 6.4) is formed from the producer's terms in the same way.

6.4 Preferred queue
-------------------

The critical source of an op is the valid source with the later time, src1 on a
tie, among the sources that are not ready by rule 4. Its producing queue (0 to
5) is the op's preferred queue. An op with no such source, or whose critical
source has producing queue 7 or comes from its own group, has no preferred
queue.

6.5 Table write
---------------

At the end of a cycle in which S steers its group, each op with a valid
destination writes ``dest(i)`` and its chosen queue (7 for the window) into the
table entry of its destination. Where two ops of a group name the same
destination, the younger wins.

The RTL writes the stamp at that edge and the producing queue one cycle later,
from the W registers, and R1 takes the queue of a source from the group in W
that is still writing it. Every read therefore sees the values given here,
while the queue write no longer waits for the allocation of S.

7 Steering
==========

7.1 Tails
---------

Each queue ``q`` has a tail stamp and a finished flag. A queue is eligible for
op ``i`` when it is available and its finished flag is set, or its tail is no
later than ``ready(i)``. A queue is available when it is enabled, holds fewer
than 64 ops (counting an op in W bound for it), and is not draining after a
flush (section 10). The finished flag is set at the end of any cycle in which
the tail is no later than ``now``, and cleared when an op is appended. A
finished queue is eligible for every op, whatever its tail, so a queue that has
idled for more than 1024 cycles is never taken for a busy one. The flag is set
by a core reset, and when an append and the setting condition fall in one cycle
the append wins.

Queue occupancy and the valid window entries are taken as they stand at the
start of the cycle, so an op issued or picked in the same cycle still counts.

7.2 Allocation
--------------

S allocates the valid ops of its group in slot order. Each op takes:

1. its preferred queue, if eligible and not taken by an older op of the group;
2. otherwise the lowest-numbered eligible queue not taken by an older op;
3. otherwise the window.

So each queue takes at most one append per cycle, and an op that loses its
queues to older ops of the group goes to the window.

7.3 Stall
---------

The window is usable when its configuration bit is set or fewer than four
queues are enabled, since a group of four needs four queues or the window. An
op may need the window when it has no more eligible queues than there are
older valid ops in its group, because each older op takes at most one queue.
The group stalls, with no effect at all in that cycle, when:

* the number of its ops that may need the window exceeds the free window
  entries (``WINDOW_ENTRIES`` less the valid entries less the window-bound ops
  in W), taken as zero while the window is not usable;
* a registered flush is present (section 10), even with S empty, so R1 takes
  no group in the flush cycle.

The stall is decided from the eligible sets alone, ahead of the allocation, so
that the hold of R1, R2 and S does not wait for the slot-order chain. A group
that advances therefore always finds room for the ops that do go to the
window.

The RTL counts the window entries from the stored valid bits. An entry picked
in cycle ``t`` stays valid there until the end of its issue cycle ``t + 1``,
and the takes of cycle ``t + 1`` are added back as room, so the count is the
one of section 7.1.

Otherwise, at the end of the cycle, the ops move to W with their choices, each
chosen queue's tail becomes the op's ``dest`` and its finished flag is cleared,
the table is written, and the scoreboard bits of the valid destinations are
cleared.

8 Scoreboard
============

The scoreboard holds one ready bit for each physical register. A core reset
sets every bit, because the registers mapped at reset hold architectural values
that no op in flight will produce. At the end of each cycle the bit of every
valid result tag on the pins is set, and the bits of the destinations steered
in S are cleared. When both name one register, the clear wins, because a tag
for a register that is being allocated again belongs to an older producer.

9 Issue queues and memories
===========================

9.1 Behaviour
-------------

Each queue is an in-order list of up to 64 ops. An op steered to queue ``q`` is
appended at the end of W. The head is the oldest op. In each cycle the head is
issued, dropped by a flush drain, or kept. The behaviour is exactly that of one
64-entry memory per queue, and the reference model keeps each queue as a plain
list.

9.2 Banking
-----------

Entry ``n`` of the circular queue lies in bank ``n mod 2`` (even or odd) at
address ``(n div 2) mod 32``, and the read and write pointers are 7 bits wide.
The head register holds the oldest entry. The head that follows an issue in
cycle ``t`` is entry ``read + 1``; since whether the head issues is known only
late in cycle ``t``, both candidates, entries ``read + 1`` and ``read + 2``, lie
in opposite banks and both banks are read in cycle ``t - 1``. In cycle ``t``
the bank multiplexer, selected by a register, passes the right word into the
head register. A word written at the edge at which it is read is taken from a
write bypass register, since the macro's read data is undefined then. An op
appended to a queue that is empty, or that empties in the same cycle, is loaded
straight into the head register from W.

9.3 Head check
--------------

In cycle ``t`` the head is ready when each valid source has its scoreboard bit
set or matches a valid result tag on the pins in cycle ``t``. A ready head is
issued unless a registered flush is present and the head is younger than the
flush's ROB id. So an op whose last source tag is on ``res_tag_N`` in cycle
``t`` is on its issue port in cycle ``t + 1``.

The scoreboard bits and the flush and drain ages of both candidate heads are
read from registers, so only the tag compare follows the pins. The pop of a
queue, an issue or a drain drop, still comes late in the cycle and selects
no next value directly. The queue state is held for both outcomes of
the pop, kept and popped, and both are written at every edge. A register of
the pop picks one of them in the next cycle. The held values are listed
below.

====================  =====  ==================================================
Value                 Flops  Pick
====================  =====  ==================================================
head word             92     head select, on the queue clock
read pointer          14     state select, on ``clk``
count                 14     state select
drain flag            2      state select
last room and full    2      state select, from the kept count at 63 and 64
====================  =====  ==================================================

The queue clock stops only while the queue is empty and takes no append, and
both head words then hold the same value, so the head select may run on it.
The state select picks registers on ``clk`` and runs on ``clk`` itself. Both
selects reset through the pop, which is held low in reset, so that no gate
follows it. Each pop then drives two flops.

10 Flush
========

10.1 Ages
---------

The ROB id is 7 bits. Op A is younger than B when ``(A - B) mod 128`` lies in
1 to 63.

10.2 Squash
-----------

``flush_id`` is registered at the pin. In the next cycle, the flush cycle, every
op younger than its id is squashed in the port register, the buffer, R2, S and
W, and every such window entry is cleared at the end of the cycle. Window
entries younger than the id are not picked, and queue heads younger than the id
are not issued, in the flush cycle. S stalls in the flush cycle, so R1 takes no
group. Credits of ops squashed in the port register or buffer are freed in the
flush cycle. From the second cycle after the flush is on its pin, no younger op
is on an issue port.

10.3 Queue drain
----------------

At the end of the flush cycle each queue that still holds ops, after that
cycle's issue or drop and W append, records its write pointer, after any surviving append from W, as its boundary, and the flush id,
and starts draining. While draining it takes no appends. In each cycle its
head, while before the boundary, is handled as follows:

* if the drop state is set, or the head is younger than the stored id, the head
  is removed without issue and the drop state is set;
* otherwise the head is a surviving op and is checked and issued as usual.

Draining ends when the read pointer reaches the boundary. A flush that arrives
while a queue drains keeps the older of the two ids when the drop state is
clear, and changes nothing once it is set. The ids are compared only while a
surviving op is at the head: that op is still in the reorder buffer, so every
live id lies within 64 of it and the comparison holds. Once the first younger
op has reached the head, every later entry up to the boundary is younger, since
each queue is in program order, so all of them are dropped.

11 Issue window
===============

The window has ``WINDOW_ENTRIES`` entries, each with a valid bit, the 46-bit
payload and one ready bit per source. An op inserted at the end of W takes a
ready bit for each source that is invalid, has its scoreboard bit set at the
start of the W cycle, or matches a result tag on the pins in that cycle. At the end of every cycle each
source that matches a valid pin tag sets its ready bit. Ops inserted in one
cycle are older in slot order, and all are younger than the entries already
held.

An entry is pickable when it is valid, both ready bits are set, and, in the
flush cycle, it is not younger than the flush id. The pick takes the oldest and
the second oldest pickable entries by the age matrix. A tag therefore wakes a
window op one cycle later than a queue head.

12 Issue select
===============

Port ``p`` issues the head of queue ``p`` when that head issues (section 9.3).
The ports that issue no head are free. The oldest window pick goes to the
lowest-numbered free port and the second to the next one. A pick without a
free port stays in the window. A head dropped by a drain issues nothing, so its
port is free. A picked op that is issued leaves the window at
the end of the cycle. In the issue cycle each port shows ``{1, payload}`` for
an issued op and zero otherwise.

The head words, the two picks and the port selects are registered at the end
of stage H, and the port multiplexer follows these registers. The head issue,
which waits for the pin tags, therefore drives three select flops of each port
instead of a 47-bit multiplexer, and the multiplexer is covered by the output
budget of 500 ps.

13 Configuration
================

13.1 Ring
---------

The ring is a 39-bit chain on ``ring_clk``. On each edge with ``ring_shift``
high the chain shifts towards ``ring_so``: ``chain = {ring_si, chain[38:1]}``,
and ``ring_so`` shows ``chain[0]``. An edge with ``ring_load`` high and
``ring_shift`` low copies the chain into the shadow register and raises the
request, unless the ring is busy, in which case the load is dropped whole. The
ring is busy while the request, the synchronised acknowledge or the load hold
of a ring reset (section 14.3) is high.

While ``ring_shift`` is low, ``ring_so`` shows a register loaded at each edge
with ``busy | ring_si``. On a daisy chain the first instance's ``ring_si`` is
held low, so the master sees busy until every instance has finished, one
``ring_clk`` cycle per instance after the last one.

13.2 Handshake
--------------

The core synchronises the request in two flops. When it sees the request and
its acknowledge is low, it copies the shadow into the active configuration and
raises the acknowledge. The ring synchronises the acknowledge and then drops
the request, and the core drops the acknowledge when it sees the request low.
The shadow changes only at a load edge while the ring is not busy, and never
from the fall of ``ring_rst_n`` until the ring reset has ended, so it is stable
for the whole handshake, across a ring reset too. The shadow has no reset, so
that an update in flight completes whole across a ring reset. Section 14 gives
what each reset does to the handshake.

13.3 Fields and defaults
------------------------

Chain bits 4c+3 to 4c hold the latency of class ``c`` (0 to 7), bits 37 to 32
the enables of queues 0 to 5, and bit 38 the window enable. A core reset loads
the default: latencies 1, 1, 2, 3, 4, 6, 8, 12 for classes 0 to 7, and every
enable set. A latency is used from the next group to reach R1, and the enables
from the next group to reach S. A disabled queue takes no appends, issues what
it holds, and stops its clock once empty. A window that is not usable
(section 7.3) takes no inserts and still issues what it holds.

14 Clocks, resets and modes
===========================

14.1 Clocks and modes
---------------------

``clk`` runs the core at 1.111 ns, and ``ring_clk`` the ring at 10 ns,
asynchronous to ``clk`` in function. In ``func`` mode ``scan_en`` is 0. In
``shift`` mode ``scan_en`` is 1, and ``clk`` and ``ring_clk`` both run at 10 ns
from the tester, in phase.

Paths between the two clocks are bounded to one ``clk`` period in ``func``
mode, with no hold check. In ``shift`` mode they are timed as synchronous,
with two exceptions for hold. The ``D`` inputs of the active configuration
word are not checked, because these scan flops do not select ``D`` while
``scan_en`` is 1. The ``D`` input of the request synchroniser's first stage is
not checked either. That flop is outside the chains and samples ``D`` at every
shift edge, but the synchroniser's output reaches only the acknowledge and the
active configuration word, which are scan flops that do not select ``D`` while
``scan_en`` is 1. The chain through the lockup latch keeps its hold check in
both modes.

``ring_clk`` may stop and restart at any time, and the ring holds its state
while it is stopped. A ring reset needs ``ring_clk`` edges while
``ring_rst_n`` is low (Integration, section 6.2).

14.2 Core reset
---------------

``rst_n`` passes through a two-flop synchroniser on ``clk``, and every core
register resets synchronously while the synchronised reset is active. The
synchroniser is two plain flops, so the assertion of the reset is also delayed
by two cycles. Core registers reset at the end of every cycle in which the
second flop holds 0. The reset ends in the first cycle in which the second flop
holds 1, which is cycle 0 after the reset, with ``now`` at 0. A core reset
clears the op count of the port register and buffer, the pipeline, queues,
window and table, sets the scoreboard, clears ``now``, loads the default
configuration, clears the core side of the ring handshake, and drives no issue
and no credit while it lasts. Tags and flushes on the pins during the reset are
ignored. The ring keeps its chain, shadow and request, and a request that is
pending when the core leaves reset is then taken. The request is low while
``ring_rst_n`` is low (section 14.3), so a core reset that ends before the ring
reset has acted leaves the default configuration active, in either order of the
two releases and whether or not ``ring_clk`` runs when ``rst_n`` is released.

14.3 Ring reset
---------------

``ring_rst_n`` clears the request and the busy register asynchronously, so the
request, the busy flag and ``ring_so`` (with ``ring_shift`` low) fall as soon
as ``ring_rst_n`` falls, before the reset acts at the ring edges and whether or
not ``ring_clk`` runs. ``ring_rst_n`` also sets a load hold asynchronously,
which keeps the ring busy for loads from the fall until the synchronised reset
clears it. ``ring_rst_n`` passes through a two-flop synchroniser on
``ring_clk``, and the synchronised reset clears the chain, the acknowledge
synchroniser and the load hold and holds the request and busy register at 0.
A load while ``ring_rst_n`` is low is dropped whole, and the shadow keeps its
word.

The core keeps its active configuration, and an update in flight either
completes or is dropped whole. A request that falls before the core has seen
it is dropped. One that the core has seen is taken within three ``clk``
cycles, and the shadow does not change from the fall of ``ring_rst_n`` until
the ring reset has ended, so the core takes the word of that request whole.
The ring accepts ``ring_shift`` and
``ring_load`` from the fourth ``ring_clk`` edge after ``ring_rst_n`` rises. If
``ring_rst_n`` rises just before edge 1, the synchroniser passes it at edge 2 or
edge 3 depending on its first flop, and the ring registers first act at edge 3
or edge 4, so edge 4 covers both outcomes.

15 Sizing
=========

``WINDOW_ENTRIES`` is a parameter in the range 16 to 32. Its age matrix grows
with its square, so it moves the cell count most. It is 16, the lowest value
of the range, and the reference model sustains four dispatches per cycle on
the workload with it. The first estimate of 48,000 cells did not hold: the
flow's synthesis gives about 79,000 cells at 16 entries (78,972 for the RTL
of P25, 79,862 with the dispatch port register of P27), so the planned size
is about 79,000 cells. The design is neither padded nor cut to come nearer
the first estimate.

The cells of each unit are counted by ``make unit-stat``, which synthesises
the flow's canonical netlist again with the hierarchy kept. ABC then maps each
unit on its own, so its total of 83,661 cells lies 4.7% above the flat
netlist's, and the unit counts are good to a few percent. The flop counts
equal the flat netlist's. The table gives the RTL of P27.

==========================  ======  =====  ==========
Unit                        Cells   Flops  Area (um2)
==========================  ======  =====  ==========
``u_ready_time``            42,408  2,330  5,163.7
``u_queue_0`` to ``_5``     11,538  1,200  1,401.4
``u_window``                11,103  1,000  1,437.7
``u_dispatch_buffer``       7,618   1,069  982.5
``u_steering``              4,614   561    558.4
``u_scoreboard``            1,870   128    220.8
``u_issue_select``          1,789   377    242.3
``u_config_ring``           327     80     44.0
``u_config_regs``           191     40     24.3
clock gates                 278     0      73.0
synchronisers               24      8      3.4
banks and wrappers          24      0      989.5
top level                   1,877   19     191.2
total                       83,661  6,812  11,332.1
==========================  ======  =====  ==========

The ready-time prediction alone holds half the cells.

The buffer holds 16 ops, the product of four ops per cycle and the four-cycle
loop of a dispatcher that registers the returned credits. Stamps are 11 bits
because 64 ops in flight at class latencies of up to 15 cycles each span at
most 960 cycles, under half of 2048, while every tag comes by its predicted
cycle. A later tag affects only the prediction (section 4).

16 Floorplan
============

The core is sized from the synthesised netlist, with every flop counted at the
area of its scan flop and the twelve macros included, at 50% starting
utilization and an aspect ratio of 1.6 to 1. The core width is
``sqrt(1.6 A / 0.5)`` for a total area ``A``, rounded up to whole sites, and
the height is the width over 1.6, rounded up to whole rows. The die adds
3.456 um on each side and 2.160 um above and below. At RTL freeze this gave
a core of 187.974 x 117.720 um and a die of 194.886 x 122.040 um, and the
outline has been fixed there since. Later RTL keeps it, and the flow reports
the starting utilization that the RTL gives on it and stops above 60%.

The core is cut into three bands from south to north.

==========  ==============================================================
Band        Contents
==========  ==============================================================
south       14 um of rows under the macros for the issue registers, the
            dispatch port register and the input buffers of the pins
macro       six pairs of banks, one pair above each issue port, with the
            head logic of each queue in the 7 um channel between its banks
north       dispatch buffer and ready-time table west of centre, steering
            and scoreboard at the centre, window east of centre
==========  ==============================================================

The placer is left to arrange the north band, except for the window. The
window has no pins of its own and is joined to every issue port, so it can
stand on either side of the steering logic, and small netlist changes moved
it between the east and the west edge. At the west edge its pick paths to the
issue registers missed by 300 ps or more. The window's registers are
therefore spread over an area from 68% to 98% of the core width and from 3%
to 45% of the height of the north band before global placement, in the order
of their quadratic positions, and one register in four is held there while
the block spreads. The others and the window's logic settle around them, and
the anchors are released before legalisation.

The banks of a pair face each other, the even bank mirrored, so that both
bring their M4 pins into the channel. Each pair is centred on the mean
position of its ``iss_uop_N`` pins. Rows stop 1.08 um beside and 1.62 um above
and below each bank, which is also the keep-out of the macro power grid, so
4.8 um of rows remain in each channel for the head logic and the hold buffers
of the bank inputs.

Pins are placed by script from the committed pin-order file. The wide buses
sit on the south edge in the spine's order, left to right: port 0 with tag 0,
slot 0, port 1 with tag 1, slot 1, port 2 with tag 2, the credit return and
the flush id at the centre, then port 3 with tag 3, slot 2, port 4 with tag 4,
slot 3 and port 5 with tag 5. Each port and its tag are interleaved bit by
bit under their queue pair. The clock and core reset sit at the centre of the
north edge, and the ring and test pins on the west edge.

17 Clock tree
=============

Both clocks enter as ports and get trees of their own. The ``clk`` tree is
built of LVT ``BUFx12`` buffers and estimated on M5, whose resistance is
19 ohm/um against the platform's default clock estimate of 51 ohm/um. The tree
builder gives its root nets a double-spacing rule, and no other non-default
rule is used. The clock gates stand per queue (its banks and head registers),
per window entry and per ready-time row, with their test enable on
``scan_en``, so every gated branch runs while the chains shift.

The tree builder would give macros a tree of their own, balanced apart from the
flops. The clock pins of the banks are therefore taken off their net before the
tree is built and put back after it, each behind a ``BUFx12`` of its own
that is placed beside the pin and driven from the net above the leaf driver
of the nearest flop of the same queue clock. Each bank is then clocked with
its own head registers, and its 25 fF clock pin does not load a flop leaf,
which on a shared leaf had slowed the clock edges past the 60 ps limit.
Port budgets follow the mean arrival of the tree, so the constraints are read
again once it is built and before any timing repair. The ECO stage then
clocks a few flops later on purpose, behind one or two ``BUFx2`` after their
leaf, where their inputs miss setup and their outputs have slack to give
(section 19). Insertion delay and skew
are reported over every sink, gated branches and banks included, by the
flow's own clock report.

18 Power grid
=============

The grid carries one supply pair, VDD and VSS, from M1 to M9. Signals use M1
to M7, and M8 and M9 carry power only.

=====  ========  ==========  ===========  ==============================
Layer  Width um  Pitch um    Direction    Use
=====  ========  ==========  ===========  ==============================
M1     0.018     0.54        along rows   cell rails
M2     0.018     0.54        along rows   cell rails
M5     0.120     5.40        vertical     straps, macro grids at 1.80
M6     0.288     5.40        horizontal   straps
M7     0.544     10.80       vertical     straps
M8     2.000     6.00        horizontal   straps
M9     2.000     6.00        vertical     straps under the bumps
=====  ========  ==========  ===========  ==============================

Each bank has its own grid over it: M5 straps at 1.80 um over its M4 supply
stripes, M6 straps at 1.80 um, and one M7 pair over its middle that joins
them to the M8 straps. The vias between M6 and M7, M7 and M8, and M8 and M9
are placed at a wider cut pitch than the default arrays, because the default
arrays break the via spacing rules.

The M8 and M9 straps are 2.0 um wide, the widest the rules allow, with the
1.0 um spacing that long wires need, so each covers two thirds of its layer.
Straps wider than 1.805 um need at least two cuts to each via, and the V7
and V8 arrays hold many more. At 0.4 ohm per square these two layers carried
half of the drop to the worst bank in P25, and M6 over the banks most of
the rest (Section 24 of the run record).

.. image:: power_grid.png
   :width: 100%

The picture shows the M5 to M9 straps and the bank outlines of run P30, from
``flow/layout_picture.py --power``.

The block is fed from a regular array of bumps over M9 at a pitch of 43.2 um
in both directions, centred on the core, with every site that falls on the
core (five columns and three rows on this core) and VDD and VSS in a
checkerboard. The bumps of each rail therefore stand 61 um apart on the
diagonal. Each bump is a pad of 16 um, and it feeds every M9 strap of its
net under it at points 2 um apart along the strap. The sign-off drop analysis
takes these points as its only sources. Static drop is held to 2% of the
supply on each rail, with each bank taken at 0.5 mW.

19 Implementation flow
======================

The block is built by ORFS through the project's Makefile, one stage at a
time. Each stage keeps a stamp with a digest of its inputs' content and its
command line, and runs again only when that digest changes, since the build
folder outlives the checkout and file dates are not used.

The stages are listed below in the order in which they run.

==========  ======================  ==============================================
Stage       Result                  Work
==========  ======================  ==============================================
kit         register file views     run-time LEF and Liberty of the macro
synth       ``1_synth.odb``         synthesis, withdrawn macro check, core size
floorplan   ``2_floorplan.odb``     outline, pins, scan flops, banks, taps, grid
place       ``3_place.odb``         window anchors, placement, scan chains, checks
cts         ``4_cts.odb``           clock tree, bank clock buffers, repair
route       ``5_route.odb``         global routing and repair, detailed routing
eco         ``5_route.odb``         later clocks, slew, setup and hold repair,
                                    then Vt swaps for setup and slew
final       ``6_final.odb``, GDS    extraction, final report, GDS merge
views       timing models, LEF      abstract and one timing model a corner
==========  ======================  ==============================================

Global placement runs the project's own script in place of the stock step,
because the window anchors (section 16) must be set between the quadratic
start and the spreading, which the stock step runs as one command. Its
settings are those of the stock step.

Global routing derates the lower layers harder than the upper ones (0.50 on
M2, 0.40 on M3, 0.30 on M4, 0.15 on M5 to M7), so that longer wires move up.
Its setup repair works to 45 ps above the clock's edge, where the other
stages repair to zero: in P23 the routed wires took the worst group 47 ps
below the global-route estimate (Run record, section 21).

The ECO stage repairs what the estimates before routing missed, setup
included. It keeps the
router's output as ``5_route_base.odb``, together with the route stamp that
came with it, and takes the copy again only when that stamp changes. A change
to the ECO therefore reruns the ECO and the finish but not the router, and the
route stage keeps its own stamp. The routed wires are extracted with the
kit's rules, as in the final stage, in a session of its own, because
extraction drops the patches of the wires from the database in memory. The
result is read for the slow and the fast corner, and a repaired database is
written before the stage's last extraction. Slew and capacitance are then repaired 5% inside the
Liberty limits, against 20% after placement, after the tree and at global
route, and hold to a margin of 6 ps against 20 ps, since the parasitics now
come from the wires themselves; no hold buffer may take a setup slack below
zero. Setup is repaired in two steps, at SS on the extracted wires.
First, a flop whose input is within 10 ps of a setup miss, whose output
starts paths with 100 ps or more of setup slack and whose input has 45 ps
or more of hold slack takes its clock later, behind one or two ``BUFx2``
after its leaf net, placed among the flops that they clock (useful skew,
about 17 ps a buffer at SS). The tree builder balances every leaf and
ignores clock latencies set on pins, so this is the only step that turns
skew to a path's favour. Each such clock stays within 45 ps of the mean
arrival of ``clk``, from which the port budgets count, since sign-off holds
the registers on port paths within 5% of the period of it. Second, cells
are sized and their threshold voltage swapped to 20 ps above the clock's
edge on every violating endpoint. No net is split by a new buffer: on this
block, whose nets are laid on the layers by their resistance, such splits
left the repair's own view worse (Run record, section 33). The margin is meant
for the new wires, which took back 15.6 ps in P28 and 21.9 ps in P29 (Run
record, sections 25 and 26). Nets that the repair changes lose their
extracted wires and are timed on placement estimates with the kit's wire
values, which read the long nets of the slow paths short: in P38 the
repair's view read +20.0 ps where its netlist on the wires it kept read
-15.1 ps (Run record, section 35). The extracted wires are therefore read
again after the repair, and the repair runs again on them, up to four
rounds, until the worst setup slack on them is within 1 ps of the margin;
the same is done after the area step. Only the nets of new cells stay on
estimates. The resizer drops the wires
of every resized cell's nets, so a cell whose new master keeps its shapes
stays in its place, but its nets are routed again too (Run record, section
27).
The repair
uses only masters that are already placed in the block. Unchanged cells are
locked while the new and resized cells are legalised, and each new or resized
cell then takes the pin access that the router stored for placed cells of its
master, orientation and track offsets, so that the router needs no pin access
pass of its own. A cell without such a placed cell makes the router run that
pass. The wires of every net on a new or resized cell, and of every
net whose pin count changed or that moved to another pin of its cell, are removed and routed again, globally and in
detail, and the filler cells are inserted anew. The stage fails on any
violation that the detailed router leaves, on an unchanged net that lost its
wires and on a changed net left without wires, and a failed ECO leaves
``5_route.odb`` as it was. The detailed router's first iteration still visits
the whole die and needs about 35 GB, and its iterations take 10 to 14
minutes each at twelve threads (Run record, section 22). A repair that
changes no cell and no net keeps the router's database: the router is not
run, and the router's violation count is read from the route stage's own
report, whose absence fails the stage. A repair that needs new wires is
kept with ``ECO_ROUTE = 1``, the default. With 0, for a machine with less
memory, the stage lists the cells it would add, leaves ``5_route.odb`` as
routed, and the misses it saw stay open in the sign-off run (Run record,
section 20).

The stage ends with a second repair on the extraction of the block that it
routed (or of the routed block, when the first repair was not routed):
threshold-voltage swaps only, to 10 ps above the clock's edge, since
sign-off's own extraction of the final block read 3.5 ps less on the worst
path of P29. The scan flops at both ends of the paths below that margin
are swapped first, from LVT to the SLVT flop of the same drive and shapes
(about 13 ps less from the clock to the output and setup together at SS),
since the repair's list of cells not to use keeps it off every scan flop
(Run record, section 35). A swap keeps the cell's outline and its pin and obstruction
shapes on the routing and cut layers, so it needs no new wire. One session
chooses the swaps, undoes any that take hold below its value before them or
below 6 ps, and writes them out; a second one makes them on the block as it
was read, as a change of master only, fails when a swap changes a cell's
shapes or any net's wires change, and reports the timing on the same
extraction (Run record, section 27). That session then repairs slew the
same way: the driver of each pin above 95% of the 320 ps limit at either
corner is swapped to the faster flavour with the same shapes (LVT to
SLVT), in at most two rounds, with the parasitics read again after each,
and a pin still over the limit is listed (Run record, section 34).
