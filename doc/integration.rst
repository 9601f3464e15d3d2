Dungloe-CFM integration notes
=============================

Dungloe-CFM checks the retired-branch trace of one eight-core cluster, so the
die holds two instances, one per cluster. Each is a hard block of 264.384 x
165.24 um in ASAP7 at 900 MHz. The checker partition (intake, engines,
program banks, context store) runs on VDD_CHK, which the PMIC switches off
while the cluster is parked. The always-on section (AXI4-Lite slave,
registers, fault logic, credit logic, power sequencer, isolation clamps,
port buffers) runs on VDD. The eight trace streams enter on the south edge,
every other signal uses the west edge, and the supplies come down from bumps
onto M9.

What is seen at the ports and registers is given in the Dungloe-CFM
interface, and the design in the Dungloe-CFM specification. These notes give
what the SoC, the PMIC and software must provide, and what the views
contain.

The design is **not signed off**. Figures below come from run 16 (RTL of
commit 78f2041, flow of commits e948beb and 8f3d193), the first build of both
levels to GDS, unless a row names another run. In run 16 the sign-off command
gave SIGNOFF FAIL at both levels. We build the views from that routed
database, so they carry every miss listed in section Open items.

Views
-----

``make handoff`` builds every view from the final databases of both levels
into build/handoff/, and runs the flow first where a database is missing or
out of date. It fails when a view is missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - dungloe.gds
     - the block, with the checker partition merged
   * - checker.gds
     - the checker partition alone
   * - dungloe.lef, checker.lef
     - abstracts with pins and supply pins, every used layer obstructed over
       the outline
   * - dungloe_SS.lib, dungloe_TT.lib, dungloe_FF.lib
     - timing model of the block in func mode, one corner per file, each
       written in a session of its own, without a driving cell on the
       inputs
   * - dungloe.v, checker.v
     - routed netlist of each level without physical-only cells (fill,
       decap, tap)
   * - dungloe_physical.v, checker_physical.v
     - the same with physical-only cells and supply pins
   * - dungloe_rc0.spef, checker_rc0.spef
     - extracted parasitics of each level
   * - dungloe_MODE.sdc, checker_MODE.sdc
     - constraints of each mode (func, func_chk_off, scan_shift and
       scan_capture at the top, all but func_chk_off at the checker) as the
       tool wrote them from the routed database, so the reference register
       of every port budget is named and no project script is needed to
       read them
   * - dungloe.upf
     - power intent of the block

The kit's extraction rules hold one corner (model 0), so each level has one
SPEF, used at SS, TT and FF alike. The corners are those of the kit's
Liberty: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C.
Setup is closed at SS with 5% OCV, and hold at FF. The block has four modes:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - mode
     - clocks
     - held constant
   * - func
     - clk_core, clk_cfg
     - scan_mode 0, scan_en 0
   * - func_chk_off
     - clk_core, clk_cfg
     - scan_mode 0, scan_en 0, checker clock gate closed, every clamp
       isolating
   * - scan_shift
     - scan_clk
     - scan_mode 1, scan_en 1
   * - scan_capture
     - scan_clk
     - scan_mode 1, scan_en 0

The 13 memories (fakeram7_256x256, fakeram7_64x256, fakeregfile_64x64) have
typical views only. Every timing and power figure that passes through them
is an estimate, and timing carries a 10% derate on their arcs. The kit has no
layout for them, so they are empty cells in both GDS files and black boxes in
DRC and LVS.

Pins
----

South edge
~~~~~~~~~~

The 528 trace pins are on M5 (0.024 x 0.192 um) at a pitch of 0.384 um. Pin k,
counted from 0 at the west, is centred at x = 37.068 + 0.384k um from the
block's lower left corner, so pin 527 is at 239.436 um. The order is the
trace fabric's frozen order, byte-interleaved across the streams:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - pins
     - contents
   * - 0 to 255
     - byte lanes 0 to 3
   * - 256 to 271
     - trc0_valid, trc0_credit, trc1_valid, trc1_credit, and so on to
       trc7_credit
   * - 272 to 527
     - byte lanes 4 to 7

