`timescale 1ns/1ps

module dungloe_tb;
  import cfm_model_pkg::*;

  // REGISTER MAP

  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CTRL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_ARM = 16'h000C;
  localparam bit [15:0] REG_FAULT = 16'h0010;
  localparam bit [15:0] REG_SAVE_DONE = 16'h0014;
  localparam bit [15:0] REG_LOG_STATUS = 16'h0020;
  localparam bit [15:0] REG_LOG_ENTRY = 16'h0024;
  localparam bit [15:0] REG_LOG_SOURCE = 16'h0028;
  localparam bit [15:0] REG_LOG_POP = 16'h002C;
  localparam bit [15:0] REG_CREDIT0 = 16'h0040;
  localparam bit [15:0] REG_STAGE0 = 16'h1000;
  localparam bit [15:0] REG_PROG_WRITE = 16'h1020;
  localparam bit [15:0] REG_PROG_READ = 16'h1024;
  localparam bit [15:0] REG_CTX_WRITE = 16'h1028;
  localparam bit [15:0] REG_CTX_READ = 16'h102C;

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam bit [1:0] ANY_RESP = 2'd3;     // OKAY or SLVERR both accepted

  localparam int STATUS_READY = 0;
  localparam int STATUS_PARKED = 1;
  localparam int STATUS_LOST = 2;
  localparam int STATUS_SAVE_WAIT = 3;
  localparam int STATUS_ENABLED = 4;

  // CLOCKS

  real period_ns;
  real high_ns;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  int cycle = 0;

  // clk_cfg toggles on every clk_core rise, so its rising edges line up with
  // every second clk_core rising edge.
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    #(period_ns);
    forever begin
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(high_ns);
      clk_core = 1'b0;
      #(period_ns - high_ns);
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // PORTS

  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  logic pwr_park_req = 1'b0;
  logic pwr_chk_good = 1'b1;
  wire pwr_park_ack;
  wire chk_ready;
  wire [7:0] flt_core;
  wire flt_chk_lost;

  logic [63:0] trc_data [8];
  logic [7:0] trc_valid = 8'h00;
  wire [7:0] trc_credit;

  logic [15:0] axi_awaddr = 16'h0000;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [31:0] axi_wdata = 32'h0;
  logic [3:0] axi_wstrb = 4'h0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready = 1'b1;
  logic [15:0] axi_araddr = 16'h0000;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  logic axi_rready = 1'b1;

  dungloe dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .trc0_data(trc_data[0]),
    .trc0_valid(trc_valid[0]),
    .trc0_credit(trc_credit[0]),
    .trc1_data(trc_data[1]),
    .trc1_valid(trc_valid[1]),
    .trc1_credit(trc_credit[1]),
    .trc2_data(trc_data[2]),
    .trc2_valid(trc_valid[2]),
    .trc2_credit(trc_credit[2]),
    .trc3_data(trc_data[3]),
    .trc3_valid(trc_valid[3]),
    .trc3_credit(trc_credit[3]),
    .trc4_data(trc_data[4]),
    .trc4_valid(trc_valid[4]),
    .trc4_credit(trc_credit[4]),
    .trc5_data(trc_data[5]),
    .trc5_valid(trc_valid[5]),
    .trc5_credit(trc_credit[5]),
    .trc6_data(trc_data[6]),
    .trc6_valid(trc_valid[6]),
    .trc6_credit(trc_credit[6]),
    .trc7_data(trc_data[7]),
    .trc7_valid(trc_valid[7]),
    .trc7_credit(trc_credit[7]),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .flt_core(flt_core),
    .flt_chk_lost(flt_chk_lost),
    .pwr_park_req(pwr_park_req),
    .pwr_chk_good(pwr_chk_good),
    .pwr_park_ack(pwr_park_ack),
    .chk_ready(chk_ready)
  );

  // RUN STATE

  cfm_model model;
  string test_name;
  int seed;
  bit verbose;
  int errors = 0;
  bit contended = 0;          // the run's banks are shared between engines
  int engines = 0;

  function automatic void bench_error(string message);
    errors++;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors >= 25) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // PROGRAM IMAGE

  node_word_t prog_img [1024];
  int bank_nodes [4][$];
  int call_nodes [4][$];

  int task_bank [64];
  int depth_lo [64];
  int depth_hi [64];
  bit need_call [64];
  int pool [8][$];

  function automatic bit [9:0] random_node(int bank);
    return 10'(bank_nodes[bank][$urandom_range(bank_nodes[bank].size() - 1)]);
  endfunction

  function automatic void shuffle_successors(ref bit [40:0] list [4]);
    for (int i = 3; i > 0; i--) begin
      int j;
      bit [40:0] held;
      j = $urandom_range(i);
      held = list[i];
      list[i] = list[j];
      list[j] = held;
    end
  endfunction

  // Nodes sit on random rows of the bank and every node has a branch. Calls,
  // invalid entries that look like real ones, and duplicates of the branch
  // with another next node fill the other slots.
  function automatic void build_bank(int bank, int count, int call_share, bit with_row0);
    int rows [$];
    bit used [256];
    bit [27:0] base;
    for (int r = 0; r < 256; r++) begin
      used[r] = 0;
    end
    bank_nodes[bank].delete();
    call_nodes[bank].delete();
    if (with_row0) begin
      rows.push_back(0);
      used[0] = 1;
    end
    while (rows.size() < count) begin
      int r;
      r = $urandom_range(255);
      if (!used[r]) begin
        used[r] = 1;
        rows.push_back(r);
      end
    end
    base = 28'h0100000 * 28'(bank + 1) + 28'($urandom_range(255) << 12);
    foreach (rows[i]) begin
      bit [27:0] start_addr;
      start_addr = base + 28'(i * 64);
      bank_nodes[bank].push_back(bank * 256 + rows[i]);
      prog_img[bank * 256 + rows[i]] = make_node(start_addr, start_addr + 28'($urandom_range(42, 2)),
                                                 '0, '0, '0, '0, '0);
    end
    foreach (rows[i]) begin
      int node;
      bit [40:0] list [4];
      bit [40:0] branch;
      bit [9:0] next_node;
      int fill;
      node = bank * 256 + rows[i];
      next_node = random_node(bank);
      branch = make_successor(1'b1, 2'd0, node_start(prog_img[next_node]), next_node);
      list[0] = branch;
      fill = 1;
      if ($urandom_range(999) < call_share) begin
        next_node = random_node(bank);
        list[1] = make_successor(1'b1, 2'd1, node_start(prog_img[next_node]), next_node);
        call_nodes[bank].push_back(node);
        fill = 2;
      end
      for (int k = fill; k < 4; k++) begin
        int pick;
        pick = $urandom_range(99);
        next_node = random_node(bank);
        if (pick < 30) begin
          list[k] = '0;
        end else if (pick < 50) begin
          list[k] = make_successor(1'b0, 2'($urandom_range(3)), node_start(prog_img[random_node(bank)]), next_node);
        end else if (pick < 75) begin
          list[k] = make_successor(1'b1, 2'd0, node_start(prog_img[next_node]), next_node);
        end else begin
          list[k] = make_successor(1'b1, 2'd0, branch[30:3], next_node);
        end
      end
      shuffle_successors(list);
      prog_img[node] = make_node(node_start(prog_img[node]), node_end(prog_img[node]),
                                 list[0], list[1], list[2], list[3], random_node(bank));
    end
  endfunction

  function automatic context_t fresh_context(int task_id);
    int bank;
    int depth;
    bit [9:0] pointer;
    bit [79:0] stack;
    bank = task_bank[task_id];
    depth = $urandom_range(depth_hi[task_id], depth_lo[task_id]);
    stack = '0;
    do begin
      if (need_call[task_id] && call_nodes[bank].size() > 0) begin
        pointer = 10'(call_nodes[bank][$urandom_range(call_nodes[bank].size() - 1)]);
      end else begin
        pointer = random_node(bank);
      end
    end while (task_id == 0 && pointer == 0 && bank_nodes[bank].size() > 1);
    for (int i = 0; i < depth; i++) begin
      stack[10 * i +: 10] = random_node(bank);
    end
    return make_context(pointer, depth, stack);
  endfunction

  // Core c runs tasks c, c+8 and c+16 from bank c mod 4 (or bank 0 when
  // shared). Tasks 56 to 63 are never written, for task_invalid faults.
  function automatic void standard_pools(bit shared);
    for (int c = 0; c < 8; c++) begin
      pool[c].delete();
      for (int k = 0; k < 3; k++) begin
        int t;
        t = c + 8 * k;
        pool[c].push_back(t);
        task_bank[t] = shared ? 0 : c % 4;
        depth_lo[t] = 0;
        depth_hi[t] = 3;
        need_call[t] = 0;
      end
    end
  endfunction

  // Three tasks per core drawn from 0 to 55. Their code is in the core
  // pair's bank, in one given bank, or in a random bank for each task.
  localparam int POOL_OWN_BANK = -1;
  localparam int POOL_MIXED = -2;

  function automatic void random_pools(int placement);
    int ids [$];
    for (int t = 0; t < 56; t++) begin
      ids.push_back(t);
    end
    for (int i = 55; i > 0; i--) begin
      int j;
      int held;
      j = $urandom_range(i);
      held = ids[i];
      ids[i] = ids[j];
      ids[j] = held;
    end
    for (int c = 0; c < 8; c++) begin
      pool[c].delete();
      for (int k = 0; k < 3; k++) begin
        int t;
        t = ids[3 * c + k];
        pool[c].push_back(t);
        if (placement == POOL_OWN_BANK) begin
          task_bank[t] = c % 4;
        end else if (placement == POOL_MIXED) begin
          task_bank[t] = $urandom_range(3);
        end else begin
          task_bank[t] = placement;
        end
        depth_lo[t] = 0;
        depth_hi[t] = 3;
        need_call[t] = 0;
      end
    end
  endfunction

  // RECORD BUILDING

  int call_permille = 150;
  int return_permille = 150;

  // want: -1 any legal record, 0 branch, 1 call, 2 return, 100 + cause for a
  // record that faults with that cause.
  function automatic bit build_record(int s, int task_id, int want, output record_t rec);
    context_t state;
    node_word_t node;
    int depth;
    bit [27:0] low;
    bit [27:0] high;
    bit [27:0] source;
    bit [27:0] target;
    bit [1:0] kind;
    int branch_slots [$];
    int call_slots [$];
    rec = '0;
    if (want == 101) begin
      rec = make_record(6'(56 + s), 2'd0, 28'($urandom), 28'($urandom));
      return 1;
    end
    if (!model.view_known(s, 6'(task_id))) begin
      return 0;
    end
    state = model.view(s, 6'(task_id));
    depth = ctx_depth(state);
    if (!model.program_known[ctx_pointer(state)]) begin
      return 0;
    end
    node = model.program_word[ctx_pointer(state)];
    low = node_start(node);
    high = node_end(node);
    source = low + 28'($urandom_range(int'(high - low)));
    for (int k = 0; k < 4; k++) begin
      bit [40:0] succ;
      succ = node_successor(node, k);
      if (succ[0] && succ[2:1] == 2'd0) begin
        branch_slots.push_back(k);
      end
      if (succ[0] && succ[2:1] == 2'd1) begin
        call_slots.push_back(k);
      end
    end
    if (want == -1) begin
      if (depth > 0 && $urandom_range(999) < return_permille) begin
        want = 2;
      end else if (depth < 8 && call_slots.size() > 0 && $urandom_range(999) < call_permille) begin
        want = 1;
      end else begin
        want = 0;
      end
    end
    case (want)
      0: begin
        if (branch_slots.size() == 0) begin
          return 0;
        end
        kind = 2'd0;
        target = node_successor(node, branch_slots[$urandom_range(branch_slots.size() - 1)])[30:3];
      end
      1: begin
        if (call_slots.size() == 0 || depth >= 8) begin
          return 0;
        end
        kind = 2'd1;
        target = node_successor(node, call_slots[$urandom_range(call_slots.size() - 1)])[30:3];
      end
      2: begin
        if (depth == 0) begin
          return 0;
        end
        kind = 2'd2;
        target = node_start(model.program_word[ctx_entry(state, depth - 1)]);
      end
      102: begin
        kind = 2'd3;
        target = 28'($urandom);
        if ($urandom_range(1) == 1) begin
          source = high + 28'd1;
        end
      end
      103: begin
        kind = 2'($urandom_range(2));
        target = 28'($urandom);
        if (low > 28'd8 && $urandom_range(1) == 1) begin
          source = low - 28'($urandom_range(8, 1));
        end else begin
          source = high + 28'($urandom_range(8, 1));
        end
      end
      104: begin
        // A call to a branch target, unless a call also goes there
        kind = 2'($urandom_range(1));
        target = 28'hFF00000 | 28'($urandom_range(16'hFFFF));
        if (kind == 2'd1 && branch_slots.size() > 0 && $urandom_range(1) == 1) begin
          target = node_successor(node, branch_slots[0])[30:3];
          foreach (call_slots[i]) begin
            if (node_successor(node, call_slots[i])[30:3] == target) begin
              target = 28'hFF00000;
            end
          end
        end
      end
      105: begin
        if (call_slots.size() == 0 || depth != 8) begin
          return 0;
        end
        kind = 2'd1;
        target = node_successor(node, call_slots[0])[30:3];
      end
      106: begin
        if (depth != 0) begin
          return 0;
        end
        kind = 2'd2;
        target = 28'($urandom);
      end
      107: begin
        if (depth == 0) begin
          return 0;
        end
        kind = 2'd2;
        target = node_start(model.program_word[ctx_entry(state, depth - 1)]) ^ (28'd1 << $urandom_range(27));
      end
      default: begin
        return 0;
      end
    endcase
    rec = make_record(6'(task_id), kind, target, source);
    return 1;
  endfunction

  // FABRIC

  typedef enum int {OP_RECORD, OP_LEGAL, OP_BRANCH, OP_CALL, OP_RETURN, OP_CAUSE} op_t;

  typedef struct {
    op_t op;
    record_t rec;
    int task_id;
    int cause;
    bit wait_empty;           // offer only into an idle stream
    bit sync;                 // hold until sync_go
    bit wait_resolves;        // a wait for another core ends in time
    bit unchecked;            // the checker is off, the model never sees it
    int bound;                // latency limit, 0 for the default, -1 for 9 + 2 per record ahead
    int gap;                  // idle cycles before the record is offered
    bit park_after;           // raise pwr_park_req one cycle later
    bit park_with;            // raise pwr_park_req with this record
  } item_t;

  int credits [8];
  int credit_pulses [8];
  int last_credit_cycle [8];
  int last_send_cycle [8];
  bit fabric_reset = 1'b1;
  item_t pending [8][$];
  bit sync_go = 1'b0;
  bit park_trigger = 1'b0;
  bit credit_block = 1'b0;
  string credit_block_reason;
  bit flood = 1'b0;           // every stream offers whenever it holds a credit

  bit gen_on [8];
  bit gen_paused [8];
  int gen_rate [8];
  int gen_after [8];
  bit auto_recover = 1'b0;
  bit recover_req [8];
  int switch_permille [8];
  int fault_permille [8];

  int count_pass = 0;
  int count_fault = 0;
  int count_dropped = 0;

  function automatic item_t new_item(op_t op, int task_id, int cause = 0);
    item_t item;
    item.op = op;
    item.rec = '0;
    item.task_id = task_id;
    item.cause = cause;
    item.wait_empty = 0;
    item.sync = 0;
    item.wait_resolves = 0;
    item.unchecked = 0;
    item.bound = 0;
    item.gap = 0;
    item.park_after = 0;
    item.park_with = 0;
    return item;
  endfunction

  function automatic void push(int s, op_t op, int task_id, int cause = 0, bit wait_empty = 0,
                               bit sync = 0, int bound = 0);
    item_t item;
    item = new_item(op, task_id, cause);
    item.wait_empty = wait_empty;
    item.sync = sync;
    item.bound = bound;
    pending[s].push_back(item);
  endfunction

  // Idle: every credit home and nothing sent or returned for four cycles, so
  // the previous record has been decided.
  function automatic bit stream_empty(int s);
    return credits[s] == 64 && cycle - last_credit_cycle[s] >= 4 && cycle - last_send_cycle[s] >= 4;
  endfunction

  function automatic int pick_task(int s);
    int choices [$];
    foreach (pool[s][i]) begin
      int t;
      t = pool[s][i];
      if (model.view_known(s, 6'(t)) && !(model.has_task[s] && model.current[s] == t)) begin
        choices.push_back(t);
      end
    end
    if (choices.size() == 0) begin
      if (model.has_task[s] && model.view_known(s, model.current[s])) begin
        return model.current[s];
      end
      return -1;
    end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic bit gen_record(int s, output record_t rec);
    int t;
    rec = '0;
    if (!model.enabled || model.faulted[s]) begin
      rec = {$urandom, $urandom};
      return 1;
    end
    if (model.has_task[s] && $urandom_range(999) >= switch_permille[s] && model.view_known(s, model.current[s])) begin
      t = model.current[s];
    end else begin
      t = pick_task(s);
    end
    if (t < 0) begin
      return 0;
    end
    if ($urandom_range(999) < fault_permille[s]) begin
      int options [$];
      context_t state;
      state = model.view(s, 6'(t));
      options = '{101, 102, 103, 104};
      options.push_back(ctx_depth(state) == 0 ? 106 : 107);
      if (ctx_depth(state) == 8) begin
        options.push_back(105);
      end
      if (build_record(s, t, options[$urandom_range(options.size() - 1)], rec)) begin
        return 1;
      end
    end
    return build_record(s, t, -1, rec);
  endfunction

  // EXPECTED FAULTS

  typedef struct {
    bit active;               // waiting for the flt_core rise
    bit logged_early;
    verdict_t v;
    int accept_edge;
    int ahead;
    bit empty;
    int bound;
    int deadline;
  } expect_t;

  typedef struct {
    verdict_t v;
    int rise_edge;
    bit unordered;            // logged without a flt_core rise
  } log_item_t;

  expect_t expect_fault [8];
  log_item_t model_log [$];
  bit model_overflow = 1'b0;
  bit fall_allowed [8];
  logic [7:0] flt_prev = 8'h00;
  bit monitor_on = 1'b0;
  bit fault_watch = 1'b1;     // flt_core rises checked against the model
  bit slot_watch = 1'b1;      // rises checked against the core's compare slots
  verdict_t fault_trail [$];  // faulting verdicts in the order sent
  int cause_seen [9];
  int max_strict_latency = -1;
  int strict_count = 0;
  int max_latency = 0;

  function automatic void expect_new(int s, verdict_t v, int edge_index, int ahead, bit empty, int bound);
    expect_t e;
    if (expect_fault[s].active) begin
      bench_error($sformatf("core %0d faults again before its last fault reached flt_core", s));
    end
    // A core armed again by CHECK_EN while FAULT is still set only adds a
    // log entry.
    if (flt_core[s] === 1'b1 && !fall_allowed[s]) begin
      cause_seen[v.cause]++;
      model_log_push(v, cycle + 1, 1);
      return;
    end
    e.active = 1;
    e.logged_early = 0;
    e.v = v;
    e.accept_edge = edge_index;
    e.ahead = ahead;
    e.empty = empty && !contended && !v.waited && bound == 0;
    e.bound = bound;
    if (bound < 0) begin
      e.deadline = edge_index + 9 + 2 * ahead;
    end else if (bound > 0) begin
      e.deadline = edge_index + bound;
    end else if (e.empty) begin
      e.deadline = edge_index + 9;
    end else if (v.waited) begin
      e.deadline = edge_index + 1024 + 64 + (contended ? 20 : 6) * ahead;
    end else begin
      e.deadline = edge_index + 24 + (contended ? 20 : 6) * ahead;
    end
    expect_fault[s] = e;
  endfunction

  function automatic void model_log_push(verdict_t v, int rise_edge, bit unordered = 0);
    log_item_t item;
    if (model_log.size() >= 16) begin
      model_overflow = 1;
      return;
    end
    item.v = v;
    item.rise_edge = rise_edge;
    item.unordered = unordered;
    model_log.push_back(item);
  endfunction

  int rise_cycle [8];
  int logged_cores [$];

  // SLOT PARITY
  // Core c = e + 4k makes its verdicts at the end of the cycles of parity k,
  // and a return target is judged one cycle later, so every rise of a core
  // keeps one parity from the checker's reset on. The parity is learnt from
  // the first rise after each checker reset.
  int slot_parity = -1;

  function automatic int rise_parity(int c, int cause, int edge_index);
    return (edge_index - (cause == CAUSE_RETURN_TARGET ? 1 : 0) - c / 4) & 1;
  endfunction

  // Fault edges with an empty queue and no contention, from the fault path
  // table: first slot ends at edge 3 or 4, the compare after a switch two
  // edges later, a return target one edge after its compare, and FAULT one
  // edge after the fault register. A task_invalid switch may be decided in
  // either slot.
  function automatic void strict_window(verdict_t v, output int low, output int high);
    if (v.cause == CAUSE_TASK_INVALID) begin
      low = 4;
      high = 7;
      return;
    end
    low = v.switched ? 6 : 4;
    if (v.cause == CAUSE_RETURN_TARGET) begin
      low++;
    end
    high = low + 1;
  endfunction

  function automatic void fault_rise(int c);
    int latency;
    expect_t e;
    rise_cycle[c] = cycle;
    e = expect_fault[c];
    if (!e.active) begin
      bench_error($sformatf("flt_core[%0d] rose with no fault expected", c));
      return;
    end
    latency = cycle - e.accept_edge;
    if (verbose) begin
      $display("cycle %0d: flt_core[%0d] %s latency %0d (ahead %0d%s)", cycle, c, cause_name(e.v.cause),
               latency, e.ahead, e.empty ? ", empty queue" : "");
    end
    if (cycle > e.deadline) begin
      bench_error($sformatf("core %0d: %s fault of the record accepted at edge %0d rose at edge %0d (latency %0d, limit %0d)",
                            c, cause_name(e.v.cause), e.accept_edge, cycle, latency, e.deadline - e.accept_edge));
    end
    if (latency < 1) begin
      bench_error($sformatf("core %0d: flt_core rose before its record was accepted", c));
    end
    if (slot_parity < 0) begin
      slot_parity = rise_parity(c, e.v.cause, cycle);
    end else if (slot_watch && rise_parity(c, e.v.cause, cycle) != slot_parity) begin
      bench_error($sformatf("core %0d: %s fault rose at edge %0d, off the core's compare slots",
                            c, cause_name(e.v.cause), cycle));
    end
    if (e.empty && e.v.cause != CAUSE_TASK_BUSY) begin
      int low;
      int high;
      strict_window(e.v, low, high);
      if (latency < low || latency > high) begin
        bench_error($sformatf("core %0d: %s fault%s with an empty queue rose after %0d cycles, not %0d to %0d",
                              c, cause_name(e.v.cause), e.v.switched ? " on a switch" : "", latency, low, high));
      end
    end
    if (e.v.cause == CAUSE_TASK_BUSY && latency < 1000) begin
      bench_error($sformatf("core %0d: task_busy after only %0d cycles", c, latency));
    end
    if (e.empty && e.v.cause != CAUSE_TASK_BUSY) begin
      strict_count++;
      if (latency > max_strict_latency) begin
        max_strict_latency = latency;
      end
    end
    if (e.v.cause != CAUSE_TASK_BUSY && latency > max_latency) begin
      max_latency = latency;
    end
    cause_seen[e.v.cause]++;
    if (!e.logged_early) begin
      model_log_push(e.v, cycle);
    end
    expect_fault[c].active = 0;
  endfunction

  function automatic void watch_faults();
    for (int c = 0; c < 8; c++) begin
      if (flt_core[c] === 1'b1 && flt_prev[c] !== 1'b1) begin
        fault_rise(c);
      end else if (flt_core[c] !== 1'b1 && flt_prev[c] === 1'b1 && !fall_allowed[c]) begin
        bench_error($sformatf("flt_core[%0d] fell without a re-arm or reset", c));
      end
      if (expect_fault[c].active && cycle > expect_fault[c].deadline) begin
        bench_error($sformatf("core %0d: expected %s fault (task %0d, record accepted at edge %0d) missing at edge %0d",
                              c, cause_name(expect_fault[c].v.cause), expect_fault[c].v.task_id,
                              expect_fault[c].accept_edge, cycle));
        expect_fault[c].active = 0;
      end
    end
    flt_prev = flt_core;
  endfunction

  function automatic void cancel_expectations();
    for (int c = 0; c < 8; c++) begin
      expect_fault[c].active = 0;
    end
  endfunction

  // SENDING

  function automatic void send_record(int s, record_t rec, bit checked, bit wait_resolves, int bound, int want_cause);
    verdict_t v;
    bit empty;
    int ahead;
    empty = stream_empty(s);
    ahead = 64 - credits[s];
    trc_data[s] = rec;
    trc_valid[s] = 1'b1;
    credits[s]--;
    last_send_cycle[s] = cycle;
    if (!checked) begin
      return;
    end
    v = model.decide(s, rec, wait_resolves);
    if (v.unknown) begin
      bench_error($sformatf("bench: stream %0d record %h cannot be judged: %s", s, rec, model.last_note));
      return;
    end
    if (verbose) begin
      $display("cycle %0d: stream %0d task %0d kind %0d src %h dst %h -> %s%s", cycle + 1, s, rec_task(rec),
               rec_kind(rec), rec_source(rec), rec_target(rec), v.dropped ? "dropped" : cause_name(v.cause),
               v.switched ? " (switch)" : "");
    end
    if (v.dropped) begin
      count_dropped++;
    end else if (v.cause == 0) begin
      count_pass++;
    end else begin
      count_fault++;
      fault_trail.push_back(v);
      expect_new(s, v, cycle + 1, ahead, empty, bound);
    end
    if (want_cause != 0 && (v.dropped || v.cause != want_cause)) begin
      bench_error($sformatf("bench: directed record on stream %0d gave %s, meant %s", s,
                            v.dropped ? "dropped" : cause_name(v.cause), cause_name(want_cause)));
    end
  endfunction

  function automatic void fabric_step(int s);
    record_t rec;
    trc_valid[s] = 1'b0;
    trc_data[s] = {$urandom, $urandom};
    if (fabric_reset) begin
      credits[s] = 0;
      return;
    end
    if (trc_credit[s] === 1'b1) begin
      if (credit_block) begin
        bench_error($sformatf("stream %0d: credit returned %s", s, credit_block_reason));
      end
      credits[s]++;
      credit_pulses[s]++;
      last_credit_cycle[s] = cycle;
      if (credits[s] > 64) begin
        bench_error($sformatf("stream %0d holds %0d credits", s, credits[s]));
      end
    end
    if (credits[s] <= 0) begin
      return;
    end
    if (flood) begin
      send_record(s, {$urandom, $urandom}, 0, 0, 0, 0);
      return;
    end
    if (pending[s].size() > 0) begin
      item_t item;
      int want;
      bit ok;
      item = pending[s][0];
      if (item.sync && !sync_go) begin
        return;
      end
      if (item.wait_empty && !stream_empty(s)) begin
        return;
      end
      if (item.gap > 0) begin
        pending[s][0].gap--;
        return;
      end
      void'(pending[s].pop_front());
      want = item.cause;
      ok = 1;
      case (item.op)
        OP_RECORD: rec = item.rec;
        OP_LEGAL: ok = build_record(s, item.task_id, -1, rec);
        OP_BRANCH: ok = build_record(s, item.task_id, 0, rec);
        OP_CALL: ok = build_record(s, item.task_id, 1, rec);
        OP_RETURN: ok = build_record(s, item.task_id, 2, rec);
        default: ok = build_record(s, item.task_id, 100 + item.cause, rec);
      endcase
      if (!ok) begin
        bench_error($sformatf("bench: stream %0d cannot build op %0d for task %0d", s, item.op, item.task_id));
        return;
      end
      send_record(s, rec, !item.unchecked, item.wait_resolves, item.bound, want);
      if (item.park_after || item.park_with) begin
        park_trigger = 1;
      end
      if (item.park_with) begin
        pwr_park_req = 1'b1;
      end
    end else if (gen_on[s] && !gen_paused[s]) begin
      if (recover_req[s]) begin
        if (gen_after[s] <= 0) begin
          return;
        end
        gen_after[s]--;
      end
      if ($urandom_range(99) >= gen_rate[s]) begin
        return;
      end
      if (!gen_record(s, rec)) begin
        bench_error($sformatf("bench: stream %0d has no task it can run", s));
        gen_paused[s] = 1;
        return;
      end
      send_record(s, rec, 1, 0, 0, 0);
      if (auto_recover && model.faulted[s] && !recover_req[s]) begin
        recover_req[s] = 1;
        gen_after[s] = $urandom_range(3);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (model != null) begin
      if (monitor_on && fault_watch) begin
        watch_faults();
      end
      for (int s = 0; s < 8; s++) begin
        fabric_step(s);
      end
    end
  end

  // AXI MASTER

  bit axi_busy = 1'b0;
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  int cfg_resets = 0;          // rst_cfg_n assertions so far
  realtime cfg_reset_time = 0.0;
  realtime core_reset_time = 0.0;
  event request_taken;         // address (and data) of the current access taken
  int request_cycle = 0;

  task automatic axi_lock();
    while (axi_busy) begin
      @(negedge clk_core);
    end
    axi_busy = 1;
  endtask

  task automatic axi_unlock();
    axi_busy = 0;
  endtask

  // Inputs change at the clk_core falling edge after a clk_cfg rise, and
  // outputs are read at the falling edge before the next clk_cfg rise, where
  // they hold what that rise will sample.
  task automatic cfg_drive_point();
    do begin
      @(negedge clk_core);
    end while (clk_cfg !== 1'b1);
  endtask

  task automatic cfg_observe_point();
    do begin
      @(negedge clk_core);
    end while (clk_cfg !== 1'b0);
  endtask

  task automatic axi_write_raw(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb,
                               input int aw_delay, input int w_delay,
                               output bit [1:0] resp, output bit lost);
    bit aw_done;
    bit w_done;
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    int step;
    int resets_at_start;
    aw_done = 0;
    w_done = 0;
    step = 0;
    lost = 0;
    resp = 2'b11;
    resets_at_start = cfg_resets;
    cfg_drive_point();
    write_outstanding = 1;
    forever begin
      if (!aw_done && step >= aw_delay) begin
        axi_awaddr = addr;
        axi_awvalid = 1'b1;
      end
      if (!w_done && step >= w_delay) begin
        axi_wdata = data;
        axi_wstrb = strb;
        axi_wvalid = 1'b1;
      end
      cfg_observe_point();
      aw_hs = axi_awvalid && axi_awready === 1'b1;
      w_hs = axi_wvalid && axi_wready === 1'b1;
      b_hs = axi_bvalid === 1'b1;
      if (b_hs) begin
        resp = axi_bresp;
        if (!(aw_done && w_done) && cfg_resets == resets_at_start) begin
          bench_error($sformatf("write %h: response before the address and data were both taken", addr));
        end
      end
      cfg_drive_point();
      if (aw_hs) begin
        aw_done = 1;
        axi_awvalid = 1'b0;
        axi_awaddr = 16'($urandom);
      end
      if (w_hs) begin
        w_done = 1;
        axi_wvalid = 1'b0;
        axi_wdata = $urandom;
      end
      if (aw_done && w_done && (aw_hs || w_hs)) begin
        request_cycle = cycle;
        -> request_taken;
      end
      if (cfg_resets != resets_at_start) begin
        lost = 1;
        break;
      end
      if (b_hs) begin
        break;
      end
      step++;
      if (step > 3000) begin
        bench_error($sformatf("write %h: no response", addr));
        lost = 1;
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    write_outstanding = 0;
  endtask

  task automatic axi_read_raw(input bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp,
                              output bit lost);
    bit ar_done;
    bit ar_hs;
    bit r_hs;
    int step;
    int resets_at_start;
    ar_done = 0;
    step = 0;
    lost = 0;
    resp = 2'b11;
    data = '0;
    resets_at_start = cfg_resets;
    cfg_drive_point();
    read_outstanding = 1;
    forever begin
      if (!ar_done) begin
        axi_araddr = addr;
        axi_arvalid = 1'b1;
      end
      cfg_observe_point();
      ar_hs = axi_arvalid && axi_arready === 1'b1;
      r_hs = axi_rvalid === 1'b1;
      if (r_hs) begin
        resp = axi_rresp;
        data = axi_rdata;
        if (!ar_done && cfg_resets == resets_at_start) begin
          bench_error($sformatf("read %h: data before the address was taken", addr));
        end
      end
      cfg_drive_point();
      if (ar_hs) begin
        ar_done = 1;
        axi_arvalid = 1'b0;
        axi_araddr = 16'($urandom);
        request_cycle = cycle;
        -> request_taken;
      end
      if (cfg_resets != resets_at_start) begin
        lost = 1;
        break;
      end
      if (r_hs) begin
        break;
      end
      step++;
      if (step > 3000) begin
        bench_error($sformatf("read %h: no response", addr));
        lost = 1;
        break;
      end
    end
    axi_arvalid = 1'b0;
    read_outstanding = 0;
  endtask

  // One process drives each channel pair, so the handshake code exists once
  // and callers only post an access and wait for it.
  bit write_go = 1'b0;
  bit [15:0] write_addr;
  bit [31:0] write_data;
  bit [3:0] write_strb;
  int write_aw_delay;
  int write_w_delay;
  bit [1:0] write_resp;
  bit write_lost;
  bit read_go = 1'b0;
  bit [15:0] read_addr;
  bit [31:0] read_data;
  bit [1:0] read_resp;
  bit read_lost;

  initial begin
    forever begin
      wait (write_go);
      axi_write_raw(write_addr, write_data, write_strb, write_aw_delay, write_w_delay, write_resp, write_lost);
      write_go = 0;
    end
  end

  initial begin
    forever begin
      wait (read_go);
      axi_read_raw(read_addr, read_data, read_resp, read_lost);
      read_go = 0;
    end
  end

  task automatic axi_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb,
                           input int aw_delay, input int w_delay,
                           output bit [1:0] resp, output bit lost);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_aw_delay = aw_delay;
    write_w_delay = w_delay;
    write_go = 1;
    wait (!write_go);
    resp = write_resp;
    lost = write_lost;
  endtask

  task automatic axi_read(input bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp,
                          output bit lost);
    read_addr = addr;
    read_go = 1;
    wait (!read_go);
    data = read_data;
    resp = read_resp;
    lost = read_lost;
  endtask

  function automatic bit resp_ok(bit [1:0] resp, bit [1:0] expect_resp);
    if (expect_resp == ANY_RESP) begin
      return resp == OKAY || resp == SLVERR;
    end
    return resp == expect_resp;
  endfunction

  task automatic wr_nl(input bit [15:0] addr, input bit [31:0] data, input bit [1:0] expect_resp,
                       output bit [1:0] resp, input bit [3:0] strb = 4'hF);
    bit lost;
    axi_write(addr, data, strb, 0, 0, resp, lost);
    if (lost) begin
      bench_error($sformatf("write %h lost", addr));
    end else if (!resp_ok(resp, expect_resp)) begin
      bench_error($sformatf("write %h = %h: response %0d, expected %0d", addr, data, resp, expect_resp));
    end
  endtask

  task automatic rd_nl(input bit [15:0] addr, output bit [31:0] data, input bit [1:0] expect_resp,
                       output bit [1:0] resp);
    bit lost;
    axi_read(addr, data, resp, lost);
    if (lost) begin
      bench_error($sformatf("read %h lost", addr));
    end else if (!resp_ok(resp, expect_resp)) begin
      bench_error($sformatf("read %h: response %0d, expected %0d", addr, resp, expect_resp));
    end
  endtask

  task automatic wr(input bit [15:0] addr, input bit [31:0] data, input bit [1:0] expect_resp = OKAY,
                    input bit [3:0] strb = 4'hF);
    bit [1:0] resp;
    axi_lock();
    wr_nl(addr, data, expect_resp, resp, strb);
    axi_unlock();
  endtask

  task automatic rd(input bit [15:0] addr, output bit [31:0] data, input bit [1:0] expect_resp = OKAY);
    bit [1:0] resp;
    axi_lock();
    rd_nl(addr, data, expect_resp, resp);
    axi_unlock();
  endtask

  task automatic rd_check(input bit [15:0] addr, input bit [31:0] expect_data, input bit [31:0] mask,
                          input string what);
    bit [31:0] data;
    rd(addr, data);
    if ((data & mask) !== (expect_data & mask)) begin
      bench_error($sformatf("%s: read %h gave %h, expected %h (mask %h)", what, addr, data, expect_data, mask));
    end
  endtask

  // No response without an access, and none during rst_cfg_n.
  always @(negedge clk_core) begin
    if (clk_cfg === 1'b0 && rst_cfg_n === 1'b1 && monitor_on) begin
      if (axi_bvalid === 1'b1 && !write_outstanding) begin
        bench_error("write response with no write outstanding");
      end
      if (axi_rvalid === 1'b1 && !read_outstanding) begin
        bench_error("read data with no read outstanding");
      end
    end
    // A reset asserted in this same time step is checked by its own task.
    if (rst_cfg_n === 1'b0 && monitor_on && $realtime > cfg_reset_time) begin
      check_cfg_quiet("while rst_cfg_n is asserted");
    end
    if (rst_core_n === 1'b0 && monitor_on && $realtime > core_reset_time) begin
      check_core_quiet("while rst_core_n is asserted");
    end
  end

  function automatic void check_core_quiet(string when);
    if (trc_credit !== 8'h00 || chk_ready !== 1'b0) begin
      bench_error($sformatf("credit or chk_ready high %s (credits %b chk_ready %b)", when, trc_credit, chk_ready));
    end
  endfunction

  function automatic void check_cfg_quiet(string when);
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
        axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
      bench_error($sformatf("AXI ready or valid high %s (awready %b wready %b arready %b bvalid %b rvalid %b)", when,
                            axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
  endfunction

  // STAGING, PROGRAM AND CONTEXTS

  bit [31:0] stage_shadow [8];
  bit stage_known [8];

  function automatic void forget_stage();
    for (int k = 0; k < 8; k++) begin
      stage_known[k] = 0;
    end
  endfunction

  task automatic stage_word(bit [255:0] word);
    bit [1:0] resp;
    for (int k = 0; k < 8; k++) begin
      if (!stage_known[k] || stage_shadow[k] != word[32 * k +: 32]) begin
        wr_nl(REG_STAGE0 + 16'(4 * k), word[32 * k +: 32], OKAY, resp);
        stage_shadow[k] = word[32 * k +: 32];
        stage_known[k] = resp == OKAY;
      end
    end
  endtask

  task automatic prog_write_node(int node);
    bit [1:0] resp;
    axi_lock();
    stage_word(prog_img[node]);
    wr_nl(REG_PROG_WRITE, 32'(node), model.enabled ? SLVERR : OKAY, resp);
    if (resp == OKAY) begin
      model.prog_write(node, prog_img[node]);
    end
    axi_unlock();
  endtask

  task automatic load_banks(int first, int last);
    for (int b = first; b <= last; b++) begin
      foreach (bank_nodes[b][i]) begin
        prog_write_node(bank_nodes[b][i]);
      end
    end
  endtask

  task automatic ctx_load(int task_id, context_t ctx);
    bit [1:0] resp;
    bit [1:0] expect_resp;
    axi_lock();
    stage_word({162'b0, ctx});
    expect_resp = model.task_on_armed_core(6'(task_id)) ? SLVERR : OKAY;
    wr_nl(REG_CTX_WRITE, 32'(task_id), expect_resp, resp);
    if (resp == OKAY) begin
      void'(model.ctx_write(6'(task_id), ctx));
    end
    axi_unlock();
  endtask

  // Entries at and above the depth carry no state, so they are not compared.
  function automatic bit same_context(context_t a, context_t b);
    if (ctx_pointer(a) != ctx_pointer(b) || ctx_depth(a) != ctx_depth(b)) begin
      return 0;
    end
    for (int i = 0; i < ctx_depth(a) && i < 8; i++) begin
      if (ctx_entry(a, i) != ctx_entry(b, i)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Reads a saved context back and compares it with the model where the
  // model knows it.
  task automatic ctx_check(int task_id, output context_t ctx);
    bit [1:0] resp;
    bit [31:0] word [8];
    bit [255:0] full;
    axi_lock();
    wr_nl(REG_CTX_READ, 32'(task_id), OKAY, resp);
    for (int k = 0; k < 8; k++) begin
      rd_nl(REG_STAGE0 + 16'(4 * k), word[k], OKAY, resp);
      full[32 * k +: 32] = word[k];
      stage_shadow[k] = word[k];
      stage_known[k] = resp == OKAY;
    end
    axi_unlock();
    ctx = full[93:0];
    if (full[255:94] != '0) begin
      bench_error($sformatf("CTX_READ task %0d: bits 255:94 not zero", task_id));
    end
    if (model.saved_known[task_id] && model.task_valid[task_id] && !same_context(full[93:0], model.saved[task_id])) begin
      bench_error($sformatf("CTX_READ task %0d gave %h, model %h", task_id, full[93:0], model.saved[task_id]));
    end
  endtask

  task automatic load_pool_contexts();
    for (int c = 0; c < 8; c++) begin
      foreach (pool[c][i]) begin
        ctx_load(pool[c][i], fresh_context(pool[c][i]));
      end
    end
  endtask

  task automatic refresh_contexts(int c);
    foreach (pool[c][i]) begin
      int t;
      t = pool[c][i];
      if (!model.saved_known[t] || !model.task_valid[t]) begin
        ctx_load(t, fresh_context(t));
      end
    end
  endtask

  task automatic set_check(bit enable, bit save = 0);
    wr(REG_CTRL, {30'b0, save, enable});
    model.set_enabled(enable);
    wait_cycles(8);
  endtask

  // FAULT LOG

  function automatic void log_match(bit [31:0] entry, bit [31:0] source);
    int core;
    int idx;
    verdict_t v;
    core = int'(entry[2:0]);
    if (entry[15:13] != 3'b0 || entry[31:17] != '0) begin
      bench_error($sformatf("LOG_ENTRY %h has bits set outside its fields", entry));
    end
    if (source[31:28] != 4'b0) begin
      bench_error($sformatf("LOG_SOURCE %h has bits set above 27", source));
    end
    idx = -1;
    foreach (model_log[i]) begin
      if (idx < 0 && model_log[i].v.core == core) begin
        idx = i;
      end
    end
    if (idx < 0) begin
      if (expect_fault[core].active && !expect_fault[core].logged_early) begin
        v = expect_fault[core].v;
        expect_fault[core].logged_early = 1;
      end else begin
        bench_error($sformatf("log entry core %0d task %0d cause %0d source %h with no fault on record",
                              core, entry[8:3], entry[12:9], source[27:0]));
        return;
      end
    end else begin
      v = model_log[idx].v;
      // Faults close together may be reported in either order.
      for (int j = 0; j < idx; j++) begin
        if (!model_log[j].unordered && !model_log[idx].unordered &&
            model_log[j].rise_edge + 16 < model_log[idx].rise_edge) begin
          bench_error($sformatf("log entry of core %0d came before an older fault of core %0d", core,
                                model_log[j].v.core));
        end
      end
      model_log.delete(idx);
    end
    if (entry[8:3] != v.task_id || entry[12:9] != v.cause || source[27:0] != v.source) begin
      bench_error($sformatf("log entry core %0d: task %0d cause %0d source %h, model task %0d %s source %h",
                            core, entry[8:3], entry[12:9], source[27:0], v.task_id, cause_name(v.cause), v.source));
    end
  endfunction

  task automatic log_service(output bit got);
    bit [31:0] entry;
    bit [31:0] source;
    bit [1:0] resp;
    axi_lock();
    rd_nl(REG_LOG_ENTRY, entry, OKAY, resp);
    got = entry[16];
    if (got) begin
      rd_nl(REG_LOG_SOURCE, source, OKAY, resp);
      log_match(entry, source);
      logged_cores.push_back(int'(entry[2:0]));
      wr_nl(REG_LOG_POP, $urandom, OKAY, resp);
      model_overflow = 0;
    end
    axi_unlock();
  endtask

  function automatic bit log_pending(int c);
    if (expect_fault[c].active) begin
      return 1;
    end
    foreach (model_log[i]) begin
      if (model_log[i].v.core == c) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit any_log_pending();
    for (int c = 0; c < 8; c++) begin
      if (log_pending(c)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Pops the log until nothing is owed for core c (or for any core with -1).
  task automatic drain_log(int c, int limit = 3000);
    int start;
    bit got;
    start = cycle;
    while ((c < 0) ? any_log_pending() : log_pending(c)) begin
      if (cycle - start > limit) begin
        bench_error($sformatf("fault log: entries for core %0d missing after %0d cycles", c, limit));
        return;
      end
      got = 0;
      if (model_log.size() > 0) begin
        log_service(got);
      end
      if (!got) begin
        wait_cycles(8);
      end
    end
  endtask

  task automatic arm_cores(bit [8:0] mask);
    for (int c = 0; c < 8; c++) begin
      if (mask[c]) begin
        fall_allowed[c] = 1;
      end
    end
    wr(REG_ARM, {23'b0, mask});
    for (int c = 0; c < 8; c++) begin
      if (mask[c]) begin
        model.rearm(c);
      end
    end
    wait_cycles(6);
    for (int c = 0; c < 8; c++) begin
      if (mask[c]) begin
        if (flt_core[c] !== 1'b0) begin
          bench_error($sformatf("flt_core[%0d] still high after ARM", c));
        end
        fall_allowed[c] = 0;
      end
    end
  endtask

  // WAITS

  task automatic wait_idle(int streams, int limit = 4000);
    int start;
    bit idle;
    start = cycle;
    forever begin
      idle = 1;
      for (int s = 0; s < 8; s++) begin
        if (streams[s] && (pending[s].size() > 0 || !stream_empty(s))) begin
          idle = 0;
        end
      end
      if (idle) begin
        return;
      end
      if (cycle - start > limit) begin
        bench_error($sformatf("streams %h not idle after %0d cycles", streams, limit));
        return;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic wait_ready(bit level, int limit = 400);
    int start;
    start = cycle;
    while (chk_ready !== level) begin
      if (cycle - start > limit) begin
        bench_error($sformatf("chk_ready not %0d after %0d cycles", level, limit));
        return;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic wait_rise(int c, int limit = 3000);
    int start;
    start = cycle;
    while (expect_fault[c].active) begin
      if (cycle - start > limit) begin
        return;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic pause_all();
    for (int s = 0; s < 8; s++) begin
      gen_on[s] = 0;
    end
  endtask

  task automatic stop_traffic();
    pause_all();
    wait_idle(8'hFF);
  endtask

  function automatic void gen_defaults();
    for (int s = 0; s < 8; s++) begin
      gen_on[s] = 0;
      gen_paused[s] = 0;
      gen_rate[s] = 100;
      gen_after[s] = 0;
      recover_req[s] = 0;
      switch_permille[s] = 20;
      fault_permille[s] = 0;
    end
    call_permille = 150;
    return_permille = 150;
  endfunction

  // RECOVERY

  bit recovery_stop = 1'b0;

  task automatic recover(int c);
    wait_rise(c, 2500);
    wait_idle(1 << c, 3000);
    drain_log(c);
    arm_cores(9'(1 << c));
    refresh_contexts(c);
  endtask

  task automatic recovery_loop(int c);
    while (!recovery_stop) begin
      if (recover_req[c] && gen_after[c] <= 0) begin
        recover(c);
        recover_req[c] = 0;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic start_recovery();
    recovery_stop = 0;
    auto_recover = 1;
    for (int c = 0; c < 8; c++) begin
      automatic int core = c;
      fork
        recovery_loop(core);
      join_none
    end
  endtask

  task automatic finish_recovery();
    int start;
    start = cycle;
    auto_recover = 0;
    while (1) begin
      bit busy;
      busy = 0;
      for (int c = 0; c < 8; c++) begin
        if (recover_req[c]) begin
          busy = 1;
        end
      end
      if (!busy || cycle - start > 20000) begin
        break;
      end
      @(negedge clk_core);
    end
    recovery_stop = 1;
    wait_cycles(2);
  endtask

  // RESETS

  // The fabric's stream ends are reset with rst_core_n.
  task automatic core_reset_assert();
    if (verbose) begin
      $display("cycle %0d (%0.3f ns): rst_core_n asserted", cycle, $realtime);
    end
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    fabric_reset = 1;
    #0.01;
    if (monitor_on) begin
      check_core_quiet("just after rst_core_n fell");
    end
    for (int c = 0; c < 8; c++) begin
      fall_allowed[c] = 1;
      pending[c].delete();
    end
    cancel_expectations();
    model_log.delete();
    model_overflow = 0;
    model.checker_reset();
    slot_parity = -1;
    forget_stage();
  endtask

  task automatic core_reset_release();
    if (verbose) begin
      $display("cycle %0d (%0.3f ns): rst_core_n released", cycle, $realtime);
    end
    rst_core_n = 1'b1;
    fabric_reset = 0;
  endtask

  task automatic cfg_reset_assert();
    if (verbose) begin
      $display("cycle %0d (%0.3f ns): rst_cfg_n asserted", cycle, $realtime);
    end
    rst_cfg_n = 1'b0;
    cfg_reset_time = $realtime;
    cfg_resets++;
    #0.01;
    if (monitor_on) begin
      check_cfg_quiet("just after rst_cfg_n fell");
    end
  endtask

  task automatic cfg_reset_release();
    if (verbose) begin
      $display("cycle %0d (%0.3f ns): rst_cfg_n released", cycle, $realtime);
    end
    rst_cfg_n = 1'b1;
  endtask

  // Settled after a reset: faults low, credits home.
  task automatic settle_after_core_reset();
    wait_ready(1, 600);
    wait_idle(8'hFF, 600);
    for (int c = 0; c < 8; c++) begin
      if (flt_core[c] !== 1'b0) begin
        bench_error($sformatf("flt_core[%0d] high after rst_core_n", c));
      end
      fall_allowed[c] = 0;
    end
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    fabric_reset = 1;
    pwr_chk_good = 1'b1;
    pwr_park_req = 1'b0;
    wait_cycles(12);
    monitor_on = 1;
    rst_cfg_n = 1'b1;
    core_reset_release();
    settle_after_core_reset();
  endtask

  // Standard layout: core pair (c, c+4) runs from bank c. Random pools
  // draw their task numbers at random, or also their banks when mixed.
  task automatic standard_setup(int nodes, int call_share, int pools = 0);
    for (int b = 0; b < 4; b++) begin
      build_bank(b, nodes, call_share, b == 0);
    end
    if (pools == 0) begin
      standard_pools(0);
    end else begin
      random_pools(pools);
    end
    load_banks(0, 3);
    load_pool_contexts();
    set_check(1);
  endtask

  task automatic read_engines();
    bit [31:0] id;
    rd(REG_ID, id);
    engines = id[7:0];
    if (id[31:16] != 16'hCF40 || id[15:8] != 8'd8 || engines < 2 || engines > 4) begin
      bench_error($sformatf("ID reads %h", id));
    end
  endtask

  // END OF RUN

  task automatic final_checks();
    bit [31:0] data;
    finish_recovery();
    stop_traffic();
    wait_cycles(40);
    for (int c = 0; c < 8; c++) begin
      if (expect_fault[c].active) begin
        bench_error($sformatf("core %0d: expected %s fault never seen", c, cause_name(expect_fault[c].v.cause)));
        expect_fault[c].active = 0;
      end
    end
    if (rst_core_n === 1'b1 && rst_cfg_n === 1'b1) begin
      drain_log(-1);
      rd(REG_LOG_STATUS, data, ANY_RESP);
      if (data[4:0] != 5'd0) begin
        bench_error($sformatf("fault log holds %0d entries the model does not know", data[4:0]));
      end
      rd(REG_FAULT, data, ANY_RESP);
      if (data[7:0] !== flt_core) begin
        bench_error($sformatf("FAULT reads %h, flt_core is %h", data[7:0], flt_core));
      end
    end
  endtask

  task automatic end_run();
    $display("records: %0d passed, %0d faulted, %0d dropped by the model", count_pass, count_fault, count_dropped);
    $display("faults seen by cause: 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 7:%0d 8:%0d", cause_seen[1], cause_seen[2],
             cause_seen[3], cause_seen[4], cause_seen[5], cause_seen[6], cause_seen[7], cause_seen[8]);
    $display("longest fault latency %0d cycles, task_busy aside", max_latency);
    $display("FIGURE cycles %0d", cycle);
    if (strict_count > 0) begin
      $display("FIGURE fault_latency_cycles %0d", max_strict_latency);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // TEST HELPERS

  // Releases every stream whose next item waits for sync_go, in one cycle.
  task automatic run_sync(int limit = 3000);
    int start;
    bit ready;
    start = cycle;
    forever begin
      ready = 1;
      for (int s = 0; s < 8; s++) begin
        if (pending[s].size() > 0 && !(pending[s][0].sync && stream_empty(s))) begin
          ready = 0;
        end
      end
      if (ready) begin
        break;
      end
      if (cycle - start > limit) begin
        bench_error("bench: streams never lined up for a common start");
        break;
      end
      @(negedge clk_core);
    end
    sync_go = 1;
    wait_cycles(2);
    sync_go = 0;
  endtask

  // Items of a late core are held back and join their streams just after
  // the common start, so that core switches behind all the others.
  item_t held [8][$];

  function automatic void push_late(bit late, int s, op_t op, int task_id, int cause = 0, bit wait_empty = 0,
                                    bit sync = 0, int bound = 0);
    item_t item;
    item = new_item(op, task_id, cause);
    item.wait_empty = wait_empty;
    item.sync = sync && !late;
    item.bound = bound;
    if (late) begin
      held[s].push_back(item);
    end else begin
      pending[s].push_back(item);
    end
  endfunction

  task automatic run_sync_late(int limit = 3000);
    run_sync(limit);
    for (int s = 0; s < 8; s++) begin
      while (held[s].size() > 0) begin
        pending[s].push_back(held[s].pop_front());
      end
    end
  endtask

  task automatic wait_all_rises(int limit = 3000);
    for (int c = 0; c < 8; c++) begin
      wait_rise(c, limit);
    end
  endtask

  // Re-arms every core that the model holds faulted and rewrites the
  // contexts it can no longer vouch for.
  task automatic rearm_faulted();
    bit [8:0] mask;
    mask = '0;
    for (int c = 0; c < 8; c++) begin
      if (model.faulted[c] || flt_core[c] === 1'b1) begin
        mask[c] = 1'b1;
      end
    end
    drain_log(-1);
    if (mask != '0) begin
      arm_cores(mask);
    end
    for (int c = 0; c < 8; c++) begin
      refresh_contexts(c);
    end
  endtask

  task automatic settle_round();
    wait_idle(8'hFF);
    wait_all_rises();
    wait_cycles(10);
    rearm_faulted();
  endtask

  task automatic force_contexts(int task_ids[$]);
    foreach (task_ids[i]) begin
      ctx_load(task_ids[i], fresh_context(task_ids[i]));
    end
  endtask

  function automatic void set_depth(int task_id, int low, int high);
    depth_lo[task_id] = low;
    depth_hi[task_id] = high;
  endfunction

  function automatic int credit_total();
    int total;
    total = 0;
    for (int s = 0; s < 8; s++) begin
      total += credit_pulses[s];
    end
    return total;
  endfunction

  task automatic check_credit_registers(string when);
    bit [31:0] data;
    for (int s = 0; s < 8; s++) begin
      rd(REG_CREDIT0 + 16'(4 * s), data);
      if (data[6:0] != 7'(credits[s]) || data[31:7] != '0) begin
        bench_error($sformatf("%s: CREDIT%0d reads %0d, fabric holds %0d", when, s, data, credits[s]));
      end
    end
  endtask

  // Offers go on until 40 cycles after chk_ready rises, then the streams
  // settle. A stream short of a credit never reads idle again, so a
  // shortfall ends the run here.
  task automatic wake_flood_check(string when);
    bit [31:0] data;
    int quiet;
    int start;
    bit shortfall;
    credit_block = 0;
    wait_ready(1, 600);
    wait_cycles(40);
    flood = 0;

    quiet = 0;
    start = cycle;
    while (quiet < 20 && cycle - start < 600) begin
      @(negedge clk_core);
      quiet = (trc_credit === 8'h00) ? quiet + 1 : 0;
    end

    shortfall = 0;
    for (int s = 0; s < 8; s++) begin
      rd(REG_CREDIT0 + 16'(4 * s), data);
      if (credits[s] != 64 || data != 32'd64) begin
        bench_error($sformatf("%s: stream %0d settled with %0d credits in the fabric and CREDIT%0d at %0d, not 64",
                              when, s, credits[s], s, data));
        shortfall = 1;
      end
    end
    if (shortfall) begin
      end_run();
    end
  endtask

  task automatic check_status(bit [4:0] expect_bits, bit [4:0] mask, string when);
    rd_check(REG_STATUS, {27'b0, expect_bits}, {27'h7FFFFFF, mask}, when);
  endtask

  // Park handshake up to pwr_park_ack. With save set, the contexts are
  // read back while SAVE_WAIT holds the park, and kept for the wake.
  context_t restore_ctx [64];
  bit restore_known [64];
  int park_length;            // cycles from pwr_park_req to pwr_park_ack
  int park_live_tasks;        // tasks the park writes back

  task automatic park(bit save);
    int start;
    bit [31:0] status;
    pause_all();
    park_live_tasks = 0;
    for (int c = 0; c < 8; c++) begin
      if (model.has_task[c] && !model.handed_over[c] && !model.faulted[c]) begin
        park_live_tasks++;
      end
    end
    pwr_park_req = 1'b1;
    start = cycle;
    wait_ready(0, 40);
    credit_block_reason = "while parking";
    wait_cycles(4);
    credit_block = 1;
    if (save) begin
      do begin
        rd(REG_STATUS, status);
        if (status[STATUS_PARKED] || pwr_park_ack === 1'b1) begin
          bench_error("park with SAVE acknowledged before SAVE_DONE");
          break;
        end
        if (cycle - start > 4000) begin
          bench_error("STATUS.SAVE_WAIT never set");
          break;
        end
      end while (!status[STATUS_SAVE_WAIT]);
      for (int c = 0; c < 8; c++) begin
        if (expect_fault[c].active) begin
          bench_error($sformatf("core %0d: contexts written back before its fault was raised", c));
        end
      end
      model.park_write_back();
      for (int t = 0; t < 64; t++) begin
        restore_known[t] = 0;
        if (model.task_valid[t] && model.saved_known[t]) begin
          context_t ctx;
          ctx_check(t, ctx);
          restore_ctx[t] = ctx;
          restore_known[t] = 1;
        end
      end
      wait_cycles(20);
      if (pwr_park_ack !== 1'b0) begin
        bench_error("pwr_park_ack rose while SAVE_WAIT");
      end
      wr(REG_SAVE_DONE, $urandom);
    end else begin
      model.park_write_back();
    end
    while (pwr_park_ack !== 1'b1) begin
      if (cycle - start > 6000) begin
        bench_error("pwr_park_ack never rose");
        break;
      end
      @(negedge clk_core);
    end
    park_length = cycle - start;
    for (int c = 0; c < 8; c++) begin
      if (expect_fault[c].active) begin
        bench_error($sformatf("core %0d: parked before its %s fault reached flt_core", c,
                              cause_name(expect_fault[c].v.cause)));
        expect_fault[c].active = 0;
      end
    end
    model.checker_reset();
    slot_parity = -1;
    forget_stage();
    check_status(5'b00010, 5'b11011, "parked");
    rd_check(REG_CTRL, 32'h0, 32'h1, "CTRL.CHECK_EN after a park");
  endtask

  task automatic wake();
    pwr_park_req = 1'b0;
    credit_block = 0;
    wait_ready(1, 600);
    if (pwr_park_ack !== 1'b0) begin
      bench_error("pwr_park_ack still high after the wake");
    end
    forget_stage();
  endtask

  // Contexts back after a wake, from the park's read-back where there is one.
  task automatic restore_contexts();
    for (int c = 0; c < 8; c++) begin
      foreach (pool[c][i]) begin
        int t;
        t = pool[c][i];
        ctx_load(t, restore_known[t] ? restore_ctx[t] : fresh_context(t));
      end
    end
  endtask

  task automatic gen_all(int rate, int switch_share, int fault_share);
    for (int s = 0; s < 8; s++) begin
      gen_on[s] = 1;
      gen_paused[s] = 0;
      gen_rate[s] = rate;
      switch_permille[s] = switch_share;
      fault_permille[s] = fault_share;
    end
  endtask

  // WORKLOAD

  task automatic test_workload();
    int start_count;
    int total;
    int window;
    power_on();
    read_engines();
    standard_setup(10, 500, POOL_OWN_BANK);
    call_permille = 120;
    return_permille = 120;
    gen_all(100, 1, 0);
    wait_cycles(800);
    window = 8000;
    start_count = credit_total();
    wait_cycles(window);
    total = credit_total() - start_count;
    $display("FIGURE records_per_kcycle %0d", (total * 1000 + window / 2) / window);
    $display("FIGURE engines %0d", engines);
  endtask

  // SHARED CODE

  task automatic test_shared_code();
    int decided_before [8];
    int total;
    int windows;
    power_on();
    read_engines();
    contended = 1;
    build_bank(2, 14, 500, 0);
    random_pools(2);
    load_banks(2, 2);
    load_pool_contexts();
    set_check(1);
    gen_all(100, 3, 0);
    wait_cycles(600);
    total = 0;
    windows = 6;
    for (int w = 0; w < windows; w++) begin
      for (int c = 0; c < 8; c++) begin
        decided_before[c] = credit_pulses[c];
      end
      wait_cycles(1000);
      for (int c = 0; c < 8; c++) begin
        int done;
        done = credit_pulses[c] - decided_before[c];
        total += done;
        // Eight cores in one bank each decide a record at least every eight
        // cycles, so 125 per window less the window's edges and switches.
        if (done < 100) begin
          bench_error($sformatf("core %0d decided only %0d records in window %0d", c, done, w));
        end
      end
    end
    $display("FIGURE shared_records_per_kcycle %0d", total / windows);
    for (int s = 0; s < 8; s++) begin
      fault_permille[s] = 6;
    end
    start_recovery();
    wait_cycles(3000);
  endtask

  // FAULT LATENCY

  task automatic test_fault_latency();
    power_on();
    read_engines();
    standard_setup(8, 1000);
    for (int c = 0; c < 8; c++) begin
      set_depth(c, 0, 0);
      set_depth(c + 8, 8, 8);
      need_call[c + 8] = 1;
      set_depth(c + 16, 3, 5);
      force_contexts(pool[c]);
    end

    // Every cause on every core, with and without a switch
    for (int r = 0; r < 7; r++) begin
      for (int c = 0; c < 8; c++) begin
        int cause;
        int fault_task;
        int prelude;
        cause = ((r + c) % 7) + 1;
        case (cause)
          5: fault_task = c + 8;
          6: fault_task = c;
          default: fault_task = c + 16;
        endcase
        if (r % 2 == 1 && cause != 1) begin
          prelude = fault_task;
        end else begin
          prelude = (fault_task == c) ? c + 16 : c;
        end
        push(c, OP_BRANCH, prelude, 0, 1);
        push(c, OP_CAUSE, fault_task, cause, 1);
      end
      settle_round();
    end

    // Eight switches in one cycle, then returns one at a time, one wrong
    for (int w = 0; w < 4; w++) begin
      int wrong_core;
      wrong_core = (w * 3 + 1) % 8;
      for (int c = 0; c < 8; c++) begin
        push(c, OP_BRANCH, c, 0, 1);
      end
      wait_idle(8'hFF);
      for (int c = 0; c < 8; c++) begin
        set_depth(c + 16, 6, 6);
        ctx_load(c + 16, fresh_context(c + 16));
      end
      for (int c = 0; c < 8; c++) begin
        push(c, OP_BRANCH, c + 16, 0, 1, 1);
        for (int i = 0; i < 4; i++) begin
          if (c == wrong_core && i == w) begin
            push(c, OP_CAUSE, c + 16, 7, 1);
            break;
          end
          push(c, OP_RETURN, c + 16, 0, 1);
        end
      end
      run_sync();
      settle_round();
    end

    // The same with the returns right behind the switch
    for (int w = 0; w < 4; w++) begin
      int wrong_core;
      wrong_core = (w * 5 + 2) % 8;
      for (int c = 0; c < 8; c++) begin
        push(c, OP_BRANCH, c, 0, 1);
      end
      wait_idle(8'hFF);
      for (int c = 0; c < 8; c++) begin
        ctx_load(c + 16, fresh_context(c + 16));
      end
      for (int c = 0; c < 8; c++) begin
        push(c, OP_BRANCH, c + 16, 0, 1, 1);
        for (int i = 0; i < 4; i++) begin
          if (c == wrong_core && i == w) begin
            // The switch and i returns are ahead, and the switch takes one more slot.
            push(c, OP_CAUSE, c + 16, 7, 0, 0, 9 + 2 * (i + 1) + 2);
            break;
          end
          push(c, OP_RETURN, c + 16, 0, 0);
        end
      end
      run_sync();
      settle_round();
    end

    // A return just before a switch
    for (int c = 0; c < 8; c++) begin
      push(c, OP_BRANCH, c, 0, 1);
    end
    wait_idle(8'hFF);
    for (int c = 0; c < 8; c++) begin
      set_depth(c + 16, 3, 5);
      ctx_load(c + 16, fresh_context(c + 16));
      push(c, OP_BRANCH, c + 16, 0, 1);
    end
    wait_idle(8'hFF);
    for (int c = 0; c < 8; c++) begin
      case (c % 3)
        0: begin
          push(c, OP_CAUSE, c + 16, 7, 1, 1);
          push(c, OP_BRANCH, c, 0, 0);
        end
        1: begin
          push(c, OP_RETURN, c + 16, 0, 1, 1);
          push(c, OP_CAUSE, c, 3, 0, 0, 9 + 2 * 1);
        end
        default: begin
          push(c, OP_RETURN, c + 16, 0, 1, 1);
          push(c, OP_CAUSE, c, 3, 1);
        end
      endcase
    end
    run_sync();
    settle_round();

    // A fault behind a known queue depth
    for (int c = 0; c < 8; c++) begin
      push(c, OP_BRANCH, c, 0, 1);
      for (int i = 0; i < 5; i++) begin
        push(c, OP_BRANCH, c, 0, 0);
      end
      push(c, OP_CAUSE, c, 4, 0, 0, 9 + 2 * 6);
    end
    settle_round();

    // Eight switches at once, each a return to a wrong target from the hot
    // entries. Then the same with one engine's cores switching last, so that
    // their switch-in reads queue behind the others.
    for (int late_engine = -1; late_engine < 4; late_engine++) begin
      for (int c = 0; c < 8; c++) begin
        push(c, OP_BRANCH, c, 0, 1);
      end
      wait_idle(8'hFF);
      for (int c = 0; c < 8; c++) begin
        set_depth(c + 16, 1 + (c + late_engine + 1) % 6, 1 + (c + late_engine + 1) % 6);
        ctx_load(c + 16, fresh_context(c + 16));
      end
      for (int c = 0; c < 8; c++) begin
        push_late(c % 4 == late_engine, c, OP_CAUSE, c + 16, 7, 1, 1);
      end
      run_sync_late();
      settle_round();
    end

    // The other six cores switch task on every record, which keeps the
    // context store busy, while one engine's cores switch with a wrong return
    // that the hot entries decide
    for (int quiet_engine = 0; quiet_engine < 4; quiet_engine++) begin
      for (int c = 0; c < 8; c++) begin
        push(c, OP_BRANCH, c, 0, 1);
      end
      wait_idle(8'hFF);
      for (int c = 0; c < 8; c++) begin
        if (c % 4 == quiet_engine) begin
          item_t item;
          set_depth(c + 16, 2 + c / 4, 5);
          ctx_load(c + 16, fresh_context(c + 16));
          item = new_item(OP_CAUSE, c + 16, 7);
          item.gap = 12 + c / 4;
          pending[c].push_back(item);
        end else begin
          for (int i = 0; i < 24; i++) begin
            push(c, OP_BRANCH, (i % 2 == 0) ? c + 8 : c);
          end
        end
      end
      settle_round();
    end

    // Short bursts with gaps and a skewed start, the last record faulting
    for (int gap = 0; gap < 4; gap++) begin
      for (int count = 0; count < 5; count++) begin
        for (int c = 0; c < 8; c++) begin
          push(c, OP_BRANCH, c, 0, 1);
        end
        wait_idle(8'hFF);
        for (int c = 0; c < 8; c++) begin
          item_t item;
          for (int i = 0; i < count; i++) begin
            item = new_item(OP_BRANCH, c);
            item.gap = (i == 0) ? (c + gap + count) % 3 : gap;
            pending[c].push_back(item);
          end
          item = new_item(OP_CAUSE, c, (c + count) % 2 == 0 ? 3 : 4);
          item.gap = (count == 0) ? (c + gap) % 3 : gap;
          item.bound = -1;
          pending[c].push_back(item);
        end
        settle_round();
      end
    end

    // Faults on every core at once are logged in round-robin order, one per
    // cycle from the first rise, starting after the core logged last
    for (int last = 0; last < 8; last += 3) begin
      for (int skew = 0; skew < 2; skew++) begin
        int order [$];
        int expect_order [$];
        int prior;
        int first_rise;
        bit [7:0] granted;
        push(last, OP_CAUSE, last, 3, 1);
        settle_round();
        for (int c = 0; c < 8; c++) begin
          push(c, OP_BRANCH, c, 0, 1);
        end
        wait_idle(8'hFF);
        logged_cores.delete();
        for (int c = 0; c < 8; c++) begin
          item_t item;
          item = new_item(OP_CAUSE, c, 3);
          item.sync = 1;
          item.gap = (c / 4 == skew) ? 1 : 0;
          pending[c].push_back(item);
        end
        run_sync();
        settle_round();
        order = logged_cores;
        first_rise = rise_cycle[0];
        for (int c = 1; c < 8; c++) begin
          if (rise_cycle[c] < first_rise) begin
            first_rise = rise_cycle[c];
          end
        end
        prior = last;
        granted = '0;
        for (int t = first_rise; expect_order.size() < 8 && t < first_rise + 40; t++) begin
          for (int k = 1; k <= 8; k++) begin
            int c;
            c = (prior + k) % 8;
            if (!granted[c] && rise_cycle[c] <= t) begin
              granted[c] = 1'b1;
              expect_order.push_back(c);
              prior = c;
              break;
            end
          end
        end
        if (order != expect_order) begin
          bench_error($sformatf("faults raised at cycles %p after core %0d were logged in the order %p, not %p",
                                rise_cycle, last, order, expect_order));
        end
      end
    end

    // A switch on every record, one core at a time
    for (int c = 0; c < 8; c++) begin
      switch_every_record(c, 12);
    end
  endtask

  // Three tasks of depth 0 to 3 in turn, each record a switch. Nothing comes
  // from the context store, so each switch costs exactly one extra slot and
  // the core decides a record every four cycles.
  task automatic switch_every_record(int c, int count);
    int tasks [3];
    int base;
    int first_credit;
    int start;
    for (int k = 0; k < 3; k++) begin
      tasks[k] = 24 + 8 * k + c;
      task_bank[tasks[k]] = c % 4;
      set_depth(tasks[k], 0, 3);
      need_call[tasks[k]] = 0;
      ctx_load(tasks[k], fresh_context(tasks[k]));
    end
    push(c, OP_BRANCH, tasks[2], 0, 1);
    wait_idle(1 << c);
    base = credit_pulses[c];
    for (int i = 0; i < count; i++) begin
      push(c, OP_BRANCH, tasks[i % 3], 0, i == 0);
    end
    start = cycle;
    while (credit_pulses[c] == base && cycle - start < 100) begin
      @(negedge clk_core);
    end
    first_credit = last_credit_cycle[c];
    wait_idle(1 << c);
    if (credit_pulses[c] - base != count || last_credit_cycle[c] - first_credit > 4 * (count - 1)) begin
      bench_error($sformatf("core %0d: %0d switches in a row returned %0d credits over %0d cycles, not %0d over %0d",
                            c, count, credit_pulses[c] - base, last_credit_cycle[c] - first_credit, count,
                            4 * (count - 1)));
    end
  endtask

  // STACK

  task automatic test_stack();
    context_t ctx;
    power_on();
    standard_setup(8, 1000);

    // Eight returns straight after a switch on every core at once, then one more
    for (int c = 0; c < 8; c++) begin
      set_depth(c, 8, 8);
      set_depth(c + 8, 0, 2);
      ctx_load(c, fresh_context(c));
      ctx_load(c + 8, fresh_context(c + 8));
      push(c, OP_BRANCH, c + 8, 0, 1);
    end
    wait_idle(8'hFF);
    for (int c = 0; c < 8; c++) begin
      push(c, OP_BRANCH, c, 0, 1, 1);
      for (int i = 0; i < 8; i++) begin
        push(c, OP_RETURN, c);
      end
      push(c, OP_CAUSE, c, 6);
    end
    run_sync();
    settle_round();

    // Call chain to depth 8, out and back, then one call too many
    for (int c = 0; c < 8; c++) begin
      set_depth(c, 0, 0);
      ctx_load(c, fresh_context(c));
      push(c, OP_BRANCH, c, 0, 1);
      for (int i = 0; i < 8; i++) begin
        push(c, OP_CALL, c);
      end
      push(c, OP_BRANCH, c + 8);
      push(c, OP_BRANCH, c);
      push(c, OP_CAUSE, c, 5, 1);
    end
    settle_round();

    // Down and up through all eight entries, then a wrong return target
    for (int c = 0; c < 8; c++) begin
      ctx_load(c, fresh_context(c));
      push(c, OP_CALL, c, 0, 1);
      for (int i = 0; i < 7; i++) begin
        push(c, OP_CALL, c);
      end
      for (int i = 0; i < 8; i++) begin
        push(c, OP_RETURN, c);
      end
      for (int i = 0; i < 4; i++) begin
        push(c, OP_CALL, c);
      end
      push(c, OP_CAUSE, c, 7, 1);
    end
    settle_round();

    // Stacks saved at a switch, read back, then resumed down to underflow
    for (int c = 0; c < 8; c++) begin
      set_depth(c, 5, 5);
      ctx_load(c, fresh_context(c));
      push(c, OP_BRANCH, c, 0, 1);
      push(c, OP_CALL, c);
      push(c, OP_CALL, c);
      push(c, OP_BRANCH, c + 8);
    end
    wait_idle(8'hFF);
    for (int c = 0; c < 8; c++) begin
      ctx_check(c, ctx);
      if (ctx_depth(ctx) != 7) begin
        bench_error($sformatf("task %0d saved with depth %0d, expected 7", c, ctx_depth(ctx)));
      end
    end
    for (int c = 0; c < 8; c++) begin
      push(c, OP_BRANCH, c, 0, 1, 1);
      for (int i = 0; i < 7; i++) begin
        push(c, OP_RETURN, c);
      end
      push(c, OP_CAUSE, c, 6, 1);
    end
    run_sync();
    settle_round();

    // A context write or read racing the switch-out of its task: either
    // order is allowed, but a write that is taken must win over the write-back
    for (int c = 0; c < 8; c++) begin
      push(c, OP_BRANCH, c, 0, 1);
    end
    wait_idle(8'hFF);
    for (int c = 0; c < 8; c++) begin
      context_t before_switch;
      context_t written;
      context_t read_back;
      bit [1:0] resp;
      bit [31:0] word [3];
      written = fresh_context(c);
      before_switch = model.saved[c];
      if (c < 4) begin
        axi_lock();
        stage_word({162'b0, written});
        axi_unlock();
      end
      push(c, OP_BRANCH, c + 8, 0, 1);
      while (pending[c].size() > 0) begin
        @(negedge clk_core);
      end
      wait_cycles((c % 4) * 2);
      axi_lock();
      if (c < 4) begin
        wr_nl(REG_CTX_WRITE, 32'(c), ANY_RESP, resp);
        if (resp == OKAY) begin
          void'(model.ctx_write(6'(c), written));
        end
      end else begin
        wr_nl(REG_CTX_READ, 32'(c), OKAY, resp);
        for (int k = 0; k < 3; k++) begin
          rd_nl(REG_STAGE0 + 16'(4 * k), word[k], OKAY, resp);
        end
        forget_stage();
        read_back = {word[2][29:0], word[1], word[0]};
        if (!same_context(read_back, model.saved[c]) && !same_context(read_back, before_switch)) begin
          bench_error($sformatf("CTX_READ of task %0d racing its switch-out gave %h, neither %h nor %h", c,
                                read_back, before_switch, model.saved[c]));
        end
      end
      axi_unlock();
      wait_idle(1 << c);
      for (int i = 0; i < 4; i++) begin
        push(c, OP_LEGAL, c);
      end
    end
    wait_idle(8'hFF);

    // Every starting depth, with calls and then returns straight after a switch
    for (int c = 0; c < 8; c++) begin
      push(c, OP_BRANCH, c + 8, 0, 1);
    end
    wait_idle(8'hFF);
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < 8; c++) begin
        int depth;
        int calls;
        depth = 1 + (c + 3 * round) % 8;
        calls = $urandom_range(8 - depth);
        set_depth(c, depth, depth);
        ctx_load(c, fresh_context(c));
        push(c, OP_BRANCH, c, 0, 1, 1);
        for (int i = 0; i < calls; i++) begin
          push(c, OP_CALL, c);
        end
        for (int i = 0; i < depth + calls; i++) begin
          push(c, OP_RETURN, c);
        end
        push(c, OP_CAUSE, c, 6);
      end
      run_sync();
      settle_round();
    end

    // Deep stacks, with calls and returns near the top while the switch-in
    // read is still outstanding, then back down to underflow
    for (int round = 0; round < 10; round++) begin
      int late_engine;
      late_engine = round % 5 - 1;
      for (int c = 0; c < 8; c++) begin
        push(c, OP_BRANCH, c + 8, 0, 1);
      end
      wait_idle(8'hFF);
      for (int c = 0; c < 8; c++) begin
        int depth;
        bit late;
        depth = 4 + (c + round) % 5;
        late = c % 4 == late_engine;
        set_depth(c, depth, depth);
        ctx_load(c, fresh_context(c));
        push_late(late, c, OP_BRANCH, c, 0, 1, 1);
        if (round < 5) begin
          push_late(late, c, OP_RETURN, c);
          push_late(late, c, OP_CALL, c);
          push_late(late, c, OP_RETURN, c);
          push_late(late, c, OP_RETURN, c);
          push_late(late, c, OP_CALL, c);
          push_late(late, c, OP_CALL, c);
          push_late(late, c, OP_RETURN, c);
          depth = depth - 1;
        end else begin
          push_late(late, c, OP_RETURN, c);
          push_late(late, c, OP_RETURN, c);
          push_late(late, c, OP_RETURN, c);
          push_late(late, c, OP_CALL, c);
          push_late(late, c, OP_CALL, c);
          depth = depth - 1;
        end
        for (int i = 0; i < depth; i++) begin
          push_late(late, c, OP_RETURN, c);
        end
        push_late(late, c, OP_CAUSE, c, 6);
      end
      run_sync_late();
      settle_round();
    end

    // The same walks on a task saved by another core's switch-out, then
    // resumed here
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < 8; c++) begin
        int depth;
        depth = 5 + (c + round) % 4;
        set_depth(c + 16, depth - 2, depth - 2);
        ctx_load(c + 16, fresh_context(c + 16));
        push(c, OP_BRANCH, c + 16, 0, 1);
        push(c, OP_CALL, c + 16);
        push(c, OP_CALL, c + 16);
        push(c, OP_BRANCH, c + 8);
      end
      wait_idle(8'hFF);
      wait_cycles(600);
      contended = 1;
      for (int c = 0; c < 8; c++) begin
        int from;
        int depth;
        from = (c + 1 + round) % 8;
        depth = ctx_depth(model.saved[from + 16]);
        push(c, OP_BRANCH, from + 16, 0, 1, 1);
        push(c, OP_RETURN, from + 16);
        push(c, OP_RETURN, from + 16);
        push(c, OP_CALL, from + 16);
        for (int i = 0; i < depth - 1; i++) begin
          push(c, OP_RETURN, from + 16);
        end
        push(c, OP_CAUSE, from + 16, 6);
      end
      run_sync();
      settle_round();
      contended = 0;
    end

    // Write-backs of cores 1 and 2 queued in the same cycle, right after a
    // write-back of core 1 alone has put core 2 first in the round robin
    for (int round = 0; round < 2; round++) begin
      for (int c = 1; c <= 2; c++) begin
        ctx_load(c + 16, fresh_context(c + 16));
        push(c, OP_BRANCH, c + 16, 0, 1);
      end
      wait_idle(8'h06);
      for (int c = 1; c <= 2; c++) begin
        set_depth(c, 0, 3);
        set_depth(c + 8, 0, 3);
        ctx_load(c, fresh_context(c));
        ctx_load(c + 8, fresh_context(c + 8));
      end
      for (int c = 2; c >= 1; c--) begin
        push(c, OP_BRANCH, c, 0, 1);
        push(c, OP_CALL, c);
        push(c, OP_BRANCH, c);
        wait_idle(1 << c);
      end
      for (int c = 1; c <= 2; c++) begin
        push(c, OP_BRANCH, c + 8, 0, 1, 1);
        push(c, OP_CALL, c + 8);
      end
      run_sync();
      wait_idle(8'h06);
      for (int c = 1; c <= 2; c++) begin
        ctx_check(c, ctx);
      end
      for (int c = 1; c <= 2; c++) begin
        push(c, OP_BRANCH, c, 0, 1);
        push(c, OP_RETURN, c);
        push(c, OP_BRANCH, c + 8);
        push(c, OP_RETURN, c + 8);
      end
      settle_round();
    end
  endtask

  // MIGRATION

  // Cores first[i] and second[i] switch to task 48 + i with the same record
  // in the same cycle. Whichever takes the task, the other must wait, and
  // with no switch away its wait ends in task_busy.
  task automatic switch_tie(int first[$], int second[$]);
    record_t recs [$];
    int rise [8];
    int start;
    bit [7:0] involved;
    for (int c = 0; c < 8; c++) begin
      push(c, OP_BRANCH, pool[c][0], 0, 1);
      rise[c] = -1;
    end
    wait_idle(8'hFF);
    involved = '0;
    foreach (first[i]) begin
      int t;
      record_t rec;
      t = 48 + i;
      task_bank[t] = first[i] % 4;
      set_depth(t, 0, 3);
      need_call[t] = 0;
      ctx_load(t, fresh_context(t));
      if (!build_record(first[i], t, 0, rec)) begin
        bench_error($sformatf("bench: no branch for task %0d", t));
      end
      recs.push_back(rec);
      for (int k = 0; k < 2; k++) begin
        item_t item;
        item = new_item(OP_RECORD, t);
        item.rec = rec;
        item.unchecked = 1;
        item.sync = 1;
        pending[k == 0 ? first[i] : second[i]].push_back(item);
      end
      involved[first[i]] = 1'b1;
      involved[second[i]] = 1'b1;
    end

    // The model cannot tell which core wins, so the flags are watched here.
    monitor_on = 0;
    run_sync();
    start = cycle - 1;
    while (cycle - start < 1150) begin
      for (int c = 0; c < 8; c++) begin
        if (rise[c] < 0 && flt_core[c] === 1'b1) begin
          rise[c] = cycle;
        end
      end
      @(negedge clk_core);
    end
    flt_prev = flt_core;
    monitor_on = 1;

    for (int c = 0; c < 8; c++) begin
      if (!involved[c] && rise[c] >= 0) begin
        bench_error($sformatf("flt_core[%0d] rose while it had no record", c));
      end
    end
    foreach (first[i]) begin
      int winner;
      int loser;
      verdict_t v;
      if ((rise[first[i]] >= 0) == (rise[second[i]] >= 0)) begin
        bench_error($sformatf("cores %0d and %0d switched to task %0d in one cycle: flt_core %0d and %0d, exactly one must time out",
                              first[i], second[i], 48 + i, rise[first[i]] >= 0, rise[second[i]] >= 0));
        continue;
      end
      winner = rise[first[i]] >= 0 ? second[i] : first[i];
      loser = rise[first[i]] >= 0 ? first[i] : second[i];
      if (rise[loser] - start < 1000) begin
        bench_error($sformatf("core %0d: task_busy after only %0d cycles", loser, rise[loser] - start));
      end
      v = model.decide(winner, recs[i]);
      if (v.cause != 0 || v.dropped) begin
        bench_error($sformatf("bench: tie record on core %0d gave %s", winner, cause_name(v.cause)));
      end
      v = model.decide(loser, recs[i]);
      if (v.cause != CAUSE_TASK_BUSY) begin
        bench_error($sformatf("bench: tie record on core %0d gave %s", loser, cause_name(v.cause)));
      end
      cause_seen[v.cause]++;
      model_log_push(v, rise[loser]);
    end
    drain_log(-1);
    rearm_faulted();
  endtask

  // Core holder takes a task and faults on it, so its engine's last claim
  // names the task. After the re-arm and a context write, a switch to that
  // task on another engine's core must go ahead at once.
  task automatic switch_after_holder_fault(int holder, int taker);
    int t;
    t = 52;
    task_bank[t] = holder % 4;
    set_depth(t, 0, 3);
    need_call[t] = 0;
    ctx_load(t, fresh_context(t));
    push(holder, OP_BRANCH, t, 0, 1);
    push(holder, OP_CAUSE, t, 3, 1);
    wait_rise(holder);
    wait_idle(1 << holder);
    drain_log(holder);
    arm_cores(9'(1 << holder));
    refresh_contexts(holder);
    ctx_load(t, fresh_context(t));
    push(taker, OP_BRANCH, t, 0, 1);
    for (int i = 0; i < 3; i++) begin
      push(taker, OP_LEGAL, t);
    end
    push(taker, OP_BRANCH, pool[taker][0]);
    wait_idle(1 << taker);
  endtask

  // Every core leaves its task and the core step places on takes it up
  // straight away, runs it briefly and leaves it too, so that two
  // write-backs of each task are queued behind a burst of switches.
  task automatic handover_ring(int step);
    context_t ctx;
    for (int c = 0; c < 8; c++) begin
      push(c, OP_BRANCH, pool[c][0], 0, 1);
    end
    wait_idle(8'hFF);
    for (int c = 0; c < 8; c++) begin
      int taken;
      taken = pool[(c + 8 - step) % 8][0];
      push(c, OP_BRANCH, pool[c][1], 0, 1, 1);
      push(c, OP_LEGAL, taken);
      push(c, OP_LEGAL, taken);
      push(c, OP_LEGAL, taken);
      push(c, OP_BRANCH, pool[c][2]);
    end
    run_sync();
    wait_idle(8'hFF);
    for (int c = 0; c < 8; c++) begin
      ctx_check(pool[c][0], ctx);
      ctx_check(pool[c][1], ctx);
    end
  endtask

  task automatic test_migration();
    int t;
    context_t ctx;
    power_on();
    standard_setup(8, 500);
    contended = 1;
    t = 40;
    task_bank[t] = 1;
    set_depth(t, 0, 3);
    ctx_load(t, fresh_context(t));
    for (int s = 0; s < 8; s++) begin
      switch_permille[s] = 20;
      gen_rate[s] = 50;
    end
    gen_on[0] = 1;
    gen_on[3] = 1;
    gen_on[4] = 1;
    gen_on[7] = 1;

    // Core 1 to core 5 with a backlog on core 1
    for (int i = 0; i < 3; i++) begin
      push(1, OP_BRANCH, t, 0, 1);
    end
    for (int i = 0; i < 30; i++) begin
      push(1, OP_LEGAL, t);
    end
    push(1, OP_LEGAL, 1);
    while (pending[1].size() > 0) begin
      @(negedge clk_core);
    end
    for (int i = 0; i < 15; i++) begin
      push(5, OP_LEGAL, t);
    end
    wait_idle(8'b0010_0010);

    // Core 5 to core 2 while core 5 still holds the task, so the wait
    // ends when core 5 switches away 700 cycles later
    begin
      item_t item;
      item = new_item(OP_LEGAL, t);
      item.wait_resolves = 1;
      pending[2].push_back(item);
    end
    for (int i = 0; i < 5; i++) begin
      push(2, OP_LEGAL, t);
    end
    wait_cycles(700);
    push(5, OP_LEGAL, 5);
    wait_idle(8'b0010_0100, 3000);

    // Core 6 asks for the task while core 2 keeps it
    push(6, OP_LEGAL, t, CAUSE_TASK_BUSY);
    wait_rise(6, 1400);
    drain_log(6);
    wait_idle(8'b0100_0000);
    arm_cores(9'(1 << 6));
    refresh_contexts(6);

    // A CTX_WRITE of the task is refused while it is current on core 2
    ctx_load(t, fresh_context(t));

    // Core 2 lets go; core 3 takes the task after 600 cycles
    push(2, OP_LEGAL, 2);
    wait_idle(8'b0000_0100);
    ctx_check(t, ctx);
    wait_cycles(600);
    gen_on[3] = 0;
    wait_idle(8'b0000_1000);
    for (int i = 0; i < 12; i++) begin
      push(3, OP_LEGAL, t);
    end
    wait_idle(8'b0000_1000);

    // Requests for tasks still held on another core, for core pairs one,
    // two and four apart, each wait ending when the holder switches away
    for (int s = 0; s < 8; s++) begin
      gen_on[s] = 0;
    end
    wait_idle(8'hFF);
    for (int distance = 1; distance <= 4; distance *= 2) begin
      for (int phase = 0; phase < 2; phase++) begin
        int requesters [$];
        for (int r = 0; r < 8; r++) begin
          if ((r / distance) % 2 == phase) begin
            requesters.push_back(r);
          end
        end
        foreach (requesters[i]) begin
          int r;
          int holder;
          int moved;
          r = requesters[i];
          holder = (r + distance) % 8;
          moved = (distance == 1) ? 24 + r : (distance == 2) ? 32 + r : 41 + r;
          task_bank[moved] = holder % 4;
          set_depth(moved, 0, 3);
          ctx_load(moved, fresh_context(moved));
          push(holder, OP_BRANCH, moved, 0, 1);
          push(holder, OP_LEGAL, moved, 0, 1);
        end
        wait_idle(8'hFF);
        foreach (requesters[i]) begin
          item_t item;
          int r;
          r = requesters[i];
          item = new_item(OP_LEGAL, (distance == 1) ? 24 + r : (distance == 2) ? 32 + r : 41 + r);
          item.wait_resolves = 1;
          pending[r].push_back(item);
          for (int k = 0; k < 3; k++) begin
            pending[r].push_back(new_item(OP_LEGAL, item.task_id));
          end
        end
        wait_cycles(60);
        foreach (requesters[i]) begin
          int holder;
          holder = (requesters[i] + distance) % 8;
          push(holder, OP_LEGAL, pool[holder][0]);
        end
        wait_idle(8'hFF);
      end
    end

    // Two cores switching to one task in the same cycle, for every pair of
    // engines and both compare phases
    switch_tie('{0, 2, 4, 6}, '{1, 3, 5, 7});
    switch_tie('{2, 1, 6, 5}, '{0, 3, 4, 7});
    switch_tie('{0, 1, 4, 5}, '{3, 2, 7, 6});
    switch_tie('{0, 2, 1}, '{5, 7, 6});
    switch_tie('{0, 1}, '{6, 7});
    switch_tie('{0}, '{7});
    switch_tie('{4, 6}, '{1, 3});
    switch_tie('{4, 5}, '{2, 3});
    switch_tie('{4, 5}, '{3, 2});
    switch_tie('{1, 3}, '{4, 6});
    switch_tie('{2, 3}, '{4, 5});
    switch_tie('{3, 2}, '{4, 5});
    handover_ring(1);
    handover_ring(2);
    handover_ring(4);
    handover_ring(7);

    // A task left by a faulted core, taken up by each other engine
    for (int holder_engine = 0; holder_engine < 4; holder_engine++) begin
      for (int taker_engine = 0; taker_engine < 4; taker_engine++) begin
        if (taker_engine != holder_engine) begin
          switch_after_holder_fault(holder_engine + 4 * (taker_engine % 2), taker_engine + 4 * (1 - taker_engine % 2));
        end
      end
    end

    // A task taken over while its write-back waits, by a core on each engine
    for (int taker = 0; taker < 8; taker++) begin
      takeover_behind_reads(taker, (taker + 1) % 8, (taker + 2) % 8);
      takeover_behind_reads(taker, (taker + 5) % 8, (taker + 7) % 8);
    end
  endtask

  // The taker and the follower have no task. Every other core switches to a
  // deep task in the same cycle, and the taker takes over the task that the
  // holder leaves with that switch, makes a return on it and leaves it at
  // once. The follower asks for the task eight cycles after the switches,
  // when the taker holds it, and takes it from the taker. The holder's
  // write-back waits behind the switch-in reads, and the taker must not leave
  // before it has landed, or two write-backs of the task would be queued.
  task automatic takeover_behind_reads(int taker, int follower, int holder);
    int moved;
    context_t ctx;
    item_t item;
    moved = pool[holder][0];
    stop_traffic();
    rearm_faulted();
    set_check(0);
    for (int c = 0; c < 8; c++) begin
      if (c != taker && c != follower) begin
        set_depth(pool[c][0], c == holder ? 2 : 0, 3);
        set_depth(pool[c][1], 6, 8);
        ctx_load(pool[c][0], fresh_context(pool[c][0]));
        ctx_load(pool[c][1], fresh_context(pool[c][1]));
      end
    end
    set_depth(pool[taker][2], 0, 3);
    ctx_load(pool[taker][2], fresh_context(pool[taker][2]));
    set_check(1);
    for (int c = 0; c < 8; c++) begin
      if (c != taker && c != follower) begin
        push(c, OP_BRANCH, pool[c][0], 0, 1);
      end
    end
    wait_idle(8'hFF);
    for (int c = 0; c < 8; c++) begin
      if (c != taker && c != follower) begin
        push(c, OP_BRANCH, pool[c][1], 0, 1, 1);
      end
    end
    item = new_item(OP_RETURN, moved);
    item.sync = 1;
    item.wait_resolves = 1;
    pending[taker].push_back(item);
    push(taker, OP_BRANCH, pool[taker][2]);
    run_sync();
    wait_cycles(6);
    push(follower, OP_LEGAL, moved);
    push(follower, OP_LEGAL, moved);
    wait_idle(8'hFF);
    push(follower, OP_BRANCH, pool[follower][2]);
    wait_idle(8'hFF);
    ctx_check(moved, ctx);
  endtask

  // RE-ARM

  task automatic test_rearm();
    int order [6];
    int busy_task;
    power_on();
    standard_setup(8, 500, POOL_OWN_BANK);
    gen_all(60, 10, 0);
    switch_permille[7] = 0;
    order = '{2, 5, 0, 7, 3, 6};
    wait_cycles(400);
    foreach (order[i]) begin
      int c;
      int cause;
      int current_task;
      c = order[i];
      gen_on[c] = 0;
      wait_idle(1 << c);
      current_task = model.has_task[c] ? model.current[c] : pool[c][0];
      cause = (i % 5) + 2;
      if (cause == 5) begin
        cause = 1;
      end
      if (cause == 6 && ctx_depth(model.view(c, 6'(current_task))) > 0) begin
        cause = 7;
      end
      push(c, OP_CAUSE, current_task, cause, 1);
      for (int k = 0; k < 3; k++) begin
        item_t item;
        item = new_item(OP_RECORD, 0);
        item.rec = make_record(6'(pool[c][k]), 2'($urandom_range(3)), 28'($urandom), 28'($urandom));
        pending[c].push_back(item);
      end
      if (i == 3) begin
        gen_on[4] = 0;
        push(4, OP_CAUSE, pool[4][1], 3, 0);
      end
      wait_rise(c);
      wait_idle(1 << c);
      drain_log(c);

      // Task held by core 7, which never switches
      if (c != 7 && model.has_task[7] && !model.faulted[7]) begin
        busy_task = model.current[7];
        ctx_load(busy_task, fresh_context(busy_task));
      end

      arm_cores(9'(1 << c));
      refresh_contexts(c);
      if (i == 3) begin
        wait_rise(4);
        wait_idle(1 << 4);
        drain_log(4);
        arm_cores(9'(1 << 4));
        refresh_contexts(4);
        gen_on[4] = 1;
      end
      gen_on[c] = 1;
      wait_cycles(300);
    end
    every_task_switch();
    test_rearm_during_switch();
  endtask

  // Every task's hot state, each switched in after the context writes of all
  // the others
  task automatic every_task_switch();
    stop_traffic();
    rearm_faulted();
    set_check(0);
    for (int t = 0; t < 56; t++) begin
      task_bank[t] = t % 4;
      set_depth(t, 0, 3);
      need_call[t] = 0;
      ctx_load(t, fresh_context(t));
    end
    set_check(1);
    for (int t = 0; t < 56; t++) begin
      push(t % 8, OP_BRANCH, t);
      push(t % 8, OP_LEGAL, t);
    end
    wait_idle(8'hFF);
  endtask

  // RANDOM

  task automatic test_random();
    power_on();
    contended = 1;
    standard_setup(10, 500, POOL_MIXED);
    for (int s = 0; s < 8; s++) begin
      gen_on[s] = 1;
      gen_rate[s] = $urandom_range(100, 30);
      switch_permille[s] = 30;
      fault_permille[s] = 8;
    end
    start_recovery();
    wait_cycles(6000);

    // Checking off and on again in mid-run, with part of a bank rewritten
    finish_recovery();
    stop_traffic();
    rearm_faulted();
    set_check(0);
    for (int i = 0; i < 3; i++) begin
      int node;
      node = bank_nodes[2][i];
      prog_img[node][27:0] = prog_img[node][27:0] - 28'd2;
      prog_write_node(node);
    end
    for (int c = 0; c < 8; c++) begin
      refresh_contexts(c);
    end
    set_check(1);
    for (int s = 0; s < 8; s++) begin
      gen_on[s] = 1;
    end
    start_recovery();
    wait_cycles(6000);
  endtask

  // AXI

  task automatic test_axi();
    bit [31:0] data;
    bit [31:0] id;
    bit [1:0] resp;
    bit lost;
    bit [15:0] unmapped [$];
    bit [15:0] write_only [$];
    context_t ctx;

    power_on();
    read_engines();
    rd(REG_ID, id);

    // Reset values
    rd_check(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after reset");
    rd_check(REG_STATUS, 32'h1, 32'hFFFFFFFF, "STATUS after reset");
    rd_check(REG_FAULT, 32'h0, 32'hFFFFFFFF, "FAULT after reset");
    rd_check(REG_LOG_STATUS, 32'h0, 32'hFFFFFFFF, "LOG_STATUS after reset");
    rd_check(REG_LOG_ENTRY, 32'h0, 32'h00010000, "LOG_ENTRY after reset");
    check_credit_registers("after reset");

    // Write-only registers read as zero
    write_only = '{REG_ARM, REG_SAVE_DONE, REG_LOG_POP, REG_PROG_WRITE, REG_PROG_READ, REG_CTX_WRITE, REG_CTX_READ};
    foreach (write_only[i]) begin
      rd_check(write_only[i], 32'h0, 32'hFFFFFFFF, "write-only register");
    end

    // Unmapped and unaligned addresses. Words of the checker window that the
    // map does not name are taken as unmapped too.
    unmapped = '{16'h0018, 16'h001C, 16'h0030, 16'h003C, 16'h0060, 16'h0080, 16'h0100, 16'h0FFC,
                 16'h1030, 16'h10FC, 16'h1100, 16'h2000, 16'h8000, 16'hFFFC,
                 16'h0002, 16'h0005, 16'h0043, 16'h1001, 16'h1022};
    foreach (unmapped[i]) begin
      rd(unmapped[i], data, SLVERR);
      wr(unmapped[i], 32'hFFFFFFFF, SLVERR);
    end
    rd_check(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after unmapped writes");
    rd_check(REG_ID, id, 32'hFFFFFFFF, "ID after unmapped writes");

    // Read-only registers keep their value when written. The response to
    // such a write is not specified, so either is taken.
    wr(REG_ID, 32'h0, ANY_RESP);
    wr(REG_STATUS, 32'hFFFFFFFF, ANY_RESP);
    wr(REG_FAULT, 32'hFFFFFFFF, ANY_RESP);
    wr(REG_LOG_STATUS, 32'hFFFFFFFF, ANY_RESP);
    wr(REG_CREDIT0 + 16'd12, 32'h0, ANY_RESP);
    rd_check(REG_ID, id, 32'hFFFFFFFF, "ID after a write");
    rd_check(REG_FAULT, 32'h0, 32'hFFFFFFFF, "FAULT after a write");
    rd_check(REG_LOG_STATUS, 32'h0, 32'hFFFFFFFF, "LOG_STATUS after a write");
    check_credit_registers("after a CREDIT write");
    check_status(5'b00001, 5'b11111, "STATUS after a write");

    // Byte strobes on CTRL and on the staging word
    wr(REG_CTRL, 32'h1, OKAY, 4'b0000);
    rd_check(REG_CTRL, 32'h0, 32'h3, "CTRL after a write with no strobes");
    wr(REG_CTRL, 32'hFFFFFF01, OKAY, 4'b1110);
    rd_check(REG_CTRL, 32'h0, 32'h3, "CTRL after a write without lane 0");
    wr(REG_CTRL, 32'h1, OKAY, 4'b0001);
    model.set_enabled(1);
    rd_check(REG_CTRL, 32'h1, 32'h3, "CTRL after a lane 0 write");
    check_status(5'b10001, 5'b11111, "STATUS with checking enabled");
    wr(REG_CTRL, 32'h0, OKAY, 4'b0001);
    model.set_enabled(0);
    rd_check(REG_CTRL, 32'h0, 32'h3, "CTRL cleared");
    wr(REG_STAGE0, 32'hFFFFFFFF);
    wr(REG_STAGE0, 32'h12345678, OKAY, 4'b0101);
    rd_check(REG_STAGE0, 32'hFF34FF78, 32'hFFFFFFFF, "STAGE0 after a strobed write");
    forget_stage();

    // Commands act whatever the strobes
    ctx = make_context(10'd300, 2, 80'h12345);
    axi_lock();
    stage_word({162'b0, ctx});
    wr_nl(REG_CTX_WRITE, 32'd9, OKAY, resp, 4'b0000);
    axi_unlock();
    void'(model.ctx_write(6'd9, ctx));
    axi_lock();
    wr_nl(REG_STAGE0, 32'h0, OKAY, resp);
    wr_nl(REG_CTX_READ, 32'd9, OKAY, resp, 4'b0000);
    rd_nl(REG_STAGE0, data, OKAY, resp);
    axi_unlock();
    forget_stage();
    if (data != ctx[31:0]) begin
      bench_error($sformatf("CTX_READ with no strobes: STAGE0 %h, expected %h", data, ctx[31:0]));
    end

    // Address and data in either order, far apart
    axi_lock();
    axi_write(REG_STAGE0 + 16'd4, 32'hA5A50001, 4'hF, 0, 5, resp, lost);
    if (lost || resp != OKAY) bench_error("write with the address first failed");
    axi_write(REG_STAGE0 + 16'd8, 32'hA5A50002, 4'hF, 6, 0, resp, lost);
    if (lost || resp != OKAY) bench_error("write with the data first failed");
    axi_write(REG_CTRL, 32'h0, 4'hF, 3, 1, resp, lost);
    if (lost || resp != OKAY) bench_error("CTRL write with the data first failed");
    rd_nl(REG_STAGE0 + 16'd4, data, OKAY, resp);
    if (data != 32'hA5A50001) bench_error($sformatf("STAGE1 reads %h", data));
    rd_nl(REG_STAGE0 + 16'd8, data, OKAY, resp);
    if (data != 32'hA5A50002) bench_error($sformatf("STAGE2 reads %h", data));
    axi_unlock();

    // A write and a read offered together: the write goes first
    for (int k = 0; k < 2; k++) begin
      bit [15:0] addr;
      bit [31:0] value;
      bit [31:0] read_data;
      bit [1:0] read_resp;
      bit read_lost;
      addr = (k == 0) ? REG_STAGE0 + 16'd12 : REG_CTRL;
      value = (k == 0) ? 32'h5EED0000 | 32'(k) : 32'h2;
      axi_lock();
      fork
        axi_write(addr, value, 4'hF, 0, 0, resp, lost);
        axi_read(addr, read_data, read_resp, read_lost);
      join
      axi_unlock();
      if (lost || read_lost || resp != OKAY || read_resp != OKAY) begin
        bench_error($sformatf("write and read of %h together failed", addr));
      end else if (read_data != value) begin
        bench_error($sformatf("read of %h offered with a write returned %h, expected the written %h", addr,
                              read_data, value));
      end
    end
    wr(REG_CTRL, 32'h0);
    forget_stage();

    // Back to back
    axi_lock();
    for (int k = 0; k < 8; k++) begin
      wr_nl(REG_STAGE0 + 16'(4 * k), 32'hC0DE0000 + 32'(k), OKAY, resp);
    end
    for (int k = 0; k < 8; k++) begin
      rd_nl(REG_STAGE0 + 16'(4 * k), data, OKAY, resp);
      if (data != 32'hC0DE0000 + 32'(k)) bench_error($sformatf("STAGE%0d reads %h back to back", k, data));
    end
    axi_unlock();
    forget_stage();

    // Program and contexts, then the enabled-state rules
    standard_setup(6, 500);
    prog_write_node(bank_nodes[1][0]);
    wr(REG_PROG_READ, 32'(bank_nodes[1][0]), SLVERR);
    push(3, OP_BRANCH, 3, 0, 1);
    push(3, OP_BRANCH, 3, 0, 1);
    wait_idle(8'b0000_1000);
    ctx_load(3, fresh_context(3));
    push(3, OP_BRANCH, 11, 0, 1);
    wait_idle(8'b0000_1000);
    ctx_load(3, fresh_context(3));
    push(3, OP_BRANCH, 3, 0, 1);
    wait_idle(8'b0000_1000);

    // A new enable arms a faulted core again, and FAULT stays set until ARM
    push(6, OP_CAUSE, 6, 3, 1);
    wait_idle(8'b0100_0000);
    wait_rise(6);
    set_check(0);
    set_check(1);
    push(6, OP_BRANCH, 14, 0, 1);
    push(6, OP_CAUSE, 14, 2, 1);
    wait_idle(8'b0100_0000);
    wait_cycles(20);
    rd_check(REG_FAULT, 32'h40, 32'h1FF, "FAULT after a second fault on a core not re-armed");
    drain_log(6);
    arm_cores(9'h040);
    refresh_contexts(6);

    // Program read back after checking stops
    set_check(0);
    axi_lock();
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 2; i++) begin
        int node;
        bit [255:0] word;
        node = bank_nodes[b][i];
        wr_nl(REG_PROG_READ, 32'(node), OKAY, resp);
        for (int k = 0; k < 8; k++) begin
          rd_nl(REG_STAGE0 + 16'(4 * k), data, OKAY, resp);
          word[32 * k +: 32] = data;
        end
        // Spare bits 255:230 are never read.
        if (word[229:0] != prog_img[node][229:0]) begin
          bench_error($sformatf("PROG_READ node %0d gave %h, written %h", node, word[229:0], prog_img[node][229:0]));
        end
      end
    end
    axi_unlock();
    forget_stage();

    // Checker window while parked
    park(0);
    rd(REG_STAGE0, data, SLVERR);
    wr(REG_STAGE0, 32'h1, SLVERR);
    wr(REG_CTX_READ, 32'h1, SLVERR);
    wr(REG_PROG_WRITE, 32'h1, SLVERR);
    rd(REG_FAULT, data, OKAY);
    rd(REG_LOG_STATUS, data, OKAY);
    wake();
    wait_idle(8'hFF);

    // Fault log: sixteen entries, one more, then pops
    set_check(1);
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < 8; c++) begin
        push(c, OP_CAUSE, 0, 1, 1);
      end
      wait_idle(8'hFF);
      wait_all_rises();
      wait_cycles(20);
      arm_cores(9'h0FF);
    end
    rd_check(REG_LOG_STATUS, 32'd16, 32'h1FF, "LOG_STATUS with sixteen entries");
    push(5, OP_CAUSE, 0, 1, 1);
    wait_idle(8'hFF);
    wait_rise(5);
    wait_cycles(20);
    if (!model_overflow) begin
      bench_error("bench: seventeenth fault not counted as an overflow");
    end
    rd_check(REG_LOG_STATUS, 32'h110, 32'h1FF, "LOG_STATUS after an overflow");
    rd_check(REG_FAULT, 32'h20, 32'h1FF, "FAULT with core 5 faulted");
    for (int k = 16; k > 0; k--) begin
      bit got;
      rd_check(REG_LOG_STATUS, 32'(k) | ((k == 16) ? 32'h100 : 32'h0), 32'h1FF, "LOG_STATUS while popping");
      log_service(got);
      if (!got) begin
        bench_error("LOG_ENTRY not valid with entries held");
      end
    end
    rd_check(REG_LOG_STATUS, 32'h0, 32'h1FF, "LOG_STATUS after popping all");
    rd_check(REG_LOG_ENTRY, 32'h0, 32'h10000, "LOG_ENTRY.valid with the log empty");
    wr(REG_LOG_POP, 32'h0);
    rd_check(REG_LOG_STATUS, 32'h0, 32'h1FF, "LOG_STATUS after a pop of an empty log");
    arm_cores(9'(1 << 5));
  endtask

  // CREDITS

  task automatic test_credits();
    int release_cycle;
    int first_credit;
    int hold;
    int decided_before [8];
    int stream_first [8];
    int stream_full [8];

    // 64 credits per stream after rst_core_n, one per cycle
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    fabric_reset = 1;
    wait_cycles(12);
    monitor_on = 1;
    rst_cfg_n = 1'b1;
    core_reset_release();
    release_cycle = cycle;
    first_credit = -1;
    for (int s = 0; s < 8; s++) begin
      stream_first[s] = -1;
      stream_full[s] = -1;
    end
    while (cycle - release_cycle < 300) begin
      @(negedge clk_core);
      for (int s = 0; s < 8; s++) begin
        if (stream_first[s] < 0 && trc_credit[s] === 1'b1) begin
          stream_first[s] = cycle - release_cycle;
        end
        if (stream_full[s] < 0 && credits[s] == 64) begin
          stream_full[s] = cycle - release_cycle;
        end
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (stream_first[s] > first_credit) begin
        first_credit = stream_first[s];
      end
      if (stream_first[s] < 0 || stream_first[s] > 16) begin
        bench_error($sformatf("stream %0d: first credit %0d cycles after rst_core_n is released", s,
                              stream_first[s]));
      end
      if (credits[s] != 64 || stream_full[s] < 0 || stream_full[s] - stream_first[s] > 63 + 4) begin
        bench_error($sformatf("stream %0d: %0d credits, the 64th %0d cycles after the first", s, credits[s],
                              stream_full[s] - stream_first[s]));
      end
    end
    $display("credits start %0d cycles after rst_core_n is released", first_credit);
    wait_ready(1);
    check_credit_registers("after reset");

    // Records while checking is off are dropped and their credits return
    gen_all(100, 0, 0);
    wait_cycles(300);
    stop_traffic();
    check_credit_registers("after dropped records");

    // Full rate with checking
    standard_setup(6, 500);
    gen_all(100, 20, 0);
    wait_cycles(2500);
    stop_traffic();
    check_credit_registers("after full rate");

    // Park: no credits, the counters follow the records
    park(0);
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 10 + 18 * s; i++) begin
        item_t item;
        item = new_item(OP_RECORD, 0);
        item.rec = {$urandom, $urandom};
        item.unchecked = 1;
        pending[s].push_back(item);
      end
    end
    wait_cycles(120);
    check_credit_registers("while parked");
    wake();
    wait_idle(8'hFF, 600);
    wait_cycles(200);
    check_credit_registers("after the wake");

    // rst_core_n alone with records and credits in flight
    load_banks(0, 3);
    load_pool_contexts();
    set_check(1);
    gen_all(100, 20, 0);
    wait_cycles(400 + $urandom_range(60));
    #($urandom_range(400) / 1000.0);
    core_reset_assert();
    pause_all();
    hold = 8;
    wait_cycles(hold);
    #0.2;
    core_reset_release();
    settle_after_core_reset();
    for (int s = 0; s < 8; s++) begin
      decided_before[s] = credit_pulses[s];
    end
    wait_cycles(200);
    for (int s = 0; s < 8; s++) begin
      if (credit_pulses[s] != decided_before[s] || credits[s] != 64) begin
        bench_error($sformatf("stream %0d: %0d credits after rst_core_n in traffic", s, credits[s]));
      end
    end
    check_credit_registers("after rst_core_n in traffic");

    // rst_cfg_n alone leaves the counters alone
    reload_after_core_reset();
    gen_all(50, 20, 0);
    wait_cycles(300);
    cfg_reset_assert();
    model.set_enabled(0);
    model.forget_contexts();
    wait_cycles(8);
    cfg_reset_release();
    wait_cycles(100);
    stop_traffic();
    check_credit_registers("after rst_cfg_n in traffic");
  endtask

  // PARK AND WAKE

  task automatic test_park_wake();
    int written_back;
    int written_back_length;
    power_on();
    standard_setup(8, 500, POOL_OWN_BANK);

    // Park with SAVE and full queues, two faults among the last records
    gen_all(100, 20, 0);
    wait_cycles(1500);
    wr(REG_CTRL, 32'h3);
    gen_on[3] = 0;
    gen_on[6] = 0;
    push(3, OP_CAUSE, model.has_task[3] ? model.current[3] : pool[3][0], 3);
    push(6, OP_CAUSE, model.has_task[6] ? model.current[6] : pool[6][0], 4);
    while (pending[3].size() > 0 || pending[6].size() > 0) begin
      @(negedge clk_core);
    end
    park(1);
    rd_check(REG_FAULT, 32'h48, 32'h1FF, "FAULT after the park");
    drain_log(-1);
    arm_cores(9'h048);

    // Parked: stream 2 spends every credit, stream 5 stays idle
    for (int i = credits[2]; i > 0; i--) begin
      item_t item;
      item = new_item(OP_RECORD, 0);
      item.rec = {$urandom, $urandom};
      item.unchecked = 1;
      pending[2].push_back(item);
    end
    wait_cycles(150);
    check_credit_registers("parked");
    if (credits[2] != 0) begin
      bench_error($sformatf("bench: stream 2 holds %0d credits while parked", credits[2]));
    end

    // Wake, reload, resume mid-code
    wake();
    wait_idle(8'hFF, 600);
    wait_cycles(200);
    check_credit_registers("after the wake");
    load_banks(0, 3);
    restore_contexts();
    set_check(1);
    gen_all(100, 20, 0);
    for (int s = 0; s < 8; s++) begin
      fault_permille[s] = 3;
    end
    start_recovery();
    wait_cycles(1500);
    finish_recovery();
    stop_traffic();
    rearm_faulted();

    // Park one cycle after an offending record
    push(4, OP_CAUSE, pool[4][0], 3, 1);
    pending[4][0].park_after = 1;
    park_trigger = 0;
    while (!park_trigger) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    park(0);
    if (flt_core[4] !== 1'b1) begin
      bench_error("flt_core[4] not set by the park");
    end
    drain_log(-1);
    arm_cores(9'h010);
    wake();
    wait_idle(8'hFF, 600);
    load_banks(0, 3);
    load_pool_contexts();
    set_check(1);
    gen_all(80, 20, 0);
    wait_cycles(600);

    // Park with SAVE right behind eight switches to deep stacks, while the
    // returns still need entries from the context store. Two of them fault.
    for (int round = 0; round < 2; round++) begin
      bit [7:0] mask;
      stop_traffic();
      rearm_faulted();
      for (int c = 0; c < 8; c++) begin
        push(c, OP_BRANCH, pool[c][0], 0, 1);
      end
      wait_idle(8'hFF);
      wr(REG_CTRL, 32'h3);
      for (int c = 0; c < 8; c++) begin
        set_depth(pool[c][1], 6, 8);
        ctx_load(pool[c][1], fresh_context(pool[c][1]));
      end
      for (int c = 0; c < 8; c++) begin
        push_late(c % 4 == 3, c, OP_BRANCH, pool[c][1], 0, 1, 1);
        for (int i = 0; i < 4; i++) begin
          push_late(c % 4 == 3, c, OP_RETURN, pool[c][1]);
        end
        if (c == 3 + 4 * round) begin
          push_late(1, c, OP_CAUSE, pool[c][1], 7);
        end else begin
          push_late(c % 4 == 3, c, OP_RETURN, pool[c][1]);
        end
      end
      held[7 - 4 * round][0].park_after = 1;
      park_trigger = 0;
      run_sync_late();
      while (!park_trigger) begin
        @(negedge clk_core);
      end
      park(1);
      mask = flt_core;
      drain_log(-1);
      arm_cores({1'b0, mask});
      wake();
      wait_idle(8'hFF, 600);
      load_banks(0, 3);
      restore_contexts();
      set_check(1);
      gen_all(80, 20, 0);
      wait_cycles(300);
    end

    // Park with SAVE raised with eight switches to deep stacks, each the
    // core's first record after checking is enabled again, so that no
    // write-back is queued and the drain meets cores whose switch-in reads
    // are still waiting. The other pair of engines switches last, and their
    // saved contexts must still hold the entries that the reads bring.
    for (int early_pair = 0; early_pair < 2; early_pair++) begin
      bit [7:0] mask;
      stop_traffic();
      rearm_faulted();
      set_check(0);
      for (int c = 0; c < 8; c++) begin
        set_depth(pool[c][1], 6, 8);
        ctx_load(pool[c][1], fresh_context(pool[c][1]));
      end
      set_check(1, 1);
      for (int c = 0; c < 8; c++) begin
        push_late((c % 4) / 2 != early_pair, c, OP_BRANCH, pool[c][1], 0, 1, 1);
      end
      pending[2 * early_pair][0].park_with = 1;
      park_trigger = 0;
      run_sync_late();
      while (!park_trigger) begin
        @(negedge clk_core);
      end
      park(1);
      mask = flt_core;
      drain_log(-1);
      arm_cores({1'b0, mask});
      wake();
      wait_idle(8'hFF, 600);
      load_banks(0, 3);
      restore_contexts();
      set_check(1);
    end
    gen_all(80, 20, 0);
    wait_cycles(300);

    // Records on every stream from the rail's return through the wake, with
    // VDD_CHK off while parked. The early release meets the wake with most
    // credits in the fabric, the late one with none left. The first park
    // writes back the tasks left by the traffic above, the second has none,
    // and each write-back takes a cycle of the context store.
    for (int round = 0; round < 2; round++) begin
      int delay;
      delay = (round == 0) ? 4 : 80;
      stop_traffic();
      rearm_faulted();
      park(0);
      if (round == 0) begin
        written_back = park_live_tasks;
        written_back_length = park_length;
        if (written_back == 0) begin
          bench_error("bench: no live task at the park");
        end
      end else if (park_live_tasks != 0 || written_back_length - park_length < written_back) begin
        bench_error($sformatf("park with %0d tasks to write back took %0d cycles, with %0d tasks %0d cycles",
                              written_back, written_back_length, park_live_tasks, park_length));
      end
      pwr_chk_good = 1'b0;
      wait_cycles(30);
      pwr_chk_good = 1'b1;
      flood = 1;
      wait_cycles(delay);
      wake();
      wake_flood_check($sformatf("wake %0d cycles after VDD_CHK returned", delay));
    end
  endtask

  function automatic int pending_total();
    int total;
    total = 0;
    for (int s = 0; s < 8; s++) begin
      total += pending[s].size();
    end
    return total;
  endfunction

  // POWER LOSS

  task automatic lose_power(real low_ns);
    pause_all();
    #0.15;
    pwr_chk_good = 1'b0;
    cancel_expectations();
    model.checker_reset();
    slot_parity = -1;
    forget_stage();
    if (low_ns > 0.0) begin
      #(low_ns);
      pwr_chk_good = 1'b1;
    end
  endtask

  task automatic check_loss_flags();
    int start;
    start = cycle;
    while (flt_chk_lost !== 1'b1 || chk_ready !== 1'b0) begin
      if (cycle - start > 4) begin
        bench_error($sformatf("loss: flt_chk_lost %b chk_ready %b four cycles after pwr_chk_good fell",
                              flt_chk_lost, chk_ready));
        break;
      end
      @(negedge clk_core);
    end
    credit_block_reason = "after VDD_CHK was lost";
    wait_cycles(3);
    credit_block = 1;
  endtask

  task automatic check_wake_after_loss();
    credit_block = 0;
    wait_ready(1, 600);
    wait_cycles(4);
    if (flt_chk_lost !== 1'b0) begin
      bench_error("flt_chk_lost still high after the wake");
    end
    rd_check(REG_FAULT, 32'h100, 32'h100, "FAULT.LOST after the wake");
    check_status(5'b00001, 5'b00111, "STATUS after the wake");
    wr(REG_ARM, 32'h100);
    rd_check(REG_FAULT, 32'h0, 32'h100, "FAULT.LOST after ARM bit 8");
    wait_idle(8'hFF, 600);
  endtask

  task automatic test_power_loss();
    bit [31:0] data;
    bit [1:0] resp;
    bit lost;
    power_on();
    standard_setup(6, 500);

    // Loss in mid-traffic
    gen_all(70, 20, 0);
    wait_cycles(800);
    lose_power(0.0);
    check_loss_flags();
    wait_cycles(10);
    rd_check(REG_FAULT, 32'h100, 32'h100, "FAULT.LOST after the loss");
    // PARKED is left unchecked, since a loss is not a park
    check_status(5'b00100, 5'b10101, "STATUS after the loss");
    rd_check(REG_CTRL, 32'h0, 32'h1, "CTRL.CHECK_EN after the loss");
    rd(REG_STAGE0, data, SLVERR);
    for (int i = (credits[3] < 10) ? credits[3] : 10; i > 0; i--) begin
      item_t item;
      item = new_item(OP_RECORD, 0);
      item.rec = {$urandom, $urandom};
      item.unchecked = 1;
      pending[3].push_back(item);
    end
    wait_cycles(50);
    pwr_chk_good = 1'b1;
    check_wake_after_loss();

    // A task not rewritten after the wake is invalid
    load_banks(0, 3);
    for (int c = 0; c < 8; c++) begin
      foreach (pool[c][i]) begin
        if (pool[c][i] != 8) begin
          ctx_load(pool[c][i], fresh_context(pool[c][i]));
        end
      end
    end
    set_check(1);
    begin
      item_t item;
      item = new_item(OP_RECORD, 8, CAUSE_TASK_INVALID);
      item.rec = make_record(6'd8, 2'd0, 28'($urandom), 28'($urandom));
      item.wait_empty = 1;
      pending[0].push_back(item);
    end
    wait_rise(0);
    wait_idle(8'hFF);
    rearm_faulted();
    gen_all(70, 20, 0);
    wait_cycles(500);
    stop_traffic();

    // A dip shorter than a cycle
    lose_power(0.3);
    check_loss_flags();
    check_wake_after_loss();

    // Loss during a park: no wake until the request drops
    load_banks(0, 3);
    load_pool_contexts();
    set_check(1);
    gen_all(100, 20, 0);
    wait_cycles(400);
    pause_all();
    pwr_park_req = 1'b1;
    wait_ready(0, 40);
    wait_cycles(5);
    lose_power(0.0);
    check_loss_flags();
    wait_cycles(30);
    pwr_chk_good = 1'b1;
    wait_cycles(150);
    if (chk_ready !== 1'b0) begin
      bench_error("chk_ready rose while pwr_park_req was still high");
    end
    pwr_park_req = 1'b0;
    check_wake_after_loss();

    // Checker accesses pending at isolation get SLVERR
    for (int k = 0; k < 2; k++) begin
      axi_lock();
      fork
        begin
          if (k == 0) begin
            axi_write(REG_CTX_READ, 32'd5, 4'hF, 0, 0, resp, lost);
          end else begin
            axi_read(REG_STAGE0, data, resp, lost);
          end
        end
        begin
          @(request_taken);
          #0.1;
          lose_power(0.0);
        end
      join
      axi_unlock();
      if (lost || resp != SLVERR) begin
        bench_error($sformatf("checker %s pending at isolation: response %0d, expected SLVERR",
                              k == 0 ? "command" : "read", resp));
      end
      check_loss_flags();
      wait_cycles(20);
      pwr_chk_good = 1'b1;
      check_wake_after_loss();
    end

    // Records on every stream from the rail's return through the wake
    lose_power(0.0);
    check_loss_flags();
    wait_cycles(20);
    pwr_chk_good = 1'b1;
    flood = 1;
    wake_flood_check("wake after a loss");
    check_wake_after_loss();
  endtask

  // RESETS

  // CTRL is cleared first, because whether rst_core_n clears CHECK_EN is
  // not specified.
  task automatic reload_after_core_reset();
    wr(REG_CTRL, 32'h0);
    model.set_enabled(0);
    load_banks(0, 3);
    load_pool_contexts();
    set_check(1);
  endtask

  // In scan_mode the reset synchronizers are bypassed, so the pin alone
  // gates the AXI ready outputs. No clock edge is needed: the mode is entered
  // and left while clk_core and clk_cfg are both low.
  task automatic scan_reset_bypass();
    bit [31:0] data;
    bit [2:0] idle_ready;
    stop_traffic();
    axi_lock();
    cfg_drive_point();
    wait_cycles(3);
    while (clk_cfg !== 1'b0) begin
      @(negedge clk_core);
    end
    idle_ready = {axi_awready, axi_wready, axi_arready};
    #0.05;
    scan_mode = 1'b1;
    #0.05;
    cfg_reset_assert();
    #0.05;
    if ({axi_awready, axi_wready, axi_arready} !== 3'b000) begin
      bench_error("AXI ready high with rst_cfg_n asserted in scan_mode");
    end
    cfg_reset_release();
    #0.05;
    if ({axi_awready, axi_wready, axi_arready} !== idle_ready || idle_ready == 3'b000) begin
      bench_error($sformatf("AXI ready %b after rst_cfg_n was released in scan_mode, %b before the reset",
                            {axi_awready, axi_wready, axi_arready}, idle_ready));
    end
    cfg_reset_assert();
    #0.05;
    scan_mode = 1'b0;

    // Back to functional mode through both resets
    core_reset_assert();
    wait_cycles(12);
    cfg_reset_release();
    core_reset_release();
    axi_unlock();
    settle_after_core_reset();
    rd(REG_ID, data);
    reload_after_core_reset();
    gen_all(80, 20, 0);
    wait_cycles(300);
  endtask

  task automatic scan_pulse(int count);
    repeat (count) begin
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
      #5;
    end
  endtask

  // With pwr_park_req high the sequencer leaves reset straight into PARKED,
  // so pwr_park_ack shows the edge at which rst_core_n took effect. In
  // scan_mode that is two edges sooner, because the synchronizer is bypassed.
  // The checker's clock gate is held open there, so the checker takes its
  // reset from the sequencer and a faulted core's flag never reaches FAULT.
  task automatic scan_core_reset();
    int functional_edges;
    int scan_edges;
    int faulted;
    stop_traffic();

    // Release to pwr_park_ack in functional mode
    axi_lock();
    core_reset_assert();
    pwr_park_req = 1'b1;
    wait_cycles(8);
    #0.2;
    core_reset_release();
    functional_edges = 0;
    while (pwr_park_ack !== 1'b1 && functional_edges < 10) begin
      @(posedge clk_core);
      #0.05;
      functional_edges++;
    end
    if (pwr_park_ack !== 1'b1) begin
      bench_error("pwr_park_ack low after rst_core_n was released with pwr_park_req high");
    end
    pwr_park_req = 1'b0;
    axi_unlock();
    settle_after_core_reset();
    reload_after_core_reset();

    // A core holding a fault when the reset comes in scan_mode
    faulted = 5;
    push(faulted, OP_CAUSE, pool[faulted][0], CAUSE_SOURCE_RANGE, 1);
    wait_rise(faulted);
    wait_idle(1 << faulted);
    drain_log(faulted);

    // The same release in scan_mode, on scan_clk alone
    axi_lock();
    cfg_observe_point();
    #0.05;
    scan_mode = 1'b1;
    #0.05;
    core_reset_assert();
    pwr_park_req = 1'b1;
    scan_pulse(3);
    rst_core_n = 1'b1;
    scan_edges = 0;
    while (pwr_park_ack !== 1'b1 && scan_edges < 10) begin
      scan_pulse(1);
      scan_edges++;
    end
    scan_pulse(3);
    if (scan_edges != functional_edges - 2) begin
      bench_error($sformatf("pwr_park_ack rose %0d scan_clk edges after rst_core_n in scan_mode, %0d clk_core edges in functional mode",
                            scan_edges, functional_edges));
    end
    if (flt_core !== 8'h00) begin
      bench_error($sformatf("flt_core %b after rst_core_n in scan_mode", flt_core));
    end

    // Back through rst_core_n in functional mode
    core_reset_assert();
    pwr_park_req = 1'b0;
    scan_pulse(3);
    cfg_observe_point();
    #0.05;
    scan_mode = 1'b0;
    wait_cycles(12);
    core_reset_release();
    axi_unlock();
    settle_after_core_reset();
    reload_after_core_reset();
    gen_all(80, 20, 0);
    wait_cycles(300);
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit [1:0] resp;
    bit lost;
    power_on();
    standard_setup(4, 500);

    // rst_cfg_n alone in mid-traffic with a read in flight and a fault held
    gen_all(60, 20, 0);
    gen_on[3] = 0;
    wait_idle(8'b0000_1000);
    push(3, OP_CAUSE, model.has_task[3] ? model.current[3] : pool[3][0], 3, 1);
    wait_rise(3);
    wait_cycles(300);
    axi_lock();
    fork
      axi_read(REG_CREDIT0, data, resp, lost);
      begin
        @(request_taken);
        #0.3;
        cfg_reset_assert();
        model.set_enabled(0);
        model.forget_contexts();
      end
    join
    if (!lost) begin
      bench_error("read in flight at rst_cfg_n still answered");
    end
    wait_cycles(8);
    #0.2;
    cfg_reset_release();
    axi_unlock();
    rd(REG_FAULT, data);
    if (data[8:0] != 9'h008) begin
      bench_error($sformatf("FAULT reads %h after rst_cfg_n, expected core 3 only", data));
    end
    rd_check(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after rst_cfg_n");
    check_status(5'b00001, 5'b11111, "STATUS after rst_cfg_n");
    rd_check(REG_LOG_STATUS, 32'd1, 32'h1FF, "LOG_STATUS after rst_cfg_n");
    stop_traffic();
    drain_log(3);
    arm_cores(9'h008);
    for (int c = 0; c < 8; c++) begin
      refresh_contexts(c);
    end
    set_check(1);

    // First record after the enable is task 0 on core 0, a switch
    push(0, OP_BRANCH, 0, 0, 1);
    push(0, OP_LEGAL, 0);
    wait_idle(8'h01);

    // rst_core_n alone in mid-traffic with a read in flight
    gen_all(60, 20, 0);
    gen_on[2] = 0;
    wait_idle(8'b0000_0100);
    push(2, OP_CAUSE, model.has_task[2] ? model.current[2] : pool[2][0], 4, 1);
    wait_rise(2);
    gen_on[2] = 1;
    wait_cycles(200);
    axi_lock();
    fork
      axi_read(REG_LOG_STATUS, data, resp, lost);
      begin
        @(request_taken);
        #0.3;
        core_reset_assert();
      end
    join
    axi_unlock();
    if (lost || !(resp == OKAY || resp == SLVERR)) begin
      bench_error("read in flight at rst_core_n got no response");
    end
    pause_all();
    rd_check(REG_ID, 32'hCF400800, 32'hFFFFFF00, "ID during rst_core_n");
    check_status(5'b00000, 5'b11001, "STATUS during rst_core_n");
    rd(REG_CTRL, data, OKAY);
    rd(REG_FAULT, data, SLVERR);
    rd(REG_CREDIT0, data, SLVERR);
    wr(REG_ARM, 32'h1FF, SLVERR);
    rd(REG_STAGE0, data, SLVERR);
    core_reset_release();
    axi_lock();
    rd_nl(REG_FAULT, data, ANY_RESP, resp);
    axi_unlock();
    if (resp == OKAY && data != 32'h0) begin
      bench_error($sformatf("FAULT reads %h right after rst_core_n", data));
    end
    settle_after_core_reset();
    rd_check(REG_FAULT, 32'h0, 32'hFFFFFFFF, "FAULT after rst_core_n");
    rd_check(REG_LOG_STATUS, 32'h0, 32'hFFFFFFFF, "LOG_STATUS after rst_core_n");
    check_credit_registers("after rst_core_n");

    // First record after the reset is task 0, never rewritten: a switch to
    // an invalid task
    wr(REG_CTRL, 32'h0);
    model.set_enabled(0);
    load_banks(0, 3);
    for (int c = 0; c < 8; c++) begin
      foreach (pool[c][i]) begin
        if (pool[c][i] != 0) begin
          ctx_load(pool[c][i], fresh_context(pool[c][i]));
        end
      end
    end
    set_check(1);
    begin
      item_t item;
      item = new_item(OP_RECORD, 0, CAUSE_TASK_INVALID);
      item.rec = make_record(6'd0, 2'd0, 28'($urandom), 28'($urandom));
      item.wait_empty = 1;
      pending[0].push_back(item);
    end
    wait_rise(0);
    wait_idle(8'h01);
    rearm_faulted();
    push(0, OP_BRANCH, 0, 0, 1);
    wait_idle(8'h01);

    // Minimum-length resets from a random state, alone and together
    for (int iteration = 0; iteration < 6; iteration++) begin
      int kind;
      int core_first;
      int offset;
      gen_all(70, 30, 10);
      start_recovery();
      wait_cycles($urandom_range(500, 200));
      finish_recovery();
      for (int s = 0; s < 8; s++) begin
        fault_permille[s] = 0;
      end
      wait_cycles(400);
      kind = iteration % 3;
      core_first = $urandom_range(1);
      offset = $urandom_range(5);
      #($urandom_range(500) / 1000.0);
      if (kind == 1) begin
        cfg_reset_assert();
        model.set_enabled(0);
        model.forget_contexts();
        wait_cycles(8);
        #0.3;
        cfg_reset_release();
      end else if (kind == 0) begin
        core_reset_assert();
        pause_all();
        wait_cycles(8);
        #0.3;
        core_reset_release();
      end else begin
        if (core_first) begin
          core_reset_assert();
        end else begin
          cfg_reset_assert();
        end
        wait_cycles(offset);
        if (core_first) begin
          cfg_reset_assert();
        end else begin
          core_reset_assert();
        end
        pause_all();
        model.set_enabled(0);
        wait_cycles(8);
        if ($urandom_range(1) == 1) begin
          cfg_reset_release();
          wait_cycles($urandom_range(3));
          core_reset_release();
        end else begin
          core_reset_release();
          wait_cycles($urandom_range(3));
          cfg_reset_release();
        end
      end
      rd(REG_ID, data);
      if (data[31:16] != 16'hCF40) begin
        bench_error($sformatf("ID reads %h after a reset", data));
      end
      if (kind != 1) begin
        pause_all();
        settle_after_core_reset();
        rd_check(REG_FAULT, 32'h0, 32'hFFFFFFFF, "FAULT after a minimum rst_core_n");
        rd_check(REG_LOG_STATUS, 32'h0, 32'hFFFFFFFF, "LOG_STATUS after a minimum rst_core_n");
        check_credit_registers("after a minimum rst_core_n");
        reload_after_core_reset();
      end else begin
        rd_check(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after a minimum rst_cfg_n");
        stop_traffic();
        rearm_faulted();
        set_check(1);
      end
    end
    stop_traffic();

    // A reset in each cycle of a transfer between the clocks
    set_check(0);
    for (int kind = 0; kind < 3; kind++) begin
      for (int target = 0; target < 2; target++) begin
        for (int k = 0; k < 10; k++) begin
          axi_lock();
          fork
            begin
              if (target == 0) begin
                axi_read(REG_FAULT, data, resp, lost);
              end else begin
                axi_write(REG_STAGE0, 32'h600D0000 | 32'(k), 4'hF, 0, 0, resp, lost);
              end
            end
            begin
              @(request_taken);
              wait_cycles(k);
              #0.2;
              if (kind != 1) begin
                core_reset_assert();
              end
              if (kind != 0) begin
                cfg_reset_assert();
              end
            end
          join
          if (kind == 0 && (lost || !(resp == OKAY || resp == SLVERR))) begin
            bench_error($sformatf("access with rst_core_n %0d cycles in got no response", k));
          end
          wait_cycles(8);
          if (kind != 0) begin
            cfg_reset_release();
          end
          if (kind != 1) begin
            core_reset_release();
          end
          axi_unlock();
          rd(REG_ID, data);
          if (kind != 1) begin
            settle_after_core_reset();
          end
          rd(REG_FAULT, data);
          rd(REG_STAGE0, data);
        end
      end
    end

    // Traffic again
    reload_after_core_reset();
    gen_all(80, 20, 0);
    wait_cycles(600);
    scan_reset_bypass();
    scan_core_reset();
  endtask

  // SAVE ON A FAULTING SWITCH

  task automatic ctx_read_back(int task_id, output context_t ctx);
    bit [1:0] resp;
    bit [31:0] word [3];
    axi_lock();
    wr_nl(REG_CTX_READ, 32'(task_id), OKAY, resp);
    for (int k = 0; k < 3; k++) begin
      rd_nl(REG_STAGE0 + 16'(4 * k), word[k], OKAY, resp);
    end
    axi_unlock();
    forget_stage();
    ctx = {word[2][29:0], word[1], word[0]};
  endtask

  // Two calls and two branches in a random order, the first a switch to the
  // task. Returns the task's state after them.
  task automatic four_records(int c, int task_id, output context_t after);
    op_t kinds [4];
    kinds = '{OP_CALL, OP_CALL, OP_BRANCH, OP_BRANCH};
    for (int i = 3; i > 0; i--) begin
      int j;
      op_t held;
      j = $urandom_range(i);
      held = kinds[i];
      kinds[i] = kinds[j];
      kinds[j] = held;
    end
    for (int i = 0; i < 4; i++) begin
      push(c, kinds[i], task_id, 0, i == 0);
    end
    wait_idle(1 << c);
    if (!model.has_task[c] || model.current[c] != task_id || model.faulted[c]) begin
      bench_error($sformatf("bench: core %0d does not hold task %0d after its four records", c, task_id));
    end
    after = model.live[c];
  endtask

  function automatic string context_text(context_t ctx);
    return $sformatf("pointer %0d depth %0d stack %h", ctx_pointer(ctx), ctx_depth(ctx), ctx[79:0]);
  endfunction

  task automatic check_saved(int task_id, context_t after, string what);
    context_t got;
    if (!model.saved_known[task_id] || !same_context(model.saved[task_id], after)) begin
      bench_error($sformatf("bench: model holds task %0d as %s, not its state after its four records", task_id,
                            context_text(model.saved[task_id])));
    end
    ctx_read_back(task_id, got);
    if (!same_context(got, after)) begin
      bench_error($sformatf("%s: CTX_READ of task %0d gave %s, not its state after its four records, %s", what,
                            task_id, context_text(got), context_text(after)));
    end
  endtask

  task automatic test_switch_save();
    int holders [4];
    int takers [4];
    power_on();
    standard_setup(8, 1000);

    // Control: the switch goes ahead and the new task's record faults
    for (int c = 0; c < 8; c++) begin
      int u;
      int w;
      int cause;
      context_t after;
      u = 24 + c;
      w = 32 + c;
      cause = 2 + (c + seed) % 6;
      task_bank[u] = c % 4;
      set_depth(u, 2 + c % 5, 2 + c % 5);
      ctx_load(u, fresh_context(u));
      task_bank[w] = c % 4;
      case (cause)
        CAUSE_STACK_OVERFLOW: set_depth(w, 8, 8);
        CAUSE_STACK_UNDERFLOW: set_depth(w, 0, 0);
        CAUSE_RETURN_TARGET: set_depth(w, 1, 3);
        default: set_depth(w, 0, 3);
      endcase
      need_call[w] = cause == CAUSE_STACK_OVERFLOW;
      ctx_load(w, fresh_context(w));
      four_records(c, u, after);
      push(c, OP_CAUSE, w, cause, 1);
      wait_rise(c);
      wait_idle(1 << c);
      drain_log(c);
      check_saved(u, after, $sformatf("core %0d left task %0d with a switch to task %0d that faulted %s", c, u, w,
                                      cause_name(cause)));
      arm_cores(9'(1 << c));
      refresh_contexts(c);
    end

    // Task u left by a switch to an unwritten task
    for (int c = 0; c < 8; c++) begin
      int u;
      int depth;
      context_t after;
      u = 24 + c;
      depth = 2 + (c + seed) % 5;
      task_bank[u] = c % 4;
      set_depth(u, depth, depth);
      need_call[u] = 1;
      ctx_load(u, fresh_context(u));
      four_records(c, u, after);
      push(c, OP_CAUSE, u, CAUSE_TASK_INVALID, 1);
      wait_rise(c);
      wait_idle(1 << c);
      drain_log(c);
      check_saved(u, after, $sformatf("core %0d left task %0d (depth %0d) with a task_invalid switch to task %0d",
                                      c, u, depth, 56 + c));
      arm_cores(9'(1 << c));
      refresh_contexts(c);
    end

    // Task v left by a switch to a task that another core keeps
    holders = '{0, 6, 3, 4};
    takers = '{5, 1, 7, 2};
    for (int i = 0; i < 4; i++) begin
      int a;
      int b;
      int t;
      int v;
      int depth;
      context_t after;
      a = holders[i];
      b = takers[i];
      t = 40 + i;
      v = 44 + i;
      depth = 2 + (2 * i + seed) % 5;
      task_bank[t] = a % 4;
      set_depth(t, 0, 3);
      need_call[t] = 0;
      ctx_load(t, fresh_context(t));
      task_bank[v] = b % 4;
      set_depth(v, depth, depth);
      need_call[v] = 1;
      ctx_load(v, fresh_context(v));
      push(a, OP_BRANCH, t, 0, 1);
      wait_idle(1 << a);
      four_records(b, v, after);
      push(b, OP_BRANCH, t, CAUSE_TASK_BUSY, 1);
      wait_rise(b, 1400);
      wait_idle(1 << b);
      drain_log(b);
      check_saved(v, after, $sformatf("core %0d left task %0d (depth %0d) with a switch to task %0d, held by core %0d, that faulted task_busy",
                                      b, v, depth, t, a));
      arm_cores(9'(1 << b));
      refresh_contexts(b);
      push(a, OP_BRANCH, pool[a][0], 0, 1);
      wait_idle(1 << a);
    end

    test_clear_during_save();
  endtask

  // CLEAR WHILE THE SAVE WAITS
  // The ARM of a core and a clear of CTRL.CHECK_EN both reach the engines in
  // the cycle before the fourth clk_core edge after the write's handshake,
  // the edge at which the ARM clears flt_core.
  localparam int CLEAR_EDGES = 4;

  int loop_node [4];
  int clear_parity;               // parity of the edges at which a clear lands
  int clear_offsets [2][8][10];   // cases by clear, core and edges from the fault's rise
  int clear_cases [2];
  int clear_dropped [2];

  // One node per bank whose only successor is a branch back to itself. A
  // task there keeps its context whatever records of it are dropped, so the
  // model stays right when checking stops with records still queued.
  task automatic load_loop_nodes();
    for (int b = 0; b < 4; b++) begin
      bit used [256];
      bit [27:0] start_addr;
      int row;
      for (int r = 0; r < 256; r++) begin
        used[r] = 0;
      end
      foreach (bank_nodes[b][i]) begin
        used[bank_nodes[b][i] % 256] = 1;
      end
      do begin
        row = $urandom_range(255);
      end while (used[row]);
      loop_node[b] = 256 * b + row;
      start_addr = 28'h0F00000 + 28'(b << 12);
      prog_img[loop_node[b]] = make_node(start_addr, start_addr + 28'd24,
                                         make_successor(1'b1, 2'd0, start_addr, 10'(loop_node[b])), '0, '0, '0,
                                         10'(loop_node[b]));
      prog_write_node(loop_node[b]);
    end
  endtask

  function automatic context_t loop_context(int task_id);
    bit [79:0] stack;
    int bank;
    bank = task_bank[task_id];
    for (int i = 0; i < 8; i++) begin
      stack[10 * i +: 10] = random_node(bank);
    end
    return make_context(10'(loop_node[bank]), $urandom_range(8, 4), stack);
  endfunction

  // Core c leaves task t for task u (written at the given depth), sends
  // count records of u back to back and then one of its unwritten task,
  // which faults task_invalid. The other cores offer a record in every cycle
  // from warm cycles before u's first record, each switching task, so the
  // store is busy and u's save waits for core c's write slot or for u's
  // switch-in read. The clear comes offset edges after flt_core rises.
  task automatic clear_during_save(int c, int depth, int count, int offset_wanted, int warm, bit check_off);
    int t;
    int u;
    int calls;
    int offer;
    int rise;
    int fell;
    int clear_edge;
    int offset;
    context_t after;
    context_t got;
    item_t item;
    string what;
    t = pool[c][0];
    u = 24 + c;
    what = check_off ? "CTRL.CHECK_EN cleared" : "ARM";

    // Task t current, task u written
    push(c, OP_BRANCH, t, 0, 1);
    wait_idle(1 << c);
    task_bank[u] = c % 4;
    set_depth(u, depth, depth);
    need_call[u] = 1;
    ctx_load(u, fresh_context(u));

    // Records
    gen_all(100, 1000, 0);
    gen_on[c] = 0;
    wait_cycles(warm);
    @(posedge clk_core);
    #0.1;
    calls = 0;
    for (int i = 0; i < count; i++) begin
      if (depth + calls < 8 && $urandom_range(1) == 1) begin
        push(c, OP_CALL, u);
        calls++;
      end else begin
        push(c, OP_BRANCH, u);
      end
    end
    item = new_item(OP_RECORD, 56 + c, CAUSE_TASK_INVALID);
    item.rec = make_record(6'(56 + c), 2'd0, 28'($urandom), 28'($urandom));
    pending[c].push_back(item);
    offer = cycle;
    @(negedge clk_core);

    // Clear. flt_core rises 8 + 2 x count edges after u's first record, or
    // one sooner to keep the core's slot parity, and a write started after
    // edge e is taken at e + 3.
    rise = offer + 8 + 2 * count;
    if (rise_parity(c, CAUSE_TASK_INVALID, rise) != slot_parity) begin
      rise--;
    end
    while (cycle < rise + offset_wanted - CLEAR_EDGES - 3) begin
      @(negedge clk_core);
    end
    fell = -1;
    if (check_off) begin
      wr(REG_CTRL, 32'h0);
    end else begin
      fall_allowed[c] = 1;
      fork
        wr(REG_ARM, 32'(1 << c));
        while (fell < 0 && cycle < rise + offset_wanted + 20) begin
          @(negedge clk_core);
          if (flt_core[c] === 1'b0 && cycle > rise_cycle[c] && rise_cycle[c] > offer) begin
            fell = cycle;
          end
        end
      join
    end
    clear_edge = request_cycle + CLEAR_EDGES;
    rise = rise_cycle[c];
    offset = clear_edge - rise;
    if (expect_fault[c].active || rise <= offer) begin
      bench_error($sformatf("bench: core %0d cleared at edge %0d, before its task_invalid fault rose", c, clear_edge));
      offset = -1;
    end else if (!check_off && fell != clear_edge) begin
      bench_error($sformatf("bench: ARM taken at edge %0d cleared flt_core[%0d] at edge %0d, not %0d", request_cycle, c,
                            fell, clear_edge));
    end
    if (check_off) begin
      model.set_enabled(0);
    end else begin
      model.rearm(c);
      wait_cycles(6);
      if (flt_core[c] !== 1'b0) begin
        bench_error($sformatf("flt_core[%0d] still high after ARM", c));
      end
      fall_allowed[c] = 0;
    end
    if (offset >= 0 && offset < 10) begin
      clear_offsets[check_off][c][offset]++;
    end

    // Read-back with the traffic stopped
    after = model.saved[u];
    stop_traffic();
    drain_log(c);
    ctx_read_back(u, got);
    clear_cases[check_off]++;
    if (verbose) begin
      $display("cycle %0d: core %0d task %0d depth %0d, %0d records, warm %0d, %s %0d edges after the rise, %s", cycle, c,
               u, depth, count, warm, what, offset, context_text(got));
    end
    if (!same_context(got, after)) begin
      clear_dropped[check_off]++;
      bench_error($sformatf("core %0d left task %0d (depth %0d, %0d records) with a task_invalid switch, %s %0d edges after flt_core rose: CTX_READ gave %s, not its state after its records, %s",
                            c, u, depth, count, what, offset, context_text(got), context_text(after)));
    end

    // Checking on again, with the tasks that were current rewritten
    if (check_off) begin
      arm_cores(9'(1 << c));
      for (int s = 0; s < 8; s++) begin
        foreach (pool[s][i]) begin
          if (!model.saved_known[pool[s][i]]) begin
            ctx_load(pool[s][i], model.saved[pool[s][i]]);
          end
        end
      end
      set_check(1);
    end
  endtask

  // The rises of a core keep one parity and the clears keep theirs, so each
  // core meets every second offset of the window. Cores 1 and 3 take one
  // parity and cores 4 and 6 the other, and cores 2 and 5 for CTRL.CHECK_EN.
  task automatic test_clear_during_save();
    int cores [2][$];
    int index;
    stop_traffic();
    rearm_faulted();
    set_check(0);
    load_loop_nodes();
    for (int s = 0; s < 8; s++) begin
      foreach (pool[s][i]) begin
        ctx_load(pool[s][i], loop_context(pool[s][i]));
      end
    end
    set_check(1);
    call_permille = 0;
    return_permille = 0;
    @(negedge clk_core);
    clear_parity = (clk_cfg === 1'b1) ? (cycle & 1) : ((cycle + 1) & 1);
    if (slot_parity < 0) begin
      bench_error("bench: no fault since the checker reset, so the slot parity is unknown");
    end

    cores[0] = '{1, 3, 4, 6};
    cores[1] = '{2, 5};
    index = 0;
    for (int check_off = 0; check_off < 2; check_off++) begin
      foreach (cores[check_off][i]) begin
        int c;
        c = cores[check_off][i];
        for (int offset = 2; offset <= 6; offset++) begin
          if (((clear_parity - slot_parity - c / 4 - offset) & 1) == 0) begin
            for (int count = 2; count <= 4; count++) begin
              clear_during_save(c, 4 + index % 5, count, offset, 3 * (index % 6), check_off);
              index++;
            end
          end
        end
      end
    end

    for (int check_off = 0; check_off < 2; check_off++) begin
      string what;
      what = check_off ? "CTRL.CHECK_EN cleared" : "ARM";
      $display("%s after a faulting switch: %0d cases, %0d saves lost", what, clear_cases[check_off],
               clear_dropped[check_off]);
      for (int offset = 2; offset <= 6; offset++) begin
        int hits;
        hits = 0;
        for (int c = 0; c < 8; c++) begin
          hits += clear_offsets[check_off][c][offset];
        end
        if (hits == 0) begin
          bench_error($sformatf("bench: no case with %s %0d edges after the fault's rise", what, offset));
        end
      end
    end
    call_permille = 150;
    return_permille = 150;
  endtask

  // RE-ARM DURING A FAULTING SWITCH
  // An ARM write started at a falling edge with clk_cfg high is answered ten
  // edges later when the port is idle, and clears FAULT two edges before
  // its response.
  localparam int ARM_RESPONSE_EDGES = 10;
  localparam int SWEEP_FIRST = 2;        // ARM response, edges after edge 0
  localparam int SWEEP_LAST = 11;

  int sweep_points [2];
  int sweep_misses [2];

  function automatic int other_task(int d);
    return (model.has_task[d] && model.current[d] == d + 16) ? d + 24 : d + 16;
  endfunction

  // Core c holds task c and then takes one record of task c + 8 that faults
  // with the given cause, accepted at edge 0, while its ARM is answered
  // offset edges after edge 0. With together set, every other core switches
  // task with a legal record at edge 0.
  task automatic rearm_during_switch(int c, int cause, int offset, bit together, context_t a_context,
                                     context_t b_context);
    int a;
    int b;
    int arm_start;
    int offer;
    int finish;
    int accepted;
    int rise;
    int fell;
    int response;
    int clear_edge;
    int expect_fall;
    bit flag_before;
    verdict_t v;
    string mode;
    a = c;
    b = c + 8;
    mode = together ? "eight switching" : "switching alone";

    // Tasks written, core c on task a
    if (!model.saved_known[a]) begin
      ctx_load(a, a_context);
    end
    ctx_load(b, b_context);
    push(c, OP_LEGAL, a, 0, 1);
    push(c, OP_LEGAL, a);
    wait_idle(together ? 8'hFF : 8'(1 << c));
    if (!model.has_task[c] || model.current[c] != a || model.faulted[c]) begin
      bench_error($sformatf("bench: core %0d does not hold task %0d before the record of task %0d", c, a, b));
    end
    wait_cycles(16);

    // ARM and record
    cfg_drive_point();
    arm_start = cycle + 2 * ((offset + 1) / 2);
    offer = arm_start + ARM_RESPONSE_EDGES - offset - 1;
    finish = arm_start + ARM_RESPONSE_EDGES + 12;
    rise = -1;
    fell = -1;
    response = -1;
    flag_before = 1'b0;
    fall_allowed[c] = 1;
    slot_watch = 0;
    fork
      begin
        while (cycle < arm_start) begin
          @(negedge clk_core);
        end
        wr(REG_ARM, 32'(1 << c));
      end
      begin
        while (cycle < offer) begin
          @(posedge clk_core);
          #0.1;
        end
        push(c, OP_CAUSE, b, cause, 0, 0, 9);
        if (together) begin
          for (int d = 0; d < 8; d++) begin
            if (d != c) begin
              push(d, OP_LEGAL, other_task(d));
            end
          end
        end
      end
      while (cycle < finish) begin
        @(negedge clk_core);
        if (clk_cfg === 1'b0 && axi_bvalid === 1'b1 && response < 0 && cycle >= arm_start) begin
          response = cycle + 1;
        end
        if (flt_core[c] === 1'b0 && flag_before && fell < 0) begin
          fell = cycle;
        end
        flag_before = flt_core[c] === 1'b1;
      end
    join
    slot_watch = 1;

    // Rise and fall
    accepted = expect_fault[c].accept_edge;
    v = expect_fault[c].v;
    clear_edge = request_cycle + CLEAR_EDGES;
    if (rise_cycle[c] > offer) begin
      rise = rise_cycle[c];
    end
    if (accepted != offer + 1 || response - accepted != offset) begin
      bench_error($sformatf("bench: record of task %0d accepted at edge %0d, not %0d, ARM answered at edge %0d, not %0d",
                            b, accepted, offer + 1, response, offer + 1 + offset));
    end
    sweep_points[together]++;
    if (rise < 0 || rise - accepted > 9) begin
      sweep_misses[together]++;
      $display("re-arm during a faulting switch, %s: core %0d %s, ARM response at edge %0d, FAULT cleared at edge %0d, flt_core rose at edge %0d",
               mode, c, cause_name(cause), response - accepted, clear_edge - accepted, rise < 0 ? -1 : rise - accepted);
    end

    // An ARM that clears FAULT at the edge of the rise moves the rise one
    // edge on, off the core's slots, and the core stays faulted.
    if (rise > 0 && rise != clear_edge + 1 && rise_parity(c, cause, rise) != slot_parity) begin
      bench_error($sformatf("core %0d: %s fault rose at edge %0d, off the core's compare slots", c, cause_name(cause),
                            rise));
    end
    expect_fall = (rise > 0 && rise < clear_edge) ? clear_edge : -1;
    if (fell != expect_fall) begin
      bench_error($sformatf("core %0d: flt_core rose at edge %0d and fell at edge %0d with FAULT cleared at edge %0d, expected a fall at edge %0d",
                            c, rise, fell, clear_edge, expect_fall));
    end
    if (verbose) begin
      $display("cycle %0d: core %0d %s %s, ARM response at +%0d, FAULT cleared at +%0d, rise at +%0d%s", cycle, c,
               cause_name(cause), mode, response - accepted, clear_edge - accepted, rise - accepted,
               fell < 0 ? "" : $sformatf(", fall at +%0d", fell - accepted));
    end

    // Log and state for the next point. Task a was saved at the switch only
    // if the record came before the ARM.
    if (rise < 0) begin
      model_log_push(v, cycle, 1);
    end
    model.rearm(c);
    fall_allowed[c] = 0;
    if (rise < 0 || rise >= clear_edge) begin
      model.saved_known[a] = 0;
    end
    drain_log(c);
    if (flt_core[c] === 1'b1) begin
      arm_cores(9'(1 << c));
    end
    wait_idle(8'hFF);
  endtask

  // Every core takes the return and one other cause, alone and with all
  // eight switching. Cores 1 and 3 are in one slot phase and cores 4 and 6
  // in the other, and each core sees every ARM offset, so the ARM lands on
  // both alignments of the record to the core's slots.
  task automatic test_rearm_during_switch();
    int cores [4];
    int others [3];
    cores = '{1, 6, 3, 4};
    others = '{CAUSE_SOURCE_RANGE, CAUSE_NO_SUCCESSOR, CAUSE_KIND_RESERVED};
    stop_traffic();
    rearm_faulted();
    for (int together = 0; together < 2; together++) begin
      foreach (cores[i]) begin
        int c;
        int causes [2];
        c = cores[i];
        causes = '{CAUSE_RETURN_TARGET, others[(i + together) % 3]};
        foreach (causes[k]) begin
          context_t a_context;
          context_t b_context;
          set_depth(c, 0, 3);
          need_call[c] = 0;
          set_depth(c + 8, 4, 8);
          need_call[c + 8] = 0;
          a_context = fresh_context(c);
          b_context = fresh_context(c + 8);
          model.saved_known[c] = 0;
          for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
            rearm_during_switch(c, causes[k], offset, together, a_context, b_context);
          end
        end
      end
    end

    for (int together = 0; together < 2; together++) begin
      $display("re-arm during a faulting switch, %s: %0d points, %0d with flt_core later than edge 9",
               together ? "eight switching" : "switching alone", sweep_points[together], sweep_misses[together]);
    end
  endtask

  // CONFIGURATION PORT UNDER TASK SWITCHES

  // Longest wait for a CTX_READ or CTX_WRITE, in clk_core cycles from the
  // edge of its AXI write handshake (the later of AW and W) to the edge of
  // its B handshake
  localparam int CTX_COMMAND_BOUND = 24;  // interface, Checker window

  // The traffic is paused when a command has waited this long, so that the
  // command completes and the run goes on.
  localparam int CTX_COMMAND_GIVE_UP = 2000;

  bit command_starved;
  int starved_credits;        // credits returned up to the give-up
  int starved_cycle;

  // Both handshakes are seen at the falling edge before the clk_cfg rise
  // that takes them, which is clk_core edge cycle + 1.
  task automatic timed_command(bit [15:0] addr, bit [31:0] data, output int latency, output bit [1:0] resp,
                               input bit [1:0] expect_resp = OKAY);
    int taken;
    bit aw_seen;
    bit w_seen;
    bit finished;
    taken = -1;
    latency = -1;
    aw_seen = 0;
    w_seen = 0;
    finished = 0;
    command_starved = 0;
    fork
      begin
        wr_nl(addr, data, expect_resp, resp);
        finished = 1;
      end
      while (!finished) begin
        @(negedge clk_core);
        if (clk_cfg === 1'b0) begin
          if (taken >= 0 && latency < 0 && axi_bvalid === 1'b1) begin
            latency = cycle + 1 - taken;
          end
          aw_seen |= axi_awvalid && axi_awready === 1'b1;
          w_seen |= axi_wvalid && axi_wready === 1'b1;
          if (taken < 0 && aw_seen && w_seen) begin
            taken = cycle + 1;
          end
          if (taken >= 0 && latency < 0 && !command_starved && cycle + 1 - taken >= CTX_COMMAND_GIVE_UP) begin
            command_starved = 1;
            starved_credits = credit_total();
            starved_cycle = cycle;
            pause_all();
          end
        end
      end
    join
  endtask

  function automatic void judge_command(string what, int latency);
    $display("%s answered %0d cycles after its handshake", what, latency);
    if (command_starved) begin
      bench_error($sformatf("%s not answered within %0d cycles of its handshake under task switches (bound %0d), answered %0d cycles after it once the traffic stopped",
                            what, CTX_COMMAND_GIVE_UP, CTX_COMMAND_BOUND, latency));
    end else if (latency < 0 || latency > CTX_COMMAND_BOUND) begin
      bench_error($sformatf("%s answered %0d cycles after its handshake under task switches, bound %0d", what,
                            latency, CTX_COMMAND_BOUND));
    end
  endfunction

  function automatic void report_switch_rate(string when, int switches, int cycles);
    $display("switch rate %s: %0.3f per cycle over the block (%0d switches in %0d cycles)", when,
             real'(switches) / real'(cycles), switches, cycles);
  endfunction

  // Core c runs tasks c, c + 8, c + 16 and c + 24 from bank c mod 4, and
  // every record names a task other than the one before it. Task 48 belongs
  // to no core.
  task automatic test_ctx_starve();
    int spare;
    int latency;
    int idle_write;
    int base;
    int start;
    bit [1:0] resp;
    bit [31:0] word [3];
    context_t ctx;
    context_t written;
    power_on();
    read_engines();
    for (int b = 0; b < 4; b++) begin
      build_bank(b, 10, 500, b == 0);
    end
    for (int c = 0; c < 8; c++) begin
      pool[c].delete();
      for (int k = 0; k < 4; k++) begin
        int t;
        t = c + 8 * k;
        pool[c].push_back(t);
        task_bank[t] = c % 4;
        set_depth(t, 0, 3);
        need_call[t] = 0;
      end
    end
    spare = 48;
    task_bank[spare] = 1;
    set_depth(spare, 0, 3);
    need_call[spare] = 0;
    load_banks(0, 3);
    load_pool_contexts();
    ctx_load(spare, fresh_context(spare));
    set_check(1);

    // Idle references
    axi_lock();
    timed_command(REG_CTX_READ, 32'(spare), latency, resp);
    $display("CTX_READ with no traffic answered %0d cycles after its handshake", latency);
    stage_word({162'b0, model.saved[spare]});
    timed_command(REG_CTX_WRITE, 32'(spare), idle_write, resp);
    axi_unlock();
    $display("CTX_WRITE with no traffic answered %0d cycles after its handshake", idle_write);

    // Switches on every record at full rate
    gen_all(100, 1000, 0);
    wait_cycles(500);
    base = credit_total();
    start = cycle;
    wait_cycles(1500);
    report_switch_rate("before the commands", credit_total() - base, cycle - start);

    // CTX_READ of the spare task
    base = credit_total();
    start = cycle;
    axi_lock();
    timed_command(REG_CTX_READ, 32'(spare), latency, resp);
    for (int k = 0; k < 3; k++) begin
      rd_nl(REG_STAGE0 + 16'(4 * k), word[k], OKAY, resp);
    end
    axi_unlock();
    forget_stage();
    if (command_starved) begin
      report_switch_rate("while the CTX_READ waited", starved_credits - base, starved_cycle - start);
    end else begin
      report_switch_rate("during the CTX_READ", credit_total() - base, cycle - start);
    end
    judge_command($sformatf("CTX_READ of task %0d", spare), latency);
    ctx = {word[2][29:0], word[1], word[0]};
    if (!same_context(ctx, model.saved[spare])) begin
      bench_error($sformatf("CTX_READ of task %0d under task switches gave %s, written %s", spare, context_text(ctx),
                            context_text(model.saved[spare])));
    end
    if (command_starved) begin
      wait_idle(8'hFF);
      gen_all(100, 1000, 0);
      wait_cycles(1000);
    end

    // CTX_WRITE of the spare task
    written = fresh_context(spare);
    base = credit_total();
    start = cycle;
    axi_lock();
    stage_word({162'b0, written});
    timed_command(REG_CTX_WRITE, 32'(spare), latency, resp);
    if (resp == OKAY) begin
      void'(model.ctx_write(6'(spare), written));
    end
    axi_unlock();
    if (command_starved) begin
      report_switch_rate("while the CTX_WRITE waited", starved_credits - base, starved_cycle - start);
    end else begin
      report_switch_rate("during the CTX_WRITE", credit_total() - base, cycle - start);
    end
    judge_command($sformatf("CTX_WRITE of task %0d", spare), latency);
    ctx_write_switched(8, 24, idle_write);
    wait_cycles(300);
    stop_traffic();
    ctx_check(spare, ctx);
    ctx_check(8, ctx);
  endtask

  // The other cores switch on every record while core 0 switches to task_id
  // once per command, 4 to 15 cycles after the write starts and twice over,
  // so that the switch comes around the command's turn. A switch that comes
  // from the command's cycle 6 on waits for the write, so a write refused
  // because the switch landed first goes by cycle 8, and its answer is at
  // most 8 cycles later than with no traffic. The model decides a switch
  // when its record is sent and cannot tell whether the block held it behind
  // the write, so the written context is the model's saved one and core 0
  // does nothing else with the task until the answer. A held switch then
  // finds the same context either way.
  task automatic ctx_write_switched(int task_id, int count, int idle_latency);
    int latency;
    int accepted;
    int refused;
    bit [1:0] resp;
    context_t written;
    accepted = 0;
    refused = 0;
    for (int k = 0; k < count; k++) begin
      gen_on[0] = 0;
      wait_idle(8'h01);
      if (model.has_task[0] && model.current[0] == task_id) begin
        push(0, OP_BRANCH, 0, 0, 1);
        wait_idle(8'h01);
      end
      written = model.saved[task_id];
      axi_lock();
      stage_word({162'b0, written});
      fork
        timed_command(REG_CTX_WRITE, 32'(task_id), latency, resp, ANY_RESP);
        begin
          wait_cycles(4 + k % 12);
          push(0, OP_BRANCH, task_id);
        end
      join
      if (resp == OKAY) begin
        accepted++;
        if (!model.ctx_write(6'(task_id), written) && !same_context(model.saved[task_id], written)) begin
          bench_error($sformatf("CTX_WRITE of task %0d accepted while the model runs it from %s, written %s",
                                task_id, context_text(model.saved[task_id]), context_text(written)));
        end
      end else begin
        refused++;
        if (latency > idle_latency + 8) begin
          bench_error($sformatf("CTX_WRITE of task %0d refused %0d cycles after its handshake, more than 8 cycles later than with no traffic, so a switch to the task came past the command's hold",
                                task_id, latency));
        end
      end
      axi_unlock();
      judge_command($sformatf("CTX_WRITE of task %0d with a switch to it %0d cycles after the write starts", task_id,
                              4 + k % 12), latency);
      if (command_starved) begin
        wait_idle(8'hFF);
        gen_all(100, 1000, 0);
      end
      gen_on[0] = 1;
      wait_cycles(20);
    end
    $display("CTX_WRITE of task %0d under switches to it: %0d accepted, %0d refused", task_id, accepted, refused);
  endtask

  // LOSS AT CHECKER EVENTS

  int ready_cycle = 0;         // last cycle in which chk_ready rose
  logic ready_prev = 1'b0;

  always @(negedge clk_core) begin
    if (chk_ready === 1'b1 && ready_prev !== 1'b1) begin
      ready_cycle = cycle;
    end
    ready_prev = chk_ready;
  end

  // Returns just after a clk_core rise an even number of cycles after the
  // last rise of chk_ready, so that the cores' compare slots fall alike in
  // every trial. Items queued now are offered at the next falling edge.
  task automatic align_parity();
    do begin
      @(posedge clk_core);
      #0.1;
    end while (((cycle - ready_cycle) & 1) != 0);
  endtask

  // A loss must show on flt_chk_lost until the wake, whatever the park does
  // meanwhile, and in FAULT.LOST and STATUS.LOST. A fall that is not a loss
  // shows nowhere once pwr_park_ack is high; before that flt_chk_lost may
  // follow it.
  task automatic check_loss_recorded(bit was_loss, string when);
    bit [31:0] data;
    if (was_loss) begin
      check_loss_flags();
    end
    for (int i = 0; i < 40; i++) begin
      if (was_loss && flt_chk_lost !== 1'b1) begin
        bench_error($sformatf("%s: flt_chk_lost low again before any wake (pwr_park_ack %b)", when, pwr_park_ack));
        break;
      end
      if (!was_loss && flt_chk_lost !== 1'b0 && pwr_park_ack === 1'b1) begin
        bench_error($sformatf("%s: flt_chk_lost high with pwr_park_ack, after a fall that is no loss", when));
        break;
      end
      @(negedge clk_core);
    end
    rd(REG_FAULT, data);
    if (data[8] !== was_loss) begin
      bench_error($sformatf("%s: FAULT.LOST reads %0d after %s", when, data[8], was_loss ? "a loss" : "a park"));
    end
    rd(REG_STATUS, data);
    if (data[STATUS_LOST] !== was_loss) begin
      bench_error($sformatf("%s: STATUS.LOST reads %0d after %s", when, data[STATUS_LOST],
                            was_loss ? "a loss" : "a park"));
    end
  endtask

  task automatic wake_after_fall(bit was_loss);
    pwr_chk_good = 1'b1;
    pwr_park_req = 1'b0;
    if (was_loss) begin
      check_wake_after_loss();
    end else begin
      wake();
      wait_idle(8'hFF, 600);
      rd_check(REG_FAULT, 32'h0, 32'h100, "FAULT.LOST after a park and a wake");
    end
    forget_stage();
  endtask

  // The log must hold the oldest faults sent, in order and whole, each with
  // its FAULT bit set, and no others. All of them when the park completed,
  // or exactly expect_held when that is known. Every core in raised must
  // keep its FAULT bit, logged or not.
  task automatic check_log_after_fall(verdict_t sent[$], bit all_kept, string when, output int held,
                                      input int expect_held = -1, input bit [7:0] raised = 8'h00);
    bit [31:0] fault_bits;
    bit [31:0] status;
    bit [31:0] entry;
    bit [31:0] source;
    bit [7:0] sent_cores;
    sent_cores = '0;
    foreach (sent[i]) begin
      sent_cores[sent[i].core] = 1'b1;
    end
    rd(REG_FAULT, fault_bits);
    rd(REG_LOG_STATUS, status);
    held = int'(status[4:0]);
    if (verbose) begin
      $display("%s: log holds %0d of %0d faults, FAULT %h", when, held, sent.size(), fault_bits);
    end
    if (status[8] || held > sent.size() || (all_kept && held != sent.size())) begin
      bench_error($sformatf("%s: LOG_STATUS %h with %0d faults sent", when, status, sent.size()));
    end
    if ((fault_bits[7:0] & ~sent_cores) != 8'h00) begin
      bench_error($sformatf("%s: FAULT %h names cores that sent no fault (%b)", when, fault_bits, sent_cores));
    end
    if ((fault_bits[7:0] & raised) != raised) begin
      bench_error($sformatf("%s: FAULT %h lost the bits of cores whose flt_core rose before the loss (%b)", when,
                            fault_bits, raised));
    end
    if (expect_held >= 0 && held != expect_held) begin
      bench_error($sformatf("%s: log holds %0d of %0d faults, not %0d", when, held, sent.size(), expect_held));
    end
    for (int i = 0; i < held && i < sent.size(); i++) begin
      rd(REG_LOG_ENTRY, entry);
      rd(REG_LOG_SOURCE, source);
      if (!entry[16] || entry[2:0] != sent[i].core || entry[8:3] != sent[i].task_id || entry[12:9] != sent[i].cause ||
          source[27:0] != sent[i].source) begin
        bench_error($sformatf("%s: log entry %0d of %0d reads %h source %h, fault %0d sent was core %0d task %0d cause %0d source %h",
                              when, i, held, entry, source, i, sent[i].core, sent[i].task_id, sent[i].cause,
                              sent[i].source));
      end else if (!fault_bits[sent[i].core]) begin
        bench_error($sformatf("%s: log holds a fault of core %0d with FAULT[%0d] clear", when, sent[i].core,
                              sent[i].core));
      end
      wr(REG_LOG_POP, 32'h0);
    end
    rd_check(REG_LOG_STATUS, 32'h0, 32'h11F, $sformatf("%s: LOG_STATUS after popping the entries counted", when));
    rd_check(REG_LOG_ENTRY, 32'h0, 32'h10000, $sformatf("%s: LOG_ENTRY.valid after popping the entries counted", when));
    if (fault_bits[7:0] != 8'h00) begin
      arm_cores({1'b0, fault_bits[7:0]});
    end
  endtask

  // Flags and faults are judged by each trial itself until its wake.
  task automatic watch_again();
    cancel_expectations();
    model_log.delete();
    flt_prev = flt_core;
    fault_watch = 1;
  endtask

  // Records of unwritten tasks on cores x and y, two cycles apart, each a
  // switch from no task
  task automatic invalid_pair(int x, int y, output int offer_cycle);
    item_t item;
    wait_idle((1 << x) | (1 << y));
    align_parity();
    item = new_item(OP_RECORD, 56 + x, CAUSE_TASK_INVALID);
    item.rec = make_record(6'(56 + x), 2'd0, 28'($urandom), 28'($urandom));
    pending[x].push_back(item);
    item = new_item(OP_RECORD, 56 + y, CAUSE_TASK_INVALID);
    item.rec = make_record(6'(56 + y), 2'd0, 28'($urandom), 28'($urandom));
    item.gap = 2;
    pending[y].push_back(item);
    offer_cycle = cycle;
  endtask

  // Fault reports: pwr_chk_good falls in each cycle from the first record's
  // acceptance to well after both faults are logged, which takes in the
  // cycles of both reports on rpt_valid.
  //
  // With the report channel free, a report reaches the log's capture
  // register two edges after its FAULT bit rises at edge R, so it is
  // captured at edge R + 2. A fall after edge n is taken by the loss
  // synchronizer at n + 1 and shows on its output at n + 2. The entry must
  // therefore be missing for n up to R + 2, where the synchronized loss
  // rises within two cycles of the capture (or the clamp cut the report
  // before it), and logged in full from n = R + 3 on.
  task automatic loss_at_reports();
    int pairs [2][2];
    pairs = '{'{1, 2}, '{6, 7}};
    set_check(1);
    foreach (pairs[p]) begin
      int x;
      int y;
      int first_held;
      int last_held;
      x = pairs[p][0];
      y = pairs[p][1];
      for (int j = 1; j <= 14; j++) begin
        int offer;
        int held;
        int expect_held;
        int rise_x;
        int rise_y;
        bit [7:0] raised;
        string when;
        when = $sformatf("loss %0d cycles after core %0d's faulting record (core %0d's two cycles later)", j, x, y);
        fault_watch = 0;
        fault_trail.delete();
        invalid_pair(x, y, offer);
        rise_x = -1;
        rise_y = -1;
        while (cycle < offer + j) begin
          @(negedge clk_core);
          if (rise_x < 0 && flt_core[x] === 1'b1) begin
            rise_x = cycle;
          end
          if (rise_y < 0 && flt_core[y] === 1'b1) begin
            rise_y = cycle;
          end
        end
        lose_power(0.0);
        pending[y].delete();

        // Entries due
        raised = '0;
        expect_held = 0;
        if (rise_x >= 0) begin
          raised[x] = 1'b1;
          expect_held += (offer + j >= rise_x + 3) ? 1 : 0;
        end
        if (rise_y >= 0) begin
          raised[y] = 1'b1;
          expect_held += (offer + j >= rise_y + 3) ? 1 : 0;
        end
        if (verbose) begin
          $display("%s: pwr_chk_good fell after edge %0d, flt_core rose at %0d and %0d, %0d entries due", when,
                   offer + j, rise_x, rise_y, expect_held);
        end

        check_loss_recorded(1, when);
        wake_after_fall(1);
        check_log_after_fall(fault_trail, 0, when, held, expect_held, raised);
        watch_again();
        set_check(1);
        if (j == 1) begin
          first_held = held;
        end
        last_held = held;
      end
      if (first_held != 0 || last_held != 2) begin
        bench_error($sformatf("bench: losses 1 and 14 cycles after the records of cores %0d and %0d left %0d and %0d faults logged, not 0 and 2",
                              x, y, first_held, last_held));
      end
    end
  endtask

  // Park drain: twenty records on every stream from one cycle, core 5's
  // tenth and core 2's last faulting, and the park requested with stream 0's
  // last record. Each core holds one task of depth 0 to 3, so no switch-in
  // read makes the drain's length vary.
  task automatic drain_reload();
    wr(REG_CTRL, 32'h0);
    model.set_enabled(0);
    load_banks(0, 3);
    for (int c = 0; c < 8; c++) begin
      ctx_load(pool[c][0], fresh_context(pool[c][0]));
    end
    set_check(1);
    for (int c = 0; c < 8; c++) begin
      push(c, OP_BRANCH, pool[c][0], 0, 1);
    end
    wait_idle(8'hFF);
  endtask

  task automatic drain_burst(output int park_cycle);
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < 20; i++) begin
        item_t item;
        if (c == 5 && i == 9) begin
          item = new_item(OP_CAUSE, pool[c][0], CAUSE_SOURCE_RANGE);
        end else if (c == 2 && i == 19) begin
          item = new_item(OP_CAUSE, pool[c][0], CAUSE_NO_SUCCESSOR);
        end else begin
          item = new_item(OP_BRANCH, pool[c][0]);
        end
        item.sync = i == 0;
        item.park_with = c == 0 && i == 19;
        pending[c].push_back(item);
      end
    end
    park_trigger = 0;
    align_parity();
    sync_go = 1;
    while (!park_trigger) begin
      @(negedge clk_core);
    end
    sync_go = 0;
    park_cycle = last_send_cycle[0];
  endtask

  // The drain ends with chk_idle a few cycles before pwr_park_ack rises, so
  // pwr_chk_good falls in each of the seven cycles before the rise and in the
  // two after it. The last write-backs and fault reports fall there too.
  task automatic loss_at_drain_end();
    int request;
    int acknowledged;
    int ack_after;
    for (int b = 0; b < 4; b++) begin
      build_bank(b, 3, 500, b == 0);
    end
    standard_pools(0);

    // Calibration, a park with no loss
    drain_reload();
    fault_trail.delete();
    drain_burst(request);
    acknowledged = -1;
    fork
      park(0);
      while (acknowledged < 0 && cycle - request < 3000) begin
        @(negedge clk_core);
        if (pwr_park_ack === 1'b1) begin
          acknowledged = cycle;
        end
      end
    join
    ack_after = acknowledged - request;
    $display("park drain: pwr_park_ack %0d cycles after pwr_park_req", ack_after);
    if (acknowledged < 0 || fault_trail.size() != 2) begin
      bench_error($sformatf("bench: calibration park gave pwr_park_ack at %0d and %0d faults", acknowledged,
                            fault_trail.size()));
    end
    drain_log(-1);
    arm_cores({1'b0, flt_core});
    wake();
    wait_idle(8'hFF, 600);

    for (int j = -7; j <= 1; j++) begin
      bit was_loss;
      int held;
      string when;
      when = $sformatf("fall of pwr_chk_good %0d cycles from pwr_park_ack rising", j);
      drain_reload();
      fault_watch = 0;
      fault_trail.delete();
      drain_burst(request);
      while (cycle < request + ack_after + j) begin
        @(negedge clk_core);
      end
      // A fall is a loss up to the edge at which the park isolates the
      // checker, two cycles before pwr_park_ack rises; the falls here come
      // half a cycle off the edges.
      was_loss = j <= -3;
      if ((pwr_park_ack === 1'b1) != (j >= 0)) begin
        bench_error($sformatf("bench: %s: pwr_park_ack %b, unlike the calibration", when, pwr_park_ack));
      end
      lose_power(0.0);
      check_loss_recorded(was_loss, when);
      wake_after_fall(was_loss);
      check_log_after_fall(fault_trail, !was_loss, when, held);
      watch_again();
    end
  endtask

  // Checker window: a read of STAGE word, a CTX_READ or a PROG_READ, with
  // pwr_chk_good falling loss_at cycles after its handshake edge (none if
  // negative). Returns the cycles from the handshake edge to the response
  // edge, both seen at the falling edge before the clk_cfg rise.
  task automatic window_access(int kind, int word, int loss_at, output int answered, output bit [31:0] data,
                               output bit [1:0] resp, output bit lost);
    int taken;
    bit aw_seen;
    bit w_seen;
    bit finished;
    bit fell;
    taken = -1;
    answered = -1;
    aw_seen = 0;
    w_seen = 0;
    finished = 0;
    fell = 0;
    data = '0;
    fork
      begin
        case (kind)
          0: axi_read(REG_STAGE0 + 16'(4 * word), data, resp, lost);
          1: axi_write(REG_CTX_READ, 32'd5, 4'hF, 0, 0, resp, lost);
          default: axi_write(REG_PROG_READ, 32'd300, 4'hF, 0, 0, resp, lost);
        endcase
        finished = 1;
      end
      while (!finished) begin
        @(negedge clk_core);
        if (taken >= 0 && loss_at >= 0 && !fell && cycle >= taken + loss_at) begin
          fell = 1;
          lose_power(0.0);
        end
        if (clk_cfg === 1'b0) begin
          if (taken >= 0 && answered < 0 && (axi_rvalid === 1'b1 || axi_bvalid === 1'b1)) begin
            answered = cycle + 1 - taken;
          end
          aw_seen |= axi_awvalid && axi_awready === 1'b1;
          w_seen |= axi_wvalid && axi_wready === 1'b1;
          if (taken < 0 && ((kind == 0 && axi_arvalid && axi_arready === 1'b1) || (kind != 0 && aw_seen && w_seen))) begin
            taken = cycle + 1;
          end
        end
      end
    join
  endtask

  // Window accesses: pwr_chk_good falls in each cycle from the handshake to
  // the response, which takes in the cycle of the checker's completion.
  task automatic loss_at_window_answers();
    string names [3];
    names = '{"STAGE read", "CTX_READ", "PROG_READ"};
    for (int kind = 0; kind < 3; kind++) begin
      int calibrated;
      bit [1:0] first_resp;
      bit [1:0] last_resp;
      bit [31:0] pattern [8];
      bit [31:0] data;
      bit [1:0] resp;
      bit lost;
      for (int k = 0; k < 8; k++) begin
        pattern[k] = ~(32'h1 << (4 * kind + 3 * k));
        wr(REG_STAGE0 + 16'(4 * k), pattern[k]);
      end

      // Calibration, no loss
      axi_lock();
      window_access(kind, 0, -1, calibrated, data, resp, lost);
      axi_unlock();
      if (lost || resp != OKAY || calibrated < 1 || (kind == 0 && data != pattern[0])) begin
        bench_error($sformatf("bench: %s with no loss: response %0d data %h after %0d cycles", names[kind], resp,
                              data, calibrated));
        continue;
      end
      if (verbose) begin
        $display("%s answered %0d cycles after its handshake", names[kind], calibrated);
      end

      for (int j = 0; j <= calibrated; j++) begin
        int word;
        int answered;
        int held;
        verdict_t none [$];
        string when;
        word = (j + kind) % 8;
        if (j > 0) begin
          for (int k = 0; k < 8; k++) begin
            wr(REG_STAGE0 + 16'(4 * k), pattern[k]);
          end
        end
        when = $sformatf("loss %0d cycles after the handshake of a %s answered after %0d", j, names[kind],
                         calibrated);
        fault_watch = 0;
        axi_lock();
        window_access(kind, word, j, answered, data, resp, lost);
        axi_unlock();
        if (lost) begin
          bench_error($sformatf("%s: no response", when));
        end else if (resp == SLVERR) begin
          if (data != 32'h0) begin
            bench_error($sformatf("%s: SLVERR with data %h", when, data));
          end
        end else if (resp != OKAY) begin
          bench_error($sformatf("%s: response %0d", when, resp));
        end else if (kind == 0 && data != pattern[word]) begin
          bench_error($sformatf("%s: OKAY with data %h, STAGE%0d holds %h", when, data, word, pattern[word]));
        end
        if (verbose) begin
          $display("%s: response %0d data %h", when, resp, data);
        end
        if (j == 0) begin
          first_resp = resp;
        end
        last_resp = resp;
        check_loss_recorded(1, when);
        wake_after_fall(1);
        check_log_after_fall(none, 0, when, held);
        watch_again();
      end
      if (first_resp != SLVERR || last_resp != OKAY) begin
        bench_error($sformatf("bench: %s with losses from its handshake to its response answered %0d first and %0d last, not SLVERR and OKAY",
                              names[kind], first_resp, last_resp));
      end
    end
  endtask

  task automatic test_loss_events();
    power_on();
    loss_at_reports();
    loss_at_drain_end();
    loss_at_window_answers();
  endtask

  // TEST DISPATCH

  // Each test runs in a process of its own, because the simulator inlines
  // every task into its caller and one process holding all tests compiles
  // very slowly. The runs rearm, axi and power_loss go on with a second
  // test, which can also run alone under its own name.

  // The first test's end is checked, then both resets start the second.
  task automatic next_part();
    final_checks();
    contended = 0;
    credit_block = 0;
    fault_watch = 1;
    core_reset_assert();
    cfg_reset_assert();
  endtask

  bit test_go = 1'b0;
  bit test_done = 1'b0;
  bit part_done = 1'b0;        // first test of a run that holds two

  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "shared_code") begin
      test_shared_code();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "fault_latency") begin
      test_fault_latency();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "park_wake") begin
      test_park_wake();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "power_loss") begin
      test_power_loss();
      part_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "rearm") begin
      test_rearm();
      part_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "migration") begin
      test_migration();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "stack") begin
      test_stack();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "axi") begin
      test_axi();
      part_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "credits") begin
      test_credits();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      test_random();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "rearm") begin
      wait (part_done);
      next_part();
    end
    if (test_name == "rearm" || test_name == "switch_save") begin
      test_switch_save();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "axi") begin
      wait (part_done);
      next_part();
    end
    if (test_name == "axi" || test_name == "ctx_starve") begin
      test_ctx_starve();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "power_loss") begin
      wait (part_done);
      next_part();
    end
    if (test_name == "power_loss" || test_name == "loss_events") begin
      test_loss_events();
      test_done = 1;
    end
  end

  function automatic bit known_test(string name);
    case (name)
      "workload", "shared_code", "fault_latency", "resets", "park_wake", "power_loss",
      "rearm", "migration", "stack", "axi", "credits", "random", "switch_save", "ctx_starve",
      "loss_events": return 1;
      default: return 0;
    endcase
  endfunction

  initial begin
    wait (test_go);
    if (!known_test(test_name)) begin
      bench_error($sformatf("unknown test %s", test_name));
      test_done = 1;
    end
  end

  // MAIN

  int watchdog_cycles = 120000;

  initial begin
    model = new();
    for (int s = 0; s < 8; s++) begin
      trc_data[s] = '0;
      credits[s] = 0;
      credit_pulses[s] = 0;
      last_credit_cycle[s] = 0;
      last_send_cycle[s] = 0;
      fall_allowed[s] = 0;
      expect_fault[s].active = 0;
    end
    for (int k = 0; k < 9; k++) begin
      cause_seen[k] = 0;
    end
    forget_stage();
    gen_defaults();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("dungloe_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    fork
      begin
        while (cycle < watchdog_cycles) begin
          @(negedge clk_core);
        end
        bench_error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        end_run();
      end
    join_none
    test_go = 1;
    wait (test_done);
    final_checks();
    end_run();
  end

endmodule
