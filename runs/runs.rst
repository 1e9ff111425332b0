.. ----------------------------------------------------------------------------
.. runs.rst   Implementation runs of the issue scheduler
.. ----------------------------------------------------------------------------

==========================================
Sandakan-IQ Issue Scheduler: Run Record
==========================================

1 Runs
======

Every run that decided something is listed below, failed ones too. Slack is
the worst setup slack at the slow corner (SS, 0.63 V, 100 C) with 5% derates
and 30 ps of setup uncertainty, from the flow's own report at the stage
reached, with estimated placement parasitics and ideal clocks. For the routed
runs (GDS) slack, hold and cells are the sign-off run's, with extracted
parasitics and built trees, and DRC is the router's violation count. Cells
of placed runs count every standard cell of the synthesised netlist, buffers
included, and of routed runs every placed cell without fill.

====  ============  =====  ===========  =========  =========  =====  =====  ======
Run   Stage         RTL    WNS (ps)     TNS (ns)   Cells      Hold   DRC    Core
====  ============  =====  ===========  =========  =========  =====  =====  ======
P1    detail place  first  -872         -3,413     48,792     -      -      164x103
P2    detail place  2nd    -440         -1,545     78,652     -      -      191x119
P3    global place  3rd    -281         -660       75,949     -      -      190x119
P4    detail place  4th    -276         -634       75,517     -      -      189x119
P5    global place  5th    -263         -          75,683     -      -      189x119
P6    detail place  6th    -279         -525       78,459     -      -      193x121
P7    detail place  7th    -237         -28        74,801     -      -      188x118
P8    global route  816ac16 -197 (grt)  -43        74,536     -      -      188x118
P9    detail place  trial  -233         -223       74,778     -      -      188x118
P10   detail place  trial  -210         -153       74,600     -      -      188x118
P11   GDS           5bf557f -305 (SS)   -279       84,655     -166   193    188x117
P12   detail place  trial  -222         -141       73,331     -      -      187x117
P13   detail place  trial  -217         -122       74,067     -      -      188x117
P14   GDS           5bf557f -359 (SS)   -282       84,185     -7     0      188x117
P15   detail place  5bf557f -208        -154       74,713     -      -      188x117
P16   detail place  b05c700 -318        -294       78,376     -      -      192x120
P17   detail place  19c1aec -89         -17        79,148     -      -      192x120
P18   detail place  45ed8e1 -37         -10        79,616     -      -      193x120
P20   detail place  4ab5902 -300        -50        78,972     -      -      188x118
P21   global place  trial  -138         -57        -          -      -      188x118
P19   GDS           e20b157 -150 (SS)   -23        85,169     -24    0      188x118
E1    eco, stopped  5bf557f -355 (eco)  -281       84,817     +20    -      188x117
E2    eco, stopped  5bf557f -           -          84,817     -      -      188x117
====  ============  =====  ===========  =========  =========  =====  =====  ======

The core is in um, and its outline follows the synthesised area at 50%
starting utilization; it is not frozen yet. The ECO runs (E1, E2) stopped in
detailed routing, and their slack and hold are the stage's own view after the
repair, before the new nets were routed (section 14).

2 P1: first placement
=====================

The first RTL at full size, ``WINDOW_ENTRIES`` 24, synthesised to 48,792
cells, close to the planned 48,000, on a core of 163.9 x 102.6 um. The
report after detailed placement read:

::

   detailed place report_wns
   wns max -872.06
   detailed place report_tns
   tns max -3413438.00

The endpoint classes, grouped by register name, showed the cause. Nearly every
register of R1, R2 and S failed by 800 ps or more (the ready-time table with
1,920 endpoints at -857 ps, the buffer with 784 at -763 ps), because the stall
of S, formed after the slot-order allocation, was fanned out to the hold
multiplexer of every one of them. The worst single path ran from the W
registers through the producing-queue hand-off, the allocation chain and the
stall into ``u_steering.s_queue_q``, about 40 gates.

The fix was in the RTL: the table rows take their writes through clock gates
whose enable alone waits for the advance, the tail compares of the next group
are formed in R2 against the tails that S is writing, and the buffer keeps
every waiting op in one circular store so that R1 reads four fixed banks.

3 P2 and P3: restructured RTL
=============================

P2 (after the first restructuring) read -440 ps after detailed placement, and
P3 -281 ps after global placement. The restructuring added precomputed
compares and clock gates, and the cell count rose to about 76,000, of which
about 10,000 are buffers. The core grew with it to about 190 x 119 um.

In P3 the endpoints still failing worst were the ready-time table rows
(-446 ps in P2), the W and S payload registers and the credit return, all
still behind the allocation chain, then the issue registers (-305 ps) behind
the result-tag head check.

A trial of ``repair_timing`` (sizing and threshold swaps, no new buffers) on
the P3 placement took the worst slack from -281 to -209 ps:

::

   final |  0 | 1104 | 0 | 0 | 0 | +0.0% | -209.221 | -67152.1 | -499995.1 | 4162

The worst path after it runs from ``u_steering.w_valid`` through the
allocation of S to the preferred queue formed in R2 for the next group
(``u_steering.s_prefer_q``), 38 gates deep. Sizing cannot close that gap;
the chain itself must be shortened.

4 P4: speculative allocation
============================

