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

The routed top of run 32 around run 29's routed checker partition (cell
outlines in blue, M7 in red): the always-on L on the west and south
edges, the banks along the partition's north edge, the context store on
its west, the eight queues in pairs along its south edge and the engine
band between them. `make picture-final` draws it, and
runs/checker_final.png the partition alone.

## Status

The RTL, the testbench, the flow from synthesis to GDS, the hand-off views
and the project's own checks are in place at full size. The design is
**not signed off**.

The checker routes: run 29 (flow of 23ab44c, RTL of 81062a1) ended its
detailed route with zero violations after pass 12, and run 32 took that
route through the top, the hand-off views and the steps of `make signoff`
(runs/checker-run-29.rst). Extracted, that route reads -69.6 ps setup at
SS and -22.0 ps hold at FF, and no repair after the detailed route has
held, so the partition's ECO round runs with its repair off. Reading each
endpoint's slack on run 29's repair-stage estimate and on its extraction
showed why the stage's 0.0 ps did not hold: near-critical endpoints lost
33.3 ps setup at the median and up to 103.6 ps, because the long nets'
extracted capacitance stands 12 to 19% above the router's estimate, and
the gated subtrees, sized on placement estimates, read up to 170 ps of
clock slew on the route (runs/checker-run-34.rst). Commit 2092cc6 makes the
repair stage judge the route as it will be: capacitance raised by 20%, the
clock-net drivers sized on the router's estimate, margins of 30 ps setup
and 8 ps hold, and a second setup pass after the hold buffers. Raising the
margins alone (run 34) stopped at the buffer limit with 6,831 hold
buffers. Runs 35 (run 29's global route) and 36 (from synthesis, with the
queue vias below) use that stage. Run 35 routed to zero after pass 27
(17,109 s at six threads) and reads -9.9 ps setup (7 endpoints) and -10.4
ps hold (39) extracted, against run 29's -69.6 and -22.0 ps; run 36 held
one violation from pass 16 to pass 50 and was stopped.

The top's only drc failure on run 32t (M4.W.3, 459 markers) is traced to
the five-cut V4 arrays that joined the queues' M4 rails to the queue grid,
whose M4 pads stand alone in the top's GDS; commit 8b77d32 gives those
crossings two cuts (design review row 37), not yet run to a GDS. The
figures below are those of runs 29 to 36; `runs/README.rst` names the run
behind each figure. Main's flow after 2092cc6 has not yet been run end to
end.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 5% OCV, 3% setup uncertainty | checker: 0.0 ps at global route after the repair stage (runs 26, 28, 29); -69.6 ps extracted from run 29's route (341 endpoints, ECO repair not yet run on it); top +25.6 ps in signoff's slack (run 32); flat -69.6 ps inside the checker, +39.2 ps at the boundary (run 32) | runs 29, 32 |
| hold | 8 ps at FF (14 ps inside the checker) | checker -22.0 ps extracted from run 29's route; top +10.6 ps at FF in signoff's slack, every mode (run 32); flat -16.0 ps at FF inside the checker, +30.4 ps at the boundary (run 32) | runs 29, 32 |
| clock tree | signoff's clocks check, clock-pin slew at most 60 ps at TT | checker in signoff's clocks check (run 32): clock-pin slew 130.6 ps at TT on 10 of 11,337 pins over 60 ps, port skew 83.0 ps at SS (16 of 1,029 port registers over 55.6 ps), against 276.3 ps on 843 pins and 82.2 ps in run 16; the project's clock-slew script on run 32's final netlists and SPEF: 246 of 18,418 tree pins over the SDCs' 65 ps at SS in func (worst 190.9 ps at a builder's dummy load, clkload370/A, then subtree buffers and registers under a few gates), 12 at FF; run 16 had 1,220 at SS; top passes signoff's clocks check (clock_slew 42.5 ps, run 32) | run 32 |
| fault latency | at most 9 cycles | 8 (bench_fault_latency_cycles) | bench, RTL of 81062a1 |
| throughput | at least 995 records per 1,000 cycles per engine | 999 (3,996 for 4 engines) | bench run workload, RTL of 81062a1 |
| instances | about 50,000 | 48,959 checker cells at synthesis (RTL of 81062a1); 63,112 + 6,792 standard cells at final without taps and fill (run 32, `make check-slvt`) | runs 17, 32 |
| utilization | 53% starting, both levels | 53.3% at synthesis (`make check-floorplan`), 59.12% at final (`make check-utilization`, reported only) | runs 11, 32 |
| SLVT share | at most 25% | checker 4.15% (2,617 of 63,112 cells), top 0% at final (`make check-slvt`) | run 32 |
| die | 1.6:1, at most 43,687 um2 | 264.384 x 165.24 um | run 2 |
| routing layers | signals on M1 to M7 | M2 to M7, checked by the floorplan script | run 2 |
| global route overflow | none | checker 36 after the first route of run 29 (49 in runs 27 and 28, 1,933 in run 16), 6 of them above the third pair; the incremental routes after repair print no figure; top 0 | runs 16, 27 to 29, 32 |
| detailed route | no violation | checker 0 after pass 12 of run 29 (6,286 s at eight threads); top 0 (run 32). signoff's routing check fails at both levels in run 32 on markers from the router's patches being dropped (checker 17 of 21 items, top 8 of 12 items, 5,750 minimum-area markers on M2 there); with 7628e3f's ECO sessions both pass it (runs 32t and 32u, the checker with its ECO repair off), and the checker passes signoff's drc (run 32u) | runs 29, 32, 32t |
| static IR drop | 3% at 1.25x workload power (0.6% checker, 1.8% top in the limits) | signoff's ir at the workload's power, run 32: checker 0.80% VDD_CHK and 0.81% VSS (1.87% and 1.72% in run 16), top 0.24%; the per-rail sums at 1.25x below are still run 16's | runs 16, 32 |
| unclamped checker outputs | none | 100 outputs, 100 clamps, on the final top (`make check-clamps`) | run 32 |
| scan shift | every chain shifts | partition: 6 chains of 1,889 to 1,890 flops (11,337); top: those six and chains 6 of 930 and 7 of 156 (12,423 scan flops), all pass on the final netlists (`make check-scan`) | run 32 |
| four-state power cycle | clean on the final netlist | passes on the final netlists (11,177 cycles, 200 with VDD_CHK off, 15 faults matched, no unknown at any top output or always-on state element) | run 32 |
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