Byte lane b holds byte b of trc0_data, then the same byte of trc1_data to
trc7_data, each least significant bit first. The pin number of every bit is
given in the specification, section Pins. The checker's own trace pins stand
straight above the block's, at the same x.

West edge
~~~~~~~~~

The other 150 pins are on M4 (0.192 x 0.024 um) at the west edge, at a
pitch of 0.384 um, with clk_core at y = 83.484 um. From north to south:

.. list-table::
   :header-rows: 1
   :widths: 56 22

   * - pins, in order
     - y (um)
   * - axi_rvalid, axi_rresp[1:0], axi_rready, axi_rdata[31:0]
     - 129.180 to 115.740
   * - axi_arvalid, axi_arready, axi_araddr[15:0]
     - 115.356 to 108.828
   * - axi_bvalid, axi_bresp[1:0], axi_bready
     - 108.444 to 107.292
   * - axi_wvalid, axi_wstrb[3:0], axi_wready, axi_wdata[31:0]
     - 106.908 to 92.700
   * - axi_awvalid, axi_awready, axi_awaddr[15:0]
     - 92.316 to 85.788
   * - rst_cfg_n, rst_core_n, scan_clk, clk_cfg, clk_core
     - 85.020 to 83.484
   * - chk_ready, pwr_park_ack, pwr_chk_good, pwr_park_req
     - 82.716 to 81.564
   * - flt_core[7:0], flt_chk_lost
     - 81.180 to 78.108
   * - scan_en, scan_mode, scan_out[7:0], scan_in[7:0]
     - 77.724 to 71.196

Buses run from the high bit at the north to bit 0 at the south. This is the
order of run 16's layout and of its LEF. The specification, section Pins,
still lists the west groups in an earlier order.

Supplies and power intent
-------------------------

Rails and bumps
~~~~~~~~~~~~~~~

VDD and VDD_CHK are both 0.7 V nominal, so no level shifter is needed. VDD is
always on. VDD_CHK is switched by the PMIC with its own cluster, so each
instance needs its own VDD_CHK. The block has no power switch.

The supply pins are M9 straps 0.9 um wide that run the full height of the
block, one of each rail every 4.2 um (63 VDD, 62 VDD_CHK and 62 VSS straps).
M8 carries the three rails at the same width and pitch. The bump sites lie
on a 50 um grid at (25 + 50i, 25 + 50j) um from the block's lower left
corner, five columns by three rows, which gives 4 VDD, 6 VSS and 5 VDD_CHK
bumps. The rail of each site is in the
specification, section Power grid and bumps. The SoC's bump grid must fall
on these sites, and each bump must reach the M9 straps of its own rail under
a 20 um pad, as the block's IR analysis assumed. The pattern is not
symmetric, so a mirrored or rotated placement needs the bump map turned with
it.

.. list-table:: Power and static IR drop
   :header-rows: 1
   :widths: 34 40 26

   * - item
     - figure
     - source
   * - checker, VDD_CHK
     - 118.6 mW (95.8 mW of it in the macros), estimate
     - signoff's power at TT on the workload run, run 16
   * - always-on section, VDD
     - 1.9 mW, estimate
     - the same, run 16
   * - IR drop shares at the workload's power
     - checker 0.6%, top 1.8%
     - specification, section IR drop
   * - checker drop
     - VDD_CHK 1.87%, VSS 1.72% (fails)
     - signoff's ir, run 16
   * - top drop
     - VDD 0.24%, VSS 0.19%, VDD_CHK 0%
     - signoff's ir, run 16
   * - top drop fed from the bump sites with the checker's current
     - VSS 1.39%, VDD_CHK 0.77%, VDD 0.40% at 1.25 times the estimated
       power
     - run 7, placed databases, on the top's grid of that run

Note that signoff's top figure takes every M9 strap as an ideal source and
gives the partition no current, so it leaves out both the bumps and the
checker's current on VDD_CHK and VSS. The only top figure with both is from
run 7, before the clock tree. The SoC's own drop to the bumps comes on top of
the block's shares.