P4 carried the allocation of S as selections among options precomputed for
every queue that the older ops may take. The flow's report by path class
after detailed placement read:

::

   class        slack_ps  startpoint                             endpoint
   in2reg         -266.5  res_tag_5[4]                           u_window.valid_q[13]$_DFF_P_/D
   reg2reg        -275.6  u_steering.w_bound_q[5]$_SDFF_PP0_/QN  u_ready_time.r2_payload[22]$_SDFFE_PN0N_/D
   reg2out         378.0  u_issue_select.issue_uop[36]$_DFF_P_/QN iss_uop_0[36]
   reg2macro        82.2  flush_rob[1]$_SDFF_PN0_/QN             u_queue_0.u_bank_even.u_sram/wdata_in[1]
   macro2reg       623.3  u_queue_0.u_bank_even.u_sram/rdata_out  u_queue_0.head_payload[36]$_DFFE_PP_/D

The reg2reg path reaches the stall at about 1,030 ps, after 27 gates of
allocation and window count, and then spends 300 ps in the buffer tree that
drives the hold multiplexers of R1, R2 and S. The stall was the cause, not the
allocation as such.

The fix changes the stall rule (Datasheet 7.3): an op with more eligible
queues than older ops in its group always finds a queue, so the stall counts
only the other ops against the free window entries, and no longer waits for the
allocation. The model and the vectors follow. The workload still dispatches
4.0 ops per cycle and all nine bench runs pass.

The in2reg path runs from the result-tag pins through the head checks, the
free-port count and the window pick to the window's valid bits, and is still
open.

5 P5: early stall
=================

With the stall decided from the eligible sets, the stall no longer appeared
among the worst paths, and global placement read -263 ps. The worst path now
ran from a queue's draining flag through the eligible sets and the allocation
of S into the producing-queue field of the ready-time table:

::

   Startpoint: u_queue_4.draining$_DFF_P_
   Endpoint: u_ready_time.g_row[30].queue_q[0]$_SDFF_PN1_
                                  -263.36   slack (VIOLATED)

The run was stopped after global placement, since the cause was clear. The
field is now written one cycle later from the W registers through a clock gate
of its own, and R1 takes a source's producing queue from the group in W that is
still writing it. The stamps stay written at the end of S, so the forwarding
of stamps is unchanged. Every bench run but ``workload`` fails when the new R1
forward is removed from a copy of the RTL, and all nine pass with it.

6 P6: producing queue written from W
====================================

P6 ran on the RTL of commit 87f91c6, with the same flow settings at 8
threads. The synthesised netlist holds 78,459 cells, 22.1% of them SLVT, and
6,955 flops. The core came out at 193.0 x 120.7 um at 50% starting
utilization, 53.4% after placement, with band densities of 51.9% (south),
54.9% (macro band) and 52.4% (north, plan 57%). The placement and floorplan
checks found nothing. The flow's report by path class after detailed
placement read:

::

   class        slack_ps  startpoint                   endpoint
   in2reg         -234.2  res_tag_5[6]                 u_issue_select.issue_uop[51]$_DFF_P_/D
   reg2reg        -278.8  flush_rob[0]$_SDFF_PN0_/QN   u_issue_select.issue_uop[51]$_DFF_P_/D
   reg2out         363.2  u_issue_select.issue_uop[25] iss_uop_0[25]
   reg2macro       -41.2  flush_rob[0]$_SDFF_PN0_/QN   u_queue_5.u_bank_odd.u_sram/wdata_in[4]
   macro2reg       645.1  u_queue_0.u_bank_odd.u_sram  u_queue_0.popped_q[28]$_SDFF_PN0_/D

The worst slack barely moved (-276 to -279 ps), but the total fell from -634
to -525 ns, and the table's queue field left the worst paths. The limiter is
now stage H. The flush age compare (``younger``) is synthesised as a rippled
7-bit subtract, five MAJ cells deep, whose result masks the window pick and the
head issue, and the pick then passes the free-port count to the issue
registers. The result tags reach the same registers through the head checks
(in2reg). The flush compare also reaches the bank write data (reg2macro).

Next fixes, not yet made: form the flush age masks with a tree compare, or
from the flush pin in its own cycle so that the flush cycle starts with them
registered; place the result-tag pins nearer the queue heads, since about
190 ps of the in2reg path is pin wire and buffers; and drop the flush check
from the bank write data, which gates only the append.

7 P7: window of 16, flush compares a cycle ahead
================================================

P7 ran on the RTL of commit 1f8fbc8 at 8 threads. ``WINDOW_ENTRIES`` went from
24 to 16, the value nearest 48,000 cells within its range: the netlist holds
74,801 cells (22.9% SLVT) and 6,537 flops, against 78,459 cells at 24 entries
in P6 and 48,792 at the first synthesis (P1, 24 entries, before the pipeline
was restructured). The window and each queue head compare ROB ids with the
flush pins one cycle early into flops, the issue ports register the head
words, picks and selects with the port multiplexer after the flops, and the
bank write data no longer waits for the flush compare. P7 also tried the
result-tags at the centre of the south edge, which the review then rejected
(Design Review, row 13), so its in2reg figures are better than the spine's
order allows.

