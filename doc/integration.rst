.. ----------------------------------------------------------------------------
.. integration.rst   Placing the issue scheduler in the core
.. ----------------------------------------------------------------------------

==========================================
Sandakan-IQ Issue Scheduler: Integration
==========================================

1 Design
========

``issue_scheduler`` is one flat hard block on ASAP7, one instance in each
core. It takes four renamed micro-ops per cycle from the dispatcher over a
credit link, holds them in six in-order queues and a 16-entry window, and
issues up to six ops per cycle to the execution ports. It runs on ``clk`` at
900 MHz and is configured over a ring on its own 10 ns clock, ``ring_clk``,
which the twelve instances of the client processor share as a daisy chain.

The block of the present RTL, with the ring's load hold (section 6.2), is
not signed off, and no hand-off view of it comes from a signed-off run: its
last layout run, P38, misses setup at SS by 8.95 ps on one endpoint and
passes every other check (Run Record, section 34). Run P32, the layout of the previous RTL (release 1.1), gave
SIGNOFF PASS with setup at SS passing by 0.34 ps, and so did run P30 before
it. Every figure below that comes from a layout run is taken from run P32,
or from run P25 where the text says so, and is collected in section 13
beside P30's; the load hold adds one flop and its gates to the ring. The behaviour is specified in the Datasheet and the ports,
fields and register map in the Interface Specification. This document gives
what the core needs to place, power, clock, reset and drive the block.

2 Hand-off views
================

``make views RUN=<run>`` writes the views below into ``build/views`` from the
routed block, with a manifest that gives each file's SHA-256 digest, the
commit and the run. The views of a run that is not signed off carry its
open items (section 12).

================================  ================================================
File                              Contents
================================  ================================================
``issue_scheduler.gds``           layout, with the banks as empty cells, since
                                  the kit has no layout for them
``issue_scheduler.lef``           abstract, pins and obstructions
``issue_scheduler_slow.lib``      timing model at SS, 0.63 V, 100 C
``issue_scheduler_fast.lib``      timing model at FF
``issue_scheduler.v``             final netlist
``issue_scheduler.spef``          the flow's extraction of the routed block
``issue_scheduler_func.sdc``      functional mode, standing alone
``issue_scheduler_shift.sdc``     scan shift mode, standing alone
``pin_order.txt``                 pin order, as committed in ``flow/``
``manifest.txt``                  digests, commit and run
================================  ================================================

Each timing model is written in a session of its own corner, with
propagated clocks, a source latency of 0 and no driving cell, so its arcs
include the block's clock insertion delay. The models leave out the
neighbours' drivers and loads and the derates, which the core applies
itself. ``make views-compare`` times each model against the routed netlist
and SPEF at its own corner. The setup and hold checks at every data input
match within 0.002 ps, and every clock-to-output arc lies within 3 ps of the
block's own figure at a load of 4 fF (the model is early, since it leaves
out the port wire), except ``ring_so`` in P32, whose model is early by up to
3.11 ps at SS and 3.12 ps at FF. Other loads and input slews were not compared.

The models hold only the latest clock-to-output arc of each output, and
OpenSTA uses it for hold as well. The earliest arrivals of the block are
earlier by up to 419 ps at ``iss_uop_*`` (298 ps at FF), 12 ps at
``cred_return``, 19 ps at ``scan_out*`` and 25 ps at ``ring_so`` (P25). Hold
at the core's inputs that these ports drive must therefore be timed on the
netlist and SPEF, or against these early arrivals, and not on the models
alone.

3 Outline and pins
==================

3.1 Outline
-----------

The die is 194.886 x 122.040 um (1.6 to 1), and the core inside it is
187.974 x 117.720 um, inset by 3.456 um on the west and east and 2.160 um on
the south and north. The outline has been fixed since RTL freeze.
Signals use M1 to M7 inside the block, and M8 and M9 carry power only.

3.2 Pin edges and order
-----------------------

Pins are placed by ``flow/pins.tcl`` from ``flow/pin_order.txt``. Each pin is
a 0.024 x 0.144 um rectangle on the die edge, on M5 on the south and north
edges and on M4 on the west edge. The east edge has no pins. Within a bus
the bits run from bit 0 upwards, west to east on the south edge and south to
north on the west edge. An issue port and its result tag are interleaved bit
by bit, with the 8 tag bits spread evenly among the 47 port bits.

