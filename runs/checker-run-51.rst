Runs 51 to 55: the RTL of design review row 48 and a flow for drop and port skew
================================================================================

The build folders of runs 47 to 50 were lost with their machine, so no
routed database of run 48 is left. Runs 51 to 55 start from empty build
folders on clean clones.

Run 51: run 47 again
--------------------

`make repair-checker THREADS=7` on a clone of 37e84b0 (the flow and RTL
of run 48) repeated run 47 exactly up to global route: the same gate
copies, 17 global-route overflows (9 on M4, 5 on M6) and -63.3 ps of
setup on the router's estimate. Its repair stage was stopped, since run
47 had already given it. Stage times on this machine: place 535 s, tree
616 s, hold 259 s, global route 771 s.

Static drop at the row ends
---------------------------

We ran the flow's drop script (flow/lib/ir.tcl) on a copy of run 51's
tree database, with signoff's figures for the macros (Liberty power plus
the limits' macro_mw: 8.6 mW a bank, 6.98 mW a queue, 5.55 mW the context
store) and at 1.0 times the estimate. On the placement database the clock
port's buffer still drives the whole clock net, so the placement figures
are not used.

.. code-block:: text

   VDD_CHK  4.18 mV  clkbuf_4_6__f_input667_inner_regs (105.41, 79.65)
            3.88 mV  g_intake[2].u_intake.u_queue.u_regfile
            3.70 mV  clkbuf_macro_15 (213.68, 34.29)
   VSS      3.79 mV  g_intake[4].u_intake.u_queue.u_regfile
            3.73 mV  clkbuf_macro_15
            3.42 mV  max_length18444 (41.31, 6.48)

clkbuf_macro_15 is where signoff put run 48's worst drop (0.89%, 6.2 mV).
It and the first buffer sit at the start of a row beside a macro's
keep-out. Such a row is fed only from the first M5 strap in from its end,
up to 5 um of M1 and M2 rail away: along the row at y 34.29 um the drop
falls from 3.70 mV at x 213.2 um to 1.5 mV past the strap at 217.2 um.
The rail at y 6.48 um under queue 0 is the last one below the queues'
keep-out, and pdngen ended the core's M5 straps 0.5 um short of it, so it
was fed only from beside the pair, about 20 um of rail.

The three changes of 40729df, each tried on the same database with only
the grid rebuilt (clock cells moved first):

.. list-table::
   :header-rows: 1

   * - change
     - worst cell, VDD_CHK
     - worst cell, VSS
   * - none
     - 4.18 mV (row end)
     - 3.73 mV (row end)
   * - clock cells moved in past the strap before each legalization (182)
     - 2.75 mV (under bank 2)
     - 3.42 mV (under queue 0)
   * - and the queue grids' halo below the queues at 1.0 um
     - 2.75 mV
     - 2.77 mV (row end by queue 7)
   * - and one M6 pair under the banks' keep-out
     - 2.54 mV (row end by queue 7)
     - 2.77 mV

The worst nodes are then the queues themselves, 3.88 mV on VDD_CHK and
3.79 mV on VSS (0.55% and 0.54%), against signoff's 0.6%. The estimate
does not use the workload's activity: at clkbuf_macro_15 run 48's signoff
read 6.2 mV, 1.7 times this estimate on the same tree, so only a signoff run on a routed database will
show whether the limit is met. The same halo below the banks changed
nothing there and was not kept.

Port skew at the tree
---------------------

We timed the registers on port paths at SS on the tree's placement
estimate, found as signoff finds them (endpoints of paths from the inputs
but clock and scan, startpoints of paths to the outputs: 1,036, signoff's
count on run 48).

