// Power sequencer of the checker partition: park, wake and loss of VDD_CHK.
module aon_sequencer (
  input  wire clk,
  input  wire rst_n,
  input  wire park_request,        // synchronized pwr_park_req
  input  wire power_lost,          // synchronized lost latch
  input  wire save_enable,         // CTRL.SAVE
  input  wire save_done,           // SAVE_DONE write
  input  wire checker_idle,        // clamped chk_idle
  input  wire port_idle,           // no checker window access in flight
  output reg  checker_reset,
  output reg  clock_enable,
  output reg  isolate_n,
  output reg  park,
  output reg  ready,
  output reg  park_ack,
  output reg  save_wait,
  output reg  check_enable_clear,
  output reg  latch_arm,           // clear_n of the lost latch
  output reg  lost_hold,
  output reg  checker_live,        // out of reset and not isolated
  output reg  credit_stop,
  output reg  credit_resync
);

  localparam [3:0] OFF          = 4'd0;
  localparam [3:0] WAKE_HOLD    = 4'd1;
  localparam [3:0] WAKE_RELEASE = 4'd2;
  localparam [3:0] RUN          = 4'd3;
  localparam [3:0] PARK_START   = 4'd4;
  localparam [3:0] DRAIN        = 4'd5;
  localparam [3:0] SAVE_WAIT    = 4'd6;
  localparam [3:0] FLUSH        = 4'd7;
  localparam [3:0] ISOLATE      = 4'd8;
  localparam [3:0] PARKED       = 4'd9;
  localparam [3:0] LOSS         = 4'd10;

  // The reset is held for 17 cycles, so the gated clock gives the checker
  // 16 edges with rst high after the gate opens.
  localparam [4:0] HOLD_LAST = 5'd16;

  // Isolation is held for two cycles before the park completes. A fall of
  // pwr_chk_good before the isolation has then passed the loss synchronizer,
  // so it ends the park as a loss.
  localparam [4:0] ISOLATE_LAST = 5'd1;

  reg [3:0] state;
  reg [3:0] state_next;
  reg [4:0] hold_count;
  reg       idle_captured;

  // IDLE CAPTURE
  // Isolation can cut chk_idle at any edge, so it passes one register
  // before it decides the state and every registered output.
  always @(posedge clk) begin
    if (!rst_n)
      idle_captured <= 1'b0;
    else
      idle_captured <= checker_idle;
  end

  // NEXT STATE
  always @(*) begin
    state_next = state;
    case (state)
      OFF: begin
        if (park_request)
          state_next = PARKED;
        else if (!power_lost)
          state_next = WAKE_HOLD;
      end
      PARKED: begin
        if (!park_request && !power_lost)
          state_next = WAKE_HOLD;
      end
      WAKE_HOLD: begin
        if (power_lost)
          state_next = LOSS;
        else if (hold_count == HOLD_LAST)
          state_next = WAKE_RELEASE;
      end
      WAKE_RELEASE: begin
        if (power_lost)
          state_next = LOSS;
        else
          state_next = RUN;
      end
      RUN: begin
        if (power_lost)
          state_next = LOSS;
        else if (park_request)
          state_next = PARK_START;
      end
      PARK_START: begin
        if (power_lost)
          state_next = LOSS;
        else
          state_next = DRAIN;
      end
      DRAIN: begin
        if (power_lost)
          state_next = LOSS;
        else if (idle_captured && port_idle && save_enable)
          state_next = SAVE_WAIT;
        else if (idle_captured && port_idle)
          state_next = ISOLATE;
      end
      SAVE_WAIT: begin
        if (power_lost)
          state_next = LOSS;
        else if (save_done)
          state_next = FLUSH;
      end
      FLUSH: begin
        if (power_lost)
          state_next = LOSS;
        else if (port_idle)
          state_next = ISOLATE;
      end
      ISOLATE: begin
        if (power_lost)
          state_next = LOSS;
        else if (hold_count == ISOLATE_LAST)
          state_next = PARKED;
      end
      LOSS: begin
        state_next = OFF;
      end
      default: begin
        state_next = OFF;
      end
    endcase
  end

  // STATE AND HOLD COUNTER
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= OFF;
      hold_count <= 5'd0;
    end else begin
      state <= state_next;
      if (state_next == state && (state == WAKE_HOLD || state == ISOLATE))
        hold_count <= hold_count + 5'd1;
      else
        hold_count <= 5'd0;
    end
  end

  // REGISTERED OUTPUTS
  always @(posedge clk) begin
    if (!rst_n) begin
      checker_reset <= 1'b1;
      clock_enable <= 1'b0;
      isolate_n <= 1'b0;
      park <= 1'b0;
      ready <= 1'b0;
      park_ack <= 1'b0;
      save_wait <= 1'b0;
      check_enable_clear <= 1'b1;
      latch_arm <= 1'b0;
      checker_live <= 1'b0;
      credit_stop <= 1'b0;
      credit_resync <= 1'b0;
    end else begin
      checker_reset <= (state_next == OFF) || (state_next == WAKE_HOLD) || (state_next == ISOLATE) ||
                       (state_next == PARKED) || (state_next == LOSS);
      clock_enable <= (state_next != OFF) && (state_next != PARKED) && (state_next != LOSS);
      isolate_n <= (state_next == RUN) || (state_next == PARK_START) || (state_next == DRAIN) ||
                   (state_next == SAVE_WAIT) || (state_next == FLUSH);
      park <= (state_next == PARK_START) || (state_next == DRAIN) || (state_next == SAVE_WAIT) ||
              (state_next == FLUSH);
      ready <= (state_next == RUN);
      park_ack <= (state_next == PARKED);
      save_wait <= (state_next == SAVE_WAIT);
      check_enable_clear <= (state_next == OFF) || (state_next == WAKE_HOLD) || (state_next == WAKE_RELEASE) ||
                            (state_next == ISOLATE) || (state_next == PARKED) || (state_next == LOSS);
      latch_arm <= (state_next != OFF) && (state_next != PARKED);
      checker_live <= (state_next == RUN) || (state_next == PARK_START) || (state_next == DRAIN) ||
                      (state_next == SAVE_WAIT) || (state_next == FLUSH);
      credit_stop <= (state_next == PARK_START) || (state_next == DRAIN) || (state_next == SAVE_WAIT) ||
                     (state_next == FLUSH) || (state_next == ISOLATE) || (state_next == PARKED);
      credit_resync <= (state_next == WAKE_RELEASE);
    end
  end

  // LOST FLAG
  // Set one cycle before latch_arm falls, so the flt_chk_lost pin, which ORs
  // the two, does not glitch low between them.
  always @(posedge clk) begin
    if (!rst_n)
      lost_hold <= 1'b0;
    else if (state_next == LOSS)
      lost_hold <= 1'b1;
    else if (state_next == RUN)
      lost_hold <= 1'b0;
  end

endmodule
