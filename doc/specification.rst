Dungloe-CFM specification
=========================

Dungloe-CFM watches the retired-branch trace of an eight-core application
cluster and raises a fault on the core's pin when a core leaves the compiled
monitor program. Each core sends one 64-bit record per retired branch on a
credit stream. For every record the block checks that the source lies in the
core's current node, that the target is an allowed successor, and that calls
and returns match a shadow return stack eight entries deep. A fault reaches
its pin at most 9 clk_core cycles after the record is accepted, within the
queue and task-switch conditions of section Fault latency.

The block is one hardened design in ASAP7 at 900 MHz. The checker partition
(intake, engines, program banks, context store) runs on the switchable rail
VDD_CHK, and the always-on section (AXI4-Lite slave, registers, fault logic,
credit counters, power sequencer, isolation clamps, port buffers) runs on VDD.
This document is the authority for the design. What is seen at the ports and
registers, with every bit layout, is given in the interface document, and the
chip team's part is in the integration notes.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - item
     - value
     - basis
   * - clk_core, clk_cfg, scan_clk
     - 900, 450, 100 MHz
     - requirement
   * - streams, cores
     - 8
     - requirement
   * - engines (ENGINES)
     - 4, fixed
     - section Fault latency
   * - records decided
     - one per core every two cycles
     - two-cycle loop
   * - program
     - 1,024 nodes of 256 bits in four banks
     - requirement
   * - tasks
     - 64
     - 6-bit task ID
   * - queue depth, credits per stream
     - 64
     - one 64x64 macro per stream
   * - fault latency, empty queue
     - 8 cycles worst, limit 9
     - section Fault latency
   * - instances
     - about 50,000
     - section Budgets

Records, nodes and contexts
---------------------------

The trace record, the node record and the context word are laid out in the
interface document, section Data formats, and the checks on them are given
there in section Verdict rules with their cause codes. This section adds what
the implementation relies on.

* Addresses are halfword addresses of 28 bits, so a range check and a target
  compare are 28-bit compares.
* Node n is held in bank n[9:8] at row n[7:0]. A program compiler can give
  each core pair its own bank, which is how the workload runs.
* Only 230 of the 256 bits of a node are used (start, end, four successors
  and the return node). The spare bits are written as zero, never read, and
  not wired through the crossbar.
* A context word uses 94 bits: eight stack entries, the depth and the node
  pointer.
* Each task also has hot state in flops beside the engines: a valid bit, the
  node pointer, the depth and the top three stack entries, 45 bits for each of
  the 64 tasks. The checker reset clears every valid bit, and a context write
  sets it.
* Every core holds a current task or none. While checking is disabled
  (chk_enable low, interface document, section Verdict rules) the cores hold
  no current task, and each 0-to-1 change of checking arms every core. A core
  also has none after the checker reset and after a re-arm, so the first
  record it then takes, task 0 included, is a task switch.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - unit
     - level
     - count
     - contents
   * - intake
     - checker
     - 8
     - input register at the pins, gather register beside the queue, queue
       in a 64x64 1R1W macro with a bypass, next register, record valid
       bit, look-ahead to the engine, credit pulse
   * - engine
     - checker
     - 4
     - serves cores e and e+4 in alternate cycles and holds each core's
       trace record, stack, node pointer, current task and node record
   * - crossbar
     - checker
     - 1
     - four engines to four banks, two round-robin pointers per bank
   * - program banks
     - checker
     - 4
     - 256x256 single-port macros
   * - context store
     - checker
     - 1
     - 64x256 single-port macro shared by all engines
   * - task state
     - checker
     - 1
     - hot state of the 64 tasks in flops, one read and one write port per
       engine
   * - configuration port
     - checker
     - 1
     - 256-bit staging word and the window's commands
   * - fault reporter
     - checker
     - 1
     - per-core fault flags and report hold registers, report channel with a
       four-entry FIFO
   * - AXI4-Lite slave, registers
     - top
     - 1
     - clk_cfg registers and the transfer to clk_core
   * - fault logic
     - top
     - 1
     - FAULT register driving flt_core, 16-entry fault log
   * - credit logic
     - top
     - 8
     - two VDD flops per credit, CREDIT counter, credit refill after a wake
   * - power sequencer
     - top
     - 1
     - park and wake, isolation, checker clock gate and reset, lost latch
   * - clamps, port buffers
     - top
     - one per signal
     - AND2 clamp on every checker output, a buffer on every top port

The two-cycle loop
~~~~~~~~~~~~~~~~~~

Each core's loop takes exactly two cycles, whatever bank its node is in:

* bank cycle: the bank read of the core's current node completes, and a
  return recorded in the previous compare cycle is checked against the start
  of the node that arrives;
* compare cycle: source range check, successor match, stack push or pop, next
  node select, crossbar arbitration and the next bank request, which the bank
  registers at the end of the cycle.

Core c = e + 4k is served by engine e and is in its compare cycle on the
cycles whose parity is k. The two cores of an engine are therefore always in
opposite halves of the loop, and each engine decides one record every cycle.
Nothing else may stretch the loop. A record that has to wait (bank lost, store
entry not yet read) commits nothing and is retried in the core's next compare
cycle two cycles later.

The engine needs a core's next record in the bank cycle, for the successor
match and the hot-state read, and takes it from two registers of its own. At
the end of the core's compare cycle it keeps the record that it compared and
registers the intake's look-ahead, the record that follows it or fills an
empty record register: the next register, else the queue head, else the
gather register, else a record in the input register. In the bank cycle the
registered take selects the look-ahead, and otherwise the kept record stays.
The intake keeps only the record register's valid bit, for the queue control
and the credit. The bit is set from the queue only at the end of the compare
cycle, and in the bank cycle only from the next or gather register, so the
record that it marks is always held in the engine. No path from the intake
reaches the compare logic, and a record crosses from the queue to the engine
band in a cycle of its own.

When a core's queue and gather path are empty, the look-ahead comes from the
gather register, or from the input register when the core's compare cycle
follows the edge at which the record was sampled, and the queue is bypassed.
A record taken in cycle t is consumed at edge t+1, and the next record is in
the engine's record register by edge t+2, in time for the core's next compare
cycle.

Crossbar and bank arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In one cycle at most one core of each engine makes a request, the one in its
compare cycle, so a bank sees at most four requests, all from cores of the
same slot phase. Each bank keeps two round-robin pointers over the four
engines, one for the even phase and one for the odd phase. A grant in a phase
moves only that phase's pointer, to the engine after the one granted. A core
that loses commits nothing (stack, node pointer, queue pointer) and repeats
its compare cycle two cycles later.

With this rule a core that keeps requesting one bank is granted within four
of its own compare cycles, eight cycles, whatever the other phase does. A
single pointer shared by both phases can starve half the cores for good when
all eight share a bank, and the earlier rule that a loser wins its retry does
not prevent it, so neither is used.

The configuration port reaches the banks through a bank-side mux that is
selected only while checking is disabled, so it never competes with the
engines.

Task switches and the hot state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record is a switch when its task differs from the core's current task or
the core has none. In the switch's first compare cycle the engine takes the
new task's hot state from the flops, writes the old task's hot state back,
and requests the new task's node. The record is compared in the next compare
cycle, so a switch costs one extra slot. The old task's full context is
queued as a write-back to the context store and the new task's context is
read from it in the background.

The hot state keeps three stack entries because that is the number of returns
a core can make before the store answers its switch-in read in the worst case
of the fault budget (all eight cores switching at once, see section Fault
latency). A record that needs a deeper entry before the read has answered
waits in its slot.

