Checker runs 23 and 24: density limits that global placement keeps
====================================================================

Run 21d's detailed route stalled above 30,000 violations on M2 to M5,
with its cells covering 60 to 94% of the engine band's rows (10 um bins)
against 44% of all rows (`checker-run-21.rst`). Runs 23 and 24 look for
the cause in global placement and spread the cells.

All runs share run 21d's synthesis (RTL of 81062a1), copied into their
build folders with its stamp; every later stage ran from the floorplan on,
from checkouts of dcd9884 with the changes below, three variants side by
side at five threads each.

Cause: the target density is raised for every bin
---------------------------------------------------

Global placement counts a partial blockage as fixed area covering the
blocked share of its region, and fills a bin to the target density
(place_density, 0.6) of what is left. When the free area cannot hold the
padded cells at that target, it raises the target for every bin
(GPL-0302). Every run so far was placed at a raised target::

   run   target    utilization of the free area
   16    0.67      66.0%
   21a   0.73      73.0%
   21d   0.77      76.3%
   22    0.71      70.4%

In run 21d the limits of 30% on the bank channels and 40% on the queue band
therefore held them to 23% and 31% of their padded rows, and the engine
band, under no limit, filled to 77%. Raising those limits to 40% and 50%
(run 22) lowered the raised target only to 0.71, which is why it did not
spread the engine band.

Run 23 (stopped)
----------------

Run 23 added a 50% limit on the engine band itself. The free area then
held the padded cells (10,484 um2) at 98.3%, and global placement raised
the target to 0.99 (GPL-0302): the limited regions were filled to their
limits and the unlimited rows (the channels' mouths and the ends of the
queue band) to 99%. All three variants were stopped during global
placement. Run 24's limits were chosen from the same arithmetic: the free
rows under each limit (rows less macros and keep-outs, times the limit)
must hold the padded cells at 0.6. Global placement's own report for 24a
and 24b reads a utilization of 57.8% of the free area and keeps the target
at 0.6.

Run 24: limits within the target
--------------------------------

Run 24 sets the limits so that the free rows hold the padded cells at the
target of 0.6, and adds three changes:

* The channels' limit is 60% (an effective 36% of their padded rows) and
  the queue band's 80% (48%); the half-density box between the third queue
  pair and bank 2 is removed; every other row is held to 60%.
* The legalizer pads every cell of the partition by one site on each side
  (global placement already did), in every stage that legalizes.
* The global-route stage repairs twice: the second round repairs on the
  routes of the first round's changed nets.

Variant 24b also lays the core's M5 straps every 5.4 um instead of 2.7 um,
because run 16's route left 4,851 of its 23,863 violations between signal
wires and supply shapes (2,579 of them metal spacing to VSS on M3, at the
M2 to M5 via stacks). Variant 24c keeps lighter channels (45%) and queue
band (60%), at the cost of a raised target (0.65).

.. list-table::
   :header-rows: 1

   * - figure
     - 21d
     - 24a
     - 24b
     - 24c
   * - limits: channels, queue band, rest (effective)
     - 23%, 31%, 77%
     - 36%, 48%, 60%
     - 36%, 48%, 60%
     - 29%, 39%, 65%
   * - core M5 strap pitch
     - 2.7 um
     - 2.7 um
     - 5.4 um
     - 5.4 um
   * - densest 10 um bin of the engine band, placed
     - 73%
     - 63%
     - 59%
     - 62%
   * - hold buffers at the tree stage
     - 3,249
     - 3,053
     - 3,078
     - 3,109
   * - overflow, first global route
     - 0
     - 65
     - 73
     - 36
   * - setup at global route before its repair
     - -10.4 ps (69)
     - -259.1 ps (273)
     - -190.8 ps (210)
     - -211.2 ps (450)
   * - after the first repair round
     - -89.2 ps (108)
     - -113.6 ps (124)
     - -134.8 ps (97)
     - -142.2 ps (299)
   * - after the second round
     -
     - -94.3 ps (61)
     - -87.0 ps (81)
     - -113.7 ps (172)
   * - global-route stage time (five threads)
     - 1,324 s (ten threads)
     - 1,612 s
     - 1,559 s
     - 1,697 s

