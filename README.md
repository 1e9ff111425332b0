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

![Routed block of run P27, cells coloured by unit](doc/layout.png)

The picture shows the routed block of run P27 with the power straps hidden
(`make picture-final PICTURE_RUN=P27`): the twelve banks in six pairs in the macro band,
each pair above its issue port, the queue head logic in the channel between
each pair, the cells coloured by unit, and the pins on the south and west
edges. Only registers carry their unit's name in the flat netlist, so other
logic cells are drawn in the unit of the nearest named cell.

## Status

The block is not signed off, and release 1.0 is not signed off. The function
is closed on RTL. The quoted run is P27: `make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record` from an empty build folder in a fresh clone, on
commit 78e2fc0 through placement and on commit 3044ab5 (branch `p27-run`:
78e2fc0 with the tree stage on the kit's wire values and the drop row out of
the pending list) from the tree stage on, with `ECO_ROUTE=0`
(runs/runs.rst, section 24). Its verdict is SIGNOFF OPEN: 28 checks pass,
static drop among them, and setup at SS is open at -24.0 ps on 60
endpoints, with its row in signoff/pending. Of the own checks, the end
utilization check fails at 60.4% against 60%. The table quotes P27 unless it
names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs, cycle-exact to the model | 9 runs, 0 mismatches | 9 pass, 0 mismatches | P27 `signoff run` |
| Sustained workload | 20,000 cycles | 20,729 cycles | bench `workload` |
| Dispatch rate | 4.0 per cycle | 4.0 | bench `workload` |
| Issue peak | 6 per cycle | 6 | bench `workload` |
| Dispatch-to-issue latency | at most 8 cycles | 6 | bench `workload` |
| Line and branch coverage | sign-off bars | pass | P27 `signoff run` |
| Mutants caught | 85% of all, 70% of control | pass, 3 control survivors in `steering.sv` | P27 `signoff run` |
| Gate-level bench, equivalence | pass | pass | P27 `signoff run` |
| Setup, slow corner, routed | 0 ps | -24.0 ps, 60 endpoints, 0.51 ns (TT +126.3, FF +200.9) | P27 `signoff run` |
| Hold, both modes | 0 ps | pass, +12.7 ps at FF | P27 `signoff run` |
| Slew, clock pin slew | Liberty; 60 ps at TT | pass; 37.2 ps | P27 `signoff run` |
| Static IR drop | 2% of the supply | 1.86% VDD, 1.71% VSS | P27 `signoff run` |
| Static IR drop, banks at 0.5 mW | 2% of the supply | 1.21% VDD, 1.06% VSS | P27, `make check-ir-final` |
| Router violations, DRC, LVS | none | 0, pass, pass | P27 `signoff run` |
| Power, sustained workload | none set | 85.3 mW, 60.6 mW of it in the banks | P27 `signoff run` |
| SLVT share | at most 28% of cells | pass | P27, `make check-vt-final` |
| Scan chains | 16, balanced within 10% | pass | P27, `make check-scan` |
| Outline | 194.886 x 122.040 um, 1.59 to 1.61 | pass, aspect 1.597 | P27 `signoff run` (goals) |
| End utilization | 40 to 60% | 60.4% (fail) | P27, `make check-floorplan-final` |
| Four-state reset check | no unknown control output | pass, fails on its fault patch | `make xcheck` |
| Withdrawn 64x64 shape | build fails if present | fails on the fault patch | `make check-macros`, `[[fault]]` |
| Cells | about 79,000 planned at 16 window entries | 79,874 synthesised, 92,836 final | P27 `signoff run` |

The own checks of the routed block run as `make own-checks`. On P27 the
scan shift run, the reset check, the clock report, the drop check with the
banks at 0.5 mW, the SLVT check and the scan chain check passed, and the end
utilization check failed (6 of 7).

## Release 1.0

