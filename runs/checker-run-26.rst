Checker runs 25 to 27: gated subtrees spread and sized, repair on the router's estimate
=====================================================================================

Run 24b's detailed route ended its tenth pass with 3,227 violations, all
but 42 of them in three windows above the second, third and fourth queue
pairs, where the tree stage had piled up clock cells
(`checker-run-24.rst`). Runs 26 and 27 look for the cause in the gated
subtrees and change how they are built; run 25, the flow as committed at
5bf43ec, is the reference. All three share run 25's synthesis (RTL of
81062a1) and run 25's placement, copied into their build folders with
their stamps; each ran from the tree stage on at seven or eight threads,
two side by side.

Cause: one subtree centre for every word of a register file
------------------------------------------------------------

The builder builds the subtree under each clock gate as a small H-tree of
its root buffer, BUFx16f. In run 25's tree stage 333 of the 372 gates drive
one BUFx16f, which drives two more BUFx16f of five to eight registers each
(our tree-shape count on 4_cts.odb). The clock gates sit at the centre of
their registers, which the tree stage sets before the build, and the
builder places each subtree buffer at the centre of what it drives. A
register file that is gated by words lays each word's bits across its
datapath, so all its words share one centre: in one 10 um bin above the
second queue pair (x 120-130, y 40-50 um) run 26's tree stage held 61 clock
gates, 37 subtree roots and 31 subtree leaves, whose registers spread over
x 108-139, y 43-60 um. Clock cells (gates and tree buffers) filled up to
45 um2 of a 100 um2 bin in run 25 (our clock-cell map on 4_cts.odb), and
the bins under them held 78 to 83% of their area in cells against 57% at
placement.

Fix
---

The tree stage (section Clock trees of the specification, Clock gates)
now:

* moves every cell of a gated subtree, the deepest first and the gate last,
  onto the place of one of the registers that it clocks: the one nearest
  the centre of what it drives, with 4 um of distance counted against each
  um2 of clock cells already moved into a 5 um bin;
* then gives every subtree buffer the smallest size (BUFx4), and steps a
  buffer or gate up one size (BUFx4, 6f, 8, 12, 16f; ICGx1 to ICGx5) where a
  pin that it drives reads over 50 ps at SS on placement estimates, until
  none does (five or six rounds).

Run 26 has the sizing alone, run 27 both.

Figures (tree stage on run 25's placement)
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 25
     - run 26 (sizing)
     - run 27 (spread, sizing)
   * - subtree buffers, area
     - 1,258, 399.6 um2
     - 1,258, 137.2 um2
     - 1,258, 135.5 um2
   * - clock cells in the fullest 10 um bin
     - 45 um2
     - 26 um2
     - 10 um2
   * - cells in the fullest 10 um bin
     - 83%
     - 73%
     - 65%
   * - 10 um bins at 65% or more
     - 12
     - 4
     - 2
   * - hold buffers at the tree stage (endpoints before repair)
     - 2,709 (1,849)
     - 2,523 (1,644)
     - 2,807 (1,659)
   * - hold stage: scan_shift, scan_capture, func
     - 50, 219, 0
     - 50, 381, 3
     - 51, 93, 0
   * - tree stage, seconds
     - 907
     - 1,060
     - 1,019

The bin maps come from a 10 um cell-area count on each 4_cts.odb (scratch
scripts, not in the repository). Sizing alone moves the subtree buffers'
area but not their count; the spread takes the clock cells apart.

Clock slew: on run 25's 4_cts.odb with the pass applied in a scratch
session (SS, placement estimates, every clock pin of func), 14 pins read
over 65 ps, against 30 on the same database without it. The worst, 87.4 ps,
is the clock pin of a gate of trace-input registers (_80402_) that the tree
stage had moved up to a net of the upper tree 58 to 80 um from its driver;
the project's clock-slew script was not run on these trees.

Repair on the router's estimate: a stage of its own
----------------------------------------------------

The global-route stage's two rounds repair on placement estimates of the
nets they change. A new stage (5_repair) reads the stage's database in a
session of its own and repairs setup and hold once more with the router as
the source of every changed net's parasitics, then routes the changed nets
(flow/lib/repair.tcl). Run at four threads on the global-route databases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 25
     - run 26
   * - overflow after the stage's first route
     - 60 (M6 22, M5 20, M4 12, M2 6)
     - 55
   * - setup before the global-route stage's repair
     - -201.1 ps (260 endpoints)
     - -163.3 ps (214)
   * - after its first round, second round
     - -153.3 ps (129), -68.0 ps (92)
     - -164.5 ps (139), -73.5 ps (57)
   * - after the repair stage
     - -17.1 ps (1 endpoint)
     - 0.0 ps (no failing endpoint)
   * - hold after the repair stage, both corners
     - -4.3 ps
     - +1.1 ps
   * - repair stage
     - about 4 minutes
     - about 5 minutes; 87 buffers, 82 cells resized, 1 hold buffer

Run 25's global-route stage, which had been stopped in a third round in an
earlier trial, ran as committed (two rounds) in 1,216 s. The incremental
routes print no congestion report, so the overflow after the repair stage
is not known from these logs.

Run 28: gates of the trace-input registers fed by their own buffer
-------------------------------------------------------------------

The worst tree pins in run 25 were the clock pins of gates of trace-input
registers that the tree stage had moved up onto a net of the upper tree,
58 to 80 um from its driver. Run 28 is run 27 with one change: a gate that
lands more than 20 um from its new driver gets a BUFx12 of its own beside
that driver, which moves up in later rounds in the gate's place (12 of the
17 gates; one group is left 5.2 ps late at FF after six rounds).

