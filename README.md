# Dungloe-CFM

Dungloe-CFM is the control-flow monitor of one eight-core cluster. It takes
each core's retired-branch trace (64-bit records on a valid/credit stream),
checks every record against a compiled monitor program of 1,024 nodes with
four engines, a 4x4 crossbar to four program banks, an eight-deep shadow
return stack per task and a 64-task context store, and raises a per-core fault
within 9 cycles. The checker partition runs on the switchable rail VDD_CHK;
the AXI4-Lite port, fault logic, credit counters and power sequencer stay on
VDD. It is built in ASAP7 for 900 MHz with 13 SRAM macros.

![Placed checker partition](runs/checker_place.png)

The placed checker partition: banks along the north edge (banks 0 and 1
with pins east, banks 2 and 3 with pins west, a middle channel between
banks 1 and 2), the context store on the west, the eight queues in pairs
along the south edge, the cells between them (M7 straps in red). The
channels' upper parts are kept sparse so that the crossbar runs in the
engine band.

![Routed checker partition](runs/checker_final.png)

The routed checker partition of run 16 (cell outlines and M7, whose
signal wires cover the engine band). runs/dungloe_final.png shows the
top's L-shaped always-on strips around the partition.

## Status

The RTL, the testbench, the flow from synthesis to GDS and the project's own
checks are in place at full size, and the RTL is frozen (below). The design
is **not signed off**. Run 16 took both levels from a clean build to GDS
and through a whole `signoff run` and the project's own checks on the final
netlists. The checker's detailed route is bounded at three passes and ends
with 25,779 violations; its drc, lvs, routing, slack, clocks, electrical
and ir checks fail, each with its figure in signoff/pending. The top, on
the routed checker's views, passes every check but slack (setup -0.4 ps on
one endpoint, hold -6.0 ps at FF), electrical (one pin at 332.8 ps against
320), drc and lvs (whose markers and shorts lie in or at the partition,
from the checker's route) and levels (the checker's own run does not
pass). Figures below come from run 16 (flow of commits
e948beb and 8f3d193, RTL of 78f2041) unless a row names another run;
`runs/README.rst` names the run behind each, and runs/signoff.csv holds the
figures that `signoff run --record` wrote.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 900 MHz at SS, 5% OCV, 3% setup uncertainty | checker -454.9 ps routed (985 of 24,956 endpoints; -418.2 ps at global route); top -0.4 ps on one endpoint (signoff's slack, on the routed checker's views); flat over both levels -445.0 ps (`make flat-timing`) | run 16 |
| hold | 8 ps at FF (14 ps inside the checker) | checker -80.3 ps at FF routed (3,518 endpoints); top -6.0 ps at FF (2 endpoints in func, 46 in the scan modes); flat -69.7 ps at FF, -31.0 ps into the partition | run 16 |
| clock skew | signoff's clocks check | checker: port registers 82.2 ps from the mean at SS (limit 55.6), clock-pin slew 276.3 ps at TT on 843 pins (limit 60); top passes | run 16 |
| fault latency | at most 9 cycles | 8 (bench_fault_latency_cycles) | bench |
| throughput | at least 995 records per 1,000 cycles per engine | 999 (3,996 for 4 engines) | bench run workload |
| instances | about 50,000 | 68,721 at first synthesis; 75,029 + 6,715 standard cells at final (with 5,158 hold buffers in the checker) | runs 1, 16 |
| utilization | 53% starting, both levels | 53.3% at synthesis (`make check-floorplan`), 61.5% at final (`make check-utilization`, reported only) | runs 11, 16 |
| SLVT share | at most 25% | 0% at both levels (`make check-slvt` on the final databases) | run 16 |
| die | 1.6:1 | 264.384 x 165.24 um | run 2 |
| routing layers | signals on M1 to M7 | M2 to M7, checked by the floorplan script | run 2 |
| global route overflow | none | checker 1,933 (M6 1,018, M4 629, M2 262), 419 in run 15; top 0 | runs 15, 16 |
| detailed route | no violation | checker 25,779 after three passes (bounded); top 0 | run 16 |
| static IR drop | 3% at 1.25x workload power (0.6% checker, 1.8% top in the limits) | checker 1.87% VDD_CHK, 1.72% VSS (signoff's ir); top passes signoff's ir | run 16 |
| unclamped checker outputs | none | 100 outputs, 100 clamps, on the final top (`make check-clamps`) | run 16 |
| scan shift | every chain shifts | chains 0 to 5 of 1,928 to 1,929 flops, 6 of 930 and 7 of 156 pass on the final netlists (`make check-scan`, 12,659 scan flops) | run 16 |
| four-state power cycle | clean on the final netlist | passes on the final netlists (11,177 cycles, a park and a loss of VDD_CHK, 15 faults matched, no unknown at any top output or always-on state element) | run 16 |
| coverage | 90% lines and branches | checker 99.6% / 99.1%, top 96.3% / 95.7% (signoff's coverage check, in CI) | `make ci` |
| mutants | 85% of 30, 70% of 20 control | top 26 of 30 (86.7%, control 85%), checker 27 of 30 (90%, control 90%) | `make ci` |

## RTL freeze

The RTL is frozen as of commit 78f2041, the RTL of every run since run 11.
The die outline that 53% starting utilization gives at 1.6:1, snapped so
that both levels share one row and track grid, is 264.384 x 165.24 um
(43,687 um2), with a core of 260.928 x 163.08 um (42,552 um2) and the
checker at (13.824, 4.32) um, 248.832 x 159.84 um. Utilization over both
levels is 53.3% at synthesis in this outline. A later change to the RTL
needs a reason from a report, a review finding or a failing test.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and design review table (doc/).
- Full-size RTL of both levels with the clamps, synchronizers, clock gates
  and memories behind wrappers, and our own macro models.
- Self-checking testbench with its own reference model: twelve runs pass at
  both levels, with coverage and mutants above their bars.
- Flow stages from synthesis to GDS, run end to end at both levels from a
  clean build in run 16: synthesis with scan flops and clock gates,
  floorplan, placement, clock tree with repair at SS and FF, a hold stage
  that repairs every mode in a session of its own, global route, detailed
  route, an ECO stage on the routed database (repair with the database
  shown as unrouted, then every net routed again), fill, extraction, GDS by
  our own script, the partition's views written one corner a session, and
  the layout pictures of both routed levels (runs/checker_final.png,
  runs/dungloe_final.png).
- A whole `signoff run` at both levels with `--record` (runs/signoff.csv).
  Passing at both levels: lock, design, bench, coverage, mutants, gatesim,
  equiv, rtl, size, placement, grid, macros, crossings, power, parasitics,
  corners, sdc, constrained, exceptions; structure passes at the checker
  once its unread scan_mode port is listed (run alone after run 16).
  Passing at the top only: routing, clocks, ir, goals.
- Own checks on the final netlists, each seen to fail on its case in
  tests/cases: scan shift through all eight chains, clamps, SLVT share
  (0%), four-state reset, four-state power cycle; utilization (61.5%) and
  clock-pin slew (no SDC sets a clock-path slew limit: N/A) are reported.
  `make signoff` runs the flow, the sign-off command at both levels and
  these checks.
- RTL freeze with the die outline.

Open (each in signoff/pending or the runs table):
- The checker's routing: global route leaves 1,933 overflows, 1,309 of
  them at and beside the third queue pair, and the detailed route is
  bounded at three passes (25,779 violations), so the checker's drc, lvs
  and routing checks fail, and 13 short wire stubs of the database are
  missing from its GDS (runs/first-full-pass.rst).
- The checker's timing: setup -454.9 ps at SS and hold -80.3 ps at FF on
  the routed database, with the causes read from the paths
  (runs/checker-global-route-timing.rst); its ECO repair is off, because
  its full reroute takes hours. Clock-port skew 82.2 ps and clock slew
  276.3 ps at TT; 1,276 pins over the 320 ps slew limit; 51 input ports
  with no buffer.
- The checker's static IR drop in signoff: 1.87% on VDD_CHK, 1.72% on VSS
  against 0.6%.
- At the top: setup -0.4 ps on one endpoint, hold -6.0 ps at FF, one pin's
  slew at 332.8 ps against 320 (a second ECO round, tried in a scratch
  folder, met setup and hold in the flow's own report; not yet in the
  flow); drc, lvs and levels wait on the checker.
- Flat timing over both levels fails with the checker's misses, and shows
  hold into the partition at -31.0 ps at FF where the partition's views
  give the top -6.0 ps.
- Records of a task still queued on its old core after a migration are not
  ordered (specification, section Open limitations).
- CI takes 25 to 60 minutes, above its 20-minute aim; the checker's
  placement is most of it.

## Tools

The project needs, as installed on the build machine: OpenROAD and OpenSTA,
Yosys (with read_slang built in), Verilator, Icarus Verilog, KLayout with its
Python module, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
Tcl 8.6 and GNU make, and the sign-off command `signoff`, which is the
project's sign-off: only SIGNOFF PASS from it is signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them (25 to 60 minutes on 15 cores, depending on load) |
| `make signoff` | both levels to GDS, `signoff run` at both levels, then the project's own checks |
| `make gds-checker`, `make gds-dungloe` | a level through detailed route, ECO, fill and GDS |
| `make check-structure`, `make check-power-cycle`, `make flat-timing` | the project's own checks on the final databases |
| `make picture-final` | the layout pictures of both routed levels in runs/ |
| `make place-checker`, `make grt-checker` | the partition through placement or global route |
| `make place-dungloe` | the top on the partition's abstract |
| `make check-floorplan` | the floorplan and scan targets on the placed partition |
| `signoff run signoff/dungloe.toml --only lock,design,bench` | the bench at the top |

`build/` is a link to a folder under /var/cache on the build machine and is
never committed.