Context store
~~~~~~~~~~~~~

The store serves one access per cycle in this order: switch-in reads, then
write-backs, then the configuration port, which can also take a turn ahead of
both (section Configuration port). Switch-in reads and write-backs are each
served round robin over the cores. A write-back of task T completes before
any read of T is answered, and a read of T whose write-back is still queued is
answered from the write-back. A CTX_WRITE also writes the task's hot state and
sets its valid bit, and is refused (cfg_err) while the task is current on an
armed core.

Migration
~~~~~~~~~

A switch to task T on core B waits while T is current on another armed core
A, and goes ahead as soon as A switches away, because A has then written T's
state back. The wait faults with cause task_busy at 1,024 cycles. The limit
follows from the longest drain of A's backlog: 68 records (queue, gather and
input registers, record register) with all eight cores sharing one bank, so
that A decides a record every eight cycles, gives 544 cycles. We round up to
the next power of two, which leaves room for the write-back.

Records of T that are still queued on A while T is already current on B are
not ordered by the block. Software must move a task only after the old core
has retired a branch of another task and at least 600 cycles have passed
(the 544-cycle drain and the write-back). This is an open design limitation,
stated for the chip team in the integration notes, section Migration.

Configuration port
~~~~~~~~~~~~~~~~~~

The port holds the 256-bit staging word and runs the four commands of the
checker window (interface document, section Checker window) on clk_core. It
takes one request at a time from the always-on section (cfg_req, held off by
cfg_busy) and answers with cfg_ack, and with cfg_err where the window gives
SLVERR. Program accesses are refused while checking is enabled, and context
accesses go through the store in the order above.

At the store's full rate a cycle with no switch-in read or write-back queued
may never come, so a waiting context command gets a turn of its own. We
count from the cycle in which the request reaches the store:

* from cycle 6 on, a switch to the task of a CTX_WRITE waits as if the task
  were busy, so two cycles later no switch to it is in flight and none can
  hold the write back;
* in cycle 8 the switch-in reads wait and the command goes;
* if a write-back of the command's task is queued, that write-back is written
  in cycle 8 and the command goes in cycle 9, which keeps their order;
* a refused CTX_WRITE takes no store cycle and goes as soon as no switch to
  its task is in flight.

The command thus reaches the store by cycle 9. With the request register
before it and the acknowledge and completion registers after it, cfg_ack
follows cfg_req by at most 12 cycles, 9 more than when the command goes in
cycle 0, which gives the bound of the interface document (section Checker
window). The turn adds no store cycle, since it
only moves the command and one write-back ahead of the queue, and a switch to
a task held for a CTX_WRITE is delayed by at most 4 cycles.

Fault reporter and fault logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A faulting verdict sets the core's fault register at the end of the cycle in
which it is made. That register drives rpt_flag[c] with no further stage, and
the top's FAULT register samples it through its clamp at the next edge and
drives flt_core[c]. The report (core, task, cause, source) waits in the core's
hold register and is moved round-robin onto the rpt channel through a
four-entry FIFO, which never delays rpt_flag. A faulted core drops its records
until it is re-armed, so at most one report per core is outstanding. The top
always takes a report. It logs the report, sets LOG_STATUS.OVERFLOW when the
log is full, or drops it after a loss (section Credits across isolation).

Intake and credits
~~~~~~~~~~~~~~~~~~

Every offered record is accepted at its clk_core edge (edge 0), because the
stream has no ready signal. The intake returns one credit for every record
that the engine takes, decided or dropped. A credit leaves the checker
through its clamp and then two VDD flops on clk_core, and the second flop
drives both the port and the always-on counter, so the two always see the
same pulse (section Power domains).

Fault latency
-------------

The bound is counted in clk_core edges from edge 0, at which the record is
sampled into the input register. The worst case with an empty queue and no
bank contention is a return that is also a task switch, made by the core of
the odd phase while all eight cores switch in the same cycle.

.. list-table:: Fault path at four engines
   :header-rows: 1
   :widths: 15 85

   * - edge
     - event
   * - 0
     - record sampled into the input register
   * - 1
     - gather register beside the queue
   * - 1 or 2
     - look-ahead registered in the engine at the end of the core's compare
       cycle, from the input or the gather register (queue bypassed)
   * - 2 or 3
     - the engine's record register, after the successor match of the bank
       cycle
   * - 3 or 4
     - first compare slot ends: switch, hot state taken, new node requested
   * - 4 or 5
     - bank cycle ends: the task's node arrives
   * - 5 or 6
     - second compare slot ends: range, successor and stack checks, fault
       register set for these causes
   * - 6 or 7
     - following bank cycle ends: return target checked against the popped
       node's start, fault register set
   * - 7 or 8
     - top FAULT register set, flt_core rises
   * - 9
     - limit

Without a switch, both steps come two edges earlier (flt_core at edge 5 or 6
for a return, 4 or 5 otherwise). The two cores of an engine use opposite
slots, so eight simultaneous switches do not delay each other. The store
receives the eight switch-in reads at cycles 2 and 3 and answers the last by
edge 10. A core's fourth return after a switch falls in its compare slot of
cycle 10 or 11, the first three are served from the hot state, and the
phase-ordered reads reach each core before its fourth return. The look-ahead
is loaded at the same edge as the gather register when the core's compare
cycle ends at edge 1, so it adds no edge. No register stage beyond those
listed may be added on the fault path, since at four engines it has one edge
of margin.

A context command leaves this case unchanged. The switching cores have no
read or write-back queued, so the store is idle when the switches are made,
and a command pending then goes at once. A CTX_WRITE held back by one of the
switches is refused without a store cycle once that switch has landed. A
command that meets the reads therefore starts to wait with the first of
them, and its turn comes 8 cycles later, after the eighth read. It then
delays only write-backs, which this case does not wait for.

With fewer engines each engine serves more cores, and a switch with a check
costs each core two slots of its engine's one slot per cycle. When every core
of one engine switches with a return in the same cycle, the last compare ends
at edge 2 + 2N for N cores per engine, the return check one edge later and
the top register one edge after that.

.. list-table:: Worst case by engine count
   :header-rows: 1
   :widths: 16 20 20 16 14 14

   * - engines
     - cores per engine
     - last compare ends
     - return check
     - flt_core
     - within 9
   * - 4
     - 2
     - edge 6
     - edge 7
     - edge 8
     - yes
   * - 3
     - 3
     - edge 8
     - edge 9
     - edge 10
     - no
   * - 2
     - 4
     - edge 10
     - edge 11
     - edge 12
     - no

Only four engines meet the limit, and the requirement lets the engine count
move only the rate. ENGINES is therefore fixed at 4, the planned count. It is
not reset from the first synthesis's size, and the ID register reads 4.

A record that waits in its queue behind earlier records adds that wait,
because the fabric can offer one record per cycle while the core decides one
every two. Two bounds hold:

* at most 9 cycles from acceptance when the queue is empty, as above;
* at most 7 cycles from the cycle in which the record leaves its queue. Its
  form at the ports is given in the interface document, section Faults and
  power.

