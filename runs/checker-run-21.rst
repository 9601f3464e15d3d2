Checker run 21
==============

Run 19b left the checker at 1,225 overflows and -144.6 ps at global route.
Run 21 changes four things, in four variants that share one synthesis
(RTL of 81062a1):

* The global router's reserve is 0.25 on M2 to M4 and 0.10 on M5 to M7
  (0.25 on every layer before). The reserve stands for pin access and the
  vias of lower layers, and run 16's detailed route left its violations on
  M2 to M4, while M6 over the banks, the only horizontal layer there, held
  the largest overflow.
* The report channel's ready is held at 1 by case analysis, since the top
  ties it high. Its path to a clock gate's enable was -139.8 ps in run 19b.
* The west inputs other than chk_enable are budgeted 350 ps instead of
  450 ps. On run 20's routed top they arrive at most 287 ps after the
  partition's mean register arrival at SS (rpt_rearm[5]); rpt_rearm[5]
  paths were -126.4 ps in run 19b.
* Variants a and b try the trace-input registers 20 ps ahead of the mean
  register arrival (their clock gates moved further up the tree), and
  variants b and d widen the queue band's 40% density limit to x 60 to
  205 um (from 105 to 205 um).

All ran from checkouts with the flow of 94bcd5d plus these changes, into
build folders of their own, a and b side by side at seven threads. Variant
c took variant a's placement and variant d took variant b's, each from the
tree stage with the input-register gates back at the mean; their stage
stamps were copied with the build folder's path changed, the inputs being
the same files.

Results at global route
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 19b
     - 21a
     - 21b
     - 21d
   * - queue band limit from x
     - 105 um
     - 105 um
     - 60 um
     - 60 um
   * - input registers ahead of the mean
     - 0 ps
     - 20 ps
     - 20 ps
     - 0 ps
   * - hold buffers, tree stage
     - 3,239
     - 3,677
     - 4,709
     - 3,249
   * - hold buffers, hold stage and global route
     - 156 and 1,271
     - 147 and 844
     - 183 and 2,559
     - 184 and 77
   * - overflow
     - 1,225
     - 69
     - 17
     - 0
   * - setup before the stage's repair
     - -180.0 ps
     - -197.5 ps
     - -128.7 ps
     - -10.4 ps (69 endpoints)
   * - setup after repair and reroute
     - -144.6 ps
     - -158.2 ps
     - -74.8 ps
     - -89.2 ps (108 endpoints)
   * - standard cells
     - 61,189 (placed)
     - 63,204
     - 66,295
     - 62,318

The reserve took the overflow from over a thousand to tens in every
variant. Run 21d's global route::

   M2  629160  332266  52.81%  0 / 0 / 0
   M4  651551  310378  47.64%  0 / 0 / 0
   M6  897076  417743  46.57%  0 / 0 / 0
   Total ...                  0 / 0 / 0

Moving the input registers ahead did not save hold buffers. The worst hold
paths before repair moved one stage on, to the gather registers that the
input registers feed (g_intake[5].u_intake.gather_data[12]_reg/D at
-97.8 ps in 21a, -135.0 ps in 21b), and the tree stage took 1,000 to 1,460
more buffers than with the registers at the mean (21a against 21c, 21b
against 21d, same placements). The flow keeps them at the mean.

The wider band limit moved the task state out of the queue band: the
paths from it to the engines' hot_cmp registers, -158.2 ps in 21a, are
-74.8 ps in 21b. The flow takes it.

In run 21d the stage's own repair made setup worse. On the router's
parasitics before repair the worst path was -10.4 ps; repair reached
+20.1 ps (101 resizes, 182 buffers from repair_design, 77 hold buffers),
and after the changed nets were routed again it read -89.2 ps. The worst
path then has a BUFx3 (place11247) driving 28.4 fF with a 160 ps slew,
where the placement estimate of a changed net was far shorter than its
new route. This is not yet fixed.

The stage's repair was also tried on run 21d's database with the whole
design routed again afterwards (the first route's settings, critical nets
and resistance-aware) instead of only the changed nets: -85.6 ps, 217
endpoints. So the incremental reroute is not the cause; the nets that
repair makes non-critical lose their priority in the router and come
back longer.

Detailed route
--------------