On each 4_cts.odb (scratch session, SS, placement estimates, every clock
pin of func after the stage's own repair):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 27
     - run 28
   * - clock pins over 65 ps
     - 9 (worst 68.3 ps)
     - 5 (worst 68.3 ps)
   * - gate clock pins over 65 ps
     - 3
     - 0
   * - hold buffers at the tree stage (endpoints before repair)
     - 2,807 (1,659)
     - 2,612 (1,524)
   * - tree stage, seconds
     - 1,019 (eight threads)
     - 1,258 (four threads)

The five pins left over are the leaf buffers on one net of the ungated
tree (clknet_4_2__leaf_clk_regs, a BUFx16f driving 16 leaf buffers).

Runs 27 and 28 at global route and detailed route
--------------------------------------------------

Both ran the global-route stage and the repair stage as committed, then the
detailed route without a pass bound (27 at eight threads, 28 at six, side by
side):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 27
     - run 28
   * - overflow after the stage's first route
     - 49
     - 49
   * - setup before the stage's repair, after its second round
     - -233.9 ps (283), -126.5 ps (70)
     - -190.6 ps (252), -90.7 ps (60)
   * - hold buffers at global route
     - 1,011 and 56
     - 309 and 22
   * - after the repair stage: setup, hold
     - -30.1 ps (1 endpoint), -0.6 ps
     - 0.0 ps, -0.1 ps
   * - route violations after passes 0 to 10
     - 56,481, 24,352, 24,610, 7,554, 4,811, 3,905, 3,382, 2,993, 2,675,
       2,398, 2,153
     - 57,735, 25,282, 25,765, 8,273, 5,895, 5,030, 4,426, 3,759 (stopped
       in pass 8)
   * - pass times, passes 0 to 10
     - 25, 28, 26, 15, 10, 7, 7, 6, 10, 14, 20 minutes
     -

Run 24b had 57,264 after pass 0 and 3,227 after pass 10. The windows above
the second and fourth queue pairs are clean now (run 27's report after pass
10: 3 violations at x 120-130, y 40-60 um, 1 at x 190-200, against 105 and
98 in run 24b), but 2,056 of the 2,153 lie in x 150-170, y 40-60 um above
the third pair (2,748 there in run 24b), on M2 to M5 (end-of-line keep-out,
shorts, spacing), and the passes there grow longer. Run 28 was stopped to
give its cores to the next run.

In that window (x 150-160, y 40-60 um, run 27's repair-stage database) we
count 95 registers of the task state, 385 unnamed logic cells, 92 placement
buffers and 85 clock cells (66 tree buffers and 19 of the builder's dummy
loads); the window's cells fill 57 to 65% of its area, no more than
elsewhere in the engine band. The global route's overflows lie in the same
columns (x 150-160, y 30-60 um): horizontal, one track over on gcells of 20
to 24 tracks. The power grid there is the same as above the second and
fourth pairs (two M5 straps, two M6 straps, a pair of M7 straps in 10 um).
What differs is the traffic. We counted the nets whose global-route
guides on M2, M4 or M6 cross a vertical line at y 40-60 um (run 27's
repair-stage database):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - line
     - nets
     - with a task-state register
     - clock nets
     - other
   * - x 152.5 um, above the third pair
     - 844
     - 236
     - 48
     - 560
   * - x 100 um, above the second pair
     - 582
     - 42
     - 16
     - 524

The task state's registers (2,867, centred at x 175, y 41 um, spread over
x 113 to 241 um between the 10th and 90th percentiles) and their read
logic thus add about 200 nets to the east-west traffic above this pair,
where the crossbar's and the engines' nets already cross.

Run 29 holds the rows of x 145-175, y 38-65 um to 70%, from the
floorplan on (flow of 4e12a6d with that one change, not committed). Its
placement brings the window's 10 um bins from 46-56% to 31-36% and the
rows just above to 51-57%. Its tree stage needed 3,940 hold buffers (2,098
endpoints before repair, against 2,612 in run 28), and its trace-input
gates ended 10.6 ps late at FF after six rounds of moving up, since each
step up also lengthens the feed buffer's wire. Its global route (1,338 s)
overflowed 36 times after its first route (49 in run 27), 6 of them in
the window's columns (11 in run 27, where 18 of 48 lay at x 150-170 um
from y 30 to 70 um). Setup read -245.5 ps before the stage's repair and
-128.8 ps (65 endpoints) after it, and 0.0 ps after the repair stage, with
hold at -3.4 ps. Its detailed route had just begun at this commit.

Open
----

* Run 27 continues through global route, the repair stage and a detailed
  route without a pass bound; its figures are added when they exist.
* Five leaf-buffer inputs on one ungated branch net read up to 68.3 ps at
  SS on placement estimates (run 28).
* The third pair's window (above) holds the route; run 27's route goes on.
