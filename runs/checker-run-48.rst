Runs 48 to 50: the repaired RTL laid out and signed off as open
================================================================

The RTL of 1594425 (the three repairs of design review rows 45 to 47) had
not been laid out. Run 47 had taken the checker through its repair stage
on a clone of 97b26ae. The checker's inputs are the same in content at
cfa3b6d (only the always-on RTL, the bench and the documents changed), so
run 48 starts from a copy of run 47's build folder: synthesis ran again
and gave the same netlist byte for byte, and the stamps let every stage
up to repair stand.

Run 48: `make signoff THREADS=14 RECORD=1` on run 47's repair database
-------------------------------------------------------------------------

Run 47's repair stage (4,658 s at seven threads) ended with no failing
setup endpoint on the router's estimate and hold at -2.1 ps, with a
global-route overflow of 17 (9 on M4, 5 on M6). Run 48 then started the
detailed route at fourteen threads:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 6
     - 8
     - 10
     - 12
     - 13
     - 14
     - 21
     - 27
   * - violations
     - 70,982
     - 26,491
     - 25,585
     - 5,073
     - 2,737
     - 1,234
     - 741
     - 406
     - 227
     - 205
     - 151
     - 2
     - 0
   * - minutes
     - 26
     - 21
     - 19
     - 9
     - 4
     - 3.5
     - 5
     - 9
     - 12
     - 16
     - 25
     - 6
     - 2

The first passes are as in runs 37 and 42, but from pass 8 the passes
grow longer while the count falls, and the processor time of a pass equals
its elapsed time: one worker window holds the pass. The report after pass
10 (the stage writes one every ten passes) places 365 of the 406
violations in x 190-220, y 40-60 um, directly above the fourth queue pair
(x 194 to 211 um). They are M2 end-of-line keep-outs (196 over the whole
block), shorts (75) and end-of-line spacings (47) between signal nets;
three involve a supply net. The cells there are no denser than elsewhere
in the engine band (about 1,450 connected pins and 50 to 65 um2 of cells
in each 10 um square, as in x 40-80 um), and the global route reports no
overflow in that window. It is the same crowding that the third pair's
window had in run 27 (2,056 of 2,153 violations in x 150-170 um), where
holding the rows to 70% let run 29 converge at pass 12, and run 42's last
short lay in this window too (205.1, 49.0 um).

The route nevertheless fell to 32 after pass 19, held 2 from pass 21 to
pass 26 and reached zero after
pass 27, so the clean-up rounds had nothing to take (16,038 s for the
stage). The rest of the flow then ran as committed:

* ECO round: 10 threshold-voltage swaps, every wire kept, worst setup
  +5.1 ps and then +20.6 ps on the extraction (737 s); final report -3.8
  ps hold at FF;
* the top on the routed partition's views: detailed route zero
  violations (218 s), two ECO rounds, final and GDS; the whole flow step
  passed in 18,997 s.

`signoff run` at both levels with `--record` (inside `make signoff`):

.. list-table::
   :header-rows: 1

   * - item
     - checker
     - top
   * - verdict
     - SIGNOFF OPEN (23 passed; open ir, slack, clocks, electrical)
     - SIGNOFF OPEN (28 passed; open levels)
   * - setup at SS
     - +20.6 ps (setup_slack_ns=0.020579)
     - +33.4 ps
   * - hold at FF
     - -3.8 ps on 10 of 24,765 endpoints (ctx_write_data[276] to
       pending_data[92])
     - +7.1 ps
   * - port skew at SS / TT
     - 88.6 ps on 67 of 1,036 port registers / 65.5 ps on 4 (at most
       55.6 ps; worst cfg_bank_wdata[181])
     - passes
   * - slew
     - 12 pins over 320 ps at SS (worst _42858_/B 485.6 ps), 5 at TT, 3
       at FF
     - passes
   * - static drop
     - 0.89% VDD_CHK, 0.75% VSS (at most 0.6%)
     - passes
   * - drc, lvs, routing, crossings, gatesim, equiv, mutants, coverage
     - pass
     - pass

The project's own scripts (lane 3 of `make signoff`: GDS stream case,
hand-off views, scan shift, clamps, SLVT share, utilization, reset,
power cycle, flat timing, clock slew) did not run on run 48. The lane's
first step found the floorplan script of d9ea705 (run 50) in the
checkout and began to lay the checker out again from its floorplan, so
it was stopped. Run 48's routed, ECO and final databases were not
touched.

Run 49: the top on run 48's repair-stage views
----------------------------------------------

To exercise the top's flow and its checks on the new always-on RTL while
run 48's checker routed, the partition's views were written from run 48's
repair database (propagated clocks, placement parasitics) in a scratch
build folder, and the top went through its whole flow to its final
database at twelve threads (`make final-dungloe VIEW_SOURCE=5_grt`, with
the repair database standing in for the global-route one). This is not a
sign-off layout: the views are not the routed partition's.

* stages: place 53 s, tree 133 s, hold in four modes 128 s, global route
  70 s, repair 56 s, detailed route 244 s (zero violations), two ECO
  rounds 751 s, final 36 s (1,560 s in all);
* the flow's final report: no failing setup endpoint, hold +10.8 ps at FF.

`signoff run signoff/dungloe.toml -j 8 --only
crossings,structure,slack,clocks,electrical,sdc,constrained,exceptions,routing,equiv`
on that database passed all ten checks:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 59 s
           note: listed with a reason, and not verified: other/pwr_chk_good
   PASS  slack        78 of 78 items passed, 79 s
   PASS  clocks       26 of 26 items passed, 225 s
   figures: setup_slack_ns=0.035173 hold_slack_ns=0.010832 timed_endpoints=11291

So the crossing entry narrowed to the capture registers holds on a routed
top of the new RTL. Run 48's own top passed the same check (11 of 11
items) in its sign-off run.

Run 50: rows above the fourth queue pair held to 70%
----------------------------------------------------

d9ea705 added a 70% partial blockage over x 190-220 um from the queue tops
to y 65 um, as 23ab44c did for the third pair. Run 50 is `make
repair-checker THREADS=12` from synthesis on a clone of d9ea705 in an empty build folder, run
beside run 48's route.

Run 50 read 53 global-route overflows (run 47: 17) and -212.1 ps setup
at global route, and its repair stage ended with no failing setup
endpoint and hold -1.4 ps on the router's estimate. Its route was not
run. Since run 48 converged without it, the blockage was taken out again
(004f643), and the committed flow is the one that made run 48.

Not run: a hold ECO that adds buffers and routes only their nets (the
round keeps every wire and swaps threshold voltages only), and the
project's scripts listed above.
