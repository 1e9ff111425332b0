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

![Routed block, run P11](doc/layout.png)

The picture shows the routed block of run P11, from the flow's final report:
the twelve banks in pairs along the south edge, each pair above its issue
port, the logic above them, the M8 and M9 straps, and the router's remaining
violations as crosses.

## Status

The block is not signed off. The function is closed on RTL. Run P11 took the
layout of the RTL of commit 5bf557f (unchanged at 130cb3b) to GDS, and the
full `signoff run` in both modes and every corner gives SIGNOFF FAIL on it.
Every failed item stands in signoff/pending with its figure, and the run is
recorded in runs/runs.rst. The table gives each target against its measured
figure and the run that made it. Sign-off figures come from the run with
`--record` on the P11 layout (runs/signoff.csv), bench figures from the
landed commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs, cycle-exact to the model | 9 runs, 0 mismatches | 9 pass, 0 mismatches | `signoff --only bench` |
| Sustained workload | 20,000 cycles | 20,729 cycles | bench `workload` |
| Dispatch rate | 4.0 per cycle | 4.0 | bench `workload` |
| Issue peak | 6 per cycle | 6 | bench `workload` |
| Dispatch-to-issue latency | at most 8 cycles | 6 | bench `workload` |
| Line and branch coverage | sign-off bars | pass | `signoff --only coverage` |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 19 of 20 | `make test`, commit 130cb3b |
| Gate-level bench, equivalence | pass | pass | P11 `signoff run` |
| Setup, slow corner, routed | 0 ps | -305 ps, 2,587 endpoints | P11 `signoff run` |
| Setup, placed, with OCV | within 55 ps | -210 ps | P10, detailed placement |
| Hold, func mode | 0 ps | met at SS, TT and FF | P11 `signoff run` |
| Hold, shift mode | 0 ps | -166 ps on the ring crossing | P11 `signoff run` |
| Slew, clock slew | Liberty, 60 ps at TT | 178 pins over, 112 ps | P11 `signoff run` |
| Static IR drop | 2% of the supply | 26.4% VDD, 22.1% VSS | P11 `signoff run` |
| Router violations, DRC, LVS | none | 193 left by the router, 4 deck markers, 14 shorts | P11 |
| Power, sustained workload | none set | 83.2 mW | P11 `signoff run` |
| SLVT share | at most 28% of cells | 11.6% of 84,655 | P11, `make check-vt-final` |
| Scan chains | 16, balanced within 10% | 16 of 407 or 408 flops (+0.18%) | P11, `make check-scan` |
| Scan shift through every chain | pattern seen at `scan_out` | pass | P11, `make scan-sim` |
| Outline and pins | 1.6:1, 50% starting, pin sides and order | pass, 55.7% at the end | P11, `make check-floorplan-final` |
| Four-state reset check | no unknown control output | pass, fails on its fault patch | `make xcheck` |
| Withdrawn 64x64 shape | build fails if present | fails on the fault patch | `make check-macros`, `[[fault]]` |
| Cells | about 48,000 | 74,600 synthesised, 84,655 final | P10, P11 |

The own checks of the routed block run as `make own-checks`. The clock
report (`make clock-report`) gives an insertion delay of 302 to 373 ps at the
flops of `clk` and 349 to 388 ps at the bank clock pins, 86 ps of skew over
all 6,464 sinks (P11, SS).

## RTL freeze

The RTL is frozen at commit 816ac16, the RTL of run P8. Its synthesised
netlist holds 74,536 cells in 9,812.8 um2 (scan flops counted) and the
twelve banks in 1,225.7 um2. At 50% starting utilization and 1.6 to 1 this
gives a core of 187.974 x 117.720 um and a die of 194.886 x 122.040 um.
Later RTL changes need a reason from a report, a review or a failing test,
and each names it in runs/runs.rst.

## Open items

* Setup misses the period by 305 ps at the slow corner after routing and by
  210 ps after placement (target: within 55 ps). Two placement trials of
  later RTL (runs/runs.rst, section 11) closed the result-tag class to -43
  ps but not the steering loop, and their RTL is not landed.
* P11 ran with no setup or slew repair after placement and with detailed
  routing capped at four iterations, so slew, the 193 router violations, the
  deck markers and the 14 shorts are left from that choice, not measured
  limits of the design.
* Hold in shift mode fails on the ring-to-core handshake, which the shift
  constraints time as a synchronous path.
* Static drop at the banks is 26% and 22%, against 2%; the cause is not read.
* The 15 scan ports added by the stitch script have no port buffer.
* `make signoff` has not yet run in one piece from a clean checkout: P11 was
  built stage by stage in one work folder, the sign-off and the own checks
  then ran on it.
* The design is about 1.55 times the planned 48,000 cells, at the lowest
  window size the plan allows.
* A stream of independent class-4 ops is held to 3.5 dispatches per cycle by
  the steering rule and the pick of two, at any window size (Design Review,
  row 15).
* Two mutant survivors stand, each with its reason, in the verification plan.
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