UPF and isolation
~~~~~~~~~~~~~~~~~

The UPF is written for the block as top (set_design_top dungloe), so the SoC
loads it in the scope of each instance.

* Supply ports and nets VDD, VDD_CHK and VSS, with supply sets SS_AON (VDD,
  VSS) and SS_CHK (VDD_CHK, VSS).
* PD_AON covers the block's own scope on SS_AON. PD_CHK holds u_checker on
  SS_CHK.
* SS_CHK has the states ON and OFF (simstate CORRUPT). SS_AON is always ON.
* The isolation strategy iso_checker_outputs applies to every output of
  PD_CHK, clamps to 0 on iso_n (active low), sits in the parent on SS_AON,
  and names the 100 AND2 clamp cells that the netlist already holds. A
  UPF-aware tool therefore inserts nothing.
* Level shifting is declared as none.

Every output of the block is driven from VDD logic. Each checker output
passes its clamp, and each credit then passes two VDD flops, so the fabric
never sees a credit that the always-on counter missed. The clamp check on
run 16's final netlist found 100 checker outputs and 100 clamps on iso_n.
The inputs into the checker are not isolated, since they are driven from
VDD and the checker is held in reset while its rail is off.

Park, wake and loss
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - signal
     - dir
     - use
   * - pwr_park_req
     - in
     - high asks for a park, low allows a wake
   * - pwr_chk_good
     - in
     - VDD_CHK is within its limits
   * - pwr_park_ack
     - out
     - the checker is drained, isolated and in reset, and VDD_CHK may be
       switched off
   * - chk_ready
     - out
     - the checker is powered, out of reset and not isolated (STATUS.READY)

The two inputs are asynchronous and pass two-flop synchronizers on clk_core.
The two outputs come from clk_core registers and are forced low while
rst_core_n is asserted.

After rst_core_n is released the block holds the checker isolated and in
reset. If pwr_park_req is high it goes straight to parked and raises
pwr_park_ack without powering anything. Otherwise it runs the wake as soon
as pwr_chk_good is high.

A park runs in this order:

#. The PMIC raises pwr_park_req and holds it until pwr_park_ack rises.
#. The block lowers chk_ready and stops returning credits, then decides
   every record already accepted. Faults still appear on flt_core. With full
   queues and no bank contention the drain takes about 140 clk_core cycles
   (specification, section Park and wake).
#. The block writes the contexts of the armed cores back to its store. If
   CTRL.SAVE is 1 it sets STATUS.SAVE_WAIT and waits for software to write
   SAVE_DONE.
#. The block isolates the checker, stops its clock, asserts its reset,
   clears CTRL.CHECK_EN and raises pwr_park_ack.
#. The PMIC may now lower pwr_chk_good and switch VDD_CHK off.

The park has no time bound in hardware. It lasts longer with shared code,
and with CTRL.SAVE set it waits for software, so the PMIC must not time out
on pwr_park_ack. A park that has started always completes, and if
pwr_park_req has fallen meanwhile the wake follows at once. A loss during a
park ends it. pwr_park_ack then rises with flt_chk_lost high, and the wake
follows as after any loss.

A wake runs in this order:

#. The PMIC switches VDD_CHK on, raises pwr_chk_good once the rail is within
   its limits, and lowers pwr_park_req, in either order.
#. The block lowers pwr_park_ack, starts the checker's clock with its reset
   held for 16 cycles, releases the reset, releases isolation, refills the
   credits and raises chk_ready.
#. Software reloads the program and the contexts and sets CTRL.CHECK_EN
   (section Software).

