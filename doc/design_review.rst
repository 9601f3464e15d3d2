Dungloe-CFM design review
=========================

Each row is a fault shown by working a concrete case through the plan, rows 1
to 21 before design work, rows 22 to 27 in a second pass, and rows 28 on
from the reports of the first full pass, with the fix now in the
specification and the run that covers it. A run marked planned has not
been made yet. Bench runs named here pass on the current commit; the flow runs are
recorded in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - All eight cores switch task in one cycle with empty queues. The
       single-port context store answers one switch a cycle, so the last
       core's first check reaches flt_core near edge 14.
     - serious
     - Hot state of every task in flops (valid, node pointer, depth, top
       three stack entries), switch-in reads served before write-backs.
     - bench run fault_latency
   * - 2
     - After a wake the valid bits in the store are unknown, so a record of a
       task that was not rewritten drives an unknown to flt_core. After reset
       every core held task 0, so a first task-0 record was not a switch.
     - serious
     - Valid bits in flops cleared by the checker reset, and a core state
       with no current task.
     - bench run power_loss, bench run resets; four-state power-cycle run on the placed netlists (make check-power-cycle: 11,177 cycles, a park and a loss, no unknown at any VDD flop or output); and on the final netlists of run 16 (11,177 cycles, 15 faults matched, no unknown at a top output or always-on state element)
   * - 3
     - A return made just before a task switch, or any return at two
       engines, sets the fault register at edge 10.
     - serious
     - Queue bypass from the gather register to the record register, which
       gains two edges, and ENGINES fixed at 4 (row 26).
     - bench run fault_latency
   * - 4
     - Cores 0 and 1 share bank 0 with core 4 and core 0 loses every retry.
       A lost compare that had already popped the stack corrupts it.
     - serious
     - A losing core commits nothing. The retry rule that was added here
       is replaced by row 22.
     - bench run shared_code
   * - 5
     - An offending record accepted one cycle before pwr_park_req is
       isolated before its fault is set, and every queued record is lost.
     - serious
     - A park stops credits, lowers chk_ready, drains every stage and writes
       the contexts back before it isolates.
     - bench run park_wake
   * - 6
     - A stream idle at the park holds 64 credits, the intake returns 64
       more after the wake, and a burst overruns the queue.
     - serious
     - Always-on counter per stream, and the wake returns only the credits
       the fabric is missing.
     - bench run park_wake
   * - 7
     - A task preempted at depth 2 resumes after the wake against a fresh
       context and faults on legal flow.
     - serious
     - Contexts written back at the park, CTRL.SAVE holds the park until
       software has read them, and software restores them with the program.
     - bench run park_wake; four-state power-cycle run on the placed netlists (make check-power-cycle: 11,177 cycles, a park and a loss, no unknown at any VDD flop or output); and on the final netlists of run 16 (11,177 cycles, 15 faults matched, no unknown at a top output or always-on state element)
   * - 8
     - Context writes were allowed only with checking disabled, so restarting
       one faulted task stopped every stream and gave seven false faults.
     - serious
     - CTX_WRITE accepted for any task current on no armed core, and re-arm
       leaves the core with no current task.
     - bench run rearm
   * - 9
     - rst_cfg_n falling between clk_cfg edges lets a handshake complete into
       a slave in reset, and a checker read pending at isolation never gets
       RVALID.
     - serious
     - Ready and valid held low by the asynchronous assertion, and SLVERR for
       a checker access pending at isolation or checker reset and for
       clk_core registers in reset.
     - bench run resets, bench run power_loss, bench run axi
   * - 10
     - About 1,900 crossbar wires cross between the engine pairs against
       about 710 usable tracks in a 28 um band.
     - serious
     - Only the 230 used bits wired; banks 1 and 2 face one middle channel so
       a far bank's data crosses one bank, not two; a 30% partial blockage
       keeps the crossbar out of the channels' upper part, so its buses run
       in the engine band; sparse M6 straps over the banks.
     - global route of the first placed checker overflowed by 4,899 over the
       inner banks; with the middle channel but no blockage, 12,895 over
       bank 1 (runs table, runs 2 and 10); the blockage's run is in the runs
       table (run 11)
   * - 11
     - Hold closed at 8 ps in each level fails flat, because hold inside the
       block reads 4 to 6 ps worse and views written with the driving cell
       hide about 25 ps.
     - serious
     - The checker closes hold at 14 ps, its views are written one corner per
       session without set_driving_cell, and the flat script judges 8 ps.
     - flat timing script on the placed netlists with ideal clocks (make
       flat-timing): the boundary hold margin of 8 ps is applied in every
       mode; on the routed netlists and SPEF files of run 16 it fails: hold
       into the partition -31.0 ps and out of it -25.1 ps at FF, where the
       partition's views give the top -6.0 ps (runs/first-full-pass.rst)
   * - 12
     - With banks in R0 or MY the address pins are 80 um up the macro, and
       the farthest engine needs about 210 um in its compare cycle (about
       1.15 ns in RVT at SS).
     - serious
     - Banks in R180 (banks 0, 1) and MX (banks 2, 3) with their address
       pins at the south end, and LVT on the loop.
     - placed timing of the loop at SS: -8.2 ps after setup repair, -3.9 ps
       after the clock tree and repair, -231 ps on global-route parasitics
       before any repair there (runs table, run 11); -454.9 ps on the
       routed partition of run 16, whose worst paths run from intake 0 to
       engine 0's match registers (open)
   * - 13
     - Five VDD_CHK bumps carry about 13 mW each while M8 and M9 went mostly
       to VDD, giving about 4% drop on VDD_CHK.
     - serious
     - M8 and M9 shared by current (at least a fifth each for VDD_CHK and
       VSS), and the drop split 0.6% checker and 1.8% top.
     - IR runs at 1.25 times the estimated power (runs table, runs 7 and
       11): the top holds its share (1.39% worst); the checker, with M6 now
       over the bank row and M5 every 2.7 um, gives 0.67% (VDD_CHK) and
       0.62% (VSS) against 0.75%; signoff's ir check in run 16: the top
       passes, the checker reads 1.87% (VDD_CHK) and 1.72% (VSS) against
       0.6%, worst at the third and fifth queues (open)
   * - 14
     - The reset synchronizers need DFFASRHQNx1, which has no scan twin.
     - minor
     - They and the pwr_chk_good synchronizer are the only non-scan flops,
       bypassed in scan_mode.
     - scan shift simulation on the placed netlists (make check-scan):
       chains 0 to 5 of 1,928 to 1,929 flops, 6 of 930 and 7 of 156 shift
       through, and again on the final netlists of run 16
   * - 15
     - Clamps rose only when pwr_chk_good fell without a park request, and a
       dip shorter than a cycle went unseen.
     - minor
     - Clamp whenever pwr_chk_good is low, and hold a loss in a latch until
       the wake.
     - bench run power_loss; four-state power-cycle run on the placed netlists (make check-power-cycle: 11,177 cycles, a park and a loss, no unknown at any VDD flop or output); and on the final netlists of run 16 (11,177 cycles, 15 faults matched, no unknown at a top output or always-on state element)
   * - 16
     - The offset between the clk_core and clk_cfg ports had no budget.
     - minor
     - 20 ps budget in the integration notes, entered as inter-clock
       uncertainty (values corrected in row 27).
     - flat timing script on the placed netlists at SS and FF in func and
       func_chk_off: 86.7 ps setup into clk_cfg, 53.3 ps into clk_core and
       28 ps hold both ways read from the path reports; the same
       uncertainties on the routed netlists of run 16
   * - 17
     - A task migrating while its old queue drains faults as current on two
       cores.
     - minor
     - The switch waits until the old core switches away, with a limit
       (1,024 cycles since row 23).
     - bench run migration
   * - 18
     - The cell ceilings and the 53% utilization could be read two ways.
     - minor
     - Estimates 44,000 and 6,000, locked 88,000 and 12,000, utilization
       over both levels measured by our own script.
     - utilization script on the first placed design (53.0% at synthesis,
       56.6% placed); signoff's size check passes at both levels (run 16)
   * - 19
     - Records waiting in a queue were excepted from the 9-cycle limit with
       no bound of their own.
     - serious
     - Two bounds: 9 cycles from acceptance with an empty queue, and 7 from
       the cycle the record leaves its queue.
     - bench run fault_latency
   * - 20
     - The rate floor of 990 records per 1,000 cycles per engine had no
       stated reason and hid lost slots.
     - minor
     - Raised to 995, the 0.5% covering the edges of the counting window.
     - bench run workload
   * - 21
     - The configuration port as a fifth crossbar requester made it 5x4 and
       competed with the engines.
     - minor
     - A bank-side mux used only while checking is disabled.
     - bench run axi
   * - 22
     - All eight cores share bank 0 with one pointer for both slot phases.
       The grants settle into cores 0, 5, 2, 7 and repeat, so cores 1, 3, 4
       and 6 are never served, while the total rate still looks normal.
     - serious
     - One round-robin pointer per bank for each slot phase, moved only by
       grants in that phase, and the shared-code run checks every core's
       progress.
     - bench run shared_code
   * - 23
     - Task T moves to core 1 while two of its records are still queued on
       core 0 behind another task, so core 1 takes T's saved node pointer
       before those records have moved it and a correct program faults. With
       T current on core 0 and eight cores in one bank, the drain takes 512
       cycles but the wait faulted at 256.
     - serious
     - In part. The wait limit is 1,024 cycles, from the longest drain of
       544. Queued records of a task already current elsewhere stay
       unordered, and software moves a task only after the old core has
       retired a branch of another task and 600 cycles have passed.
     - bench run migration (the queued-record part stays open)
   * - 24
     - rst_core_n alone while the fabric holds 30 credits and 34 records are
       queued. With no ready signal the fabric keeps sending into logic in
       reset, and either restart value of the counter leaves the stream
       stopped or its queue overrun.
     - serious
     - rst_core_n also resets the fabric's stream ends, both sides start with
       no credits, and the always-on credit logic returns 64 per stream. With
       pwr_park_req high at the release, the rest come with the refill after
       the next wake.
     - bench run credits, bench run resets
   * - 25
     - pwr_chk_good falls while a credit pulse is high. The nearby counter
       samples the clamped 0 and the distant fabric samples 1, so each such
       loss leaves the fabric one credit over its queue after the wake.
     - serious
     - Each clamped credit passes two VDD flops on clk_core, and both the
       port and the counter take the second flop.
     - bench run power_loss; signoff's crossings check passes in run 16 with the clamped outputs listed under scheme other (taken on its reason, not verified); the entry names its registers, the first credit flop and the other capture registers, and on the synthesized netlist the check finds pwr_chk_good reaching no other register outside its synchroniser; four-state power-cycle run on the final netlists of run 16
   * - 26
     - With three engines, three cores of one engine each take a wrong return
       that is also a switch. Their six slots end at edge 8, the return check
       at edge 9 and flt_core at edge 10 (edge 12 with two engines), yet
       ENGINES was to follow the cell count.
     - serious
     - ENGINES fixed at 4, and the rule that set it from the first synthesis
       removed.
     - bench run fault_latency, bench run workload
   * - 27
     - The 20 ps offset entered as inter-clock uncertainty replaces the
       capture clock's own, so a clk_core to clk_cfg path is checked with
       20 ps instead of 86.7 ps and can miss by up to 57 ps while sign-off
       passes.
     - serious
     - Inter-clock uncertainty of 86.7 ps for setup into clk_cfg, 53.3 ps
       into clk_core and 28 ps for hold both ways.
     - flat timing script on the placed netlists at SS and FF in func and
       func_chk_off: 86.7 ps setup into clk_cfg, 53.3 ps into clk_core and
       28 ps hold both ways read from the path reports; the same
       uncertainties on the routed netlists of run 16
   * - 28
     - Run 16, routed checker, worst setup paths: -454.9 ps over 22 levels
       from intake 0's gather register through the queue bypass and the
       record select to engine 0's match and first registers, and from the
       record's task field to hot_cmp. The successor match and the hot-state
       read of the bank cycle started from intake registers beside the
       queue, across the distance to the engine band.
     - serious
     - The record is registered in the engine before the compare. At the
       end of a core's compare cycle the engine keeps the record that it
       compared and registers the intake's look-ahead, and in the bank cycle
       the registered take picks one of them. The intake keeps only the
       record register's valid bit. The loop, the rate and the fault path
       are unchanged, because the look-ahead is loaded at the same edge as
       the gather register.
     - all twelve bench runs on this RTL (fault_latency_cycles 8,
       records_per_kcycle 3,996 over four engines); synthesis of the
       checker alone, 49,467 cells before and 48,959 after, with no path
       left from an intake register to match, first, hot_cmp or the
       engine's record register (OpenSTA on the synthesized netlist,
       without wires); routed timing planned
   * - 29
     - Run 16's checker tree: clock-pin slew 276 ps at TT on 843 pins, a
       setup skew of 350 ps at the tree stage, and the macros hung on the
       nearest register's leaf, so every macro input missed its 50 ps hold
       (1,106 buffers at the context store's write inputs).
     - serious
     - A 65 ps clock-path slew limit at SS in every SDC, the tree built to
       it (specification, section Clock trees), and each macro clock pin on
       its own buffer ahead of the registers.
     - run 17, tree stage: macros 37 to 47 ps ahead of the registers at
       FF, no hold buffer at a macro input in the hold stage (228 buffers in
       all, 1,234 in run 16); routed tree and the clock-slew script on it
       planned
   * - 30
     - Shift paths between registers of different clock gates cross two
       subtrees. With placement's band order 3,802 of 4,013 shift-path hold
       misses before repair were such hops.
     - moderate
     - The tree stage stitches the partition's chains again with each
       gate's registers together.
     - run 17, tree stage: 1,992 hold endpoints before repair, against
       5,542 with the band order; scan shift on a final netlist planned
   * - 31
     - The third queue pair's band: the regfiles block M2 to M4, and the
       horizontal wires that cross the pair overflow by about 1,200 in runs
       16 and 17, with gated clock leaves 60 um long along the band.
     - serious
     - Clock gates copied per 40 um of spread registers, the trace input
       registers' gates moved up the tree to the mean arrival, and the
       queue band from x 105 to 205 um held to 40% so that the task state
       moves up beside the engines. Queues 4 um higher made it worse and
       were taken back.
     - global route of runs 18 (3,638 overflows), 19a (1,063) and 19b
       (1,225, the third pair down from about 1,200 to 150, the crowding
       moved to x 90 to 110 um); zero overflow not reached
   * - 32
     - The partition's fast view gave the top hold values 11 to 25 ps short
       of flat timing (write_timing_model drops the derates), and the top's
       offset chains aimed at the partition's latest register instead of its
       mean, so flat hold into the partition read -31.0 ps where the views
       read -6.0 ps.
     - serious
     - Setup and hold values of the view taken from the derated session,
       and the offset aimed at the mean latency written beside the view.
     - scratch rerun of the FF view on run 16 (trc2_data[21] +35.3 to
       +19.0 ps on the view); flat timing after a full top run planned
   * - 33
     - The GDS lost 13 short wire stubs of the routed checker, because the
       DEF reader joins 3 nm end segments.
     - moderate
     - Net wires streamed from the database's own shapes, with a check
       that fails on any missing or extra shape.
     - run 16's checker streamed again: 13 stubs present, signoff's
       gds/wires item passes in drc and lvs; tests/cases/gds_wire_end_trimmed.py
       fails as it must
   * - 34
     - Global placement raised its target density for every bin in every
       checker run up to 22 (GPL-0302, 0.67 to 0.77), because the density
       limits on the bank channels and the queue band left the free rows
       too small for the padded cells at 0.6. The engine band then filled
       to 77% of its padded rows (60 to 94% of the rows in cells at global
       route), and the detailed route stalled above 30,000 violations.
     - serious
     - Limits that the free rows can hold at the 0.6 target (channels 60%,
       queue band 80%), one site of padding in every legalization, and the
       core's M5 straps every 5.4 um instead of 2.7 um.
     - run 24b (runs/checker-run-24.rst): densest placed bin 59% (73% in
       run 21d); detailed route 57,264 violations after the first pass
       (87,303) and 3,227 after the eleventh (31,719 after the eighth in
       run 21d); a routed checker of the flow is planned
   * - 35
     - The tree stage builds a tree under each of the 370 clock gates with
       the root buffer, BUFx16f, for its root and branches (1,236 in run
       24b). Beside gates that sit together above the queue pairs they fill
       up to 33 um2 of a 100 um2 bin, and run 24b's last 3,227 route
       violations lie in those bins, 2,747 above the third pair.
     - serious
     - Every cell of a gated subtree moves onto one of its registers, away
       from clock cells already there, and the subtree buffers are sized
       from BUFx4 up to a 50 ps slew at SS. A tree on BUFx8 throughout had
       left 265 clock pins over the 65 ps limit and was dropped.
     - runs 26 and 27 (runs/checker-run-26.rst): fullest bin's clock cells
       45 -> 10 um2, fullest bin 83% -> 65%, tree-stage hold buffers
       2,709 -> 2,807; run 27's route after eleven passes: 3 and 1
       violations above the second and fourth pairs (105 and 98 in run 24b)
   * - 36
     - Above the third queue pair (x 150-170, y 40-60 um) the task state's
       registers (spread over x 113 to 241 um) and their read logic add
       about 200 nets to the crossbar's east-west traffic: 844 nets cross
       there against 582 above the second pair. The global route overflows
       there by one track on gcells of 20 to 24, and 2,056 of the 2,153
       violations left after eleven passes of run 27's route lie there.
     - serious
     - The window's rows (x 145-175, y 38-65 um) are held to 70% from
       the floorplan on, which takes cells and their pins out of it: its
       horizontal guides fall from 87-104% of the tracks to 79-91%, the
       level of the bins beside it that routed clean. A global-route
       reserve over the window instead raised the overflow from 36 to 481
       (run 30) and is not in the flow.
     - run 27's route report after pass 10, its global-route congestion
       report, a cell count and a count of crossing nets in the window
       (runs/checker-run-26.rst); run 29 (runs/checker-run-29.rst): zero
       violations after pass 12 (1,790 in run 27), 86 after pass 7
       (2,993)
   * - 37
     - Each queue's M4 supply rails are 96 nm high, and pdngen joins them
       to the queue grid's 0.312 um M5 straps with five V4 cuts, whose M4
       pad is 0.312 x 0.096 um. In the top's GDS the queues are empty
       cells, so each pad stands alone and breaks M4.W.3, while the
       partition's own drc sees the queues' pins around the pads.
     - moderate
     - The queue grid's M4 to M5 connections take two cuts
       (add_pdn_connect -max_columns 2), the 0.104 x 0.024 um pad of the
       banks' vias.
     - run 32t's top drc: 459 markers, each on the pad of one of the
       1,480 five-cut arrays (geometry read from the markers and the
       merged GDS); the new floorplan has no five- or four-cut V4 array
       (29,742 two-cut vias); the flow's drop estimate on a placement of
       it reads 0.52% / 0.50% against 0.47% / 0.48% for run 29's; a
       routed run and the top's drc planned
   * - 38
     - The repair stage after global route judged timing on the router's
       estimate with the platform's layer values, which put the long nets
       of the dense engine band 12 to 19% under their extracted
       capacitance, and the gated subtrees were sized on placement
       estimates only. Run 29's stage left 0.0 ps, and its route read
       -69.6 ps setup and -22.0 ps hold.
     - serious
     - The repair stage raises the signal layers' capacitance by 20%,
       sizes the clock-net drivers on the router's estimate to a 50 ps
       slew, repairs to 30 ps setup and 8 ps hold margins, and repairs
       setup again after the hold buffers.
     - per-endpoint slack and per-net capacitance on run 29's estimate and
       extraction (runs/checker-run-34.rst): setup loss 33.3 ps median,
       103.6 ps worst; run 34 (margins alone) stopped at 6,831 hold
       buffers; run 35 with the new stage (less its second setup pass)
       reads -9.9 ps setup and -10.4 ps hold in signoff's slack, and run
       37 (the whole stage, from a clean checkout) -16.4 ps and -14.7 ps on
       the flow's extraction (runs/checker-run-37.rst)
   * - 39
     - The last hold misses of the routed checker are registers whose
       capture clock comes through a clock gate and its subtree while the
       launch clock comes through the register tree. The gated tree's
       wires come out about 18% longer than their global-route guides
       (78.1 ps of wire delay extracted against 61.9 ps estimated on the
       worst path), so a flat hold margin in the repair stage does not
       reach them.
     - serious
     - The repair stage keeps 10 ps more hold margin on the registers
       below a clock gate. The ECO round that routed only its changes
       stopped about once per 500 changed instances on DRT-1231, so the
       checker's round now changes no wire and repairs no hold (row 44).
       Open: 27 endpoints still miss by up to 9.6 ps once routed (run 43).
     - run 35's 39 misses timed on the estimate and on the extraction
       (10 to 26 ps lost each); run 38, the ECO round on a copy of run 35's
       route, repaired to +6.0 ps hold on its estimate and stopped in its
       route three times (runs/checker-run-37.rst); run 39, the round as a
       flow stage on run 37's route, 2,699 changes and five stops; run 41,
       the repair stage with the gated margin, 4,641 hold buffers and
       +8.0 ps on its estimate (runs/checker-run-39.rst); run 43 routed
       with the margin: hold -9.6 ps at FF on 27 endpoints in sign-off
       (run 37: -14.7 ps on 264), the round now mending setup only
       (runs/checker-run-42.rst)
   * - 40
     - Registers on port paths below clock gates with subtrees of their
       own arrive late against the port registers' mean, from which the
       port budgets count: run 37's task-state entries and configuration
       write registers read 52 to 62 ps late at SS at the tree stage and
       up to 73.9 ps in sign-off (at most 55.6 ps).
     - serious
     - The tree stage moves the clock gate of each group whose port
       registers arrive more than 25 ps after their mean at SS up the
       tree, one buffer a round, at most two.
     - run 40 (runs/checker-run-39.rst): -59.4 to +58.6 ps before the
       step, -56.6 to +43.5 ps after it on the tree stage's estimate; run
       43 (runs/checker-run-42.rst), routed with the repair stage's
       changes: 82.9 ps at SS in sign-off, 212 of 1,028 registers over
       (run 37: 73.9 ps, 12), worse; run 42, the same repair-stage changes
       without the step: 72.7 ps, 32 over. The step is reverted (8b5f4bf),
       and the row stays open.
   * - 41
     - Clock nets whose driver is already at the largest size stay over
       the slew target: upper-tree nets of 15 to 18 leaf buffers and
       gated-subtree nets over 95 to 126 um. In run 37, 27 such nets
       stayed over 50 ps at the repair stage, and 38 tree pins read over
       65 ps at SS once routed (96.1 ps at worst).
     - moderate
     - The repair stage splits each such net once, with a BUFx12 at the
       midpoint between the driver and the far half of its loads.
     - run 41 (runs/checker-run-39.rst): 5 nets over 50 ps after the
       sizing rounds, 26 split; run 43 routed (runs/checker-run-42.rst):
       clock-pin slew 62.6 ps at TT on 17 of 11,337 pins in sign-off (run
       37: 75.7 ps on 19), still over 60 ps.
   * - 42
     - The M2 to M5 stacks under the partition's M5 straps leave a 0.09 um
       M3 pad each, 3 nm (VSS) and 15 nm (VDD_CHK) off the M3 tracks, so
       the next track's wire lies 3 to 15 nm from the pad, under the
       0.018 um minimum spacing. The detailed route's last violations sat
       there: run 41 held one metal spacing to a VDD_CHK pad from pass 20
       to pass 42, run 37's last at pass 30 was a short to another, and
       44 of the 276 violations in run 41's report after pass 10 involve
       a supply net (33 on M3, 10 on M4).
     - moderate
     - The straps' centres sit on M3 tracks (offset snapped, spacing
       0.096 um, six tracks between the two nets), so a pad covers three
       tracks and leaves the next at the minimum spacing; the floorplan
       stage fails on any pad off its track.
     - floorplan stage from synthesis: 15,270 pads, all on tracks; with
       the offset 12 nm off, the stage stops. Run 42 (runs/checker-run-42.rst):
       run 41's repair database with the grid rebuilt, routed: 14 of 400
       violations after pass 10 involve a supply net (run 41: 44 of 276);
       2 held from pass 27 to pass 34, one a wire end 14 nm below a VSS
       pad on the pad's own track, one an M2 short between signals. Open:
       the last violations at the pads' ends, which the passes do not
       clear.
   * - 43
     - rpt_ready has no port buffer: buffer_ports passes over it, since the
       functional SDC holds it at 1, and the port drives the wire to its
       only load itself (run 37: 428.6 ps of slew at the port and 597.3 ps
       at the load at SS in sign-off, over the 320 ps limit; the checker's
       electrical row). Setup repair at placement also removes port
       buffers (five in run 45).
     - moderate
     - The placement stage gives every signal port but the scan ports a
       port buffer, puts back at its port each one that repair removed,
       and fails if one is missing. Leaving buffer removal out of setup
       repair did not keep them, and dont_touch buffers stopped
       timing-driven placement with RSZ-3006.
     - run 45 (runs/checker-run-42.rst): 668 port buffers, 2 added, 5 put
       back, setup met; the earlier form stopped on the check. Open: the
       routed electrical figure.
   * - 44
     - The ECO round that routes only its changes stops on DRT-1231 about
       once per 500 changed instances (run 39: five stops in five tries of
       24 to 26 minutes each), which a closing run cannot afford.
     - serious
     - The partition's round changes no wire: it mends setup by swapping
       cells between the kit's threshold voltages, whose layouts differ
       only in their implant layers, reads the extraction back after each
       repair, and fails on any change but a swap. Hold is left to the
       repair stage's margin below the clock gates.
     - run 44 on run 37's route (runs/checker-run-42.rst): setup -16.4 ps
       (5 endpoints) to +20.1 ps on the extraction with 50 swaps in two
       rounds; hold -14.7 ps unchanged; a resize in the round stops it;
       run 43: -8.3 ps to +20.3 ps in sign-off's slack with 46 swaps
   * - 45
     - Core c runs task U through four legal records, then sends a record
       of a task never written (cause 1), or core b waits 1,024 cycles for
       a task held by core a (cause 8). The faulting switch ends the slot
       without writing U (or b's old task) back, and the re-arm writes
       nothing back, so the task's next switch-in on any core takes up its
       context from before the four records.
     - serious
     - A switch that faults with cause 1 or 8 saves the old task as any
       switch does, at once or, while the leave is blocked, in the first
       compare cycle in which it is free; until then the core still owns
       the task (interface, Verdict rules).
     - bench run rearm (switch_save: every core, depths 2 to 6, four core
       pairs for cause 8, causes 2 to 7 as a control); fails on the RTL
       before the fix with 12 errors, as do shared_code, fault_latency,
       resets, park_wake, migration and random once the model saves the
       old task on every switch
   * - 46
     - Every stream offers a record in every cycle it holds a credit, each
       naming another task than the one before. The context store then
       never has a cycle with no switch-in read or write-back, and a
       CTX_READ or CTX_WRITE waits for ever, with every AXI access behind
       it (0.705 switches per cycle and above).
     - serious
     - A context command that has waited gets a turn of its own at the
       store: switches to a written task wait from its sixth cycle, and in
       its eighth the reads wait and it goes, after one queued write-back
       of its task (specification, Configuration port; interface, Checker
       window).
     - bench run axi (ctx_starve, 0.88 switches per cycle): CTX_READ and
       CTX_WRITE answered 22 cycles after their handshakes against the
       bound of 24; before the fix, not in 2,000 cycles
   * - 47
     - pwr_chk_good falls in the cycle of a fault report, of the drain's
       end or of a checker-window answer. The clamp output can fall
       between the setup times of two registers that read it (the log's
       tail and count, the sequencer's state bits, the bridge's state and
       data), so they disagree: a log that names other faults than it
       counts, a park acknowledged without the loss, a read answered OKAY
       with part of its data cleared.
     - serious
     - Each clamped output that reaches more than one register passes one
       VDD register first; the bridge holds the port's answer two cycles
       and turns it into SLVERR if the synchronized loss rises; ISOLATE
       lasts two cycles so that a fall before the isolation reaches the
       sequencer (specification, Credits across isolation and Power
       domains).
     - signoff's crossings check with the pwr_chk_good entry narrowed to
       its capture registers: 781 unlisted crossings on the RTL before the
       fix, none after (synthesized top); bench run power_loss
       (loss_events: a loss swept across reports, the drain's end and
       window answers), which failed before the fix on a fall one cycle
       before pwr_park_ack rose
   * - 48
     - Known gaps left by rows 45 and 47. A re-arm that reaches a core
       while the save of row 45 is still blocked (a few cycles after the
       fault) writes nothing back, so that save is lost, and clearing
       CTRL.CHECK_EN in that window loses it too. When a re-arm meets a
       switch that goes ahead in the same compare cycle, the engine's
       ownership drops one cycle before the write-back shows at the
       context port, so another core could take the task up from its
       stale hot state in that cycle. The owed-credit count still reads
       the credit clamp directly and can end one low, which the wake's
       resync rewrites. After a loss the last log entry can have bits
       cleared.
     - moderate
     - A re-arm or a disable no longer clears an owed save: the core
       keeps the old task, its switch-in read and its ownership until the
       write-back is queued, and a record that it takes meanwhile is a
       switch that waits for that write-back (interface, Verdict rules).
       A clear also leaves the core's live bit set in the bank cycle in
       which a leave is queued, so the owner view holds the task in the
       cycle that issues the write. The fault log holds each captured
       report two cycles and drops it if the synchronized loss rises, as
       the window bridge does with its answer (specification, Credits
       across isolation). The owed-credit count is stated in the
       specification.
     - bench run rearm (clear_during_save: ARM and CTRL.CHECK_EN cleared
       2 to 6 edges after a faulting switch whose save waits, 30 and 15
       cases, then CTX_READ of the old task against the model), which
       lost 8 and 11 saves before the fix; bench run power_loss
       (loss_at_reports: entries due by the edge of the fall), with 4
       errors before the fix. The ownership cycle is reached by no bench
       run
   * - 49
     - An ARM that reaches a core while its faulting record is decided. A
       switch record is checked in the core's compare slot after the one
       in which its switch goes ahead. A re-arm in that slot, or in the
       bank cycle after it, undid the switch, so the record was taken up
       again as a new switch one loop later and flt_core rose at edge 10.
       An ARM that clears FAULT at the edge at which the flag would rise
       sets it one edge later.
     - serious
     - A re-arm that meets a granted switch is taken ahead of the switch's
       record, which goes on as a switch from no task (interface, Verdict
       rules), and the switch-in read is not cancelled. The one-edge delay
       at FAULT stays, since no case of the sweep takes it past edge 9.
     - bench run rearm (rearm_during_switch: the ARM's response swept
       over 10 single edges for cores 1, 3, 4 and 6 and two causes each,
       alone and with all eight cores switching, 160 points, flt_core
       held to edge 9), with 8 late points (edge 10) before the fix