The bound with task switches is derived for the case above, every core
switching once in the same cycle. The store serves one access per cycle and a
switch costs a read and a write-back. Both bounds hold while the block has
made at most eight task switches in the 16 cycles before the record. More
switches, in a burst or at a sustained rate above one every two cycles,
outrun the store, and a core whose record needs the store can then fault
later than the bounds. This case is open (section Open limitations).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 20 32

   * - use
     - macro
     - count
     - size (um)
     - pins
   * - record queues
     - fakeregfile_64x64
     - 8
     - 8.36 x 28.0
     - 1R1W, wclk and rclk tied to clk, left edge, M4
   * - program banks
     - fakeram7_256x256
     - 4
     - 33.25 x 84.0
     - single port, left edge, M4
   * - context store
     - fakeram7_64x256
     - 1
     - 33.25 x 46.8
     - single port, left edge, M4

The macros occupy 14,600 um2 (1,873 for the queues, 11,172 for the banks and
1,556 for the store). Each sits behind a wrapper module and is simulated by a
project model with exactly the LEF's pins, because the kit's models are stubs
or have other ports. Reads are registered, data is valid about 0.22 ns after
the clock edge and holds until the next read, and the memories start unknown
in four-state simulation. The design never needs the new data when a queue
entry is read and written in the same cycle.

The kit gives these macros typical views only. Every figure that rests on
them (macro timing, power and IR drop) is an estimate, and timing carries a
10% derate on them. The kit ships no layout for them, so they are black boxes
in DRC and LVS.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 40 30

   * - clock
     - period
     - source
     - registers
   * - clk_core
     - 1.111 ns
     - port clk_core
     - checker, fault logic, credit logic, sequencer
   * - clk_cfg
     - 2.222 ns
     - port clk_cfg, clk_core divided by two outside the block, rising edges
       aligned at the ports
     - AXI4-Lite slave and clk_cfg registers
   * - scan_clk
     - 10 ns
     - port scan_clk
     - every register in the scan modes

clk_cfg is declared as a clock generated from clk_core (divide by two) at its
port, so paths between the two are timed as synchronous and carry no
synchronizer. A clock mux at the root of each tree selects scan_clk while
scan_mode is 1. The checker's clock passes an always-on clock gate that the
sequencer closes while the checker is parked or off.

Clock trees
~~~~~~~~~~~

The checker's clk_core tree feeds 11,573 registers and the 13 macros. Of the
registers, 5,543 are clocked directly and 6,030 sit below 124 clock gates
(ICGx1), which feed 2 to 130 registers each. The macros have 21 clock pins
(one on each bank and on the context store, wclk and rclk on each queue). The
tree is built at SS on M5 estimates (19.3 ohm/um, 0.172 fF/um) and routed on
M4 to M7 without non-default rules. The slew limit holds for the top's trees
as well.

.. list-table:: Clock-tree targets
   :header-rows: 1
   :widths: 30 26 44

   * - quantity
     - target
     - basis
   * - slew at every tree pin, TT
     - 60 ps
     - signoff's bar for register clock pins, held at every pin
   * - slew at every tree pin, SS
     - 65 ps
     - the SDC's clock-path limit (below)
   * - unbuffered tree wire
     - 60 um
     - keeps the wire's share of a pin's slew under 40 ps
   * - leaf cluster
     - 30 registers within 15 um, on BUFx8
     - register density (below)
   * - branch buffers
     - BUFx4, BUFx8, BUFx12 (LVT), characterized to 60 ps at SS
     - branch loads (below)
   * - root and port
     - BUFx16f at the root, BUFx8 at the clk port
     - port between two macros (below)
   * - levels, ungated registers
     - port buffer, root, five H-tree levels, leaf
     - 240 leaves over 248 x 160 um
   * - insertion delay, SS
     - 450 ps (mean register arrival)
     - eight stages of about 50 ps plus wire
   * - register arrival spread, SS
     - about 110 ps from p1 to p99
     - reached on run 16's placement (Figures), with the long wires split
   * - macro clock offset, FF
     - 50 ps ahead of the mean register arrival
     - macro hold (below)

Slew limit at SS
^^^^^^^^^^^^^^^^

The bar is set at TT, but timing closes at SS, so the SDC states the limit
at SS. A pin's slew has a driver part and a wire part. In the kit's Liberty
the driver part of the clock buffers (BUFx4 to BUFx16f, 10 to 40 fF, 40 ps
input) is 1.45 to 1.52 times larger at SS than at TT, while the wire part is
the same RC at every corner. A pin whose slew is all wire therefore reads the
same at SS and TT, and a pin whose slew is all driver reads 1.47 times more
at SS. With the two parts added in quadrature, a pin at 60 ps at TT reads
65 ps at SS when 55 ps of its slew is wire. A limit of 65 ps at SS thus keeps
every pin within 60 ps at TT as long as no pin's slew is more than 55 ps of
wire, which the 60 um wire rule ensures: 60 um of M5 ending in 10 fF has an
Elmore delay of 17.6 ps and adds about 39 ps of slew.

A limit taken from the driver ratio alone (about 88 ps) is not safe. On the
tree that run 16's clock script builds on run 16's placement, the SS to TT
ratio of a pin's slew ran from 1.01 (long leaf wires) to 1.7, and pins under
75 ps at SS reached 70 ps at TT. Among pins at or under 65 ps at SS, the
highest TT slew was 58.7 ps on that tree and 59.3 ps on a trial tree.

The limit is set with ``set_max_transition -clock_path 65`` on every clock of
every mode at both levels. Our clock-slew script judges every pin of the
clock network (buffers, gates, muxes, register and macro clock pins) in every
mode at SS and FF, and fails a mode that sets no limit and a pin that a clock
reaches without one.

Leaves, branches and the port
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On run 16's placement, the 10 x 10 um tiles that hold registers hold 15
(p25), 38 (median) and 101 (p90) of them. A leaf of 30 registers covers
79 um2 at the median density, about 10 um across, and needs the full 15 um
only in the sparse quarter. Its load is then at most 30 x 0.46 fF of clock
pins and about 55 um of wire (9.4 fF), 23 fF in all, on which BUFx8 gives
43 ps at SS (BUFx4 74 ps). The H-tree ends in branches of up to 15 leaves,
so the leaf buffer's input counts: BUFx8 (0.82 fF) puts 12 fF of pins on
such a branch, where BUFx16f, the builder's own choice, put 34 fF and 150 to
280 ps on the branch wires. The builder characterizes its buffers up to
Liberty's 320 ps unless told otherwise, so it is held to 60 ps at SS.

The clk port lies on the west edge beside bank 0, about 36 um from the
nearest row. A BUFx8 there takes the long wire to the root off the port's
driver. Behind the SDC's BUFx2 driving cell its input reads 58.9 ps at SS,
against 70.5 ps for a BUFx16f in the same place.

Clock gates
^^^^^^^^^^^

Placement leaves the clock gates 64 um on average, and up to 179 um, from
the centre of the registers they feed. Each gate is moved to that centre
before the tree is built, because its subtree starts there. The gated
subtrees are two or three levels deep and are balanced against the ungated
registers by the builder's delay buffers (about 35). Gates whose 32 to 130
registers are spread over up to 210 um get no leaf buffers from the builder,
so every unbuffered wire over 60 um is split after the build.

