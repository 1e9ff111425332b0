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

![Placed block, run P8](doc/layout.png)

The picture shows the placed block of run P8: the twelve banks in pairs, each
pair above its issue port on the south edge, and the logic above them.

## Status

The block is not signed off. The function is closed on RTL. The layout of
run P8 (RTL of commit 816ac16, the RTL freeze) misses setup at the slow
corner, and the first full pass to GDS and sign-off is recorded in
runs/runs.rst. The table gives each target against its measured figure and
the run that made it. Bench figures come from the landed commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs, cycle-exact to the model | 9 runs, 0 mismatches | 9 pass, 0 mismatches | `signoff --only bench` |
| Sustained workload | 20,000 cycles | 20,729 cycles | bench `workload` |
| Dispatch rate | 4.0 per cycle | 4.0 | bench `workload` |
| Issue peak | 6 per cycle | 6 | bench `workload` |
| Dispatch-to-issue latency | at most 8 cycles | 6 | bench `workload` |
| Line and branch coverage | 90% | pass | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `signoff --only mutants` |
| Four-state reset check | no unknown control output | pass, fails on its fault patch | `make xcheck` |
| Withdrawn 64x64 shape | build fails if present | fails on the fault patch | `make check-macros`, `[[fault]]` |
| Setup at SS with OCV, placed | within 55 ps | -216 ps, TNS -65 ns | run P8, detailed placement |
| SLVT share | at most 28% | 23.0% at synthesis | run P8, `flow/check_vt.py` |
| Cells | about 48,000 | 74,536 | run P8 synthesis |
| Outline | 1.6:1 at 50% starting | 188.0 x 117.7 um core, 52.3% placed | run P8 floorplan |
| Scan chains | 16, balanced within 10% | 16 of 407 or 408 flops | run P8, `scan_stitch.tcl` |
| Constraints and taps | early sign-off | PARTIAL, no failure | `signoff --early` |

## RTL freeze

The RTL is frozen at commit 816ac16, the RTL of run P8. Its synthesised
netlist holds 74,536 cells in 9,812.8 um2 (scan flops counted) and the
twelve banks in 1,225.7 um2. At 50% starting utilization and 1.6 to 1 this
gives a core of 187.974 x 117.720 um and a die of 194.886 x 122.040 um.
Later RTL changes need a reason from a report, a review or a failing test,
and each names it in runs/runs.rst.

## Open items

* Run P8 stopped at global routing with congestion (GRT-0116) after the
  post-tree repair, so detailed routing, GDS, views, hold, DRC, LVS, IR drop,
  power and the full `signoff run` in both modes have not been reached, and
  signoff/pending does not exist yet.
* Setup after placement misses the period by 216 ps in run P8. The limiters
  are the stall of S, which holds every register of R1, R2 and S, and the head
  issue behind the result-tag pins (runs/runs.rst, P7 and P8).
* The design is about 1.55 times the planned 48,000 cells, at the lowest
  window size the plan allows.
* A stream of independent class-4 ops is held to 3.5 dispatches per cycle by
  the steering rule and the pick of two, at any window size (Design Review,
  row 15).
* Four mutant survivors stand, each with its reason, in the verification plan.
* The block is one level, so flat timing across a hierarchy does not apply.

## Test command

    signoff run signoff/issue_scheduler.toml --only lock,design,bench,coverage,mutants

`.ci/run` runs it, then `make xcheck` (the four-state reset check) and `make
ci-flow`: the macro check, the SLVT check, the flow through detailed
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