A fall of pwr_chk_good after a wake has started and before the block
isolates the checker at the end of a park, two clk_core cycles before
pwr_park_ack rises, is a loss (interface document, section Faults and power).
After rst_core_n, pwr_chk_good low only delays the wake. The loss latch
isolates the checker at once, without a clock, and raises
flt_chk_lost and FAULT.LOST. The checker's reset is asserted and its clock
stopped within 4 cycles, CTRL.CHECK_EN is cleared, and the verdicts of
records inside the checker are lost. The wake follows when pwr_chk_good is
high and pwr_park_req is low, and flt_chk_lost stays high until that wake has
completed, or until rst_core_n, which clears it and FAULT.LOST. The PMIC must
therefore:

* Keep VDD_CHK within its limits until pwr_park_ack is high.
* Lower pwr_chk_good before VDD_CHK leaves its limits. The clamps close on
  that edge, and nothing else shields the always-on logic from a failing
  rail.
* Drive pwr_chk_good without glitches, because a low pulse of any length
  between the start of a wake and that isolation is a loss.

flt_chk_lost rises straight from pwr_chk_good through the loss latch, between
clk_core edges, so the fault collection unit must synchronize it. The credit
count needs no action from the fabric across a park or a loss. Records that
the fabric sends while the checker is off are counted and lost, and their
credits come back after the wake.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - clock
     - frequency
     - use
   * - clk_core
     - 900 MHz
     - the checker, fault logic, credit logic and sequencer
   * - clk_cfg
     - 450 MHz
     - AXI4-Lite slave and the clk_cfg registers
   * - scan_clk
     - 100 MHz
     - every register in the scan modes

clk_cfg must be clk_core divided by two in the SoC, with rising edges aligned
at the block's clk_core and clk_cfg pins within 20 ps, in either direction,
at every corner. The block times every path between the two clocks as
synchronous, with no synchronizer, so an unrelated clk_cfg is not allowed.
The constraints carry the 20 ps as inter-clock uncertainty (specification,
section Timing), and a larger offset needs the block timed again. Only rising
edges are used. A clock mux at the root of each tree selects scan_clk while
scan_mode is 1. The muxes are plain AO22 gates, so scan_mode must change only
while the clocks are stopped.

.. list-table:: Clock insertion delay, mean arrival at the registers (ps)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - clock and registers
     - SS
     - TT
     - FF
     - source
   * - clk_core, the top's registers (func)
     - 673.5
     - 494.9
     - 390.1
     - signoff's clocks, run 16
   * - clk_cfg, the top's registers (func)
     - 708.8
     - 518.5
     - 406.3
     - signoff's clocks, run 16
   * - scan_clk, the top's registers (scan modes)
     - 710.7
     - 520.5
     - 408.8
     - signoff's clocks, run 16
   * - clk_core at the checker's clock pin
     - 164.3
     - not measured
     - not measured
     - clock-tree stage, estimated wires, run 16
   * - checker, its clock pin to its registers
     - 543.2
     - 386.0
     - 302.5
     - signoff's clocks at the checker, run 16

In run 16 the top's registers are delayed by chains of 16 BUFx4 (clk_core)
and 20 BUFx4 (clk_cfg) so that they meet the checker's registers, whose own
port budgets count from their mean arrival (run record Top clock tree
against the partition's insertion delay). This is why the block's insertion
delay is large. The arrival at the checker's clock pin is not measured on the
extracted design at any corner. Signoff's clocks check in run 16 found the
top's port registers within 22.2 ps (clk_core) and 27.9 ps (clk_cfg) of the
mean at SS.

Every synchronous port budget counts from the mean clock arrival of the top
level's registers on that clock, at each corner (the checker's registers are
left out). The constraints take as reference the register whose arrival is
nearest that mean. For the SoC this means that the trace fabric's, the AXI
master's and the fault collection unit's registers must be clocked about
the insertion delay above after the clock reaches the block's clock pin.
Any difference is added to or taken from the budget, and an SoC register
clocked at the block's pin time would have to hold its data for about the
insertion delay. The Liberty models state their setup and hold arcs against
the clock pin with the insertion delay folded in, so an SoC timing run with
them accounts for it. The asynchronous inputs and the resets count from the
ideal clock edge and ignore the insertion delay.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - reset
     - minimum length
     - resets
   * - rst_core_n
     - 8 clk_core cycles
     - the clk_core logic of the always-on section (FAULT, fault log,
       credit counters, sequencer) and, through the sequencer, the checker
   * - rst_cfg_n
     - 4 clk_cfg cycles
     - the AXI4-Lite slave and the clk_cfg registers, CTRL included

