// Register bridge race testbench

`timescale 1ns / 1ps

// Take a bridge without the record as one without access_commit
`ifdef BRIDGE_WITHOUT_RECORD
`define BRIDGE_WITHOUT_COMMIT
`endif

// One bridge with its reset synchronizers, a host and a register file
module bridge_race_unit (
  input logic clk_reg,
  input logic clk_core,
  input logic rst_reg_pin_n,
  input logic rst_core_pin_n
);

  localparam int ACK_LIMIT = 100;
  localparam logic [31:0] NO_COMMIT_DATA = 32'hDEADBEEF;

`ifdef BRIDGE_WITHOUT_RECORD
  localparam int FLOPS = 11;
`else
  localparam int FLOPS = 16;
`endif

  logic        rst_reg_n;
  logic        rst_core_n;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access_valid;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_commit;
  logic        access_done;
  logic [31:0] access_rdata;

  logic [31:0] registers [256];
  int          performed = 0;
  realtime     performed_time = 0;
  logic        log_we [$];
  logic [7:0]  log_addr [$];
  logic [31:0] log_data [$];
  int          acks_in_reset = 0;
  int          requests = 0;
  realtime     request_time = 0;

  corr_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_core_n)
  );

  corr_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_reg_n)
  );

  corr_reg_bridge u_bridge (
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
`ifndef BRIDGE_WITHOUT_RECORD
    .rst_reg_pin_n  (rst_reg_pin_n),
`endif
    .rst_core_pin_n (rst_core_pin_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .access_valid   (access_valid),
    .access_we      (access_we),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
`ifndef BRIDGE_WITHOUT_COMMIT
    .access_commit  (access_commit),
`endif
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  // Flag the commit and give the read data in the cycle of the access
  // Drive a marker word in every other cycle, so that read data taken at
  // another edge shows in the reads. A bridge without access_commit takes
  // read data registered at the edge instead, with access_done.
`ifndef BRIDGE_WITHOUT_COMMIT
  assign access_commit = access_valid;
  assign access_rdata  = !access_commit ? NO_COMMIT_DATA : access_we ? '0 : registers[access_addr];
`else
  assign access_commit = 1'b0;
`endif

  // Perform each access at the edge that closes its cycle, as the register file does
  // access_done rises at that edge. The registers and the log keep their
  // contents through both resets, so an access performed twice shows in the log.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_done <= 1'b0;
`ifdef BRIDGE_WITHOUT_COMMIT
      access_rdata <= '0;
`endif
    end else begin
      access_done <= access_valid;
      if (access_valid) begin
`ifdef BRIDGE_WITHOUT_COMMIT
        access_rdata <= access_we ? '0 : registers[access_addr];
`endif
        if (access_we) registers[access_addr] <= access_wdata;
        log_we.push_back(access_we);
        log_addr.push_back(access_addr);
        log_data.push_back(access_wdata);
        performed++;
        performed_time = $realtime;
      end
    end
  end

  always @(posedge reg_ack) begin
    if (!rst_core_pin_n) acks_in_reset++;
  end

  // Run one four-phase handshake as the host
  task automatic access(input logic we, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit hung);
    int edges;
    hung = 1'b0;
    read_data = '0;
    @(posedge clk_reg);
    #1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    requests++;
    request_time = $realtime;

    edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
    end while (!reg_ack && edges < ACK_LIMIT);
    if (!reg_ack) begin
      hung = 1'b1;
      return;
    end
    read_data = reg_rdata;
    #1;
    reg_req = 1'b0;

    edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
    end while (reg_ack && edges < ACK_LIMIT);
    hung = reg_ack;
  endtask

  // Read and deposit the clk_reg flops of the bridge
  // A deposit is a non-blocking write, so that it lands after every process
  // of its time step and holds until the flop's next clock or reset.
  function automatic string flop_name(int index);
