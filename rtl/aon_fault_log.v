// Fault register, LOST flag and 16-entry fault log.
module aon_fault_log (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  fault_flag,     // clamped rpt_flag
  input  wire        report_valid,   // clamped report channel
  input  wire [2:0]  report_core,
  input  wire [5:0]  report_task,
  input  wire [3:0]  report_cause,
  input  wire [27:0] report_source,
  input  wire [7:0]  rearm,          // ARM bits 7:0, one cycle, also rpt_rearm
  input  wire        clear_lost,     // ARM bit 8
  input  wire        lost,           // STATUS.LOST
  input  wire        power_lost,     // synchronized lost latch
  input  wire        pop,            // LOG_POP write
  output reg  [7:0]  fault,
  output reg         fault_lost,
  output reg  [4:0]  log_count,
  output reg         log_overflow,
  output wire        head_valid,
  output wire [2:0]  head_core,
  output wire [5:0]  head_task,
  output wire [3:0]  head_cause,
  output wire [27:0] head_source
);

  reg [40:0] entry [0:15];
  reg [3:0]  head;
  reg [3:0]  tail;
  reg        report_captured;
  reg [40:0] entry_captured;
  reg        report_held;
  reg [40:0] entry_held;
  reg        report_checked;
  reg [40:0] entry_checked;

  wire        report_kept;
  wire        log_full;
  wire        pop_entry;
  wire        push_entry;
  wire [40:0] head_entry;

  // FAULT REGISTER
  // rpt_flag is still high in the cycle of rpt_rearm and falls at the next
  // edge, so it is masked in that cycle to keep it from setting the bit again.
  always @(posedge clk) begin
    if (!rst_n)
      fault <= 8'd0;
    else
      fault <= (fault | fault_flag) & ~rearm;
  end

  always @(posedge clk) begin
    if (!rst_n)
      fault_lost <= 1'b0;
    else if (lost)
      fault_lost <= 1'b1;
    else if (clear_lost)
      fault_lost <= 1'b0;
  end

  // REPORT CAPTURE
  // Isolation can cut the report channel at any edge, so the channel is
  // taken into one register per bit before any logic uses it. The data is
  // masked by its valid because the checker's report registers have no
  // reset.
  always @(posedge clk) begin
    if (!rst_n)
      report_captured <= 1'b0;
    else
      report_captured <= report_valid;
  end

  always @(posedge clk) begin
    entry_captured <= {report_source, report_cause, report_task, report_core} & {41{report_valid}};
  end

  // REPORT HOLD
  // A loss that cut part of a report at its capture edge has reached
  // power_lost two edges later at the latest, so the report is held over
  // those two edges and dropped if power_lost is high after either. Its
  // FAULT bit comes through fault_flag and is not delayed.
  always @(posedge clk) begin
    if (!rst_n) begin
      report_held <= 1'b0;
      report_checked <= 1'b0;
    end else begin
      report_held <= report_captured;
      report_checked <= report_held & ~power_lost;
    end
  end

  always @(posedge clk) begin
    entry_held <= entry_captured;
    entry_checked <= entry_held;
  end

  assign report_kept = report_checked & ~power_lost;

  // LOG POINTERS
  assign log_full = log_count[4];
  assign pop_entry = pop & (log_count != 5'd0);
  assign push_entry = report_kept & (~log_full | pop_entry);

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      log_count <= 5'd0;
    end else begin
      head <= head + {3'd0, pop_entry};
      tail <= tail + {3'd0, push_entry};
      log_count <= log_count + {4'd0, push_entry} - {4'd0, pop_entry};
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      log_overflow <= 1'b0;
    else if (report_kept && !push_entry)
      log_overflow <= 1'b1;
    else if (pop)
      log_overflow <= 1'b0;
  end

  // LOG STORAGE
  always @(posedge clk) begin
    if (push_entry)
      entry[tail] <= entry_checked;
  end

  // The storage has no reset, so the head is read as zero when the log is
  // empty.
  assign head_valid = (log_count != 5'd0);
  assign head_entry = entry[head] & {41{head_valid}};
  assign head_core = head_entry[2:0];
  assign head_task = head_entry[8:3];
  assign head_cause = head_entry[12:9];
  assign head_source = head_entry[40:13];

endmodule