The core came out at 188.0 x 117.7 um, 52.4% after placement, with band
densities of 55.9% (south), 58.0% (macro band) and 50.0% (north, plan 57%).
After detailed placement the worst slack was -236.5 ps and the total
-28.4 ns over 285 endpoints, against -525 ns over about 5,000 in P6. The
endpoints grouped by register read:

::

   worst_ps  endpoints  register
     -236.5          1  u_window.take_first_q
     -230.7          5  u_issue_select.second_select_q
     -210.5         24  u_steering.s_prefer_q
     -208.6         24  u_steering.s_fits_q
     -201.2          7  u_queue_1.read_q
     -195.9          7  u_queue_1.count_q
     -188.2          6  u_issue_select.first_select_q

Three causes remain. The head issue is known at about 1,036 ps, 426 ps after
the tag pins, of which about 290 ps is the compare of two sources against six
tags with its wires, and everything behind it misses: the window's take flops,
the port selects and the queue pointers, where the pop enters the pointer
update as a carry. The steering loop from ``s_valid`` to ``s_prefer_q`` is 38
gates deep (1,268 ps). The take flops are now read from the select flops one
cycle later, which removes the first group.

A timing repair after detailed placement (``repair_timing`` on the worst
quarter of the endpoints) had made no pass after 18 minutes and was stopped,
so the placement-stage repair was taken out of the flow again.

8 P8: first pass towards GDS (RTL freeze)
=========================================

P8 ran on the frozen RTL of commit 816ac16 with the scan chains stitched after
global placement (16 chains of 407 or 408 flops, one lockup latch). After
detailed placement it read -215.9 ps (reg2reg, ``u_steering.s_prefer_q``) and
-180.9 ps (in2reg, ``u_issue_select.second_select_q[5]``), TNS -65 ns, with
band densities of 54.3%, 57.1% and 50.1%. The tree was built with the bank
clock pins held off and put back on register leaves. The repair after the tree
ran 78 minutes on 2,432 failing endpoints and ended near -161 ps. Global
routing then stopped:

::

   [ERROR GRT-0116] Global routing finished with congestion.

A trial from the P6 placement without any repair had routed globally with no
overflow (M2 57%, M7 1%), so the cells added by the repair are the first
suspect. The congestion map was not read. Detailed routing, GDS, the views and
the full sign-off run were not reached in this pass, and hold, DRC, LVS, IR
drop and power remain unmeasured. The trial's detailed route (P6 netlist,
6 threads) needed 80 minutes for its first iteration alone (55,183
violations), so a route of this size must be planned at two to three hours.

9 P9 and P10: trials after the freeze
=====================================

The P8 report lines above are the reason for both. P9 moved the free-port
count behind registered head issues, kept the queue pointer outcomes apart
from the pop, and rewrote the stall of S as threshold logic (proved equal to
the old stall by Yosys ``equiv_induct``). It read -233 ps and -223 ns: the
stall now failed at every register of R1, R2 and S, so the stall rewrite was
taken back. P10, without it, read -210.3 ps (reg2reg, ``s_prefer_q``) and
-171.9 ps (in2reg, ``u_queue_2.count_q``), TNS -153 ns. The port-select class
is gone, but TNS is higher than P8's, which was not analysed.

10 P11: first routed pass and full sign-off
===========================================

P11 took the P10 placement (RTL of commit 5bf557f, which commit 130cb3b
keeps) to GDS with the settings of commit 1a19e0a and its successor, at 12
threads. Setup repair was left out after the tree and at global route, since
P8 had spent over three hours there and still overflowed, and the miss is in
the RTL. The tree step repaired hold alone: 5,425 buffers on 4,051 endpoints
in 17 minutes, most of them on the scan inputs of neighbouring flops.

Global routing ran with the lower layers derated harder (M2 0.50, M3 0.40,
M4 0.30, M5 to M7 0.15, in place of 0.25 on every layer), because M2 had
held 56% of its tracks in P8 and most of the router's violations in the
trial. It finished without overflow and moved demand up:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              387687        238880           61.62%             0 /  0 /  0
   M4              533028        302424           56.74%             0 /  0 /  0
   M7              445660         27063            6.07%             0 /  0 /  0
   Total          3055589       1252245           40.98%             0 /  0 /  0

Detailed routing was capped at four iterations. The first took 34 minutes
with 34,826 violations, against 84 minutes and 55,183 in the trial on the
stock derating. The run stopped at 193 violations after 2 h 49 min in all:

::

   [INFO DRT-0199]   Number of violations = 34826.
   [INFO DRT-0199]   Number of violations = 7861.
   [INFO DRT-0199]   Number of violations = 6334.
   [INFO DRT-0199]   Number of violations = 193.

The full ``signoff run`` on this layout, both modes and every corner, failed
the checks below. Each stands in signoff/pending with its figure.

==============  ==========================================================
Check           Result
==============  ==========================================================
slack           setup -305 ps at SS (2,587 of 14,003 endpoints), -29 ps at
                TT; hold in func met at every corner; hold in shift -166 ps
                at SS on the ring request into its synchroniser
electrical      178 pins over the 0.32 ns slew limit at SS; 15 scan ports
                without a buffer
clocks          clock pin slew 112 ps at TT on 56 pins, limit 60 ps
ir              static drop 26.4% on VDD and 22.1% on VSS, at the banks
routing, drc    the 193 router violations; 4 deck markers in two judged
lvs             rules on 52 of 260 windows; 14 shorts
==============  ==========================================================

