// Hoodoo-CORR range correlator

module hoodoo_corr #(
  parameter int LAGS = 40
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  input  logic        period_start,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [47:0] res_data,
  output logic [5:0]  res_lag,
  output logic [1:0]  res_tx,
  output logic [1:0]  res_slot,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int TAG_W = 11;

  logic        core_rst_n;
  logic        reg_rst_n;

  logic        access_valid;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_commit;
  logic        access_done;
  logic [31:0] access_rdata;

  logic        run;
  logic [4:0]  code_len;
  logic [3:0]  repeat_count;
  logic [10:0] align_offset;

  logic        flag;
  logic        period_boundary;
  logic        overflow;
  logic        depart;
  logic [4:0]  held_samples;
  logic [11:0] period_samples;
  logic        arrival_restart;
  logic        issue_take;

  logic        issue_valid;
  logic [7:0]  issue_i;
  logic [7:0]  issue_q;
  logic [3:0]  issue_chip;
  logic        issue_start;
  logic        issue_end;
  logic        issue_live;
  logic        flush;
  logic        tag_valid;
  logic [TAG_W-1:0] tag;

  logic        dump_valid;
  logic [4*28-1:0] dump_data;
  logic [TAG_W-1:0] dump_tag;

  logic        code_mem_enable;
  logic        code_mem_write;
  logic [7:0]  code_mem_addr;
  logic [31:0] code_mem_wdata;
  logic [31:0] code_mem_rdata;

  logic        code_req;
  logic        code_we;
  logic [7:0]  code_addr;
  logic [31:0] code_wdata;
  logic        code_done;
  logic [31:0] code_rdata;

  logic [3:0]  win_valid;
  logic [1:0]  win_op;
  logic        win_rail;
  logic [7:0]  win_addr;
  logic [23:0] win_wdata;
  logic [3:0]  win_done;
  logic [23:0] win_rdata [4];

  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [23:0] rd_data_i [4];
  logic [23:0] rd_data_q [4];

  logic        readout_start;
  logic [1:0]  readout_slot;
  logic        readout_issued;
  logic        readout_done;
  logic [1:0]  readout_done_slot;
  logic        res_fire;

  // Take the grant and slot completion from lane 0 only
  // Every lane receives the same dumps in the same cycles, and window
  // operations, which reach a single lane, are accepted only while the
  // readout is idle. The tag valid of the array equals its dump valid.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        dump_tag_valid;
  logic [3:0]  rd_grant;
  logic [3:0]  slot_done;
  logic [1:0]  slot_done_id [4];
  /* verilator lint_on UNUSEDSIGNAL */

  logic        sample_issued;
  logic        align_error;
  logic        overrun;
  logic        aligned;
  logic [3:0]  slot_busy;

  // Synchronize the resets
  corr_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  corr_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // Bridge the register port
  corr_reg_bridge u_bridge (
    .clk_reg        (clk_reg),
    .rst_reg_n      (reg_rst_n),
    .rst_reg_pin_n  (rst_reg_n),
    .rst_core_pin_n (rst_core_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .access_valid   (access_valid),
    .access_we      (access_we),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_commit  (access_commit),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  corr_regs #(
    .LAGS (LAGS)
  ) u_regs (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .access_valid  (access_valid),
    .access_we     (access_we),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_commit (access_commit),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .run           (run),
    .code_len      (code_len),
    .repeat_count  (repeat_count),
    .align_offset  (align_offset),
    .overflow      (overflow),
    .align_error   (align_error),
    .overrun       (overrun),
    .sample_issued (sample_issued),
    .result_fire   (res_fire),
    .aligned       (aligned),
    .slot_busy     (slot_busy),
    .code_req      (code_req),
    .code_we       (code_we),
    .code_addr     (code_addr),
    .code_wdata    (code_wdata),
    .code_done     (code_done),
    .code_rdata    (code_rdata),
    .win_valid     (win_valid),
    .win_op        (win_op),
    .win_rail      (win_rail),
    .win_addr      (win_addr),
    .win_wdata     (win_wdata),
    .win_done      (win_done),
    .win_rdata     (win_rdata)
  );

  // Issue the samples and chips
  corr_input u_input (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .period_start    (period_start),
    .run             (run),
    .period_samples  (period_samples),
    .arrival_restart (arrival_restart),
    .issue_take      (issue_take),
    .flag            (flag),
    .period_boundary (period_boundary),
    .overflow        (overflow),
    .depart          (depart),
    .held_samples    (held_samples),
    .issue_valid     (issue_valid),
    .issue_i         (issue_i),
    .issue_q         (issue_q)
  );

  corr_sequencer #(
    .LAGS (LAGS)
  ) u_sequencer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .run               (run),
    .code_len          (code_len),
    .repeat_count      (repeat_count),
    .align_offset      (align_offset),
    .flag              (flag),
    .period_boundary   (period_boundary),
    .overflow          (overflow),
    .depart            (depart),
    .held_samples      (held_samples),
    .period_samples    (period_samples),
    .arrival_restart   (arrival_restart),
    .issue_take        (issue_take),
    .issue_chip        (issue_chip),
    .issue_start       (issue_start),
    .issue_end         (issue_end),
    .issue_live        (issue_live),
    .flush             (flush),
    .tag_valid         (tag_valid),
    .tag               (tag),
    .code_mem_enable   (code_mem_enable),
    .code_mem_write    (code_mem_write),
    .code_mem_addr     (code_mem_addr),
    .code_mem_wdata    (code_mem_wdata),
    .code_mem_rdata    (code_mem_rdata),
    .code_req          (code_req),
    .code_we           (code_we),
    .code_addr         (code_addr),
    .code_wdata        (code_wdata),
    .code_done         (code_done),
    .code_rdata        (code_rdata),
    .slot_done         (slot_done[0]),
    .slot_done_id      (slot_done_id[0]),
    .readout_start     (readout_start),
    .readout_slot      (readout_slot),
    .readout_issued    (readout_issued),
    .readout_done      (readout_done),
    .readout_done_slot (readout_done_slot),
    .sample_issued     (sample_issued),
    .align_error       (align_error),
    .overrun           (overrun),
    .aligned           (aligned),
    .slot_busy         (slot_busy)
  );

  corr_code_mem u_code_mem (
    .clk          (clk_core),
    .enable       (code_mem_enable),
    .write_enable (code_mem_write),
    .addr         (code_mem_addr),
    .write_data   (code_mem_wdata),
    .read_data    (code_mem_rdata)
  );

  // Correlate
  corr_array #(
    .LAGS (LAGS)
  ) u_array (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_i        (issue_i),
    .issue_q        (issue_q),
    .issue_chip     (issue_chip),
    .issue_start    (issue_start),
    .issue_end      (issue_end),
    .issue_live     (issue_live),
    .flush          (flush),
    .tag_valid      (tag_valid),
    .tag            (tag),
    .dump_valid     (dump_valid),
    .dump_data      (dump_data),
    .dump_tag_valid (dump_tag_valid),
    .dump_tag       (dump_tag)
  );

  // Accumulate the dumps
  corr_lane #(
    .LAGS (LAGS)
  ) u_lane0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .dump_valid   (dump_valid),
    .dump_i       (dump_data[13:0]),
    .dump_q       (dump_data[27:14]),
    .dump_tag     (dump_tag),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data_i    (rd_data_i[0]),
    .rd_data_q    (rd_data_q[0]),
    .rd_grant     (rd_grant[0]),
    .win_valid    (win_valid[0]),
    .win_op       (win_op),
    .win_rail     (win_rail),
    .win_addr     (win_addr),
    .win_wdata    (win_wdata),
    .win_done     (win_done[0]),
    .win_rdata    (win_rdata[0]),
    .slot_done    (slot_done[0]),
    .slot_done_id (slot_done_id[0])
  );

  corr_lane #(
    .LAGS (LAGS)
  ) u_lane1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .dump_valid   (dump_valid),
    .dump_i       (dump_data[41:28]),
    .dump_q       (dump_data[55:42]),
    .dump_tag     (dump_tag),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data_i    (rd_data_i[1]),
    .rd_data_q    (rd_data_q[1]),
    .rd_grant     (rd_grant[1]),
    .win_valid    (win_valid[1]),
    .win_op       (win_op),
    .win_rail     (win_rail),
    .win_addr     (win_addr),
    .win_wdata    (win_wdata),
    .win_done     (win_done[1]),
    .win_rdata    (win_rdata[1]),
    .slot_done    (slot_done[1]),
    .slot_done_id (slot_done_id[1])
  );

  corr_lane #(
    .LAGS (LAGS)
  ) u_lane2 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .dump_valid   (dump_valid),
    .dump_i       (dump_data[69:56]),
    .dump_q       (dump_data[83:70]),
    .dump_tag     (dump_tag),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data_i    (rd_data_i[2]),
    .rd_data_q    (rd_data_q[2]),
    .rd_grant     (rd_grant[2]),
    .win_valid    (win_valid[2]),
    .win_op       (win_op),
    .win_rail     (win_rail),
    .win_addr     (win_addr),
    .win_wdata    (win_wdata),
    .win_done     (win_done[2]),
    .win_rdata    (win_rdata[2]),
    .slot_done    (slot_done[2]),
    .slot_done_id (slot_done_id[2])
  );

  corr_lane #(
    .LAGS (LAGS)
  ) u_lane3 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .dump_valid   (dump_valid),
    .dump_i       (dump_data[97:84]),
    .dump_q       (dump_data[111:98]),
    .dump_tag     (dump_tag),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data_i    (rd_data_i[3]),
    .rd_data_q    (rd_data_q[3]),
    .rd_grant     (rd_grant[3]),
    .win_valid    (win_valid[3]),
    .win_op       (win_op),
    .win_rail     (win_rail),
    .win_addr     (win_addr),
    .win_wdata    (win_wdata),
    .win_done     (win_done[3]),
    .win_rdata    (win_rdata[3]),
    .slot_done    (slot_done[3]),
    .slot_done_id (slot_done_id[3])
  );

  // Drain the finished slots
  corr_readout #(
    .LAGS (LAGS)
  ) u_readout (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (readout_start),
    .start_slot (readout_slot),
    .rd_grant   (rd_grant[0]),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data_i  (rd_data_i),
    .rd_data_q  (rd_data_q),
    .issued     (readout_issued),
    .done       (readout_done),
    .done_slot  (readout_done_slot),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_lag    (res_lag),
    .res_tx     (res_tx),
    .res_slot   (res_slot),
    .res_fire   (res_fire)
  );

  // Tie off the scan outputs
  assign scan_out = 8'd0;

endmodule