.. list-table::
   :header-rows: 1

   * - tree
     - from the mean (ps)
     - over 55.6 ps
     - latest
   * - run 51 (flow of run 48)
     - -55.2 to +86.1
     - 24
     - configuration write registers on both sides of bank 1 under one
       gate copy
   * - run 52: gate copies split at gaps over 15 um
     - -47.0 to +62.7
     - 75
     - the engines' wait counters, ungated leaves in the south-east corner
   * - run 52's database with late leaves hung one level up (7)
     - -45.4 to +42.4
     - 0
     -
   * - run 53: 40729df from synthesis, RTL of 37e84b0
     - -47.1 to +40.8
     - 0
     - (the flow's own report)
   * - run 54, first tree: the RTL of 2adcb83
     - -59.4 to +64.4
     - 111
     - the engines' state registers early, the wait counters late
   * - run 54: b60ae4e, both ways over four rounds
     - -34.9 to +46.6
     - 0
     - (the flow's own report)

Run 52 is flow/lib/cts.tcl alone on run 51's placement in a scratch
folder, and run 53 `make repair-checker THREADS=7` on a clone of
40729df's flow before its commit, stopped at global route once the RTL of
2adcb83 was ready. Run 48 signed off 88.6 ps at SS on the tree that run 51 repeats, 2.5 ps
over its estimate here, and run 37's signoff read 11.8 ps over its tree's
estimate (runs/checker-run-39.rst), so the margin of 9 ps left at the
late end may not hold after routing.

Run 54: the RTL of 2adcb83 with the flow of b60ae4e
----------------------------------------------------

`make route-checker THREADS=14` on a clone of b46e606, restarted from the
tree stage with b60ae4e's tree (the same clone, pulled).

.. list-table::
   :header-rows: 1

   * - stage
     - run 51 (run 47's flow and RTL)
     - run 54
   * - cells at synthesis
     - 48,714
     - 48,809
   * - gate copies
     - 253
     - 236
   * - clock cells moved from row ends (tree stage)
     - -
     - 149, then 44, 20, 5 and 5 over its legalizations
   * - port registers at the tree, from the mean at SS
     - -55.2 to +86.1
     - -34.9 to +46.6
   * - global-route overflow
     - 17
     - 1
   * - setup at global route (router's estimate)
     - -63.3 ps
     - -70.0 ps (TNS -1.53 ns)

The route then ran to zero violations in 2,486 s at fourteen threads
(run 48: 16,038 s), and `make signoff THREADS=14 RECORD=1` on a0def15 took
it through both ECO rounds and the top (flow step 2,816 s):

* round 1: +8.8 then +20.0 ps setup on the extraction after 39 swaps,
  hold -7.6 ps on the flow's report;
* round 2 (repair_design and hold repair, changed nets routed): 229 cells
  new or changed, 455 nets routed again, DRT-1231 on hot_cmp[8]_reg/SI
  and on ctx_write_data[360]_reg/SE, each instance's nets cleared (clock
  leaf nets among them), done in the third try; hold +4.3 ps, setup
  -69.2 ps (TNS -0.58 ns) on the flow's extraction.

Sign-off of run 54 (`make signoff THREADS=14 RECORD=1` on a0def15):

.. list-table::
   :header-rows: 1

   * - check
     - checker
     - top
   * - verdict
     - SIGNOFF FAIL, 22 passing
     - SIGNOFF OPEN, 27 passing, levels open
   * - slack
     - setup -69.2 ps at SS on 19 of 24,748 endpoints, hold +4.3 ps at FF
     - passes
   * - clocks
     - port skew 60.5 ps at SS on 53 of 1,032 registers (limit 55.6),
       clock-pin slew 60.6 ps at TT on 7 pins
     - passes
   * - electrical
     - 11 pins over 320 ps at SS (_42959_/B 575.6 ps)
     - passes
   * - ir
     - 0.554% (3.88 mV), within 0.6%; failed on its stale pending row
     - passes

The project's scripts passed scan shift (8 chains, 12,590 flops), clamps,
SLVT share, utilization, reset, power cycle, hand-off views and the GDS
stream case. Flat timing failed on the checker's -69.2 ps path and clock
slew on 6 tree pins over 65 ps at SS (worst 69.3 ps,
clkbuf_4_5__f_input667_inner_regs/A).

Run 56: the second ECO round on a routed top
--------------------------------------------

Before run 54 reached its ECO, flow/lib/eco.tcl with eco_route changed
and eco_fix {design hold} ran once on run 55's routed top (6_eco.odb, a
scratch copy of the flow whose top ECO file selected them): 39 cells, 78
nets routed again in the first try with no DRC marker, hold 6.1 to 12.2
ps and setup met on the extraction.

Run 55: the top on run 54's global-route views
----------------------------------------------

`make final-dungloe VIEW_SOURCE=5_grt THREADS=10` in a copy of run 54's
build folder (its first global route), to lay out the always-on RTL of
69e5784 (84 more flops in the fault log) and run signoff's crossings on a
routed top. `signoff run signoff/dungloe.toml -j 8 --only
crossings,structure,slack,clocks,electrical,sdc,constrained,exceptions,routing,equiv`
passed all ten, crossings with 11 of 11 items, setup +31.5 ps and hold
+6.1 ps on those views.

Not run
-------

The per-rail static drop sums at 1.25 times the workload's power were not
made again on run 54.