Run 21b's detailed route was started first and stopped in its second
pass, in favour of run 21d, the committed flow, which then ran alone at
14 threads (route bound 21 passes). The violations after each pass::

   pass      0       1       2       3       4       5       6       7
   21d   87,303  61,154  65,792  44,279  38,322  35,270  33,170  31,719

Passes took 15 to 38 minutes. After the second pass the violations lay on
M2 to M5 (eolKeepOut 9,564 on M2, 8,631 on M4, 5,266 on M3; shorts 4,487
on M2, 3,558 on M4, 3,321 on M3), with M7 nearly clean, although global
route had no overflow. At 1,500 to 3,000 fewer each pass the bound would be reached well
above zero, so the route does not converge on this placement. It was
stopped during its ninth pass, to free the machine for run 22 (below).

A global route with the reserve on M2 to M4 raised to 0.45 (run 21d's
tree-stage database, no repair) moved demand up as intended (M5 from 24%
to 41%, M7 from 12% to 21%) but gave 544 overflows on the horizontal
layers (M6 216, M4 151, M2 139) and -201.5 ps. Horizontal capacity runs short:
over the bank row M6 is the only free horizontal layer, and below it M2
and M4 also serve pin access in the crowded engine band (next section).
The next step is the placement, not the router's settings.

Where the cells are
-------------------

Run 21d's standard cells (67,000 with taps) cover 9,735 um2, 44% of the
rows' 22,135 um2. Their spread is far from even. Cell area per 10 um
square of the global-route database, in percent, from y 0 at the bottom
(x 0 to 240 um from the left)::

    80    0  0  0  9 25 32 20  0  0  0 17 23 25 26 14  0  0  0 26 31 23  5  0  0  0
    70    0  0  0 24 62 75 54 19 20 22 46 68 69 71 35 16 15 18 57 64 64 28 17 20 11
    60    0  0  0 25 61 63 65 80 76 76 68 71 74 83 41 38 40 51 65 85 73 66 64 62 58
    50    0  0  0 28 67 68 63 64 72 77 71 68 68 68 39 49 59 52 72 94 88 71 90 89 65
    40    0  0  0 23 76 94 79 61 65 77 72 65 74 56 34 42 42 44 69 81 64 68 79 73 58
    30    0  0  0  4  8 33 29 27 24  9 23 37 37 41 14  3 21 34 33 13  8 52 63 58 52
    20   23 25 28 16  0 21 21 21 16  0 12 27 28 26  6  0 17 29 29  7  0 48 60 59 44
    10   54 58 63 38  0 20 29 28 13  0  9 29 29 30  9  0 16 30 31 10  0 46 62 59 52
     0   59 82 84 67 48 56 32 35 27 20 22 32 35 35 21 21 26 37 34 24 36 66 63 56 46

The engine band (y 40 to 70 um) runs at 60 to 94%, while the bank
channels above it (15 to 25%, under their 30% limit) and the queue band
from x 60 to 205 um (10 to 40%, under its 40% limit) stay light. The
density limits that moved the crossbar and the task state out of those
areas put every other cell into the engine band, and the tree, repair and
hold buffers are added where their loads are. This is where the detailed
route's violations on M2 to M4 come from, while M7 stays nearly empty.
Spreading the engine band (looser channel and band limits, or a limit on
the engine band itself) is the next placement change, to be judged by
this map and by the detailed route's first passes.

Run 22 tried the first half of that: the channels' limit raised from 30%
to 40% and the queue band's from 40% to 50%, from a new floorplan on run
21d's synthesis at 14 threads, to global route. It did not spread the
engine band, which still runs at 54 to 85% at global route, while the
channels rose only to about 30%. It cost timing and hold buffers instead:

.. list-table::
   :header-rows: 1

   * - figure
     - 21d
     - 22
   * - hold buffers, tree stage, hold stage and global route
     - 3,249, 184 and 77
     - 4,762, 164 and 536
   * - overflow
     - 0
     - 19
   * - setup before and after the stage's repair
     - -10.4 and -89.2 ps
     - -196.3 and -98.9 ps

The flow keeps run 21d's limits. Global placement puts the engine band's
cells where their nets pull them whatever room the limits leave beside
it, so a limit on the engine band itself is what remains to be tried.

Not run on runs 21 and 22: detailed route to the end, ECO, final, GDS, views and
every sign-off check on a routed database.
