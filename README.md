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

![Routed block, run P25](doc/layout.png)

The picture shows the routed block of run P25, from the flow's final report:
the M8 and M9 straps cover the core, the issue-port pins stand along the
south edge below the twelve banks, and the ring and test pins on the west
edge.

## Status

The block is not signed off. The function is closed on RTL. Run P25 is the
routed pass of main's design: the queue state behind a registered pop (P20),
the window anchored by the flow's own global placement (P22), setup repair
at global route to a 45 ps margin, and an ECO stage that repairs setup on
the extracted wires of the routed block and routes the changed nets again.
It ran `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` from an empty
build folder, through the route stage on commit de26018 and from the ECO
stage on commit 4a4a5ef, with the full `signoff run` (both modes, every
corner); runs/runs.rst, section 23. The verdict was SIGNOFF OPEN: 27 checks
passed, and slack and drop are open with their rows in signoff/pending.
Routing, DRC, LVS, the gate-level bench, equivalence, crossings, clocks,
structure, hold, slew and all six own checks pass. Setup misses by 13.5 ps
at SS on 10 endpoints (P24: 45.1 ps on 72), and static drop is 3.2%. Bench
figures in the table come from the landed commit, placed figures from P22
and routed figures from P25.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs, cycle-exact to the model | 9 runs, 0 mismatches | 9 pass, 0 mismatches | `signoff --only bench` |
| Sustained workload | 20,000 cycles | 20,729 cycles | bench `workload` |
| Dispatch rate | 4.0 per cycle | 4.0 | bench `workload` |
| Issue peak | 6 per cycle | 6 | bench `workload` |
| Dispatch-to-issue latency | at most 8 cycles | 6 | bench `workload` |
| Line and branch coverage | sign-off bars | pass | `signoff --only coverage` |
| Mutants caught | 85% of all, 70% of control | 30 of 30, 17 of 20 | `signoff --only mutants`, tree of commit e56b994 |
| Gate-level bench, equivalence | pass | pass | P25 `signoff run` |
| Setup, slow corner, routed | 0 ps | -13.5 ps, 10 endpoints, 0.036 ns (TT +98.3, FF +151.0) | P25 `signoff run` |
| Setup, placed, with OCV | within 55 ps | -45.9 reg2reg, -25.3 in2reg, +15.5 reg2out | P22 detailed placement |
| Hold, both modes | 0 ps | pass, +12.5 ps at FF | P25 `signoff run` |
| Slew | Liberty, 0.32 ns | pass at every corner | P25 `signoff run` |
| Clock pin slew | 60 ps at TT | 33.5 ps | P25 `signoff run` |
| Static IR drop | 2% of the supply | 3.2% VDD, 3.1% VSS | P25 `signoff run` |
| Router violations, DRC, LVS | none | 0, pass, pass | P25 `signoff run` |
| Power, sustained workload | none set | 84.1 mW, 60.9 mW of it in the banks | P25 `signoff run` |
| SLVT share | at most 28% of cells | 15.5% of 86,084 | P25, `make check-vt-final` |
| Scan chains | 16, balanced within 10% | 16 of 410 or 411 flops (+0.12%) | P25, `make check-scan` |
| Scan shift through every chain | pattern seen at `scan_out` | pass | P25, `make scan-sim` |
| Outline and pins | 1.6:1, 50% starting, pin sides and order | pass, 57.2% at the end | P25, `make check-floorplan-final` |
| Four-state reset check | no unknown control output | pass, fails on its fault patch | `make xcheck` |
| Withdrawn 64x64 shape | build fails if present | fails on the fault patch | `make check-macros`, `[[fault]]` |
| Cells | about 48,000 | 78,984 synthesised, 86,084 final | P25 `signoff run` |

The own checks of the routed block run as `make own-checks`, and all passed
on P25. The clock report (`make clock-report`) gives an insertion delay of
303 to 381 ps at the flops of `clk` and 334 to 356 ps at the bank clock pins,
78 ps of skew over all 6,516 sinks (P25, SS).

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

* Setup misses by 13.5 ps at SS after routing (P25, 10 endpoints, 0.036
  ns): a dispatch port path, `disp_uop_3[49]` into
  `u_dispatch_buffer.buffer_q[384]`, whose last stage is a `BUFx24` net of
  56 loads, and the R1 to R2 stage of the ready-time prediction (-4.9 ps).
  TT and FF pass. Before the ECO stage the routed block read -45.1 ps on 72
  endpoints (P24; the same wires in P25), because the global-route estimate
  misses the resistance of the routed trees of large nets: one buffered net
  of 36 loads reads 94 ps of wire delay to its far load as routed against 49
  ps estimated, while the estimate's total wire capacitance matches the
  extraction. A fanout limit of 16 on every net at global route (trial f1)
  made setup worse and was stopped. The ECO stage now repairs setup on the
  extracted wires to a 10 ps margin by sizing and Vt and pin swaps, and
  routes the changed nets again. In P25 it read +10.1 ps on every endpoint
  on the old wires, but the 543 rerouted nets took 21 ps of that back (the
  stage's own extraction read -10.8 ps) and sign-off read -13.5 ps. Trial
  e5, a smaller repair that routed 329 nets, had reached -1.9 ps on 2
  endpoints. Which rerouted nets lost the time was not traced
  (runs/runs.rst, sections 22 and 23). Run P26 tried to keep the wires
  of cells whose repair only swapped their threshold voltage (the kit's L
  and SL views of a cell differ only in implant layers), but the
  incremental global route, started before the repair, took the wires off
  every net that the repair touched, and P26's ECO stage read exactly
  P25's -10.8 ps; the change was reverted. Vt swaps made outside the
  incremental global route, or a second repair round on the new wires,
  are the next steps; neither was run to the end (trial e8, the second
  round, reached +10.0 ps before its router and was stopped).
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
  few hundred changed nets: in P25 it took 60 minutes and peaked at 36.6 GB.
  `ECO_ROUTE = 1`, the default, keeps a repair that needs it; a machine
  with less memory needs `ECO_ROUTE = 0`, which lists the repair and passes
  the routed block on as it was, with setup then at P24's -45.1 ps.
* Static drop is 3.2% on VDD and 3.1% on VSS against 2% (P25 as P19, P23
  and P24, from 26.4% and 22.1% in P14), at the banks. The banks' Liberty
  power with 0.5 mW added gives 60.9 mW of the 84.1 mW (P25), while the specification takes each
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