The builder builds each gated subtree as a small H-tree of its root buffer
(a gate of 12 registers: a BUFx16f driving two BUFx16f of six registers
each) and places each buffer at the centre of what it drives. A register
file gated by words lays each word's bits across its datapath, so all its
words share one centre, and on run 25's tree a 10 um bin above a queue pair
held 45 um2 of clock cells. After the build every cell of a gated subtree
(the deepest first, the gate last) moves onto the place of one of the
registers it clocks: the one nearest the centre of what it drives, with
4 um of distance counted against each um2 of clock cells already moved into
a 5 um bin. Each subtree buffer then takes BUFx4 and steps up (BUFx6f, 8,
12, 16f; the gate ICGx1 to ICGx5) where a pin it drives reads over 50 ps at
SS on placement estimates. On run 25's placement this takes the subtree
buffers from 399.6 to 135.5 um2 and the fullest bin's clock cells from 45 to
10 um2 (run 27, in the runs' record of runs 25 to 27).

The trace inputs' minimum delay of zero counts from the mean register
arrival, so the gates of the trace-input registers move up the tree, one
buffer at a time, until their registers' mean arrival at FF is no later
than the mean. A gate that lands more than 20 um from its new driver gets a
BUFx12 of its own beside that driver, which then moves up in its place: on
run 25's tree two such gates hung 58 and 80 um from their driver and read
87 ps of slew at SS. With these buffers (12 of 17 gates in run 28) no gate
clock pin is over 65 ps on placement estimates, and the tree stage needs
2,612 hold buffers instead of 2,807 (run 27).

Macro clock offset
^^^^^^^^^^^^^^^^^^

The macros' inputs need 50 ps of hold after their clock. At FF the earliest
data from a register is its clock-to-output (31 ps for SDFHx1, 29 ps with
the early derate), and the checker's hold uncertainty is 14 ps. A macro
clocked with its registers therefore misses hold at every input by about
35 ps, plus up to 10 ps of derate on the tree below the common point. Each
macro clock pin gets its own BUFx8 beside it, fed from the ungated tree at
the point whose arrival puts the pin 50 ps ahead of the mean register
arrival at FF, about 90 ps at SS. This costs the write paths into the macros
as much setup at SS and gives it to the read paths, whose clock-to-output is
242 ps with its derate. The bank read path is the one that needs it. The
offset cannot be smaller for the banks, whose hold margin at this offset is
4 to 7 ps, and the write paths into the banks and the context store are left
to setup repair.

Scan order
^^^^^^^^^^

A shift path from one clock gate's registers to another's crosses two
subtrees, so its hold depends on the arrival difference between them. On
the tree above, 3,802 of the 4,013 shift paths that missed hold at FF before
repair were such hops, and 207 lay between two ungated registers. The
placement stage stitches the partition's chains in 10 um bands, and the
tree stage stitches them again with each gate's registers together: the
groups in bands by their centre, and the registers of a group in bands as
well. About 125 hops then remain between groups, each a candidate for a hold
buffer.

Figures
^^^^^^^

Both trees below were built on a copy of run 16's placement and measured
before repair, on placement estimates, in one session per corner. The first
is built by run 16's clock script, the second by the recipe above.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - run 16's script
     - this recipe
   * - tree pins over 60 ps at TT
     - 234 of 17,358
     - 10 of 15,688
   * - tree pins over 65 ps at SS
     - 253
     - 12
   * - worst tree-pin slew, TT and SS
     - 214.6 and 304.4 ps
     - 69.6 and 74.7 ps
   * - register arrival at SS, min, p1, mean, p99, max
     - 434, 458, 492, 529, 605 ps
     - 369, 413, 457, 521, 565 ps
   * - macro clock arrival at SS
     - 501 to 642 ps (75 ps behind the registers on average)
     - 350 to 373 ps (96 ps ahead)
   * - macro clock offset at FF
     - not measured
     - 28 to 44 ps ahead (target 50)
   * - setup skew (report_clock_skew, SS)
     - 353.1 ps
     - 267.2 ps
   * - hold at FF before repair
     - 6,830 endpoints (1,200 at macro inputs), worst -136.2 ps, total
       -156.9 ns
     - 5,542 endpoints (none at macro inputs), worst -84.4 ps, total
       -114.3 ns
   * - setup at SS before repair
     - 293 endpoints, worst -133.8 ps, total -8.0 ns
     - 441 endpoints, worst -176.8 ps, total -13.9 ns
   * - worst setup into and out of the macros, SS
     - -10.6 and -79.2 ps
     - -176.8 and +50.1 ps

Both setup skew figures are set by a clock gate's enable check (a register
at the end of the tree against the gate's own clock pin, a subtree
earlier), not by two registers. The register spread did not improve: the
wires split after the build add up to 60 ps to the registers behind them,
which the builder's balancing does not see. Without the split, the trial
tree's register arrivals at SS ran from 349 to 470 ps (p1 378, p99 463),
with 92 pins over 80 ps.

Open on these figures: they are placement estimates of the tree alone. The
routed tree, the repair after it and the flat run at both levels have not
been run with this recipe. The remaining slew misses are the leaves of one
gated group (the 44 registers of g_task[62] in the task state) and two
branch nets of the ungated tree. The worst setup path before repair is the
context store's address from pending_task (-176.8 ps), of which about
90 ps is the macro offset.

Resets and their minimum lengths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rst_core_n and rst_cfg_n are active low, asserted asynchronously and released
through a two-flop synchronizer on their own clock. The synchronizers use
DFFASRHQNx1, and every other register has a synchronous reset, because the
kit's scan flops have no asynchronous reset. While a reset is asserted, the
ready and valid outputs of the logic behind it are held low by the
asynchronous assertion, so no transfer is accepted in the cycle the reset
arrives. The checker has its own synchronous reset, driven by the sequencer.

Transfers between clk_cfg and clk_core use a request level from clk_cfg and
an acknowledge level from clk_core, each registered on its own clock. The
clk_cfg side starts no request while the acknowledge is still high, and a
clk_core status bit tells it that clk_core is in reset. The request, the
acknowledge and the status bit are plain registers that the assertion does
not gate, because the other clock samples them and an asynchronous edge there
could leave its register metastable.

The minimum lengths are set by the events that must finish while the reset is
still asserted. The assertion arrives at any time, so the first edge after it
may miss some registers, and the second clears them all.

.. list-table:: rst_core_n, in clk_core cycles after assertion
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - event
   * - 2
     - every clk_core register at its reset value, with the status bit
       showing reset and the acknowledge low
   * - 4
     - the clk_cfg side samples the status at its next edge, answers a
       pending access to a clk_core register or the checker window with
       SLVERR and drops the request
   * - 5
     - the dropped request is seen on clk_core, so no old request is taken
       after the release
   * - 6
     - every transfer between the clocks is idle on both sides

We set the minimum at 8 clk_core cycles, four clk_cfg cycles, which leaves
one clk_cfg cycle of margin and lets one pulse of that length serve both
resets. The synchronizer adds two more edges before the clk_core logic leaves
reset. The 16 cycles for which the checker's reset is held during the wake
are counted by the sequencer after the release, so they do not enter the
port's minimum.

.. list-table:: rst_cfg_n, in clk_cfg cycles after assertion
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - event
   * - 2
     - every clk_cfg register cleared, CTRL at 0, the request low
   * - 3
     - clk_core has seen the request low at its next edge and dropped the
       acknowledge of a register access, and the checker has taken chk_enable
       low, so the cores drop their current tasks
   * - 4
     - the clk_cfg side has sampled the acknowledge low

The minimum is 4 clk_cfg cycles (8 clk_core cycles), and the synchronizer adds
two clk_cfg edges. A checker-window command that is already running when
rst_cfg_n arrives is finished by the configuration port and its result is
dropped. Its acknowledge can outlast the reset, but the clk_cfg side waits for
it to fall before its first request, so the reset need not cover the command.

The checker's reset is held for 16 cycles with its clock running on every
wake. A registered fan-out of the reset to about 44,000 cells takes two or
three stages, so the checker needs about four edges. The rest leaves room for
a deeper fan-out after placement without a change to the sequencer.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