`ifdef BRIDGE_WITHOUT_RECORD
    case (index)
      0: return "host_state";
      1: return "request";
      2: return "reg_ack";
      3: return "reg_rdata";
      4: return "held_we";
      5: return "held_addr";
      6: return "held_wdata";
      7: return "u_core_reset_copy.stage1";
      8: return "u_core_reset_copy.stage2";
      9: return "u_ack_sync.stage1";
      default: return "u_ack_sync.stage2";
    endcase
`else
    case (index)
      0: return "host_state";
      1: return "request";
      2: return "held_id";
      3: return "reg_rdata";
      4: return "reg_ack";
      5: return "held_we";
      6: return "held_addr";
      7: return "held_wdata";
      8: return "u_core_reset_copy.stage1";
      9: return "u_core_reset_copy.stage2";
      10: return "u_core_alive_sync.stage1";
      11: return "u_core_alive_sync.stage2";
      12: return "u_ack_sync.stage1";
      13: return "u_ack_sync.stage2";
      14: return "u_ack_live_sync.stage1";
      default: return "u_ack_live_sync.stage2";
    endcase
`endif
  endfunction

  function automatic bit first_stage(int index);
    string name;
    name = flop_name(index);
    return name.len() > 7 && name.substr(name.len() - 6, name.len() - 1) == "stage1";
  endfunction

  function automatic logic [31:0] flop_value(int index);
`ifdef BRIDGE_WITHOUT_RECORD
    case (index)
      0: return 32'(u_bridge.host_state);
      1: return 32'(u_bridge.request);
      2: return 32'(u_bridge.reg_ack);
      3: return u_bridge.reg_rdata;
      4: return 32'(u_bridge.held_we);
      5: return 32'(u_bridge.held_addr);
      6: return u_bridge.held_wdata;
      7: return 32'(u_bridge.u_core_reset_copy.stage1);
      8: return 32'(u_bridge.u_core_reset_copy.stage2);
      9: return 32'(u_bridge.u_ack_sync.stage1);
      default: return 32'(u_bridge.u_ack_sync.stage2);
    endcase
`else
    case (index)
      0: return 32'(u_bridge.host_state);
      1: return 32'(u_bridge.request);
      2: return 32'(u_bridge.held_id);
      3: return u_bridge.reg_rdata;
      4: return 32'(u_bridge.reg_ack);
      5: return 32'(u_bridge.held_we);
      6: return 32'(u_bridge.held_addr);
      7: return u_bridge.held_wdata;
      8: return 32'(u_bridge.u_core_reset_copy.stage1);
      9: return 32'(u_bridge.u_core_reset_copy.stage2);
      10: return 32'(u_bridge.u_core_alive_sync.stage1);
      11: return 32'(u_bridge.u_core_alive_sync.stage2);
      12: return 32'(u_bridge.u_ack_sync.stage1);
      13: return 32'(u_bridge.u_ack_sync.stage2);
      14: return 32'(u_bridge.u_ack_live_sync.stage1);
      default: return 32'(u_bridge.u_ack_live_sync.stage2);
    endcase
`endif
  endfunction

  /* verilator lint_off ENUMVALUE */
  /* verilator lint_off MULTIDRIVEN */
  task automatic deposit(int index, logic [31:0] value);