The spread costs wire: the global router's demand rose from 1.78 to
1.89 million tracks (24a), and setup before repair went from -10.4 ps to
-190 to -260 ps. The worst paths after the second round are the
configuration address from its west pins to the configuration registers
(cfg_addr[0], -94.3 ps in 24a, 238.5 ps in an OA222x2 after a 13-fanout
BUFx12 net) and the bank arbitration's address to the far banks
(-87.0 ps in 24b, through three BUFx3 nets of 27 to 31 fF with 115 to
175 ps slews), where the banks' clock arrives 151 ps ahead of their
registers' at SS.

Static drop (`make ir-checker` on the placed database, 1.25 times the
estimated power): 24a 0.30% on VDD_CHK and 0.30% on VSS, 24b 0.44% and
0.45%. The worst points of both lie in the banks, whose M4 rails reach the
grid only through the M5 straps over them, so the wider pitch halves their
feed. Signoff's ir adds the limits' macro power to every macro and reads
higher than this estimate (0.51% against 0.46% on run 16's grid).

A repair round on the router's own estimate
--------------------------------------------

On run 24b's global-route database (both rounds done, -87.0 ps, 81
endpoints), one more round was run in a scratch session at one thread,
with the global router as the parasitics source of the nets that repair
changes (`est::set_parasitics_src global_routing` inside an incremental
global route), instead of placement estimates:

.. list-table::
   :header-rows: 1

   * - round
     - time
     - setup after the incremental reroute
     - hold (FF, func)
   * - setup repair only
     - 112 s
     - +19.2 ps
     - not read
   * - design, setup and hold repair
     - 148 s
     - -7.0 ps (1 endpoint)
     - -10.0 ps

The router's own estimate keeps what repair gains through the reroute, and
with about a hundred endpoints left it costs two or three minutes in a
session of its own. Within the stage's session it did not finish (run 25,
below): as the second round, straight after the first (-153.3 ps, 259
endpoints), design repair on the router's estimate had not finished after
25 minutes, and setup and hold repair alone not after another 25; as a
third round after two on placement estimates (-68.0 ps, 200 endpoints
within the margin) not after 14 minutes. All three were stopped, and the
stage keeps run 24's two rounds on placement estimates. Why the same
repair stalls inside the stage's session was not found; a round in a
session of its own, reading the stage's database, is the next thing to
try.

Grid over the banks
-------------------

