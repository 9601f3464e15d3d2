Dungloe-CFM interface
=====================

This note gives everything that can be seen at the ports and registers of the
block, and at the port of the checker partition. The testbench and the reference
model are written from it. Times are counted in clk_core cycles unless a
clk_cfg cycle is named.

Data formats
------------

Trace record (64 bits). Addresses are halfword addresses (byte address bits
28:1).

======= ======== ==========================================================
bits    field    meaning
======= ======== ==========================================================
27:0    source   address of the retired branch
55:28   target   address it went to
57:56   kind     0 branch or jump, 1 call, 2 return, 3 reserved (faults)
63:58   task     task ID, 0 to 63
======= ======== ==========================================================

Node record (256 bits, node index 0 to 1023). Node n is held in bank n[9:8]
at row n[7:0].

========= ================================================================
bits      field
========= ================================================================
27:0      start
55:28     end
96:56     successor 0
137:97    successor 1
178:138   successor 2
219:179   successor 3
229:220   return node
255:230   spare, written as zero and never read
========= ================================================================

A successor is 41 bits: bit 0 valid, bits 2:1 kind, bits 30:3 target,
bits 40:31 next node. Within the 256-bit word successor k starts at bit
56 + 41k.

Context word (256 bits, one per task): bits 79:0 hold stack entries 0 to 7
(entry i at bits 10i+9:10i, entry 0 is the bottom of the stack), bits 83:80
the depth (0 to 8), bits 93:84 the node pointer. Bits 255:94 are written as
zero and read as zero.

Verdict rules
-------------

