Runs 42 to 45: the grid's M3 pads on their tracks, an ECO round that keeps the route, port buffers
=================================================================================================

Runs 40 and 41 (runs/checker-run-39.rst) were in their detailed routes
when their session ended, and neither route survived. Their repair-stage
databases did. These runs start from them, from run 37's route and from
a fresh synthesis. Figures are from the flow's own reports and scratch
timing sessions unless a line names `signoff`.

Run 42: run 41 with the grid's M3 pads on their tracks
------------------------------------------------------

The last violations of the checker's detailed routes sat beside the 0.09
um M3 pads that the M2 to M5 stacks leave under the M5 straps. Run 41's
route (`make route-checker THREADS=7` on its repair database) held one
metal spacing from pass 20 to pass 42, between net10402 and a VDD_CHK pad
at x 201.111 to 201.201 um, y 49.95 um, when its session ended; its wire
on the next M3 track (201.213 um) lay 3 nm from the pad. Run 37's last
violation at pass 30 was a short to another VDD_CHK pad (x 190.31 um). In
run 41's report after pass 10, 44 of 276 violations involve a supply net
(33 on M3, 10 on M4). The pads' centres were 3 nm (VSS) and 15 nm
(VDD_CHK) off the M3 tracks (0.009 um offset, 0.036 um pitch); the kit
sizes M3 shapes to whole tracks, so a pad centred on a track covers three
and leaves the next one at exactly the 0.018 um minimum spacing.
39e788f centres both straps on tracks (offset snapped from the core's
edge, spacing 0.096 um, six tracks between the nets) and fails the
floorplan stage on any pad off its track.

Run 42 is run 41's repair database with the grid ripped up and rebuilt by
the new floorplan's grid commands (scratch script, 15,270 pads, all on
tracks), then routed with the route stage's commands at seven threads
beside run 43, bounded at 34 passes:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 10
     - 12
     - 15
     - 17
   * - run 41 (old grid)
     - 70,932
     - 29,025
     - 28,625
     - 6,024
     - 3,119
     - 1,771
     - 276
     - 117
     - 22
     - 22
   * - run 42 (pads on tracks)
     - 69,216
     - 28,595
     - 26,648
     - 6,238
     - 3,177
     - 2,008
     - 400
     - 189
     - 104
     - 96

After pass 10, 14 of run 42's 400 violations involve a supply net (9 on
M3, 5 on M4), against 44 of 276 in run 41. The signal-to-signal
violations were more and the middle passes slower. The route reached 4
violations after pass 24 and held 2 from pass 27 to its bound, pass 34
(17,833 s at seven threads):

* a metal spacing of 14 nm between a signal wire's end and the bottom
  edge of a VSS pad on the same M3 track (x 233.36 um, y 34.53 um): the
  pads' sides are clean now, their ends are not;
* an M2 short between two signal nets above the third queue pair
  (x 205.1 um, y 49.0 um).

So the aligned pads removed the side spacings, but the route still ends
with violations that its passes do not clear, as runs 36, 41 and 43 did.