Bench and gate-level runs, coverage, mutants, equivalence with the
synthesised netlist and with the RTL, macros, grid, placement, constraints,
exceptions and power (83.2 mW) passed. The first run also failed structure
(the lockup latch was not listed), crossings (the ring handshake and its
word were not listed) and a fault whose message also appears in a pass;
the configuration now lists all three, and the second run, with
``--record``, gives the figures in the README.

The worst setup paths at SS run from the queue drain flags into the clock
gate enables of the ready-time rows (``u_queue_4.draining`` to
``u_ready_time.g_row[76].u_gate.u_icg/ENA``, -305 ps). The same kind of
endpoint stood at -186 ps during the repair after the tree in P8. At TT the worst path is the result tag into
``u_queue_2.count_q[6]`` (-29 ps). Only the five worst paths of each group
were read, so the spread of the 2,587 failing endpoints over the classes is
not known. No setup repair ran after placement in this pass.

The project's own checks passed on the final layout: SLVT 11.6% of 84,655
cells, scan 16 chains of 407 or 408 flops (+0.18%) with one lockup latch,
the shift run through every chain, the floorplan check (55.7% utilization
with the repair and hold buffers, bands 60.7%, 66.7% and 52.8%), and the
four-state reset check. The floorplan check first failed on this layout,
because it counted the filler and decap cells, and now leaves them out.
The clock report over every sink at SS read:

::

   clock      sinks      count    min_ps   mean_ps    max_ps   skew_ps
   clk        flops       6440     301.6     326.7     373.2      71.6
   clk        macros        24     348.8     372.2     387.9      39.0
   clk        all         6464     301.6     326.8     387.9      86.2
   ring_clk   flops         85      96.7      98.7     100.5       3.8

The first items for the next pass are the RTL of the steering loop and the
clock-gate enables, repair of slew and setup before routing, buffers on the
scan ports, the constraint of the ring crossing in shift mode, the supply of
the banks, and one more routing iteration.

11 P12 and P13: placement trials of RTL not landed
==================================================

Two trials at 3 threads changed the RTL behind the P10 report lines: the
stall of S as flat threshold terms against a thermometer of the window room,
R2 forward matches that drop ops squashed in S, queue pointers written for
both outcomes of the pop and picked by a pop flop in the next cycle (P12),
and a registered free count of the window (P13). The bench and the
four-state check passed on both, and ``make test`` with mutants passed on
the second.
After detailed placement they read:

==========  ==========  ==========  ==========
Class       P10 (ps)    P12 (ps)    P13 (ps)
==========  ==========  ==========  ==========
reg2reg     -210.3      -221.8      -216.5
in2reg      -171.9      -44.5       -42.7
TNS (ns)    -153        -141        -122
==========  ==========  ==========  ==========

The worst path is now in R2 alone, from the forward match through the source
time, the latency sum and the masked maximum into the tail compares (about
1,280 ps). The reg2reg class did not improve, so the RTL was not landed in
this pass, and the routed pass P11 kept the frozen RTL. The changes are to be
taken up again with a parallel compare of each tail against every term of
the maximum.

12 P15 to P18: steering loop in the RTL
=======================================

Four placement trials at 3 threads ran with the flow settings of the P14 pass
(slew and capacitance margins of 20%). P15 placed the RTL of P10 and P11
again under these settings as the reference, and came within 3 ps of the
figures of P10. P16 to P18 placed the RTL changes below, one step at a time. The WNS
column above gives the worst reg2reg slack.

==========  ==========  ==========  ==========  ==========
Class       P15 (ps)    P16 (ps)    P17 (ps)    P18 (ps)
==========  ==========  ==========  ==========  ==========
reg2reg     -208.3      -317.8      -89.2       -37.2
in2reg      -174.2      -174.8      -136.5      -118.8
reg2out     49.6        -139.4      71.9        49.2
TNS (ns)    -154        -294        -17         -10
==========  ==========  ==========  ==========  ==========

P16 compared each queue tail, and each stamp of the group in S, against every
term of the masked maximum in R2, so the winning term selects the tail
compare instead of feeding it (Datasheet 6.3). The order of a source against
a producer in its own group is formed from the producer's terms in the same
way. The tail compares from R2 left the worst paths, but the stall of S,
unchanged in the RTL, came out later in the new netlist and failed at every
register of R1, R2 and S:

::

   reg2reg        -317.8  u_queue_4.full$_DFF_P_/QN                     u_steering.s_payload_q[79]$_SDFFE_PN0N_/D

The stall reached its buffer tree at about 940 ps, and the tree took
another 370 ps. P17 therefore formed the stall from flat threshold terms
over the eligible sets and a thermometer of the exposed ops, with the window
room formed for none, one and two picks taken, so that the takes select last
(Datasheet 7.3). P17 also selected the allocation of op 2, and the queues
taken ahead of op 3, once by the queue of op 0. The stall paths then met
timing, and the worst paths ran from the S and W valid bits through the R2
forward select into ``u_steering.s_prefer_q`` (-89.2 ps) and
``u_steering.s_fits_q`` (-77.1 ps), while the same paths from the registered
matches had positive slack.

