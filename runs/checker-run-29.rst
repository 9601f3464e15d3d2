Checker run 29: the third pair's window held to 70%, routed to zero
=====================================================================

Run 27's detailed route (flow of 7d20c38) left 2,153 violations after
ten passes, 2,056 of them in one window above the third queue pair
(x 150-170, y 40-60 um), and its passes there grew to 20 to 30 minutes
(checker-run-26.rst). Run 29 holds the rows of x 145-175, y 38-65 um to
70% from the floorplan on (commit 23ab44c, flow/checker/floorplan.tcl);
everything else is the flow of 28d1ba8, with the RTL of 81062a1.

Source: flow of 23ab44c (the same stage files as the run), eight threads
for the detailed route, six for the stages before it.

Why the window, and what the limit changes
------------------------------------------

We summed the global-route guides of every signal net into 10 um bins,
each guide counted as one track over its length along the layer's
direction (a scratch script over each repair-stage database; the figures
are relative, since a guide one gcell wide counts for the whole gcell):

.. list-table::
   :header-rows: 1

   * - layer (tracks in 10 um)
     - run 27, window (x 150-170, y 40-60)
     - run 27, bins beside it (x 140-150 and 170-190), which routed clean
     - run 29, window
   * - M2 (277)
     - 248 to 289
     - 236 to 265
     - 233 to 253
   * - M4 (208)
     - 181 to 203
     - 156 to 177
     - 169 to 182
   * - M6 (156)
     - 143 to 154
     - 110 to 128
     - 124 to 141

In this count run 27's window held 87 to 104% of each horizontal layer's
tracks, and the bins on either side, which its route cleared, 71 to 96%;
run 29's window holds 79 to 91%. Holding the window's rows to 70% takes cells, and with them
their pins and local nets, out of it: the window's 10 um bins fall from
46-56% of cell area to 31-36% at placement, the rows just above rise to
51-57%, and the window's guides come down to the level of the bins that
routed clean.

Run 29, stage by stage
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - placement
     - 916
     - window bins 31-36% (46-56% in run 27)
   * - clock tree
     - 1,124
     - 3,940 hold buffers (2,098 endpoints); trace-input gates 10.6 ps late at FF after six rounds
   * - hold, three modes
     - 376
     - 47, 165 and 0 buffers
   * - global route
     - 1,338
     - overflow 36 after the first route (49 in run 27), 6 in the window's columns (11); setup -245.5 ps before the stage's repair, -128.8 ps (65 endpoints) after it
   * - repair stage
     - 285
     - setup 0.0 ps, hold -3.4 ps on the router's estimate
   * - detailed route (8 threads)
     - 6,286
     - zero violations after pass 12; 1,104,339 um of wire, 1,125,349 vias, peak 15.0 GB

Violations after each pass (run 27 in brackets)::

   pass   0: 50,307 (56,481)     pass  7:     86 (2,993)
   pass   1: 17,891 (24,352)     pass  8:     63 (2,675)
   pass   2: 17,315 (24,610)     pass  9:     40 (2,398)
   pass   3:  1,898  (7,554)     pass 10:     29 (2,153)
   pass   4:    446  (4,811)     pass 11:     29 (2,021)
   pass   5:    158  (3,905)     pass 12:      0 (1,790)
   pass   6:    111  (3,382)

After pass 10, 27 of the 29 lay in one spot of about 1 um at x 200-201,
y 45-46 um (above the fourth pair: shorts and end-of-line spacing on M2
and M3 between five nets), and one each at x 141.6 and 152.4 um on M3
beside VSS. The route's log gives the passes and their times; its report
after pass 10 gives the places.

Extracted from the route (the ECO stage's first report, SS, one SPEF for
both corners): setup -69.6 ps (341 endpoints, TNS -3.59 ns), worst paths
from an engine's look-ahead record register to its hot-state compare
register (14 to 19 levels); hold -22.0 ps at FF; 48 pins over the 320 ps
slew limit. The ECO stage repairs these (below).

Ideas judged and dropped
------------------------

**Run 30: a global-route reserve over the window.** On run 29's hold-stage
database the global route kept a further 15% of M2, M4 and M6 free in the
window (set_global_routing_region_adjustment, x 145-175, y 38-65 um),
to move traffic round it. Overflow rose from 36 to 481 (M6 234, M4 146,
M2 97), nearly all in the window and under it at x 140-170 um: the
window's demand is mostly its own pins' and cannot go round, since the
bins on either side are as full. Setup before the repair stage was
-88.9 ps, -16.3 ps after it. Not routed; the reserve is not in the flow.

**Run 31: 55% over x 140-180, y 38-70 um.** Stopped in the clock-tree
stage once run 29's route had cleared the window; no figures kept.

**A fence for the task state.** Its 2,867 registers take 1,045 um2 and
their read logic about as much again. At the engine band's height of
about 36 um a fence that holds them at 50% would be some 110 um wide,
about what they spread over now (x 113 to 241 um), so a fence would not
gather them. Not run. An earlier placement region for them made global
placement diverge (checker-closure.rst).

Not run on run 29 at this point: everything after the ECO stage is in
the rows below as it lands.
