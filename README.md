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

![Routed block, run P24](doc/layout.png)

The picture shows the routed block of run P24, from the flow's final report:
the M8 and M9 straps cover the core, the issue-port pins stand along the
south edge below the twelve banks, and the ring and test pins on the west
edge.

## Status

The block is not signed off. The function is closed on RTL. Run P24 is the
routed pass of main's design: the queue state behind a registered pop (P20),
the window anchored by the flow's own global placement (P22), setup repair
at global route to a 45 ps margin, and the ECO stage. It ran from an empty
build folder, `make cts NUM_CORES=12` on commit aca57bb and then
`make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`, with the route stage on
commit 7accdc2 and the ECO, finish, views and the full `signoff run` (both
modes, every corner) on commit 616fe3e; runs/runs.rst, section 22. Routing,
DRC, LVS, the gate-level bench, equivalence, crossings, clocks, structure,
hold, slew and the own checks pass. Setup misses by 45.1 ps at SS on 72
endpoints (P23: 47.4 ps on 184), and static drop is 3.2%; both stand in
signoff/pending with their figures. The full run ended SIGNOFF FAIL only
because the list still held the slew row, which nothing failed under any
more. With that row removed (this commit's list), `signoff run --only
slack,electrical,ir` on P24 read OPEN for slack and drop and PASS for the
electrical check. The first sign-off run on P24 had failed
routing, DRC and LVS, because the ECO stage wrote a database whose wires had
lost their patches to an extraction; the stage now extracts in a session of
its own (section 22). Bench figures in the table come from the landed
commit, placed figures from P22 and routed figures from P24.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs, cycle-exact to the model | 9 runs, 0 mismatches | 9 pass, 0 mismatches | `signoff --only bench` |
| Sustained workload | 20,000 cycles | 20,729 cycles | bench `workload` |
| Dispatch rate | 4.0 per cycle | 4.0 | bench `workload` |
| Issue peak | 6 per cycle | 6 | bench `workload` |
| Dispatch-to-issue latency | at most 8 cycles | 6 | bench `workload` |
| Line and branch coverage | sign-off bars | pass | `signoff --only coverage` |
| Mutants caught | 85% of all, 70% of control | 30 of 30, 17 of 20 | `signoff --only mutants`, tree of commit e56b994 |
| Gate-level bench, equivalence | pass | pass | P24 `signoff run` |
| Setup, slow corner, routed | 0 ps | -45.1 ps, 72 endpoints, 0.63 ns (TT, FF pass) | P24 `signoff run` |
| Setup, placed, with OCV | within 55 ps | -45.9 reg2reg, -25.3 in2reg, +15.5 reg2out | P22 detailed placement |
| Hold, both modes | 0 ps | pass, +12.8 ps at FF | P24 `signoff run` |
| Slew | Liberty, 0.32 ns | pass at every corner | P24 `signoff run` |
| Clock pin slew | 60 ps at TT | 33.6 ps | P24 `signoff run` |
| Static IR drop | 2% of the supply | 3.2% VDD, 3.1% VSS | P24 `signoff run` |
| Router violations, DRC, LVS | none | 0, pass, pass | P24 `signoff run` |
| Power, sustained workload | none set | 84.1 mW, 60.6 mW of it in the banks | P24 `signoff run` |
| SLVT share | at most 28% of cells | 15.4% of 86,084 | P24, `make check-vt-final` |
| Scan chains | 16, balanced within 10% | 16 of 410 or 411 flops (+0.12%) | P24, `make check-scan` |
| Scan shift through every chain | pattern seen at `scan_out` | pass | P24, `make scan-sim` |
| Outline and pins | 1.6:1, 50% starting, pin sides and order | pass, 57.2% at the end | P24, `make check-floorplan-final` |
| Four-state reset check | no unknown control output | pass, fails on its fault patch | `make xcheck` |
| Withdrawn 64x64 shape | build fails if present | fails on the fault patch | `make check-macros`, `[[fault]]` |
| Cells | about 48,000 | 78,984 synthesised, 86,084 final | P24 `signoff run` |

The own checks of the routed block run as `make own-checks`, and all passed
on P24. The clock report (`make clock-report`) gives an insertion delay of
303 to 381 ps at the flops of `clk` and 333 to 355 ps at the bank clock pins,
78 ps of skew over all 6,516 sinks (P24, SS).

## RTL freeze

The RTL was frozen at commit 816ac16, the RTL of run P8. Its synthesised
netlist holds 74,536 cells in 9,812.8 um2 (scan flops counted) and the
twelve banks in 1,225.7 um2. At 50% starting utilization and 1.6 to 1 this
gives a core of 187.974 x 117.720 um and a die of 194.886 x 122.040 um. The
flow keeps this outline from commit 9090fb6 on; P11 and P14 still computed
it at synthesis and stood 0.27 um lower. Later RTL changes need a reason from
a report, a review or a failing test, and each names it in runs/runs.rst.
The steering rework after P14 is the first such change, and on the frozen
outline it starts at 52.4% utilization. The queue state behind a registered
pop (P20) is the second, from the in2reg report lines of P18.

## Open items

* Setup misses by 45.1 ps at SS after routing (P24, 72 endpoints, 0.63
  ns), in the R1 to R2 stage of the ready-time prediction (-45.1 ps), the
  window entries (-21 ps) and the steering loop's `s_fits_q` (-13 ps). TT and
  FF pass. The repair at global route, set to a 45 ps margin, stopped at
  -2.3 ps on its estimate. Timed through the same pins, the worst paths read
  +18 to +25 ps on the global-route estimate and -37 to -45 ps as routed, and
  one buffered net of 36 loads accounts for about 45 ps of that: 94 ps of
  wire delay to its far load as routed against 49 ps estimated. The
  estimate's total wire capacitance matches the extraction, so the loss lies
  in the resistance of the routed trees of large nets. A fanout limit of 16
  on every net at global route (trial f1) made setup worse and was stopped.
  A setup repair on P24's routed parasitics (trial e5) resized 107 cells,
  added one buffer and routed 329 nets again in 63 minutes, and a full
  sign-off run on its block read -1.9 ps on 2 endpoints (a `res_tag_0`
  port path), with routing, DRC, LVS and the other checks passing but the
  drop, which stays open, and the record check, which compared against
  P24's figures (runs/runs.rst, section 22). The ECO stage now holds that repair and
  routes it by default (`ECO_ROUTE = 1`), but no `make signoff` has run
  with it, so the table keeps P24's figures.
* The window's registers are anchored by the flow's own global placement
  step (P22). Without the anchors the window went to the west edge on the
  queue change (P20, -300 ps), and neither a placement region (P21) nor a
  seeded start held it. The timing-driven placer reports a worst slack of
  -444.4 ps in every trial, which no path of the placed block shows: on the
  global placement result of P22 the flow's timing with placement estimates
  reads -57.7 ps (`u_steering.w_bound_q` to `u_ready_time.r2_time_q`). The
  figure equals the 444.4 ps input budget of the ports, but its source
  inside the placer was not traced.
* The ECO stage's router visits the whole die in each iteration even for a
  few changed nets: in trial e5 it took 57 minutes and peaked at 36.5 GB.
  `ECO_ROUTE = 1`, now the default, keeps a repair that needs it; a machine
  with less memory needs `ECO_ROUTE = 0`, which lists the repair and passes
  the routed block on as it was. On P24 the stage, then without the setup
  repair, found nothing to repair, and hold and slew pass at every corner.
* Static drop is 3.2% on VDD and 3.1% on VSS against 2% (P24 as P19 and
  P23, from 26.4% and 22.1% in P14), at the banks. The banks' Liberty power
  with 0.5 mW added gives 60.6 mW of the 84.1 mW, while the specification takes each
  bank at 0.5 mW, and the locked limit adds to Liberty rather than replacing
  it.
* The steering rework was not proved equivalent to the frozen RTL; the bench
  is its only check. Its stall logic leaves three new mutant survivors
  (`steering.sv` lines 248 and 255). The window run now reaches every
  eligible queue set at the stall's room edge and kills other mutants on that
  line, but these three need a group with a gap in its valid slots, which no
  legal input gives; the verification plan lists them with that reason, and
  the sign-off command does not prove two of them equivalent.
* CI time: the CI run of commit de26018 passed in 1,076 s, within the aim
  of 20 minutes; the runs of commits aca57bb and e3a3f20 had taken 2,305 s
  and 2,376 s. On this machine `.ci/run` on a fresh clone of commit aa33b25,
  with an empty HOME and one other flow run beside it, passed in 991 s:
  synthesis 5 minutes (Yosys on one thread), floorplan 1, placement 9 (6 of
  them global placement at eight threads), and the floorplan checks and the
  early sign-off 2, with the test command ending after 4 minutes beside the
  flow. The time depends on the CI machine's load, and nothing in CI holds
  it to 20 minutes.
* The design is about 1.55 times the planned 48,000 cells, at the lowest
  window size the plan allows, and the rework adds 6.6%.
* A stream of independent class-4 ops is held to 3.5 dispatches per cycle by
  the steering rule and the pick of two, at any window size (Design Review,
  row 15).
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
| `doc/` | datasheet, interface, verification plan, design review |
| `runs/` | run table and run records |