Run 32's checker, with the queue grid routed (signoff's ir 0.80% on
VDD_CHK and 0.81% on VSS at the workload's power), scales to 1.00% and
1.01% at 1.25 times; with run 16's top estimates above, the sums are 1.78%
on VDD_CHK and 2.41% on VSS, within 3%. The top's estimate has not been
made again on run 32, and the checker's own 0.6% is still missed (pending
row checker:ir).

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
- The checker's detailed route: run 29 routes it to zero violations after
  pass 12 (runs/checker-run-29.rst), with the rows above the third queue
  pair held to 70% (design review row 36).
- `make handoff`: every hand-off view of both levels, read back once on
  run 16's databases (runs/handoff-views.rst), built again on run 32's.
- A whole `signoff run` at both levels on run 32's databases (without
  `--record`; runs/signoff.csv holds run 16's). Passing at both levels:
  lock, design, bench, coverage, mutants, gatesim, equiv, rtl, size,
  placement, grid, macros, structure, crossings, power, parasitics,
  corners, sdc, constrained, exceptions, and lvs apart from its stale
  pending row. Passing at the top: also slack, electrical, clocks, ir and
  goals (the checker's figures of these are in runs/checker-run-29.rst).
  The record check fails at both levels against run 16's recorded
  figures.
- Own checks, each seen to fail on its case in tests/cases: scan shift
  through all eight chains, clamps, SLVT share, four-state reset, four-state
  power cycle, flat timing, clock-pin slew (now judged against the SDCs'
  limit), the GDS stream's shape check and the hand-off view check.
  `make signoff` runs the flow, the hand-off views, the sign-off command at
  both levels and these checks.

Open (each in signoff/pending or the runs table):
- The checker's ECO stage on a routed checker. Routing only its changed
  nets failed twice on run 29 (GRT-0703 in repair_setup; 1,994,387
  violations at 30% of the first pass); the stage now routes every net
  again after its repair (28324fd), as the top's does. Its first run
  (33) repaired run 29 to +25.1 ps setup and +12.0 ps hold on its
  estimates (5,366 hold buffers) and routed to zero violations after
  pass 9, but extracted from the new route it read -154.3 ps setup, -51.0
  ps hold and 270 slew and capacitance pins: the round's plain global
  route undid the first route's priorities. Its database was not written
  (runs/checker-run-29.rst). The stage runs with its repair off for now
  (as in runs 32 and 32u), and needs another form.
- signoff's routing and drc checks: run 32's databases lost the router's
  patches in the ECO sessions (signoff: "no wire has a patch"). Fixed in
  7628e3f: run 29's checker (ECO repair off) then passes signoff's routing
  and drc checks (run 32u) and run 32's top the routing check (run 32t).
  The top's drc on such a database failed only M4.W.3 (459 markers), on
  the pads of the queues' five-cut V4 arrays; 8b77d32 gives them two cuts
  (design review row 37), and neither level's drc has run on it yet.
- The checker's timing and clock tree on its route: run 29 read -69.6 ps
  setup and -22.0 ps hold extracted, and 246 clock pins over 65 ps at SS
  in the project's clock-slew script. The repair stage of 2092cc6 aims at
  that extraction (runs/checker-run-34.rst); run 35 reads -9.9 ps setup and
  -10.4 ps hold extracted, without the stage's second setup pass.
- Flat timing over both levels fails inside the checker only (run 32:
  func -69.6 ps setup at SS and -16.0 ps hold at FF, the boundary +39.2
  and +30.4 ps); func_chk_off passes.
- The checker's static IR drop: 0.80% on VDD_CHK and 0.81% on VSS in
  signoff's ir on run 32 (at most 0.6%; 1.87% and 1.72% in run 16), worst
  at a register-tree buffer and a macro clock buffer; the per-rail sums at
  1.25x are not yet redone on it.
- The top's levels check waits on a passing run of the checker.
- Records of a task still queued on its old core after a migration are not
  ordered (specification, section Open limitations).
- CI on a clean clone with an empty HOME: 8b77d32, 9 passed in 1,693 s
  (79397b7: 1,536 s), beside two detailed routes; above its 20-minute
  aim, with the partition's placement and the early check on it as the
  critical path.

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
