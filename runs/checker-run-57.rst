Runs 57 to 59: the re-arm mend laid out, and a hold-only second ECO round
========================================================================

Run 57 takes the RTL of 77e3591 (a re-arm that meets a granted switch is
taken ahead of the switch's record) through the whole flow of 0ba0735 and
sign-off at both levels. Against run 54 the flow changed in three places:

* the second checker ECO round repairs hold alone (44798e9), since run
  54's repair_design in that round cost 89 ps of setup once routed;
* rpt_ready is left free of its case analysis in every flow stage
  (44798e9), so that repair sees the slew of its 138 um net, which
  sign-off counted at 575.6 ps in run 54;
* the tree builder is held to 50 ps of slew instead of 60, and the
  port-register skew step aims at 30 ps instead of 40 (0ba0735).

Run 57
------

`make signoff THREADS=14 RECORD=1` on a clean clone of 0ba0735 with an
empty build folder. Placement ran beside run 58 (eight threads), so its
time is high.

.. list-table::
   :header-rows: 1

   * - stage
     - run 54
     - run 57
   * - synthesis
     - 48,809 cells
     - 48,824 cells, 39 s
   * - placement, tree, hold
     - 509 s, 374 s
     - 877 s, 614 s, 219 s
   * - port registers at the tree (estimate, SS)
     - -34.9..+46.6 ps
     - -29.5..+24.1 ps (1,026 registers, 5 leaves lifted, 12 delayed)
   * - global route
     - 1 overflow, -70.0 ps
     - 1 overflow (M6), -31.8 ps, 681 s
   * - repair on the router's estimate
     - 2,690 s
     - 2,643 s, setup met, hold -10.0 ps
   * - detailed route
     - 0 violations, 2,486 s
     - 0 violations, 2,602 s
   * - ECO round 1 (threshold-voltage swaps)
     - +20.0 ps after 39 swaps
     - +12.7 ps after 11 swaps, hold -10.4 ps
   * - ECO round 2
     - 229 cells, 455 nets, three tries; setup -69.2 ps, hold +4.3 ps
     - 123 hold buffers, 243 nets, first try; setup met, hold +6.0 ps

The flow step took 10,425 s, the checker's sign-off 2,294 s and the top's
1,625 s.

Sign-off of run 57:

.. list-table::
   :header-rows: 1

   * - check
     - checker
     - top
   * - verdict
     - SIGNOFF FAIL, 23 passing
     - SIGNOFF OPEN, 27 passing, levels open
   * - slack
     - setup +13.0 ps at SS, hold +6.0 ps at FF; failed only on its stale
       pending row, since removed
     - setup +25.5 ps, hold +7.8 ps
   * - clocks
     - port skew 43.5 ps (limit 55.6) passes; clock-pin slew 60.6 ps at TT
       on 8 of 11,351 pins (limit 60, ctx_write_data[69]_reg/CLK)
     - passes
   * - electrical
     - 13 pins over 320 ps at SS, 11 at TT and FF, worst _58630_/C1
       351.8 ps
     - passes
   * - ir
     - 0.579% (4.06 mV, limit 0.6%)
     - 0.294% (2.06 mV)

The 13 slew pins are the loads of two nets, each driven by a BUFx6f at one
end of a 94 um span (place9983 with 15 loads, place10028 with 13). The
repair stage read them within the limit on the router's estimate, and the
second ECO round, which no longer runs repair_design, left them. rpt_ready
no longer appears.

The clock-pin slew misses sit on leaves of several engines
(ctx_write_data, stack_cmp, node_cmp and node_bank registers, and one
intake reset register). The flat clock-slew script reads them at 65.0 to
65.6 ps at SS against 65. The tree builder's 50 ps target did not move
them, since the leaf nets' own wires set that slew.

The project's scripts on run 57:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift
     - pass, 8 chains, 12,590 scan flops
   * - clamps
     - pass, 100 outputs, 100 clamps
   * - SLVT share
     - pass, checker 4.74% (3,292 of 69,440 cells), top 0%
   * - utilization
     - 60.69% at final (reported only)
   * - four-state reset
     - pass
   * - four-state power cycle
     - pass, 12,465 cycles, 20 faults matched in the log
   * - hand-off views and the GDS stream case
     - pass, 21 views
   * - flat timing
     - FAIL: hold -7.5 ps at FF in func and both scan modes, from
       u_checker/rpt_source[23]_reg through its clamp to
       u_fault_log.entry_captured[36]_reg; setup +13.0 ps at SS
   * - clock slew
     - FAIL: 8 register clock pins over 65 ps at SS (worst 65.6 ps)

The flat hold miss crosses the partition's boundary. The top's own
timing on the partition's views read +7.8 ps at FF as its worst hold, so
on this path the views read at least 15 ps better than flat timing. The
cause has not been looked into.

Run 58: the hold-only second round on run 54's route
----------------------------------------------------

flow/lib/eco.tcl with the second round of 44798e9, run by hand on a copy
of run 54's 6_eco_1.odb (eight threads): 213 cells new or changed, 423
nets routed again, DRT-1231 twice on the same pins as in run 54, done in
the third try. Setup stayed met (+19.5 ps on the extraction, against
-69.2 ps with repair_design in the round) and hold went from -7.6 to
+4.0 ps. Only rpt_ready's two pins stayed over the slew limit, which is
what led to leaving the port free in the flow.

Run 59: sizing slew drivers in the second round
-----------------------------------------------

Three trials of the second round on a copy of run 57's 6_eco_1.odb:

* repair_design with no margin: it found 3 slew violations on its
  placement estimate and changed nothing, so the two nets stayed at
  351.8 ps;
* the two drivers swapped to BUFx12f with odb's swapMaster, and then with
  replace_cell: the hold repair that follows stopped both times with
  EST-0104 (inconsistent parasitics state), so neither trial reached a
  route;
* in the last trial, register clock pins over 63 ps at SS on the flow's
  extraction were to have their leaf drivers sized up too; the flow's
  extraction read only one pin over 63 ps (65.4 ps, already on a
  BUFx12), where the flat script reads eight over 65 ps.

None of these is in the flow. The electrical and clock-pin slew items stay
open.

Not run
-------

The per-rail static drop sums at 1.25 times the workload's power were not
made on run 57.
