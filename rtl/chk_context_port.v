// Single port of the context store, shared by switch-in reads, write-backs and configuration.
module chk_context_port (
    input  wire         clk,
    input  wire         rst,

    // SWITCH-IN READS
    input  wire [7:0]   read_req,
    input  wire [47:0]  read_task,
    input  wire [7:0]   read_cancel,
    output reg          resp_valid,
    output reg  [2:0]   resp_core,

    // WRITE-BACKS
    input  wire [7:0]   write_req,
    input  wire [47:0]  write_task,
    input  wire [751:0] write_data,
    input  wire [239:0] write_top,
    output wire [7:0]   write_full,
    output wire [7:0]   write_full_next,
    output wire [47:0]  pending_task,
    output wire [351:0] pending_data,   // node, depth and top entries per slot

    // OWNERSHIP
    input  wire [7:0]   owner,
    input  wire [47:0]  owner_task,
    input  wire [7:0]   claim,          // switches not yet seen in owner
    input  wire [47:0]  claim_task,

    // CONFIGURATION
    input  wire         cfg_req,
    input  wire         cfg_write,
    input  wire [5:0]   cfg_task,
    input  wire [93:0]  cfg_wdata,
    output wire         cfg_ack,
    output reg          cfg_err,
    output wire         cfg_hold,       // switches to cfg_task wait

    // HOT STATE WRITE
    output wire         hot_write,
    output wire         hot_write_valid,
    output wire [5:0]   hot_write_task,
    output wire [43:0]  hot_write_data,

    // STORE
    output wire         store_ce,
    output wire         store_we,
    output wire [5:0]   store_addr,
    output wire [93:0]  store_wdata,

    output wire         idle
);

  genvar c;
  genvar t;

  // Precedence of eight slots for a round robin that starts at the one-hot
  // first: bit 8 * j + i says that slot j goes before slot i.
  function [63:0] precedence;
    input [7:0] first;
    integer     p;
    integer     j;
    integer     i;
    begin
      precedence = 64'd0;
      for (p = 0; p < 8; p = p + 1) begin
        for (j = 0; j < 8; j = j + 1) begin
          for (i = 0; i < 8; i = i + 1) begin
            if (first[p] & (((j - p) & 7) < ((i - p) & 7))) begin
              precedence[8 * j + i] = 1'b1;
            end
          end
        end
      end
    end
  endfunction

  function [7:0] pick;
    input [7:0]  request;
    input [63:0] order;
    integer      i;
    integer      j;
    reg          blocked;
    begin
      for (i = 0; i < 8; i = i + 1) begin
        blocked = 1'b0;
        for (j = 0; j < 8; j = j + 1) begin
          blocked = blocked | (request[j] & order[8 * j + i]);
        end
        pick[i] = request[i] & ~blocked;
      end
    end
  endfunction

  function [2:0] encode;
    input [7:1] onehot;
    begin
      encode[0] = onehot[1] | onehot[3] | onehot[5] | onehot[7];
      encode[1] = onehot[2] | onehot[3] | onehot[6] | onehot[7];
      encode[2] = onehot[4] | onehot[5] | onehot[6] | onehot[7];
    end
  endfunction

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

  // SLOTS
  // One read and one write-back slot per core. An engine never leaves a task while
  // its read is pending or its write slot is full, so neither slot is ever overwritten.
  reg  [7:0]   read_valid;
  reg  [47:0]  read_slot_task;
  reg  [7:0]   write_valid;
  reg  [47:0]  write_slot_task;
  reg  [751:0] write_slot_data;
  reg  [239:0] write_slot_top;

  // SELECTION
  // A read of a task waits for that task's pending write-back, which goes first.
  // Each round robin keeps its order as a precedence matrix.
  localparam [63:0] START = precedence(8'd1);

  reg  [63:0] read_order;
  reg  [63:0] write_order;
  wire [7:0]  read_ready;
  reg         cfg_turn;    // reads wait for the configuration port
  reg         cfg_force;   // the configuration port goes

  generate
    for (c = 0; c < 8; c = c + 1) begin : g_ready
      wire [7:0] blocked;
      for (t = 0; t < 8; t = t + 1) begin : g_slot
        assign blocked[t] = write_valid[t] & (write_slot_task[6 * t +: 6] == read_slot_task[6 * c +: 6]);
      end
      assign read_ready[c] = read_valid[c] & ~cfg_turn & ~(|blocked);
    end
  endgenerate

  wire [7:0] read_select   = pick(read_ready, read_order);
  wire [7:0] write_select  = pick(write_valid, write_order);
  wire [2:0] read_index    = encode(read_select[7:1]);
  wire       read_go       = |read_ready;
  wire       write_waiting = |write_valid;
  wire       write_go      = ~read_go & write_waiting & ~cfg_force;

  reg  [5:0]  read_task_selected;
  reg  [5:0]  write_task_selected;
  reg  [93:0] write_data_selected;
  reg  [43:0] pending_selected;
  integer     n;

  always @(*) begin
    read_task_selected = 6'd0;
    write_task_selected = 6'd0;
    write_data_selected = 94'd0;
    pending_selected = 44'd0;
    for (n = 0; n < 8; n = n + 1) begin
      read_task_selected = read_task_selected | ({6{read_select[n]}} & read_slot_task[6 * n +: 6]);
      write_task_selected = write_task_selected | ({6{write_select[n]}} & write_slot_task[6 * n +: 6]);
      write_data_selected = write_data_selected | ({94{write_select[n]}} & write_slot_data[94 * n +: 94]);
      pending_selected = pending_selected | ({44{write_select[n]}} & pending_data[44 * n +: 44]);
    end
  end

  // CONFIGURATION
  // A switch to the task that is still on its way to the owner view holds
  // a context write back, so that the write is either refused or seen by
  // the switch. A read needs no such wait, and a refused write needs no
  // store cycle.
  reg  [7:0] owner_hit;
  reg  [7:0] claim_hit;
  reg  [7:0] slot_hit;
  reg        cfg_issued;
  reg  [3:0] cfg_wait;
  integer    o;

  wire [7:0] turn_drain = {8{cfg_turn & ~cfg_force}} & write_select;

  always @(*) begin
    for (o = 0; o < 8; o = o + 1) begin
      owner_hit[o] = owner[o] & (owner_task[6 * o +: 6] == cfg_task);
      claim_hit[o] = claim[o] & (claim_task[6 * o +: 6] == cfg_task);
      slot_hit[o] = write_req[o] ? (write_task[6 * o +: 6] == cfg_task)
                                 : write_valid[o] & ~turn_drain[o] & (write_slot_task[6 * o +: 6] == cfg_task);
    end
  end

  wire refused     = cfg_write & (|owner_hit);
  wire cfg_pending = cfg_req & ~cfg_issued;
  wire cfg_free    = ~read_go & ~write_waiting;
  wire cfg_go      = cfg_pending & (cfg_force | cfg_free | refused) & ~(cfg_write & (|claim_hit));
  wire cfg_waiting = cfg_pending & ~cfg_go;

  always @(posedge clk) begin
    if (rst) begin
      cfg_issued <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      cfg_issued <= cfg_go;
      cfg_err <= cfg_go & refused;
    end
  end

  assign cfg_ack = cfg_issued;

  // CONFIGURATION TURN
  // A command that has waited HOLD_WAIT cycles makes switches to a written
  // task wait, so that no claim of it is left two cycles later. From
  // TURN_WAIT cycles on the reads wait, and the command goes. When a
  // write-back of its task is queued, that write-back goes first and the
  // command one cycle later, so that the write-back keeps its order. The
  // slot prediction leaves out a drain outside the turn, because write_go
  // waits for the read selection, and at worst gives the turn's first
  // cycle to a write-back that has already gone.
  localparam [3:0] HOLD_WAIT = 4'd6;
  localparam [3:0] TURN_WAIT = HOLD_WAIT + 4'd2;

  wire turn_next  = cfg_waiting & (cfg_wait >= TURN_WAIT - 4'd1);
  wire drain_next = turn_next & (|slot_hit);

  always @(posedge clk) begin
    if (rst | ~cfg_waiting) begin
      cfg_wait <= 4'd0;
    end else begin
      cfg_wait <= cfg_wait + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      cfg_turn <= 1'b0;
      cfg_force <= 1'b0;
    end else begin
      cfg_turn <= turn_next;
      cfg_force <= turn_next & ~(|slot_hit);
    end
  end

  // HOT STATE WRITE
  // A drained write-back and a configuration write reach the hot state through the
  // same port as the store, so the two stay identical.
  wire [3:0]  cfg_depth = cfg_wdata[83:80];
  wire [43:0] cfg_hot   = {stack_entry(cfg_wdata[79:0], cfg_depth - 4'd3),
                           stack_entry(cfg_wdata[79:0], cfg_depth - 4'd2),
                           stack_entry(cfg_wdata[79:0], cfg_depth - 4'd1),
                           cfg_depth,
                           cfg_wdata[93:84]};

  wire cfg_hot_write = cfg_go & cfg_write & ~refused;

  assign cfg_hold        = cfg_hot_write | (cfg_pending & cfg_write & (cfg_wait >= HOLD_WAIT));
  assign hot_write       = write_go | cfg_hot_write;
  assign hot_write_valid = ~write_go;
  assign hot_write_task  = store_addr;
  // Data and address muxes are steered by the slot registers and the turn
  // flag rather than by write_go, which waits for the read selection. The
  // configuration port goes only when every write slot is empty or in its
  // own turn, and a read ignores them.
  wire        write_steer = write_waiting & ~cfg_force;

  assign hot_write_data  = write_steer ? pending_selected : cfg_hot;

  // STORE ACCESS
  assign store_ce    = read_go | write_go | (cfg_go & ~refused);
  assign store_we    = ~read_go & (write_go | cfg_write);
  assign store_addr  = read_go     ? read_task_selected
                     : write_steer ? write_task_selected
                     : cfg_task;
  assign store_wdata = write_steer ? write_data_selected : cfg_wdata;

  always @(posedge clk) begin
    if (rst) begin
      resp_valid <= 1'b0;
      read_order <= START;
      write_order <= START;
    end else begin
      resp_valid <= read_go;
      if (read_go) begin
        read_order <= precedence({read_select[6:0], read_select[7]});
      end
      if (drain_next) begin
        write_order <= precedence(slot_hit);
      end else if (write_go) begin
        write_order <= precedence({write_select[6:0], write_select[7]});
      end
    end
  end

  always @(posedge clk) begin
    if (read_go) begin
      resp_core <= read_index;
    end
  end

  // SLOT UPDATE
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_update
      always @(posedge clk) begin
        if (rst | read_cancel[c]) begin
          read_valid[c] <= 1'b0;
        end else if (read_req[c]) begin
          read_valid[c] <= 1'b1;
        end else if (read_go & read_select[c]) begin
          read_valid[c] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (read_req[c]) begin
          read_slot_task[6 * c +: 6] <= read_task[6 * c +: 6];
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          write_valid[c] <= 1'b0;
        end else if (write_req[c]) begin
          write_valid[c] <= 1'b1;
        end else if (write_go & write_select[c]) begin
          write_valid[c] <= 1'b0;
        end
      end

      // The engine looks one cycle ahead without the drain of this cycle,
      // which at worst holds a switch back by one slot.
      assign write_full_next[c] = write_req[c] | write_valid[c];

      always @(posedge clk) begin
        if (write_req[c]) begin
          write_slot_task[6 * c +: 6] <= write_task[6 * c +: 6];
          write_slot_data[94 * c +: 94] <= write_data[94 * c +: 94];
          write_slot_top[30 * c +: 30] <= write_top[30 * c +: 30];
        end
      end
    end
  endgenerate

  generate
    for (c = 0; c < 8; c = c + 1) begin : g_pending_data
      assign pending_data[44 * c +: 44] = {write_slot_top[30 * c +: 30], write_slot_data[94 * c + 80 +: 4], write_slot_data[94 * c + 84 +: 10]};
    end
  endgenerate

  assign write_full   = write_valid;
  assign pending_task = write_slot_task;
  assign idle       = ~(|read_valid) & ~(|write_valid);

endmodule
