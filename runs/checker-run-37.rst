Runs 35 to 38: the scaled repair stage through sign-off
=======================================================

Run 35 (run 29's global route with the scaled repair stage of 2092cc6,
without its second setup pass) routed to zero violations after pass 27
(runs/checker-run-34.rst). These runs take that route through every step
of `make signoff`, run the committed flow once from a clean checkout, and
try an ECO round on run 35's route that routes only what it changes.

Run 35 through the steps of make signoff
----------------------------------------

`make signoff THREADS=4 SIGNOFF_JOBS=4` on run 35's build folder, in a
worktree of 1385d28 with the repair stage of run 35. The checker's ECO
round ran with its repair off, so its final database is the route as it
stands. The top was built from synthesis on the checker's new views. The
flow step itself failed at the end, because the build folder had been
copied without the checker's synthesis report, so the top's die-size
report could not be written. Every later step ran.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - checker, signoff run
     - SIGNOFF FAIL: 23 passed; failed electrical (the pending row is no
       longer needed), record; open ir, slack, clocks
   * - checker slack
     - setup -9.9 ps at SS (7 of 24,732 endpoints, an engine's look-ahead
       record into hot_cmp); hold -10.4 ps at FF (39 endpoints), -2.7 ps at
       TT (1)
   * - checker clocks
     - port skew 56.7 ps at SS against 55.6 ps (1 of 1,029 port registers);
       clock-pin slew passes
   * - checker ir
     - 0.76% on VDD_CHK and 0.81% on VSS (at most 0.6%)
   * - checker drc, lvs, routing
     - pass
   * - top, signoff run
     - SIGNOFF FAIL: 26 passed; failed routing (pending row no longer
       needed), record; open drc (M4.W.3, 459 markers, the five-cut queue
       vias that 8b77d32 removes), levels
   * - top slack
     - setup +24.9 ps, hold +8.4 ps
   * - make flat-timing
     - func setup -9.9 ps at SS and hold -4.4 ps at FF, both inside the
       checker (pending_task[36]); func_chk_off passes; the scan modes fail
       on the same hold path
   * - make clock-slew
     - 15 of 18,436 tree pins over 65 ps at SS in func and the scan modes,
       worst 103.4 ps at a clock gate (_80289_/CLK), then wire buffers that
       repair_design put on the gated trunks (wire18005, wire17994); 4 at
       FF; run 32 had 246 at SS, worst 190.9 ps
   * - scan shift, clamps, SLVT share, utilization, reset, power cycle
     - pass (SLVT 4.56% of the checker's cells; utilization 59.94%)

The record items fail only because the figures differ from those of the
last recorded run (run 16). The sign-off command's record is written by
the closing run with `--record`.

Where run 35's hold is lost
---------------------------

The 39 hold misses lie in the context store's pending write-backs (15)
and the fault reporter's hold registers (23). We timed each of them on
the repair stage's database with the router's estimate (not scaled) and
on the route's extraction, at FF in the functional mode. Every one had
10 to 25 ps on the estimate and lost 10 to 26 ps on the route. In the
worst (pending_task[36]) the launch clock comes through the register tree
and matches its estimate within 1 ps. The capture clock comes through the
gated tree, a clock gate and three subtree buffers, and its wires take
78.1 ps extracted against 61.9 ps on the estimate. Each of those nets
carries about 18% more capacitance than the estimate, and its wire delay
is about 40% higher, so the clock wires came out longer than their
guides. A flat hold margin cannot cover this at a bearable cost (run 34),
so these endpoints are left to an ECO round on the route.

Run 37: the committed flow from a clean checkout
------------------------------------------------

`make signoff THREADS=8 RECORD=1` in a fresh clone of 03921f9 with an
empty build folder (floorplan with two-cut queue vias, repair stage with
its second setup pass). Its stages up to the repair match run 36 and the
scratch run of the full stage on run 36's global route: 1,309 slew
buffers, 1,250 hold buffers and 170 cells resized in the second pass.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan
     - 48, 92
     -
   * - placement
     - 804
     -
   * - clock tree, hold (three modes)
     - 897, 310
     -
   * - global route
     - 1,066
     -
   * - repair
     - 1,622
     - 267 clock nets sized; 27 left over 50 ps
   * - detailed route
     - 10,387
     - zero after pass 32 (67,955 after pass 0, 27,312, 26,442, 5,713,
       2,587, ... 4 from pass 21, 1 from pass 27)
   * - ECO (repair off), final
     -
     - setup -16.4 ps at SS (5 endpoints, hot_cmp again), hold -14.7 ps at
       FF, on the flow's own extraction

Run 36, with the same flow less the second setup pass, had held one
violation from pass 16 to pass 50. The 170 cells resized by the second
pass let run 37 converge. The flow step (both levels to GDS and the
checker's views) passed in 17,775 s. The top routed to zero violations and
its final report reads no failing setup endpoint at SS and +8.1 ps hold at
FF. The hand-off views passed (21 views, 693 s). The sign-off command
on the checker, with `--record`, took 2,206 s:

.. list-table::
   :header-rows: 1

   * - item
     - run 37
     - run 35
   * - verdict
     - SIGNOFF OPEN (23 passed; open ir, slack, clocks, electrical)
     - SIGNOFF FAIL (the pending rows for electrical no longer needed)
   * - setup at SS
     - -16.4 ps, 5 endpoints
     - -9.9 ps, 7 endpoints
   * - hold at FF / TT / SS
     - -14.7 ps (264) / -9.7 ps (31) / -10.3 ps (11, trace inputs)
     - -10.4 ps (39) / -2.7 ps (1) / met
   * - port skew at SS
     - 73.9 ps, 12 of 1,028 registers over 55.6 ps
     - 56.7 ps, 1 register over
   * - clock-pin slew at TT
     - 75.7 ps at a clock gate, 19 of 11,337 pins over 60 ps
     - passes
   * - slew (electrical)
     - 2 pins over 320 ps at SS (597.3 ps at _43097_/B, 428.6 ps at the
       port rpt_ready)
     - passes
   * - static drop, VDD_CHK / VSS
     - 0.91% / 0.76%
     - 0.76% / 0.81%
   * - drc, lvs, routing
     - pass
     - pass

Run 37's route is no better than run 35's on the clock tree and on hold,
although its stage ended with more margin on its estimate. The scaled
estimate is not yet a faithful stand-in for the route on the gated tree.
The top's sign-off (1,998 s) fails only its levels check, which waits on
the checker's PASS, and two pending rows that nothing fails under any
more: its drc passes with the two-cut queue vias of 8b77d32 (run 35 had
459 M4.W.3 markers with the five-cut ones), and its routing check passes.
The top's slack is +34.7 ps setup and +8.1 ps hold. Of the project's scripts, scan shift, clamps, SLVT share (3.85%),
utilization (59.77%), reset and power cycle pass; flat timing fails inside
the checker (func setup -16.4 ps at SS, hold -8.7 ps at FF) and
clock-slew finds 38 tree pins over 65 ps at SS (worst 96.1 ps at a
dummy load, clkload382/A).

Run 38: an ECO round that routes only its changes
-------------------------------------------------

A scratch round on a copy of run 35's route, at four threads, with the
route's extraction read for SS and FF. The global router's incremental
mode was opened ahead of the repair, with buffer removal left out of
repair_setup: on run 29 the repair had stopped with GRT-0703 where
removing a buffer joins two nets whose kept routes do not end at its pin.

* Repair (setup margin 10 ps, hold margin 6 ps, the HB delay cells
  allowed): setup -9.9 -> +10.4 ps (20 cells to a faster Vt), hold
  -10.4 -> +6.0 ps with 298 hold buffers. 318 instances new or changed,
  650 nets lost their wires; the incremental global route left 652 nets
  without wires and guides on 67,627. No GRT-0703.
* The detailed router kept every net with wires through its first pass
  (2,727 violations at 80% of it, 13 minutes), and then stopped with
  DRT-1231 on an untouched register pin
  (u_engines.u_task_state.g_task[25].entry[30]_reg/D).
* From the database written after the global route, two more forms were
  tried, each stopping the same way after pass 0 (about 15 minutes):

  - every other signal net of each instance on a net without wires
    (clock nets excepted) also lost its wires (2,991 nets, 3,643 to route
    in all): 25,071 violations at 90% of pass 0, then DRT-1231 on the same
    pin;
  - the nets as in the first form, with `pin_access` run over every
    instance ahead of the route: 2,727 violations at 80%, then DRT-1231 on
    the same pin.

The pin's instance was not changed, all its nets keep their wires, and no
new or resized cell stands within 3 um of it. The router names it when
it rips up and reroutes that net around the new wires, and finds no
access point for it even where pin access was computed for every
instance ahead of the route. The retry that clears the named instance's
nets did not run: it looked the instance up by its unescaped name and
stopped. A fourth form destroyed the wires of that instance's five nets
ahead of the route (the round's 652 nets plus those): it passed pass 0
and routed to zero violations after pass 8 (3,431, then 425, 129, 63,
37, 34, 34, 0), in 5,099 s at four threads. Extracted in its own session,
it reads setup -3.6 ps at SS (1 endpoint) and hold +5.7 ps at FF (no
endpoint), against -9.9 ps and -10.4 ps before the round, in a scratch
timing session (not the sign-off command). The round is not yet a flow
stage, so the checker's ECO repair stays off.

What was not run
----------------

* The committed flow's top, views and sign-off on run 37 (under way).
* The ECO round on run 37's route, and the ECO round as a flow stage.
* A retry after DRT-1231 that clears the named pin's nets, and one that
  destroys every wire near the pin.
* The per-rail drop at 1.25 times the workload's power on these routes.
