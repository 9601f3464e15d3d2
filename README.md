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
**not signed off**, and the current RTL has not yet been laid out to GDS.

The current RTL (69e5784) mends the last known defects of the context
save and the fault log (design review row 48): a save owed by a faulting
switch survives a re-arm or a disable and the owner view holds the task
until its write-back is issued (851f4c9), and the fault log holds each
captured report two cycles and drops it if the synchronized loss rises
(69e5784). The bench has a test for each that fails on the RTL before the
mend (2adcb83), and all twelve runs pass at both levels. On 8fc3c45
signoff's mutants check catches 30 of 30 checker mutants (control 20 of
20) and 26 of 30 at the top (control 19 of 20), and coverage reads
99.65% / 99.11% and 97.32% / 96.52%.

The last layout is run 48, of the RTL of 1594425 before these mends,
with the flow of cfa3b6d; its databases are gone, so it can no longer be
routed again or checked further. Its sign-off gave the checker SIGNOFF
OPEN with slack (hold -3.8 ps at FF on 10 endpoints), clocks (port skew
88.6 ps at SS), electrical (12 slew pins) and ir (0.89% / 0.75%) open,
and the top SIGNOFF OPEN on its levels check alone (runs/checker-run-48.rst).

The flow has since gained a fix for each of those items
(runs/checker-run-51.rst):

* static drop: clock cells move off the row ends beside macro keep-outs,
  the core's M5 straps reach the last rail under the queues, and one more
  M6 pair runs under the banks (40729df); the drop estimate at signoff's
  macro power falls from 4.18 to 3.88 mV, with the queues themselves
  worst;
* port skew: gate copies split at gaps, and leaf buffers of late or early
  port registers adjusted over four rounds (40729df, b60ae4e); run 54's
  tree reads -34.9 to +46.6 ps from the mean at SS on its estimate, where
  run 48's tree read -55.2 to +86.1 ps;
* hold and slew: a second ECO round that mends slew and hold and routes
  only the nets it changed (b46e606), not yet run on a routed database.

