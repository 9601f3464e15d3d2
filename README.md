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

The routed top of run 48 around its routed checker partition (cell
outlines in blue, M7 in red): the always-on L on the west and south
edges, the banks along the partition's north edge, the context store on
its west, the eight queues in pairs along its south edge and the engine
band between them. `make picture-final` draws it, and
runs/checker_final.png the partition alone.

## Status

The RTL, the testbench, the flow from synthesis to GDS, the hand-off views
and the project's own checks are in place at full size. The design is
**not signed off**.

Run 48 laid out the RTL of 1594425, which carries three repairs with
bench tests that fail without them: a switch that faults task_invalid or
task_busy now saves the old task (065b10c), context commands get a turn
at the context store and are answered within 24 clk_core cycles of their
AXI handshake under any trace (b025632), and each clamped checker output
passes one always-on register before any logic uses it, with the crossing
entry for pwr_chk_good narrowed to those registers (039db78). The bench
has since gained the tests that catch the last two checker mutants
(f53abb9). Run 48 is `make signoff THREADS=14 RECORD=1` with the flow of
cfa3b6d (the same as now, 004f643), on a copy of run 47's build folder
through the checker's repair stage, whose inputs are the same in content
(synthesis again gave the same netlist). The checker routed to zero
violations after pass 27 (16,038 s at fourteen threads) and both levels
reached GDS. The sign-off command gives:

* checker SIGNOFF OPEN, 23 checks passing (drc, lvs, routing, crossings,
  gatesim, equiv, bench, coverage, mutants among them), open ir (0.89% /
  0.75%), slack (setup +20.6 ps at SS, hold -3.8 ps at FF on 10
  endpoints), clocks (port skew 88.6 ps at SS) and electrical (12 slew
  pins at SS), each in signoff/pending;
* top SIGNOFF OPEN, 28 checks passing (setup +33.4 ps, hold +7.1 ps,
  crossings with the narrowed entry, drc, lvs), open only levels, which
  waits on the checker's PASS.

The project's own scripts (scan shift, clamps, SLVT share, utilization,
reset, power cycle, flat timing, clock slew, hand-off views) did not run
on run 48, so their figures below are of earlier RTL (runs/checker-run-48.rst).
The run 48 figures in this file come from the RTL of 1594425 and the flow
of cfa3b6d, which equals the flow at 004f643.

Earlier layouts, of the RTL before 065b10c:

The checker routes, and the committed flow converges from a clean
checkout. Run 37 (`make signoff THREADS=8 RECORD=1` on a fresh clone of
03921f9, build folder empty) routed the checker to zero violations after
pass 32 in 10,387 s at eight threads, and the whole flow step passed in
17,775 s. The sign-off command gives the checker SIGNOFF OPEN: everything
that fails stands in signoff/pending, namely slack (-16.4 ps setup at SS,
-14.7 ps hold at FF on 264 endpoints), clocks (port skew 73.9 ps, clock-pin
slew 75.7 ps at TT on 19 pins), two slew pins and static drop (0.91% /
0.76%). Its drc, lvs and routing pass. The top passes everything but its
levels check, which waits on the checker: its drc passes with the
two-cut queue vias of 8b77d32, and its slack is +34.7 ps setup and +8.1
ps hold. The project's scripts were still running when these figures
were written (runs/checker-run-37.rst).

Run 35 (run 29's global route with the scaled repair stage of 2092cc6,
less its second setup pass) went through every step of `make signoff`.
The checker fails only on slack (-9.9 ps setup at SS on 7 endpoints,
-10.4 ps hold at FF on 39), port skew (56.7 ps against 55.6 ps, one
register) and static drop (0.76% / 0.81%); its drc, lvs, routing and
electrical checks pass. The top fails only its drc, on the 459 M4.W.3
markers of the five-cut queue vias that commit 8b77d32 removes, and its
own timing passes (setup +24.9 ps, hold +8.4 ps). Flat timing fails
inside the checker only (-9.9 ps setup, -4.4 ps hold), and 15 clock-tree
pins stand over 65 ps at SS (246 in run 32). The scan, clamp, SLVT,
utilization, reset and power-cycle scripts pass.

The remaining hold misses sit behind the gated clock tree, whose wires
came out about 18% longer than their global-route guides, so they are
left to an ECO round on the route. Routing every net again after such a
round lost 150 ps (run 33). Run 38 repaired run 35's route to +10.4 ps
setup and +6.0 ps hold on its estimate with 318 cells, and routed only
the nets it changed, but each of three forms of that route stopped after
its first pass with DRT-1231 on one untouched register pin
(runs/checker-run-37.rst).

