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

The routed top of run 20 around run 16's routed checker partition (cell
outlines in blue, M7 in red): the always-on L on the west and south
edges, the banks along the partition's north edge, the context store on
its west, the eight queues in pairs along its south edge and the engine
band between them. `make picture-final` draws it, and
runs/checker_final.png the partition alone.

## Status

The RTL, the testbench, the flow from synthesis to GDS, the hand-off views
and the project's own checks are in place at full size. The design is
**not signed off**. The last routed checker is run 16's (flow of e948beb
and 8f3d193, RTL of 78f2041), and the checker's routed and final figures
below come from it. Since then the checker has gained a register ahead of
the compare (81062a1), and the flow a designed clock tree with a 65 ps
clock-path slew limit, SLVT for setup repair, port buffers, the queue grid,
the router's reserve split by layer, density limits that global placement
keeps at its 0.6 target, padded legalization, M5 straps every 5.4 um in the
core, ECO repair with only the changed nets routed, two ECO rounds at the
top, views with derated checks and a GDS streamed from the database.

The tree stage now moves every cell of a gated subtree onto one of its
registers and sizes the subtree buffers from BUFx4 (run 27: the fullest
bin's clock cells 45 -> 10 um2), and a repair stage of its own after global
route repairs on the router's estimate (runs 26 and 28: 0.0 ps at global
route after it). Run 27, with the tree stage of 7d20c38, routed to 2,153
violations after eleven passes (run 24b: 3,227), 2,056 of them in one
window above the third queue pair, where the task state's registers and
read logic meet the crossbar's traffic; its route had not converged when
these figures were taken, and no routed checker of the current flow exists
yet. Run 20 took the top's flow to GDS on run 16's routed checker, and
signoff's slack, electrical, clocks and sdc checks pass on it. The
checker's figures of the current flow are runs 27 and 28
(runs/checker-run-26.rst), and the top's are run 20's; `runs/README.rst`
names the run behind each figure, and runs/signoff.csv holds the figures
that `signoff run --record` wrote for run 16.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 5% OCV, 3% setup uncertainty | checker at global route after the repair stage: 0.0 ps (runs 26 and 28), -30.1 ps (run 27, 1 endpoint), -17.1 ps (run 25); after the global-route stage's own repair -68.0 to -126.5 ps (runs 25 to 28), against -418.2 ps before repair in run 16; checker routed -454.9 ps (run 16); top +17.1 ps in signoff's slack (run 20); flat -445.0 ps (run 16) | runs 16, 20, 25 to 28 |
| hold | 8 ps at FF (14 ps inside the checker) | checker -80.3 ps routed (run 16); top +4.7 ps at FF in signoff's slack, every mode (run 20); flat -69.7 ps, -31.0 ps at the boundary (run 16); flat on run 20's top with run 16's checker: -67.6 ps inside the checker, +1.8 ps at the boundary at FF | runs 16, 20 |
| clock tree | signoff's clocks check, clock-pin slew at most 60 ps at TT | checker, run 16: slew 276.3 ps at TT on 843 pins, port skew 82.2 ps (55.6); the designed tree on run 16's placement, before repair: 10 pins over 60 ps at TT (234 before); macros 37 to 47 ps ahead of the registers at FF (run 17); top passes signoff's clocks check, slew 44.1 ps at TT (run 20) | runs 16, 17, 20 |
| fault latency | at most 9 cycles | 8 (bench_fault_latency_cycles) | bench, RTL of 81062a1 |
| throughput | at least 995 records per 1,000 cycles per engine | 999 (3,996 for 4 engines) | bench run workload, RTL of 81062a1 |
| instances | about 50,000 | 48,959 checker cells at synthesis (RTL of 81062a1); 75,029 + 6,715 standard cells at final in run 16 | runs 16, 17 |
| utilization | 53% starting, both levels | 53.3% at synthesis (`make check-floorplan`), 61.5% at final (`make check-utilization`, reported only) | runs 11, 16 |
| SLVT share | at most 25% | checker at global route 2.37% (run 17), 2.08% (run 19a); 0% at final in run 16, before SLVT was allowed | runs 16, 17, 19a |
| die | 1.6:1, at most 43,687 um2 | 264.384 x 165.24 um | run 2 |
| routing layers | signals on M1 to M7 | M2 to M7, checked by the floorplan script | run 2 |
| global route overflow | none | checker 1,933 (run 16), 0 (run 21d), 73 (run 24b, spread placement), 60 (run 25), 49 (runs 27 and 28) after the first route; the incremental routes after repair print no figure; top 0 | runs 16 to 28 |
| detailed route | no violation | checker 25,779 after three passes (bounded, run 16); 3,227 after eleven passes of run 24b; 2,153 after eleven passes of run 27, 2,056 of them above the third queue pair, not converged; top 0 | runs 16, 24, 27 |
| static IR drop | 3% at 1.25x workload power (0.6% checker, 1.8% top in the limits) | checker 1.87% VDD_CHK, 1.72% VSS in signoff's ir (run 16); 0.51% and 0.46% with the queue grid now in the flow, on run 16's database with only the grid rebuilt (runs/checker-ir-grid.rst); with the core's M5 straps at 5.4 um and the banks' at 2.7 um, 0.35% and 0.45% in `make ir-checker`'s estimate on run 24b's placement (0.30% and 0.30% with the old grid on run 24a's), signoff's ir not run; top passes signoff's ir | runs 16, 24 |
| unclamped checker outputs | none | 100 outputs, 100 clamps, on the final top (`make check-clamps`) | run 16 |
| scan shift | every chain shifts | chains 0 to 5 of 1,928 to 1,929 flops, 6 of 930 and 7 of 156 pass on the final netlists (`make check-scan`, 12,659 scan flops) | run 16 |
| four-state power cycle | clean on the final netlist | passes on the final netlists (11,177 cycles, a park and a loss of VDD_CHK, 15 faults matched, no unknown at any top output or always-on state element) | run 16 |
| coverage | 90% lines and branches | checker 100% / 99.5%, top 96.5% / 95.9% (signoff's coverage check, RTL of 81062a1) | `make ci` at 619e77a, 5095984 and ce8ec6d |
| mutants | 85% of 30, 70% of 20 control | checker 30 of 30, control 20 of 20; top 28 of 30, control 19 of 20, the three survivors without a port-visible difference (specification, Verification) | `make ci` at ce8ec6d |

### Static IR drop by rail

The requirement is 3% on each rail at 1.25 times the sustained run's
power, with the two levels' drops added. signoff's ir judges each level at
the workload's power, and its run at the top gives the partition no
current, so the top's share on VDD_CHK and VSS comes from the flow's own
estimate (`make ir-dungloe`, bumps to the partition's pins and the top's
cells, with the partition's power from its own run, at 1.25 times). The
checker's figures are signoff's, scaled by 1.25. Run 16's databases, with
the grid of run 16 and, in the last column, the checker's queue grid now in
the flow (rebuilt on run 16's database only).

| rail | checker, signoff x 1.25 | top, flow estimate at 1.25x | sum | sum with the queue grid |
|---|---|---|---|---|
| VDD | none | 0.53% (signoff 0.24% at 1x) | 0.53% | 0.53% |
| VDD_CHK | 2.33% | 0.78% | 3.11% | 1.41% |
| VSS | 2.15% | 1.40% | 3.55% | 1.98% |

signoff counts each macro at its Liberty power plus the limits' macro_mw
(95.8 mW of macros at the checker), while the flow's estimate takes the
specification's figures (43 mW), so the two columns do not rest on the
same power.

## Release

There is no release yet. Release 1.0 is to be the commit whose `make
signoff`, from a clean checkout, gives SIGNOFF PASS at both levels with the
project's own scripts passing, with `signoff run --release` recorded in
runs/. The hand-off views (`make handoff`) have been built and read back
from run 16's databases (runs/handoff-views.rst).

## RTL freeze

The RTL was frozen at commit 78f2041 with the die outline that 53%
starting utilization gives at 1.6:1, snapped so that both levels share one
row and track grid: 264.384 x 165.24 um (43,687 um2), a core of 260.928 x
163.08 um, and the checker at (13.824, 4.32) um, 248.832 x 159.84 um. Since
then one change has gone in, with its reason from run 16's routed paths
(design review, row 28): commit 81062a1 registers each core's next record
in its engine ahead of the compare, which removed every intake path from
the successor match and the hot-state read. The fault latency and the rate
are unchanged (bench, all twelve runs).

## What is closed and what is open

Closed:
- Specification (with the clock trees derived), interface, integration
  notes and design review table (doc/).
- Full-size RTL of both levels with the clamps, synchronizers, clock gates
  and memories behind wrappers, and our own macro models.
- Self-checking testbench with its own reference model: twelve runs pass at
  both levels, with coverage and mutants above their bars (CI at 619e77a,
  5095984 and ce8ec6d; mutants at ce8ec6d: checker 30 of 30, top 28 of 30,
  the top's survivors without a port-visible difference).
- Flow stages from synthesis to GDS, run end to end at both levels in run
  16, and since extended: SLVT for setup repair only, port buffers on the
  partition, the checker's clock tree designed to a 65 ps clock-path limit
  (clock gates moved to and copied beside their registers, macros clocked
  ahead, chains stitched by clock gate, gated subtrees spread over their
  registers and sized from BUFx4), repair on global-route parasitics and a
  repair stage on the router's estimate after global route, two ECO rounds at the top with hold in every mode, views
  with derated checks and the partition's mean latency, the top's offset
  aimed at that latency, and a GDS streamed from the database's own shapes
  with a check that fails on any missing shape.
- `make handoff`: every hand-off view of both levels, read back once on
  run 16's databases (runs/handoff-views.rst).
- A whole `signoff run` at both levels with `--record` on run 16
  (runs/signoff.csv). Passing at both levels: lock, design, bench,
  coverage, mutants, gatesim, equiv, rtl, size, placement, grid, macros,
  crossings, power, parasitics, corners, sdc, constrained, exceptions.
  Passing at the top only: routing, clocks, ir, goals.
- Own checks, each seen to fail on its case in tests/cases: scan shift
  through all eight chains, clamps, SLVT share, four-state reset, four-state
  power cycle, flat timing, clock-pin slew (now judged against the SDCs'
  limit), the GDS stream's shape check and the hand-off view check.
  `make signoff` runs the flow, the hand-off views, the sign-off command at
  both levels and these checks.

Open (each in signoff/pending or the runs table):
- The checker's detailed route. With the gated subtrees spread and sized,
  run 27's route fell from 56,481 violations after the first pass to
  2,153 after eleven (run 24b: 57,264 and 3,227), and the windows above the
  second and fourth queue pairs are clean, but 2,056 of them lie in one
  window above the third pair (x 150-170, y 40-60 um), where the global
  route's overflows also lie and the task state's registers and read logic
  meet the crossbar's traffic (runs/checker-run-26.rst, design review row
  36). Run 29 holds that window's rows to 70%; it was under way at this
  commit and is not in the flow. No routed checker
  of the current flow exists. Run 16's bounded route (25,779 violations)
  is the last routed checker, so its drc, lvs and routing checks fail.
- The checker's timing: 0.0 ps at global route after the repair stage in
  runs 26 and 28 and -30.1 ps (1 endpoint) in run 27; -454.9 ps routed in
  run 16. The ECO stage repairs the checker with its changed nets routed
  alone, not yet run on a routed checker.
- The checker's clock tree is not yet judged routed; run 16's fails the
  clocks check and the clock-pin slew script.
- The checker's static IR drop: 1.87% / 1.72% in run 16's signoff. The
  queue grid now in the flow meets 0.6% on run 16's database with only the
  grid rebuilt, and no run has routed it yet. signoff adds the limits'
  macro_mw to each macro's Liberty power (a queue counts 6.98 mW where the
  specification takes 2.0 mW).
- At the top: drc, lvs (3 shorts, traced to the checker's route) and
  levels wait on the checker; run 20's top passes slack, electrical,
  clocks and sdc on run 16's checker.
- Flat timing over both levels fails with the checker's misses
  (func: setup -443.9 ps at SS and hold -67.6 ps at FF inside the checker,
  on run 20's top with run 16's checker); at the boundary it passes, +68.3
  ps setup and +1.8 ps hold at FF against -31.0 ps in run 16. The
  clock-slew script fails on run 16's checker tree (1,220 pins over 65 ps
  at SS) and on one top pin (wire686/A, 80.4 ps at SS); the top's clock
  script now cuts that root wire along the strips (on run 20's placement
  its worst clock pin went from 72.7 to 57.2 ps at SS), not yet routed.
- Records of a task still queued on its old core after a migration are not
  ordered (specification, section Open limitations).
- CI on a clean clone with an empty HOME, at low priority beside the
  checker runs: 23 minutes at ce8ec6d (7 passed), 23 minutes at aa76b56
  and 28 minutes at 4e12a6d (9 passed each, the function checks split in
  two parts a level), above its 20-minute aim. The critical path is now the
  partition's placement (863 and 1,096 s in those two runs) and the early
  check on it (263 and 350 s).

## Tools

The project needs, as installed on the build machine: OpenROAD and OpenSTA,
Yosys (with read_slang built in), Verilator, Icarus Verilog, KLayout with its
Python module, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
Tcl 8.6 and GNU make, and the sign-off command `signoff`, which is the
project's sign-off: only SIGNOFF PASS from it is signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them (about 23 minutes on 15 cores, longer under load) |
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
