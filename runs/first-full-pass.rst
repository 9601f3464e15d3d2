First full pass (run 16)
========================

Run 16 is the first build of both levels from a clean checker build folder
to GDS with the committed flow, followed by the sign-off command at both
levels and the project's own checks on the final netlists. RTL of commit
78f2041 (the frozen RTL), flow of commits e948beb and 8f3d193. The checker
ran at 10 threads up to global route and at 12 threads in detailed route;
the top at 4 threads. The run is dirty by design: the checker's detailed
route is bounded at three passes so that every check gets a first figure
within one session. The detailed route ran with the three-pass bound
before its comment was corrected in 8f3d193; for that comment-only change
the route stage's stamp was rewritten by hand, so a clean build of these
commits runs the same route.

Checker
-------

Stage times (build/checker/logs/times.txt): floorplan 150 s, placement
1,096 s, clock tree 1,631 s, hold stage 113 + 210 + 188 s (scan_shift,
scan_capture, func), global route 1,352 s, detailed route 4,536 s, ECO
stage 455 s (extraction only: its repair is off for the partition), fill
and netlist 313 s, GDS 20 s, one timing view a corner 120 to 140 s each.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold (FF)
     - notes
   * - placement
     - met (worst path +11.2 ps after repair with 50 ps margin)
     - -13.7 ps (placement estimate, no tree)
     - 60% design utilization in placement's own count
   * - clock tree
     - met (worst path +4.0 ps)
     - -165.8 ps on 6,895 endpoints before repair, -65.3 ps after 3,924 hold buffers (RSZ-0066: not all repaired)
     - report_clock_skew 350.3 ps setup skew
   * - hold stage
     - -7.6 ps (TNS -9.7 ps) after the func pass
     - +1.0 ps in every mode
     - scan_shift 126 buffers (99 endpoints), scan_capture 1,106 (709 endpoints), func 2; 75,021 cells
   * - global route
     - -418.2 ps, 660 endpoints, TNS -46.0 ns
     - -61.4 ps
     - overflow 1,933 (M6 1,018, M4 629, M2 262, M3 13, M5 7, M7 4)
   * - detailed route, extracted
     - -454.9 ps, 1,055 endpoints, TNS -104.8 ns
     - -80.3 ps
     - 25,779 violations after three passes

The worst paths after routing run from intake 0's gather register to
engine 0's first-match and match registers (22 levels), and from the
intakes and the task-state array to the engines' hot_cmp registers, as in
runs 11 and 15 (runs/checker-global-route-timing.rst).

Hold: the 709 endpoints that the scan_capture pass repaired are the
context store's write inputs (worst -65.4 ps at
u_engines.u_context.u_ram/wd_in[37]). A read-only session on the tree
stage's database gives the same path -65.5 ps in func too: it is the
macro's 50 ps hold time, which the tree stage's repair left (RSZ-0066), not
a path special to capture. The hold stage repairs the test modes first, so
they took the buffers.

Global route: 1,309 of the 1,933 overflows lie in x 140 to 180 um, y 0 to
40 um of the partition, at and beside the third queue pair; run 11's
detailed-route hotspot was just above it (x 150 to 170, y 40 to 60). Against
run 15 (419 overflows, the same flow settings except the band's final
coordinates and the separate hold stage), run 16 has 968 more cells after
the tree (73,789 against 72,821), 1,232 more in the hold stage, and 4.4%
more routing demand.

Detailed route, passes at 12 threads:

====== ============ ============
pass   minutes      violations
====== ============ ============
0      23.0         70,662
1      25.0         28,428
2      19.7         25,779
====== ============ ============

The final report's 23,863 markers are end-of-line keep-out (10,000),
metal spacing (4,548), shorts (4,267), end-of-line spacing (2,768), cut
spacing (1,481), recheck (680) and cut shorts (118), on M2 (8,149), M3
(6,703) and M4 (6,113) above all. They spread over the whole engine band
(y 0 to 80 um), most in x 120 to 200 um, not in one window as in run 11.

Area after fill and repair: 25,214 um2 of cells (64% in the placer's
count), 93,163 filler cells.

The layout picture of the routed partition is runs/checker_final.png
(M7 in red).

Top
---

Built on the routed partition's views (abstract and one timing view a
corner, from 6_final). Stage times: floorplan 37 s, placement 62 s, clock
tree 173 s, hold stage 30 + 24 + 28 + 28 s (func_chk_off, scan_shift,
scan_capture, func), global route 48 s, detailed route 511 s, ECO stage
581 s, fill 33 s, GDS 37 s.

- Clock tree: the partition's pin at 164.3 ps and its own insertion delay
  545.9 ps at SS; leaf balance in four passes (45 buffers), then offset
  chains of 16 BUFx4 (clk_core, flops at 722.5 ps) and 20 (clk_cfg, flops
  at 732.3 ps). Hold buffers: 383 at the tree stage, then 7, 19, 59 and 7
  in the hold stage's modes.
- Detailed route: 2 violations after the last pass reported, 0 at the end;
  the ECO stage's route 0.
- ECO stage: hold -7.7 ps before it (setup met); it added 16 buffers for
  slew and 684 hold buffers (703 instances new or changed), and every net
  was routed again. After it the flow's own report reads setup -0.4 ps (1
  endpoint) and hold -6.5 ps at FF: routing every net again moves hold by
  several picoseconds after a repair with 10 ps of margin.

