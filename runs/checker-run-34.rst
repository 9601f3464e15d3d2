Checker runs 34 to 36: the repair stage judged against the extraction
=====================================================================

Run 29's route (runs/checker-run-29.rst) read -69.6 ps setup at SS and
-22.0 ps hold at FF once extracted, where its repair stage had left
0.0 ps on the global router's estimate, and no repair after the detailed
route has held. These runs move the whole burden into the repair stage
(flow/lib/repair.tcl), ahead of the detailed route, and measure it
against the extraction.

Run 34: margins alone
---------------------

Run 29's global-route database, with the repair stage's margins raised
to 70 ps setup, 30% slew and capacitance, and 20 ps hold (flow of
4214676 otherwise, eight threads). Setup went from -70.4 ps against its
margin to +70.0 ps with 646 cells resized (438 of them to a faster Vt)
and 31 buffers. Hold repair found 10,291 endpoints under its margin and
reached +7.8 ps of the 20 ps with 6,831 buffers, and then stopped the
stage::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6831 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

An earlier try at 15 ps hold ended with the session. A flat hold margin
of that size is not affordable, so we went back to the data.

The estimate against the extraction on run 29
---------------------------------------------

Each endpoint's slack was read twice in scratch timing sessions on run
32's databases (run 29's route with the ECO repair off): on the repair
stage's database with the global router's estimate, and on the final
database with its SPEF, the functional SDC at SS for setup and FF for
hold. The loss is the estimate's slack less the extracted one.

.. list-table::
   :header-rows: 1

   * - endpoints
     - median loss
     - 90%
     - 99%
     - worst
   * - setup, 754 within 120 ps at both
     - 33.3 ps
     - 70.0 ps
     - 91.2 ps
     - 103.6 ps
   * - hold, 19,398 within 60 ps at both
     - 0.4 ps
     - 4.3 ps
     - 16.0 ps
     - 34.1 ps

The worst setup path (an engine's look-ahead record into its hot-state
compare, hot_cmp[25]) arrives at 1,444.7 ps on the estimate and 1,532.1 ps
extracted. The launch clock is 8 ps later, and the rest is spread over
its long nets, whose loads grow from 41.6 to 49.5 fF and from 27.4 to
35.3 fF. The worst hold endpoints are the context store's pending
write-backs (+8.6 ps on the estimate, -22.0 ps extracted), whose capture
clock runs through a gated subtree's long wire.

Comparing each net's wire capacitance in the two SPEF files (the
estimate written by estimate_parasitics -spef_file) gives the cause:

.. list-table::
   :header-rows: 1

   * - estimated wire capacitance
     - nets
     - extracted / estimated capacitance (sum)
     - resistance (median)
   * - under 1 fF
     - 32,593
     - 0.73
     - 0.64
   * - 1 to 2 fF
     - 5,968
     - 1.00
     - 0.87
   * - 2 to 5 fF
     - 8,011
     - 1.07
     - 0.93
   * - 5 to 10 fF
     - 6,318
     - 1.12
     - 0.97
   * - 10 to 20 fF
     - 3,463
     - 1.19
     - 1.01
   * - 20 to 50 fF
     - 1,404
     - 1.17
     - 1.01

The platform's layer values underestimate the long nets of this dense
block by 12 to 19%, the nets that carry the critical paths, while the
resistance agrees. The clock had a second cause: on run 29's route a
gated subtree's BUFx4 root over 46 um read 169.5 ps at its loads at SS,
against 121.2 ps on the router's estimate and under 50 ps on the tree
stage's placement estimate, on which the subtrees are sized.

The repair stage now
--------------------

* The signal layers' capacitance is raised by 20% for the stage.
* The partition's hook (flow/checker/repair.tcl) sizes every driver of a
  clock net one step a round, up to BUFx16f and ICGx5, while a pin it
  drives reads over 50 ps on the router's estimate.
* Margins: setup 30 ps, hold 8 ps, slew and capacitance 30%.

