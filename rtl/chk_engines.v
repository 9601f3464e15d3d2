// Engine cluster: four engines, the crossbar, the program banks, the task state and the context store.
module chk_engines (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,
    input  wire         park,
    input  wire         queues_empty,
    output reg          parked_idle,

    // RECORDS
    input  wire [7:0]   rec_valid,
    input  wire [7:0]   rec_ahead_valid,
    input  wire [511:0] rec_ahead_data,
    output wire [7:0]   rec_take,
    input  wire [7:0]   rearm,

    // FAULTS
    output wire [7:0]   fault_next,
    output wire [7:0]   fault_valid,
    output wire [31:0]  fault_cause,
    output wire [47:0]  fault_task,
    output wire [223:0] fault_source,

    // PROGRAM ACCESS
    input  wire         cfg_bank_req,
    input  wire         cfg_bank_write,
    input  wire [9:0]   cfg_bank_node,
    input  wire [255:0] cfg_bank_wdata,
    output wire         cfg_bank_ack,
    output wire [255:0] cfg_bank_rdata,

    // CONTEXT ACCESS
    input  wire         cfg_ctx_req,
    input  wire         cfg_ctx_write,
    input  wire [5:0]   cfg_ctx_task,
    input  wire [255:0] cfg_ctx_wdata,
    output wire         cfg_ctx_ack,
    output wire         cfg_ctx_err,
    output wire [255:0] cfg_ctx_rdata
);

  localparam ENGINES = 4;

  genvar e;
  genvar b;

  // Spare bits of the program and context words are zero by definition.
  wire unused_spare = &{1'b0, cfg_bank_wdata[255:230], cfg_ctx_wdata[255:94]};

  // ENGINE WIRING
  wire [7:0]   owner;
  wire [47:0]  owner_task;
  wire [7:0]   live;
  wire [3:0]   claim;
  wire [23:0]  claim_task;
  wire [3:0]   claim_last;
  wire [23:0]  claim_last_task;
  wire [3:0]   next_claim;
  wire [23:0]  next_task;
  wire [3:0]   busy;
  wire [3:0]   ret_pending;

  wire [3:0]   hot_valid;
  wire [175:0] hot_data;
  wire         hot_write;
  wire         hot_write_valid;
  wire [5:0]   hot_write_task;
  wire [43:0]  hot_write_data;

  wire [7:0]   ctx_read;
  wire [23:0]  ctx_read_task;
  wire [7:0]   ctx_cancel;
  wire [7:0]   ctx_write;
  wire [23:0]  ctx_write_task;
  wire [375:0] ctx_write_data;
  wire [119:0] ctx_write_top;
  wire [7:0]   ctx_write_full;
  wire [7:0]   ctx_write_full_next;
  wire [3:0]   hot_pending;
  wire [47:0]  pending_task;
  wire [351:0] pending_data;
  wire         ctx_resp_valid;
  wire [2:0]   ctx_resp_core;
  wire         ctx_idle;

  wire         cfg_hold;

  wire [15:0]  bank_req;
  wire [31:0]  bank_row;
  wire [3:0]   bank_grant;
  wire [919:0] node_data;

  wire [3:0]   bank_ce;
  wire [3:0]   bank_we;
  wire [31:0]  bank_addr;
  wire [229:0] bank_wdata;
  wire [919:0] bank_rdata;

  wire         store_ce;
  wire         store_we;
  wire [5:0]   store_addr;
  wire [93:0]  store_wdata;
  wire [93:0]  store_rdata;

  wire         park_drain = park & queues_empty & ~(|rec_valid);

  // ENGINES
  generate
    for (e = 0; e < ENGINES; e = e + 1) begin : g_engine
      chk_engine #(
          .ENGINE (e)
      ) u_engine (
          .clk                 (clk),
          .rst                 (rst),
          .enable              (enable),
          .park_drain          (park_drain),
          .rec_ahead_valid     ({rec_ahead_valid[e + 4], rec_ahead_valid[e]}),
          .rec_ahead_data      ({rec_ahead_data[64 * (e + 4) +: 64], rec_ahead_data[64 * e +: 64]}),
          .rec_take            ({rec_take[e + 4], rec_take[e]}),
          .rearm               ({rearm[e + 4], rearm[e]}),
          .fault_next          ({fault_next[e + 4], fault_next[e]}),
          .fault_valid         ({fault_valid[e + 4], fault_valid[e]}),
          .fault_cause         ({fault_cause[4 * (e + 4) +: 4], fault_cause[4 * e +: 4]}),
          .fault_task          ({fault_task[6 * (e + 4) +: 6], fault_task[6 * e +: 6]}),
          .fault_source        ({fault_source[28 * (e + 4) +: 28], fault_source[28 * e +: 28]}),
          .owner               (owner[2 * e +: 2]),
          .owner_task          (owner_task[12 * e +: 12]),
          .live_out            (live[2 * e +: 2]),
          .claim               (claim[e]),
          .claim_task          (claim_task[6 * e +: 6]),
          .claim_last          (claim_last[e]),
          .claim_last_task     (claim_last_task[6 * e +: 6]),
          .next_claim          (next_claim[e]),
          .next_task           (next_task[6 * e +: 6]),
          .busy                (busy[e]),
          .hot_valid           (hot_valid[e]),
          .hot_data            (hot_data[44 * e +: 44]),
          .hot_pending         (hot_pending[e]),
          .ctx_read            ({ctx_read[e + 4], ctx_read[e]}),
          .ctx_read_task       (ctx_read_task[6 * e +: 6]),
          .ctx_cancel          ({ctx_cancel[e + 4], ctx_cancel[e]}),
          .ctx_write           ({ctx_write[e + 4], ctx_write[e]}),
          .ctx_write_task      (ctx_write_task[6 * e +: 6]),
          .ctx_write_data      (ctx_write_data[94 * e +: 94]),
          .ctx_write_top       (ctx_write_top[30 * e +: 30]),
          .ctx_write_full_next ({ctx_write_full_next[e + 4], ctx_write_full_next[e]}),
          .ctx_resp_valid      (ctx_resp_valid),
          .ctx_resp_core       (ctx_resp_core),
          .ctx_resp_data       (store_rdata[79:0]),
          .bank_req            (bank_req[4 * e +: 4]),
          .bank_row            (bank_row[8 * e +: 8]),
          .bank_grant          (bank_grant[e]),
          .bank_data           (node_data[230 * e +: 230]),
          .ret_pending         (ret_pending[e])
      );
    end
  endgenerate

  // TASK OWNERSHIP
  // Each engine checks the task of its next compare core one cycle ahead. The
  // task is busy while an armed core holds it, while a core switched to it in
  // this or the last cycle (the switch commits a cycle later), while an engine
  // ahead of this one may switch to it in the same compare cycle, and while
  // the configuration port holds it for a context write. An engine's own
  // last switch is left out, so a core that lost its bank retries at once.
  generate
    for (e = 0; e < ENGINES; e = e + 1) begin : g_busy
      wire [5:0] wanted = next_task[6 * e +: 6];
      wire [7:0] held;
      wire [3:0] switching;
      wire [3:0] switched;
      wire [3:0] ahead;

      for (b = 0; b < 8; b = b + 1) begin : g_owner
        assign held[b] = owner[b] & (owner_task[6 * b +: 6] == wanted);
      end

      for (b = 0; b < ENGINES; b = b + 1) begin : g_claim
        assign switching[b] = claim[b] & (claim_task[6 * b +: 6] == wanted);
        if (b == e) begin : g_self
          assign switched[b] = 1'b0;
        end else begin : g_other
          assign switched[b] = claim_last[b] & (claim_last_task[6 * b +: 6] == wanted);
        end
        if (b < e) begin : g_lower
          assign ahead[b] = next_claim[b] & (next_task[6 * b +: 6] == wanted);
        end else begin : g_higher
          assign ahead[b] = 1'b0;
        end
      end

      assign busy[e] = (|held) | (|switching) | (|switched) | (|ahead) | (cfg_hold & (cfg_ctx_task == wanted));
    end
  endgenerate

  // The last engine is behind every other, so its own next claim stops nobody.
  wire unused_claim = next_claim[ENGINES - 1];

  // TASK STATE
  chk_task_state u_task_state (
      .clk           (clk),
      .rst           (rst),
      .read_task     (next_task),
      .read_valid    (hot_valid),
      .read_data     (hot_data),
      .read_pending  (hot_pending),
      .pending_valid (ctx_write_full),
      .pending_task  (pending_task),
      .pending_data  (pending_data),
      .write_enable  (hot_write),
      .write_valid   (hot_write_valid),
      .write_task    (hot_write_task),
      .write_data    (hot_write_data)
  );

  // CONTEXT STORE
  chk_context_port u_context_port (
      .clk             (clk),
      .rst             (rst),
      .read_req        (ctx_read),
      .read_task       ({ctx_read_task, ctx_read_task}),
      .read_cancel     (ctx_cancel),
      .resp_valid      (ctx_resp_valid),
      .resp_core       (ctx_resp_core),
      .write_req       (ctx_write),
      .write_task      ({ctx_write_task, ctx_write_task}),
      .write_data      ({ctx_write_data, ctx_write_data}),
      .write_top       ({ctx_write_top, ctx_write_top}),
      .write_full      (ctx_write_full),
      .write_full_next (ctx_write_full_next),
      .pending_task    (pending_task),
      .pending_data    (pending_data),
      .owner           (owner),
      .owner_task      (owner_task),
      .claim           ({claim_last, claim}),
      .claim_task      ({claim_last_task, claim_task}),
      .cfg_req         (cfg_ctx_req),
      .cfg_write       (cfg_ctx_write),
      .cfg_task        (cfg_ctx_task),
      .cfg_wdata       (cfg_ctx_wdata[93:0]),
      .cfg_ack         (cfg_ctx_ack),
      .cfg_err         (cfg_ctx_err),
      .cfg_hold        (cfg_hold),
      .hot_write       (hot_write),
      .hot_write_valid (hot_write_valid),
      .hot_write_task  (hot_write_task),
      .hot_write_data  (hot_write_data),
      .store_ce        (store_ce),
      .store_we        (store_we),
      .store_addr      (store_addr),
      .store_wdata     (store_wdata),
      .idle            (ctx_idle)
  );

  mem_context u_context (
      .clk   (clk),
      .ce    (store_ce),
      .we    (store_we),
      .addr  (store_addr),
      .wdata (store_wdata),
      .rdata (store_rdata)
  );

  assign cfg_ctx_rdata = {162'd0, store_rdata};

  // CROSSBAR AND BANKS
  wire [229:0] cfg_bank_read;

  chk_crossbar u_crossbar (
      .clk        (clk),
      .rst        (rst),
      .enable     (enable),
      .req_bank   (bank_req),
      .req_row    (bank_row),
      .grant      (bank_grant),
      .node_data  (node_data),
      .bank_ce    (bank_ce),
      .bank_we    (bank_we),
      .bank_addr  (bank_addr),
      .bank_wdata (bank_wdata),
      .bank_rdata (bank_rdata),
      .cfg_req    (cfg_bank_req),
      .cfg_write  (cfg_bank_write),
      .cfg_node   (cfg_bank_node),
      .cfg_wdata  (cfg_bank_wdata[229:0]),
      .cfg_ack    (cfg_bank_ack),
      .cfg_rdata  (cfg_bank_read)
  );

  assign cfg_bank_rdata = {26'd0, cfg_bank_read};

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      mem_bank u_bank (
          .clk   (clk),
          .ce    (bank_ce[b]),
          .we    (bank_we[b]),
          .addr  (bank_addr[8 * b +: 8]),
          .wdata (bank_wdata),
          .rdata (bank_rdata[230 * b +: 230])
      );
    end
  endgenerate

  // PARK
  always @(posedge clk) begin
    if (rst) begin
      parked_idle <= 1'b0;
    end else begin
      parked_idle <= park_drain & ~(|live) & ctx_idle & ~(|ret_pending);
    end
  end

endmodule