On run 24b's placed database with the grid rebuilt (scratch database,
`make ir-checker`'s script), M5 straps every 2.7 um over the banks and the
context store (the macros' own grid) on top of the core's 5.4 um:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD_CHK
     - VSS
     - worst point
   * - core M5 2.7 um (24a's placement)
     - 0.30%
     - 0.30%
     - banks
   * - core M5 5.4 um (24b)
     - 0.44%
     - 0.45%
     - banks
   * - core M5 5.4 um, banks and context store 2.7 um
     - 0.35%
     - 0.45%
     - beside the east side of queue 7 (x 213 um)

The flow takes the last grid. Signoff's ir has not been run on it.

Detailed route
--------------

24a and 24b went into detailed routing side by side at seven threads each
(route bound 21 passes), as a test of the placement: with 65 and 73
overflows and -94.3 and -87.0 ps they did not meet the gate for a route
of the design. 24a was stopped after its second pass, once 24b was ahead
in both. Violations after each pass, and 24b's pass times:

.. list-table::
   :header-rows: 1

   * - pass
     - 21d (14 threads)
     - 24a
     - 24b
     - 24b minutes
   * - 0
     - 87,303
     - 66,544
     - 57,264
     - 26.9
   * - 1
     - 61,154
     - 32,912
     - 28,092
     - 30.0
   * - 2
     - 65,792
     -
     - 28,108
     - 23.8
   * - 3
     - 44,279
     -
     - 11,269
     - 17.1
   * - 4
     - 38,322
     -
     - 7,907
     - 11.6
   * - 5
     - 35,270
     -
     - 6,366
     - 9.3
   * - 6
     - 33,170
     -
     - 5,472
     - 7.3
   * - 7
     - 31,719
     -
     - 4,849
     - 7.7
   * - 8
     -
     -
     - 4,455
     -
   * - 9
     -
     -
     - 3,984
     -
   * - 10
     -
     -
     - 3,227
     - 24 (beside the CI run and run 25)

The first pass of 24a against 24b measures the grid alone: metal spacing
on M3 4,378 against 2,416, shorts on M2 5,208 against 4,775, every class
lower with the M5 straps at 5.4 um. After its third pass 24b's
violations lay on M2 (eolKeepOut 5,256, shorts 1,942) and M4 (eolKeepOut
4,365, shorts 1,483), where run 21d had three times as many.

24b was stopped in its twelfth pass. The report after pass 10 (the router's
own, 3,227 violations) places them in three windows, in 10 um bins:

==================================  ===========  ==========================
window (x, y in um)                 violations   clock buffers in the bin
==================================  ===========  ==========================
150 to 170, 40 to 60                2,747        29 and 13 um2 (y 40 to 50)
110 to 130, 30 to 60                208          33 um2 (x 120, y 40)
190 to 210, 40 to 60                230          22 and 13 um2 (y 40 to 50)
==================================  ===========  ==========================

Every one lies above a queue pair, in the bins that the tree stage filled
with the clock gates' BUFx16f (next section), and the first window is the
one above the third queue pair where run 11's route also ended. The
other 42 lie near them. The classes are end-of-line keep-out and shorts
on M2 to M4 (465, 405 and 267 end-of-line keep-out, 279, 157 and 139
shorts), with 47 involving VSS.

Clock buffers
-------------

Run 24b's densest 10 um bins at global route (75 to 80% of the rows in
cells, against 59% placed) lie above the queue pairs at y 30 to 50 um.
The tree stage added them: one bin (x 120 to 130 um, y 40 to 50 um) holds
100 BUFx16f, 33 um2 of clock buffers. They are the root and branch
buffers of the clock gates' subtrees: the builder builds a tree under
each of the 370 gated nets (mostly 20 to 32 registers) and takes the root
buffer, BUFx16f, for its root and branches (1,236 BUFx16f in all), near
the gate, which sits at the centre of its registers.

Tree stages with smaller buffers (scratch copies of run 25's placement,
tree stage only; the builder's -root_buf and -tree_buf):

.. list-table::
   :header-rows: 1

   * - figure
     - BUFx16f (run 25)
     - BUFx8 root and tree
     - BUFx8 root, BUFx16f tree
   * - clock buffers in the densest bin
     - 33 um2
     - 18 um2
     - 18 um2
   * - densest bins of the engine band
     - 82, 81, 83%
     - 73, 73, 76%
     - 73, 73, 76%
   * - hold buffers at the tree stage
     - 2,709
     - 2,139
     - 2,271
   * - mean register arrival at FF
     - 214.5 ps
     - 230.3 ps
     - 225.9 ps
   * - setup skew (report_clock_skew, SS)
     - 218.7 ps
     - 245.0 ps
     - 222.9 ps
   * - clock pins over the 65 ps limit at SS (placement estimate)
     - 30 (worst 86.3 ps)
     - 265 (worst 98.8 ps, at leaf buffers' inputs)
     - 254 (worst 91.9 ps, at leaf buffers' inputs)

With -tree_buf BUFx16f the builder still took BUFx8 for 1,252 of the
1,288 tree buffers: the root buffer sets the branches of every gated
subtree and of the main tree alike. The clock-pin counts come from a
scratch session that read every clock pin's slew (func, SS, placement
estimate); the project's clock-slew check was not run on these trees.
The smaller trees halve the piles but break the clock-path slew limit at
the main tree's leaves, so the flow keeps BUFx16f. Smaller roots for the
gated subtrees alone, or stronger leaves, is the next step.

Run 25: the committed flow
--------------------------

Run 25 is the flow as committed with this record (24b's limits, padding
and core grid, and M5 straps every 2.7 um over the banks and the context
store), from run 21d's synthesis at seven threads. Its global-route stage
was tried three times with a round on the router's estimate (above), and
the stage's first route and its two rounds on placement estimates, the
committed stage, ran in the last try before it was stopped in the third
round; so no 5_grt.odb of run 25 exists.

.. list-table::
   :header-rows: 1

   * - figure
     - run 25
   * - densest 10 um bin, placed
     - 57%
   * - setup after placement (with its 50 ps margin)
     - met
   * - stage times, floorplan to hold stage
     - 104, 878, 907 and 333 s
   * - hold buffers: tree stage, hold stage (shift, capture, func)
     - 2,709; 50, 219 and none
   * - overflow, first global route
     - 60 (M6 22, M5 20, M4 12, M2 6)
   * - setup before the stage's repair
     - -201.1 ps (260 endpoints)
   * - after the first round
     - -153.3 ps (129)
   * - after the second round
     - -68.0 ps (92)
   * - hold buffers at global route
     - 507 and 124

Not run on runs 23 to 25: a detailed route to the end, the ECO stage,
final, GDS, views and every sign-off check.

