# Sandakan-IQ issue scheduler

Sandakan-IQ is the readiness-steered integer issue scheduler of a wide CPU
core, one instance per core. It takes four renamed micro-ops per cycle from a
credit-based dispatch link, predicts when each op's sources will be ready,
and steers the op into one of six in-order issue queues or a wakeup-select
window. Six issue ports take a ready queue head first and otherwise a window
pick. Each queue holds 64 entries in two `fakeregfile_32x46` banks (even and
odd entries), because the 64x64 two-port shape was withdrawn. The block is one
flat level, `issue_scheduler`, on ASAP7 at 900 MHz.

![Placed block](doc/layout.png)

The picture shows the placed block of run P5 (runs/runs.rst): the twelve
banks in pairs above their issue ports on the south edge, logic above them.

## Status

Not signed off. The function is closed on RTL; the layout has reached global
placement and misses setup there. The table gives each target with its measured
figure and the run that made it (all at commit `FILLED_AT_LANDING`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs pass, cycle-exact to the model | 9 runs, 0 mismatches | 9 pass, 0 mismatches | signoff `--only bench` |
| Sustained workload | 20,000 cycles | 20,729 cycles | bench `workload` |
| Dispatch rate | 4.0 per cycle | 4.0 | bench `workload` |
| Issue peak | 6 per cycle | 6 | bench `workload` |
| Dispatch-to-issue latency | at most 8 cycles | 6 | bench `workload` |
| Line and branch coverage | 90% | pass | signoff `--only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | pass, 4 survivors | signoff `--only mutants` |
| Withdrawn 64x64 shape absent | build fails if present | check fails on the fault patch | `make synth` |
| Setup at SS, placed | 0 ps (issue: within 55 ps) | FILLED | run P5 |
| SLVT share | at most 28% | FILLED | run P5 synthesis |
| Outline | 1.6:1 at 50% start | FILLED | run P5 floorplan |
| Cells | about 48,000 | FILLED | run P5 synthesis |
| Hold, routing, DRC, LVS, IR drop, power | as locked | not run yet | - |

## Open items

* Setup after placement misses the 1.111 ns period (see runs/runs.rst).
* Scan chains are not stitched yet; the scan flops are in place.
* Clock tree, routing, GDS and the full sign-off run have not been run, so
  hold, IR drop, DRC and LVS are open. No hand-off view exists yet.
* Four mutant survivors stand, listed in doc/verification.rst.
* The block is one level, so flat timing across a hierarchy does not apply.

## Test command

    signoff run signoff/issue_scheduler.toml --only lock,design,bench,coverage,mutants

`.ci/run` calls it, then runs the flow through global placement (`make
place`), the floorplan check (`make check-floorplan`) and
`signoff run --early` on the placed database.

## Tools

The project needs the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD with OpenROAD-flow-scripts and its asap7 platform in
`$FLOW_HOME`, Verilator, KLayout and Python 3. Only SIGNOFF PASS from
`signoff run signoff/issue_scheduler.toml` counts as signed off.

## Layout of the repository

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