The pin groups are listed below in their order along each edge. Positions
are pin centres from the die's south-west corner, read from the DEF of P25,
and follow from the pin order file, so they hold for every run.

=========  ===============================  =====  ==========  ================
Edge       Group                            Pins   Pitch um    Position um
=========  ===============================  =====  ==========  ================
south      ``iss_uop_0`` + ``res_tag_0``    55     0.192       x 13.932-24.300
south      ``disp_uop_0``                   50     0.192       x 30.060-39.468
south      ``iss_uop_1`` + ``res_tag_1``    55     0.192       x 45.276-55.644
south      ``disp_uop_1``                   50     0.192       x 61.404-70.812
south      ``iss_uop_2`` + ``res_tag_2``    55     0.192       x 76.572-86.940
south      ``cred_return``, ``flush_id``    11     0.192       x 96.492-98.412
south      ``iss_uop_3`` + ``res_tag_3``    55     0.192       x 107.916-118.284
south      ``disp_uop_2``                   50     0.192       x 124.044-133.452
south      ``iss_uop_4`` + ``res_tag_4``    55     0.192       x 139.260-149.628
south      ``disp_uop_3``                   50     0.192       x 155.388-164.796
south      ``iss_uop_5`` + ``res_tag_5``    55     0.192       x 170.604-180.972
north      ``clk``, ``rst_n``               2      0.960       x 96.972-97.932
west       ``scan_en``, ``scan_in``,        33     0.192       y 28.524-34.668
           ``scan_out``
west       ``ring_clk``, ``ring_rst_n``,    6      0.192       y 89.964-90.924
           ``ring_si``, ``ring_shift``,
           ``ring_load``, ``ring_so``
=========  ===============================  =====  ==========  ================

The south order is the spine's. Each issue port stands with its tag under
its own pair of banks, and the dispatch slots lie between the ports. The
core's dispatch and execution spine must present the buses in this order,
because the result tags have their fixed budget of 610 ps and are not
regrouped inside the block (Design Review, row 13).

4 Power
=======

4.1 Grid and pins
-----------------

The block has one supply pair, VDD and VSS, and no power domains. Its grid
ends in vertical M9 straps 2.0 um wide, which are the block's power pins.
VDD has 31 of them, centred at x = 8.256 + 6.0k um (k = 0 to 30), and VSS
32, centred at x = 5.256 + 6.0k um (k = 0 to 31), all running from
y = 2.151 um to 119.889 um. Horizontal M8 straps of the same width and pitch
lie under them. The core's grid or bumps must connect to these M9 straps.
The abstract obstructs M1 to M9 over the whole block up to x = 191.43 um,
the east edge of the core, so no wire of the core crosses the block.

4.2 Bump array and drop
-----------------------

The drop analysis assumes a regular bump array over M9 at a pitch of 43.2 um
in both directions, centred on the core, with VDD and VSS in a checkerboard.
On this core that gives five columns and three rows, with the sites below in
die coordinates. VDD stands where the column and row numbers add up to an
even number, so there are eight VDD and seven VSS bumps.

==========  ==========================================================
Axis        Sites um
==========  ==========================================================
x           11.043, 54.243, 97.443, 140.643, 183.843 (columns 0 to 4)
y           17.820, 61.020, 104.220 (rows 0 to 2)
==========  ==========================================================

Each bump is taken as a pad of 16 um that feeds every M9 strap of its net
under it at points 2 um apart, which gives 144 VDD and 126 VSS feed points
(``flow/bumps.py``, ``signoff/issue_scheduler.bumps.toml``). The analysis
holds these points at the ideal supply, so the drop of the package and of
the core's grid down to the bumps comes on top of the block's own.

The specification gives the block a static drop of 2% of the supply on each
rail, measured from these feed points. The core's budget for the rail must
therefore leave the block its 2%, since the drops of the two levels add.
The block meets this limit in runs P27 to P32 (section 13).

5 Clocks, modes and port budgets
================================

5.1 Clocks and modes
--------------------

