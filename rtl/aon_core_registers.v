// clk_core register file and checker window bridge of the always-on section.
module aon_core_registers (
  input  wire        clk,
  input  wire        rst_n,

  // access from the AXI slave on clk_cfg
  input  wire        access_request,   // held until access_done
  input  wire        access_write,
  input  wire        access_window,
  input  wire [5:0]  access_index,     // word offset, address bits 7:2
  input  wire [31:0] access_wdata,
  input  wire [3:0]  access_wstrb,
  output wire        access_idle,
  output wire        access_done,
  output reg         access_error,
  output reg  [31:0] access_rdata,
  output reg         core_up,

  // register contents
  input  wire [7:0]  fault,
  input  wire        fault_lost,
  input  wire [4:0]  log_count,
  input  wire        log_overflow,
  input  wire        head_valid,
  input  wire [2:0]  head_core,
  input  wire [5:0]  head_task,
  input  wire [3:0]  head_cause,
  input  wire [27:0] head_source,
  input  wire [55:0] credit_count,     // stream S at 7S+6:7S

  // command strobes
  output reg  [7:0]  rearm,
  output reg         clear_lost,
  output reg         log_pop,
  output reg         save_done,

  // checker configuration port
  input  wire        window_open,
  input  wire        power_lost,       // synchronized lost latch
  output wire        port_idle,
  output reg         cfg_req,
  output reg         cfg_write,
  output reg  [5:0]  cfg_addr,
  output reg  [31:0] cfg_wdata,
  input  wire        cfg_busy,         // clamped
  input  wire        cfg_ack,          // clamped
  input  wire        cfg_err,          // clamped
  input  wire [31:0] cfg_rdata         // clamped
);

  localparam [2:0] IDLE         = 3'd0;
  localparam [2:0] MERGE_ISSUE  = 3'd1;
  localparam [2:0] MERGE_WAIT   = 3'd2;
  localparam [2:0] ISSUE        = 3'd3;
  localparam [2:0] WAIT_ACK     = 3'd4;
  localparam [2:0] DONE         = 3'd5;
  localparam [2:0] ANSWER_HOLD  = 3'd6;
  localparam [2:0] ANSWER_CHECK = 3'd7;

  localparam [5:0] INDEX_ARM        = 6'd3;
  localparam [5:0] INDEX_FAULT      = 6'd4;
  localparam [5:0] INDEX_SAVE_DONE  = 6'd5;
  localparam [5:0] INDEX_LOG_STATUS = 6'd8;
  localparam [5:0] INDEX_LOG_ENTRY  = 6'd9;
  localparam [5:0] INDEX_LOG_SOURCE = 6'd10;
  localparam [5:0] INDEX_LOG_POP    = 6'd11;
  localparam [5:0] INDEX_CREDIT     = 6'd16;
  localparam [5:0] INDEX_STAGE_END  = 6'd8;

  reg [2:0]  state;
  reg [31:0] register_data;
  reg [6:0]  credit_selected;
  reg        busy_captured;
  reg        ack_captured;
  reg        error_captured;
  reg [31:0] rdata_captured;

  wire register_write;
  wire stage_partial;
  wire [31:0] byte_mask;

  // READ MUX
  always @(*) begin
    credit_selected = credit_count[6:0];
    case (access_index[2:0])
      3'd1: credit_selected = credit_count[13:7];
      3'd2: credit_selected = credit_count[20:14];
      3'd3: credit_selected = credit_count[27:21];
      3'd4: credit_selected = credit_count[34:28];
      3'd5: credit_selected = credit_count[41:35];
      3'd6: credit_selected = credit_count[48:42];
      3'd7: credit_selected = credit_count[55:49];
      default: credit_selected = credit_count[6:0];
    endcase
  end

  always @(*) begin
    register_data = 32'd0;
    if (access_index[5:3] == INDEX_CREDIT[5:3]) begin
      register_data = {25'd0, credit_selected};
    end else begin
      case (access_index)
        INDEX_FAULT:      register_data = {23'd0, fault_lost, fault};
        INDEX_LOG_STATUS: register_data = {23'd0, log_overflow, 3'd0, log_count};
        INDEX_LOG_ENTRY:  register_data = {15'd0, head_valid, 3'd0, head_cause, head_task, head_core};
        INDEX_LOG_SOURCE: register_data = {4'd0, head_source};
        default:          register_data = 32'd0;
      endcase
    end
  end

  // A STAGE write with byte lanes off is done as a read, a merge and a
  // write, because the checker's port carries whole words.
  assign register_write = access_request & access_write & ~access_window;
  assign stage_partial = access_write & (access_index < INDEX_STAGE_END) & (access_wstrb != 4'hF);
  assign byte_mask = {{8{access_wstrb[3]}}, {8{access_wstrb[2]}}, {8{access_wstrb[1]}}, {8{access_wstrb[0]}}};

  // PORT CAPTURE
  // Isolation can cut the port's answer at any edge, so each bit passes one
  // register before the access sequence and port_idle use it.
  always @(posedge clk) begin
    if (!rst_n) begin
      busy_captured <= 1'b0;
      ack_captured <= 1'b0;
      error_captured <= 1'b0;
      rdata_captured <= 32'd0;
    end else begin
      busy_captured <= cfg_busy;
      ack_captured <= cfg_ack;
      error_captured <= cfg_err;
      rdata_captured <= cfg_rdata;
    end
  end

  // ACCESS SEQUENCE
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      access_error <= 1'b0;
      access_rdata <= 32'd0;
      cfg_req <= 1'b0;
      cfg_write <= 1'b0;
      cfg_addr <= 6'd0;
      cfg_wdata <= 32'd0;
    end else begin
      cfg_req <= 1'b0;
      case (state)
        IDLE: begin
          if (access_request && !access_window) begin
            access_error <= 1'b0;
            access_rdata <= access_write ? 32'd0 : register_data;
            state <= DONE;
          end else if (access_request && !window_open) begin
            access_error <= 1'b1;
            access_rdata <= 32'd0;
            state <= DONE;
          end else if (access_request) begin
            cfg_addr <= access_index;
            cfg_wdata <= access_wdata;
            cfg_write <= access_write & ~stage_partial;
            state <= stage_partial ? MERGE_ISSUE : ISSUE;
          end
        end
        MERGE_ISSUE: begin
          if (!window_open) begin
            access_error <= 1'b1;
            access_rdata <= 32'd0;
            state <= DONE;
          end else if (!busy_captured) begin
            cfg_req <= 1'b1;
            state <= MERGE_WAIT;
          end
        end
        MERGE_WAIT: begin
          if (ack_captured && error_captured) begin
            access_error <= 1'b1;
            access_rdata <= 32'd0;
            state <= DONE;
          end else if (ack_captured) begin
            cfg_wdata <= (access_wdata & byte_mask) | (rdata_captured & ~byte_mask);
            cfg_write <= 1'b1;
            state <= ISSUE;
          end else if (!window_open) begin
            access_error <= 1'b1;
            access_rdata <= 32'd0;
            state <= DONE;
          end
        end
        ISSUE: begin
          if (!window_open) begin
            access_error <= 1'b1;
            access_rdata <= 32'd0;
            state <= DONE;
          end else if (!busy_captured) begin
            cfg_req <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_captured) begin
            access_error <= error_captured;
            access_rdata <= rdata_captured;
            state <= ANSWER_HOLD;
          end else if (!window_open) begin
            access_error <= 1'b1;
            access_rdata <= 32'd0;
            state <= DONE;
          end
        end
        // A loss that cut part of the answer at its capture edge shows on
        // power_lost in the second cycle after it at the latest, so the
        // answer is held until then and turned into SLVERR by the loss.
        ANSWER_HOLD, ANSWER_CHECK: begin
          if (power_lost) begin
            access_error <= 1'b1;
            access_rdata <= 32'd0;
          end
          state <= (state == ANSWER_HOLD) ? ANSWER_CHECK : DONE;
        end
        DONE: begin
          if (!access_request)
            state <= IDLE;
        end
      endcase
    end
  end

  assign access_idle = (state == IDLE) & core_up;
  assign access_done = (state == DONE);
  assign port_idle = (state != MERGE_ISSUE) & (state != MERGE_WAIT) & (state != ISSUE) &
                     (state != WAIT_ACK) & ~busy_captured;

  // COMMAND STROBES
  always @(posedge clk) begin
    if (!rst_n) begin
      rearm <= 8'd0;
      clear_lost <= 1'b0;
      log_pop <= 1'b0;
      save_done <= 1'b0;
    end else begin
      rearm <= 8'd0;
      clear_lost <= 1'b0;
      log_pop <= 1'b0;
      save_done <= 1'b0;
      if (state == IDLE && register_write) begin
        if (access_index == INDEX_ARM) begin
          rearm <= access_wdata[7:0];
          clear_lost <= access_wdata[8];
        end
        if (access_index == INDEX_LOG_POP)
          log_pop <= 1'b1;
        if (access_index == INDEX_SAVE_DONE)
          save_done <= 1'b1;
      end
    end
  end

  // The AXI slave answers clk_core registers with SLVERR until this is set,
  // which is one cycle after the reset synchronizer releases.
  always @(posedge clk) begin
    if (!rst_n)
      core_up <= 1'b0;
    else
      core_up <= 1'b1;
  end

endmodule