P18 takes the stamp of forwarding rule 3 at the end of R1, where the group
bound for W is still in S with settled stamps (Datasheet 6.2), and drops the
S and W valid bits from the R2 forward select, since a W match implies a
valid W slot and an op squashed in S takes its consumers with it. The
steering endpoints then read -30.6 ps (``u_steering.s_prefer_q``, from
``u_steering.s_dest_time``) and -12.9 ps (``u_steering.s_fits_q``). The worst
reg2reg path is now in R1:

::

   reg2reg         -37.2  u_dispatch_buffer.row_select_q[8]$_DFF_P_/QN  u_ready_time.r2_queue_q[1]$_SDFF_PN0_/D
   in2reg         -118.8  res_tag_0[1]                                  u_queue_1.read_q[2]$_SDFFCE_PN0P_/D

The netlist grew from 74,713 to 79,616 cells, most of it in the 240 tail
compares of R2. The bench passes on every step. The in2reg class, the result
tags through the head checks into the queue pointers, was not changed in
the RTL, and its gain from -174 to -119 ps follows the outline and the
placement. The reg2out miss of P16 did not recur and was not analysed. Hold,
the clock tree and routing were not run on any of these trials.

13 P14: second routed pass, one make signoff from a clean checkout
==================================================================

P14 ran ``make signoff NUM_CORES=12`` in one piece on a fresh clone of commit
a845171 (the frozen RTL of commit 5bf557f), from synthesis to the sign-off
run and the own checks, in 4 h 21 min. The pass took the P11 findings into
the flow: a buffer on every scan port after stitching, a ``BUFx12`` of its
own for each bank clock pin, driven from the net above the leaf driver of its
reference flop, slew and capacitance margins of 20% with ``repair_design``
after the tree, the shift-mode exception on the ring-to-core ``D`` inputs, and
up to eleven router iterations. The outline was still computed at synthesis
(187.920 x 117.450 um), 0.27 um lower than the frozen one.

The stages read:

==============  =========  ==================================================
Stage           Time       Result
==============  =========  ==================================================
place           15 min     reg2reg -208.3 ps, in2reg -174.2 ps, TNS -154 ns
cts             18 min     4,892 hold buffers on 3,909 endpoints
global route    7 min      no overflow, M2 61.5%, total 41.0%
detailed route  2 h 52 min 0 violations after the sixth iteration, 33.6 GB
sign-off        27 min     SIGNOFF FAIL, 21 checks passed
==============  =========  ==================================================

::

   [INFO DRT-0199]   Number of violations = 35559.
   [INFO DRT-0199]   Number of violations = 7091.
   [INFO DRT-0199]   Number of violations = 6420.
   [INFO DRT-0199]   Number of violations = 233.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Against P11, the sign-off changed as follows:

==============  ============================  ================================
Item            P11                           P14
==============  ============================  ================================
routing         160 markers, 21 shorts        pass
drc             4 markers                     pass
lvs             14 shorts                     pass
clock slew, TT  112 ps on 56 pins             34 ps, pass
port buffers    15 scan ports without         pass
hold, shift     -166 ps, ring crossing        -6.9 ps, scan_in port paths
hold, func      met                           -6.9 ps, scan_in port paths
slew            178 pins, worst 0.407 ns      101 pins, worst 0.403 ns
setup, SS       -305 ps                       -359 ps
setup, TT       -29 ps                        -29 ps
IR drop         26.4% VDD, 22.1% VSS          26.4% VDD, 22.1% VSS
==============  ============================  ================================

The new hold misses (1 to 4 endpoints) run from ``scan_in[14]`` and
``scan_in[15]`` through the new port buffers into the first flop of their
chains. The setup miss at SS is the clock gate enable class of P11, which
takes the early clock of the gate, from ``u_queue_4.draining`` into
``u_ready_time.g_row[74].u_gate.u_icg/ENA``. The clock report over every sink
read:

::

   clock      sinks      count    min_ps   mean_ps    max_ps   skew_ps
   clk        flops       6440     302.5     329.9     363.2      60.7
   clk        macros        24     335.7     349.4     360.4      24.7
   clk        all         6464     302.5     330.0     363.2      60.7

The static drop was read this time. The sign-off analysis gives M8 and M9
0.401 ohm per square, as M7, so the 1.6 um straps from four feed points per
net carry the whole current, and the average drop is 130 mV. The power of
83.2 mW holds 60.6 mW in the twelve banks, which is the Liberty power of
the register file with the 0.5 mW of the limits added to each, while the
specification takes each bank at 0.5 mW. The worst points are the end banks
(``u_queue_5.u_bank_odd`` at 182 um, ``u_queue_0.u_bank_even`` at 13 um),
furthest from the feed points. The flow's own analysis in its final report,
with its own feed and resistances, read 3.4% with its worst in the bank
band, so the band's local grid may also fall short. Wider M8 and M9 straps, more feed points and the banks'
power as specified are the next changes.

The project's own checks passed: SLVT 11.7% of 84,185 cells, scan 16 chains
of 407 or 408 flops (+0.18%), the shift run, the floorplan check (55.6%,
bands 60.5%, 66.0% and 52.8%), the four-state check and the clock report.

14 E1 and E2: ECO stage on the P14 routed block
=========================================
The P14 layout missed hold by 4.5 ps at SS and 6.9 ps at FF on the
``scan_in[14]`` and ``scan_in[15]`` port paths, and 101 pins missed the slew
limit at SS. The ECO stage (Datasheet, section 19) repairs both on the routed
database instead of routing the block again. It ran on a copy of the P14
results, with the earlier stages' stamps marked current, at four threads.