Run 54 takes the current RTL through this flow (`make route-checker
THREADS=14` on a clone of b46e606, with the tree of b60ae4e, then `make
signoff THREADS=14 RECORD=1` on a0def15): one global-route overflow (run
48's flow: 17), and the checker routed to zero violations in 2,486 s
(run 48: 16,038 s). The first ECO round met setup on the extraction
(+20.0 ps after 39 swaps) with hold at -7.6 ps. The second round added
229 cells and routed 455 nets in three tries (DRT-1231 twice, each time
clearing a register's nets, clock leaves among them): hold then read
+4.3 ps but setup -69.2 ps on the flow's extraction, so the second round
as it stands costs setup. The flow step passed in 2,816 s. Sign-off of run 54:

* checker SIGNOFF FAIL, 22 checks passing (drc, lvs, routing, equiv,
  gatesim, crossings, bench, coverage, mutants among them): ir now meets
  its limit (0.554%, 3.88 mV, at most 0.6%) and failed only because its
  pending row had become stale, which is now removed; slack open on setup
  (-69.2 ps at SS on 19 endpoints, hold +4.3 ps at FF), clocks open (port
  skew 60.5 ps against 55.6 on 53 of 1,032 registers, clock-pin slew 60.6
  ps at TT on 7 pins), electrical open (11 slew pins at SS);
* top SIGNOFF OPEN, 27 checks passing, open only levels;
* the project's scripts: scan shift (8 chains, 12,590 flops), clamps,
  SLVT share, utilization, reset, power cycle, hand-off views and the GDS
  stream case pass; flat timing fails on the checker's setup path
  (-69.2 ps) and clock slew on 6 tree pins over 65 ps at SS (worst 69.3
  ps).

| target | requirement | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 5% OCV, 3% setup uncertainty | checker +20.6 ps in signoff's slack (run 48); top +33.4 ps (run 48); earlier RTL: checker -16.4 ps (run 37), +20.3 ps (run 43); flat -9.9 ps inside the checker (run 35) | runs 48, 35, 37, 43 |
| hold | 8 ps at FF (14 ps inside the checker) | checker -3.8 ps at FF in signoff's slack on 10 of 24,765 endpoints (run 48); top +7.1 ps, signoff's slack passing (run 48); earlier RTL: checker -14.7 ps on 264 (run 37), -9.6 ps on 27 (run 43); flat -4.4 ps at FF inside the checker (run 35) | runs 48, 35, 37, 43 |
| clock tree | signoff's clocks check, clock-pin slew at most 60 ps at TT | checker in signoff's clocks check: run 48 clock-pin slew passes, port skew 88.6 ps at SS (67 of 1,036 port registers over 55.6 ps) and 65.5 ps at TT (4 over); earlier RTL: run 43 62.6 ps slew on 17 pins and 82.9 ps skew, run 37 75.7 ps and 73.9 ps; the project's clock-slew script last ran on run 35 (15 of 18,436 tree pins over 65 ps at SS) | runs 48, 35, 37, 43 |
| fault latency | at most 9 cycles | 8 (bench_fault_latency_cycles) | bench at both levels, RTL of 69e5784 (`signoff run --only lock,design,bench`) |
| throughput | at least 995 records per 1,000 cycles per engine | 999 (3,997 for 4 engines), 996 with shared code | bench run workload, RTL of 69e5784 |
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
| coverage | 90% lines and branches | checker 99.65% / 99.11%, top 97.32% / 96.52% (signoff's coverage check) | `signoff run --only lock,design,mutants,coverage` at both levels on a clean clone of b46e606 |
| mutants | 85% of 30, 70% of 20 control | checker 30 of 30, control 20 of 20; top 26 of 30, control 19 of 20, the top's survivors without a port-visible difference (specification, Verification) | the same run on b46e606 |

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
- The RTL repairs of design review rows 45 to 48 (065b10c, b025632,
  039db78, 851f4c9, 69e5784), each with a bench test that fails without
  it (1594425, 2adcb83).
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
- Neither level is signed off: run 54 (current RTL) gives the checker
  SIGNOFF FAIL (slack, clocks, electrical open; ir failed only on its
  stale pending row, now removed) and the top SIGNOFF OPEN (levels).
- Flat timing and clock slew fail on run 54 (the checker's setup path,
  6 tree pins over 65 ps at SS); the other project scripts pass.
- The checker's hold and slew: run 48 missed hold by 3.8 ps at FF on 10
  endpoints and had 12 pins over 320 ps at SS (worst _42858_/B 485.6
  ps). The second ECO round of b46e606 got past DRT-1231 in run 54
  (three tries) and took hold from -7.6 to +4.3 ps, but setup fell to
  -69.2 ps on the flow's extraction; the retries clear clock leaf nets,
  which is the likely cause and is not yet checked.
- The checker's port skew: 60.5 ps at SS against 55.6 ps on run 54
  (run 48: 88.6 ps), with the credit output registers early, and
  clock-pin slew 60.6 ps at TT on 7 pins.
- The checker's static drop passes signoff on run 54 (0.554% against
  0.6%, the queues worst); the per-rail sums at 1.25x are not redone.
- The checker's detailed route was slow above the fourth queue pair in run
  48 (365 of 406 violations after pass 10 there, single passes of up to 25
  minutes). Run 54 (one global-route overflow) routed in 2,486 s.
- An ARM that lands in the cycle of a fault raises flt_core one edge late
  (design review row 49, seen outside the bench); whether a fault can then
  miss the 9-cycle bound is not checked.
- The crossings check on the synthesized top fails on clock-mux and reset
  items that the routed netlist does not have; it passed on run 48's
  routed top (11 of 11 items).
- Flat timing over both levels failed inside the checker only in its last
  run (run 35: -9.9 ps setup at SS, -4.4 ps hold at FF).
- The top's levels check waits on a passing run of the checker.
- Records of a task still queued on its old core after a migration are not
  ordered (specification, section Open limitations).
- CI: the last check on main (37e84b0) passed in 1,334 s, above its
  20-minute aim, with the partition's placement and the early check on it
  as the critical path.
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
