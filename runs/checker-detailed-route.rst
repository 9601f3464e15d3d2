Detailed route of the checker (run 11)
======================================

The partition's global route of run 11 (1,421 overflows) went into
detailed routing at eight threads with the route stage's settings. The
run was stopped in its sixteenth pass, 3 hours 45 minutes in, with 232
violations left and each pass slower than the last. No routed database was
written.

====== ============ ============
pass    time (min)   violations
====== ============ ============
0       30.7         62,339
1       34.7         21,885
2       27.6         19,624
3       13.0         2,813
4       5.7          1,379
5       4.2          933
6       5.1          847
7       6.2          771
8       5.5          566
9       9.3          516
10      10.9         337
11      9.4          284
12      13.5         259
13      15.8         240
14      21.3         232
====== ============ ============

The report after pass 10 places 331 of its 337 violations in one window of
20 by 20 um, x 150 to 170 um and y 40 to 60 um in the partition's
coordinates: above the third queue pair (x 145 to 162 um, top at y 36.6 um)
and below bank 2 (bottom at y 75.3 um). They are end-of-line keep-out (166),
shorts (67), metal spacing (40), end-of-line spacing (35) and cut spacing
(18), mostly on M2 and M3. The global route had overflow over the same
queue pair (runs/checker-global-route-timing.rst), and 16 of the 25 nets
with the worst routed delay pass there.

Run 15 added a 50% placement density limit over x 140 to 175 um, y 38 to
72 um, during global placement, with the other changes that the global-route
study ranked first, and cut global-route overflow to 419. Its detailed
route at ten threads ended its first pass with 63,275 violations in 30
minutes (run 11: 62,339) and was then stopped, so whether the window above
the third queue pair now routes is not known.

Run 16, the first clean build with these settings, left 1,933 global-route
overflows, most of them at and beside the third queue pair, below the
half-density band. Its route was bounded at three passes (70,662, 28,428,
25,779 violations, 23 to 25 minutes a pass at 12 threads) and its
remaining violations spread over the whole engine band
(runs/first-full-pass.rst).