The routed wires were extracted with the kit's rules and read for each
corner. Before any repair the stage's view agreed with the P14 sign-off run
on setup and slew. On hold it named the same worst endpoint at FF
(``scan_in[14]`` into ``u_ready_time.g_row[5].stamp_q[1]``) but read it
7.6 ps worse, close to the 8 ps of hold uncertainty. The cause was not
traced. Estimates from the global routes, tried as the alternative, agreed
less well. The figures compare as follows:

==================  ===============  ===============  ===============
Item                P14 sign-off     ECO, extracted   Global routes
==================  ===============  ===============  ===============
setup, SS           -359.0 ps        -359.0 ps        -356.3 ps
hold, SS            -4.5 ps          -12.4 ps         -0.8 ps
hold, FF            -6.9 ps          -14.5 ps         -6.6 ps
slew pins, SS       101, 0.403 ns    101, 0.403 ns    72, 0.452 ns
slew pins, FF       89, 0.403 ns     89, 0.403 ns     52, 0.447 ns
==================  ===============  ===============  ===============

Up to the router the stage took 9 minutes: 75 s of extraction, 2 minutes to
read the parasitics for both corners, 58 s of slew repair and 163 s of hold
repair. At zero margin only a few endpoints missed hold (TNS -39 ps), but
556 stood within the flow's margin of 20 ps, so most of the new cells are
hold buffers:

::

   [INFO RSZ-0034] Found 86 slew violations.
   [INFO RSZ-0038] Inserted 90 buffers in 86 nets.
   [INFO RSZ-0046] Found 556 endpoints with hold violations.
       final |       0 |     542 |            0 |    +0.3% |  20.000 |   0.000 | u_ready_time.g_row[112].stamp_q[6]$_SDFF_PN0_/SI
   eco: 632 cells added, 1 resized, 0 removed, 1233 nets to route again

Legalisation moved the new cells by 5.6 um at most. The stage's view after
the repair was read in a session that ran the same steps up to legalisation,
with the same counts, and reported per corner before the new nets were
routed:

==================  ===============  ===============
Item                Before (E1)      After repair
==================  ===============  ===============
setup, SS           -359.0 ps        -355.1 ps
TNS, setup          -288.7 ns        -280.9 ns
hold, SS            -12.4 ps         +43.2 ps
hold, FF            -14.5 ps         +20.0 ps
slew pins, SS       101              23
slew pins, FF       89               20
cells               84,185           84,817
==================  ===============  ===============

The repaired nets keep their extracted parasitics in that view, and the new
nets have only wire-load estimates, so these figures are not yet a result.
The repair left the net of ``place21099`` untouched, a ``BUFx10`` whose 33
loads read 0.40 ns at SS, and most of the remaining pins are loads of such
nets. With routed parasitics loaded, repair_design warns that it has no
estimated parasitics (EST-0027), and it probably does not see the slew that a
long wire adds at its far loads. Splitting those loads by insert_buffer, or a
repair with global-route estimates, was not tried.

The detailed router did not finish in either run. In E1 it took 13 minutes
for pin access over all 88,793 instances, then assigned tracks to the guides
of every net, 469,116 vertical wires, so that its first iteration was a full
routing pass. That iteration reported 10% after five minutes, and was stopped
after 13 at 27 GB and rising, because a full routed pass on the same machine
needed 34 GB of its 47 GB for its own detailed route. E2 took the guides
off every unchanged net, so that only the 1,233 changed nets had guides
(18,333 guides, 7,837 vertical wires in track assignment). Pin access took 16 minutes, and the first
iteration then grew from 4.6 GB to 10 GB in two minutes, where the run was
stopped to stay within the memory left beside that pass:

::

   [INFO DRT-0267] cpu time = 00:51:10, elapsed time = 00:12:50, memory = 4221.43 (MB), peak = 4220.20 (MB)
   [INFO DRT-0184] Done with 469116 vertical wires in 7 frboxes and 339528 horizontal wires in 5 frboxes.
       Completing 10% with 0 violations.
       elapsed time = 00:05:01, memory = 16481.52 (MB).

A further session ran every step of the stage but the detailed route,
through the fill (96,105 filler cells), global_connect, the second extraction
and the write, without an error, and with E1's counts. The stage as
committed (bc65173) is E1's, with the per-corner reports of that session.
Whether the router keeps the wires of nets without guides, as E2 assumes,
was not seen, so E2's change stays out.

Not checked: the routed result, the router's violation count, the fill and
the final stage on the repaired block, and the sign-off run on it, so no
figure above is a sign-off figure. The hold repair was not limited to the
port paths that sign-off reports, and TT was not loaded in the stage. The
stage needs a machine free of other routing, at least 27 GB, and most of an
hour for the router at four threads.

15 P20: queue state behind a registered pop
===========================================

P18 left the in2reg class at -118.8 ps, in the queue pointers behind the
head check. The result tags reach a queue about 800 ps into the cycle, the
tag compare and the source-ready terms give the head issue near 950 ps, and
the pop then selected the next value of 18 flops in each queue: the read
pointer, the count, the drain, last-room and full flags and the head select.
The fanout buffer of the pop and the pointer update took the rest of the
cycle:

