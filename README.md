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

![Routed block of run P28, cells coloured by unit](doc/layout.png)

The picture shows the routed block of run P28 with the power straps hidden
(`make picture-final PICTURE_RUN=P28`): the twelve banks in six pairs in the macro band,
each pair above its issue port, the queue head logic in the channel between
each pair, the cells coloured by unit, and the pins on the south and west
edges. Only registers carry their unit's name in the flat netlist, so other
logic cells are drawn in the unit of the nearest named cell.

## Status

The block is not signed off, and release 1.0 is not signed off. The function
is closed on RTL. The quoted run is P28, on commit 7d8b143 in a fresh clone
with an empty build folder, from P27's synthesis, floorplan and placement
databases (copied with their stamps, and make told at every level, through
a wrapper, to take the placement as done, `-o place`, since this commit's
stamps list one more settings file than P27's): `make -o place cts`, `make -o place route` and
`make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record RUN=P28`, with the ECO
stage's router (runs/runs.rst, section 25). Its verdict is SIGNOFF OPEN: 28
checks pass, and setup at SS is open at -7.7 ps on 5 endpoints, with its row
in signoff/pending. Every own check passes. The table quotes P28 unless it
names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs, cycle-exact to the model | 9 runs, 0 mismatches | 9 pass, 0 mismatches | P28 `signoff run` |
| Sustained workload | 20,000 cycles | 20,729 cycles | bench `workload` |
| Dispatch rate | 4.0 per cycle | 4.0 | bench `workload` |
| Issue peak | 6 per cycle | 6 | bench `workload` |
| Dispatch-to-issue latency | at most 8 cycles | 6 | bench `workload` |
| Line and branch coverage | sign-off bars | pass | P28 `signoff run` |
| Mutants caught | 85% of all, 70% of control | pass, 3 control survivors in `steering.sv` | P28 `signoff run` |
| Gate-level bench, equivalence | pass | pass | P28 `signoff run` |
| Setup, slow corner, routed | 0 ps | -7.7 ps, 5 endpoints, 0.024 ns (TT +131.5, FF +197.6) | P28 `signoff run` |
| Hold, both modes | 0 ps | pass, +6.3 ps at FF | P28 `signoff run` |
| Slew, clock pin slew | Liberty; 60 ps at TT | pass; 33.8 ps | P28 `signoff run` |
| Static IR drop | 2% of the supply | 1.86% VDD, 1.71% VSS | P28 `signoff run` |
| Static IR drop, banks at 0.5 mW | 2% of the supply | 1.21% VDD, 1.06% VSS | P28, `make check-ir-final` |
| Router violations, DRC, LVS | none | 0, pass, pass | P28 `signoff run` |
| Power, sustained workload | none set | 85.2 mW, 60.6 mW of it in the banks | P28 `signoff run` |
| SLVT share | at most 28% of cells | 16.3% | P28, `make check-vt-final` |
| Scan chains | 16, balanced within 10% | pass, 425 or 426 flops | P28, `make check-scan` |
| Outline | 194.886 x 122.040 um, 1.59 to 1.61 | pass, aspect 1.597 | P28 `signoff run` (goals) |
| End utilization | 40 to 60% | 59.2% | P28, `make check-floorplan-final` |
| Four-state reset check | no unknown control output | pass, fails on its fault patch | `make xcheck` |
| Withdrawn 64x64 shape | build fails if present | fails on the fault patch | `make check-macros`, `[[fault]]` |
| Timing models against the block | within 3 ps | -2.09 ps at SS, -2.64 ps at FF | P28, `make views-compare` |
| Cells | about 79,000 planned at 16 window entries | 79,874 synthesised, 89,112 final | P28 `signoff run` |

The own checks of the routed block run as `make own-checks`. On P28 all
seven passed: the SLVT check, the end utilization check, the drop check with
the banks at 0.5 mW, the scan chain check, the scan shift run, the reset
check and the clock report.

## Release 1.0

Release 1.0 is not signed off: `signoff run --release` was not run, because
the setup row remains in signoff/pending. The views of release 1.0 come from
run P28 on commit 7d8b143: `make views RUN=P28` (part of `make signoff`)
wrote the GDS, abstract, timing models at SS and FF, netlist, SPEF, the
stand-alone SDC of each mode, the pin order and a manifest of digests into
`build/views`, and `make views-compare` held the timing models to the routed
block within 3 ps at both corners. None of them is committed.
doc/integration.rst is the integrator's datasheet. The open items are listed
below with their figures and causes.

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

* Setup at SS: -7.7 ps on 5 endpoints in P28 (0.024 ns in all). Three are
  `flush_id` into `u_window.kill_q` (an input at its 555 ps budget into the
  window's age compare), two are `u_steering.s_dest_time[0]` into
  `u_steering.s_fits_q[22]` and `[18]` (the steering fit compare). The routed
  block read -13.1 ps before the ECO stage; the ECO repair read +10.1 ps with
  152 resizes and 4 hold buffers, and the new wires of its 721 nets and of
  the 922 neighbours that the router moved took back 15.6 ps. Three routed
  passes have missed it, each with the cause that the one before showed
  fixed: P25 -13.5 ps (the dispatch port fan-out, and pin swaps that hid
  26 ps from the ECO repair), P27 -24.0 ps (its ECO repair not routed, the
  R1 to R2 stage of the ready-time prediction worst), P28 -7.7 ps. Not
  tried: a second ECO round on P28's routed block (trial e7 read +10.0 ps
  with 80 resizes, 73 of them Vt swaps, not routed), keeping the wires of
  cells that only change Vt (95 of P28's 152 resizes, whose LVT and SLVT
  abstracts differ only in the Vt layer), and a region or a shorter compare
  for the two groups (runs/runs.rst, sections 24 and 25).
* The ECO router of run E6 on P27's routed block stopped with DRT-1231 on a
  pin that the repair had not touched, because the route stage had left that
  pin's wire cut on a gcell line; the ECO stage now routes such nets again
  (278 in P28), and P28's ECO router ended at 0 violations.
* Static drop is closed at sign-off: 1.86% on VDD and 1.71% on VSS in P28,
  from 3.2% and 3.1% in P25, about half of which lay in M8 and M9 and half in
  the grid over the banks. The grid since P27 has M8 and M9 at their widest
  (2.0 um) and M6 and M7 added over each bank. The sign-off command takes
  each bank at its Liberty power plus 0.5 mW (about 5.1 mW), where the specification takes 0.5 mW per bank, so its
  figure is the stricter one; `make check-ir-final` computes the drop with
  each bank at 0.5 mW on the same grid and feed points. P28 reads the same
  figures as P27.
* Hold buffers: the tree stage now repairs the scan hops (Q to the next
  flop's SI) to 8 ps and every other endpoint to 20 ps, where it repaired
  all to 20 ps; the 8 ps is derived from the change of SI hold slack between
  P27's tree stage and its extraction (runs/runs.rst, section 25). P28's
  tree stage inserted 3,293 hold buffers where P27's inserted 7,053, and
  the end utilization fell from 60.4% to 59.2%, under the own check's 60%.
  Hold at FF is +6.3 ps on a scan hop (P27: +12.7 ps).
* The timing-driven placer reports -444.4 ps at both of its timing-driven
  iterations in every run. Holding `scan_en` at 0 did not change it, and the
  placer's own net slacks on its result read -18.0 ps, so its source was not
  found.
* The timing models hold only the latest clock-to-output arc of each output,
  so hold at the core's inputs must be timed on the netlist and SPEF
  (doc/integration.rst, section 2).
* The ECO stage's router visits the whole die in each iteration even for a
  few hundred changed nets: in P28 it took about an hour and peaked at 37.2 GB.
  `ECO_ROUTE = 0` lists the repair and keeps the routed block as it was.
* The steering rework was not proved equivalent to the frozen RTL; the bench
  is its only check. Three mutants in its stall logic survive (`steering.sv`
  lines 248 and 255); they need a group with a gap in its valid slots, which
  no legal input gives.
* A stream of independent class-4 ops is held to 3.5 dispatches per cycle by
  the steering rule and the pick of two, at any window size (Design Review,
  row 15).
* CI time: `.ci/run` on a fresh clone of commit 2601d2b with an empty HOME
  passed in 18 min 21 s with no other run on the machine (24 min 01 s on
  7d8b143 at the lowest priority beside P28's detailed routing); the aim is
  20 minutes, and nothing in CI holds it there.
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
| `signoff/` | sign-off configuration, locked limits and bump feed points |
| `doc/` | datasheet, interface, integration datasheet, verification plan, design review, pictures |
| `runs/` | run table and run records |