Both clocks enter as ports, and the block derives no clock of its own, so
the core declares no generated clock at the boundary. The clocks of each
mode are given below.

============  ===========  ===========  ===================================
Clock         ``func``     ``shift``    Relation
============  ===========  ===========  ===================================
``clk``       1.111 ns     10 ns        core clock
``ring_clk``  10 ns        10 ns        asynchronous to ``clk`` in ``func``,
                                        in phase with it in ``shift``
============  ===========  ===========  ===================================

In ``func`` mode ``scan_en`` is held at 0, and in ``shift`` mode at 1 with
both clocks from the tester. The uncertainty is 30 ps for setup and 8 ps for
hold, and 5% derates are applied to cells and wires (10% to the banks,
whose views are typical only). In ``func`` mode the two clocks meet only in
the ring handshake, which is synchronised both ways (section 8).

5.2 Port budgets
----------------

An input budget is the external arrival after the clock edge, and an output
budget the external requirement before the next edge. Every input is taken
as driven by a ``BUFx2_ASAP7_75t_L`` and every output as loaded with 4 fF.
The budgets of each mode are listed below.

=================================  ====  =============  =====================
Ports                              Dir   ``func``       ``shift``
=================================  ====  =============  =====================
``disp_uop_*``, ``flush_id``       in    555 ps         40% of 10 ns
``res_tag_*``                      in    610 ps         40% of 10 ns
``iss_uop_*``                      out   500 ps         40% of 10 ns
``cred_return``                    out   445 ps         40% of 10 ns
``ring_si``, ``ring_shift``,       in    40% of 10 ns   40% of 10 ns
``ring_load``
``ring_so``                        out   40% of 10 ns   40% of 10 ns
``scan_en``, ``scan_in``           in    444.4 ps       40% of 10 ns
``scan_out``                       out   444.4 ps       40% of 10 ns
``rst_n``, ``ring_rst_n``          in    asynchronous   asynchronous
=================================  ====  =============  =====================

Every minimum delay is 0. The wire from each reset pin to its synchroniser,
and from ``ring_rst_n`` to the clear of the ring's request and busy
registers and the set of its load hold, is bounded to 1.111 ns, with no hold
check. ``ring_so`` depends on
``ring_shift`` through a multiplexer (the chain's bit 0 while shifting, the
busy register otherwise), so the ``ring_shift`` to ``ring_so`` delay
(section 13) adds to the arrival of ``ring_shift`` at each instance of the
ring.

5.3 Clock arrival assumed by the budgets
----------------------------------------

The budgets are counted from the mean clock arrival at the block's own
registers, not from the ``clk`` pin. The constraints take as reference the
register whose arrival is nearest the mean at every corner. A budget
therefore holds as written when the core clocks the neighbouring registers
at that mean, that is, when its tree brings the edge to the ``clk`` pin one
mean insertion delay ahead of the neighbours' registers. Each picosecond by
which the neighbours are clocked later than that takes one from an input
budget and gives one to an output budget. The insertion delays of both
clocks, and the skew among the port registers, are given in section 13.

6 Resets
========

6.1 Core reset
--------------

``rst_n`` is asynchronous at the pin and passes through a two-flop
synchroniser on ``clk``. Every core register resets synchronously at each
edge at which the second flop holds 0, so the assertion also acts two
cycles late. A cycle in which ``rst_n`` is low is followed, three cycles
later, by a cycle with no valid issue port and no credit. ``rst_n`` should be held low for at
least two ``clk`` edges, so that the first flop samples it low with margin.
The testbench holds it for four cycles or more.

The reset ends in cycle 0, the first cycle in which the second flop holds 1.
If ``rst_n`` rises before edge k, cycle 0 starts at edge k + 1, or at edge
k + 2 when the first flop misses the rise at edge k. The sequence that
follows is given below, with cycles counted from cycle 0.

========  ==================================================================
Cycle     Event
========  ==================================================================
0 to 15   ``cred_return`` is 0, and ``now`` counts from 0
2         a ring request left pending through the reset is seen, and the
          word is active from cycle 3
16        ``cred_return`` is 7, the first credits
17        ``cred_return`` is 7, and the first group may be offered
18        ``cred_return`` is 2, the last of the 16 credits
========  ==================================================================

