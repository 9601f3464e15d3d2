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

The ECO stage on run 29's route
-------------------------------

The partition's ECO stage (one round, functional mode) repaired on the
route's extraction and was to route only the nets it changed. It failed
twice:

* With the global router's incremental mode opened ahead of the repair
  (flow of 23ab44c), repair_setup stopped in its first pass::

     [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

* With it opened after the repair, and each net without wires marked by
  taking one pin off and back on, the repair ran (setup -69.6 -> +25.1 ps
  on its estimates, hold -22.0 -> +12.0 ps with 5,366 hold buffers, 259
  slew buffers, 6,174 instances new or changed, 12,322 nets without
  wires), but the detailed router's first pass stood at 1,994,387
  violations at 30%, and was stopped.

Commit 28324fd routes every signal net again after the repair, as the
top's rounds do. Its first run (33, same repair, eight threads, paused for
about half an hour to give its cores to run 32) routed to zero violations
after pass 9 (47,743, 15,762, 14,432, 882, 99, 55, 39, 39, 1, 0; 2 h 9 min
elapsed; 1,124,126 um of wire). Extracted from that route, the round's
timing was worse than before the ECO stage: setup -154.3 ps at SS (261
endpoints, TNS -7.06 ns), worst into the banks' address inputs and from
cfg_addr; hold -51.0 ps at FF; 270 pins over the slew and capacitance
limits (worst 600.1 ps at a clock gate's enable). The global route of the
round is a plain one (no critical-net priority, not resistance-aware, on
the repair's placement estimates), so the nets that the first route had
kept short came out longer. The session then stopped before writing its
database: its script had been edited on disk while it ran (7628e3f), and
OpenROAD reads a script command by command, so it read a command from the
new file's middle (invalid command name "-output_drc"). Its figures stand
in the log; the database was not written. A flow script is not to be
edited while a stage that runs it is under way.

Run 32: the steps of make signoff on run 29's route
---------------------------------------------------

Source: flow of 28324fd with the checker's ECO repair off (one line in
flow/checker/eco.tcl, not committed), on run 29's routed checker (a copy
of its build); the top's flow as committed, from synthesis. The steps of
`make signoff` ran in order up to the sign-off command at the checker,
and `make signoff` was then stopped; the top's sign-off run and the
project's checks ran beside it with the same commands, each with its own
output folder.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - flow (checker final, top to GDS, views)
     - passed, 2,101 s; top: route 0 violations, setup 0.0 ps and hold +10.6 ps in the flow
   * - GDS stream case, hand-off views and their case
     - passed (hand-off 682 s)
   * - signoff at the checker
     - lvs passes apart from its stale pending row; slack: setup -69.6 ps (173 endpoints), hold -22.0 ps at FF (253); electrical: 46 pins over 320 ps at SS (worst 372.7 ps); ir: 0.80% VDD_CHK, 0.81% VSS (at most 0.6%; 1.87% and 1.72% in run 16); routing: 17 of 21 rule items fail, 18,774 corner-spacing markers; drc: 5 of 8 items fail (V1.M2.EN.2 18,433, M3.S.6 3,395, M2.S.6 775); clocks: clock-pin slew 130.6 ps at TT on 10 of 11,337 pins, port skew 83.0 ps at SS (16 of 1,029 port registers over 55.6 ps); lock, placement, design, size, structure, grid, crossings, bench, equiv, coverage, power, parasitics, corners, macros, gatesim, rtl, mutants, exceptions, constrained and sdc pass (20 in all, 4,047 s at six jobs); record fails against run 16's figures
   * - signoff at the top
     - 25 checks pass, slack among them (setup +25.6 ps at SS, hold +10.6 ps at FF), electrical, clocks (clock slew 42.5 ps), ir (0.24%), sdc; lvs passes apart from its stale pending row; routing fails (8 of 12 items: 5,750 minimum-area markers on M2, 7,171 in all); drc 6 of 9 items fail (17,574 markers); levels open; record fails against run 16's recorded figures
   * - scan shift
     - passes: six partition chains of 1,889 and 1,890 flops, the top's eight (12,423 scan flops)
   * - clamps, SLVT share, utilization, four-state reset
     - pass: 100 clamps; SLVT 4.15% (checker), 0% (top); 59.12% at final
   * - four-state power cycle
     - passes: 11,177 cycles, 200 with VDD_CHK off, 15 faults matched, no unknown at a top output or always-on state element
   * - flat timing
     - fails inside the checker: func -69.6 ps setup at SS, -16.0 ps hold at FF; boundary +39.2 and +30.4 ps; func_chk_off passes
   * - clock slew
     - fails: 246 of 18,418 tree pins over 65 ps at SS (worst 190.9 ps at the dummy load clkload370/A), 12 at FF, all in the checker

The router's patches. signoff's routing check notes on the checker: "no
wire has a patch: extract_parasitics drops them, so write the database
and the DEF before it". The ECO sessions of 28324fd extract the round's
parasitics in the session that then writes the database, so both levels'
final databases lost the minimum-area patches that the detailed router
had added, and the top's 5,750 minimum-area markers on M2 follow. Commit
7628e3f extracts in a session of its own (flow/lib/extract.tcl) and writes
a routed round's database before its timing report's extraction.

Run 32t: run 32's top, its last ECO round and final again with the
sessions of 7628e3f (the round routed every net again: 160 nets without
wires): signoff's routing check passes, 5 of 5 items; setup 0.0 ps and
hold +10.6 ps in the flow, as in run 32.

Run 32u: run 29's checker through the ECO session (repair off) and final
again with the sessions of 7628e3f: signoff's routing check passes every
rule item in 581 s (its one failing item is the pending row
checker:routing, which has nothing left under it); 1,104,300 um of wire.
signoff's drc check on the same database, streamed again, passes too (1,176
s; 89 of 442 windows; its one failing item is the pending row
checker:drc). Both rows are gone from signoff/pending, since the flow
now runs the partition's ECO round with its repair off, as here.

The top's drc on run 32t's top, streamed around run 32u's checker GDS
(1,638 s, 92 of 459 windows): only M4.W.3 fails ("M4 vertical width may
not be an even integer multiple of its minimum width"), 459 markers, all
at y 24.58 um from x 56 um on, inside the partition's outline, where the
partition's own drc passes; not yet traced (run 32: 6 of 9 items failed
with 17,574 markers).

Clock tree on the route. The worst clock pins in run 32 are a builder's
dummy load (BUFx8) on a long wire, BUFx4 and BUFx6f subtree buffers of a
few clock gates, and the registers under them (cfg_bank_wdata, task 61's
entry). The subtree buffers were sized to 50 ps at SS on placement
estimates (checker-run-26.rst); their routed wires are longer.
