.. ----------------------------------------------------------------------------
.. design_review.rst   Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

==============================================
Sandakan-IQ Issue Scheduler: Design Review
==============================================

1 Scope
=======

The plan was reviewed twice against the requirements alone, before design
work, by reviewers with no part in it. The later changes to the architecture
(the early stall of S, the producing-queue write from W, the flush compares a
cycle ahead, the registered port selects, the 16-entry window and the pin
order) were reviewed once more in the same way, and rows 13 to 15 come from
that review. Row 16 comes from the sign-off of run P25, and its fix, a change
after the RTL freeze, was reviewed against the requirements and the
specification by a reviewer with no part in it. Each fault below was shown with a concrete failing case. The
fixes are in the Datasheet, and no requirement was relaxed. A row whose test
or run does not yet exist is marked open.

2 Faults
========

The faults are listed below with the failing case, the severity, the fix and
the test or run that covers them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A consumer one or two groups behind its producer reads the table and
       scoreboard before the producer's write, takes a stale ready bit, goes to
       an idle queue and blocks it. The forward, compare and add chain over a
       group was also longer than one cycle.
     - high
     - R1 forms the dependences and latency sums inside the group; R2 forwards
       stamps, cleared ready bits and queues from the groups in S and W, with
       write-back while stalled (Datasheet 6.2).
     - bench run ``deps``; placed timing of R1, R2 and S
   * - 2
     - After 1,100 idle cycles every tail stamp reads 948 cycles ahead, every
       op goes to the window, and dispatch halves for about 950 cycles.
     - high
     - A sticky finished flag per tail; a finished tail reads as now
       (Datasheet 7.1).
     - bench run ``idle``
   * - 3
     - A flush during a stall misses younger ops in the buffer, and a younger
       op in S escapes into W and is written behind the new boundary.
     - high
     - The registered flush squashes the port register, buffer, R2, S, W and
       window in one cycle, S stalls in that cycle, and the boundary is taken
       after the surviving W append (Datasheet 10).
     - bench run ``flush``
   * - 4
     - A group offered in the cycle that the block's reset synchroniser still
       holds is lost with its credits; likewise a ring shift just after the
       ring reset.
     - high
     - The dispatcher leaves reset with no credits and the block returns them
       after its reset; the ring states its first allowed edge (Datasheet 5,
       14.3).
     - bench runs ``reset_core`` and ``reset_ring``
   * - 5
     - Registered result tags made a queue head issue two cycles after its last
       tag instead of one.
     - medium
     - Head checks and window insert take the tags from the pins in their
       cycle; the path is timed from the first placement (Datasheet 9.3).
     - bench run ``deps``; placed timing of ``res_tag_*``
   * - 6
     - A ring load while the core is in reset, followed by more loads, changes
       the shadow while the core copies it.
     - medium
     - A load while busy is dropped whole; the busy flag is on ``ring_so``
       (Datasheet 13.1).
     - bench run ``ring``
   * - 7
     - With the banks stacked, the north band must hold its cells at 72%.
     - medium
     - Banks side by side facing a 7 um head channel, so the macro band is
       20 um deep and the north band starts near 57%.
     - floorplan run, band densities after placement
   * - 8
     - A queue still dropping stale ids when a second flush arrives keeps the
       "older" id by a wrapped compare, and a stale op issues under a reused
       ROB id.
     - high
     - Once a younger op reaches the head, a drop state empties the queue to
       its boundary, and later flushes leave it alone; ids are compared only
       while a surviving op is at the head (Datasheet 10.3).
     - bench run ``flush``
   * - 9
     - A core reset clears every ready bit, so the first reader of an
       architectural register waits forever.
     - high
     - A core reset sets every scoreboard bit (Datasheet 8).
     - bench run ``deps``
   * - 10
     - A dispatcher released one cycle after the block misses the first credit
       return and is left with 12 credits, or none.
     - high
     - Credits are returned from 16 cycles after the block's reset ends, and
       the dispatcher must count from then (Datasheet 5).
     - bench run ``reset_core``
   * - 11
     - On a daisy chain the master sees only the last instance's busy flag and
       loads again while an earlier instance is still busy.
     - medium
     - With ``ring_shift`` low, ``ring_so`` shows a register of the own busy
       flag or ``ring_si`` (Datasheet 13.1).
     - bench run ``ring``
   * - 12
     - In the late synchroniser outcome the ring registers still see reset at
       the third edge, and the first shifted bit is lost.
     - medium
     - Access is allowed from the fourth edge (Datasheet 14.3).
     - bench run ``reset_ring``
   * - 13
     - The result tags were grouped at the centre of the south edge for the
       head-check timing. The spine delivers tag N beside port N, so tags 0 and
       5 would run about 80 um outside the block inside the fixed 610 ps
       budget.
     - medium
     - The tags stay interleaved with their ports in the spine's order
       (Datasheet 16). The head-check timing is closed inside the block.
     - ``make check-floorplan`` on run P8
   * - 14
     - With the tags at their ports, the worst head check runs from tag 5 to
       head 0 and on to the select flop of port 5, about 240 um, and the
       placed slack of P7 was -231 ps on the port selects and -201 ps on the
       queue pointers behind the head issue.
     - medium
     - The port multiplexer follows the flops and the window takes are read
       from the select flops (Datasheet 12). The remaining miss is open.
     - open: placed timing of the ``res_tag_*`` paths, Run Record
   * - 15
     - A stream of independent ops of latency L with ready sources fills
       each queue at one op per L cycles, 6/L per cycle over six queues, and
       the window takes at most 2 per cycle by its pick of two, so dispatch
       is held to about min(4, 2 + 6/L) per cycle at any window size. At
       the default latencies this is 3.5 for class 4, 3.0 for class 5 and
       2.75 for class 6 (2.783 with 16 entries), and mixes of classes reach
       3.54 to 3.68 (Verification Plan, section 7). The ``workload`` run loads shorter latencies and never
       reaches this case.
     - medium
     - None in the block. The limit follows from the steering rule of the
       requirements and the pick of two, not from the window size, and needs
       a decision by the customer.
     - miss: bench run ``streams`` holds the figures
   * - 16
     - Sign-off of run P25 missed setup at SS by 13.5 ps from
       ``disp_uop_3[49]`` to ``u_dispatch_buffer.buffer_q[384]``, whose last
       stage was a ``BUFx24`` net of 56 loads. The valid bits of the four
       slots formed the arrival count, which with the tail set the write
       enables of all 16 buffer entries, so each valid pin drove about 784
       flop enables within its 555 ps budget.
     - medium
     - The four slots enter the port register at every edge with no enable,
       and are written into the buffer one cycle later from a registered
       one-hot tail and the registered valid bits. R1 and the flush take ops
       still in the port register from registered slot selects, so the
       latency stays at 6 cycles and the credit return is unchanged
       (Datasheet 5). A valid pin drives its port flop and the arrival count
       of the op count register, and every other pin drives one flop.
     - bench runs ``workload``, ``flush`` (flushes by a waiting op's id in
       every entry and port slot) and ``random``, 0 mismatches; mutants;
       placed and routed timing in run P27