The dispatcher must leave its own reset with no credits and be counting
``cred_return`` by cycle 16. It may therefore be released up to 16 cycles
after the block. A group offered in cycle 17 is accepted, and nothing may be
offered earlier, since no credit is held. Result tags and flushes on the
pins are ignored while the reset lasts.

A core reset clears the dispatch buffer, the pipeline, the queues, the
window and the ready-time table, sets every scoreboard bit, loads the
default configuration (Interface Specification, section 5), and clears the
core side of the ring handshake. The ring keeps its chain, its shadow word
and its request, and a load that is pending when the core leaves reset is
then taken, so it replaces the default.

6.2 Ring reset
--------------

``ring_rst_n`` clears the request and the busy register at once, without a
clock, so the request and ``ring_so`` fall as soon as it falls. It also sets
the ring's load hold at once, so a load from the fall of ``ring_rst_n`` until
the ring reset has ended is dropped whole and leaves the shadow word as it
was. ``ring_rst_n`` passes through its own two-flop synchroniser on
``ring_clk``, which clears the ring chain, the acknowledge synchroniser and
the load hold and holds the request and busy register at 0. The shadow word
has no reset, and the core keeps its active configuration, so an update in
flight either completes or is dropped whole: a request that the core has
seen before ``ring_rst_n`` falls is taken with the word it was raised for.
Core traffic is not affected.

Call edge 1 the first ``ring_clk`` edge after ``ring_rst_n`` rises. The ring
registers first act at edge 3, or at edge 4 when the first synchroniser flop
misses the rise at edge 1. The master may therefore raise ``ring_shift`` or
``ring_load`` for edge 4 and must hold both low at edges 1 to 3. The first
bits shifted out of ``ring_so`` after a ring reset are 0.

``ring_rst_n`` must be held low for at least two ``ring_clk`` edges, at
power-up too, since the ring reset acts only at ``ring_clk`` edges. With
fewer edges the synchroniser may not see the reset, and the load hold can
then keep the ring busy, with ``ring_so`` at 1 and every load dropped, until
a ring reset that lasts two edges. The testbench holds ``ring_rst_n`` low
for two to five edges.

Each reset may be applied alone, with the other domain running. At power-up
``ring_rst_n`` must be low by the time ``rst_n`` is released. The two resets
may then be released in either order, and ``ring_clk`` need not run when
``rst_n`` is released, because the request stays low until the ring reset has
acted. The bench runs that cover both resets alone, in mid-traffic, from
power-up and with the first access after them are listed in the Verification
Plan, section 6.

7 Dispatch, credits, tags and flush
===================================

7.1 Dispatch link
-----------------

A group is offered on ``disp_uop_0`` to ``_3`` in one cycle. Slot 0 holds the
oldest op, the valid slots are a prefix of the four, and the ops come in
program order with increasing ROB ids. The dispatcher spends one credit for
each valid slot and offers an op only while it holds a credit. Every op
offered with a credit is accepted, and there is no other back-pressure.

The block holds 16 credits. A credit on ``cred_return`` in cycle t may be
spent from cycle t + 1. An op's credit is freed when the op leaves the
buffer or the port register, or when a flush squashes it there, and the
block returns at most 7 per cycle from a pending count. The loop from an op on the pins to its
credit being spent again is three cycles, which sustains four ops per cycle
with one group of slack.

An op with ready sources that enters an empty queue is on its issue port six
cycles after it is on the dispatch port. An issue port shows
``{1, payload}`` for an issued op and is all zero otherwise. The payload is
passed through unchanged (Interface Specification, section 2).

7.2 Result tags
---------------

A valid tag on ``res_tag_N`` in cycle t marks its register ready. A queue
head that waits only on that register is on its issue port in cycle t + 1,
and a window op in cycle t + 2, because the head checks take the tags from
the pins in the cycle they arrive. The core must never broadcast
the tag of a squashed op, and must broadcast a register's tag at most once
for each allocation.

7.3 Flush
---------