rst_core_n alone resets the clk_core part of the always-on section (FAULT,
the fault log, the credit counters, the credit flops and the sequencer) and,
through the sequencer, the checker. The wake sequence follows once
pwr_chk_good is high and pwr_park_req is low. The fabric's stream ends must
be reset by the same rst_core_n, so both sides start with no credit held by
the fabric, every CREDIT counter restarts at 0, and the always-on credit
logic returns 64 credits per stream (interface document, section Trace
streams). Meanwhile accesses to clk_core registers and to the checker window
get SLVERR, and ID, CTRL and STATUS answer normally.

rst_cfg_n alone resets the AXI4-Lite slave and the clk_cfg registers. CTRL
returns to 0, so checking stops and the cores drop their current tasks. The
fault register, the log, the credit counters and the sequencer keep their
state. The behaviour at the ports is given in the interface document, section
Clocks, resets and test.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - mode
     - clocks
     - held by case analysis
   * - func
     - clk_core, clk_cfg
     - scan_mode 0, scan_en 0
   * - func_chk_off
     - clk_core, clk_cfg
     - scan_mode 0, scan_en 0, isolation on, checker clock gate closed
   * - scan_shift
     - scan_clk
     - scan_mode 1, scan_en 1
   * - scan_capture
     - scan_clk
     - scan_mode 1, scan_en 0

Capture is at scan_clk (stuck-at test). In scan_mode the clamps and the
checker's clock gate are held open, the synchronizers are bypassed, and the
checker's reset comes from its own scan flop, so that the chains pass
through. Every register except the three DFFASRHQNx1 synchronizers (two
resets and pwr_chk_good) is a scan flop, and every enabled register sits
behind a clock gate whose test pin is on scan_en.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 18 22 20 40

   * - chain
     - domain
     - supply
     - contents
   * - 0 to 5
     - clk_core
     - VDD_CHK
     - the checker, stitched by location
   * - 6
     - clk_core
     - VDD
     - fault logic, credit logic, sequencer and its scan-flop synchronizers
   * - 7
     - clk_cfg
     - VDD
     - AXI4-Lite slave and clk_cfg registers

No chain crosses a clock or a power domain, and no chain ends on a
synchronizer's first stage.

Power domains
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - domain
     - supply
     - contents
   * - PD_AON
     - VDD, 0.7 V
     - top level: AXI4-Lite slave, registers, fault logic, credit logic,
       sequencer, clamps, clock muxes and gates, port buffers
   * - PD_CHK
     - VDD_CHK, 0.7 V
     - the checker partition

Both rails are at 0.7 V, so no level shifter is needed. Every checker output
passes an AND2 clamp, an ordinary kit cell on VDD instantiated through a
wrapper, so it reads 0 while isolated. Credits, fault flags, report valid and
read data are all safe at 0. The UPF states the two domains, their supplies,
and the clamps as the isolation strategy.

Isolation is set by the sequencer, and also at once, without a clock, while
pwr_chk_good is low. A fall of pwr_chk_good after a wake has started and
before the sequencer isolates the checker at the end of a park is a loss.
After rst_core_n, pwr_chk_good low only delays the wake, and while the block
is parked VDD_CHK may be switched off, which sets nothing. A loss, however
short, sets a set-dominant latch built from VDD gates. flt_chk_lost follows
the latch at once, between clk_core edges, and the sequencer holds it from
the loss until the next wake has completed or rst_core_n clears it. The
sequencer, STATUS.LOST and FAULT.LOST read the latch's output on clk_core
through a two-flop synchronizer.

Credits across isolation
~~~~~~~~~~~~~~~~~~~~~~~~

The isolation enable falls asynchronously, so a clamp output can drop close to
a clock edge. If the port and the counter each sampled the clamp output
directly, one could see a credit pulse that the other missed, and each such
loss would leave the fabric with one credit more than the queue can hold. Each
clamped credit therefore passes two VDD flops on clk_core, and the second
flop drives both trcS_credit and the CREDIT counter. Whatever the first flop
resolves to, both see the same value.

The same rule holds for every clamped output that reaches more than one
register. Each of the following passes one VDD register on clk_core before any
logic uses it:

* rpt_valid and the report data, which is masked by rpt_valid because the
  reporter's data registers have no reset;
* chk_idle, which ends the drain of a park;
* cfg_busy, cfg_ack, cfg_err and cfg_rdata, which the checker window's bridge
  reads, and the sequencer through port_idle.

This adds a cycle to the end of the drain and to each wait for the port's
answer. Each rpt_flag bit sets only its own FAULT bit, so it is sampled
directly and the fault latency is unchanged. The checker's scan_out reaches
only its port.

A bus captured at the edge at which its clamp falls can still keep part of
its value. A clamp can cut a bit captured at edge k only if the loss latch
set before the hold time of edge k ended. The synchronizer's first flop then
takes the set latch at edge k+1 at the latest, so the synchronized loss is
high after edge k+2. The fault log and the window bridge therefore hold what
they capture at edge k and read the synchronized loss after edges k+1 and
k+2:

* the log pushes the report at edge k+3 if the loss is low after both edges,
  and drops it otherwise;
* the bridge turns the port's answer into SLVERR with data 0 if the loss is
  high after either edge.

Every log entry, and every access that completes with OKAY, was therefore
captured before any clamp fell and carries the checker's full data. A dropped
report has already set its core's FAULT bit through rpt_flag, so its fault is
seen on flt_core but is missing from the log. The capture and the hold add
three cycles to a report's way into the log and to a checker-window access
that reaches the port (four to a STAGE write with byte lanes off). A park
isolates the checker at least three cycles after its last report is
captured, because the drain waits for the captured chk_idle. A fall of
pwr_chk_good that is not a loss therefore never drops a report, and a
park's last report reaches the log before pwr_park_ack rises.

Park and wake
~~~~~~~~~~~~~

A park keeps every verdict. With pwr_park_req high the sequencer:

#. lowers chk_ready and stops the checker's credits;
#. lets the input and gather registers, queues, engines, return checks and
   report FIFO drain (about 140 cycles per core without bank contention);
#. writes the contexts of the armed cores back and waits for the
   configuration port to be idle;
#. when CTRL.SAVE is 1, raises STATUS.SAVE_WAIT and waits for SAVE_DONE, while
   software reads the contexts out with CTX_READ;
#. isolates the checker, closes its clock gate, asserts its reset, clears
   CTRL.CHECK_EN and, two cycles later, once any fall of pwr_chk_good before
   the isolation has passed the loss synchronizer, raises pwr_park_ack.

A park that has started always completes. If pwr_park_req falls before
pwr_park_ack rises, the wake follows as soon as the park is done, and a
request that rises during a wake is served once the wake is done.

The wake starts when pwr_chk_good is high and pwr_park_req is low. The
sequencer lowers pwr_park_ack, opens the clock gate with the checker's reset
held for 16 cycles, releases the reset, releases isolation, starts the credit
refill and raises chk_ready. A loss of pwr_chk_good isolates at once, asserts
the checker's reset and stops its clock within 4 cycles, and is followed by
the same wake when power returns. The banks, the context store and the hot
state lose their contents, so software reloads the program and the contexts
it saved.

The always-on CREDIT counter of each stream counts up on every credit pulse
and down on every accepted record, so it holds the credits that the fabric
holds whatever the fabric did across the power cycle. After the wake the
credit logic returns exactly 64 minus the counter, one per cycle, in cycles in
which the checker returns none. Records that arrive while the checker is off
are counted and lost, and their credits come back in that refill.