A trial earlier in the run, on views of the partition's hold stage
(VIEW_SOURCE=4_hold, before the partition was routed), ran signoff's
equiv, crossings, structure and timing groups on the top: equiv passed
after the scan stage's fix of f1cfadc (7 of 7), crossings passed with the
asynchronous inputs and resets listed (11 of 11), slack failed (setup -54.6
ps at the partition's scan_in pins, hold -16.5 ps at FF from the
partition's credit outputs). A margin of 30 ps in the ECO stage's hold
repair was tried on that trial's routed top in a scratch folder and
stopped with RSZ-0060 (maximum buffer count, 1,719 hold buffers); keeping
the clock nets' wires through the ECO stage's route stopped with DRT-0206
(connectivity broken on clock nets). Neither is in the flow.

Sign-off command
----------------

`signoff run signoff/checker.toml -j 8 --record` and
`signoff run signoff/dungloe.toml -j 6 --record` on run 16's results (the
figures they wrote are in runs/signoff.csv). Verdicts: checker SIGNOFF FAIL
(19 passed; failed: structure, routing, ir, drc, lvs, slack, clocks,
electrical), top SIGNOFF FAIL (24 passed; failed: drc, lvs, slack,
electrical, levels). Not applicable at both: frozen, antenna (the kit has
no antenna rules), rebuilt, faults, record (figures written, not compared);
at the checker also levels and goals.

.. list-table::
   :header-rows: 1

   * - check
     - checker
     - top
   * - lock, design, bench, coverage, mutants, gatesim, equiv, rtl
     - pass
     - pass
   * - size, placement, grid, macros, crossings, power, parasitics, corners, sdc, constrained, exceptions
     - pass
     - pass
   * - structure
     - fail: scan_mode an unread input; passes with it listed (run alone afterwards)
     - pass
   * - routing
     - fail: 46 of 49 rule items (corner spacing M1 to M7, cut shorts and more)
     - pass
   * - clocks
     - fail: port skew 82.2 ps at SS (limit 55.6), clock-pin slew 276.3 ps at TT on 843 of 11,573 pins (limit 60)
     - pass
   * - ir
     - fail: 1.87% VDD_CHK, 1.72% VSS (limit 0.6%), worst at the third and fifth queues
     - pass
   * - slack
     - fail: setup -454.9 ps (985 of 24,956 endpoints), hold -80.3 ps at FF (3,518)
     - fail: setup -0.4 ps (1 of 2,785), hold -6.0 ps at FF (2 in func, 46 in the scan modes)
   * - electrical
     - fail: 1,276 pins over 320 ps at SS (worst 1.176 ns); 51 ports with no buffer
     - fail: one pin at 332.8 ps
   * - drc
     - fail: 21 of 23 items; 13 wire stubs missing from the GDS, spacing rules on M2 to M6 (on 89 of 442 windows)
     - fail: 18 of 21 items; all 16,416 markers of the failing rules inside the partition's outline
   * - lvs
     - fail: 1,179 shorts and the 13 missing stubs
     - fail: 3 shorts on nets that meet at the partition
   * - levels
     - not applicable
     - fail: the checker's own run does not pass

The 13 missing stubs: the DEF holds end segments of 3 nm or so with no
extension (for example M2 from x 180.549 to 180.690 and on to 180.693 um at
y 1.665 um), which KLayout's DEF reader joins ("Joining path ... because of
short-edged begin or end segments"), so the GDS lacks the database's
end-of-wire extension there. Streaming the wires from the database
instead of the DEF would avoid it; not tried.

Own checks on the final netlists
--------------------------------

- `make check-scan`: 8 chains, 12,659 scan flops, all shift (checker alone:
  6 chains, 11,573 flops).
- `make check-clamps`: 100 checker outputs, 100 clamps on iso_n.
- `make check-slvt`: 0 of 75,029 (checker) and 0 of 6,715 (top) standard
  cells are SLVT.
- `make check-utilization`: 61.51% at final (cells 11,398 um2, taps 174,
  13 macros 14,601, core 42,552 um2), reported only.
- `make check-xreset` (RTL): pass.
- `make check-power-cycle`: pass, 11,177 cycles (VDD_CHK off at cycle 7,163,
  on at 7,263, program and contexts reloaded in 2,684 cycles; 3,063 records
  passed, 15 faulted and matched in the fault log; no unknown at a top
  output or always-on state element), 764 s of simulation.
- `make flat-timing`: fail. func SS setup -445.0 ps (the checker's own
  paths), into the partition -7.4 ps; hold -66.4 ps at SS and -69.7 ps at
  FF, into the partition -31.0 ps and out of it -25.1 ps at FF;
  func_chk_off SS setup -0.4 ps, FF hold +1.1 ps; scan_shift and
  scan_capture hold -90.5 ps at SS from axi_awaddr[1] (the SDC's own input
  delays, where signoff applies its port budgets).
- `make clock-slew`: N/A (no SDC sets a clock-path slew limit); worst
  clock-pin slew 313.8 ps at SS over 19,160 pins.

A second ECO round on the top
-----------------------------

In a scratch folder, the ECO stage's script ran once more on run 16's top
(its 6_eco.odb taken as the routed input), and the fill script after it:
2 setup endpoints and 113 hold endpoints before the round, 78 hold buffers
(112 instances new or changed), every net routed again, and then the flow's
own report reads setup met and hold +3.3 ps at FF. Neither the round nor
signoff on its result is in the flow or in the figures above; a second
round for the top is the next step for its last misses.
