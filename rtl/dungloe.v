// Dungloe-CFM top level: the always-on section around the checker partition.

module dungloe (
  input  wire        clk_core,
  input  wire        clk_cfg,
  input  wire        scan_clk,
  input  wire        rst_core_n,
  input  wire        rst_cfg_n,

  input  wire [63:0] trc0_data,
  input  wire        trc0_valid,
  output wire        trc0_credit,
  input  wire [63:0] trc1_data,
  input  wire        trc1_valid,
  output wire        trc1_credit,
  input  wire [63:0] trc2_data,
  input  wire        trc2_valid,
  output wire        trc2_credit,
  input  wire [63:0] trc3_data,
  input  wire        trc3_valid,
  output wire        trc3_credit,
  input  wire [63:0] trc4_data,
  input  wire        trc4_valid,
  output wire        trc4_credit,
  input  wire [63:0] trc5_data,
  input  wire        trc5_valid,
  output wire        trc5_credit,
  input  wire [63:0] trc6_data,
  input  wire        trc6_valid,
  output wire        trc6_credit,
  input  wire [63:0] trc7_data,
  input  wire        trc7_valid,
  output wire        trc7_credit,

  input  wire [15:0] axi_awaddr,
  input  wire        axi_awvalid,
  output wire        axi_awready,
  input  wire [31:0] axi_wdata,
  input  wire [3:0]  axi_wstrb,
  input  wire        axi_wvalid,
  output wire        axi_wready,
  output wire [1:0]  axi_bresp,
  output wire        axi_bvalid,
  input  wire        axi_bready,
  input  wire [15:0] axi_araddr,
  input  wire        axi_arvalid,
  output wire        axi_arready,
  output wire [31:0] axi_rdata,
  output wire [1:0]  axi_rresp,
  output wire        axi_rvalid,
  input  wire        axi_rready,

  output wire [7:0]  flt_core,
  output wire        flt_chk_lost,
  input  wire        pwr_park_req,
  input  wire        pwr_chk_good,
  output wire        pwr_park_ack,
  output wire        chk_ready,

  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // Engine count of the checker partition, reported in the ID register.
  // It must match the checker's own default.
  localparam [7:0] ENGINES = 8'd4;

  // INPUT PORT BUFFERS
  wire         rst_core_pin_n;
  wire         rst_cfg_pin_n;
  wire [511:0] trace_data;
  wire [7:0]   trace_valid;
  wire [15:0]  aw_address;
  wire         aw_valid;
  wire [31:0]  w_data;
  wire [3:0]   w_strb;
  wire         w_valid;
  wire         b_ready;
  wire [15:0]  ar_address;
  wire         ar_valid;
  wire         r_ready;
  wire         park_request_pin;
  wire         chk_good_pin;
  wire         test_mode;
  wire         test_shift;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0]   test_in;            // bits 7:6 feed chains inserted by the flow
  /* verilator lint_on UNUSEDSIGNAL */

  cell_port_buffer #(.WIDTH(1)) u_rst_core_buffer (.a(rst_core_n), .y(rst_core_pin_n));
  cell_port_buffer #(.WIDTH(1)) u_rst_cfg_buffer (.a(rst_cfg_n), .y(rst_cfg_pin_n));

  cell_port_buffer #(.WIDTH(512)) u_trace_data_buffer (
    .a({trc7_data, trc6_data, trc5_data, trc4_data, trc3_data, trc2_data, trc1_data, trc0_data}),
    .y(trace_data)
  );

  cell_port_buffer #(.WIDTH(8)) u_trace_valid_buffer (
    .a({trc7_valid, trc6_valid, trc5_valid, trc4_valid, trc3_valid, trc2_valid, trc1_valid, trc0_valid}),
    .y(trace_valid)
  );

  cell_port_buffer #(.WIDTH(16)) u_awaddr_buffer (.a(axi_awaddr), .y(aw_address));
  cell_port_buffer #(.WIDTH(1)) u_awvalid_buffer (.a(axi_awvalid), .y(aw_valid));
  cell_port_buffer #(.WIDTH(32)) u_wdata_buffer (.a(axi_wdata), .y(w_data));
  cell_port_buffer #(.WIDTH(4)) u_wstrb_buffer (.a(axi_wstrb), .y(w_strb));
  cell_port_buffer #(.WIDTH(1)) u_wvalid_buffer (.a(axi_wvalid), .y(w_valid));
  cell_port_buffer #(.WIDTH(1)) u_bready_buffer (.a(axi_bready), .y(b_ready));
  cell_port_buffer #(.WIDTH(16)) u_araddr_buffer (.a(axi_araddr), .y(ar_address));
  cell_port_buffer #(.WIDTH(1)) u_arvalid_buffer (.a(axi_arvalid), .y(ar_valid));
  cell_port_buffer #(.WIDTH(1)) u_rready_buffer (.a(axi_rready), .y(r_ready));

  cell_port_buffer #(.WIDTH(1)) u_park_req_buffer (.a(pwr_park_req), .y(park_request_pin));
  cell_port_buffer #(.WIDTH(1)) u_chk_good_buffer (.a(pwr_chk_good), .y(chk_good_pin));

  cell_port_buffer #(.WIDTH(1)) u_scan_mode_buffer (.a(scan_mode), .y(test_mode));
  cell_port_buffer #(.WIDTH(1)) u_scan_en_buffer (.a(scan_en), .y(test_shift));
  cell_port_buffer #(.WIDTH(8)) u_scan_in_buffer (.a(scan_in), .y(test_in));

  // CLOCKS
  wire core_clk;
  wire cfg_clk;
  wire checker_clk;
  wire checker_clock_enable;

  cell_clock_mux u_core_clock_mux (
    .clk(clk_core),
    .scan_clk(scan_clk),
    .select(test_mode),
    .clk_out(core_clk)
  );

  cell_clock_mux u_cfg_clock_mux (
    .clk(clk_cfg),
    .scan_clk(scan_clk),
    .select(test_mode),
    .clk_out(cfg_clk)
  );

  cell_clock_gate u_checker_clock_gate (
    .clk(core_clk),
    .enable(checker_clock_enable),
    .test_enable(test_mode),
    .gated_clk(checker_clk)
  );

  // RESETS
  wire core_rst_n;
  wire cfg_rst_n;

  cell_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(rst_core_pin_n),
    .scan_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  cell_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_n(rst_cfg_pin_n),
    .scan_mode(test_mode),
    .rst_sync_n(cfg_rst_n)
  );

  // POWER INPUTS
  /* verilator lint_off UNOPTFLAT */
  wire lost_latched;               // loop through the latch's NAND pair
  /* verilator lint_on UNOPTFLAT */
  wire latch_arm;
  wire power_lost;
  wire park_request;

  aon_lost_latch u_lost_latch (
    .good(chk_good_pin),
    .clear_n(latch_arm),
    .lost(lost_latched)
  );

  cell_sync u_lost_sync (
    .clk(core_clk),
    .d(lost_latched),
    .q(power_lost)
  );

  cell_sync u_park_sync (
    .clk(core_clk),
    .d(park_request_pin),
    .q(park_request)
  );

  // ISOLATION ENABLE
  // The latch cuts the checker off at once when pwr_chk_good falls, before
  // the sequencer has seen it. In scan_mode the clamps are held open.
  wire sequencer_isolate_n;
  wire iso_n;

  assign iso_n = test_mode | (sequencer_isolate_n & ~lost_latched);

  // CHECKER PARTITION
  wire [7:0]  checker_credit;
  wire        checker_reset;
  wire        checker_enable;
  wire        checker_park;
  wire        checker_idle;
  wire        checker_cfg_req;
  wire        checker_cfg_write;
  wire [5:0]  checker_cfg_addr;
  wire [31:0] checker_cfg_wdata;
  wire        checker_cfg_busy;
  wire        checker_cfg_ack;
  wire        checker_cfg_err;
  wire [31:0] checker_cfg_rdata;
  wire [7:0]  checker_rearm;
  wire [7:0]  checker_flag;
  wire        checker_report_valid;
  wire [2:0]  checker_report_core;
  wire [5:0]  checker_report_task;
  wire [3:0]  checker_report_cause;
  wire [27:0] checker_report_source;
  wire [5:0]  checker_scan_out;

  chk_partition u_checker (
    .clk(checker_clk),
    .rst(checker_reset),
    .trc0_data(trace_data[63:0]),
    .trc0_valid(trace_valid[0]),
    .trc0_credit(checker_credit[0]),
    .trc1_data(trace_data[127:64]),
    .trc1_valid(trace_valid[1]),
    .trc1_credit(checker_credit[1]),
    .trc2_data(trace_data[191:128]),
    .trc2_valid(trace_valid[2]),
    .trc2_credit(checker_credit[2]),
    .trc3_data(trace_data[255:192]),
    .trc3_valid(trace_valid[3]),
    .trc3_credit(checker_credit[3]),
    .trc4_data(trace_data[319:256]),
    .trc4_valid(trace_valid[4]),
    .trc4_credit(checker_credit[4]),
    .trc5_data(trace_data[383:320]),
    .trc5_valid(trace_valid[5]),
    .trc5_credit(checker_credit[5]),
    .trc6_data(trace_data[447:384]),
    .trc6_valid(trace_valid[6]),
    .trc6_credit(checker_credit[6]),
    .trc7_data(trace_data[511:448]),
    .trc7_valid(trace_valid[7]),
    .trc7_credit(checker_credit[7]),
    .chk_enable(checker_enable),
    .chk_park(checker_park),
    .chk_idle(checker_idle),
    .cfg_req(checker_cfg_req),
    .cfg_write(checker_cfg_write),
    .cfg_addr(checker_cfg_addr),
    .cfg_wdata(checker_cfg_wdata),
    .cfg_busy(checker_cfg_busy),
    .cfg_ack(checker_cfg_ack),
    .cfg_err(checker_cfg_err),
    .cfg_rdata(checker_cfg_rdata),
    .rpt_rearm(checker_rearm),
    .rpt_flag(checker_flag),
    .rpt_valid(checker_report_valid),
    .rpt_ready(1'b1),
    .rpt_core(checker_report_core),
    .rpt_task(checker_report_task),
    .rpt_cause(checker_report_cause),
    .rpt_source(checker_report_source),
    .scan_mode(test_mode),
    .scan_en(test_shift),
    .scan_in(test_in[5:0]),
    .scan_out(checker_scan_out)
  );

  // ISOLATION CLAMPS
  wire [7:0]  credit_clamped;
  wire        idle_clamped;
  wire        cfg_busy_clamped;
  wire        cfg_ack_clamped;
  wire        cfg_err_clamped;
  wire [31:0] cfg_rdata_clamped;
  wire [7:0]  flag_clamped;
  wire        report_valid_clamped;
  wire [2:0]  report_core_clamped;
  wire [5:0]  report_task_clamped;
  wire [3:0]  report_cause_clamped;
  wire [27:0] report_source_clamped;
  wire [5:0]  scan_out_clamped;

  cell_clamp #(.WIDTH(8)) u_credit_clamp (.data(checker_credit), .iso_n(iso_n), .clamped(credit_clamped));
  cell_clamp #(.WIDTH(1)) u_idle_clamp (.data(checker_idle), .iso_n(iso_n), .clamped(idle_clamped));
  cell_clamp #(.WIDTH(1)) u_cfg_busy_clamp (.data(checker_cfg_busy), .iso_n(iso_n), .clamped(cfg_busy_clamped));
  cell_clamp #(.WIDTH(1)) u_cfg_ack_clamp (.data(checker_cfg_ack), .iso_n(iso_n), .clamped(cfg_ack_clamped));
  cell_clamp #(.WIDTH(1)) u_cfg_err_clamp (.data(checker_cfg_err), .iso_n(iso_n), .clamped(cfg_err_clamped));
  cell_clamp #(.WIDTH(32)) u_cfg_rdata_clamp (.data(checker_cfg_rdata), .iso_n(iso_n), .clamped(cfg_rdata_clamped));
  cell_clamp #(.WIDTH(8)) u_flag_clamp (.data(checker_flag), .iso_n(iso_n), .clamped(flag_clamped));
  cell_clamp #(.WIDTH(1)) u_report_valid_clamp (.data(checker_report_valid), .iso_n(iso_n), .clamped(report_valid_clamped));
  cell_clamp #(.WIDTH(3)) u_report_core_clamp (.data(checker_report_core), .iso_n(iso_n), .clamped(report_core_clamped));
  cell_clamp #(.WIDTH(6)) u_report_task_clamp (.data(checker_report_task), .iso_n(iso_n), .clamped(report_task_clamped));
  cell_clamp #(.WIDTH(4)) u_report_cause_clamp (.data(checker_report_cause), .iso_n(iso_n), .clamped(report_cause_clamped));
  cell_clamp #(.WIDTH(28)) u_report_source_clamp (.data(checker_report_source), .iso_n(iso_n), .clamped(report_source_clamped));
  cell_clamp #(.WIDTH(6)) u_scan_out_clamp (.data(checker_scan_out), .iso_n(iso_n), .clamped(scan_out_clamped));

  // POWER SEQUENCER
  wire save_enable;
  wire save_done;
  wire port_idle;
  wire checker_ready;
  wire park_ack;
  wire save_wait;
  wire check_enable_clear;
  wire lost_hold;
  wire checker_live;
  wire credit_stop;
  wire credit_resync;
  wire lost_status;

  aon_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .park_request(park_request),
    .power_lost(power_lost),
    .save_enable(save_enable),
    .save_done(save_done),
    .checker_idle(idle_clamped),
    .port_idle(port_idle),
    .checker_reset(checker_reset),
    .clock_enable(checker_clock_enable),
    .isolate_n(sequencer_isolate_n),
    .park(checker_park),
    .ready(checker_ready),
    .park_ack(park_ack),
    .save_wait(save_wait),
    .check_enable_clear(check_enable_clear),
    .latch_arm(latch_arm),
    .lost_hold(lost_hold),
    .checker_live(checker_live),
    .credit_stop(credit_stop),
    .credit_resync(credit_resync)
  );

  // The pin follows the latch at once while it is armed, and the sequencer
  // holds it from the loss until the wake has completed. STATUS.LOST and
  // FAULT.LOST take the synchronized copy.
  assign lost_status = lost_hold | (power_lost & latch_arm);

  // CREDITS
  wire [7:0]  credit_pulse;
  wire [55:0] credit_count;

  genvar stream;
  generate
    for (stream = 0; stream < 8; stream = stream + 1) begin : g_credit
      aon_credit u_credit (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .checker_credit(credit_clamped[stream]),
        .record_valid(trace_valid[stream]),
        .stop(credit_stop),
        .resync(credit_resync),
        .credit(credit_pulse[stream]),
        .count(credit_count[7 * stream +: 7])
      );
    end
  endgenerate

  // FAULT REGISTER AND LOG
  wire [7:0]  fault;
  wire        fault_lost;
  wire        clear_lost;
  wire        log_pop;
  wire [4:0]  log_count;
  wire        log_overflow;
  wire        head_valid;
  wire [2:0]  head_core;
  wire [5:0]  head_task;
  wire [3:0]  head_cause;
  wire [27:0] head_source;

  aon_fault_log u_fault_log (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .fault_flag(flag_clamped),
    .report_valid(report_valid_clamped),
    .report_core(report_core_clamped),
    .report_task(report_task_clamped),
    .report_cause(report_cause_clamped),
    .report_source(report_source_clamped),
    .rearm(checker_rearm),
    .clear_lost(clear_lost),
    .lost(lost_status),
    .power_lost(power_lost),
    .pop(log_pop),
    .fault(fault),
    .fault_lost(fault_lost),
    .log_count(log_count),
    .log_overflow(log_overflow),
    .head_valid(head_valid),
    .head_core(head_core),
    .head_task(head_task),
    .head_cause(head_cause),
    .head_source(head_source)
  );

  // AXI4-LITE SLAVE
  wire        local_write;
  wire [1:0]  local_index;
  wire [1:0]  local_wdata;
  wire        local_lane_enable;
  wire [31:0] local_rdata;
  wire        core_request;
  wire        core_write;
  wire        core_window;
  wire [5:0]  core_index;
  wire [31:0] core_wdata;
  wire [3:0]  core_wstrb;
  wire        core_up;
  wire        core_idle;
  wire        core_done;
  wire        core_error;
  wire [31:0] core_rdata;
  wire        aw_ready;
  wire        w_ready;
  wire [1:0]  b_resp;
  wire        b_valid;
  wire        ar_ready;
  wire [31:0] r_data;
  wire [1:0]  r_resp;
  wire        r_valid;

  aon_axi_slave u_axi_slave (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .reset_pin_n(rst_cfg_pin_n),
    .axi_awaddr(aw_address),
    .axi_awvalid(aw_valid),
    .axi_awready(aw_ready),
    .axi_wdata(w_data),
    .axi_wstrb(w_strb),
    .axi_wvalid(w_valid),
    .axi_wready(w_ready),
    .axi_bresp(b_resp),
    .axi_bvalid(b_valid),
    .axi_bready(b_ready),
    .axi_araddr(ar_address),
    .axi_arvalid(ar_valid),
    .axi_arready(ar_ready),
    .axi_rdata(r_data),
    .axi_rresp(r_resp),
    .axi_rvalid(r_valid),
    .axi_rready(r_ready),
    .local_write(local_write),
    .local_index(local_index),
    .local_wdata(local_wdata),
    .local_lane_enable(local_lane_enable),
    .local_rdata(local_rdata),
    .core_request(core_request),
    .core_write(core_write),
    .core_window(core_window),
    .core_index(core_index),
    .core_wdata(core_wdata),
    .core_wstrb(core_wstrb),
    .core_up(core_up),
    .core_idle(core_idle),
    .core_done(core_done),
    .core_error(core_error),
    .core_rdata(core_rdata)
  );

  // CLK_CFG REGISTERS
  wire check_enable;

  aon_cfg_registers #(.ENGINES(ENGINES)) u_cfg_registers (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .write_strobe(local_write),
    .index(local_index),
    .wdata(local_wdata),
    .lane_enable(local_lane_enable),
    .rdata(local_rdata),
    .check_enable_clear(check_enable_clear),
    .ready(checker_ready),
    .parked(park_ack),
    .lost(lost_status),
    .save_wait(save_wait),
    .check_enable(check_enable),
    .save_enable(save_enable)
  );

  // The checker keeps checking while a park drains it, so its enable is
  // CHECK_EN while it is live rather than STATUS.ENABLED, which falls with
  // chk_ready at the start of the park.
  assign checker_enable = check_enable & checker_live;

  // CLK_CORE REGISTERS AND CHECKER WINDOW
  aon_core_registers u_core_registers (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .access_request(core_request),
    .access_write(core_write),
    .access_window(core_window),
    .access_index(core_index),
    .access_wdata(core_wdata),
    .access_wstrb(core_wstrb),
    .access_idle(core_idle),
    .access_done(core_done),
    .access_error(core_error),
    .access_rdata(core_rdata),
    .core_up(core_up),
    .fault(fault),
    .fault_lost(fault_lost),
    .log_count(log_count),
    .log_overflow(log_overflow),
    .head_valid(head_valid),
    .head_core(head_core),
    .head_task(head_task),
    .head_cause(head_cause),
    .head_source(head_source),
    .credit_count(credit_count),
    .rearm(checker_rearm),
    .clear_lost(clear_lost),
    .log_pop(log_pop),
    .save_done(save_done),
    .window_open(checker_live),
    .power_lost(power_lost),
    .port_idle(port_idle),
    .cfg_req(checker_cfg_req),
    .cfg_write(checker_cfg_write),
    .cfg_addr(checker_cfg_addr),
    .cfg_wdata(checker_cfg_wdata),
    .cfg_busy(cfg_busy_clamped),
    .cfg_ack(cfg_ack_clamped),
    .cfg_err(cfg_err_clamped),
    .cfg_rdata(cfg_rdata_clamped)
  );

  // OUTPUT PORT BUFFERS
  // Ready and valid outputs of clk_core logic are also cut by the reset pin.
  wire [7:0] trace_credit;
  wire       lost_pin;
  wire       park_ack_pin;
  wire       ready_pin;
  wire [7:0] test_out;

  assign trace_credit = credit_pulse & {8{rst_core_pin_n}};
  assign lost_pin = lost_hold | (lost_latched & latch_arm);
  assign park_ack_pin = park_ack & rst_core_pin_n;
  assign ready_pin = checker_ready & rst_core_pin_n;

  // Chains 6 and 7 of the always-on registers are inserted by the flow. The
  // checker's chain ends are data flops without reset, so outside scan_mode
  // their outputs are held low rather than passed to the pins as unknowns.
  assign test_out = {2'b00, scan_out_clamped & {6{test_mode}}};

  cell_port_buffer #(.WIDTH(8)) u_trace_credit_buffer (
    .a(trace_credit),
    .y({trc7_credit, trc6_credit, trc5_credit, trc4_credit, trc3_credit, trc2_credit, trc1_credit, trc0_credit})
  );

  cell_port_buffer #(.WIDTH(1)) u_awready_buffer (.a(aw_ready), .y(axi_awready));
  cell_port_buffer #(.WIDTH(1)) u_wready_buffer (.a(w_ready), .y(axi_wready));
  cell_port_buffer #(.WIDTH(2)) u_bresp_buffer (.a(b_resp), .y(axi_bresp));
  cell_port_buffer #(.WIDTH(1)) u_bvalid_buffer (.a(b_valid), .y(axi_bvalid));
  cell_port_buffer #(.WIDTH(1)) u_arready_buffer (.a(ar_ready), .y(axi_arready));
  cell_port_buffer #(.WIDTH(32)) u_rdata_buffer (.a(r_data), .y(axi_rdata));
  cell_port_buffer #(.WIDTH(2)) u_rresp_buffer (.a(r_resp), .y(axi_rresp));
  cell_port_buffer #(.WIDTH(1)) u_rvalid_buffer (.a(r_valid), .y(axi_rvalid));

  cell_port_buffer #(.WIDTH(8)) u_flt_core_buffer (.a(fault), .y(flt_core));
  cell_port_buffer #(.WIDTH(1)) u_flt_lost_buffer (.a(lost_pin), .y(flt_chk_lost));
  cell_port_buffer #(.WIDTH(1)) u_park_ack_buffer (.a(park_ack_pin), .y(pwr_park_ack));
  cell_port_buffer #(.WIDTH(1)) u_chk_ready_buffer (.a(ready_pin), .y(chk_ready));

  cell_port_buffer #(.WIDTH(8)) u_scan_out_buffer (.a(test_out), .y(scan_out));

endmodule