``flush_id`` is registered at the pin. In the next cycle, the flush cycle,
every op younger than its ROB id is squashed in the block, including the ops
that were on the dispatch pins in the flush's pin cycle, and their credits
are freed. Ops offered in the cycle after the pin cycle are taken as
new-path ops and kept. The op issued in the cycle after the pin cycle may
still be younger than the flush, and the core must drop it. From the second
cycle after the pin cycle no younger op is issued. An op A is younger than B
when ``(A - B) mod 128`` lies in 1 to 63, so at most 64 ops may be in flight
between dispatch and retirement.

8 Configuration ring
====================

The ring is a 39-bit chain on ``ring_clk`` that loads the class latencies
and the queue and window enables (Interface Specification, section 5). The
master shifts the word in with ``ring_shift`` high, bit 0 first, then raises
``ring_load`` for one edge with ``ring_shift`` low. The load copies the chain
into a shadow word and raises a request, which the core takes through a
two-flop synchroniser. The acknowledge returns through two flops on
``ring_clk``. A load while the ring is busy is dropped whole, and a load
with ``ring_shift`` high is ignored.

The twelve instances of the client processor share ``ring_clk``,
``ring_rst_n``, ``ring_shift`` and ``ring_load``, and are chained from
``ring_so`` to the next ``ring_si``. The master shifts 12 x 39 = 468 bits,
the word of the last instance first, and loads all instances with one edge
of ``ring_load``.

While ``ring_shift`` is low, ``ring_so`` shows a register loaded at each edge
with the instance's busy flag ORed with its ``ring_si``. The first
instance's ``ring_si`` must be held low while the ring does not shift, so
the master sees ``ring_so`` high until every instance has finished, one
``ring_clk`` cycle per instance after the last. The master must wait for
``ring_so`` to fall before the next load, rather than count edges, because
the handshake time depends on the phase of the two clocks. The bench checks
the busy flag of one instance and its pass-through from ``ring_si``. It has
no chain of twelve.

A new latency is used from the next group to reach R1, and the enables from
the next group to reach steering. The edge at which the core takes the word
depends on the phase of the two clocks, so a group near it may use either
configuration. The model cannot know that edge, and every verification run
therefore keeps the dispatch link idle for at least 500 cycles around a
load. No run changes the configuration under traffic.

9 Scan
======

Every flop outside the four synchronisers and the ring's request, busy and
load hold registers is a scan flop in one of 16 chains, and chain i runs from
``scan_in[i]`` to ``scan_out[i]`` on the west edge. The request and busy
registers keep their asynchronous clear and the load hold its asynchronous
set from ``ring_rst_n``, which the kit's scan flops lack, so they are plain
flops (``DFFASRHQNx1``) outside the chains. The lengths differ by at most
one flop (section 13). The 78 scan
flops on ``ring_clk`` form the first segment of one chain and are joined to
its ``clk`` flops through a lockup latch (``DLLx1``). Each scan flop has only a
``QN`` output, so a chain of odd length shows its input inverted.

The chains shift in ``shift`` mode, with ``scan_en`` at 1 and ``clk`` and
``ring_clk`` from the tester at 10 ns in phase. The clock gates take
``scan_en`` as their test enable, so every gated branch runs while shifting.
The shift simulation of the final netlist (``make scan-sim``) holds both
resets high, and the core should do the same while the chains shift. Only
the ``func`` and ``shift`` modes are signed off. No capture mode is timed and
no test patterns have been generated.

10 Banks
========

Each queue holds 64 entries in two ``fakeregfile_32x46`` two-port banks
(32 words of 46 bits), even and odd entries, so the block holds twelve
banks. The banks stand in one row in the macro band, 16.2 to 33.0 um above
the die's south edge, each pair facing a 7 um channel and centred over its
issue port. They are 6.08 x 16.80 um and are fed by their own M5 straps
joined to the block's grid.

The banks have a typical Liberty view only, so paths through them carry
twice the standard derate and their timing is an estimate. Their power is
also an estimate. The specification takes each bank at 0.5 mW. The sign-off
limit adds 0.5 mW to each bank's Liberty power rather than replacing it,
and the Liberty power at the workload's activity is about nine times that
figure, so the banks make up most of the block's power (section 13). The
drop of section 4.2 rests on this power. It was not measured with the
banks at the specification's 0.5 mW.

11 Limits
=========

The limits below hold for every use of the block.