Writing the estimate after the sizing with estimate_parasitics
-global_routing leaves the resized nets marked as changed, and the next
repair refuses them (EST-0104, twice in run 35's first tries); the
placement estimate clears the marks, and the router's estimate is then
taken again.

Runs 35 and 36
--------------

Run 35 starts from run 29's global-route database (six threads). Run 36
is the flow of 8b77d32 (the two-cut queue vias below) with the same repair
stage, from synthesis: placement at two threads, tree and global route at
four, repair and detailed route at eight.

.. list-table::
   :header-rows: 1

   * - figure
     - run 35
     - run 36
   * - global route overflow
     - 36 (run 29)
     - 23
   * - clock nets over 50 ps, sized / left at the top size
     - 254 / 25
     - 267 / 27
   * - repair_design buffers (slew violations)
     - 1,420 (824)
     - 1,309 (770)
   * - setup on the scaled estimate, before and after repair
     - -156.2 -> +30.3 ps (823 resized)
     - -> +30.0 ps (961 resized)
   * - hold buffers (endpoints under 8 ps)
     - 1,371 (1,316)
     - 1,250 (1,270)
   * - setup at the end of the stage
     - -12.6 ps (13 endpoints)
     - -36.9 ps (1 endpoint)
   * - stage time
     - 1,648 s
     - 1,383 s
   * - detailed route, violations after each pass
     - 70,837 after pass 0, 186 after pass 12, 1 from pass 21, zero
       after pass 27 (17,109 s at six threads)
     - 67,053, 27,261, 26,439, 5,719, 2,593, 1,279, 904, 692, 611, 493,
       211, 92, 70, 70, 6, 6, 1, 1, 1 (pass 18, still running at this
       record, 3 h 5 min elapsed)
   * - extracted setup at SS / hold at FF (route's SPEF, scratch session)
     - -9.9 ps (7 endpoints) / -10.4 ps (39 endpoints); run 29: -69.6 / -22.0
     - not extracted; stopped at pass 50 with one violation

Both routes converge more slowly than run 29's (50,307 after the first
pass, 446 after pass 4, zero after pass 12). The two to three thousand
buffers that the stage now adds (slew and hold together) raise the first
pass by a third. In run 36's report after pass 10, 198 of its 211
violations lay in two 20 um bins at x 180-220, y 40-60 um, east of the
third pair's window; the earlier hot spot above the third pair had
cleared.

A second setup pass
-------------------

The hold buffers, the legalization and the new routes of moved cells took
run 36's stage from +30.0 ps to -36.9 ps. In a scratch session on run
36's repair database, a second setup pass on the new routes reached
0.0 ps after legalization with 147 cells resized (129 to a faster Vt) and
4 buffers; hold on the estimate then stood at -3.9 ps. The committed
stage runs this pass after the first global-route update. Run as the
whole committed stage on run 36's global-route database (scratch build,
two threads), it ended at +30.0 ps setup with no failing endpoint (170
cells resized in the second pass, 150 of them to a faster Vt) and -1.7 ps
worst hold on the estimate; no detailed route followed it.

The top's M4.W.3 markers
------------------------

Run 32t's top drc failed only M4.W.3, 459 markers. Read from the
markers and the merged GDS, each is a 96 nm edge of the M4 pad of a
VIA45_1_5_58_58, the five-cut array with which pdngen joins a queue's
96 nm M4 supply rail to the queue grid's 0.312 um M5 strap. The pad is
0.312 x 0.096 um. The queues are empty cells in the top's GDS, so each
pad stands alone there, while the partition's own drc sees the queue's
pin around it. The partition held 1,480 such arrays and 18 four-cut
ones. The queue grid now connects with -max_columns 2, which gives the
0.104 x 0.024 um pad of the banks' two-cut vias: the new floorplan has
29,742 two-cut V4 vias and none of four or five. The flow's drop
estimate on a placement of it (make ir-checker, 1.25 times the
estimated power) reads 0.52% on VDD_CHK and 0.50% on VSS, against 0.47%
and 0.48% for run 29's placement. Neither level's drc has run on it yet.

Not run
-------

* Run 36 was stopped at pass 50 with one violation left. Run 35 was
  extracted once, in a scratch session, with no ECO, final or signoff.
* The committed stage (with the second setup pass) has run only as a
  stage, on run 36's global-route database; no detailed route follows
  it yet.
* The top has not run with the new repair stage, whose capacitance
  scaling was measured on the partition.
* Neither level's drc has run on the two-cut queue vias.