Both are active low, asserted asynchronously and released through two-flop
synchronizers on their own clocks. They may be asserted at any time, alone or
together, and released in either order. The clocks must run during a reset,
because the minimum lengths count clock edges (specification, section
Resets and their minimum lengths).

* rst_core_n must also reset the trace fabric's stream ends. The block starts
  with no credit held by the fabric and returns 64 per stream, at most one
  per cycle, from its always-on credit logic. If pwr_park_req is high at the
  release, the block parks at once and the rest of the 64 credits come with
  the refill after the next wake. In run 16's bench (signoff's bench
  check at the top, credits run) the first credit came 4 clk_core cycles
  after the release, so the stream ends must be out of reset with the block
  and count every credit pulse from then on.
* The AXI master must be reset with rst_cfg_n, because a transfer in flight
  when rst_cfg_n is asserted is lost without a response.
* trcS_credit, pwr_park_ack and chk_ready are gated by the rst_core_n pin
  itself, and the AXI ready and valid outputs by the rst_cfg_n pin, so they
  fall at the assertion without a clock edge.
* After rst_core_n the wake follows (section Park, wake and loss). While
  rst_core_n is asserted, and until its release has passed the
  synchronizer, accesses to clk_core registers get SLVERR. The checker
  window answers SLVERR until STATUS.READY is 1.

In the scan modes the synchronizers are bypassed and the resets are driven
like any other input.

I/O budgets
-----------

Each budget is the delay outside the block, counted as in section Clocks.
Minimum delays are 0 ps on every synchronous port. The block was timed with a
BUFx2_ASAP7_75t_R driving every input and 5 fF on every output. The part
left inside the block is derived in the specification, section Ports.

.. list-table::
   :header-rows: 1
   :widths: 36 14 18 32

   * - ports
     - clock
     - outside delay
     - meaning
   * - trcS_data, trcS_valid (in)
     - clk_core
     - 440 ps
     - from the fabric's register to the pin
   * - trcS_credit (out)
     - clk_core
     - 440 ps
     - from the pin to the fabric's register, its setup included
   * - axi_* (in and out)
     - clk_cfg
     - 1,100 ps
     - to and from the AXI master
   * - flt_core[7:0], pwr_park_ack, chk_ready (out)
     - clk_core
     - 610 ps
     - from the pin to the receiving register, its setup included
   * - flt_chk_lost (out)
     - none, from the loss latch
     - 610 ps
     - asynchronous, synchronized by the receiver. The 610 ps applies to the
       clk_core flops that hold it and clear the latch, and the path from
       pwr_chk_good falls under that input's 1,111 ps maximum delay
   * - pwr_park_req, pwr_chk_good (in)
     - none
     - asynchronous
     - 1,111 ps maximum delay inside, no hold check
   * - rst_core_n, rst_cfg_n (in)
     - none
     - asynchronous
     - 1,111 ps maximum delay inside, 2,222 ps from rst_cfg_n to the AXI
       ready and valid outputs
   * - scan_in[7:0], scan_en (in), func modes
     - clk_core
     - 440 ps
     - as the trace inputs
   * - scan_out[7:0] (out), func modes
     - clk_core
     - 610 ps
     - as the fault outputs
   * - every port, scan modes
     - scan_clk
     - 3,000 ps
     - the tester's 30% of the scan period, in and out, 7 ns maximum delay
       on pwr_park_req and pwr_chk_good
   * - scan_mode
     - none
     - constant
     - held by case analysis in every mode

flt_core and flt_chk_lost are levels. flt_core[c] rises at most 9 clk_core
cycles after the offending record is accepted with an empty queue (8 in the
bench's fault_latency run, signoff's bench check at the top, run 16), while
the block has made at most eight task switches in the 16 cycles before it. It
stays high until software re-arms the core.