::

   GROUP    -118.8     7  u_queue_1.read_q             from res_tag_0[1]
   GROUP    -112.1     7  u_queue_1.count_q            from res_tag_0[1]
   GROUP    -107.1     1  u_queue_1.last_room          from res_tag_0[1]
   GROUP     -64.7     1  u_queue_1.popped_select_q    from res_tag_0[1]

The change was placed in two steps at 2 threads on the frozen outline. The
first step (commit 9d2ae07) held the read pointer and the count for both
outcomes of the pop, picked in the next cycle by a pop flop on ``clk``, and
left the three flags as single flops with the pop at their inputs, so the
pop drove five flops. The pointers left the worst paths. The flags were
placed away from the pop, however, which reached them over a wire of 15 to
25 um and a multiplexer:

::

   GROUP     -76.3     1  u_queue_3.full               from res_tag_0[1]
   GROUP     -75.9     1  u_queue_4.draining           from res_tag_0[0]
   GROUP     -64.0     1  u_queue_5.popped_select_q    from res_tag_0[2]
   GROUP     -41.1     1  u_queue_5.pointer_select_q   from res_tag_0[2]

In the same placement the reads of the flags had +49.1 ps or more
(``u_steering.tail`` from ``u_queue_5.draining``), against +1.4 ps in P18,
which left room for a pick behind them. The second step (commit 4ab5902)
therefore holds the flags for both outcomes as well, as the two drain
outcomes and the kept count at 63 and at 64, and picks them with the
pointers (Datasheet 9.3). The reset of the head select moved ahead of the
pop, into the head valid and the drop, so each pop drives two flops with no
gate after them. Every endpoint of the pop passes:

::

   GROUP       5.5     1  u_queue_2.state_select_q     from res_tag_0[6]
   GROUP       5.5     1  u_queue_2.popped_select_q    from res_tag_0[6]
   GROUP     -33.2     1  u_queue_5.popped_flush_q     from flush_id[0]

The worst queue endpoint is now the flush compare of a head word, which the
pop does not reach.

The block as a whole did not follow. Global placement put the window at the
west edge, with its flops at a mean x of 35 um against 159 um in P18, and
the dispatch buffer and the issue registers moved with it. The paths
between the window and the issue registers, and the scan enable tree into
the window, then failed:

::

   class        slack_ps  startpoint                                    endpoint
   in2reg         -171.7  scan_en                                       u_window.older_q[113]$_SDFFE_PN0P_/SE
   reg2reg        -299.7  u_window.tag_q[36]$_SDFF_PN0_/QN              u_issue_select.second_q[33]$_SDFF_PN0_/D
   reg2out        -102.6  u_issue_select.head_select_q[1]$_SDFF_PN0_/QN iss_uop_5[13]

None of these three paths passes through a queue, and the window and the
issue select are unchanged in the RTL. The figures of both steps are given
below.

==================  ==========  ==============  ==========
Class               P18 (ps)    P20 first step  P20 (ps)
==================  ==========  ==============  ==========
reg2reg             -37.2       -15.9           -299.7
in2reg              -118.8      -76.3           -171.7
reg2out             49.2        72.3            -102.6
worst queue in2reg  -118.8      -76.3           -33.2
TNS (ns)            -10         -1.9            -50.5
Cells               79,616      79,318          78,972
==================  ==========  ==============  ==========

The reads of the picked flags were not measured on a placement with the
window in place. In P20 they run at -5.5 to -46.0 ps into
``u_ready_time.r2_payload``, whose worst path from the steering registers
(``u_steering.w_bound_q``) reads -46.6 ps in the same placement. The block
started at 52.4% utilization on the frozen outline and ended placement at
54.3%, and the floorplan check passed.

``make test`` passed on both commits, with 29 of 30 and 17 of 20 mutants
caught, one more proved equivalent, and the survivors listed in the
Verification Plan, section 5. The mutants drawn in the queue were caught.
``make xcheck`` passed on both. Hold, the clock tree and routing were not
run.

P20 was placed again at 12 threads, the thread count of the routed passes,
and gave the same figures to the tenth of a picosecond (-299.7 ps reg2reg,
-50.5 ns TNS), so the window's move comes from the netlist and not from the
thread count.

16 P21: placement region for the window
=======================================

The Datasheet places the window east of centre in the north band, and the
flow leaves that to the placer. Trial P21 put the 1,016 window registers in
an inclusive region from 60% of the core width to its east edge and 50 um
up from the top of the macro band, created by script after the macros. Only
the registers carry the window's name in the flat netlist, so its logic was
not in the region.

The placer gives a region a bin grid of its own and takes its area out of
the rest of the core, so the other cells were spread at a density of 0.65
instead of 0.62 around it (GPL-0302). The window's registers then stood
east of centre (x from 117 to 182 um), but the steering loop and the
ready-time stages around the region lost 100 ps or more, and the detailed
placer failed on four window registers that it could not legalise inside
the region (DPL-0008):

::

   GROUP    -138.4    29  u_ready_time.r2_queue_q      from u_dispatch_buffer.row_select_q[13]
   GROUP    -109.3    24  u_steering.s_prefer_q        from u_steering.w_bound_q[3]
   GROUP    -104.6    98  u_ready_time.r2_time_q       from u_dispatch_buffer.row_select_q[4]
   [WARNING DPL-0008] Region placement check failed (4).

