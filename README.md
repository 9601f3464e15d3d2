# Dungloe-CFM

Dungloe-CFM is the control-flow monitor of one eight-core cluster. It takes
each core's retired-branch trace (64-bit records on a valid/credit stream),
checks every record against a compiled monitor program of 1,024 nodes with
four engines, a 4x4 crossbar to four program banks, an eight-deep shadow
return stack per task and a 64-task context store, and raises a per-core fault
within 9 cycles. The checker partition runs on the switchable rail VDD_CHK;
the AXI4-Lite port, fault logic, credit counters and power sequencer stay on
VDD. It is built in ASAP7 for 900 MHz with 13 SRAM macros.

![Routed top with the partition](runs/dungloe_final.png)

The routed top of run 57 around its routed checker partition (cell
outlines in blue, M7 in red): the always-on L on the west and south
edges, the banks along the partition's north edge, the context store on
its west, the eight queues in pairs along its south edge and the engine
band between them. `make picture-final` draws it, and
runs/checker_final.png the partition alone.

## Status

The RTL, the testbench, the flow from synthesis to GDS, the hand-off views
and the project's own checks are in place at full size. The design is
**not signed off**.

The current RTL (77e3591) mends every defect found so far, each with a
bench test that fails without the mend (design review rows 45 to 49). The
last of them: a re-arm that reaches a core just after its switch has been
granted is taken ahead of the switch's record, so the record's fault
keeps the 9-cycle bound (the bench's re-arm sweep, a15c653).

Run 57 laid this RTL out with the flow of 0ba0735 (`make signoff
THREADS=14 RECORD=1` on a clean clone, runs/checker-run-57.rst).
Sign-off gives:

| level | verdict | open items |
|---|---|---|
| checker | SIGNOFF FAIL, 23 checks passing | clocks (clock-pin slew 60.6 ps at TT on 8 of 11,351 pins, limit 60), electrical (13 pins over 320 ps at SS on two nets, worst 351.8 ps); slack passed (setup +13.0 ps, hold +6.0 ps) and failed only on its stale pending row, since removed |
| top | SIGNOFF OPEN, 27 checks passing | levels, which waits for a passing checker |

The project's scripts on run 57 pass scan shift, clamps, SLVT share,
utilization, four-state reset, the four-state power cycle, the hand-off
views and the GDS stream case. Flat timing fails on one boundary path
(hold -7.5 ps at FF), and the clock-slew script on the same 8 register
clock pins (65.6 ps at SS against 65). runs/signoff.csv holds run 57's
recorded figures.

## Targets

Figures are of run 57 (`make signoff THREADS=14 RECORD=1` on a clean clone
of 0ba0735, RTL of 77e3591) unless the row says otherwise. The bench,
coverage and mutants figures are from `signoff run --only
lock,design,bench,mutants,coverage` at both levels on a15c653, whose bench
holds the test of the re-arm sweep.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 5% OCV, 3% setup uncertainty | signoff's slack: checker +13.0 ps, top +25.5 ps; flat timing +13.0 ps | 57 |
| hold | met at FF | signoff's slack: checker +6.0 ps, top +7.8 ps; flat timing -7.5 ps on u_checker/rpt_source[23]_reg to u_fault_log.entry_captured[36]_reg | 57 |
| clock tree | signoff's clocks check; 65 ps clock-path slew at SS in the SDCs | checker port skew 43.5 ps (limit 55.6) passes, clock-pin slew 60.6 ps at TT on 8 pins (limit 60); top passes (44.0 ps); clock-slew script: 8 pins over 65 ps at SS (worst 65.6 ps) | 57 |
| fault latency | at most 9 cycles | 8 (bench_fault_latency_cycles); at most 9 under the re-arm sweep | bench at both levels, a15c653 |
| throughput | at least 995 records per 1,000 cycles per engine | 999 (3,997 for 4 engines), 996 with shared code | bench run workload, a15c653 |
| context commands | answered within the interface's 24 cycles under any trace | checked in bench run axi on every run; 22 cycles measured with every core switching on every record | bench run axi, a15c653 (figure from 1594425) |
| instances | about 50,000 | 48,824 checker and 5,307 top cells at synthesis; 69,440 and 7,244 standard cells at final without taps and fill | 57 |
| utilization | 53% starting, both levels | 53.3% at synthesis on the frozen floorplan (`make check-floorplan`, run 11), 60.69% at final (reported only, run 57) | 11, 57 |
| SLVT share | at most 25% | checker 4.74% (3,292 of 69,440 cells), top 0% | 57 |
| die | 1.6:1, at most 43,687 um2 | 264.384 x 165.24 um | 2 |
| routing layers | signals on M1 to M7 | M2 to M7, checked by the floorplan script | 2 |
| global route overflow | none | checker 1 (M6), top 0 | 57 |
| detailed route | no violation | checker 0 after 2,602 s at fourteen threads; signoff's routing and drc checks pass at both levels | 57 |
| static IR drop | 3% at 1.25x workload power, both levels added (0.6% checker, 1.8% top in the limits) | signoff's ir at the workload's power: checker 0.579% (4.06 mV), top 0.294% (2.06 mV); the sums at 1.25x are open, see below | 57 |
| unclamped checker outputs | none | 100 outputs, 100 clamps (`make check-clamps`) | 57 |
| scan shift | every chain shifts | 8 chains, 12,590 scan flops, all pass on the final netlists (`make check-scan`) | 57 |
| four-state power cycle | clean on the final netlist | passes: 12,465 cycles, 20 faults matched in the log, no unknown at any top output or always-on state element | 57 |
| coverage | 90% lines and branches | checker 99.65% / 99.11%, top 97.32% / 96.52% | `signoff run --only lock,design,bench,mutants,coverage` at both levels, a15c653 |
| mutants | 85% of 30, 70% of 20 control | checker 30 of 30, control 20 of 20; top 26 of 30, control 19 of 20, the top's survivors without a port-visible difference (specification, Verification) | the same run |

### Static IR drop by rail

The requirement is 3% on each rail at 1.25 times the sustained run's
power, with the two levels' drops added. signoff's ir judges each level
at the workload's power, and its run at the top gives the partition no
current. Scaled by 1.25, run 57 gives 0.72% for the checker and 0.37% for
the top. The top's share on VDD_CHK and VSS was last estimated by the
flow (`make ir-dungloe`) on run 16's databases, at 0.78% and 1.40% at
1.25 times, so the sums read about 1.5% and 2.1% only on that old
estimate. They have not been made on run 57.

## Release

There is no release yet. Release 1.0 is to be the commit whose `make
signoff`, from a clean checkout, gives SIGNOFF PASS at both levels with the
project's own scripts passing, with `signoff run --release` recorded in
runs/.

## RTL freeze

The RTL was frozen at commit 78f2041 with the die outline that 53%
starting utilization gives at 1.6:1, snapped so that both levels share one
row and track grid: 264.384 x 165.24 um (43,687 um2), a core of 260.928 x
163.08 um, and the checker at (13.824, 4.32) um, 248.832 x 159.84 um.
Since then the RTL has changed only to mend defects, each with a bench
test that fails without the mend (design review rows 28 and 45 to 49).

## What is closed and what is open

Closed:
- Specification (with the clock trees derived), interface, integration
  notes and design review table (doc/).
- Full-size RTL of both levels with the clamps, synchronizers, clock gates
  and memories behind wrappers, and our own macro models.
- Self-checking testbench with its own reference model: twelve runs pass at
  both levels on a15c653, with coverage and mutants above their bars.
- Flow stages from synthesis to GDS at both levels, with two ECO rounds a
  level, the hand-off views (`make handoff`) and a GDS streamed from the
  database's own shapes with a check that fails on any missing shape.
- Own checks, each seen to fail on its case in tests/cases: scan shift
  through all eight chains, clamps, SLVT share, utilization, four-state
  reset, four-state power cycle, flat timing, clock slew, the GDS stream's
  shape check and the hand-off view check. `make signoff` runs the flow,
  the hand-off views, the sign-off command at both levels and these checks.

Open (each in signoff/pending):
- Neither level is signed off (run 57): the checker's clock-pin slew at
  TT (8 pins, 0.6 ps over) and its 13 slew pins on two nets, and the
  top's levels check, which waits on the checker.
- The second ECO round cannot mend slew. repair_design in that round
  times on placement estimates and cost 89 ps of setup in run 54, so it is
  left out; sizing the two drivers by hand stopped the round's hold repair
  with EST-0104 (run 59).
- Flat timing misses hold by 7.5 ps at FF on one path from the partition
  into the fault log, where the top's timing on the partition's views
  reads at least 15 ps better. The cause is not known.
- The clock-slew script fails on the same 8 leaves as the clocks check
  (65.6 ps at SS).
- The per-rail static drop sums at 1.25 times have not been made on run
  57 (see above).
- Records of a task still queued on its old core after a migration are
  not ordered (specification, Open limitations).
- Four top mutants and one control mutant survive, each without a
  difference at the ports (specification, Verification).

## Tools

The project needs, as installed on the build machine: OpenROAD and OpenSTA,
Yosys (with read_slang built in), Verilator, Icarus Verilog, KLayout with its
Python module, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
Tcl 8.6 and GNU make, and the sign-off command `signoff`, which is the
project's sign-off: only SIGNOFF PASS from it is signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them (1,177 s on a clean clone of 2faf0d6) |
| `make handoff` | every hand-off view of both levels in build/handoff |
| `make signoff` | both levels to GDS, `signoff run` at both levels, then the project's own checks |
| `make gds-checker`, `make gds-dungloe` | a level through detailed route, ECO, fill and GDS |
| `make check-structure`, `make check-power-cycle`, `make flat-timing` | the project's own checks on the final databases |
| `make picture-final` | the layout pictures of both routed levels in runs/ |
| `make place-checker`, `make grt-checker`, `make repair-checker` | the partition through placement, global route, or the repair on the router's estimate after it |
| `make place-dungloe` | the top on the partition's abstract |
| `make check-floorplan` | the floorplan and scan targets on the placed partition |
| `signoff run signoff/dungloe.toml --only lock,design,bench` | the bench at the top |

`build/` is a link to a folder under /var/cache on the build machine and is
never committed.