DFT
---

The block has full scan with eight chains, each inside one clock domain and
one power domain. Chain k runs from scan_in[k] to scan_out[k]. The scan
check on run 16's final netlists shifted every chain:

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 34 14 14

   * - chain
     - clock
     - supply
     - contents
     - flops
     - output
   * - 0
     - clk_core
     - VDD_CHK
     - checker
     - 1,928
     - true
   * - 1 to 5
     - clk_core
     - VDD_CHK
     - checker
     - 1,929 each
     - inverted
   * - 6
     - clk_core
     - VDD
     - fault logic, credit logic, sequencer
     - 930
     - true
   * - 7
     - clk_cfg
     - VDD
     - AXI4-Lite slave and clk_cfg registers
     - 156
     - true

That is 12,659 scan flops. Every scan flop passes its inverted output to the
next, so a chain of odd length reads out inverted. At 100 MHz the longest
chain takes 19.3 us to load.

* scan_shift has scan_mode 1 and scan_en 1. scan_capture has scan_mode 1 and
  scan_en 0. Capture is stuck-at, at scan_clk. No at-speed mode exists.
* With scan_mode 1 every register is clocked by scan_clk, the clamps and the
  checker's clock gate are held open, and the reset synchronizers are
  bypassed. VDD_CHK must be on for scan.