The figures are those of the global placement after repair, read on the
database that the failed detailed placement wrote (TNS -57.3 ns). The
region was not landed. The window's position stays open, with the RTL of
P20 on main: its queue paths meet the target, and the block misses it
wherever the window lands west.

17 P19: third routed pass, steering rework, wider top straps
============================================================

P19 ran ``make signoff NUM_CORES=12`` in one piece on a fresh clone of commit
e20b157, from synthesis to the sign-off run and the own checks. Its RTL is
the steering rework of P18. Against P14 the flow changed in three places:
setup repair after the tree is on again, since P18 placed within 120 ps with
10 ns of TNS; the M8 and M9 straps are 1.8 um wide at 7.2 um instead of
1.6 um at 21.6 um; and each bump of the array feeds every M9 strap of its
net under a pad of 16 um, on every array site over the core (15 bumps)
instead of one point on each of 8 bumps.

The pad model was tried first on the P14 layout, with the P14 grid, by
``signoff run --only ir``. The drop fell from 26.4% to 6.1% on VDD and from
22.1% to 8.7% on VSS. The worst tiles stayed in the bank band along the south
edge, where VSS lay 45 mV up over its whole width, so the straps were widened
as well.

The stages read:

==============  ==========  =================================================
Stage           Time        Result
==============  ==========  =================================================
synth           10 min      79,616 cells
place           18 min      reg2reg -25.3 ps, in2reg -127.3 ps, TNS -10.5 ns
cts             48 min      setup repair to -53.9 ps (12 min), 4,679 hold
                            buffers (30 min)
global route    8 min       no overflow, M2 63.4%, M7 4.3%, total 40.4%
detailed route  3 h 26 min  0 violations after the eighth iteration, 32.3 GB
final           10 min     fill, final report, GDS
sign-off        24 min     SIGNOFF FAIL, 24 checks passed
==============  ==========  =================================================

::

   [INFO DRT-0199]   Number of violations = 34827.
   [INFO DRT-0199]   Number of violations = 6985.
   [INFO DRT-0199]   Number of violations = 6178.
   [INFO DRT-0199]   Number of violations = 151.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

After the tree, with estimated parasitics, the worst paths were the result
tags into the queue pointers, which P20 changes, and the R1 to R2 stage of
the ready-time prediction:

::

   GROUP     -47.3     1  u_queue_4.draining           from res_tag_0[5]
   GROUP     -43.4     7  u_queue_4.count_q            from res_tag_0[5]
   GROUP     -33.4    88  u_ready_time.r2_time_q       from u_dispatch_buffer.row_select_q[11]
   GROUP     -27.1    24  u_steering.s_fits_q          from u_steering.s_dest_time[34]

The clock gate enables of the ready-time rows, the worst class of P14, were
no longer among them. The global router used M7 for 4.3% of its capacity
and M2 for 63.4%, and the detailed router took 34 minutes longer than in
P14, most of it in the first two iterations.

Against P14, the sign-off changed as follows:

==============  ============================  ================================
Item            P14                           P19
==============  ============================  ================================
setup, SS       -359 ps, 2,590 endpoints      -150 ps, 988 endpoints
setup, TT       -29 ps                        pass
hold            -6.9 ps, scan_in port paths   -23.6 ps, scan_in[15], 1 path
slew, SS        101 pins, worst 0.403 ns      44 pins, worst 0.344 ns
IR drop         26.4% VDD, 22.1% VSS          3.2% VDD, 3.1% VSS
power           83.2 mW                       83.8 mW
cells           84,185                        85,169
routing, DRC    pass                          pass
LVS             pass                          pass
structure       pass                          fail, lockup latch name
==============  ============================  ================================

::

   fail setup/func/SS: -0.15015 ns (at least 0), u_dispatch_buffer.row_select_q[2]$_DFF_P_/QN to u_ready_time.r2_time_q[82]$_SDFF_PN0_/D; 988 of 13915 endpoints miss, by 23.4 ns in all
   fail drop/VDD: 3.2031 % (at most 2), 22.4 mV at u_queue_1.u_bank_even.u_sram (43.92, 24.72)
   fail drop/VSS: 3.1249 % (at most 2), 21.9 mV at u_queue_5.u_bank_odd.u_sram (182.328, 23.952)
   SIGNOFF FAIL issue_scheduler (not signed off): 24 passed; failed: structure, slack, record; open: ir, electrical

The structure check failed because the lockup latch of the ring segment
came in chain 6 this time, while the configuration allowed it under its P14
name in chain 7. With the name as a pattern (commit 268e58e) the check passes
on the P19 layout (``signoff run --only structure``). The record check failed
because the figures moved from those of P14, and the ``--record`` run that
renews them was not made in this pass. The flow's own drop analysis in its
final report read 2.0% on VDD and 1.9% on VSS, with its own feed points.

The project's own checks passed: SLVT 12.4% of 85,169 cells, scan 16 chains
of 404 or 405 flops (+0.12%), the shift run, the floorplan check (56.5%,
bands 59.6%, 65.8% and 54.2%), the four-state check and the clock report:

::

   clk        flops       6396     298.1     342.0     375.8      77.7
   clk        macros        24     311.5     344.6     356.0      44.4
   ring_clk   flops         85     106.4     110.3     117.1      10.7