Then, in a worktree of run 41's flow with c06e10d's ECO round, the route
stage's stamp written by hand for this scratch run, `make final-checker
THREADS=7` and `signoff run signoff/checker.toml --only
slack,clocks,electrical`:

* extracted before the round: setup -26.1 ps (8 endpoints); round 1
  -1.1 ps, round 2 +18.7 ps, 88 swaps, every wire kept (694 s);
* signoff's slack: setup met (+18.7 ps at SS); hold -8.3 ps at FF on 38
  endpoints and -2.7 ps at TT on 1;
* signoff's clocks: port skew 72.7 ps at SS, 32 of 1,028 port registers
  over 55.6 ps (worst cfg_bank_wdata[159] at 498.3 ps against a mean of
  425.6 ps), TT passes; clock-pin slew 63.9 ps at TT on 17 pins;
* signoff's electrical: 17 pins over 320 ps at SS (rpt_ready and its
  load, then wire ends near 345 ps), 3 at TT and FF.

Runs 42 and 43 share the repair stage's changes and differ in the tree
stage's port-register step: without it 72.7 ps and 32 registers over,
with it 82.9 ps and 212. The step is reverted (8b5f4bf).

Run 43: run 40's repair database routed again, through the ECO round and sign-off's timing
---------------------------------------------------------------------------------------------

Run 40's flow (the tree stage's port-register step, the repair stage's
clock-net split and gated hold margin, the old grid) routed again at seven
threads from its repair database, bounded at 21 passes: 70,974 violations
after pass 0, 6,021 after pass 3, 374 after pass 10, 21 from pass 16 to
18, 2 after pass 19 and 1 after pass 21, in 13,861 s. The one left is a
metal spacing between a signal wire and a VSS pad of the old grid on M3
(x 184.81 um, y 42.1 um).

Then `make final-checker THREADS=7` with the ECO round of c06e10d (swaps
only) and `signoff run signoff/checker.toml --only slack,clocks,electrical`:

* extracted before the round: setup -8.3 ps (4 endpoints), hold -9.6 ps;
* round 1: -7.7 ps on the extraction, round 2: +20.3 ps; 46 swaps, every
  wire kept; the stage took 708 s, final 288 s;
* signoff's slack: every setup item passes (+20.3 ps at SS); hold -9.6 ps
  at FF, 27 of 24,730 endpoints miss by 65.7 ps in all (task-state entry
  from write_held_data, pending_task, a node compare's scan input, the
  fault reporter's hold registers); +2.3 ps at SS and +3.3 ps at TT. Run
  37: -16.4 ps setup (5 endpoints), -14.7 ps hold (264 endpoints).
* signoff's clocks: port skew 82.9 ps at SS against 55.6 ps, 212 of 1,028
  port registers over (worst cfg_bank_wdata[165] at 518.9 ps against a
  mean of 436.0 ps), and 58.8 ps at TT (2 over); clock-pin slew 62.6 ps at
  TT on 17 of 11,337 pins (worst _80931_/CLK). Run 37: 73.9 ps with 12
  registers over, and 75.7 ps on 19 pins.
* signoff's electrical: rpt_ready and its load over 320 ps at SS (448.3
  and 590.0 ps) and one pin at 320.4 ps; this database predates run 45's
  port buffers.

The port skew is worse than run 37's, on many more registers. Run 42
above, with the same repair-stage changes and without the tree stage's
port-register step, reads 72.7 ps with 32 registers over, so the step is
what widened it.

Run 44: an ECO round that keeps the route
-----------------------------------------

Run 39's round (repair on, only the changed nets routed again) stopped
five times in its detailed route with DRT-1231, 24 to 26 minutes a try.
The kit draws each cell's LVT, RVT and SLVT flavours alike except for
their implant layers (the three LEF files differ only in those layers
for the cells compared: DFFHQNx1, BUFx2, NAND2xp5, OA222x2), so a swap
between them keeps the cell's footprint, pins and wires, and needs no
route. c06e10d adds that round (`eco_route none` in flow/lib/eco.tcl) and
makes it the checker's: setup repair with the move sequence `vt_swap`
alone (sizing, buffering, pin swaps, cloning and buffer removal left
out), the extraction read back after each repair, up to four rounds, and
a check that fails on any change but a swap (a new instance, another
size or master, a moved cell, a pin on another net).

Run 44 ran the round by hand at one thread on a copy of run 37's routed
database (the ECO stage's session, `STAGE=6_eco MODE=func`):

* before: setup -16.4 ps at SS (5 endpoints), hold -14.7 ps at FF,
  as in run 37's sign-off;
* round 1: 46 endpoints under the 20 ps margin, 44 cells swapped; +20.3
  ps on the repair's own view, +1.0 ps once the extraction was read back
  (the repair times the swapped cells' nets on placement estimates);
* round 2: 7 endpoints, 6 more swaps, +20.1 ps on the extraction;
* after the session's own extraction of the written database: setup
  +20.1 ps, no failing endpoint; hold -14.7 ps (268 endpoints under 0 at
  FF), unchanged, since the round repairs no hold; the two slew pins of
  run 37 (rpt_ready and its load) unchanged.

A scratch copy of the round with a hand edit that resizes one buffer
(BUFx16f to BUFx12f) stopped on the check: "wire18078 changed from
BUFx16f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L or moved, in a round that
keeps the route".

The failing hold paths were read at FF: their data paths hold 1,119 RVT,
298 LVT and 1 SLVT cells before the capture register, so a swap to a
slower flavour has little to give, and the worst path already carries
eight hold buffers; its capture clock arrives 135 ps after its launch
clock, through a clock gate, two BUFx16f and a BUFx4 wire buffer of 46 ps
(pending_data[310]). Hold is left to the repair stage's margin below the
clock gates.

Run 45: the floorplan and placement stages from synthesis
----------------------------------------------------------

`make place-checker THREADS=1` in a clean build folder with the floorplan
of 39e788f and the placement stage of 86e1b15 (1,027 s for placement):

* grid: 15,270 M3 pads under the M5 straps, all centred on M3 tracks.
  A scratch copy with the strap offset 12 nm off stopped on the new check
  ("VDD_CHK M3 pad at x 244.389 um is off the M3 tracks").
* port buffers: 668, two of them added beside ports that buffer_ports
  passed over (rpt_ready among them: the functional SDC holds it at 1);
  five that repair had removed were put back at their ports. Setup met
  at the stage's end (0 failing endpoints).
* an earlier form of the stage that only left buffer removal out of
  setup repair lost rpt_rearm[1]'s buffer all the same and stopped on the
  check; one that marked the buffers dont_touch stopped in timing-driven
  placement with RSZ-3006 (no buffer could be inserted between a port and
  its buffer).

What was not run
----------------

* Run 42's two remaining violations were not repaired.
* Runs 42 and 43 ran their grids and tree stages as the runs they start
  from did: neither is the committed flow of 86e1b15 from synthesis, and
  no `make signoff` ran on these commits. Sign-off ran only its slack,
  clocks and electrical groups on run 43.
* The project's own scripts (flat timing, clock slew, scan, power cycle)
  did not run on runs 42 to 45.