`ifdef BRIDGE_WITHOUT_RECORD
    case (index)
      0: u_bridge.host_state <= value[1:0];
      1: u_bridge.request <= value[0];
      2: u_bridge.reg_ack <= value[0];
      3: u_bridge.reg_rdata <= value;
      4: u_bridge.held_we <= value[0];
      5: u_bridge.held_addr <= value[7:0];
      6: u_bridge.held_wdata <= value;
      7: u_bridge.u_core_reset_copy.stage1 <= value[0];
      8: u_bridge.u_core_reset_copy.stage2 <= value[0];
      9: u_bridge.u_ack_sync.stage1 <= value[0];
      default: u_bridge.u_ack_sync.stage2 <= value[0];
    endcase
`else
    case (index)
      0: u_bridge.host_state <= value[1:0];
      1: u_bridge.request <= value[0];
      2: u_bridge.held_id <= value[0];
      3: u_bridge.reg_rdata <= value;
      4: u_bridge.reg_ack <= value[0];
      5: u_bridge.held_we <= value[0];
      6: u_bridge.held_addr <= value[7:0];
      7: u_bridge.held_wdata <= value;
      8: u_bridge.u_core_reset_copy.stage1 <= value[0];
      9: u_bridge.u_core_reset_copy.stage2 <= value[0];
      10: u_bridge.u_core_alive_sync.stage1 <= value[0];
      11: u_bridge.u_core_alive_sync.stage2 <= value[0];
      12: u_bridge.u_ack_sync.stage1 <= value[0];
      13: u_bridge.u_ack_sync.stage2 <= value[0];
      14: u_bridge.u_ack_live_sync.stage1 <= value[0];
      default: u_bridge.u_ack_live_sync.stage2 <= value[0];
    endcase
