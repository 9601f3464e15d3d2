Runs
====

One row per run that decided something. Timing is setup at SS (0.63 V,
100 C) on clk_core with 5% OCV, 33.3 ps uncertainty and the macros' typical
views derated by 10%, from placement parasitics unless the stage says
otherwise. Hold is at FF. Run 16 is the first with a routed checker.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - 1 first synthesis
     - commit 868d9f1
     - synthesis, both levels
     -
     -
     -
     -
     -
     - 63,671 + 5,050 instances
   * - 2 first flow (`checker-first-placement.rst`)
     - RTL between 868d9f1 and ffc3b48
     - checker global route, top placement
     - -287.7 placed, -356 clock tree, -452 global route; top -41.0
     - -64.5 placed
     - not run
     - 4,899
     - not run
     - 48,119 + 5,050 instances, 56.6% utilization
   * - 3 compare-cycle restructure (`checker-timing-restructure.rst`)
     - RTL of commit ffc3b48, placement without setup repair
     - checker placement
     - -248 reg-to-reg
     - -28
     - not run
     -
     - not run
     -
   * - 4 setup repair at placement
     - commit ffc3b48
     - checker placement
     - -2.9
     - -0.004 (3 endpoints)
     - not run
     -
     - not run
     - 23,531 um2 of cells, 60% of the partition's core

   * - 5 clock tree and global route of run 4
     - commit ffc3b48
     - checker global route
     - -181.3 clock tree, -325.8 global route
     - -11.8 clock tree, -95.2 global route
     - not run
     - 5,307 (M4 2,348, M6 2,352)
     - not run
     - clock skew about 260 ps, no repair after the tree
   * - 6 top placement
     - commit 70327ee
     - top placement on the partition's abstract
     - 0.0 (no failing endpoint, clk_core and clk_cfg)
     - 0.0
     - not run
     -
     - not run
     -
   * - 7 static IR drop (`ir-floorplan-grid.rst`)
     - placed databases of runs 4 and 6
     - drop on the floorplan grids
     -
     -
     -
     -
     -
     - checker 23.3% worst, top 1.39% worst

   * - 8 grid over the bank row (`checker-bank-row.rst`)
     - RTL after commit 5119894, banks rearranged
     - checker placement, static drop
     - -5.4 placed
     - -0.017
     - not run
     -
     - not run
     - VDD_CHK 1.33%, VSS 1.05% (M5 5.4 um, M6 10.8 um); 0.69% VDD_CHK with M5 at 2.7 um
   * - 9 clock tree with the macros on the register tree (`checker-bank-row.rst`)
     - placement of run 8
     - checker clock tree and repair
     - -113.1 after the tree, -0.1 after repair
     - -5.87 after the tree
     - -29.4 ps, TNS -4.96 ns (FF), 768 hold buffers
     -
     - not run
     - flop clock arrivals 416 to 548 ps at SS
   * - 10 global route of run 9 (`checker-bank-row.rst`)
     - database of run 9
     - checker global route, three congestion iterations, no repair
     -
     -
     -
     - 12,895 (M4 7,299, M6 4,351, M2 1,232), over bank 1
     - not run
     - with M6 blocked over the banks' upper two thirds: M4 43,826
   * - 11 channel blockage (`checker-bank-row.rst`)
     - commits 78f2041 to a317169 (RTL of 78f2041)
     - checker global route; detailed route started
     - -8.2 placed, -3.9 after the tree and repair, -231.0 global route
     - -0.012 placed, -38.5 global route
     - -66.6 ps after the tree (294 buffers), -177.5 ps global route
     - 1,421 (M6 705, M4 483, M2 183)
     - detailed route stopped in its sixteenth pass at 232 violations, nearly all in one window above the third queue pair (`checker-detailed-route.rst`)
     - 53.3% at synthesis, 57.2% placed (both levels); skew 245 ps; static drop VDD_CHK 0.67%, VSS 0.62%
   * - 12 no synthesis clock gates (`checker-bank-row.rst`)
     - scratch copy of 78f2041 without clockgate
     - checker clock tree
     -
     -
     -
     -
     - not run
     - 61,386 cells at synthesis (+24%), skew 114 ps
   * - 13 top clock offset (`top-clock-offset.rst`)
     - d22206b, scratch build on the views of run 11's tree stage
     - top clock tree
     - -375.6 before repair (571 endpoints), repair stopped
     -
     - not run
     -
     - not run
     - offset chains of 17 (clk_core) and 26 (clk_cfg) BUFx4
   * - 14 top on the partition's tree-stage views (`top-clock-offset.rst`, `eco-stage.rst`, `top-test-mode-hold.rst`)
     - commits cf646a4 to 75fb72f, views of run 11's tree stage; four trials
     - top through fill, extraction and netlist (no GDS: the partition has none)
     - third trial: -16.4 before the ECO stage, met after it; first: -26.1 before, -1.8 after; second: -11.6 before, -36.0 after (no margins)
     - 0 (third trial)
     - fourth trial +1.5 ps after the ECO stage (686 hold buffers there), every test mode repaired in the hold stage
     - 0
     - detailed route and the ECO stage's route: 0 violations
     - signoff's timing groups: all eight pass on the fourth trial (the third failed one pin's slew); partition pin at 147.6 ps, chains of 11 and 15
   * - 15 global-route fixes (`checker-global-route-timing.rst`, `checker-detailed-route.rst`)
     - scratch copy of b8859f2 with the changes of fce255d, from run 11's synthesis
     - checker global route; detailed route started
     - -14.1 after the tree and repair, -179.5 global route (506 endpoints)
     - -0.025 after the tree, -22.8 global route
     - -38.3 ps after the tree (2,360 hold buffers), -55.5 ps global route
     - 419 (M6 204, M4 135, M2 68)
     - see `checker-detailed-route.rst`
     - setup margin 50 ps in placement and tree repair, clock gates clustered within 30 um on the tree, -critical_nets_percentage 10 -resistance_aware, half density above the third queue pair
   * - 16 first full pass (`first-full-pass.rst`)
     - RTL of 78f2041, flow of e948beb and 8f3d193, clean checker build
     - both levels to GDS; `signoff run` at both levels; own checks on the final netlists
     - checker: +4.0 after the tree, -418.2 global route (660 endpoints), -454.9 routed (985); top -0.4 (1 endpoint)
     - checker -46.0 global route, -104.8 routed
     - checker: -65.3 ps after the tree (3,924 buffers), +1.0 after the hold stage (1,234 more), -61.4 global route, -80.3 routed; top -6.0 ps at FF
     - checker 1,933 (M6 1,018, M4 629, M2 262); top 0
     - checker 25,779 after three passes (bounded); top 0
     - checker 75,029 standard cells, 25,214 um2 with repair; utilization over both levels 61.5% at final
   * - 17 checker closure, first step (`checker-closure.rst`)
     - RTL of 81062a1, flow of 1f24f86 with the clock script and SDCs of 2552ae9
     - checker global route
     - +49.8 after the tree, -182.9 global route before its repair, -154.6 after (580 endpoints)
     - -34.2 global route
     - 4,302 buffers at the tree, 228 in the hold stage, 2,084 at global route
     - 1,486 (M6 734, M4 554, M2 161)
     -
     - 64,782 standard cells at global route, SLVT 2.37%
   * - 18 queues higher, clock gates copied (`checker-closure.rst`)
     - RTL of 81062a1, flow of 619e77a
     - checker global route
     - -180.1 global route before its repair, -262.3 after (574 endpoints)
     - -38.7 global route
     - 4,089 buffers at the tree, 150 in the hold stage, 769 at global route
     - 3,638 (M4 1,572, M6 1,366, M2 651)
     -
     - 63,642 standard cells at global route, SLVT 5.07%
   * - 19a queues back, input-register gates moved up (`checker-closure.rst`)
     - RTL of 81062a1, flow of 619e77a with the queues at 8 um and the clock step of 7769227
     - checker global route
     - -236.6 global route before its repair, -231.4 after (424 endpoints)
     - -18.6 global route
     - 2,694 buffers at the tree, 175 in the hold stage, 541 at global route
     - 1,063 (M6 557, M4 305, M2 178)
     -
     - 61,974 standard cells at global route, SLVT 2.08%
   * - 19b as 19a, queue band held to 40% from x 105 to 205 um (`checker-closure.rst`)
     - as 19a, with the density limit of 5095984
     - checker global route
     - -180.0 global route before its repair, -144.6 after (286 endpoints)
     - -14.4 global route
     - 3,239 buffers at the tree, 156 in the hold stage, 1,271 at global route
     - 1,225 (M6 541, M4 460, M2 160)
     -
     -
   * - 20 top on run 16's checker (`top-run-20.rst`)
     - flow of 1061df9 and 7769227, run 16's routed checker with views written again
     - top to GDS; signoff's slack, electrical, clocks and sdc
     - +17.1 (signoff)
     - 0
     - +4.7 ps at FF (signoff), after two ECO rounds
     - 0
     - 0 after detailed route
     -
   * - 21a router reserve split, budgets, input registers 20 ps ahead (`checker-run-21.rst`)
     - RTL of 81062a1, flow of 94bcd5d with the run's changes
     - checker global route
     - -197.5 global route before its repair, -158.2 after (243 endpoints)
     - -10.4 global route
     - 3,677 buffers at the tree, 147 in the hold stage, 844 at global route
     - 69 (M4 30, M6 21, M2 17)
     -
     - 63,204 standard cells at global route
   * - 21b as 21a, queue band limit from x 60 um (`checker-run-21.rst`)
     - as 21a
     - checker global route, detailed route
     - -128.7 global route before its repair, -74.8 after (85 endpoints)
     - -2.1 global route
     - 4,709 buffers at the tree, 183 in the hold stage, 2,559 at global route
     - 17 (M5 16, M6 1)
     - see `checker-run-21.rst`
     - 66,295 standard cells at global route
   * - 21d as 21b, input registers at the mean (`checker-run-21.rst`)
     - the flow committed with the record, from 21b's placement
     - checker global route, detailed route
     - -10.4 global route before its repair, -89.2 after (108 endpoints)
     - -3.4 global route
     - 3,249 buffers at the tree, 184 in the hold stage, 77 at global route
     - 0
     - see `checker-run-21.rst`
     - 62,318 standard cells at global route
   * - 22 as 21d, channel limit 40%, queue band limit 50% (`checker-run-21.rst`)
     - flow of 0a2b76c with the two limits changed
     - checker global route
     - -196.3 global route before its repair, -98.9 after
     - -4.7 global route
     - 4,762 buffers at the tree, 164 in the hold stage, 536 at global route
     - 19 (M4 9, M5 6)
     -
     -
   * - 23 engine band held to 50% (`checker-run-24.rst`)
     - flow of dcd9884 with the changes of run 24 and a 50% engine-band limit
     - checker global placement, stopped
     -
     -
     -
     -
     -
     - global placement raised its target to 0.99 (GPL-0302), utilization of the free area 98.3%
   * - 24a limits within the target, padding, two repair rounds (`checker-run-24.rst`)
     - as 23 without the engine-band limit: channels 60%, queue band 80%
     - checker global route, two detailed-route passes
     - -259.1 global route before its repair, -113.6 after the first round, -94.3 after the second (61 endpoints)
     - -2.3 global route
     - 3,053 buffers at the tree, 272 and 26 at global route
     - 65 (M6 26, M4 17, M2 16)
     - 66,544 and 32,912 after passes 0 and 1
     - densest placed bin 63%
   * - 24b as 24a, core M5 straps every 5.4 um (`checker-run-24.rst`)
     - as 24a
     - checker global route, eleven detailed-route passes
     - -190.8 global route before its repair, -134.8 after the first round, -87.0 after the second (81 endpoints)
     - -3.5 global route
     - 3,078 buffers at the tree, 756 and 68 at global route
     - 73 (M6 35, M5 22, M4 10)
     - 57,264 after pass 0, 28,092, 28,108, 11,269, 7,907, 6,366, 5,472, 4,849, 4,455, 3,984, 3,227 after pass 10, all but 42 above queue pairs
     - densest placed bin 59%; drop estimate 0.44% / 0.45%
   * - 24c as 24b, channels 45%, queue band 60% (`checker-run-24.rst`)
     - as 24a
     - checker global route
     - -211.2 global route before its repair, -113.7 after the second round (172 endpoints)
     - -6.4 global route
     - 3,109 buffers at the tree
     - 36
     -
     - target raised to 0.65 (GPL-0302)
   * - 25 the committed flow (`checker-run-24.rst`, `checker-run-26.rst`)
     - flow of 5bf43ec; repair stage of run 26 on its global-route database
     - checker global route (1,216 s), repair stage
     - -201.1 global route before its repair, -153.3 after the first round, -68.0 after the second (92 endpoints); -17.1 after the repair stage (1 endpoint)
     - -2.3 global route; -0.02 after the repair stage
     - 2,709 buffers at the tree, 269 in the hold stage, 507 and 124 at global route; -4.3 ps after the repair stage
     - 60 (M6 22, M5 20, M4 12, M2 6)
     - not run
     - densest placed bin 57%, 83% at the tree stage
   * - 26 gated subtrees sized (`checker-run-26.rst`)
     - run 25's placement, tree stage with subtree sizing
     - checker repair stage
     - -163.3 global route before its repair, -73.5 after the second round (57 endpoints); 0.0 after the repair stage
     - 0.0 after the repair stage
     - 2,523 buffers at the tree, 434 in the hold stage, 193 and 253 at global route; +1.1 ps after the repair stage
     - 55
     - not run
     - subtree buffers 137.2 um2 (399.6 in run 25); fullest bin 73% at the tree stage
   * - 27 gated subtrees spread and sized (`checker-run-26.rst`)
     - run 25's placement, tree stage with the spread and the sizing
     - checker detailed route, thirteen passes (going on)
     - -233.9 global route before its repair, -126.5 after the second round (70 endpoints); -30.1 after the repair stage (1 endpoint)
     - -0.03 after the repair stage
     - 2,807 buffers at the tree, 144 in the hold stage, 1,011 and 56 at global route; -0.6 ps after the repair stage
     - 49
     - 56,481 after pass 0, 24,352, 24,610, 7,554, 4,811, 3,905, 3,382, 2,993, 2,675, 2,398, 2,153 after pass 10, 2,056 of them in x 150-170, y 40-60 um; 2,021 and 1,790 after passes 11 and 12
     - clock cells in the fullest bin 10 um2 (45 in run 25); fullest bin 65% at the tree stage
   * - 28 trace-input gates fed by their own buffer, the flow of 00aae38 (`checker-run-26.rst`)
     - as 27, with a BUFx12 for each gate moved up more than 20 um from its driver
     - checker detailed route, stopped in pass 8
     - -190.6 global route before its repair, -90.7 after the second round (60 endpoints); 0.0 after the repair stage
     - 0.0 after the repair stage
     - 2,612 buffers at the tree, 309 and 22 at global route; -0.1 ps after the repair stage
     - 49
     - 57,735 after pass 0, 25,282, 25,765, 8,273, 5,895, 5,030, 4,426, 3,759 after pass 7
     - clock pins over 65 ps at SS on placement estimates: 5 (9 in run 27)
   * - 29 the third pair's window held to 70% (`checker-run-26.rst`, `checker-run-29.rst`)
     - flow of 23ab44c (as 28, rows of x 145-175, y 38-65 um at 70%)
     - checker detailed route, 6,286 s at eight threads
     - -245.5 global route before its repair, -128.8 after the second round (65 endpoints); 0.0 after the repair stage; -69.6 extracted from the route (341 endpoints)
     - 0.0 after the repair stage; -3.59 extracted from the route
     - 3,940 buffers at the tree, 212 in the hold stage, 411 and 30 at global route; -3.4 ps after the repair stage, -22.0 ps extracted from the route
     - 36
     - 0 after pass 12 (50,307 after pass 0, 86 after pass 7)
     - window's bins 31-36% at placement (46-56% in run 27)
   * - 30 a global-route reserve over the window (`checker-run-29.rst`)
     - run 29's hold-stage database, 15% more of M2, M4 and M6 kept free in x 145-175, y 38-65 um (not committed)
     - checker repair stage
     - -88.9 before the repair stage, -16.3 after it
     - -0.11 after the repair stage
     - +1.0 ps after the repair stage
     - 481 (M6 234, M4 146, M2 97), nearly all in and under the window
     - not run
     - dropped: the window's demand is its own pins'
   * - 31 the window at 55% over x 140-180, y 38-70 um
     - as 29 with the wider limit (not committed)
     - stopped in the clock-tree stage once run 29's route had cleared the window
     -
     -
     -
     -
     -
     -
   * - 33 the checker's ECO stage of 28324fd on run 29's route (`checker-run-29.rst`)
     - flow of 28324fd: repair on the route's extraction, then every net routed again
     - checker ECO round routed (database not written: the script was edited while it ran)
     - +25.1 on the repair's estimates; -154.3 extracted from the new route (261 endpoints)
     - -7.06 extracted from the new route
     - 5,366 hold buffers (+12.0 ps on estimates); -51.0 ps extracted from the new route
     -
     - 0 after pass 9 (47,743 after pass 0)
     - 270 pins over the slew and capacitance limits after the new route
   * - 32 the steps of `make signoff` on run 29's route (`checker-run-29.rst`)
     - flow of 28324fd with the checker's ECO repair off (not committed), run 29's routed checker; the top's flow as committed
     - both levels to GDS, hand-off views, `signoff run` at both levels, the project's checks
     - checker -69.6 at final (no ECO repair); top: 0.0 in the flow, signoff's slack passes
     - checker -3.59
     - checker -22.0 ps at final; top +10.6 ps in the flow
     - top 0
     - checker 0, top 0 (detailed route); signoff's routing check at the top: 5,750 minimum-area markers on M2 and 1,463 more, from the ECO session's extraction
     - utilization 59.12% at final; SLVT 4.15% (checker), 0% (top)
   * - 32u run 29's checker with the ECO sessions of 7628e3f
     - run 29's route through the ECO session (repair off) and final again
     - checker final
     - -69.6
     - -3.59
     - -22.0 ps
     - 36
     - signoff's routing check passes every rule item (5 of 6 items; the sixth is the pending row's, with nothing left under it); signoff's drc passes likewise (3 of 4 items, 89 of 442 windows)
     -
   * - 32t run 32's top with the ECO sessions of 7628e3f
     - the top's last ECO round and final again on run 32's databases
     - top final
     - 0.0
     - 0.0
     - +10.6 ps
     - 0
     - signoff's routing check passes at the top (5 of 5 items)
     -
   * - 34 repair-stage margins alone (`checker-run-34.rst`)
     - run 29's global route; repair margins setup 70 ps, hold 20 ps, slew 30% (flow of 4214676 otherwise)
     - checker repair stage, stopped by RSZ-0060
     - +70.0 on the estimate
     - 0.0
     - +7.8 ps of the 20 ps margin with 6,831 hold buffers, then the buffer limit
     - 36 (run 29)
     - not run
     -
   * - 35 repair stage on a scaled estimate (`checker-run-34.rst`)
     - run 29's global route; capacitance x1.2, clock-driver sizing, margins 30 ps / 8 ps / 30% (2092cc6 without its second setup pass)
     - every step of make signoff (`checker-run-37.rst`); checker zero violations after pass 27 (17,109 s at six threads)
     - +30.3 after setup repair, -12.6 at the stage's end (scaled estimate); -9.9 at SS in signoff's slack (7 endpoints); top +24.9
     - -0.09
     - +8.0 ps after 1,371 hold buffers; -10.4 ps at FF in signoff's slack (39 endpoints); top +8.4 ps
     - 36 (run 29)
     - 0 (pass 27); checker drc, lvs and routing pass; top drc 459 M4.W.3 markers
     - 1,420 slew buffers
   * - 36 the flow with two-cut queue vias and the scaled repair stage (`checker-run-34.rst`)
     - flow of 8b77d32 with the repair stage of run 35, from synthesis
     - checker detailed route, 1 violation from pass 16 to pass 50, stopped
     - +30.0 after setup repair, -36.9 at the stage's end (one endpoint); +30.0 with the second setup pass of 2092cc6 (scratch)
     - -0.04
     - +8.0 ps after 1,250 hold buffers; -1.7 ps at the end of the scratch stage
     - 23
     - 1 (pass 50)
     - 1,309 slew buffers
   * - 37 the committed flow from a clean checkout (`checker-run-37.rst`)
     - `make signoff THREADS=8 RECORD=1`, clean clone of 03921f9, empty build folder
     - checker final, top under way
     - -16.4 at SS on the flow's extraction (5 endpoints)
     - -0.02
     - -14.7 ps at FF on the flow's extraction
     - 23 (as run 36)
     - 0 after pass 32 (10,387 s at eight threads)
     - 1,309 slew, 1,250 hold buffers, 170 cells resized in the second setup pass
   * - 38 ECO round routing only its changes (`checker-run-37.rst`)
     - copy of run 35's route, scratch round at four threads
     - three route forms stopped by DRT-1231 on one untouched register pin; the fourth (its nets cleared too) routed to zero after pass 8, 5,099 s at four threads; -3.6 setup and +5.7 hold extracted (scratch timing)
     - -9.9 before, +10.4 on the repair's estimate
     - -
     - -10.4 before, +6.0 on the repair's estimate (298 hold buffers)
     - -
     - 2,727 at 80% of pass 0 (25,071 with 2,991 more nets cleared)
     - 318 instances new or changed
   * - 39 ECO round as a flow stage, only its changes routed (`checker-run-39.rst`)
     - `make eco-checker THREADS=8`, copy of run 37's build folder, ECO stage of c4143a5 (hold margin then 10 ps)
     - stopped in the sixth try of its detailed route: five tries each stopped by DRT-1231 on a changed register data pin, 24 to 26 minutes each
     - -16.4 before, +20.3 on the repair's estimate
     - -
     - +10.0 on the repair's estimate (2,641 hold buffers)
     - -
     - -
     - 2,699 instances new or changed, 5,381 nets to route
   * - 40 tree stage with the port-register step, repair stage of 0c83fdb (`checker-run-39.rst`)
     - `make repair-checker THREADS=4`, copy of run 37's build folder (placement of run 37)
     - repair stage; that route lost, routed again as run 43
     - -61.6 at global route (run 37: -156.9), +30.0 after the repair stage
     - -3.52 at global route
     - 3,647 tree-stage hold buffers; 6,295 at the repair stage, +8.0 on its estimate
     - 33
     - -
     - port registers -56.6 to +43.5 ps from their mean at SS on the tree stage's estimate (from -59.4 / +58.6)
   * - 41 repair stage with split clock nets and hold margin below the gates (`checker-run-39.rst`)
     - `make repair-checker THREADS=4`, copy of run 37's build folder (tree and global route of run 37)
     - repair stage; that route lost (it held 1 violation from pass 20 to 42), routed again with the grid rebuilt as run 42
     - +29.8 on the router's estimate
     - 0
     - +8.0 on the estimate, 4,641 hold buffers (run 37: 1,250)
     - -
     - -
     - 5 clock nets over 50 ps after sizing (run 37: 27), 26 split
   * - 42 run 41 with the grid's M3 pads on M3 tracks (`checker-run-42.rst`)
     - run 41's repair database, grid rebuilt by 39e788f's commands (scratch), route stage's commands at seven threads, bound 34 passes
     - detailed route (bound 34 passes), ECO round, final; sign-off's timing groups
     - -26.1 extracted before the round, +18.7 after 88 swaps (signoff's slack)
     - 0 after the round
     - -8.3 at FF, 38 endpoints (signoff's slack)
     - -
     - 400 after pass 10 (14 with a supply net; run 41: 276 and 44); 2 from pass 27 to pass 34 (a wire end under a VSS pad, an M2 short), 17,833 s
     - port skew 72.7 ps at SS, 32 of 1,028 over; clock-pin slew 63.9 ps at TT on 17 pins; 17 slew pins over 320 ps at SS
   * - 43 run 40's repair database routed again (`checker-run-42.rst`)
     - `make route-checker THREADS=7` (bound 21 passes), `make final-checker THREADS=7` with c06e10d's ECO round, `signoff run --only slack,clocks,electrical`
     - route, ECO round, final; sign-off's timing groups
     - -8.3 extracted before the round, +20.3 after 46 swaps (signoff's slack)
     - 0 after the round
     - -9.6 at FF, 27 endpoints (signoff's slack; run 37: -14.7, 264)
     - -
     - 1 left after pass 21 (a VSS pad of the old grid), 13,861 s
     - port skew 82.9 ps at SS, 212 of 1,028 over (run 37: 73.9, 12); clock-pin slew 62.6 ps at TT on 17 pins (run 37: 75.7, 19)
   * - 44 ECO round that keeps the route, on run 37's route (`checker-run-42.rst`)
     - c06e10d's ECO session by hand, one thread, copy of run 37's routed database
     - ECO round
     - -16.4 before, +1.0 after round 1, +20.1 after round 2 (extracted)
     - 0
     - -14.7 unchanged
     - -
     - every wire kept (50 swaps)
     - -
   * - 45 floorplan and placement from synthesis (`checker-run-42.rst`)
     - `make place-checker THREADS=1`, floorplan of 39e788f, placement of 86e1b15
     - placement
     - 0 failing at placement
     - 0
     - -
     - -
     - -
     - 15,270 M3 pads on tracks; 668 port buffers (2 added, 5 put back)
   * - 46 the committed flow of bba171d from synthesis, with the route's clean-up rounds and 20 ps more hold margin below the clock gates (91485cb)
     - `make route-checker THREADS=7` in a clean build folder
     - repair stage, stopped by RSZ-0060 (max buffer count) after 6,891 hold buffers
     - 0 failing after the tree; -87.5 at global route, -197.4 before the repair stage's setup pass (router's estimate)
     - -1.01 at global route
     - 8,050 endpoints under the margin, worst -75.1, at the start of the hold repair (6,030 gated clock pins at 20 ps more)
     - 12 after global route (8 on M6)
     - -
     - 15,270 M3 pads on tracks; 668 port buffers (2 added, 5 put back); place 800 s, tree 899 s, global route 1,354 s
   * - 47 the RTL of 065b10c and b025632 with the flow of 97b26ae (10 ps below the gates again)
     - `make route-checker THREADS=7` on a clone of 97b26ae, clean build folder
     - repair stage, still running when recorded
     - 0 failing after placement, -3.1 after the tree, -63.3 at global route (router's estimate)
     - -1.19 at global route
     - -
     - 17 after global route
     - -
     - 48,714 cells at synthesis; 15,270 M3 pads on tracks; 668 port buffers (2 added, 8 put back); place 1,137 s, tree 1,674 s, global route 1,862 s, beside CI and bench runs
   * - 48 run 47's repair database, routed, with the flow of cfa3b6d (`checker-run-48.rst`)
     - `make signoff THREADS=14 RECORD=1` on a copy of run 47's build folder (synthesis again gave the same netlist)
     - both levels to GDS; sign-off at both levels; the project's scripts not run
     - checker +20.6 in signoff's slack after 10 swaps; top +33.4
     - -
     - checker -3.8 ps at FF on 10 endpoints; top +7.1
     - 17 after global route
     - checker 0 after pass 27 (16,038 s at fourteen threads; 365 of 406 after pass 10 above the fourth queue pair); drc and routing pass at both levels
     - checker SIGNOFF OPEN (ir, slack, clocks, electrical), top SIGNOFF OPEN (levels)
   * - 49 the top on run 48's repair-stage views (`checker-run-48.rst`)
     - `make final-dungloe VIEW_SOURCE=5_grt THREADS=12` in a scratch build folder
     - top final database
     - +35.2 in signoff's slack
     - -
     - +10.8
     - -
     - 0
     - ten sign-off checks pass, crossings among them
   * - 50 rows above the fourth queue pair held to 70% (d9ea705, reverted in 004f643)
     - `make repair-checker THREADS=12` on a clone of d9ea705, clean build folder
     - repair stage
     - -212.1 at global route, 0 failing after repair (router's estimate)
     - -9.38 at global route
     - -1.4 after repair (estimate)
     - 53 after global route
     - -
     - route not run
   * - 51 run 47 repeated (`checker-run-51.rst`)
     - `make repair-checker THREADS=7` on a clone of 37e84b0, empty build folder
     - global route (repair stage stopped)
     - -63.3 at global route (router's estimate), as run 47
     - -1.19
     - -
     - 17 after global route, as run 47
     - -
     - 253 gate copies; port registers -55.2..+86.1 ps from their mean at SS at the tree; drop estimate 4.18 mV at a row-end clock buffer
   * - 52 gate copies split at gaps (`checker-run-51.rst`)
     - flow/lib/cts.tcl alone on run 51's placement, scratch folder, 4 threads
     - tree stage
     - -
     - -
     - -
     - -
     - -
     - 223 gate copies; port registers -47.0..+62.7 ps, and -45.4..+42.4 ps with 7 late leaves hung one level up
   * - 53 the flow of 40729df, RTL of 37e84b0 (`checker-run-51.rst`)
     - `make repair-checker THREADS=7` on a clone with the flow before its commit, empty build folder
     - global route (stopped)
     - -
     - -
     - -
     - -
     - -
     - port registers -47.1..+40.8 ps at the tree (flow's report); 15,283 M3 pads on tracks
   * - 54 the RTL of 2adcb83 with the flow of b46e606, tree of b60ae4e (`checker-run-51.rst`)
     - `make route-checker THREADS=14` on a clone of b46e606, empty build folder; tree stage again after b60ae4e
     - sign-off (`make signoff THREADS=14 RECORD=1` on a0def15)
     - -69.2 at SS in signoff's slack, after ECO round 2
     - -0.58
     - +4.3 at FF
     - 1 after global route (M6)
     - 0 (2,486 s)
     - 48,809 cells at synthesis; 236 gate copies; port registers -34.9..+46.6 ps at the tree; place 509 s, tree 374 s, global route 631 s
   * - 57 the RTL of 77e3591 with the flow of 0ba0735 (`checker-run-57.rst`)
     - `make signoff THREADS=14 RECORD=1` on a clean clone of 0ba0735, empty build folder
     - sign-off at both levels
     - +13.0 at SS in signoff's slack (-31.8 at global route)
     - 0
     - +6.0 at FF
     - 1 after global route (M6)
     - 0 (2,602 s)
     - 48,824 cells at synthesis; port registers -29.5..+24.1 ps at the tree, 43.5 ps port skew at sign-off; 13 slew pins on two nets; clock-pin slew 60.6 ps at TT on 8 pins
   * - 58 hold-only second ECO round on run 54's route (`checker-run-57.rst`)
     - flow/lib/eco.tcl of 44798e9 by hand on a copy of run 54's 6_eco_1.odb, 8 threads
     - ECO round 2
     - +19.5 on the extraction
     - 0
     - +4.0 at FF
     - -
     - routed in the third try (DRT-1231 twice)
     - 213 cells, 423 nets routed again
   * - 59 slew drivers sized in the second ECO round (`checker-run-57.rst`)
     - trials on a copy of run 57's 6_eco_1.odb, 8 and 14 threads
     - ECO round 2 (stopped)
     - -
     - -
     - -
     - -
     - -
     - repair_design without margin changed nothing; sizing by swapMaster or replace_cell stopped the hold repair with EST-0104

Run 4's repair_timing table::

     Iter  | Removed | Resized | Inserted | Cloned | Pin   | Area  |   WNS    |  StTNS   | Viol
   0*      |       0 |       0 |        0 |      0 |     0 | +0.0% | -250.461 | -11910.2 |  245
   final   |      19 |     654 |       13 |      0 |    14 | +0.0% |    0.138 |      0.0 |    0
   [INFO RSZ-0051] Resized 654 instances: 211 up, 0 up match, 0 down, 443 VT

After legalization the worst path was -2.9 ps (19 levels, into an engine's
successor-match look-ahead register).
