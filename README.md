# Sandakan-IQ issue scheduler

Sandakan-IQ is the readiness-steered integer issue scheduler of a wide CPU
core, one instance per core. It takes four renamed micro-ops per cycle from a
credit-based dispatch link, predicts when each op's sources will be ready,
and steers the op into one of six in-order issue queues or a 16-entry
wakeup-select window. Six issue ports take a ready queue head first and
otherwise a window pick. Each queue holds 64 entries in two
`fakeregfile_32x46` banks (even and odd entries), because the 64x64 two-port
shape was withdrawn. The block is one flat level, `issue_scheduler`, on
ASAP7 at 900 MHz.

![Routed block of run P38, cells coloured by unit](doc/layout.png)

The picture shows the routed block of run P38 (commit 78be84a, not signed
off) with the power straps hidden (`make picture-final PICTURE_RUN=P38`): the twelve banks in six pairs in the macro band,
each pair above its issue port, the queue head logic in the channel between
each pair, the cells coloured by unit, and the pins on the south and west
edges. Only registers carry their unit's name in the flat netlist, so other
logic cells are drawn in the unit of the nearest named cell.

## Status

The layout of this commit is not signed off, and no `make signoff` of it
from an empty build folder has ended. Run P40, `make signoff NUM_CORES=14
SIGNOFF_FLAGS=--record RUN=P40` in a fresh clone of commit 7b9e20a with an
empty build folder, began at 03:28 on 29 December and reached detailed
routing, its stages up to global routing stamped in its build folder; the
route stage and the later ones have not run to their end. The later
commits change only records and documents (runs/runs.rst, section 35). Commit 24626ae changed the ECO stage
after run P38 (runs/runs.rst, section 35): P38's setup loss lay mostly in
the repair's own view, which times the nets of the cells it sizes on
placement estimates, so the stage now reads the extracted wires again and
repairs again on them, and after its router it swaps the scan flops at both
ends of the slow paths to SLVT before its other threshold-voltage swaps.
Trial U1 (the ECO stage without its router on P38's routed block) and trial
U2 (the new swaps on P38's rerouted block) are recorded there. Trial U3,
the whole ECO stage on P38's routed block, was killed for memory in its
router at twelve threads (46.1 GB in its first iteration, on a 47 GB
machine; eight threads took about 1 GB less). `ECO_ROUTE_NUM_CORES` can
cap the router's threads and is empty by default. On a 47 GB machine the
ECO stage's router needs swap space.

The last full run, P38, ends in `SIGNOFF OPEN`: one item failed, and
`signoff/pending` listed it with its figure. The pending list of this
commit is empty, since the sign-off fails a row under which nothing fails,
so `make signoff` of this commit ends in `SIGNOFF FAIL` if setup at SS
still misses. Setup at SS misses by 8.95 ps
on 1 of 14,572 endpoints, `u_dispatch_buffer.row_select_q[8]` to
`u_ready_time.r2_time_q[80]`. Every other check passes, the slew limit
included; the own checks are listed below. The table's figures are P38's,
`make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN=P38` in a fresh clone
with an empty build folder: its stages up to the route stage ran first as
`make route` on commit 670efd2, which has the same inputs for them, the ECO
stage and the later ones on commit dcdbf4b, and the sign-off on commit
78be84a, which changes only the pending list (runs/runs.rst, section 34).
The stages up to the route stage of this commit have the same inputs as
P38's. `runs/signoff.csv` is P38's record. Release 1.1 below is of the
previous RTL, and the hand-off views of the present RTL come from no
signed-off run.

`flow/retired/eco_split.tcl`, the long-net split of the ECO stage up to run
P37, is kept outside the build and CI; it runs with `flow/eco.tcl` at
commit 13a85f1 and earlier.

The RTL differs from that of release 1.1 (run P32, commit f7a6b7f) in the
ring: a load hold, which `ring_rst_n` sets at once and the synchronised ring
reset clears, keeps the ring busy for loads from the fall of `ring_rst_n`
until the ring reset has ended, so that a load while `ring_rst_n` is low is
dropped whole and a core that has seen a request takes that request's word
(Datasheet, sections 13 and 14.3). The last case of the bench run
`reset_ring` and the four-state check's case `reset_cross` hold this.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs, cycle-exact to the model | 12 runs, 0 mismatches | 12 pass, 0 mismatches | P38 `signoff run` |
| Sustained workload | 20,000 cycles | 20,729 cycles | bench `workload` |
| Dispatch rate, workload at class latencies 1, 1, 2, 2, 3, 3, 4, 5 | 4.0 per cycle | 4.0 | bench `workload` |
| Dispatch rate, independent streams at the default latencies | 4.0 per cycle | miss: classes 0 to 3 4.0, class 4 3.5, class 5 3.0, class 6 2.783 (2.750 at 32 entries), mixes 3.54 to 3.68; limit about min(4, 2 + 6/L) | bench `streams` |
| Issue peak | 6 per cycle | 6 | bench `workload` |
| Dispatch-to-issue latency | at most 8 cycles | 6 | bench `workload` |
| Line and branch coverage | sign-off bars | pass, 99.9% of lines, 99.3% of branches | P38 `signoff run` |
| Mutants caught | 85% of all, 70% of control | pass, 3 control survivors in `steering.sv` | P38 `signoff run` |
| Gate-level bench, equivalence | pass | pass | P38 `signoff run` |
| Setup, slow corner, routed | 0 ps | miss, -8.95 ps, 1 endpoint (pending in P38); TT +131.3 ps, FF +199.5 ps | P38 `signoff run` |
| Hold, both modes | 0 ps | pass, +8.3 ps at FF | P38 `signoff run` |
| Slew at SS, clock pin slew | 0.32 ns (Liberty); 60 ps at TT | pass, both modes; clock pin slew 35.1 ps | P38 `signoff run` |
| Static IR drop | 2% of the supply | 1.74% (12.19 mV) | P38 `signoff run` |
| Static IR drop, banks at 0.5 mW | 2% of the supply | 1.14% VDD, 1.13% VSS | P38, `make check-ir-final` |
| Router violations, DRC, LVS | none | 0, pass, pass | P38 `signoff run` |
| Power, sustained workload | none set | 85.9 mW, 60.6 mW of it in the banks | P38 `signoff run` |
| SLVT share | at most 28% of cells | 17.8% | P38, `make check-vt-final` |
| Scan chains | 16, balanced within 10% | pass, 425 or 426 flops; the ring's request, busy and load hold registers outside them | P38, `make check-scan` |
| Outline | 194.886 x 122.040 um, 1.59 to 1.61 | pass, aspect 1.597 | P38 `signoff run` (goals) |
| End utilization | 40 to 60% | pass, 59.7% | P38, `make check-floorplan-final` |
| Four-state reset check | no unknown control output | pass, four cases (two from power-up, one ring reset just after a core reset), fails on its fault patch | P38 `make signoff` (own checks); CI on 6fca595 |
| Withdrawn 64x64 shape | build fails if present | fails on the fault patch | `make check-macros`, `[[fault]]` |
| Timing models against the block | within 3 ps | pass, both corners, largest -2.80 ps on `ring_so` | P38, `make views-compare RUN=P38` |
| Cells | about 79,000 planned at 16 window entries | 79,990 synthesised, 91,019 placed | P38 `signoff run` |

The own checks of the routed block run as `make own-checks`. In P38's
`make signoff` all seven passed: the SLVT check, the end utilization check,
the drop check with the banks at 0.5 mW, the scan chain check, the scan
shift run, the reset check and the clock report.

## Release 1.1

Release 1.1 is signed off. It comes from run P32 on commit f7a6b7f, whose
RTL is that of commit cfebf5a, with the power-up mend.
`signoff run signoff/issue_scheduler.toml --release -D
work=/work/P31/build/flow -j 6 --out build/signoff/release`, run in P32's
clone on its build after its `make signoff`, gave `SIGNOFF PASS
issue_scheduler: 30 passed; not applicable: frozen, antenna, rebuilt,
levels`. `make views RUN=P32` (part of `make signoff`) wrote the GDS,
abstract, timing models at SS and FF, netlist, SPEF, the stand-alone SDC of
each mode, the pin order and a manifest of digests into `build/views`
(manifest rewritten by `make views RUN=P32` on commit 73b0d09 with every
stage up to date: run P32, clean), and
`make views-compare RUN=P32` held the timing models to the routed block
within 3 ps but on `ring_so` (-3.11 ps at SS, -3.12 ps at FF). None of them
is committed. doc/integration.rst is the integrator's datasheet. The items
that stay open are listed below with their figures and causes.

Release 1.0 (run P30, commit e55eaee) is of the previous RTL, whose core
may start from a random configuration word when its reset ends before its
ring reset acts (runs/runs.rst, section 28).

## RTL freeze

The RTL was frozen at commit 816ac16, the RTL of run P8. Its synthesised
netlist holds 74,536 cells in 9,812.8 um2 (scan flops counted) and the
twelve banks in 1,225.7 um2. At 50% starting utilization and 1.6 to 1 this
gives a core of 187.974 x 117.720 um and a die of 194.886 x 122.040 um, which
the locked limits now hold. Later RTL changes need a reason from a report, a
review or a failing test, and each names it in runs/runs.rst. The steering
rework after P14 is the first, the queue state behind a registered pop (P20)
the second, from the in2reg report lines of P18, and the dispatch port
register (P27) the third, from the worst setup path of P25; it was reviewed
against the requirements and the specification (Design Review, row 16).

## Open items

* Setup at SS (pending): -8.95 ps on 1 endpoint in P38,
  `u_dispatch_buffer.row_select_q[8]` to `u_ready_time.r2_time_q[80]`. The
  routed block reads -50.6 ps in the ECO stage's own extraction; the stage's
  later clocks and sizing reach its 20 ps margin and +16.3 ps after its area
  step, its router takes back 50.0 ps (-33.7 ps), and the threshold-voltage
  swaps on the rerouted block reach -10.4 ps in their own view
  (runs/runs.rst, section 34). Traced on P38's build: the same ECO netlist
  on the wires it kept read -32.0 ps on the worst path and -33.7 ps after
  the router, so the loss lay mostly in the repair's view of the nets it
  had sized; commit 24626ae mends that (runs/runs.rst, section 35). The
  route stage's own loss from its global-route estimate (-1.0 ps) to its
  routed block (-50.6 ps) was compared on a second global route only; it
  is spread over the paths' wires and cells and is not mended.
* Slew at SS passes in P38. The ECO stage's router left 7 pins over the
  0.32 ns limit in the stage's extraction (worst 327.3 ps); the slew repair
  by threshold-voltage swaps on the rerouted block swapped 3 drivers to
  SLVT and left no pin over the limit (worst 309.8 ps, on a pin whose
  driver was already SLVT). A pin over the limit whose driver is already
  SLVT is listed by the stage and left for sign-off to judge.
* Setup at SS passes by 0.34 ps in P32, on `u_ready_time.r2_match_s_q[6]`
  to `u_steering.s_prefer_q[21]`. P31's placement of the same netlist as
  P28 to P30's, but for the ring, read -71.3 ps before the ECO stage, where
  those read -13.1 ps (runs/runs.rst, section 28). The ECO stage's later
  clocks (94 flops, one or two `BUFx2` after their leaf), long-net buffers
  (31 nets) and sizing reached +12.5 ps in its own view, the new wires took
  back 34.4 ps, and threshold-voltage swaps on the rerouted block gained
  21.5 ps (runs/runs.rst, section 29). Another layout of this netlist may
  come out either side of zero.
* P32's stages up to routing are P31's, run from an empty build folder on
  commit cfebf5a; the ECO stage of commit d9cab14 has not yet run from an
  empty build folder.
* The later clocks are held within 45 ps of the mean clock arrival at SS,
  counting 17 ps a `BUFx2`, for every flop, since telling the port
  registers apart by path searches took about 40 s a flop; the port
  registers of P32 stay within 24.9 ps (limit 55.5 ps).
* The ECO router of run E6 on P27's routed block stopped with DRT-1231 on a
  pin that the repair had not touched, because the route stage had left that
  pin's wire cut on a gcell line; the ECO stage now routes such nets again
  (275 in P29 and P30, 274 in P31, 273 in P32), and the ECO routers of
  P28, e8, P29, P30, P31 and P32 ended at 0 violations.
* The resizer drops the wires of every resized cell's nets, even where the
  new master keeps the cell's shapes (a Vt swap). The ECO stage's first
  repair keeps such cells in place, but their nets are routed again as nets
  without wires; P29's record and this README said before that they kept
  their wires, which was wrong (runs/runs.rst, section 27). The second
  repair writes its swaps out and makes them in a session of its own, which
  fails if any net's wires change. The first repair's margin is 20 ps, from
  the loss to new wires in P28 and trial e8.
* Static drop is closed at sign-off: 1.73% on VDD and 1.62% on VSS in P32,
  from 3.2% and 3.1% in P25, about half of which lay in M8 and M9 and half in
  the grid over the banks. The grid since P27 has M8 and M9 at their widest
  (2.0 um) and M6 and M7 added over each bank. The sign-off command takes
  each bank at its Liberty power plus 0.5 mW (about 5.1 mW), where the specification takes 0.5 mW per bank, so its
  figure is the stricter one; `make check-ir-final` computes the drop with
  each bank at 0.5 mW on the same grid and feed points.
* Hold buffers: the tree stage repairs the scan hops (Q to the next
  flop's SI) to 8 ps and every other endpoint to 20 ps, where it repaired
  all to 20 ps; the 8 ps is derived from the change of SI hold slack between
  P27's tree stage and its extraction (runs/runs.rst, section 25). The tree
  stage of P28 to P30 inserted 3,293 hold buffers where P27's inserted
  7,053, and the end utilization fell from 60.4% to 59.2%. P31's inserted
  3,992 (59.8%).
* The timing-driven placer's -444.4 ps is the slack that OpenSTA gives the
  16 `scan_in` ports while they are open: the chains are stitched after
  global placement, and an open port reads minus its 444.4 ps input delay
  with no path. It scales the placer's net weights (the worst nets took 2.46
  of 5). A scan-in false path in the placer's session removed it, but in one
  global placement the worst slack came out 85 ps worse and TNS a third
  better, so the flow does not take it yet (runs/runs.rst, section 26).
* The timing models hold only the latest clock-to-output arc of each output,
  so hold at the core's inputs must be timed on the netlist and SPEF
  (doc/integration.rst, section 2).
* The ECO stage's router visits the whole die in each iteration even for a
  few hundred changed nets: in P30 and P31 it took about an hour and in P32
  80 minutes, and its log's largest memory figure was 38.0 GB in P30,
  38.6 GB in P31 and 40.5 GB in P32; in P38, with 6,153 changed nets, it
  took 2 h 6 min and 40.7 GB. `ECO_ROUTE = 0` lists the repair and keeps the routed block as it was.
* The steering rework was not proved equivalent to the frozen RTL; the bench
  is its only check. Three mutants in its stall logic survive (`steering.sv`
  lines 248 and 255); they need a group with a gap in its valid slots, which
  no legal input gives.
* Dispatch rate of independent streams at the default latencies (a miss of
  requirement 1): a stream of independent ops of latency L is held to
  about min(4, 2 + 6/L) per cycle by the steering rule and the pick of two,
  at any window size. Class 4 reaches 3.5, class 5 3.0 and class 6 2.783
  (2.750 at 32 entries), and mixes of classes 3.54 to 3.68 (Design Review,
  row 15; bench run `streams`; Verification Plan, section 7). The
  `workload` run loads shorter latencies and does not reach this case.
* CI time: `.ci/run` on a fresh clone of commit 19babc9 with an empty HOME
  passed in 18 min 38 s beside P35's placement and tree stages, on
  commit 2b5c2c7 in 19 min 28 s with no other run, on a new machine, and on
  commit c620b67 in 25 min 20 s beside four ECO trials of 4 threads each,
  and on commit ead2fa7 in 32 min 35 s beside the ECO router of trial Q2 at
  12 threads, and on commit f56c533 in 21 min 46 s beside P37's tree and
  global-route stages on a new machine, and on commit 93f8bef in 23 min
  4 s beside P37's own checks, and on commit 6fca595 in 18 min 39 s beside
  P38's placement and tree stages, and on commit 79e883d in 19 min 8 s
  beside P38's own checks, and on commit 8fb26b7 in 20 min 49 s with no
  other run, and on commit 24626ae in 18 min 51 s beside trial U3's ECO
  stage, and on commit 9454acf in 19 min 11 s beside P39's first stages,
  and on commit 7b9e20a in 22 min 54 s beside P40's first stages. On the previous machine it took 29 min 19 s on d76a111 beside
  P34's router, 25 min 50 s on f6c3d8c beside P33, and 25 min 10 s on
  6d24154 with no other run, over the aim of 20 minutes. Nothing in CI
  holds it at 20 minutes.
* `make -f tb/bench.mk bench-powerup` (the power-up runs from all ones and
  eight random starts) runs outside CI; CI runs the power-up runs from the
  bench's own start and the four-state check's power-up cases.
* The ring's request and busy registers, with their clear from
  `ring_rst_n`, and its load hold, with its set, are plain flops outside the
  scan chains, since no scan flop of the kit has an asynchronous clear or
  set. The crossings check takes them on their listed reason alone. The
  flow's scan stitch and scan check still call all three flops "with an
  asynchronous clear" in their messages.
* The case of a ring reset just after a core reset is the last case of the
  bench run `reset_ring`, not a run of its own, since the sign-off command's
  bench takes twelve runs at most and design.json holds twelve.
* The block is one level, so flat timing across a hierarchy does not apply.

## Test command

    signoff run signoff/issue_scheduler.toml --only lock,design,bench,coverage,mutants

`.ci/run` runs it in the background, beside `make xcheck` (the four-state
reset check) and `make ci-flow`: the macro check, the SLVT check, the flow
through detailed
placement with scan stitching (`make place`), the floorplan check (`make
check-floorplan`) and `signoff run --early` on the placed database. `make ci`
runs all of them. `make signoff` rebuilds the block to GDS, writes the
hand-off views and runs the whole sign-off and the project's own checks.

## Tools

The project needs the `signoff` command, which is the project's sign-off:
only SIGNOFF PASS from `signoff run signoff/issue_scheduler.toml` counts as
signed off. It also needs Yosys with `read_slang`, OpenROAD with
OpenROAD-flow-scripts and its asap7 platform in `$FLOW_HOME`, Verilator,
Icarus Verilog, KLayout and Python 3.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking Verilator bench, the macro model, the four-state reset check (`tb/xcheck/`) and the scan shift run (`tb/scan/`) |
| `model/` | Python reference model and vector generator |
| `tests/cases/` | generated vectors, one file per bench run, and the small scan case |
| `tests/faults/` | deliberate faults for the project's own checks |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | ORFS settings, floorplan, pin order, grid, scan, clock tree hooks and checks |
| `signoff/` | sign-off configuration, locked limits, bump feed points and the pending list of open items |
| `doc/` | datasheet, interface, integration datasheet, verification plan, design review, pictures |
| `runs/` | run table and run records |
