// Checking engine that serves cores ENGINE and ENGINE + 4 in alternate cycles.
module chk_engine #(
    parameter ENGINE = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,
    input  wire         park_drain,    // no record left anywhere: write back and drop tasks

    // RECORDS
    input  wire [1:0]   rec_ahead_valid, // intake look-ahead, taken in the core's compare cycle
    input  wire [127:0] rec_ahead_data,
    output reg  [1:0]   rec_take,
    input  wire [1:0]   rearm,

    // FAULTS
    output wire [1:0]   fault_next,    // fault_valid one cycle ahead
    output reg  [1:0]   fault_valid,
    output reg  [7:0]   fault_cause,
    output reg  [11:0]  fault_task,
    output reg  [55:0]  fault_source,

    // TASK OWNERSHIP
    // Slot views: bit 0 is the core in its compare cycle, bit 1 the other.
    output wire [1:0]   owner,
    output wire [11:0]  owner_task,
    output wire [1:0]   live_out,
    output wire         claim,         // compare core switches in this cycle
    output wire [5:0]   claim_task,
    output reg          claim_last,    // the other core switched in its last compare cycle
    output reg  [5:0]   claim_last_task,
    output wire         next_claim,    // the other core may switch in its next compare cycle
    output wire [5:0]   next_task,
    input  wire         busy,          // next_task is held or claimed elsewhere

    // HOT STATE OF NEXT TASK
    input  wire         hot_valid,
    input  wire [43:0]  hot_data,
    input  wire         hot_pending,   // a write-back of next_task is still pending

    // CONTEXT STORE
    output wire [1:0]   ctx_read,
    output wire [5:0]   ctx_read_task,
    output wire [1:0]   ctx_cancel,
    output wire [1:0]   ctx_write,
    output wire [5:0]   ctx_write_task,
    output wire [93:0]  ctx_write_data,
    output wire [29:0]  ctx_write_top,  // top three entries for the hot state
    input  wire [1:0]   ctx_write_full_next,
    input  wire         ctx_resp_valid,
    input  wire [2:0]   ctx_resp_core,
    input  wire [79:0]  ctx_resp_data,

    // CROSSBAR
    output wire [3:0]   bank_req,
    output wire [7:0]   bank_row,
    input  wire         bank_grant,
    input  wire [229:0] bank_data,

    output wire         ret_pending
);

  genvar k;
  genvar i;

  localparam [1:0] LANE = ENGINE;

  function [9:0] stack_entry;
    input [79:0] entries;
    input [3:0]  index;
    begin
      case (index)
        4'd0:    stack_entry = entries[9:0];
        4'd1:    stack_entry = entries[19:10];
        4'd2:    stack_entry = entries[29:20];
        4'd3:    stack_entry = entries[39:30];
        4'd4:    stack_entry = entries[49:40];
        4'd5:    stack_entry = entries[59:50];
        4'd6:    stack_entry = entries[69:60];
        4'd7:    stack_entry = entries[79:70];
        default: stack_entry = 10'd0;
      endcase
    end
  endfunction

  function [3:0] bank_onehot;
    input [1:0] bank;
    begin
      bank_onehot = 4'd1 << bank;
    end
  endfunction

  // Unsigned a < b over 28 bits as a log-depth prefix tree, so the compare
  // does not become a ripple chain.
  function below;
    input [27:0] a;
    input [27:0] b;
    reg   [31:0] less;
    reg   [31:0] same;
    integer      n;
    integer      span;
    begin
      less = {4'd0, ~a & b};
      same = {4'hF, ~(a ^ b)};
      for (span = 1; span < 32; span = span * 2) begin
        for (n = 0; n < 32; n = n + 2 * span) begin
          less[n] = less[n + span] | (same[n + span] & less[n]);
          same[n] = same[n + span] & same[n];
        end
      end
      below = less[0];
    end
  endfunction

  // SLOT PHASE
  // phase is 1 while core ENGINE + 4 is in its compare cycle. The state of
  // the compare core and of the other core sit in separate registers that
  // swap every cycle, so phase only steers the record registers, the per-core
  // ports and rare events. Three copies with different next-state logic keep
  // synthesis from merging them back into one high-fanout flop.
  reg phase;
  reg phase_n;   // inverted
  reg phase_r;

  always @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      phase_n <= 1'b1;
      phase_r <= 1'b0;
    end else begin
      phase <= ~phase;
      phase_n <= phase;
      phase_r <= phase_n;
    end
  end

  wire [1:0] compare_core = {phase_r, ~phase_r};
  wire [1:0] bank_core    = {phase_n, ~phase_n};

  // COMPARE SLOT STATE
  reg          live_cmp;
  reg          faulted_cmp;
  reg          save_cmp;     // faulted at a switch, old task not yet written back
  reg  [5:0]   task_cmp;
  reg  [9:0]   ptr_cmp;
  reg  [3:0]   depth_cmp;
  reg  [3:0]   floor_cmp;
  reg          deep_cmp;
  reg  [10:0]  wait_cmp;
  reg  [79:0]  stack_cmp;
  reg  [29:0]  top_cmp;      // entries at depth - 3, - 2 and - 1

  // BANK SLOT STATE
  reg          live_bank;
  reg          faulted_bank;
  reg          save_bank;
  reg  [5:0]   task_bank;
  reg  [9:0]   ptr_bank;
  reg  [3:0]   depth_bank;
  reg  [3:0]   floor_bank;
  reg          deep_bank;
  reg  [10:0]  wait_bank;
  reg  [79:0]  stack_bank;
  reg  [29:0]  top_bank;

  // COMPARE SLOT INPUTS
  // Loaded one cycle ahead for the core that compares next.
  reg          record_valid;
  reg  [63:0]  record;
  reg          record_bank_valid;
  reg  [63:0]  record_bank;  // the bank core's record from its compare cycle
  reg          ahead_valid;
  reg  [63:0]  ahead;        // the bank core's intake look-ahead
  reg          taken;        // copy of rec_take for the bank core
  reg          full_cmp;
  reg          busy_cmp;
  reg          hot_valid_cmp;
  reg  [43:0]  hot_cmp;
  reg          need_read_cmp;
  reg          switch_ahead;   // record task differs from the core's task, or no task

  // DECISION AWAITING COMMIT
  // Taken at the end of the compare cycle with the grant and applied in the
  // core's bank cycle.
  reg          pending_switch;
  reg          pending_check;
  reg          pending_leave;
  reg          pending_drop;
  reg          pending_call;
  reg          pending_return;
  reg  [9:0]   pending_node;
  reg  [5:0]   pending_task;
  reg  [43:0]  pending_hot;
  reg          pending_read;

  // NODE REGISTERS
  // node_cmp holds the compare core's node, node_bank the other core's.
  reg  [229:0] node_cmp;
  reg  [229:0] node_bank;
  reg          read_valid;

  // RETURN CHECK
  reg  [27:0]  ret_target;
  reg  [5:0]   ret_task;
  reg  [27:0]  ret_source;

  // RECORD FIELDS
  wire [27:0]  rec_source  = record[27:0];
  wire [27:0]  rec_target  = record[55:28];
  wire [1:0]   rec_kind    = record[57:56];
  wire [5:0]   rec_task    = record[63:58];

  wire         kind_call     = (rec_kind == 2'd1);
  wire         kind_return   = (rec_kind == 2'd2);
  wire         kind_reserved = (rec_kind == 2'd3);

  // HOT STATE FIELDS
  wire [9:0]   hot_node  = hot_cmp[9:0];
  wire         hot_deep  = (hot_data[13:10] > 4'd3);

  // NODE FIELDS
  wire [27:0]  node_start  = node_cmp[27:0];
  wire [27:0]  node_end    = node_cmp[55:28];

  // SUCCESSOR MATCH
  // The target compare is made one cycle ahead, on the node and the record
  // as they enter node_cmp and record, and only the match bits are kept.
  reg  [3:0]   match;
  wire [39:0]  succ_next;
  wire [15:0]  succ_bank;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_succ
      wire [9:0] succ_node = node_cmp[56 + 41 * k + 31 +: 10];
      assign succ_next[10 * k +: 10] = succ_node;
      assign succ_bank[4 * k +: 4] = bank_onehot(succ_node[9:8]);
    end
  endgenerate

  wire [3:0]   first = match & ~{match[2:0], 1'b0} & ~{match[1:0], 2'b0} & ~{match[0], 3'b0};
  wire         any_match = |match;

  // SOURCE RANGE
  wire         out_of_range = below(rec_source, node_start) | below(node_end, rec_source);

  // STACK
  wire [9:0]   top0      = top_cmp[9:0];
  wire         overflow  = kind_call & depth_cmp[3];
  wire         underflow = kind_return & (depth_cmp == 4'd0);
  wire         pop_wait  = kind_return & deep_cmp & (depth_cmp <= floor_cmp);

  // SLOT DECISION
  wire clear_cmp = ~enable | (|(rearm & compare_core));
  wire active    = record_valid & enable & ~faulted_cmp;
  wire switching = active & switch_ahead;
  wire checking  = active & ~switching;

  wire leave_free     = ~deep_cmp & ~full_cmp;
  wire leave_blocked  = live_cmp & ~leave_free;
  wire switch_wait    = switching & busy_cmp;
  wire switch_timeout = switch_wait & wait_cmp[10];
  wire switch_invalid = switching & ~busy_cmp & ~hot_valid_cmp;
  wire switch_go      = switching & ~busy_cmp & hot_valid_cmp & ~leave_blocked;

  // A switch that faults still writes the old task back. The fault is not held
  // for a blocked leave, so the core then keeps the task and leaves it in the
  // first compare cycle in which its read has answered and its write slot is free.
  // A re-arm or a disable does not cancel that save, and does not drop the task
  // in the cycle in which its leave is queued, so the task stays owned until the
  // context port shows its write-back.
  wire switch_fault = switch_timeout | switch_invalid;
  wire fault_leave  = switch_fault & live_cmp & leave_free;
  wire save_owed    = (switch_fault & live_cmp) | save_cmp;
  wire save_leave   = save_cmp & leave_free;

  wire check_fault = checking & (kind_reserved | out_of_range | (~rec_kind[1] & ~any_match) | overflow | underflow);
  wire check_go    = checking & ~check_fault & ~pop_wait;

  // The request does not wait for the source range check, which is as deep as the
  // successor match. A record that fails it wastes one bank read and commits nothing.
  wire check_request = checking & ~kind_reserved & ~overflow & ~underflow & ~pop_wait & (kind_return | any_match);
  wire request       = switch_go | check_request;

  wire select_pop  = ~switching & kind_return;
  wire [3:0] select_succ = {4{~switching}} & first;

  wire [3:0] request_bank = ({4{switching}} & bank_onehot(hot_node[9:8]))
                          | ({4{select_pop}} & bank_onehot(top0[9:8]))
                          | ({4{select_succ[0]}} & succ_bank[3:0])
                          | ({4{select_succ[1]}} & succ_bank[7:4])
                          | ({4{select_succ[2]}} & succ_bank[11:8])
                          | ({4{select_succ[3]}} & succ_bank[15:12]);

  wire [9:0] next_node = ({10{switching}} & hot_node)
                       | ({10{select_pop}} & top0)
                       | ({10{select_succ[0]}} & succ_next[9:0])
                       | ({10{select_succ[1]}} & succ_next[19:10])
                       | ({10{select_succ[2]}} & succ_next[29:20])
                       | ({10{select_succ[3]}} & succ_next[39:30]);

  assign bank_req = {4{request}} & request_bank;
  assign bank_row = next_node[7:0];

  wire park_idle  = park_drain & ~record_valid & live_cmp;
  wire park_leave = park_idle & enable & ~faulted_cmp & leave_free;
  wire park_drop  = park_idle & faulted_cmp & ~save_cmp;

  wire leave    = (switch_go & bank_grant & live_cmp) | fault_leave | save_leave | park_leave;
  wire hold_cmp = save_owed | leave;

  wire slot_fault = switch_fault | check_fault;
  wire drop       = record_valid & (~enable | faulted_cmp);
  wire take       = drop | slot_fault | (check_go & bank_grant);

  reg [3:0] slot_cause;

  always @(*) begin
    if (switch_timeout) begin
      slot_cause = 4'd8;
    end else if (switch_invalid) begin
      slot_cause = 4'd1;
    end else if (kind_reserved) begin
      slot_cause = 4'd2;
    end else if (out_of_range) begin
      slot_cause = 4'd3;
    end else if (~any_match & ~rec_kind[1]) begin
      slot_cause = 4'd4;
    end else if (overflow) begin
      slot_cause = 4'd5;
    end else begin
      slot_cause = 4'd6;
    end
  end

  // DECISION REGISTERS
  always @(posedge clk) begin
    if (rst) begin
      pending_switch <= 1'b0;
      pending_check <= 1'b0;
      pending_leave <= 1'b0;
      pending_drop <= 1'b0;
      read_valid <= 1'b0;
      claim_last <= 1'b0;
      rec_take <= 2'b00;
    end else begin
      pending_switch <= switch_go & bank_grant;
      pending_check <= check_go & bank_grant;
      pending_leave <= leave;
      pending_drop <= park_drop;
      read_valid <= request & bank_grant;
      claim_last <= claim;
      rec_take <= compare_core & {2{take}};
    end
  end

  always @(posedge clk) begin
    pending_call <= kind_call;
    pending_return <= kind_return;
    pending_node <= next_node;
    pending_task <= rec_task;
    pending_hot <= hot_cmp;
    pending_read <= need_read_cmp;
    claim_last_task <= rec_task;
    ret_target <= rec_target;
    ret_task <= rec_task;
    ret_source <= rec_source;
  end

  // RETURN TARGET CHECK
  wire ret_valid = pending_check & pending_return;
  wire ret_fault = ret_valid & (bank_data[27:0] != ret_target);

  // NODE REGISTER SWAP
  wire [229:0] node_next = read_valid ? bank_data : node_bank;

  always @(posedge clk) begin
    node_bank <= node_cmp;
    node_cmp <= node_next;
  end

  // COMMIT
  // The bank core's decision is applied from registers, so the grant never
  // reaches the state registers. The result is the compare slot state for the
  // core's next compare cycle.
  wire       clear_bank   = ~enable | (|(rearm & bank_core));
  wire       resp_bank    = ctx_resp_valid & (ctx_resp_core == {phase_n, LANE}) & deep_bank;
  wire       resp_cmp     = ctx_resp_valid & (ctx_resp_core == {phase_r, LANE}) & deep_cmp;
  wire [9:0] pending_base = pending_hot[9:0];
  wire [3:0] pending_depth = pending_hot[13:10];
  wire [9:0] pending_top0 = pending_hot[23:14];
  wire [9:0] pending_top1 = pending_hot[33:24];
  wire [9:0] pending_top2 = pending_hot[43:34];
  wire       pending_deep = (pending_depth > 4'd3);
  wire [3:0] pending_floor = pending_deep ? pending_depth - 4'd3 : 4'd0;
  wire [9:0] node_return = node_bank[229:220];
  wire       save_kept   = save_bank & ~pending_leave;

  // A re-arm that meets a switch already granted is taken ahead of the switch's
  // record, which then goes on as a switch from no task. Restarting the switch
  // would put the record's verdict one loop late. A disable still drops it.
  wire       switch_kept = pending_switch & enable;

  reg        live_next;
  reg        faulted_next;
  reg        deep_next;
  reg  [5:0] task_next;
  reg  [9:0] ptr_next;
  reg  [3:0] depth_next;
  reg  [3:0] floor_next;
  reg  [79:0] stack_next;

  always @(*) begin
    if (switch_kept) begin
      live_next = 1'b1;
    end else if (clear_bank) begin
      live_next = save_kept;
    end else if (pending_leave | pending_drop) begin
      live_next = 1'b0;
    end else begin
      live_next = live_bank;
    end
  end

  always @(*) begin
    if (ret_fault) begin
      faulted_next = 1'b1;
    end else if (clear_bank) begin
      faulted_next = 1'b0;
    end else begin
      faulted_next = faulted_bank;
    end
  end

  always @(*) begin
    if (switch_kept) begin
      deep_next = pending_read;
    end else if ((clear_bank & ~save_kept) | pending_drop) begin
      deep_next = 1'b0;
    end else if (resp_bank) begin
      deep_next = 1'b0;
    end else begin
      deep_next = deep_bank;
    end
  end

  always @(*) begin
    task_next = task_bank;
    ptr_next = ptr_bank;
    depth_next = depth_bank;
    floor_next = floor_bank;
    if (pending_switch) begin
      task_next = pending_task;
      ptr_next = pending_base;
      depth_next = pending_depth;
      floor_next = pending_floor;
    end else if (pending_check) begin
      ptr_next = pending_node;
      if (pending_call) begin
        depth_next = depth_bank + 4'd1;
      end else if (pending_return) begin
        depth_next = depth_bank - 4'd1;
      end
    end
  end

  // Entries below the floor come from the store. The core never writes them
  // before they arrive, because a pop that reaches them waits.
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_entry
      localparam [3:0] INDEX = i;
      always @(*) begin
        if (pending_switch & (pending_depth - 4'd1 == INDEX)) begin
          stack_next[10 * i +: 10] = pending_top0;
        end else if (pending_switch & (pending_depth - 4'd2 == INDEX)) begin
          stack_next[10 * i +: 10] = pending_top1;
        end else if (pending_switch & (pending_depth - 4'd3 == INDEX)) begin
          stack_next[10 * i +: 10] = pending_top2;
        end else if (pending_check & pending_call & (depth_bank == INDEX)) begin
          stack_next[10 * i +: 10] = node_return;
        end else if (resp_bank & (INDEX < floor_bank)) begin
          stack_next[10 * i +: 10] = ctx_resp_data[10 * i +: 10];
        end else begin
          stack_next[10 * i +: 10] = stack_bank[10 * i +: 10];
        end
      end
    end
  endgenerate

  wire [29:0] top_next = {stack_entry(stack_next, depth_next - 4'd3),
                          stack_entry(stack_next, depth_next - 4'd2),
                          stack_entry(stack_next, depth_next - 4'd1)};

  always @(posedge clk) begin
    if (rst) begin
      live_cmp <= 1'b0;
      faulted_cmp <= 1'b0;
      save_cmp <= 1'b0;
      deep_cmp <= 1'b0;
      wait_cmp <= 11'd0;
    end else begin
      live_cmp <= live_next;
      faulted_cmp <= faulted_next;
      save_cmp <= save_kept & live_next;
      deep_cmp <= deep_next;
      if (clear_bank) begin
        wait_cmp <= 11'd0;
      end else begin
        wait_cmp <= wait_bank;
      end
    end
  end

  always @(posedge clk) begin
    task_cmp <= task_next;
    ptr_cmp <= ptr_next;
    depth_cmp <= depth_next;
    floor_cmp <= floor_next;
    stack_cmp <= stack_next;
    top_cmp <= top_next;
  end

  // HAND-OVER TO THE BANK SLOT
  always @(posedge clk) begin
    if (rst) begin
      live_bank <= 1'b0;
      faulted_bank <= 1'b0;
      save_bank <= 1'b0;
      deep_bank <= 1'b0;
      wait_bank <= 11'd0;
    end else begin
      live_bank <= live_cmp & (~clear_cmp | hold_cmp);
      if (slot_fault) begin
        faulted_bank <= 1'b1;
      end else if (clear_cmp) begin
        faulted_bank <= 1'b0;
      end else begin
        faulted_bank <= faulted_cmp;
      end
      save_bank <= save_owed;
      deep_bank <= deep_cmp & (~clear_cmp | hold_cmp) & ~resp_cmp;
      if (clear_cmp) begin
        wait_bank <= 11'd0;
      end else if (switch_wait & ~switch_timeout) begin
        wait_bank <= wait_cmp + 11'd2;
      end else begin
        wait_bank <= 11'd0;
      end
    end
  end

  always @(posedge clk) begin
    task_bank <= task_cmp;
    ptr_bank <= ptr_cmp;
    depth_bank <= depth_cmp;
    floor_bank <= floor_cmp;
    top_bank <= top_cmp;
  end

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_hand_over
      localparam [3:0] INDEX = i;
      always @(posedge clk) begin
        if (resp_cmp & (INDEX < floor_cmp)) begin
          stack_bank[10 * i +: 10] <= ctx_resp_data[10 * i +: 10];
        end else begin
          stack_bank[10 * i +: 10] <= stack_cmp[10 * i +: 10];
        end
      end
    end
  endgenerate

  // NEXT COMPARE CORE
  // The record, the write slot state, the hot state and the ownership check
  // of the core that compares next are taken one cycle ahead, from the
  // values its registers will hold after this edge.
  //
  // The record comes from registers of this engine only. At the end of a
  // core's compare cycle the engine keeps the record it compared and
  // registers the intake's look-ahead, and in the bank cycle taken picks
  // between them. The intake keeps only the valid bit of its record
  // register, so no intake path reaches the successor match or the hot
  // state read.
  always @(posedge clk) begin
    if (rst) begin
      record_bank_valid <= 1'b0;
      ahead_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      record_bank_valid <= record_valid;
      ahead_valid <= phase ? rec_ahead_valid[1] : rec_ahead_valid[0];
      taken <= take;
    end
  end

  always @(posedge clk) begin
    record_bank <= record;
    ahead <= phase ? rec_ahead_data[127:64] : rec_ahead_data[63:0];
  end

  wire        keep        = record_bank_valid & ~taken;
  wire        next_valid  = keep | ahead_valid;
  wire [63:0] next_record = keep ? record_bank : ahead;
  wire        next_full   = |(ctx_write_full_next & bank_core);

  assign next_task  = next_record[63:58];
  assign next_claim = next_valid & (~live_next | save_kept | (task_next != next_task));

  always @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= next_valid;
    end
  end

  wire [27:0] next_target = next_record[55:28];
  wire [1:0]  next_kind   = next_record[57:56];

  // Both candidates for node_cmp are compared, so that read_valid, which
  // steers all 230 bits, only picks the four results.
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_match
      wire [30:0] read = bank_data[56 + 41 * k +: 31];
      wire [30:0] held = node_bank[56 + 41 * k +: 31];
      wire        read_match = read[0] & ~next_kind[1] & (read[2:1] == next_kind) & (read[30:3] == next_target);
      wire        held_match = held[0] & ~next_kind[1] & (held[2:1] == next_kind) & (held[30:3] == next_target);
      always @(posedge clk) begin
        if (read_valid) begin
          match[k] <= read_match;
        end else begin
          match[k] <= held_match;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    record <= next_record;
    full_cmp <= next_full;
    switch_ahead <= next_claim;
    busy_cmp <= busy;
    hot_valid_cmp <= hot_valid;
    hot_cmp <= hot_data;
    need_read_cmp <= hot_deep | hot_pending;
  end

  // PER-CORE PORTS
  generate
    for (k = 0; k < 2; k = k + 1) begin : g_core
      wire core_fault = (compare_core[k] & slot_fault) | (bank_core[k] & ret_fault);
      wire core_save  = (compare_core[k] & save_owed) | (bank_core[k] & save_kept);

      // FAULT REGISTER
      always @(posedge clk) begin
        if (rst) begin
          fault_valid[k] <= 1'b0;
        end else begin
          fault_valid[k] <= core_fault;
        end
      end

      // The details are loaded every cycle, because they are only read
      // together with fault_valid.
      always @(posedge clk) begin
        if (compare_core[k]) begin
          fault_cause[4 * k +: 4] <= slot_cause;
          fault_task[6 * k +: 6] <= rec_task;
          fault_source[28 * k +: 28] <= rec_source;
        end else begin
          fault_cause[4 * k +: 4] <= 4'd7;
          fault_task[6 * k +: 6] <= ret_task;
          fault_source[28 * k +: 28] <= ret_source;
        end
      end

      assign fault_next[k] = core_fault;
      assign ctx_read[k]   = bank_core[k] & pending_switch & pending_read;
      assign ctx_cancel[k] = ((~enable | rearm[k]) & ~core_save & ~(bank_core[k] & switch_kept)) | (bank_core[k] & pending_drop);
      assign ctx_write[k]  = bank_core[k] & pending_leave;
    end
  endgenerate

  // OUTPUTS
  // A faulted core holds its old task until the write-back is queued, so that
  // no other core takes the task up from its stale hot state. An owed save
  // also holds it while checking is disabled, which keeps a CTX_WRITE of the
  // task behind the save.
  assign owner          = {live_bank & ((~faulted_bank & enable) | save_bank), live_cmp & ((~faulted_cmp & enable) | save_cmp)};
  assign owner_task     = {task_bank, task_cmp};
  assign live_out       = {live_bank, live_cmp};
  // A switch that waits claims nothing, or two cores of opposite phases that
  // want one task would each wait on the other's claim.
  assign claim          = switching & ~busy_cmp;
  assign claim_task     = rec_task;
  assign ctx_read_task  = pending_task;
  assign ctx_write_task = task_bank;
  assign ctx_write_data = {ptr_bank, depth_bank, stack_bank};
  assign ctx_write_top  = top_bank;
  assign ret_pending    = ret_valid;

endmodule
