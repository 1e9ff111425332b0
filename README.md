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

![Routed block, run P14](doc/layout.png)

The picture shows the routed block of run P14, from the flow's final report:
the twelve banks in pairs along the south edge, each pair above its issue
port, the logic above them, and the M8 and M9 straps.

## Status

The block is not signed off. The function is closed on RTL. Run P19 was one
`make signoff NUM_CORES=12` on a fresh clone of commit e20b157, from
synthesis through GDS, the views, the full `signoff run` in both modes and
every corner, and the own checks. Its layout holds the steering rework
(commits b05c700 to 45ed8e1), the new M8 and M9 straps and bump pads, and
setup repair after the tree. The run failed setup at SS, hold on one scan input, slew and IR drop, and its structure check failed on the lockup latch's name; routing, DRC, LVS, the gate-level bench, equivalence, crossings and clocks pass. Every failed item stands in
signoff/pending with its figure, and the run is recorded in runs/runs.rst,
section 17.

Since P19, main holds the queue state behind a registered pop (P20, commit
4ab5902), the ECO stage between routing and the finish, and a global
placement step of its own that anchors the window east of centre in the
north band. That placement (P22, `make place` on a fresh clone of commit
e14c36c, runs/runs.rst section 19) meets the placed target in every class,
at -45.9 ps reg2reg and
-25.3 ps in2reg. After the tree it reads -9.7 ps on placement estimates
(P19: -47.3 ps). At global route the stage's estimate read -103.4 ps, and
its repair, now part of the routed flow, brought that to -0.05 ps without
overflow (trial g1). None of these changes has been routed in detail. Bench figures in the
table come from the landed commit, placed figures from P22 and routed
figures from P19.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs, cycle-exact to the model | 9 runs, 0 mismatches | 9 pass, 0 mismatches | `signoff --only bench` |
| Sustained workload | 20,000 cycles | 20,729 cycles | bench `workload` |
| Dispatch rate | 4.0 per cycle | 4.0 | bench `workload` |
| Issue peak | 6 per cycle | 6 | bench `workload` |
| Dispatch-to-issue latency | at most 8 cycles | 6 | bench `workload` |
| Line and branch coverage | sign-off bars | pass | `signoff --only coverage` |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 17 of 20 | `make test`, commit 4ab5902 |
| Gate-level bench, equivalence | pass | pass | P19 `signoff run` |
| Setup, slow corner, routed | 0 ps | -150 ps, 988 endpoints (TT passes) | P19 `signoff run` |
| Setup, placed, with OCV | within 55 ps | -45.9 reg2reg, -25.3 in2reg, +15.5 reg2out | P22 detailed placement |
| Hold, both modes | 0 ps | -23.6 ps at SS on one scan_in path | P19 `signoff run` |
| Slew | Liberty, 0.32 ns | 44 pins over at SS, worst 0.344 ns | P19 `signoff run` |
| Clock pin slew | 60 ps at TT | 34 ps | P14 `signoff run` |
| Static IR drop | 2% of the supply | 3.2% VDD, 3.1% VSS | P19 `signoff run` |
| Router violations, DRC, LVS | none | 0, pass, pass | P19 `signoff run` |
| Power, sustained workload | none set | 83.8 mW, 60.6 mW of it in the banks | P19 `signoff run` |
| SLVT share | at most 28% of cells | 12.4% of 85,169 | P19, `make check-vt-final` |
| Scan chains | 16, balanced within 10% | 16 of 404 or 405 flops (+0.12%) | P19, `make check-scan` |
| Scan shift through every chain | pattern seen at `scan_out` | pass | P19, `make scan-sim` |
| Outline and pins | 1.6:1, 50% starting, pin sides and order | pass, 56.5% at the end | P19, `make check-floorplan-final` |
| Four-state reset check | no unknown control output | pass, fails on its fault patch | `make xcheck` |
| Withdrawn 64x64 shape | build fails if present | fails on the fault patch | `make check-macros`, `[[fault]]` |
| Cells | about 48,000 | 79,628 synthesised, 85,169 final | P19 `signoff run` |

The own checks of the routed block run as `make own-checks`, and all passed
on P19. The clock report (`make clock-report`) gives an insertion delay of
298 to 376 ps at the flops of `clk` and 312 to 356 ps at the bank clock pins,
78 ps of skew over all 6,420 sinks (P19, SS).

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

* Setup misses by 150 ps at SS after routing (P19), from the R1 to R2 stage
  of the ready-time prediction and the result tags into the queue pointers.
  After the tree these read -33 and -47 ps, and the routed wires add about
  100 ps. With the queue change and the window anchors, P22 reads -9.7 ps
  after the tree, and -0.05 ps on global-route estimates after the repair at
  global route, which the routed flow now runs. It has not been routed in
  detail.
* The window's registers are anchored by the flow's own global placement
  step (P22). Without the anchors the window went to the west edge on the
  queue change (P20, -300 ps), and neither a placement region (P21) nor a
  seeded start held it. The timing-driven placer reports a worst slack of
  -444.4 ps in every trial, which no path of the placed block shows: on the
  global placement result of P22 the flow's timing with placement estimates
  reads -57.7 ps (`u_steering.w_bound_q` to `u_ready_time.r2_time_q`). The
  figure equals the 444.4 ps input budget of the ports, but its source
  inside the placer was not traced.
* Hold misses by up to 23.6 ps on one `scan_in` path through its scan port
  buffer, and 44 pins miss the slew limit (P19). The ECO stage repairs both on
  the routed block in its own view (E1, E3), but its detailed route has not
  yet run to the end. The router's first iteration visits the whole die even
  with only the 1,307 changed nets to route, and passed 22 GB in E3, beyond
  what the machine leaves beside other runs. The stage is in the path of
  `make signoff` and is untested there.
* Static drop is 3.2% on VDD and 3.1% on VSS against 2% (P19, from 26.4%
  and 22.1% in P14), at the banks. The banks' Liberty power with 0.5 mW added
  gives 60.6 mW of the 83.8 mW, while the specification takes each bank at
  0.5 mW, and the locked limit adds to Liberty rather than replacing it.
* P19 ran with the lockup latch allowed under its P14 name, and its
  structure check failed because stitching gave it chain 6. The
  configuration allows it by pattern since commit 268e58e, and the structure
  check then passes on the P19 layout.
* The steering rework was not proved equivalent to the frozen RTL; the bench
  is its only check. Its stall logic leaves three new mutant survivors
  (`steering.sv` lines 248 and 255). The window run now reaches every
  eligible queue set at the stall's room edge and kills other mutants on that
  line, but these three need a group with a gap in its valid slots, which no
  legal input gives; the verification plan lists them with that reason, and
  the sign-off command does not prove two of them equivalent.
* CI takes about 28 minutes against an aim of 20 (1,689 s for `.ci/run` on
  a fresh clone of commit ad390c0 on an otherwise idle machine). The test
  command now runs beside the flow, and the flow through placement, most of
  it global placement, sets the length.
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