Since then (runs 39 to 45, runs/checker-run-39.rst and
runs/checker-run-42.rst) the checker's flow has gained: a
repair-stage split of clock nets whose driver is at the largest size and
10 ps more hold margin there below the clock gates; an ECO round that
keeps every wire and mends setup by threshold-voltage swaps alone
(c06e10d; the round that routed its changes stopped on DRT-1231 five
times on run 37's route, run 39); M5 straps whose M2 to M5 stacks leave
their M3 pads on the M3 tracks (39e788f; the routes' last violations sat
beside those pads); and a port buffer on every signal port but the scan
ports, put back where repair removes it (86e1b15; run 37's rpt_ready had
none). Run 43 routed run 40's repair database again and went through the
new ECO round and sign-off's timing groups: setup is met (+20.3 ps at SS
after 46 swaps), hold misses by 9.6 ps at FF on 27 endpoints (run 37: 264),
clock-pin slew reads 62.6 ps at TT on 17 pins (run 37: 75.7 ps on 19), and
port skew is worse, 82.9 ps with 212 of 1,028 port registers over (run 37:
73.9 ps, 12). Run 42 (run 41's repair database with the grid rebuilt, the
same repair-stage changes without the tree stage's port-register step)
reads 72.7 ps with 32 over, so that step (054fe8c) is reverted (8b5f4bf);
its hold misses by 8.3 ps on 38 endpoints, and its route held 2 violations
from pass 27 to its bound. The grid and port-buffer changes have not been
through a whole flow yet.
`make signoff` now runs the two sign-off runs and the project's checks
side by side once the flow is done (run 37 spent 7,816 s on them one
after another).

| target | requirement | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 5% OCV, 3% setup uncertainty | checker +20.6 ps in signoff's slack (run 48); top +33.4 ps (run 48); earlier RTL: checker -16.4 ps (run 37), +20.3 ps (run 43); flat -9.9 ps inside the checker (run 35) | runs 48, 35, 37, 43 |
| hold | 8 ps at FF (14 ps inside the checker) | checker -3.8 ps at FF in signoff's slack on 10 of 24,765 endpoints (run 48); top +7.1 ps, signoff's slack passing (run 48); earlier RTL: checker -14.7 ps on 264 (run 37), -9.6 ps on 27 (run 43); flat -4.4 ps at FF inside the checker (run 35) | runs 48, 35, 37, 43 |
| clock tree | signoff's clocks check, clock-pin slew at most 60 ps at TT | checker in signoff's clocks check: run 48 clock-pin slew passes, port skew 88.6 ps at SS (67 of 1,036 port registers over 55.6 ps) and 65.5 ps at TT (4 over); earlier RTL: run 43 62.6 ps slew on 17 pins and 82.9 ps skew, run 37 75.7 ps and 73.9 ps; the project's clock-slew script last ran on run 35 (15 of 18,436 tree pins over 65 ps at SS) | runs 48, 35, 37, 43 |
| fault latency | at most 9 cycles | 8 (bench_fault_latency_cycles) | bench, RTL of 81062a1 and of 1594425 |
| throughput | at least 995 records per 1,000 cycles per engine | 999 (3,996 for 4 engines; 3,997 on 1594425), 996 with shared code | bench run workload, RTL of 81062a1 and of 1594425 |
| context commands | answered under any trace (interface, Checker window: 24 cycles) | 22 cycles from the handshake with every core switching on every record (0.88 switches per cycle), 14 idle | bench run axi, RTL of 1594425 |
| instances | about 50,000 | 48,946 checker cells at synthesis; 65,827 + 6,795 standard cells at final without taps and fill (run 35, `make check-slvt`) | runs 35, 37 |
| utilization | 53% starting, both levels | 53.3% at synthesis (`make check-floorplan`), 59.94% at final (`make check-utilization`, reported only) | runs 11, 35 |
| SLVT share | at most 25% | checker 4.56% (3,001 of 65,827 cells), top 0% at final (`make check-slvt`) | run 35 |
| die | 1.6:1, at most 43,687 um2 | 264.384 x 165.24 um | run 2 |
| routing layers | signals on M1 to M7 | M2 to M7, checked by the floorplan script | run 2 |
| global route overflow | none | checker 36 after the first route of run 29 (49 in runs 27 and 28, 1,933 in run 16), 6 of them above the third pair; the incremental routes after repair print no figure; top 0 | runs 16, 27 to 29, 32 |
| detailed route | no violation | checker 0 after pass 27 (run 48, 16,038 s at fourteen threads), after pass 32 (run 37) and after pass 27 (run 35); signoff's routing and drc checks pass at both levels (run 48) | runs 35, 37, 48 |
| static IR drop | 3% at 1.25x workload power (0.6% checker, 1.8% top in the limits) | signoff's ir at the workload's power: checker 0.76% VDD_CHK and 0.81% VSS (run 35; 1.87% and 1.72% in run 16), top 0.24% (run 32); the per-rail sums at 1.25x below are still run 16's | runs 16, 32, 35 |
| unclamped checker outputs | none | 100 outputs, 100 clamps, on the final top (`make check-clamps`) | runs 32, 35 |
| scan shift | every chain shifts | partition: 6 chains of 1,889 to 1,890 flops (11,337); top: those six and chains 6 of 930 and 7 of 156 (12,423 scan flops), all pass on the final netlists (`make check-scan`) | runs 32, 35 |
| four-state power cycle | clean on the final netlist | passes on the final netlists (11,177 cycles, 200 with VDD_CHK off, 15 faults matched, no unknown at any top output or always-on state element) | runs 32, 35 |
| coverage | 90% lines and branches | checker 99.7% / 99.1%, top 97.3% / 96.5% (signoff's coverage check) | `.ci/run` at 1594425 (empty HOME, clean clone) |
| mutants | 85% of 30, 70% of 20 control | checker 30 of 30, control 20 of 20; top 27 of 30, control 19 of 20, the top's survivors without a port-visible difference (specification, Verification) | `signoff run --only lock,design,bench,mutants` at both levels on f53abb9 |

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
  the top's survivors without a port-visible difference). The runs now
  also cover a faulting switch's save (rearm), context commands under
  task switches at the full rate (axi) and a loss swept across fault
  reports, the drain's end and window answers (power_loss).
- The RTL repairs of design review rows 45 to 47 (065b10c, b025632,
  039db78), each with a bench test that fails without it (1594425).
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
  pair held to 70% (design review row 36); with the scaled repair stage,
  run 35 after pass 27 and run 37 (the committed flow from a clean
  checkout) after pass 32.
- `make handoff`: every hand-off view of both levels, read back once on
  run 16's databases (runs/handoff-views.rst), built again on runs 32, 35
  and 37.
- A whole `signoff run` at both levels on run 35's databases (without
  `--record`), and on run 37's inside `make signoff` with `--record`
  (runs/signoff.csv now holds run 48's figures of both levels). The checker's drc,
  lvs and routing checks pass in both, and the top's routing check in run
  35, and the top's drc in run 37. Passing at both levels in run 32:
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
- Neither level is signed off: run 48 gives SIGNOFF OPEN at both (checker
  ir, slack, clocks, electrical; top levels). The checker's hold misses by
  3.8 ps on 10 endpoints, and the ECO round, which keeps every wire, adds
  no hold buffer.
- The project's scripts have not run on run 48's databases (scan shift,
  clamps, SLVT share, utilization, reset, power cycle, flat timing, clock
  slew, hand-off views, the GDS stream case).
- Gaps left by the repairs (design review row 48): a re-arm during a
  blocked save loses the save, and a re-arm meeting a switch in the same
  compare cycle leaves one cycle in which another core could take the
  task up stale; no bench run reaches either.
- The crossings check on the synthesized top fails on clock-mux and reset
  items that the routed netlist does not have; it passes on run 48's
  routed top (11 of 11 items).
- The checker's slack on its route: run 48 meets setup (+20.6 ps at SS)
  and misses hold by 3.8 ps at FF on 10 endpoints (run 43: 9.6 ps on 27,
  run 37: 14.7 ps on 264). The ECO round keeps every wire, so it repairs
  no hold; a round that routed its changes stopped on DRT-1231 (run 39).
- The checker's port skew: 88.6 ps at SS against 55.6 ps on 67 of 1,036
  port registers and 65.5 ps at TT on 4 (run 48; run 42: 72.7 ps on 32).
- The checker's detailed route is slow above the fourth queue pair: in
  run 48, 365 of 406 violations after pass 10 lay there and single
  passes took up to 25 minutes, although it reached zero after pass 27.
  The route stage's clean-up rounds (91485cb) had nothing left to take,
  so they have not yet routed anything.
- Clock-pin slew passes signoff's clocks check on run 48; the project's
  clock-slew script last ran on run 37 (38 tree pins over 65 ps at SS).
- The checker's electrical check: 12 pins over 320 ps at SS in run 48
  (worst _42858_/B 485.6 ps).
- The grid of 39e788f and the placement of 86e1b15 went through the
  whole flow in run 48 (from run 47's synthesis).
- Flat timing over both levels fails inside the checker only (run 35:
  func -9.9 ps setup at SS and -4.4 ps hold at FF); func_chk_off passes.
- The checker's static IR drop: 0.89% on VDD_CHK and 0.75% on VSS in
  signoff's ir on run 48 (at most 0.6%), worst at a macro clock buffer by
  the fourth queue pair; the per-rail sums at 1.25x are not yet redone.
- The top's levels check waits on a passing run of the checker.
- Records of a task still queued on its old core after a migration are not
  ordered (specification, section Open limitations).
- CI: the check on main at cfa3b6d passed in 1,793 s, above its 20-minute
  aim, with the partition's placement and the early check on it as the
  critical path.
- Three top mutants and one control mutant survive, each without a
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