Release 1.0 is not signed off: `signoff run --release` was not run, because
the setup row remains in signoff/pending and the end utilization own check
fails. The release is to come from the run that the README quotes (P27 so
far), with `make signoff` and then `make views RUN=<run>`, which
writes the GDS, abstract, timing models at SS and FF, netlist, SPEF, the
stand-alone SDC of each mode, the pin order and a manifest of digests into
`build/views`. doc/integration.rst is the integrator's datasheet. The open
items are listed below with their figures and causes.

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

* Setup at SS: -24.0 ps on 60 endpoints in P27 (0.51 ns in all), worst
  `u_dispatch_buffer.row_select_q[15]` to `u_ready_time.r2_time_q[47]`, the
  R1 to R2 stage of the ready-time prediction. P27's routed block read -24.0
  ps on its own extraction where P25's read -45.1 ps, and its ECO repair,
  without pin swaps, reached +10.05 ps on those wires with 413 resizes, but
  was not routed (`ECO_ROUTE=0`, to end within the day); the next step is
  the ECO stage with its router on P27's routed block. Earlier: -13.5 ps on
  10 endpoints in P25, on a dispatch port path
  (`disp_uop_3[49]` into `u_dispatch_buffer.buffer_q[384]`, whose last
  stage was a `BUFx24` net of 56 loads) and the R1 to R2 stage of the
  ready-time prediction (-4.9 ps). Most of the 21 ps that P25's ECO stage
  seemed to lose was never in the wires: pin swaps made the resizer time the
  swapped nets on the global-route estimate, so its repair read +10.1 ps
  where the wires gave -12.2 ps. P27 repairs without pin swaps, puts the
  dispatch slots into a port register, and fits the estimates before
  routing to P25's extraction (runs/runs.rst, section 24).
* End utilization 60.4% against the own check's 60% (P27, 92,836 cells
  against 86,084 in P25): the tree stage added 7,053 hold buffers (P25:
  4,842) and the repairs sized up. Not traced further.
* Static drop is closed at sign-off: 1.86% on VDD and 1.71% on VSS in P27,
  from 3.2% and 3.1% in P25, about half of which lay in M8 and M9 and half in
  the grid over the banks. P27's grid has M8 and M9 at their widest (2.0 um)
  and M6 and M7 added over each bank. The sign-off command takes each bank at its Liberty power plus 0.5
  mW (about 5.1 mW), where the specification takes 0.5 mW per bank, so its
  figure is the stricter one; `make check-ir-final` computes the drop with
  each bank at 0.5 mW on the same grid and feed points.
* Hold buffers: 5,005 in P25 (7,053 inserted by P27's tree stage), 86% of them on scan hops, of which most would
  meet hold without them; they come from the 20 ps hold margin applied to
  shift paths as well. A separate margin for shift was not tried.
* The timing-driven placer reports -444.4 ps at both of its timing-driven
  iterations in every run. Holding `scan_en` at 0 did not change it, and the
  placer's own net slacks on its result read -18.0 ps, so its source was not
  found.
* The timing models hold only the latest clock-to-output arc of each output,
  so hold at the core's inputs must be timed on the netlist and SPEF
  (doc/integration.rst, section 2).
* The ECO stage's router visits the whole die in each iteration even for a
  few hundred changed nets: in P25 it took 60 minutes and peaked at 36.6 GB.
  `ECO_ROUTE = 0` lists the repair and keeps the routed block as it was.
* The steering rework was not proved equivalent to the frozen RTL; the bench
  is its only check. Three mutants in its stall logic survive (`steering.sv`
  lines 248 and 255); they need a group with a gap in its valid slots, which
  no legal input gives.
* A stream of independent class-4 ops is held to 3.5 dispatches per cycle by
  the steering rule and the pick of two, at any window size (Design Review,
  row 15).
* CI time: `.ci/run` on a fresh clone of commit 661f08d with an empty HOME
  passed in 21 min 20 s beside run P27; the aim is 20 minutes, and nothing
  in CI holds it there.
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