* The four synchronizers (rst_core_n, rst_cfg_n, pwr_park_req and the loss
  latch's output, eight DFFASRHQNx1 flops) and the loss latch are not
  scanned.
* The 13 memories are not tested by any mode. The block has no memory BIST.
* In the functional modes scan_mode and scan_en must be 0. scan_out[5:0] are
  then held low, and scan_out[7:6] follow the last flops of chains 6 and 7.

Software
--------

The registers and the checker window are given in the interface document,
sections Registers and Checker window. The port decodes 16 address bits, so
each instance takes a 64 KB window in the SoC's map. Software must keep to
these rules.

Program load
~~~~~~~~~~~~

#. Poll STATUS until READY is 1, with CTRL.CHECK_EN at 0.
#. For each node, write STAGE0 to STAGE7 and then PROG_WRITE with the node
   number. A full program of 1,024 nodes takes 9,216 writes.
#. For each task, write its context (after a park, the three saved words)
   to STAGE0 to STAGE2, zero to STAGE3 to STAGE7, and then CTX_WRITE with
   the task number.
#. Set CTRL.CHECK_EN.

PROG_WRITE and PROG_READ get SLVERR while checking is enabled. The banks, the
context store and the task state lose their contents in every park, loss
and rst_core_n, and the block clears CTRL.CHECK_EN at each, so the load is
repeated after every wake. A task whose context is not written again faults
task_invalid on its first record. Clearing CTRL.CHECK_EN drops every core's
current task without writing its state back, so software rewrites the
contexts of the tasks that were current before it sets CHECK_EN again.

Park with saved contexts
~~~~~~~~~~~~~~~~~~~~~~~~

#. Write CTRL.SAVE = 1 before the park is requested.
#. Poll STATUS until SAVE_WAIT is 1. The contexts of the armed cores have
   then been written back.
#. For each task to keep, write its number to CTX_READ, then read STAGE0 to
   STAGE2 (bits 93:0 of the context word) and store the three words.
#. Write SAVE_DONE. The park then completes.

The saved words are restored with the program load above. The context
word's layout is in the interface document, section Data formats.

Re-arm
~~~~~~

A faulted core drops its records until it is re-armed, while the other cores
keep checking.

#. Read LOG_ENTRY and LOG_SOURCE for the core, task and cause, then write
   LOG_POP.
#. Restart the task, or bring it to a known point, and write its context
   with CTX_WRITE. This must come before the re-arm, because the re-armed
   core takes the stored context on the task's next record.
#. Write ARM with bit c set. FAULT[c] and flt_core[c] clear, and the core
   starts with no current task.

CTX_WRITE gets SLVERR while the task is current on another armed core. The
fault log holds 16 entries. When it is full a new fault sets
LOG_STATUS.OVERFLOW and is not logged, but its FAULT bit is still set.

Migration
~~~~~~~~~

Software must move a task to a new core only after the old core has retired
a branch of another task and at least 600 clk_core cycles have passed.
Otherwise records of the task still queued on the old core are not ordered
against those on the new core, and a correct program can fault. A switch
that finds the task current on another armed core waits, and faults
task_busy after 1,024 cycles (specification, section Migration).

Open items
----------

The design is not signed off. Run 16 gave SIGNOFF FAIL at the checker (19
checks passed) and at the top (24 passed), and the views are built from
that database. Each miss stands in the sign-off pending list
(signoff/pending) with its figure:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - key
     - figure, run 16
   * - checker:slack
     - setup -454.9 ps at SS (985 of 24,956 endpoints, intake 0's gather
       register to engine 0's match registers), hold -80.3 ps at FF (3,518
       endpoints), on the three-pass route with the checker's ECO repair off
   * - checker:clocks
     - port register skew 82.2 ps at SS (limit 55.6 ps), clock-pin slew
       276.3 ps at TT on 843 of 11,573 pins (limit 60 ps)
   * - checker:electrical
     - 1,276 pins over 320 ps of slew at SS (worst 1.176 ns), 51 ports with
       no buffer
   * - checker:ir
     - 1.87% on VDD_CHK and 1.72% on VSS against 0.6%, worst at the third
       and fifth queues
   * - checker:routing
     - 46 of 49 rule items fail, from the detailed route bounded at three
       passes with 25,779 violations
   * - checker:drc
     - 21 of 23 items fail (route spacing and shorts on 89 of 442 windows),
       and 13 short wire stubs of the database missing from the GDS
   * - checker:lvs
     - 1,179 shorts from the unrepaired route, and the same 13 stubs
   * - overflow-checker
     - 1,933 global route overflows (M6 1,018, M4 629, M2 262), 1,309 of
       them at and beside the third queue pair
   * - dungloe:slack
     - setup -0.4 ps at SS on one of 2,785 endpoints, hold -6.0 ps at FF (2
       endpoints in func, 46 in the scan modes)
   * - dungloe:electrical
     - one pin, u_report_source_clamp.g_bit[0].u_clamp/A, at 332.8 ps of
       slew against 320 ps
   * - dungloe:drc
     - 18 of 21 items fail, every one of their 16,416 markers inside the
       partition's outline
   * - dungloe:lvs
     - 3 shorts on nets that meet at the partition (VDD_CHK with VSS and
       checker_scan_out[0], and two pairs of trace_data bits), not yet
       traced
   * - dungloe:levels
     - the checker's own run does not pass
   * - flat-timing
     - both levels flat with both SPEF files: func setup -445.0 ps at SS,
       hold -69.7 ps at FF, hold into the partition -31.0 ps and out of it
       -25.1 ps at FF, scan-mode hold -90.5 ps at SS from axi_awaddr[1]

The block therefore does not run at 900 MHz at SS as built. Note that the
Liberty models hold only the block's port timing, so an SoC timing run with
them does not show the checker's internal misses.

Two limits hold by design, whatever the layout:

* Records of a task still queued on an old core are not ordered against the
  new core's (section Migration).
* More than eight task switches over the block in the 16 cycles before a
  record, in a burst or at a sustained rate above one every two cycles,
  outrun the single-port context store, and a record that then waits for it
  can fault later than the 9-cycle bound (specification, section Fault
  latency).

Other gaps that the views carry:

* Memory timing and power are estimates from typical-only views, and the
  memories are black boxes in DRC and LVS and untested by scan.
* The top's IR drop has not been judged with the checker's current and the
  bumps on the routed design (section Rails and bumps).
* The kit has no antenna rules, so signoff's antenna check had nothing to
  judge at either level.
* The specification's order of the west pins is out of date (section West
  edge).