Checking is enabled while CTRL.CHECK_EN is 1 and the checker is out of reset
and not isolated (chk_enable at the checker's port), which includes the drain
of a park. Records are checked only then.

Every core keeps a current task, or none. While checking is disabled the cores
hold no current task, and each 0-to-1 change of checking arms every core. A
record is a task switch when the core has no current task or the record's task
differs from it. On a switch the old task's state (node pointer, depth, stack)
is saved, and the new task's saved state is taken up. A task whose context was
never written since the checker reset is not valid.

A record of task T with source S, target D and kind K, checked against the
node N that T's node pointer names, faults with the first cause that applies:

===== ================ ======================================================
cause name             condition
===== ================ ======================================================
1     task_invalid     T is not valid
2     kind_reserved    K is 3
3     source_range     S < N.start or S > N.end
4     no_successor     K is 0 or 1 and no valid successor of N has kind K and
                       target D
5     stack_overflow   K is 1 and the depth is 8
6     stack_underflow  K is 2 and the depth is 0
7     return_target    K is 2 and D differs from the start of the popped node
8     task_busy        T stayed current on another armed core for 1,024
                       cycles while this switch waited
===== ================ ======================================================

If the record passes, the task moves on: for K = 0 the node pointer takes the
matching successor's next node (the lowest-numbered one if several match);
for K = 1 the node's return node is pushed and the pointer takes the matching
successor's next node; for K = 2 the top entry is popped and becomes the
pointer. A return whose popped node has a different start faults with cause 7
and the pointer has already moved.

After a fault the core is faulted. It drops its records (they are counted and
their credits are returned) until software re-arms it. A faulted core's
current task keeps the state it had before the faulting record (after cause 7
the pop has already been made). The current task of a faulted core is never
written back, whether at a re-arm, at a park or when another core takes it up.
Re-arming leaves the core with no current task, so software rewrites the
task's context before the task runs again. A re-arm that reaches the core
while a switch record's bank read is already granted is taken ahead of that
record, which goes on as a switch from no task with the same verdict and
timing, so the core then holds the record's task. The old task's save,
queued with the grant, is still made.

A switch that faults with cause 1 or 8 saves the old task as any switch does
and leaves the core with no current task. The save is made at the fault (for
cause 8, when the wait reaches its limit), or later if the old task's
switch-in read or the core's previous save is still pending. A re-arm of the
core or a disable of checking in the meantime does not cancel it. Until the
save is made the old task counts as current on an armed core, also while
checking is disabled.

A switch to task T on core B waits while T is current on another armed core A.
It goes ahead as soon as A switches away (A has then saved T's state), and
faults with cause 8 if the wait reaches 1,024 cycles. When two cores switch to
one task in the same cycle, or are both waiting for it when it is released,
exactly one goes ahead and the other waits; which one is not specified. A
switch that still waits when checking is disabled is dropped with its core's
later records. The limit covers the
longest drain of A's queue: 68 records (queue, gather and input registers,
record register) with eight cores in one bank each deciding a record at least
every eight cycles, 544 cycles.

Records of one task that are still queued on one core while the task is
already current on another are not ordered by the block. Software must move a
task to a new core only after the old core has retired a branch of another
task and at least 600 cycles have passed.

Trace streams
-------------

========================= ===== =============================================
port                      dir   meaning
========================= ===== =============================================
trcS_data[63:0]           in    record, S = 0 to 7
trcS_valid                in    one record is offered and accepted this cycle
trcS_credit               out   one credit returned this cycle
========================= ===== =============================================

A stream has 64 credits. The fabric may offer a record in any cycle in which
it holds a credit, and every offered record is accepted at that clk_core edge
(edge 0). There is no ready signal. The block returns a credit, as a one-cycle
pulse on trcS_credit, for each queue entry that frees. Credits are returned at
most one per cycle per stream.

After rst_core_n both the block and the fabric's stream ends start with no
credits held by the fabric, so rst_core_n must also reset the fabric's stream
ends. The block then returns 64 credits per stream from the always-on credit
logic, so they do not wait for the checker. They come at most one per cycle,
none in a cycle in which the checker returns one or the wake releases the
checker's reset, and the first credit is on trcS_credit after the fourth
clk_core edge after the release at the latest. If pwr_park_req is high at the
release, the block parks at once and the rest of the 64 credits come with the
refill after the next wake.

An always-on counter per stream (register CREDIT) holds the credits that the
fabric holds: it counts up on every credit pulse and down on every accepted
record. A credit pulse leaves the checker through its clamp and then two VDD
flops on clk_core, and both the port and the counter are driven by the second
flop. After a wake the block returns exactly 64 minus the counter, so that the
fabric again holds 64, whatever it did across the power cycle.

While checking is disabled, while a core is faulted, and while the checker is
off, records are accepted, counted and dropped. Credits for records dropped
while the checker is running are returned. Credits for records that arrive
while the checker is off are returned after the wake (by the rule above).

AXI4-Lite port
--------------

A standard AXI4-Lite slave on clk_cfg with a 16-bit byte address and 32-bit
data. The write address and write data channels are independent: the slave
accepts each when it has no transfer of that kind waiting, and issues the
response when it holds both. One access is served at a time. A read whose
address is taken before the write holds both its address and data may be
served before or after it. Once the write holds both, and the response to the
write before it has been taken, it goes first. axi_wstrb is
honoured on read-write registers (a register field is written only where its
byte lane is enabled); it is ignored for command registers, which act on every
write. Responses are OKAY (0) or SLVERR (2).

================ ====== ===============================================
port             dir    width
================ ====== ===============================================
axi_awaddr       in     16
axi_awvalid      in     1
axi_awready      out    1
axi_wdata        in     32
axi_wstrb        in     4
axi_wvalid       in     1
axi_wready       out    1
axi_bresp        out    2
axi_bvalid       out    1
axi_bready       in     1
axi_araddr       in     16
axi_arvalid      in     1
axi_arready      out    1
axi_rdata        out    32
axi_rresp        out    2
axi_rvalid       out    1
axi_rready       in     1
================ ====== ===============================================

Accesses to an address that is not in the map below, or that is not word
aligned, get SLVERR, and read data is 0 with every SLVERR. A read of a
write-only register returns 0 with OKAY, and a write of a read-only register
is ignored with OKAY.

Registers
---------

Always-on registers. The clock is the one that holds the register. Every
register resets to 0 except ID. Bits outside a register's fields are ignored
on write and read as 0.

======= ============ ===== ======== ==========================================
offset  name         type  clock    fields
======= ============ ===== ======== ==========================================
0x0000  ID           RO    clk_cfg  31:16 0xCF40, 15:8 cores (8), 7:0 ENGINES
0x0004  CTRL         RW    clk_cfg  0 CHECK_EN, 1 SAVE
0x0008  STATUS       RO    clk_cfg  0 READY, 1 PARKED, 2 LOST, 3 SAVE_WAIT,
                                    4 ENABLED
0x000C  ARM          WO    clk_core bit c re-arms core c (c = 0 to 7),
                                    bit 8 clears FAULT.LOST
0x0010  FAULT        RO    clk_core 7:0 faulted cores (the flt_core pins),
                                    8 LOST
0x0014  SAVE_DONE    WO    clk_core a write releases a park held by SAVE
0x0020  LOG_STATUS   RO    clk_core 4:0 entries held (0 to 16), 8 OVERFLOW
0x0024  LOG_ENTRY    RO    clk_core oldest entry: 2:0 core, 8:3 task,
                                    12:9 cause, 15:13 zero, 16 valid
0x0028  LOG_SOURCE   RO    clk_core oldest entry's record source (27:0)
0x002C  LOG_POP      WO    clk_core any write drops the oldest entry and
                                    clears OVERFLOW
0x0040  CREDIT0..7   RO    clk_core 6:0 credits held by the fabric, stream
                                    S at 0x0040 + 4S
======= ============ ===== ======== ==========================================

CTRL.CHECK_EN enables checking (section Verdict rules). STATUS.ENABLED is
CHECK_EN and READY, so it is already 0 while a park drains the checker and
checking goes on. The block clears CHECK_EN when the checker is isolated (a
park or a loss of pwr_chk_good), so software sets it again after it has
reloaded the program.

STATUS.READY is the chk_ready pin. PARKED is the pwr_park_ack pin. LOST
follows the flt_chk_lost pin through a synchronizer (section Faults and
power).
SAVE_WAIT is 1 while a park with CTRL.SAVE set has written the contexts back
and waits for SAVE_DONE.

FAULT[c] is set when core c faults and drives flt_core[c]. A write of ARM with
bit c set clears it and re-arms core c in the checker. FAULT.LOST is set with
flt_chk_lost and stays until ARM bit 8 is written. While flt_chk_lost is high,
ARM bit 8 leaves FAULT.LOST set.

The fault log holds 16 entries, oldest first, one per fault. Each core's
faults are logged in order. Between cores, faults whose reports wait together
are logged in either order. When the log is full a new fault sets OVERFLOW and
is not logged, but its core's FAULT bit is still set. LOG_ENTRY.valid is 1
when the log holds an entry, and LOG_ENTRY and LOG_SOURCE read 0 while the log
is empty.

A write of ARM, LOG_POP or SAVE_DONE has taken effect when its response is
given.

An access to a clk_core register while rst_core_n is asserted or its release
is still in its synchronizer gets SLVERR at once.

Checker window
--------------

Offsets 0x1000 to 0x10FF reach the configuration port of the checker, which
runs on clk_core. An access there gets SLVERR at once while the checker is in
reset or isolated, and so does one that is still pending when isolation or the
checker's reset rises. The window stays open through the drain of a park and
while STATUS.SAVE_WAIT is 1, so that CTX_READ can serve the save. Offsets 0x1030
to 0x10FF get SLVERR.

======= ============ ===== ===================================================
offset  name         type  meaning
======= ============ ===== ===================================================
0x1000  STAGE0..7    RW    the 256-bit staging word, bits 32k+31:32k at
                           0x1000 + 4k
0x1020  PROG_WRITE   WO    9:0 node: writes the staging word to that node
0x1024  PROG_READ    WO    9:0 node: reads that node into the staging word
0x1028  CTX_WRITE    WO    5:0 task: writes the staging word as the task's
                           context and marks the task valid
0x102C  CTX_READ     WO    5:0 task: reads the task's saved context into the
                           staging word (stack entries at and above the depth
                           and bits 255:94 read as zero)
======= ============ ===== ===================================================

PROG_WRITE and PROG_READ get SLVERR while checking is enabled. CTX_WRITE gets
SLVERR when the task is current on an armed core, and is accepted at any
other time, so that software can restart one task while the others run. The
refusal is judged when the command is served, so a switch that meets it
leaves it either refused or seen by the switch. A
CTX_READ is accepted at any time and returns the state saved at the task's
last switch away (or its last CTX_WRITE). The response to a command is given
when it has completed, so a STAGE read after a PROG_READ or CTX_READ response
returns the word read. A context write that follows a switch-out of the same
task is ordered after it, and a CTX_READ of a task whose write-back is still
pending returns the written-back state. Whatever the trace does, a CTX_WRITE or CTX_READ
is answered at most 24 clk_core cycles after its AXI handshake (the edge at
which the slave holds both the address and the data), and 14 cycles after it
when the context store is free. The checker serves it at most 9 cycles later
than with the store free (specification, Configuration port), and the
response waits at most one more cycle for a clk_cfg edge.

Faults and power
----------------

================ ===== ======== ============================================
port             dir   clock    meaning
================ ===== ======== ============================================
flt_core[7:0]    out   clk_core FAULT[7:0], sticky until ARM
flt_chk_lost     out   async    VDD_CHK was lost; set by the loss latch
                                between clk_core edges and held until the
                                next wake has completed, or until rst_core_n,
                                which clears it and FAULT.LOST
pwr_park_req     in    async    park request, synchronized
pwr_chk_good     in    async    VDD_CHK is good; low isolates at once
pwr_park_ack     out   clk_core the checker is parked
chk_ready        out   clk_core the checker is powered, out of reset and
                                not isolated
================ ===== ======== ============================================

Fault latency. A faulting record accepted at edge 0 with its queue empty and
no bank contention sets its flt_core bit at edge 9 at the latest, task
switches and returns included, with all eight cores switching task in the same
cycle. A record that waits in its queue sets it at most 7 cycles after the
cycle in which it leaves the queue. At the ports this is at most 9 + 2 x
(records ahead) + 2 x (task switches among them) edges after its acceptance,
where the records ahead are those accepted earlier on the same stream whose
credit has not yet been returned. The bounds hold while the block has made at
most eight task switches in the 16 cycles before the record.

Park. With pwr_park_req high the block lowers chk_ready, stops returning
credits, lets every record already accepted be decided (its faults appear on
flt_core), writes the contexts of the armed cores back, waits for the
configuration port to be idle and, if CTRL.SAVE is 1, for a write of
SAVE_DONE (STATUS.SAVE_WAIT is 1 meanwhile, and CTX_READ serves the save).
CTRL.SAVE is read when the drain ends, and only a SAVE_DONE write while
STATUS.SAVE_WAIT is 1 releases the park. It then isolates the checker,
stops its clock, asserts its reset, clears CTRL.CHECK_EN and raises
pwr_park_ack. Records accepted after chk_ready falls are still decided until
the contexts are written back; later ones are counted and dropped.

A park that has started always completes, even if pwr_park_req falls before
pwr_park_ack rises; the wake then follows at once. A loss during a park ends
it. With pwr_park_req still high, pwr_park_ack then rises with flt_chk_lost
high, and the wake follows as after any loss.

Wake. When pwr_chk_good is high and pwr_park_req is low while parked (or after
reset, or after a loss), the block lowers pwr_park_ack, opens the checker's
clock with its reset held for 16 cycles, releases the reset, releases
isolation, returns the credits that the fabric is missing and raises
chk_ready. The banks, the context store and the task state have lost their
contents: every task is invalid until software writes its context again, and
the program must be reloaded.

Loss. A fall of pwr_chk_good after a wake has started and before the
clk_core edge at which a park isolates the checker, two cycles before
pwr_park_ack rises, is a loss. A fall at that edge may be taken either way,
and a later one is not a loss, though flt_chk_lost can follow it until
pwr_park_ack rises. After rst_core_n, pwr_chk_good low only delays the wake,
and once parked VDD_CHK may be switched off without a loss. A loss
isolates the checker at once, without a clock, and sets a set-dominant latch
built from VDD gates. flt_chk_lost follows the latch at once, between
clk_core edges, and STATUS.LOST and FAULT.LOST take it through a two-flop
synchronizer on clk_core. The checker's reset is asserted and its clock
stopped within 4 cycles, CTRL.CHECK_EN is cleared, and the wake sequence
follows when pwr_chk_good is high again and pwr_park_req is low.
chk_ready can stay or go high for up to 4 cycles after pwr_chk_good falls.
Verdicts of records that were in the checker at the loss are lost. A fault
reported in the two cycles before a loss reaches the synchronizer sets its
FAULT bit and may be missing from the log.

Clocks, resets and test
-----------------------

================ ===== ===================================================
port             dir   meaning
================ ===== ===================================================
clk_core         in    900 MHz
clk_cfg          in    450 MHz, clk_core divided by two with rising edges
                       aligned at the ports
scan_clk         in    100 MHz, used in the scan modes
rst_core_n       in    clk_core domain reset, active low
rst_cfg_n        in    clk_cfg domain reset, active low
scan_mode        in    1 in both scan modes
scan_en          in    1 in scan shift
scan_in[7:0]     in    chain inputs
scan_out[7:0]    out   chain outputs
================ ===== ===================================================

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. While a reset is asserted, the ready and valid
outputs of the logic behind it are held low by the asynchronous assertion
itself. Minimum lengths: rst_core_n 8 clk_core cycles, rst_cfg_n 4 clk_cfg
cycles (8 clk_core cycles). Asserted together they may start and end in any
order.

rst_core_n alone resets the clk_core logic of the always-on section (fault
register and log, credit counters, sequencer) and, through the sequencer, the
checker; the wake sequence then follows. CTRL.CHECK_EN is held at 0 while the
checker is in reset or isolated, so software sets it again after reloading. AXI accesses to clk_core registers
and to the checker window get SLVERR meanwhile, while ID, CTRL and STATUS
answer normally. rst_cfg_n alone resets the AXI slave and the clk_cfg
registers. CTRL returns to 0, so checking stops and cores drop their current
tasks; the fault register, the log, the credit counters and the sequencer keep
their state. An access in flight when rst_cfg_n is asserted is lost without a
response, and the master must be reset with it.

Chains 0 to 5 run through the checker (clk_core domain, VDD_CHK), chain 6
through the always-on clk_core registers and chain 7 through the clk_cfg
registers. In scan_mode every register is clocked by scan_clk, the clamps and
the checker's clock gate are held open, and the checker's reset comes from its
own scan flop.

Checker partition port
----------------------

The checker (module chk_partition, instance u_checker) runs on one clock, its
gated clk_core, and every signal at its port is timed on it. The module is
not named checker because that is a SystemVerilog keyword, which stops
SystemVerilog readers of the netlist and of the bench.

================ ===== ====== ==============================================
port             dir   width  meaning
================ ===== ====== ==============================================
clk              in    1      gated clk_core (scan_clk in scan_mode)
rst              in    1      synchronous reset, active high, from the
                              sequencer
trcS_data        in    64     S = 0 to 7, straight from the port buffers
trcS_valid       in    1
trcS_credit      out   1      one pulse per freed queue entry
chk_enable       in    1      CTRL.CHECK_EN while the checker is live
chk_park         in    1      drain, write the contexts back, then idle
chk_idle         out   1      with chk_park: all decided and written back
cfg_req          in    1      one-cycle request (ignored while cfg_busy)
cfg_write        in    1
cfg_addr         in    6      word offset in the checker window
cfg_wdata        in    32
cfg_busy         out   1      a request is being served
cfg_ack          out   1      one-cycle completion
cfg_err          out   1      with cfg_ack: SLVERR
cfg_rdata        out   32     with cfg_ack
rpt_rearm        in    8      one-cycle re-arm of core c
rpt_flag         out   8      core c is faulted
rpt_valid        out   1      report channel: one fault
rpt_ready        in    1
rpt_core         out   3
rpt_task         out   6
rpt_cause        out   4
rpt_source       out   28
scan_mode        in    1
scan_en          in    1
scan_in          in    6
scan_out         out   6
================ ===== ====== ==============================================

rpt_flag[c] rises in the cycle after core c's faulting verdict and stays high
until rpt_rearm[c]. The report channel carries one fault per transfer
(rpt_valid and rpt_ready both high). Each core holds its report until it is
sent, and pending cores are served in round robin. A faulted core makes no new
verdict until it is re-armed, so no report is lost, and a waiting report never
delays rpt_flag. STAGE writes on the port are whole words, so the always-on
section merges axi_wstrb itself. Every checker output is ANDed with the isolation
enable in the always-on section.
