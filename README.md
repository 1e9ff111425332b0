# Sandakan-IQ issue scheduler

Sandakan-IQ is the readiness-steered integer issue scheduler of a wide CPU
core, one instance per core. It takes four renamed micro-ops per cycle from a
credit-based dispatch link, predicts when each op's sources will be ready,
and steers the op into one of six in-order issue queues or a wakeup-select
window. Six issue ports take a ready queue head first and otherwise a window
pick. Each queue holds 64 entries in two `fakeregfile_32x46` banks (even and
odd entries), because the 64x64 two-port shape was withdrawn. The block is one
flat level, `issue_scheduler`, on ASAP7 at 900 MHz.

![Placed block, run P6](doc/layout.png)

The picture shows the placed block of run P6: the twelve banks in pairs, each
pair above its issue port on the south edge, and the logic above them.

## Status

The block is not signed off. The function is closed on RTL, and the layout has
reached detailed placement, where it misses setup. The table gives each target
against its measured figure and the run that made it. Bench figures come from
the landed commit, layout figures from run P6 on the RTL of commit
87f91c6 (runs/runs.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs, cycle-exact to the model | 9 runs, 0 mismatches | 9 pass, 0 mismatches | `signoff --only bench` |
| Sustained workload | 20,000 cycles | 20,729 cycles | bench `workload` |
| Dispatch rate | 4.0 per cycle | 4.0 | bench `workload` |
| Issue peak | 6 per cycle | 6 | bench `workload` |
| Dispatch-to-issue latency | at most 8 cycles | 6 | bench `workload` |
| Line and branch coverage | 90% | pass | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `signoff --only mutants` |
| Withdrawn 64x64 shape | build fails if present | fails on the fault patch | `make check-macros`, `[[fault]]` |
| Setup at SS with OCV, placed | 0 ps (within 55 ps now) | -279 ps, TNS -525 ns | run P6 |
| SLVT share | at most 28% | 22.1% at synthesis | run P6, `flow/check_vt.py` |
| Cells | about 48,000 | 78,459 | run P6 synthesis |
| Outline | 1.6:1 at 50% starting | 193.0 x 120.7 um core, 53.4% placed | run P6 floorplan |
| Constraints and taps | early sign-off | PARTIAL, no failure | `signoff --early` |
| Hold, routing, DRC, LVS, IR drop, power | locked limits | not run | - |

## Open items

* Setup after placement misses the 1.111 ns period by 279 ps (runs/runs.rst
  gives the paths and their causes). Stage H, behind the flush age compare
  and the result-tag head checks, is the limiter now.
* The design is about 1.6 times the planned 48,000 cells, so the core is
  about 190 by 119 um instead of 160 by 100 um. `WINDOW_ENTRIES` is still 24;
  16 would come nearer the plan and still sustains the workload in the model.
* Scan chains are not stitched; the scan flops are in place.
* Clock tree, routing, GDS and the whole sign-off run have not been run, so
  hold, IR drop, DRC and LVS are open, and no hand-off view exists yet.
* Two changes to the plan (the early stall of S and the later write of the
  producing queue) have not had an independent review.
* Four mutant survivors stand, each with its reason, in the verification plan.
* Icarus does not compile the RTL (variable indices into multi-dimensional
  packed arrays), so the four-state simulation after reset is not written yet.
* The block is one level, so flat timing across a hierarchy does not apply.

## Test command

    signoff run signoff/issue_scheduler.toml --only lock,design,bench,coverage,mutants

`.ci/run` runs it, then `make ci-flow`: the macro check, the SLVT check, the
flow through detailed placement (`make place`), the floorplan check (`make
check-floorplan`) and `signoff run --early` on the placed database. `make ci`
runs both.

## Tools

The project needs the `signoff` command, which is the project's sign-off:
only SIGNOFF PASS from `signoff run signoff/issue_scheduler.toml` counts as
signed off. It also needs Yosys with `read_slang`, OpenROAD with
OpenROAD-flow-scripts and its asap7 platform in `$FLOW_HOME`, Verilator,
KLayout and Python 3.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking Verilator bench and the macro model |
| `model/` | Python reference model and vector generator |
| `tests/cases/` | generated vectors, one file per bench run |
| `tests/faults/` | deliberate faults for the project's own checks |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | ORFS settings, floorplan, pin order, grid and checks |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | datasheet, interface, verification plan, design review |
| `runs/` | run table and run records |