========================================  ====================================
Limit                                     Cause
========================================  ====================================
A stream of independent ops of latency    Each queue takes one such op every
L with ready sources dispatches at        L cycles, 6/L per cycle over six
about min(4, 2 + 6/L) ops per cycle, at   queues, and the window picks two per
any window size. At the default           cycle. The steering rule of the
latencies this is 3.5 for class 4, 3.0    specification sets this, and it
for class 5 and 2.75 for class 6 (2.783   needs the customer's decision
with 16 entries), and 3.54 to 3.68 for    (Design Review, row 15). The bench
mixes (Verification Plan, section 7)      run ``streams`` holds the figures.
Four ops per cycle need every op to       The reorder buffer holds 64 ops.
retire within 16 cycles of dispatch       With six cycles to issue, latencies
                                          above about 9 cycles cannot be
                                          sustained, so the default class 7
                                          latency of 12 cannot run at full
                                          rate with any scheduler.
At most 64 ops in flight, class           The ROB id and time stamp compares
latencies of at most 15 cycles            assume them. The stamp compare
                                          holds while every tag comes by its
                                          predicted cycle. A later tag can
                                          leave terms that are not ordered,
                                          and only the prediction is
                                          affected (Datasheet, sections 4
                                          and 6.3).
A flush does not stop the op issued in    The flush is registered at the pin.
the cycle after its pin cycle
Valid slots form a prefix                 Slot order is program order.
========================================  ====================================

12 Open and waived items
========================

The sign-off of run P32 passes every check and lists nothing as pending.
The present RTL's last layout, run P38, gave SIGNOFF OPEN on slack alone:
setup at SS -8.95 ps on 1 of 14,572 endpoints,
``u_dispatch_buffer.row_select_q[8]`` to ``u_ready_time.r2_time_q[80]``,
listed as pending; hold at FF passes by 8.3 ps and its end utilization is
59.7%. The block of the present RTL is therefore not signed off.
The items below are open in the project's own record, and none of them is
a check of the sign-off.

================================  ========  ==================================
Item                              State     Reason
================================  ========  ==================================
Setup at SS                       noted     Passes by 0.34 ps in P32, after
                                            the ECO stage gave 94 flops a
                                            later clock; P31's placement of
                                            this netlist read -71.3 ps before
                                            the ECO stage (Run Record,
                                            sections 28 and 29).
Timing models against the block   miss      Within 3.11 ps at SS and 3.12 ps
                                            at FF on ``ring_so`` in P32,
                                            against an aim of 3 ps.
Placed timing of ``res_tag_*``    open      Design Review, row 14, asks for it
                                            after placement. On the routed
                                            block these paths are in the
                                            setup check.
Independent streams               miss      Dispatch below 4.0 per cycle for
                                            classes 4 to 6 at the default
                                            latencies (section 11, Design
                                            Review, row 15).
Steering rework                   unproved  Not proved equivalent to the
                                            frozen RTL, so the bench is its
                                            only check. Three mutants in its
                                            stall logic survive, and no legal
                                            input reaches them (Verification
                                            Plan, section 5).
Cell count                        noted     About 1.55 times the first
                                            estimate of 48,000 cells at the
                                            smallest window size. The plan
                                            now takes 79,000 cells at 16
                                            entries, within the limit of
                                            96,000.
Placer's worst slack              open      The timing-driven placer reports
                                            -444.4 ps, the slack of the open
                                            ``scan_in`` ports before the
                                            chains are stitched. Not yet
                                            excluded in the flow.
ECO routing                       noted     The ECO stage's router needs
                                            about 35 GB. With
                                            ``ECO_ROUTE = 0`` the first
                                            repair is only listed, and setup
                                            stays near its value before the
                                            ECO stage (Run Record, section
                                            22); the threshold-voltage swaps
                                            that follow need no router.
CI time                           open      25 min 10 s on commit 6d24154,
                                            against an aim of 20 minutes.
================================  ========  ==================================

No check is waived in the sign-off configuration. The sign-off run of P25
left the checks below not applicable or only partly judged.

================================  ============================================
Check                             What was left out and why
================================  ============================================
Antenna                           Not applicable, since the kit has no
                                  antenna rules.