`endif
  endtask
  /* verilator lint_on MULTIDRIVEN */
  /* verilator lint_on ENUMVALUE */

  // Describe the accesses performed from a given log entry on
  function automatic string performed_since(int first);
    string text;
    text = "";
    for (int e = first; e < performed; e++) begin
      if (text != "") text = {text, ", "};
      if (log_we[e]) text = {text, $sformatf("write 0x%02h = 0x%0h", log_addr[e], log_data[e])};
      else text = {text, $sformatf("read 0x%02h", log_addr[e])};
    end
    return text == "" ? "nothing" : text;
  endfunction

  // Check that the log from a given entry holds a write and a read, each once
  function automatic bit performed_as(int first, logic [7:0] write_address, logic [31:0] write_data,
                                      logic [7:0] read_address);
    if (performed != first + 2) return 1'b0;
    if (!log_we[first] || log_addr[first] != write_address || log_data[first] != write_data) return 1'b0;
    return !log_we[first + 1] && log_addr[first + 1] == read_address;
  endfunction

  function automatic bit logged_write(int entry, logic [7:0] address, logic [31:0] data);
    return entry < performed && log_we[entry] && log_addr[entry] == address && log_data[entry] == data;
  endfunction

endmodule

module bridge_race_tb;

  localparam real REG_PERIOD_NS = 40.0;
  localparam real CORE_PERIOD_NS = 7.2727;
  localparam real RESET_NS = 200.0;
  localparam real SKEW_NS = 0.1;
  localparam int MIXES = 64;
  localparam logic [7:0] ADDR_REPEAT = 8'h03;
  localparam logic [7:0] ADDR_ALIGN = 8'h04;
  localparam int SWEEP_FIRST_NS = -40;
  localparam int SWEEP_LAST_NS = 360;


  logic clk_reg = 1'b0;
  logic clk_core = 1'b0;
  logic rst_reg_pin_n = 1'b0;
  logic core_early_n = 1'b0;
  logic core_late_n = 1'b0;
  logic core_sweep_n = 1'b0;

  int errors = 0;
  int differing [$];
  int mixes_used = 0;
  bit [63:0] mix_mask [MIXES];
  event deposit_now;
  realtime last_core_edge = 0;

  // Outcome of each unit of the race: early, late, then the mixes
  bit unit_done [MIXES + 2];
  bit unit_hung [MIXES + 2];
  bit unit_once [MIXES + 2];
  logic [31:0] unit_read [MIXES + 2];
  int unit_acks [MIXES + 2];
  string unit_log [MIXES + 2];

  // Generate the clocks
  initial begin
    #13.7;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  initial begin
    #2.1;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core) last_core_edge = $realtime;

  function automatic void fail(string message);
    errors++;
    $display("bridge_race: FAIL %s", message);
  endfunction

  function automatic void progress(string message);
    $display("bridge_race: [%9.3f us] %s", $realtime / 1000.0, message);
  endfunction

  // Run the race accesses on every unit in lockstep
  // The core reset falls just before the launch edge of the ALIGN write in the
  // early unit and just after it in the late unit and the mixed units.
  bridge_race_unit u_early (
    .clk_reg        (clk_reg),
    .clk_core       (clk_core),
    .rst_reg_pin_n  (rst_reg_pin_n),
    .rst_core_pin_n (core_early_n)
  );

  bridge_race_unit u_late (
    .clk_reg        (clk_reg),
    .clk_core       (clk_core),
    .rst_reg_pin_n  (rst_reg_pin_n),
    .rst_core_pin_n (core_late_n)
  );

  initial race_accesses_early();
  initial race_accesses_late();

  task automatic race_accesses_early();
    logic [31:0] unused;
    bit hung;
    wait (rst_reg_pin_n);
    u_early.access(1'b1, ADDR_REPEAT, 32'd5, unused, hung);
    if (!hung) u_early.access(1'b1, ADDR_ALIGN, 32'h7FF, unused, hung);
    if (!hung) u_early.access(1'b0, ADDR_ALIGN, '0, unit_read[0], hung);
    unit_hung[0] = hung;
    unit_once[0] = u_early.logged_write(0, ADDR_REPEAT, 5) && u_early.performed_as(1, ADDR_ALIGN, 32'h7FF, ADDR_ALIGN);
    unit_acks[0] = u_early.acks_in_reset;
    unit_log[0] = u_early.performed_since(0);
    unit_done[0] = 1'b1;
  endtask

  task automatic race_accesses_late();
    logic [31:0] unused;
    bit hung;
    wait (rst_reg_pin_n);
    u_late.access(1'b1, ADDR_REPEAT, 32'd5, unused, hung);
    if (!hung) u_late.access(1'b1, ADDR_ALIGN, 32'h7FF, unused, hung);
    if (!hung) u_late.access(1'b0, ADDR_ALIGN, '0, unit_read[1], hung);
    unit_hung[1] = hung;
    unit_once[1] = u_late.logged_write(0, ADDR_REPEAT, 5) && u_late.performed_as(1, ADDR_ALIGN, 32'h7FF, ADDR_ALIGN);
    unit_acks[1] = u_late.acks_in_reset;
    unit_log[1] = u_late.performed_since(0);
    unit_done[1] = 1'b1;
  endtask

  for (genvar m = 0; m < MIXES; m++) begin : mix
    bridge_race_unit u_unit (
      .clk_reg        (clk_reg),
      .clk_core       (clk_core),
      .rst_reg_pin_n  (rst_reg_pin_n),
      .rst_core_pin_n (core_late_n)
    );

    // Take each differing flop from the early unit where the mask bit is set
    always @(deposit_now) begin
      if (m < mixes_used) begin
        foreach (differing[d]) begin
          if (mix_mask[m][d]) u_unit.deposit(differing[d], u_early.flop_value(differing[d]));
          else u_unit.deposit(differing[d], u_late.flop_value(differing[d]));
        end
      end
    end

    initial begin : race_accesses
      logic [31:0] unused;
      bit hung;
      wait (rst_reg_pin_n);
      u_unit.access(1'b1, ADDR_REPEAT, 32'd5, unused, hung);
      if (!hung) u_unit.access(1'b1, ADDR_ALIGN, 32'h7FF, unused, hung);
      if (!hung) u_unit.access(1'b0, ADDR_ALIGN, '0, unit_read[m + 2], hung);
      unit_hung[m + 2] = hung;
      unit_once[m + 2] = u_unit.logged_write(0, ADDR_REPEAT, 5)
                         && u_unit.performed_as(1, ADDR_ALIGN, 32'h7FF, ADDR_ALIGN);
      unit_acks[m + 2] = u_unit.acks_in_reset;
      unit_log[m + 2] = u_unit.performed_since(0);
      unit_done[m + 2] = 1'b1;
    end
  end

  bridge_race_unit u_sweep (
    .clk_reg        (clk_reg),
    .clk_core       (clk_core),
    .rst_reg_pin_n  (rst_reg_pin_n),
    .rst_core_pin_n (core_sweep_n)
  );

  // Name the side that a mix takes each differing flop from
  function automatic string describe_mix(int m);
    string text;
    text = "";
    foreach (differing[d]) begin
      if (text != "") text = {text, ", "};
      text = {text, u_early.flop_name(differing[d]), mix_mask[m][d] ? " early" : " late"};
    end
    return text;
  endfunction

  // Drop the core reset on both sides of the launch edge of the ALIGN write
  task automatic tear_launch();
    realtime launch_edge;
    int count;
    wait (u_late.requests == 2);
    launch_edge = u_late.request_time - 1.0 + REG_PERIOD_NS;
    progress($sformatf("ALIGN write raised after REPEAT = 5, launch edge at %0.3f ns", launch_edge));

    #(launch_edge - SKEW_NS - $realtime);
    if (u_late.u_bridge.launch !== 1'b1) fail("launch is not 1 before the edge chosen for the reset");
    core_early_n = 1'b0;
    #(2.0 * SKEW_NS);
    core_late_n = 1'b0;
    #(SKEW_NS);
    if (last_core_edge > launch_edge - 2.0 * SKEW_NS)
      fail($sformatf("a clk_core edge at %0.3f ns falls next to the launch edge", last_core_edge));

    // Compare every clk_reg flop of the two units
    for (int f = 0; f < u_early.FLOPS; f++) begin
      logic [31:0] early;
      logic [31:0] late;
      early = u_early.flop_value(f);
      late = u_late.flop_value(f);
      if (early === late) continue;
      differing.push_back(f);
      if (u_early.first_stage(f))
        progress($sformatf("synchronizer first stage %s differs: early 0x%0h, late 0x%0h", u_early.flop_name(f),
                           early, late));
      else
        fail($sformatf("flop %s differs after the launch edge: early 0x%0h, late 0x%0h", u_early.flop_name(f),
                       early, late));
    end

    // Form every mix of the differing flops, or each alone if there are too many
    count = differing.size();
    if ((1 << count) <= MIXES) begin
      mixes_used = 1 << count;
      for (int m = 0; m < mixes_used; m++) mix_mask[m] = 64'(m);
    end else begin
      mixes_used = count + 2;
      mix_mask[0] = '0;
      mix_mask[1] = '1;
      for (int d = 0; d < count; d++) mix_mask[d + 2] = 64'(1) << d;
    end
    progress($sformatf("%0d flops differ, %0d mixes deposited", count, mixes_used));
    -> deposit_now;

    #(RESET_NS - 2.0 * SKEW_NS);
    core_early_n = 1'b1;
    #(2.0 * SKEW_NS);
    core_late_n = 1'b1;
  endtask

  // Check the accesses of one unit of the race
  function automatic void check_unit(int index, string name);
    if (unit_hung[index]) fail($sformatf("%s: the port hangs, performed %s", name, unit_log[index]));
    else if (!unit_once[index]) fail($sformatf("%s: performed %s", name, unit_log[index]));
    else if (unit_read[index] != 32'h7FF)
      fail($sformatf("%s: ALIGN reads 0x%0h after its write of 0x7ff", name, unit_read[index]));
    if (unit_acks[index] != 0)
      fail($sformatf("%s: %0d acknowledges rose during the core reset", name, unit_acks[index]));
  endfunction

  function automatic void check_race();
    int errors_before;
    check_unit(0, "early unit");
    check_unit(1, "late unit");
    errors_before = errors;
    for (int m = 0; m < mixes_used; m++) check_unit(m + 2, $sformatf("mix %0d (%s)", m, describe_mix(m)));
    progress($sformatf("%0d of %0d mixes performed each access once and completed both handshakes",
                       mixes_used - (errors - errors_before), mixes_used));
  endfunction

  // Sweep the core reset over the ALIGN write in plain simulation
  // A reset in the cycle after the write, while access_done is high, finds the
  // access performed before the bridge has seen it done. A record written
  // with access_done rather than at the write misses it there.
  task automatic sweep_reset();
    int failed;
    int after_write;
    int after_write_failed;
    failed = 0;
    after_write = 0;
    after_write_failed = 0;
    for (int at_ns = SWEEP_FIRST_NS; at_ns <= SWEEP_LAST_NS; at_ns++) begin
      logic [31:0] value;
      logic [31:0] read_data;
      logic [31:0] unused;
      bit hung;
      bit in_cycle_after_write;
      real since_write_ns;
      int first;
      int acks;
      value = 32'h400 | 32'(at_ns & 32'h3FF);
      u_sweep.access(1'b1, ADDR_REPEAT, 32'(at_ns & 15), unused, hung);
      first = u_sweep.performed;
      acks = u_sweep.acks_in_reset;

      // Raise the request at the next edge and time the reset from it
      // The half nanosecond keeps the reset off the clk_reg edges, where the
      // order of the two events would decide the outcome.
      @(posedge clk_reg);
      fork
        u_sweep.access(1'b1, ADDR_ALIGN, value, unused, hung);
        begin
          #(REG_PERIOD_NS + 1.5 + real'(at_ns));
          in_cycle_after_write = u_sweep.access_done && u_sweep.performed == first + 1;
          since_write_ns = $realtime - u_sweep.performed_time;
          core_sweep_n = 1'b0;
          #(RESET_NS);
          core_sweep_n = 1'b1;
        end
      join
      if (!hung) u_sweep.access(1'b0, ADDR_ALIGN, '0, read_data, hung);

      if (hung) begin
        fail($sformatf("sweep, reset %0.1f ns after the request: the port hangs, performed %s",
                       real'(at_ns) + 0.5, u_sweep.performed_since(first)));
        failed++;
        break;
      end
      if (!u_sweep.performed_as(first, ADDR_ALIGN, value, ADDR_ALIGN) || read_data != value
          || u_sweep.acks_in_reset != acks) begin
        fail($sformatf("sweep, reset %0.1f ns after the request: performed %s, ALIGN reads 0x%0h, %0d acks in reset",
                       real'(at_ns) + 0.5, u_sweep.performed_since(first), read_data, u_sweep.acks_in_reset - acks));
        failed++;
        if (in_cycle_after_write) after_write_failed++;
      end

      // Count the resets in the cycle after the write
      if (in_cycle_after_write) begin
        after_write++;
        progress($sformatf("sweep, reset %0.1f ns after the request: %0.3f ns after the ALIGN write, access_done high",
                           real'(at_ns) + 0.5, since_write_ns));
      end
    end
    progress($sformatf("sweep: core reset %0.1f to %0.1f ns after the request in 1 ns steps, %0d points failed",
                       real'(SWEEP_FIRST_NS) + 0.5, real'(SWEEP_LAST_NS) + 0.5, failed));
    progress($sformatf("sweep: %0d resets in the cycle after the ALIGN write, %0d of them failed", after_write,
                       after_write_failed));
    if (after_write == 0) fail("sweep: no core reset fell in the cycle after the ALIGN write");
  endtask

  initial begin
    progress($sformatf("%0d clk_reg flops in the bridge", u_early.FLOPS));

    // Reset both domains
    #(RESET_NS);
    rst_reg_pin_n = 1'b1;
    core_early_n = 1'b1;
    core_late_n = 1'b1;
    core_sweep_n = 1'b1;

    // Tear the launch and let every unit finish
    tear_launch();
    for (int u = 0; u < mixes_used + 2; u++) wait (unit_done[u]);
    check_race();

    sweep_reset();
    if (errors == 0) $display("bridge_race: PASS");
    else $display("bridge_race: FAIL with %0d errors", errors);
    $finish;
  end

  // End a hung run
  initial begin
    #(2.0e6);
    fail("watchdog: the run did not end");
    $finish;
  end

endmodule