Floorplan
---------

Die size
~~~~~~~~

The starting utilization of 53% counts the standard cells of both levels, the
taps and all macros over the top's core area. Our own script measures it,
because signoff's figure counts the hardened checker as one macro.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - macros
     - 14,600 um2
   * - standard cells, 50,000 instances (estimate)
     - about 5,000 um2
   * - core area at 53%
     - about 37,000 um2
   * - die at 1.6:1, core margin 1.0 um
     - 246.4 x 154.0 um
   * - core
     - 244.4 x 152.0 um, 52.8%

The first synthesis gave 23,075 um2 of cells, taps and macros over both
levels. At 53% that needs 43,540 um2 of core, and at 1.6:1, snapped so that
the rows and the M3 to M7 tracks of both levels share one grid, the die is
264.384 x 165.24 um with a 42,552 um2 core. The checker is 248.832 x
159.84 um at (13.824, 4.32), which leaves a 12.1 um west strip and a 3.24 um
south strip. Utilization over both levels is 53.0% at synthesis and 56.6%
once placed, measured by the floorplan check script.

Regions
~~~~~~~

The top's VDD region is an L. A west strip about 12 um wide holds the AXI4-Lite
slave, the registers, the fault logic and the sequencer, next to their pins.
A south strip about 3 um high holds the 528 trace port buffers, the eight
credit clamps and the credit flops under the trace pins. The checker fills
the rest, with its south and west edges facing the strips. Its pins are on its
south edge (trace streams, under their die pins) and its west edge
(configuration port, reports, status, clock, reset, scan).

Checker floorplan
~~~~~~~~~~~~~~~~~

Data flows from south to north.

* The input registers form a row over their pins along the south edge.
* The queues sit above them in pairs (cores e and e+4), spread across the
  width with the pair centres 29 um and 78 um either side of the middle, so
  that the engine band above them stays open for the crossbar. The gather
  registers sit beside their queue, because a stream's bytes arrive from the
  whole width of the edge.
* The four engines and the crossbar's engine side form a band across the
  middle. The context store sits at the west end of that band, near the
  configuration and report pins.
* The banks form a row along the north edge: bank 0 at the west edge, a side
  channel, bank 1, a middle channel of 44 um, bank 2, a side channel, and
  bank 3 at the east edge. The checker's core is 247 um wide and the banks
  take 133 um, so each side channel is 35 um wide. Banks 1 and 2 face the
  middle channel and banks 0 and 3 face their side channel, so the read data
  of a far bank crosses one bank instead of two.
* About 1,200 wires cross between the west and east halves: the read data of
  two banks each way (4 x 230), the program write data (230) and the
  requests. Over a bank only M6 runs horizontally, so the crossbar's logic
  is kept in the engine band, where every layer is free: the channels carry
  a partial placement blockage (60%) above the lowest 6 um of the bank row,
  and the queue band from x 60 to 205 um one of 80%, so that global
  placement, whose target density of 0.6 applies on top of a blockage's
  limit, fills the channels to at most 36%, the queue band to 48% and any
  other bin to 60% of its rows. The limits are chosen so that the free rows
  hold the cells at that target; where they could not, global placement
  raised the target for every bin, and up to run 22 the engine band filled
  to 67 to 77% (Runs record of runs 23 and 24).
* Every cell of the checker is padded by one site on each side in global
  placement and in every legalization, so that neighbouring cells' pins
  are not all reached over the same M2 and M3 tracks.
* The clock enters at the middle of the checker's west edge, and its tree is
  driven from the centre of the checker.

Macro orientations
~~~~~~~~~~~~~~~~~~

Macros take R0, MX, MY or R180 only, which keeps their M4 pins on a horizontal
track along a vertical edge.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - macro
     - orientation
     - reason
   * - bank 0, bank 1
     - R180
     - pins face east, bank 0's into the west side channel and bank 1's into
       the middle channel, with address, enable and clock at the south end
       next to the crossbar
   * - bank 2, bank 3
     - MX
     - pins face west, bank 2's into the middle channel and bank 3's into
       the east side channel, address pins at the south end
   * - queue of core e
     - R0
     - pins face west, out of the pair, toward its gather register
   * - queue of core e+4
     - MY
     - pins face east, out of the pair, toward its gather register
   * - context store
     - MY
     - pins face east toward the engines

In R0 and MY a bank's address pins are about 80 um up its edge, and the
farthest engine would then need about 210 um of wire in its compare cycle.
With the pins at the south end the long leg of the bank data falls in the
bank cycle, which has more slack.

Pins
~~~~

The south edge carries the 528 trace pins (layer M5) in the fabric's frozen
order from west to east: byte lanes 0 to 3, the 16 control pins, then byte
lanes 4 to 7. Lane b holds trc0_data[8b+7:8b], then the same byte of trc1 to
trc7, each least significant bit first. The control pins run trc0_valid,
trc0_credit, trc1_valid and so on to trc7_credit. Counted from 0 at the
west, bit i of trcS_data in lane b is pin 64b + 8S + (i - 8b) for b < 4 and
16 + 64b + 8S + (i - 8b) for b >= 4, and the control pins are 256 + 2S
(valid) and 257 + 2S (credit).

The west edge (layer M4) carries, from north to south, the AXI4-Lite ports
by channel (AW, W, B, AR, R), the faults, the power handshake, rst_cfg_n,
clk_cfg, clk_core at the middle of the edge, rst_core_n, scan_clk, and the
test ports.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. Both levels' grids use M1 and M2 rails and straps
on M5 to M7, and the checker's power pins are its M7 straps. The top carries
VDD, VDD_CHK and VSS on M8 and M9 from the bumps. The VDD straps cross the
checker to reach the L.

In the checker the M5 straps stand every 5.4 um over the rows and every
2.7 um over the banks and the context store, whose M4 rails reach the grid
only through them; each queue has a grid of its own (M5 every 1.5 um, M6
every 5.4 um, an M7 pair beside its middle). The M6 straps stand every
10.8 um across the whole partition. M6 over the banks is needed because an
M5 strap alone drops far too much over a bank's 84 um, and it is kept
sparse there because the crossbar's buses share that layer. The core's M5
straps were every 2.7 um up to run 24: their M2 to M5 via stacks close an
M3 track each, and the detailed route's first pass left 4,378 metal
spacing violations on M3 with them against 2,416 at 5.4 um (runs 24a and
24b, the Runs record of runs 23 and 24).

Bump sites lie on a 50 um grid at (25 + 50i, 25 + 50j) um from the die's
lower left corner, five columns by three rows on this die. The rail of site
(i, j) follows (i + j) mod 8 as VDD, VSS, VDD_CHK, VSS, VDD, VDD_CHK, VSS,
VDD_CHK, so every fourth site is VDD and the rest alternate VSS and VDD_CHK.

.. list-table:: Bump rails, north row first
   :header-rows: 1
   :stub-columns: 1

   * - y (um)
     - x = 25
     - 75
     - 125
     - 175
     - 225
   * - 125
     - VDD_CHK
     - VSS
     - VDD
     - VDD_CHK
     - VSS
   * - 75
     - VSS
     - VDD_CHK
     - VSS
     - VDD
     - VDD_CHK
   * - 25
     - VDD
     - VSS
     - VDD_CHK
     - VSS
     - VDD