DRC                               The deck ran on 52 of the die's 260
                                  windows. Markers of 15 rules that stock
                                  blocks also break are not judged, and the
                                  banks are black boxes taken as their LEF
                                  pins.
LVS                               The kit has no LVS deck. The metal and vias
                                  were traced to the cells' pins, no device
                                  was extracted, and the banks stand as their
                                  LEF pins.
Equivalence                       Compared with ``scan_en`` at 0 only, and
                                  ``scan_out`` not compared.
Crossings                         ``shift`` mode not searched, since it only
                                  shifts the chains. The clear of the ring's
                                  request and busy registers and the set of
                                  its load hold by ``ring_rst_n`` are listed
                                  as scheme other, which the command takes
                                  on its reason alone. The bench's power-up
                                  runs and ``reset_ring`` and the reset
                                  check test them.
Bank timing and power             Estimates from typical-only views.
Power                             Activity from a run without cell delays,
                                  so glitch power is left out.
Frozen, rebuilt, levels           Not applicable, with no frozen design, no
                                  rebuilt view and no hardened sub-block.
Flat timing across levels         Not applicable, since the block is one
                                  level.
================================  ============================================

13 Run figures
==============

The figures below come from run P32 (Run Record, section 29), from its
``signoff run`` on the routed block and the project's own reports on it,
with run P30 (section 27), the signed-off layout of the previous RTL,
beside them. Both are layouts of the previous RTL. The present RTL's last
layout, run P38, is not signed off; its figures are in the Run Record,
section 34.

==========================================  ===================  ===================
Figure                                      P30                  P32
==========================================  ===================  ===================
Setup slack, ``func``, SS                   +7.3 ps              +0.34 ps
Setup slack, ``func``, TT and FF            +135.9, +198.1 ps    +137.3, +201.8 ps
Hold slack, worst corner                    +6.2 ps at FF        +4.9 ps at FF
Static drop, VDD                            1.858% (13.0 mV)     1.731% (12.1 mV)
Static drop, VSS                            1.709% (12.0 mV)     1.624% (11.4 mV)
Power, sustained workload, TT               85.2 mW, 60.6 mW     85.5 mW, 60.6 mW
                                            in the banks         in the banks
``clk`` insertion at the flops, SS          292.5 to 387.9 ps,   319.4 to 392.8 ps,
                                            mean 334.3 ps        mean 350.1 ps
``clk`` insertion at the bank pins, SS      333.9 to 346.1 ps    334.5 to 361.0 ps
``clk`` skew over all sinks, SS             95.4 ps (6,752)      73.4 ps (6,752)
``clk`` skew among the port registers       20.9 ps              24.9 ps
Mean ``clk`` arrival at the registers,      312.3 ps (SS),       327.2 ps (SS),
which the budgets assume                    229.5 ps (TT),       241.2 ps (TT),
                                            183.0 ps (FF)        192.7 ps (FF)
``ring_clk`` insertion at the flops, SS     112.6 to 121.8 ps,   104.1 to 106.8 ps,
                                            mean 115.7 ps        mean 105.6 ps
Mean ``ring_clk`` arrival at the            107.3 ps (SS),       98.2 ps (SS),
registers, which the budgets assume         79.7 ps (TT),        71.8 ps (TT),
                                            64.1 ps (FF)         56.4 ps (FF)
``ring_shift`` to ``ring_so``, SS           0.31 ns, pin to pin  0.28 ns, pin to pin
Scan chain lengths                          425 or 426 flops     425 or 426 flops
Cells                                       89,112 placed,       91,020 placed,
                                            16.6% SLVT           15.7% SLVT
==========================================  ===================  ===================

The ECO stage of P32 gives 94 flops their clock one or two ``BUFx2`` after
their leaf, about 17 ps a stage at SS (Datasheet, section 19), and they
are included above.
Insertion delays and skew over all sinks are late arrivals with the derates,
from the clock report (``make clock-report``). The mean arrivals are those of
``make budget-report``, which reads the final netlist and the flow's SPEF at
SS, TT and FF in a session a corner, leaves the banks' clock pins out and
gives ``ring_shift`` to ``ring_so`` as the late path's delay from pin to pin.
The drop is static, at TT with the power of the sustained workload, from the
feed points of section 4.2.