That gives 4 VDD, 6 VSS and 5 VDD_CHK bumps. Each bump is a 20 um square pad,
and the M9 straps of its rail under that square are its sources in the IR
analysis. VDD_CHK carries about 65 mW (43 mW of macros and an estimated
22 mW of logic), so each VDD_CHK bump feeds about 13 mW. VDD_CHK and VSS carry nearly
all the current, so they take most of M8 and M9 (at least a fifth each), and
VDD gets narrow straps out to its L.

Budgets
-------

Timing
~~~~~~

Timing closes at SS (0.63 V, 100 C) with 5% OCV, and hold is met at FF too.
Setup uncertainty is 3% of each period, and hold uncertainty is 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - clk_core
     - 1.111 ns
     - 33.3 ps
     - 8 ps (14 ps in the checker's own runs)
   * - clk_cfg
     - 2.222 ns
     - 66.7 ps
     - 8 ps
   * - scan_clk
     - 10 ns
     - 300 ps
     - 8 ps (14 ps in the checker's own runs)

Flat timing reads hold inside the checker 4 to 6 ps worse than the checker
alone, so the checker closes hold with 14 ps in its own runs and the flat
script judges the boundary at 8 ps. A timing view written with the port's
driving cell hides about 25 ps of hold at the boundary, so the checker's views
are written one corner per session from an SDC without set_driving_cell.

The SoC's clock tree can leave the clk_core and clk_cfg ports up to 20 ps
apart (integration notes, section Clock offset). An inter-clock uncertainty
replaces the capture clock's own uncertainty on the paths it covers, so it
must include it:

.. list-table:: Inter-clock uncertainty, func and func_chk_off
   :header-rows: 1
   :widths: 30 20 50

   * - paths
     - value
     - derivation
   * - clk_core to clk_cfg, setup
     - 86.7 ps
     - 66.7 + 20
   * - clk_cfg to clk_core, setup
     - 53.3 ps
     - 33.3 + 20
   * - both directions, hold
     - 28 ps
     - 8 + 20

The loop gets one cycle for the compare, arbitration and bank request,
including up to 200 um of wire, and one cycle for the bank read (0.22 ns clock
to output, 0.242 ns with the derate) and the return check. The compare cycle
was estimated at about 1.15 ns in RVT at SS with 210 um of wire, against
1.078 ns after uncertainty. It closes with the bank orientations above, LVT
cells on the loop and each engine placed under its channel. If placed timing
still misses, the floorplan changes before the loop's logic does.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 18 32

   * - ports
     - edge
     - clock
     - outside delay
     - left inside
   * - trcS_data, trcS_valid in
     - south
     - clk_core
     - 440 ps
     - 638 ps to the input register
   * - trcS_credit out
     - south
     - clk_core
     - 440 ps
     - 638 ps from the second credit flop
   * - axi_* in and out
     - west
     - clk_cfg
     - 1.1 ns
     - 1,055 ps
   * - flt_core out
     - west
     - clk_core
     - 610 ps
     - 468 ps from the FAULT register
   * - flt_chk_lost out
     - west
     - asynchronous, from the loss latch
     - 610 ps
     - 468 ps from its clk_core flops, and pwr_chk_good's max delay through
       the latch
   * - pwr_park_req, pwr_chk_good in
     - west
     - asynchronous
     - max delay 1,111 ps
     - to the synchronizer and the clamp enables
   * - pwr_park_ack, chk_ready out
     - west
     - clk_core, read asynchronously
     - 610 ps
     - 468 ps from their registers
   * - rst_core_n, rst_cfg_n in
     - west
     - asynchronous
     - max delay 1,111 ps (rst_cfg_n to the AXI ready and valid outputs
       2,222 ps)
     - to the synchronizers and the outputs they cut
   * - scan_in in, scan_out out
     - west
     - scan_clk
     - 3.0 ns
     - 6.7 ns
   * - scan_mode, scan_en
     - west
     - none
     - case analysis
     - constant in every mode

Budgets count from the mean clock arrival at the port registers. The
asynchronous inputs are bounded by set_max_delay with -ignore_clock_latency
and have no hold check. The checker's own port budgets follow from the top's.

.. list-table:: Checker port budgets (clk_core)
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - outside delay
     - reason
   * - trcS_data, trcS_valid in
     - 500 ps
     - 440 ps outside the die and the top's port buffer; the top meets the
       checker's view instead, which allows more because the inputs go
       straight to registers (trc1_valid arrived 757 ps after the mean in
       run 20)
   * - trcS_credit out
     - 300 ps
     - the top's credit register lies in the south strip under the pin
   * - rst, chk_park, cfg_*, rpt_rearm in
     - 350 ps
     - the top's registers lie in the west strip beside the pins; run 20's
       routed top delivered them at most 287 ps after the checker's mean
       register arrival at SS
   * - chk_enable in
     - 450 ps
     - gated by the power sequencer's window (608 ps in run 20, where the
       top met the checker's view)
   * - rpt_ready in
     - constant 1
     - tied high by the top, so held by case analysis
   * - west outputs (chk_idle, cfg_*, rpt_*)
     - 450 ps
     - the top's registers and clamps in the west strip
   * - scan_in, scan_out (scan_clk)
     - 3.0 ns
     - the scan period is 10 ns

IR drop
~~~~~~~

The requirement allows 3% static drop at 1.25 times the workload's power.
Drop scales with current, so at the workload's power, where signoff judges
it, the sum over the levels must stay within 2.4% (16.8 mV). We give the
checker 0.6% (4.2 mV, its M7 pins to its cells and macro pins) and the top
1.8% (12.6 mV, bumps to the checker's pins and to the VDD cells). The macros
count at 6.0 mW per bank, 2.0 mW per queue and 3.0 mW for the context store,
43 mW in all, and these figures are estimates.

Cells
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - checker
     - top
     - total
   * - estimate
     - 44,000
     - 6,000
     - 50,000
   * - locked ceiling (cells)
     - 88,000
     - 12,000
     -
   * - signoff size check fails above
     - 132,000
     - 18,000
     -
   * - first synthesis (RTL of the first full build)
     - 63,671
     - 5,050
     - 68,721
   * - placed, after the timing restructure (placement run 3)
     - 48,119
     - 5,050
     - 53,169
   * - final, standard cells with repair buffers (run 16)
     - 75,029
     - 6,715
     - 81,744
   * - synthesis, record register in the engine (RTL of 81062a1)
     - 48,959
     - 5,108
     - 54,067

The locked ceilings are twice the estimates, and signoff's size check allows
1.5 times the locked figure, so it catches only a blow-up. The first
synthesis counted 68,721 instances over both levels, with 10,269 flops in the
checker, against the requirement's 50,000. Two engines would come nearer that
size, but ENGINES stays at 4 because two or three engines miss the 9-cycle
fault limit (section Fault latency). Clock gating and the restructured engine
brought the placed count to 53,169, 6% over the requirement's figure. The
routed count of run 16 is 81,744 standard cells, of which the checker's
5,158 hold buffers and its placement and tree repair make up most of the
growth over synthesis; the synthesized count on the current RTL is 54,067. The
counts come from the flow's synthesis and placement reports, as recorded in
the runs table. The checker's
estimate rests on about 8,000 registers (2,880 of them hot state) and about
four gates per register. SLVT cells are at most 25% of instances at each
level, measured by our own script.

Throughput
~~~~~~~~~~

A design that loses no slot decides 1,000 records per 1,000 cycles per engine
(four engines, two cores each, one record per core every two cycles, 4,000
for the block). The workload run measures it with all streams at full rate
and each core pair's program in its own bank, and the rate per engine must be
at least 995. The 0.5% covers the records cut at the two ends of the counting
window. With shared code the rate is measured for information only, and every
core must keep deciding records.

Verification
------------

The testbench and the reference model are written from the interface
document and this specification, independently of the RTL. The bench top
selects one run by its name, every run ends with BENCH PASS or BENCH FAIL and
has a watchdog, and all twelve runs take under 40 s together on the RTL.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 16 62 22

   * - run
     - covers
     - prints
   * - workload
     - all eight streams at full rate, each core pair's program in its own
       bank, calls, returns and task switches at set rates, and the activity
       for power
     - records_per_kcycle, engines
   * - shared_code
     - all eight cores in one bank, every core deciding records in every
       window, every verdict matching the model
     - shared_records_per_kcycle (for information)
   * - fault_latency
     - every cause on every core with an empty queue, at the edges of the
       fault path table, eight simultaneous switches followed by returns with
       one wrong or each a wrong return (also with one engine's switch-in
       reads queued last), a wrong return from the hot state while six cores
       switch on every record, a return just before a switch, queued faults
       and bursts held within the bound's form at the ports, the log order
       of eight simultaneous faults, and twelve records in a row on each
       core that each switch task, decided no slower than one every four
       cycles
     - fault_latency_cycles (limit 9)
   * - resets
     - each reset alone in mid-traffic with an access in the first cycle
       after it, resets at their minimum length alone and together from a
       random state and in every cycle of a transfer between the clocks,
       first record task 0 treated as a switch, and both resets in
       scan_mode, where rst_cfg_n alone gates the AXI ready outputs and
       rst_core_n, clocked by scan_clk, takes effect two edges sooner than
       in functional mode and leaves a faulted core's flt_core low
     -
   * - park_wake
     - park with drain and context save, park one cycle after an offending
       record, park with full queues, wake and reload, tasks resuming
       mid-code, credits after the wake with one idle and one busy stream,
       and a park with live tasks taking at least one cycle more per task
       than a park with none
     -
   * - power_loss
     - loss of pwr_chk_good, a short dip, a loss during a park, a pending
       checker read answered SLVERR, a record of an unwritten task faulting
       task_invalid after the wake; a loss swept across fault reports, the
       park drain's end and checker-window answers, with the log, the loss
       flags and each answer (SLVERR or full data) checked, and each
       report logged in full or missing by the edge at which the loss
       reaches the synchronizer
     -
   * - rearm
     - fault on one core, context rewrite and re-arm while the others run,
       no false fault, and each of the 56 tasks switched in after the
       context writes of all the others; a switch faulting task_invalid and
       one timing out task_busy after the old task has moved on, then
       CTX_READ of the old task against the model; an ARM and a clear of
       CTRL.CHECK_EN 2 to 6 edges after a faulting switch whose save waits
       behind the other cores' switches, then CTX_READ of the old task; an
       ARM swept by single edges across a faulting switch record's compare
       slots, alone and with all eight cores switching, with flt_core held
       to edge 9 and the log entry checked
     -
   * - migration
     - a task moving with a backlog on the old core (the wait, no false
       fault), the task_busy limit, and a task taken over and handed on
       while its write-back waits behind switch-in reads, with every core
       as the taker
     -
   * - stack
     - overflow, underflow, call chains to depth 8 and returns through all
       eight entries right after a switch, and the write-backs of cores 1
       and 2 queued in one cycle right after one of core 1 alone, read back
       with CTX_READ
     -
   * - axi
     - unmapped and unaligned addresses, program write while enabled,
       CTX_WRITE of a busy task, checker window while off, wstrb on CTRL, AW
       and W in either order, back-to-back transfers, log fill, overflow and
       pop; CTX_READ and CTX_WRITE within the Checker window bound while
       every core switches task on every record, and CTX_WRITE of a task
       that core 0 switches to 4 to 15 cycles after the write starts, where
       a refused write must answer at most 8 cycles later than an idle one
     -
   * - credits
     - 64 credits after rst_core_n with the fabric reset with it, CREDIT
       registers, no overflow at full rate, rst_core_n with records and
       credits in flight
     -
   * - random
     - random legal and faulting traffic on all streams with a seed, every
       verdict against the model
     -

Sign-off's mutation check draws its mutants itself and runs the bench on
each. On the RTL of the repairs of design review rows 45 to 48 it catches
every checker mutant (30 of 30, control 20 of 20) and 26 of 30 at the top
(control 19 of 20), with two tests added for the last two checker
survivors. With the context port's cfg_hold term
held at 0, a switch to the written task lands ahead of a waiting CTX_WRITE
at its turn and the write is refused up to 24 cycles after its handshake,
which the axi run judges against the idle answer plus the 8 cycles of the
Configuration port bound. With one bit of the write-back round robin's
precedence held at 0, the slots of cores 1 and 2 are granted together when
only they wait right after core 1 was served, and the stack run's
CTX_READ of both tasks shows the merged write.

At the top a park synchronizer's second stage clocked on the falling edge
survives as well; it moves the request by one edge, within the
synchronizer's own uncertainty for an asynchronous input. Four more
mutants at the top survive, and we found no run through the top's ports
that tells them from the design:

* the fault log's first check of the synchronized loss held at 0,
  because the lost latch clears only while the sequencer is off or parked,
  when no report is in the log's hold, so a loss seen after the first edge
  of the hold is also seen after the second, which the log checks again;

* the clamp of cfg_rdata bit 26 held open, because the core-side registers
  use the captured cfg_rdata only with the captured cfg_ack high, and both
  clamps share one isolation enable;
* bit 3 of the stack pointer's "depth - 3" inverted, which changes only the
  write of stack entry 6 at depth 1, an entry above the depth that a call
  overwrites before any read and that a context read returns as zero (only
  a depth of 9 or more, which the interface does not allow, would show it);
* the AXI slave's forward condition held at 1 for its core window, which
  the clk_core side reads only in IDLE, one edge after the forward, when the
  register already holds the right value.

Our own scripts cover what signoff does not measure:

* a scan shift simulation through every chain;
* a four-state simulation in Icarus in which no control output is unknown
  after reset;
* the four-state power-cycle run on the final netlist (VDD_CHK drops mid-run
  and returns, the program is reloaded, verdicts match the model, and no
  unknown reaches a VDD flop or an output);
* flat timing of both levels together with both parasitic files, in every
  mode at SS and FF, judging boundary hold at 8 ps;
* utilization over both levels and the SLVT share at each level;
* a check in CI of the placed design and the flow's settings against the
  floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers);
* an IR run on the floorplan's grid with the macro powers and an estimate of
  the logic's, before placement;
* a check that every checker output reaches the top only through a clamp;
* clock slew at every pin of the clock trees at each corner and mode, if the
  SDC sets a clock-path slew limit.

Sign-off is the installed command signoff, run on the checker's
configuration and then the top's. CI runs ``signoff run --only`` with
lock, design, bench, coverage and mutants and ``signoff run --early`` on
each level, and takes the flow through placement of the checker. ``make signoff`` rebuilds both
levels from a clean checkout and runs the command and the scripts above. A
miss stands in the pending list with its figure until it is closed.

Open limitations
----------------

* Records of one task still queued on an old core while the task is current
  on a new one are not ordered (section Migration). Software keeps to the
  rule in the integration notes.
* More than eight task switches over the block in the 16 cycles before a
  record, in a burst or at a sustained rate above one every two cycles,
  outrun the single-port context store, and a record that then waits for the
  store can fault later than the bounds (section Fault latency). The workload
  run's switch rates are set below that rate.
