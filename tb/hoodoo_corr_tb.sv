// Hoodoo-CORR top-level testbench

`timescale 1ns / 1ps

module hoodoo_corr_tb;

  import corr_model_pkg::*;

  localparam real REG_PERIOD_NS = 40.0;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real RESET_LENGTH_NS = 200.0;
  localparam int ACCESS_TIMEOUT = 300;
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_DRAIN = 3;

  // Cycles of res_ready low after which the readout has read all it can
  localparam int HOLD_SETTLE = 16;

  real period_ns = 7.2727;
  real watchdog_ns = 1.5e6;
  string test_name = "workload";
  int seed = 1;

  // Ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [63:0] smp_data = '0;
  logic res_ready = 1'b0;
  logic period_start = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire res_valid;
  wire [47:0] res_data;
  wire [5:0] res_lag;
  wire [1:0] res_tx;
  wire [1:0] res_slot;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  // Relay the reset and test pins from module processes
  // A netlist gate fed only by variables that class tasks write (the shared
  // test_mode and rst_core_n gate of the synthesized reset muxes) is never
  // evaluated again by the gate simulator, so these pins reach the block
  // through copies.
  logic rst_core_pin_n = 1'b1;
  logic rst_reg_pin_n = 1'b1;
  logic test_mode_pin = 1'b0;
  initial forever begin @(rst_core_n); rst_core_pin_n = rst_core_n; end
  initial forever begin @(rst_reg_n); rst_reg_pin_n = rst_reg_n; end
  initial forever begin @(test_mode); test_mode_pin = test_mode; end

  hoodoo_corr dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_pin_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_pin_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .res_ready(res_ready),
    .period_start(period_start),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .scan_en(scan_en),
    .test_mode(test_mode_pin),
    .scan_in(scan_in),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_lag(res_lag),
    .res_tx(res_tx),
    .res_slot(res_slot),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_out(scan_out)
  );

  // Bench state
  corr_model model;
  int lags = 0;
  int error_count = 0;
  bit result_count_exact = 1'b1;
  bit [63:0] random_state = 64'h2545F4914F6CDD1D;

  // Sample stream
  typedef struct {
    bit valid;
    bit flag;
    logic [63:0] data;
  } stream_cycle_t;

  stream_cycle_t stream [$];
  longint planned_arrivals = 0;
  longint planned_cycles = 0;
  longint next_flag_at = -1;
  int flag_spacing = 64;
  bit feeding = 1'b0;
  int feed_gap = 8;
  int feed_wait = 0;
  longint beat_cycles [$];

  // Result port
  typedef struct {
    bit [57:0] word;
    realtime at;
  } received_t;

  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_slot = -1;
  int ready_left = 0;
  received_t received [$];
  longint words_received = 0;
  longint words_checked = 0;
  longint words_lost = 0;
  int core_reset_events = 0;
  bit sampled_transfer = 1'b0;
  bit [57:0] sampled_word = '0;
  int sampled_resets = 0;
  bit stalled = 1'b0;
  bit [57:0] stalled_word = '0;
  int stalled_resets = 0;

  // Register port and resets
  realtime access_time = 0;
  realtime ack_time = 0;
  int handshake_edges = 0;
  int core_release_edges = 100;

  // Keep every task in a class
  // Module tasks are inlined into their callers by Verilator, which made one coroutine of many megabytes,
  // while class methods compile one by one.
  class corr_bench;

    // Report errors and progress
    function automatic void fail(string message);
      error_count++;
      if (error_count <= 40) $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
      if (error_count == 40) $display("ERROR further errors are counted but not printed");
    endfunction

    function automatic void progress(string message);
      $display("[%10.3f us] %s", $realtime / 1000.0, message);
    endfunction

    // Draw random numbers from the seed
    function automatic bit [31:0] random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[47:16];
    endfunction

    function automatic int random_range(int low, int high);
      return low + int'(random_word() % 32'(high - low + 1));
    endfunction

    // Build the sample stream
    function automatic logic [63:0] random_beat();
      logic [63:0] beat;
      beat[31:0] = random_word();
      beat[63:32] = random_word();
      return beat;
    endfunction

    // Check a new beat against at most 4 + floor(t/8) beats in t cycles
    function automatic void check_contract(longint cycle, bit exempt);
      beat_cycles.push_back(cycle);
      if (beat_cycles.size() > 48) void'(beat_cycles.pop_front());
      for (int j = 0; j < beat_cycles.size(); j++) begin
        longint span;
        int count;
        span = cycle - beat_cycles[j] + 1;
        count = beat_cycles.size() - j;
        if (count > 4 + span / 8 && !exempt) begin
          fail($sformatf("stimulus breaks the switch contract: %0d beats in %0d cycles", count, span));
          break;
        end
      end
    endfunction

    function automatic void push_cycle(bit valid, bit flag, bit exempt = 1'b0);
      stream_cycle_t entry;
      entry.valid = valid;
      entry.flag = flag;
      entry.data = valid ? random_beat() : 64'h0;
      if (valid) begin
        check_contract(planned_cycles, exempt);
        planned_arrivals += 4;
      end
      stream.push_back(entry);
      planned_cycles++;
    endfunction

    function automatic void push_idle(int cycles);
      for (int c = 0; c < cycles; c++) push_cycle(1'b0, 1'b0);
    endfunction

    // Push a beat, with the period flag when its first sample is due to carry it
    function automatic void push_beat();
      bit flag;
      flag = (next_flag_at >= 0 && planned_arrivals == next_flag_at);
      if (flag) next_flag_at += flag_spacing;
      push_cycle(1'b1, flag);
    endfunction

    function automatic void push_beats(int count, int gap);
      for (int b = 0; b < count; b++) begin
        push_beat();
        push_idle(gap - 1);
      end
    endfunction

    // Push beats back to back beyond the contract, then restart the contract window
    // The exemption is an argument on purpose. Verilator drops a store to a module variable that a method
    // overwrites before any delay, even when a method called in between reads it.
    function automatic void push_burst(int beats);
      for (int b = 0; b < beats; b++) push_cycle(1'b1, 1'b0, 1'b1);
      beat_cycles.delete();
    endfunction

    function automatic void arm_flags(int spacing);
      flag_spacing = spacing;
      next_flag_at = planned_arrivals;
    endfunction

    // Push a flag in an idle cycle, one beat later if the count would be the expected one
    function automatic void push_wrong_flag();
      if (next_flag_at >= 0 && (next_flag_at - planned_arrivals) % flag_spacing == 0) push_beats(1, 8);
      push_cycle(1'b0, 1'b1);
      expect_flag_after(planned_arrivals);
    endfunction

    function automatic void expect_flag_after(longint count);
      next_flag_at = count + flag_spacing;
    endfunction

    function automatic void stop_feed();
      feeding = 1'b0;
    endfunction

    // Push one code period whose beats first_late to first_late+late-1 arrive late, back to back
    function automatic void push_period_burst(int beats, int gap, int first_late, int late);
      int cycle;
      cycle = 0;
      for (int b = 0; b < beats; b++) begin
        int due;
        if (b >= first_late && b <= first_late + late) due = gap * (first_late + late) + (b - first_late);
        else due = gap * b;
        push_idle(due - cycle);
        push_beat();
        cycle = due + 1;
      end
      push_idle(gap * beats - cycle);
    endfunction

    function automatic void feed_step();
      if (feed_wait <= 0) begin
        push_beat();
        feed_wait = feed_gap - 1;
      end else begin
        push_cycle(1'b0, 1'b0);
        feed_wait--;
      end
    endfunction

    // Compare result words in order
    function automatic string describe_word(bit [57:0] word);
      return $sformatf("slot %0d lag %0d tx %0d I %0d Q %0d", word[57:56], word[53:48], word[55:54],
                       $signed(word[23:0]), $signed(word[47:24]));
    endfunction

    function automatic void match_results();
      while (received.size() > 0 && model.expected.size() > 0) begin
        received_t got;
        result_t want;
        bit [57:0] word;
        got = received.pop_front();
        want = model.expected.pop_front();
        word = {2'(want.slot), 2'(want.tx), 6'(want.lag), want.q_sum[23:0], want.i_sum[23:0]};
        words_checked++;
        if (got.word != word)
          fail($sformatf("result word %0d at %0.3f us: got %s, expected %s (block %0d)", words_checked,
                         got.at / 1000.0, describe_word(got.word), describe_word(word), want.block));
      end
    endfunction

    function automatic void take_word(bit [57:0] word);
      received_t entry;
      entry.word = word;
      entry.at = $realtime;
      received.push_back(entry);
      words_received++;
      model.word_transferred(int'(word[57:56]));
      match_results();
    endfunction

    // Pulse the resets
    function automatic void core_reset_assert();
      core_reset_events++;
      rst_core_n = 1'b0;
      match_results();
      if (received.size() > 0) begin
        fail($sformatf("%0d result words that were never expected, first %s", received.size(),
                       describe_word(received[0].word)));
        received.delete();
      end
      words_lost += model.expected.size();
      model.core_reset();
    endfunction

    task automatic pulse_core_reset(real length_ns);
      core_reset_assert();
      #(length_ns);
      rst_core_n = 1'b1;
    endtask

    // Reset the host with the register side, changing its outputs just after a clk_reg edge
    task automatic register_reset_hold(realtime start, real length_ns);
      @(posedge clk_reg);
      #(DRIVE_DELAY_NS);
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
      #(length_ns - ($realtime - start));
    endtask

    task automatic pulse_register_reset(real length_ns);
      realtime start;
      start = $realtime;
      rst_reg_n = 1'b0;
      register_reset_hold(start, length_ns);
      rst_reg_n = 1'b1;
    endtask

    task automatic pulse_both_resets(real length_ns);
      realtime start;
      start = $realtime;
      rst_reg_n = 1'b0;
      core_reset_assert();
      register_reset_hold(start, length_ns);
      rst_reg_n = 1'b1;
      rst_core_n = 1'b1;
    endtask

    task automatic finish_bench();
      error_count += model.errors;
      progress($sformatf("%0d result words checked, %0d received, %0d lost to core resets", words_checked,
                         words_received, words_lost));
      progress($sformatf("%0d blocks finished, %0d dropped, %0d abandoned; %0d errors", model.finished_blocks,
                         model.dropped_blocks, model.abandoned_blocks, error_count));
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

    task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit aborted);
      int edges;
      aborted = 1'b0;
      read_data = '0;
      @(posedge clk_reg);
      while (!rst_reg_n) @(posedge clk_reg);
      #(DRIVE_DELAY_NS);
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      access_time = $realtime;
      edges = 0;
      forever begin
        @(posedge clk_reg);
        edges++;
        if (!rst_reg_n) begin
          aborted = 1'b1;
          break;
        end
        if (reg_ack) break;
        if (edges > ACCESS_TIMEOUT) begin
          fail($sformatf("no acknowledge for register 0x%02h", address));
          finish_bench();
        end
      end
      if (aborted) return;
      ack_time = $realtime;
      read_data = reg_rdata;
      if (write && reg_rdata != 0) fail($sformatf("reg_rdata 0x%08h during a write acknowledge", reg_rdata));
      #(DRIVE_DELAY_NS);
      reg_req = 1'b0;
      forever begin
        @(posedge clk_reg);
        edges++;
        if (!rst_reg_n || !reg_ack) break;
        if (edges > 2 * ACCESS_TIMEOUT) begin
          fail($sformatf("reg_ack stays high for register 0x%02h", address));
          finish_bench();
        end
      end
      handshake_edges = edges;
    endtask

    task automatic control_write(bit [31:0] data);
      bit [31:0] unused;
      bit [31:0] count;
      bit aborted;
      longint words_before;
      if (data[0] && !model.run) begin
        words_before = words_received;
        reg_access(1'b1, ADDR_CONTROL, data, unused, aborted);
        model.start_run();
        result_count_exact = (words_received == words_before);
      end else if (!data[0] && model.run) begin
        model.hold = 1'b1;
        reg_access(1'b1, ADDR_CONTROL, data, unused, aborted);
        reg_access(1'b0, ADDR_SAMPLE_COUNT, '0, count, aborted);
        model.stop_run(longint'(count));
      end else begin
        reg_access(1'b1, ADDR_CONTROL, data, unused, aborted);
      end
      if (aborted) fail("CONTROL write aborted");
    endtask

    task automatic write_register(bit [7:0] address, bit [31:0] data);
      bit [31:0] unused;
      bit aborted;
      if (address == ADDR_CONTROL) begin
        control_write(data);
      end else begin
        reg_access(1'b1, address, data, unused, aborted);
        if (aborted) fail($sformatf("write to 0x%02h aborted", address));
        model.write_register(address, data);
      end
    endtask

    task automatic read_register(bit [7:0] address, output bit [31:0] data);
      bit [31:0] want;
      bit [31:0] care;
      bit aborted;
      reg_access(1'b0, address, '0, data, aborted);
      if (aborted) fail($sformatf("read of 0x%02h aborted", address));
      model.read_register(address, 1'b0, want, care);
    endtask

    task automatic check_register(bit [7:0] address, bit quiet, string label);
      bit [31:0] data;
      bit [31:0] want;
      bit [31:0] care;
      bit aborted;
      reg_access(1'b0, address, '0, data, aborted);
      if (aborted) fail($sformatf("read of 0x%02h aborted", address));
      model.read_register(address, quiet, want, care);
      if (address == ADDR_RESULT_COUNT && !result_count_exact) care = '0;
      if (((data ^ want) & care) != 0)
        fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (bits 0x%08h)", label, address, data,
                       want, care));
    endtask

    task automatic check_status_bit(int index, bit value, string label);
      bit [31:0] data;
      read_register(ADDR_STATUS, data);
      if (data[index] != value)
        fail($sformatf("%s: STATUS bit %0d is %0d, expected %0d", label, index, data[index], value));
    endtask

    task automatic clear_status();
      write_register(ADDR_STATUS, 32'h1F);
    endtask

    // Wait for the stream, the model and the result port
    task automatic wait_core_cycles(int cycles);
      repeat (cycles) @(posedge clk_core);
    endtask

    task automatic wait_stream_idle();
      stop_feed();
      while (stream.size() > 0) @(posedge clk_core);
      repeat (2) @(posedge clk_core);
      while (!model.fifo_empty()) @(posedge clk_core);
      repeat (2) @(posedge clk_core);
    endtask

    task automatic wait_samples(longint count);
      int cycles;
      cycles = 0;
      while (model.sample_count < count) begin
        @(posedge clk_core);
        cycles++;
        if (cycles > 400000) begin
          fail($sformatf("sample %0d never issued", count));
          return;
        end
      end
    endtask

    task automatic wait_drain(int limit = 40000);
      int cycles;
      cycles = 0;
      while ((model.expected.size() > 0 || model.slots_draining()) && cycles < limit) begin
        @(posedge clk_core);
        cycles++;
      end
      repeat (40) @(posedge clk_core);
      match_results();
      if (model.expected.size() > 0) begin
        fail($sformatf("%0d expected result words never came (next slot %0d lag %0d tx %0d of block %0d)",
                       model.expected.size(), model.expected[0].slot, model.expected[0].lag,
                       model.expected[0].tx, model.expected[0].block));
        model.expected.delete();
        model.forget_drains();
      end
      if (received.size() > 0) begin
        fail($sformatf("%0d result words that were never expected, first %s", received.size(),
                       describe_word(received[0].word)));
        received.delete();
      end
    endtask

    // Drain at random until a given number of words is left up to a slot's last drain (any slot for -1)
    task automatic drain_results(int slot, int words, int percent);
      model.release_port();
      ready_slot = slot;
      ready_left = words;
      ready_percent = percent;
      ready_mode = READY_DRAIN;
    endtask

    // Hold res_ready low there until the readout has read all it can
    task automatic hold_results();
      forever begin
        @(posedge clk_core);
        #(2.0 * DRIVE_DELAY_NS);
        if (!res_ready && model.words_to_leave(ready_slot) <= ready_left) break;
      end
      wait_core_cycles(HOLD_SETTLE);
      model.hold_port();
    endtask

    task automatic release_results();
      model.release_port();
      ready_mode = READY_HIGH;
    endtask

    task automatic wait_finished(int blocks);
      int cycles;
      cycles = 0;
      while (model.finished_blocks < blocks && cycles < 400000) begin
        @(posedge clk_core);
        cycles++;
      end
      if (model.finished_blocks < blocks) fail($sformatf("block %0d never finished in the model", blocks));
    endtask

    // Configure and run
    task automatic load_code(int words);
      write_register(ADDR_CODE_ADDR, 0);
      for (int a = 0; a < words; a++) write_register(ADDR_CODE_DATA, random_word());
    endtask

    task automatic configure(int k, int r, int align);
      if (model.code_len != k - 1) write_register(ADDR_CODE_LEN, 32'(k - 1));
      if (model.repeat_field != r - 1) write_register(ADDR_REPEAT, 32'(r - 1));
      if (model.align_field != align) write_register(ADDR_ALIGN, 32'(align));
    endtask

    task automatic start_run();
      wait_stream_idle();
      write_register(ADDR_CONTROL, 1);
      arm_flags(model.chips);
    endtask

    task automatic stop_run();
      write_register(ADDR_CONTROL, 0);
    endtask

    task automatic start_feed(int gap);
      feed_gap = gap;
      feeding = 1'b1;
    endtask

    function automatic int block_samples_for(int k, int r);
      return 64 * k * r;
    endfunction

    // Reset both domains and read LAGS
    task automatic initialise();
      bit [31:0] identity;
      ready_mode = READY_HIGH;
      #(DRIVE_DELAY_NS);
      rst_core_n = 1'b0;
      rst_reg_n = 1'b0;
      #(RESET_LENGTH_NS + 3.0);
      rst_core_n = 1'b1;
      rst_reg_n = 1'b1;
      read_register(ADDR_ID, identity);
      lags = int'(identity[7:0]);
      model.lags = lags;
      progress($sformatf("ID 0x%08h, LAGS %0d", identity, lags));
      if (identity[31:8] != 24'h484301) fail($sformatf("ID reads 0x%08h", identity));
      if (lags < 40 || lags > 64) begin
        fail($sformatf("LAGS %0d outside 40 to 64", lags));
        finish_bench();
      end
    endtask

    task automatic check_reset_values(string label);
      for (int address = 0; address <= 13; address++) begin
        if (address == int'(ADDR_CODE_DATA) || address == int'(ADDR_BANK_DATA)) continue;
        check_register(8'(address), 1'b1, label);
      end
    endtask

    task automatic check_code_words(int words);
      write_register(ADDR_CODE_ADDR, 0);
      for (int a = 0; a < words; a++) check_register(ADDR_CODE_DATA, 1'b1, "code memory");
    endtask

    task automatic check_idle_status(string label);
      check_register(ADDR_STATUS, 1'b1, label);
      check_register(ADDR_SAMPLE_COUNT, 1'b1, label);
      check_register(ADDR_RESULT_COUNT, 1'b1, label);
      check_register(ADDR_OVERRUN_COUNT, 1'b1, label);
    endtask

    // Run a correlation of a few blocks and compare every word
    task automatic run_blocks(int k, int r, int align, int blocks, int gap);
      int finished;
      configure(k, r, align);
      start_run();
      finished = model.finished_blocks;
      start_feed(gap);
      wait_finished(finished + blocks);
      wait_stream_idle();
      stop_run();
      wait_drain();
    endtask

    function automatic int safe_gap(int k, int r, int percent);
      int drain;
      int gap;
      drain = (4 * lags * 100) / percent + 64;
      gap = 8;
      while (block_samples_for(k, r) * gap / 4 < drain + drain / 2) gap += 4;
      return gap;
    endfunction

    // Measure the throughput at one sample every two cycles
    task automatic test_workload();
      int k;
      int r;
      int block;
      bit [31:0] count_start;
      bit [31:0] count_end;
      realtime time_start;
      realtime time_end;
      real msps;
      real rate;
      k = 4;
      r = 2;
      block = block_samples_for(k, r);
      progress($sformatf("workload: K %0d, R %0d, %0d samples per block, res_ready high", k, r, block));
      load_code(8 * k);
      configure(k, r, 0);
      ready_mode = READY_HIGH;
      start_run();
      start_feed(8);
      wait_samples(2 * block);
      read_register(ADDR_SAMPLE_COUNT, count_start);
      time_start = access_time;
      progress($sformatf("window opens at sample count %0d", count_start));
      wait_samples(10 * block);
      read_register(ADDR_SAMPLE_COUNT, count_end);
      time_end = access_time;
      progress($sformatf("window closes at sample count %0d", count_end));
      wait_finished(12);
      wait_stream_idle();
      stop_run();
      wait_drain();
      check_idle_status("workload end");
      msps = real'(count_end - count_start) / ((time_end - time_start) / 1000.0);
      rate = 1000.0 / (2.0 * period_ns);
      $display("FIGURE window_start_ns %0.1f", time_start);
      $display("FIGURE window_end_ns %0.1f", time_end);
      $display("FIGURE msps %0.3f", msps);
      if (msps < 0.995 * rate) fail($sformatf("throughput %0.3f Msps below the chip rate %0.3f", msps, rate));
      progress($sformatf("workload: %0d blocks finished, %0d result words checked", model.finished_blocks,
                         words_checked));
    endtask

    // Reset each domain in mid-traffic
    task automatic reset_in_traffic(int which);
      string name;
      int k;
      int r;
      int align;
      int block;
      bit [10:0] keep_address;
      bit [31:0] keep_value;
      bit [31:0] data;
      name = which == 0 ? "core reset" : which == 1 ? "register reset" : "both resets";
      k = random_range(1, 3);
      r = random_range(1, 2);
      align = random_range(0, 63);
      block = block_samples_for(k, r);
      ready_mode = READY_HIGH;
      load_code(8 * k);
      keep_address = {1'(random_range(0, 1)), 2'(random_range(0, 3)), 2'((model.next_block + 3) % SLOTS),
                      6'(random_range(0, 63))};
      keep_value = random_word();
      write_register(ADDR_BANK_ADDR, 32'(keep_address));
      write_register(ADDR_BANK_DATA, keep_value);
      configure(k, r, align);
      start_run();
      start_feed(8);
      if (random_range(0, 1) == 1) begin
        ready_mode = READY_RANDOM;
        ready_percent = 70;
      end
      wait_samples(random_range(block / 2, 2 * block + lags / 2));
      #(real'(random_range(0, 7)));
      progress($sformatf("%s in mid-traffic at sample %0d (K %0d, R %0d, ALIGN %0d)", name, model.sample_count,
                         k, r, align));
      case (which)
        0: pulse_core_reset(RESET_LENGTH_NS);
        1: pulse_register_reset(RESET_LENGTH_NS);
        default: pulse_both_resets(RESET_LENGTH_NS);
      endcase
      if (which == 1) begin
        check_register(ADDR_STATUS, 1'b0, "first access after the register reset");
        wait_finished(model.finished_blocks + 1);
        wait_stream_idle();
        ready_mode = READY_HIGH;
        stop_run();
        wait_drain();
        check_idle_status("after the register reset");
        return;
      end
      check_register(ADDR_CONTROL, 1'b1, {"first access after the ", name});
      wait_stream_idle();
      ready_mode = READY_HIGH;
      wait_drain();
      check_reset_values({"after the ", name});
      check_code_words(8 * k);
      write_register(ADDR_BANK_ADDR, 32'(keep_address));
      read_register(ADDR_BANK_DATA, data);
      if (data != sign_extend_word(int'(keep_value[23:0])))
        fail($sformatf("bank word 0x%03h reads 0x%08h after the %s, written 0x%06h", keep_address, data, name,
                       keep_value[23:0]));
      run_blocks(k, r, align, 2, 8);
      check_idle_status({"run after the ", name});
    endtask

    // Assert the core reset a given number of clk_reg edges into an access
    task automatic core_reset_in_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                                        input int edge_index, output bit acknowledged_first,
                                        output bit [31:0] read_data);
      bit aborted;
      bit ack_at_assert;
      real offset;
      realtime release_time;
      offset = 2.0 + real'(random_range(0, 36));
      ack_time = 0;
      fork
        reg_access(write, address, data, read_data, aborted);
        begin
          @(posedge clk_reg);
          repeat (edge_index) @(posedge clk_reg);
          #(offset);
          ack_at_assert = reg_ack;
          core_reset_assert();
          #(RESET_LENGTH_NS);
          rst_core_n = 1'b1;
          release_time = $realtime;
        end
      join
      acknowledged_first = ack_time < release_time;
      if (acknowledged_first && ack_time > release_time - RESET_LENGTH_NS && !ack_at_assert)
        fail("access acknowledged while the core was in reset");
    endtask

    task automatic core_reset_handshake_sweep(int length);
      bit acknowledged_first;
      bit [31:0] data;
      string outcome;
      bit [31:0] value;
      for (int edge_index = 0; edge_index <= length + 1; edge_index++) begin
        // Write a code word
        write_register(ADDR_CODE_ADDR, 0);
        value = random_word();
        core_reset_in_access(1'b1, ADDR_CODE_DATA, value, edge_index, acknowledged_first, data);
        if (acknowledged_first) begin
          model.code[0] = value;
          model.code_known[0] = 1;
        end
        else model.write_register(ADDR_CODE_DATA, value);
        check_register(ADDR_CODE_ADDR, 1'b1, $sformatf("CODE_DATA write, core reset at edge %0d", edge_index));
        write_register(ADDR_CODE_ADDR, 0);
        check_register(ADDR_CODE_DATA, 1'b1, $sformatf("code word after reset at edge %0d", edge_index));

        // Write a register
        value = 32'(random_range(1, 31));
        core_reset_in_access(1'b1, ADDR_CODE_LEN, value, edge_index, acknowledged_first, data);
        if (!acknowledged_first) model.write_register(ADDR_CODE_LEN, value);
        check_register(ADDR_CODE_LEN, 1'b1, $sformatf("CODE_LEN write, core reset at edge %0d", edge_index));

        // Read a register
        value = 32'(random_range(1, 31));
        write_register(ADDR_CODE_LEN, value);
        core_reset_in_access(1'b0, ADDR_CODE_LEN, '0, edge_index, acknowledged_first, data);
        outcome = acknowledged_first ? string'("acknowledged before the reset") : string'("performed after the reset");
        if (data != (acknowledged_first ? value : 32'h0))
          fail($sformatf("CODE_LEN read with core reset at edge %0d returned 0x%08h (%s)", edge_index, data, outcome));

        // Read a code word
        write_register(ADDR_CODE_ADDR, 0);
        core_reset_in_access(1'b0, ADDR_CODE_DATA, '0, edge_index, acknowledged_first, data);
        if (data != model.code[0])
          fail($sformatf("CODE_DATA read with core reset at edge %0d returned 0x%08h, word 0 is 0x%08h", edge_index,
                         data, model.code[0]));
        if (!acknowledged_first) model.code_addr = 1;
        check_register(ADDR_CODE_ADDR, 1'b1, $sformatf("CODE_DATA read, core reset at edge %0d", edge_index));
        progress($sformatf("core reset at edge %0d of a register handshake: last access %s", edge_index, outcome));
      end
    endtask

    task automatic register_reset_in_write(bit [7:0] address, bit [31:0] data, int edge_index, real at_ns = -1.0);
      bit aborted;
      bit [31:0] unused;
      real offset;
      offset = at_ns >= 0.0 ? at_ns : 2.0 + real'(random_range(0, 36));
      fork
        reg_access(1'b1, address, data, unused, aborted);
        begin
          @(posedge clk_reg);
          repeat (edge_index) @(posedge clk_reg);
          #(offset);
          pulse_register_reset(RESET_LENGTH_NS);
        end
      join
    endtask

    task automatic register_reset_sweep(int length);
      int k;
      int r;
      bit [31:0] value;
      bit [31:0] old_value;
      bit [31:0] data;
      string outcome;
      k = 2;
      r = 1;
      load_code(8 * k);
      configure(k, r, 3);
      start_run();
      start_feed(8);
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      wait_samples(40);
      for (int edge_index = 0; edge_index <= length + 1; edge_index++) begin
        register_reset_in_write(ADDR_CONTROL, 32'h1, edge_index);
        check_register(ADDR_STATUS, 1'b0, $sformatf("first access after a register reset at edge %0d of a RUN write",
                                                    edge_index));
        old_value = 32'(model.align_field);
        value = 32'(random_range(1, 2047));
        register_reset_in_write(ADDR_ALIGN, value, edge_index);
        read_register(ADDR_ALIGN, data);
        if (data == value) model.align_field = int'(value);
        else if (data != old_value)
          fail($sformatf("ALIGN reads 0x%03h after a register reset in its write of 0x%03h (was 0x%03h)", data,
                         value, old_value));
        outcome = data == value ? string'("written") : string'("unchanged");
        progress($sformatf("register reset at edge %0d of a write: RUN held, ALIGN %s", edge_index, outcome));
      end
      if (model.finished_blocks < 2) wait_finished(2);
      wait_stream_idle();
      ready_mode = READY_HIGH;
      stop_run();
      wait_drain();
      check_idle_status("after the register reset sweep");
    endtask

    // Reset the register side in window and code writes, which hold the core for several cycles
    task automatic register_reset_access_sweep(int length);
      int outcomes [2];

      // Count the outcomes in an array, because Verilator folded plain counters in a $sformatf
      outcomes = '{0, 0};
      for (int edge_index = 0; edge_index <= length + 1; edge_index++) begin
        for (int step = 0; step < 4; step++) begin
          real at_ns;
          bit [10:0] address;
          bit [31:0] value;
          bit [13:0] addend;
          bit [31:0] data;
          bit [31:0] word;
          int old_sum;
          int new_sum;
          int code_address;
          at_ns = 2.0 + 10.0 * real'(step);

          // Add to a bank word
          address = {1'(random_range(0, 1)), 2'(random_range(0, 3)), 2'(random_range(0, 3)),
                     6'(random_range(0, 63))};
          write_register(ADDR_BANK_ADDR, 32'(address));
          value = random_word();
          write_register(ADDR_BANK_DATA, value);
          addend = 14'(random_range(1, 16383));
          register_reset_in_write(ADDR_BANK_ADD, 32'(addend), edge_index, at_ns);
          read_register(ADDR_BANK_DATA, data);
          old_sum = int'($signed(value[23:0]));
          new_sum = saturate_word(longint'(old_sum) + longint'($signed(addend)));
          if (data == sign_extend_word(new_sum)) begin
            model.bank[address[9:8]][address[10]][address[7:0]] = new_sum;
            if (new_sum != old_sum) outcomes[1]++;
          end else if (data == sign_extend_word(old_sum)) begin
            outcomes[0]++;
          end else begin
            fail($sformatf("bank word reads 0x%08h after a register reset in BANK_ADD of %0d to 0x%06h at edge %0d",
                           data, $signed(addend), value[23:0], edge_index));
          end

          // Write a code word
          code_address = random_range(0, 255);
          write_register(ADDR_CODE_ADDR, 32'(code_address));
          word = random_word();
          register_reset_in_write(ADDR_CODE_DATA, word, edge_index, at_ns);
          read_register(ADDR_CODE_ADDR, data);
          if (data == 32'((code_address + 1) % 256)) begin
            model.code[code_address] = word;
            model.code_known[code_address] = 1;
          end else if (data != 32'(code_address)) begin
            fail($sformatf("CODE_ADDR reads 0x%02h after a register reset in a CODE_DATA write at 0x%02h", data,
                           code_address));
          end
          model.code_addr = int'(data[7:0]);
          if (model.code_known[code_address]) begin
            write_register(ADDR_CODE_ADDR, 32'(code_address));
            check_register(ADDR_CODE_DATA, 1'b1, $sformatf("code word after a register reset at edge %0d",
                                                           edge_index));
          end
        end
        progress($sformatf("register reset at edge %0d of BANK_ADD and CODE_DATA writes", edge_index));
      end
      progress($sformatf("register resets in window writes: %0d performed, %0d dropped", outcomes[1], outcomes[0]));
      if (outcomes[1] == 0 || outcomes[0] == 0) fail("register resets in window writes did not meet both outcomes");
      check_idle_status("after the register resets in window writes");
    endtask

    // Reset both domains with test_mode set, so that each reset acts straight from its pin
    task automatic reset_in_test_mode();
      bit [10:0] keep_address;
      bit [31:0] keep_value;
      bit [31:0] data;
      progress("both resets with test_mode set, RUN set and registers away from reset");
      keep_address = {1'(random_range(0, 1)), 2'(random_range(0, 3)), 2'(random_range(0, 3)), 6'(random_range(0, 63))};
      keep_value = random_word();
      write_register(ADDR_BANK_ADDR, 32'(keep_address));
      write_register(ADDR_BANK_DATA, keep_value);
      configure(2, 5, 17);
      write_register(ADDR_CODE_ADDR, 32'h21);
      start_run();
      write_register(ADDR_CODE_DATA, random_word());
      check_register(ADDR_STATUS, 1'b1, "before the reset in test mode");

      // Release both resets 1 ns after a clk_core edge, away from every clk_reg edge
      test_mode = 1'b1;
      @(posedge clk_reg);
      #(DRIVE_DELAY_NS);
      rst_reg_n = 1'b0;
      core_reset_assert();
      #(RESET_LENGTH_NS);
      @(posedge clk_reg);
      @(posedge clk_core);
      #(DRIVE_DELAY_NS);
      rst_core_n = 1'b1;
      rst_reg_n = 1'b1;
      check_reset_values("after both resets in test mode");
      test_mode = 1'b0;

      // Check the memories and run again in function mode
      check_code_words(16);
      write_register(ADDR_BANK_ADDR, 32'(keep_address));
      read_register(ADDR_BANK_DATA, data);
      if (data != sign_extend_word(int'(keep_value[23:0])))
        fail($sformatf("bank word 0x%03h reads 0x%08h after the resets in test mode, written 0x%06h", keep_address,
                       data, keep_value[23:0]));
      run_blocks(2, 1, 0, 2, 8);
      check_idle_status("run after the resets in test mode");
    endtask

    task automatic test_resets();
      bit [31:0] data;
      int length;
      for (int which = 0; which < 3; which++) reset_in_traffic(which);

      // Measure the handshake length
      read_register(ADDR_ID, data);
      length = handshake_edges;
      progress($sformatf("register handshake takes %0d clk_reg edges", length));
      core_reset_handshake_sweep(length);
      check_reset_values("after the handshake sweep");
      register_reset_sweep(length);
      register_reset_access_sweep(length);
      reset_in_test_mode();
    endtask

    // Align with bursts between and next to flags
    task automatic test_align();
      int beats;
      longint flag_count;
      beats = 16;
      load_code(8);
      configure(1, 4, 0);
      ready_mode = READY_HIGH;

      progress("bursts between flags, K 1, R 4");
      start_run();
      for (int p = 0; p < 16; p++) push_period_burst(beats, 8, random_range(4, 8), random_range(1, 3));
      while (stream.size() > 200) @(posedge clk_core);
      check_register(ADDR_STATUS, 1'b0, "bursts between flags");

      progress("three beats late behind a flag: alignment error expected");
      push_beats(13, 8);
      push_idle(24);
      push_cycle(1'b1, 1'b1);
      flag_count = planned_arrivals - 4;
      expect_flag_after(flag_count);
      push_cycle(1'b1, 1'b0);
      push_cycle(1'b1, 1'b0);
      push_cycle(1'b1, 1'b0);
      push_idle(4);
      push_beats(6 * beats, 8);
      while (stream.size() > 6 * beats * 8 - 40) @(posedge clk_core);
      check_register(ADDR_STATUS, 1'b0, "late flag");
      if (!model.sticky[STATUS_ALIGN_ERROR]) fail("model saw no alignment error at the late flag");
      clear_status();
      while (stream.size() > 200) @(posedge clk_core);

      progress("one beat early before a flag: alignment error expected");
      while (next_flag_at != planned_arrivals) push_beats(1, 8);
      push_beats(beats - 1, 8);
      push_beat();
      push_idle(6);
      push_cycle(1'b1, 1'b0);
      push_wrong_flag();
      push_idle(7);
      push_beats(6 * beats, 8);
      while (stream.size() > 6 * beats * 8 - 40) @(posedge clk_core);
      check_register(ADDR_STATUS, 1'b0, "early beat");
      if (!model.sticky[STATUS_ALIGN_ERROR]) fail("model saw no alignment error at the early beat");
      clear_status();

      progress("bursts between flags after the realignments");
      for (int p = 0; p < 8; p++) push_period_burst(beats, 8, random_range(4, 8), random_range(1, 3));
      wait_stream_idle();
      check_register(ADDR_STATUS, 1'b0, "bursts after realignment");
      stop_run();
      wait_drain();
      check_idle_status("alignment with bursts");

      progress("stop in mid-traffic with partial sums in the array, then restart with ALIGN 5");
      load_code(16);
      configure(2, 2, 5);
      start_run();
      start_feed(8);
      wait_samples(random_range(300, 500));
      stop_run();
      wait_stream_idle();
      start_run();
      start_feed(8);
      wait_finished(model.finished_blocks + 2);
      wait_stream_idle();
      stop_run();
      wait_drain();
      check_idle_status("restart with partial sums");

      progress("wrong flag in mid-segment with ALIGN 700");
      configure(1, 2, 700);
      start_run();
      start_feed(8);
      wait_samples(random_range(900, 1000));
      stop_feed();
      while (stream.size() > 0) @(posedge clk_core);
      push_wrong_flag();
      start_feed(8);
      wait_core_cycles(40);
      check_status_bit(STATUS_ALIGNED, 1'b0, "700 samples before chip 0");
      check_status_bit(STATUS_ALIGN_ERROR, 1'b1, "wrong flag in mid-segment");
      wait_finished(model.finished_blocks + 3);
      wait_stream_idle();
      check_register(ADDR_STATUS, 1'b0, "realignment with ALIGN 700");
      stop_run();
      wait_drain();
      clear_status();
      check_idle_status("realignment with ALIGN 700");
    endtask

    // Stop, realign and overflow at every sample of a block end
    task automatic sweep_point(int event_kind, int target);
      string name;
      int beats;
      int align;
      int block;
      int abandoned;
      int finished;
      block = 64;
      name = event_kind == 0 ? "stop" : event_kind == 1 ? "realign" : "overflow";
      if (event_kind < 2) begin
        beats = (target + 4) / 4;
        align = 4 * beats - target - 1;
        if (event_kind == 1 && (4 * beats == block || 4 * beats == 2 * block)) begin
          beats++;
          align += 4;
        end
      end else begin
        beats = (target + 2) / 4;
        align = 4 * beats - target + 1;
      end
      abandoned = model.abandoned_blocks;
      finished = model.finished_blocks;
      configure(1, 1, align);
      start_run();
      push_beats(beats, 8);
      wait_stream_idle();
      case (event_kind)
        0: begin
          stop_run();
          start_run();
        end
        1: push_wrong_flag();
        default: begin
          push_burst(5);
          push_idle(40);
          arm_flags(block);
        end
      endcase
      push_beats((5 * block + lags + 8) / 4, 12);
      wait_stream_idle();
      stop_run();
      wait_drain();
      check_register(ADDR_STATUS, 1'b1, $sformatf("%s at sample %0d", name, target));
      clear_status();
      if (event_kind == 0 && target == block + 9) name = "stop with the final end marker at lag 10,";
      progress($sformatf("%s after sample %0d: %0d blocks abandoned, %0d finished", name, target,
                         model.abandoned_blocks - abandoned, model.finished_blocks - finished));
    endtask

    task automatic test_sweep();
      load_code(8);
      ready_mode = READY_HIGH;
      for (int event_kind = 0; event_kind < 3; event_kind++)
        for (int target = 63; target <= 64 + lags - 1; target++) sweep_point(event_kind, target);
      check_idle_status("sweep end");
    endtask

    // Exercise the bank test window
    task automatic bank_point(int slot, int lag, int lane, int rail);
      write_register(ADDR_BANK_ADDR, 32'({1'(rail), 2'(lane), 2'(slot), 6'(lag)}));
    endtask

    task automatic test_window();
      bit [31:0] value;
      int k;
      k = 2;
      ready_mode = READY_HIGH;

      progress("bank window while idle: write, read back, add");
      for (int w = 0; w < 24; w++) begin
        bank_point(random_range(0, 3), random_range(0, 63), random_range(0, 3), random_range(0, 1));
        write_register(ADDR_BANK_DATA, random_word());
        check_register(ADDR_BANK_DATA, 1'b1, "window read back");
        write_register(ADDR_BANK_ADD, 32'(random_range(0, 16383)));
        check_register(ADDR_BANK_DATA, 1'b1, "window add");
        check_register(ADDR_BANK_ADD, 1'b1, "BANK_ADD reads zero");
      end

      progress("saturation through BANK_ADD at +max and -min");
      bank_point(3, 7, 2, 0);
      write_register(ADDR_BANK_DATA, 32'h007FF000);
      write_register(ADDR_BANK_ADD, 32'h1FFF);
      check_register(ADDR_BANK_DATA, 1'b1, "add toward +max");
      write_register(ADDR_BANK_ADD, 32'h1FFF);
      check_register(ADDR_BANK_DATA, 1'b1, "add toward +max");
      write_register(ADDR_BANK_ADD, 32'h1FFF);
      check_register(ADDR_BANK_DATA, 1'b1, "saturated at +max");
      read_register(ADDR_BANK_DATA, value);
      if (value != 32'h007FFFFF) fail($sformatf("+max saturation reads 0x%08h", value));
      bank_point(2, 40, 3, 1);
      write_register(ADDR_BANK_DATA, 32'h00801000);
      for (int a = 0; a < 3; a++) begin
        write_register(ADDR_BANK_ADD, 32'h2000);
        check_register(ADDR_BANK_DATA, 1'b1, "add toward -min");
      end
      read_register(ADDR_BANK_DATA, value);
      if (value != 32'hFF800000) fail($sformatf("-min saturation reads 0x%08h", value));
      write_register(ADDR_BANK_ADD, 32'h0001);
      check_register(ADDR_BANK_DATA, 1'b1, "leave -min");
      check_register(ADDR_STATUS, 1'b1, "idle window");

      progress("stale words in slot 0 before a correlation");
      for (int w = 0; w < 32; w++) begin
        bank_point(0, random_range(0, lags - 1), random_range(0, 3), random_range(0, 1));
        write_register(ADDR_BANK_DATA, random_word());
      end

      progress("bank window while RUN is set: dropped");
      load_code(8 * k);
      configure(k, 1, 0);
      start_run();
      bank_point(3, 3, 1, 0);
      write_register(ADDR_BANK_DATA, 32'h00123456);
      check_register(ADDR_BANK_DATA, 1'b1, "window read while RUN is set");
      write_register(ADDR_BANK_ADD, 32'h0010);
      check_register(ADDR_STATUS, 1'b1, "window drop while RUN is set");
      clear_status();

      progress("bank window while a finished slot waits and drains: dropped, results intact");
      ready_mode = READY_LOW;
      start_feed(8);
      wait_finished(model.finished_blocks + 1);
      wait_stream_idle();
      stop_run();
      check_register(ADDR_STATUS, 1'b1, "finished slot held");
      bank_point(0, 5, 2, 1);
      write_register(ADDR_BANK_DATA, 32'h00ABCDEF);
      write_register(ADDR_BANK_ADD, 32'h0100);
      check_register(ADDR_BANK_DATA, 1'b1, "window read while a slot waits");
      check_register(ADDR_STATUS, 1'b1, "window drop while a slot waits");
      clear_status();
      ready_mode = READY_RANDOM;
      ready_percent = 10;
      for (int w = 0; w < 6 && model.expected.size() > 40; w++) begin
        bank_point(0, random_range(0, lags - 1), random_range(0, 3), random_range(0, 1));
        write_register(ADDR_BANK_DATA, random_word());
        write_register(ADDR_BANK_ADD, 32'(random_range(0, 16383)));
        check_register(ADDR_BANK_DATA, 1'b0, "window read while a slot drains");
      end
      check_register(ADDR_STATUS, 1'b0, "window drop while a slot drains");
      ready_mode = READY_HIGH;
      wait_drain();
      clear_status();

      progress("bank words of the drained slot through the window");
      for (int w = 0; w < 24; w++) begin
        bank_point(0, random_range(0, lags - 1), random_range(0, 3), random_range(0, 1));
        check_register(ADDR_BANK_DATA, 1'b1, "finished block in the bank");
      end
      bank_point(3, 7, 2, 0);
      check_register(ADDR_BANK_DATA, 1'b1, "idle word kept");
      bank_point(2, 40, 3, 1);
      check_register(ADDR_BANK_DATA, 1'b1, "idle word kept");
      check_idle_status("window end");

      window_near_release(4);
      block_starts_near_release(10);
    endtask

    // Use the bank window while the last slot drains, on both sides of the read of its last word
    task automatic window_near_release(int rounds);
      int outcomes [2];
      int ambiguous;
      bit [10:0] touched [$];
      ambiguous = model.ambiguous_decisions;

      // Count dropped and performed accesses in an array
      // A $sformatf of two plain counters was folded by Verilator to their initial values, as if the loop never ran.
      outcomes = '{0, 0};
      for (int round = 0; round < rounds; round++) begin
        int blocks;
        int percent;
        int targets [3];
        blocks = random_range(1, 3);
        percent = random_range(20, 90);
        targets[0] = round == 0 ? READ_AHEAD + 1 : random_range(READ_AHEAD + 1, READ_AHEAD + 5);
        targets[1] = round == 0 ? READ_AHEAD : random_range(READ_AHEAD - 4, READ_AHEAD);
        targets[2] = random_range(0, targets[1] - 1);
        progress($sformatf("window round %0d: %0d blocks held, then drained with res_ready %0d%%", round, blocks,
                           percent));
        ready_mode = READY_LOW;
        configure(1, 1, 0);
        start_run();
        start_feed(8);
        wait_finished(model.finished_blocks + blocks);
        wait_stream_idle();
        stop_run();
        clear_status();
        foreach (targets[p]) begin
          bit [10:0] address;
          bit open;
          string label;
          drain_results(-1, targets[p], percent);
          hold_results();
          open = model.all_slots_free();
          label = $sformatf("%0d words to leave", model.words_to_leave(-1));
          check_register(ADDR_STATUS, 1'b1, {"slots held with ", label});

          // Write, add and read one word
          address = {1'(random_range(0, 1)), 2'(random_range(0, 3)), 2'(random_range(0, 3)),
                     6'(random_range(0, lags - 1))};
          write_register(ADDR_BANK_ADDR, 32'(address));
          write_register(ADDR_BANK_DATA, random_word());
          check_register(ADDR_BANK_DATA, 1'b1, {"window read with ", label});
          write_register(ADDR_BANK_ADD, 32'(random_range(0, 16383)));
          check_register(ADDR_BANK_DATA, 1'b1, {"window add with ", label});
          check_register(ADDR_STATUS, 1'b1, {"window outcome with ", label});
          outcomes[open]++;
          if (open) touched.push_back(address);
          progress($sformatf("window with %s: %s", label, open ? "performed" : "dropped"));
          clear_status();
        end
        release_results();
        wait_drain();
        check_idle_status($sformatf("window round %0d", round));
      end

      progress($sformatf("window near a release: %0d performed, %0d dropped", outcomes[1], outcomes[0]));
      if (outcomes[1] == 0 || outcomes[0] == 0) fail("window near a release did not meet both outcomes");
      if (model.ambiguous_decisions != ambiguous) fail("window near a release met an undecided slot");

      // Read back the words written while results were still leaving
      foreach (touched[w]) begin
        write_register(ADDR_BANK_ADDR, 32'(touched[w]));
        check_register(ADDR_BANK_DATA, 1'b1, "word written near a release");
      end
    endtask

    // Start blocks while the slot they need drains, on both sides of the read of its last word
    task automatic block_starts_near_release(int starts);
      int block;
      int used;
      int overrun;
      int ambiguous;
      int first;
      longint base;
      ambiguous = model.ambiguous_decisions;
      used = 0;
      overrun = 0;
      block = block_samples_for(1, 1);
      progress("block starts near a release: four blocks held with res_ready low, K 1, R 1");
      configure(1, 1, 0);
      ready_mode = READY_LOW;
      start_run();
      base = planned_arrivals;
      first = model.next_block;
      push_beats(SLOTS * block / 4, 8);
      wait_stream_idle();
      for (int start = 0; start < starts; start++) begin
        int slot;
        int words;
        bit free;
        string label;
        if (start % 2 == 0) words = random_range(0, READ_AHEAD);
        else words = random_range(READ_AHEAD + 1, READ_AHEAD + 5);
        slot = model.next_block % SLOTS;
        drain_results(slot, words, random_range(20, 90));

        // Stop the stream just before the block start and hold the port
        while (planned_arrivals < base + longint'(block) * longint'(model.next_block - first)) push_beats(1, 8);
        wait_stream_idle();
        hold_results();
        free = model.slot_state[slot] == SLOT_FREE;
        label = $sformatf("block %0d, slot %0d with %0d words to leave", model.next_block, slot,
                          model.words_to_leave(slot));
        check_register(ADDR_STATUS, 1'b1, {"before ", label});
        push_beats(2, 8);
        wait_stream_idle();
        check_register(ADDR_STATUS, 1'b1, {"after ", label});
        check_register(ADDR_OVERRUN_COUNT, 1'b1, {"after ", label});
        check_register(ADDR_SAMPLE_COUNT, 1'b1, {"after ", label});
        if (free) used++;
        else overrun++;
        progress($sformatf("%s: %s", label, free ? "used" : "overrun"));
        clear_status();
      end
      stop_run();
      release_results();
      wait_drain();
      check_idle_status("block starts near a release");
      progress($sformatf("block starts near a release: %0d used, %0d overrun", used, overrun));
      if (used == 0 || overrun == 0) fail("block starts near a release did not meet both outcomes");
      if (model.ambiguous_decisions != ambiguous) fail("block starts near a release met an undecided slot");
    endtask

    // Fill the input FIFO to the burst bound
    task automatic test_fifo();
      int beats;
      beats = 32;
      load_code(16);
      configure(2, 1, 0);
      ready_mode = READY_HIGH;
      start_run();

      progress("worst legal pattern: four beats back to back after a gap, then the chip rate");
      push_beats(2 * beats, 8);
      for (int p = 0; p < 6; p++) push_period_burst(beats, 8, random_range(6, 20), 3);
      wait_stream_idle();
      check_register(ADDR_STATUS, 1'b0, "worst legal pattern");
      if (model.dropped_beats != 0) fail("model dropped a beat in the legal pattern");

      progress("one beat more: five beats back to back");
      push_beats(8, 8);
      push_idle(24);
      push_burst(5);
      push_idle(40);
      arm_flags(model.chips);
      push_beats(3 * beats, 8);
      wait_stream_idle();
      if (model.dropped_beats != 1) fail($sformatf("model dropped %0d beats, expected 1", model.dropped_beats));
      check_register(ADDR_STATUS, 1'b0, "one beat more");
      clear_status();
      for (int p = 0; p < 3; p++) push_period_burst(beats, 8, random_range(6, 20), 3);
      wait_stream_idle();
      check_register(ADDR_STATUS, 1'b0, "overflow flagged once");

      progress("one beat more: 0, 1, 2, 3, 8, 9");
      push_beats(8, 8);
      push_idle(32);
      push_burst(4);
      push_idle(4);
      push_burst(2);
      push_idle(40);
      arm_flags(model.chips);
      push_beats(3 * beats, 8);
      wait_stream_idle();
      if (model.dropped_beats != 2) fail($sformatf("model dropped %0d beats, expected 2", model.dropped_beats));
      check_register(ADDR_STATUS, 1'b0, "second overflow");
      clear_status();
      push_beats(2 * beats, 8);
      wait_stream_idle();
      check_register(ADDR_STATUS, 1'b0, "after the second overflow");
      stop_run();
      wait_drain();
      check_idle_status("fifo end");

      progress("eight beats back to back while RUN is clear: no overflow");
      push_burst(8);
      wait_stream_idle();
      check_idle_status("burst while RUN is clear");
    endtask

    // Hold back the result port until slots overrun
    task automatic test_ready();
      int k;
      int block;
      bit [31:0] status;
      k = 4;
      block = block_samples_for(k, 1);
      load_code(8 * k);
      configure(k, 1, 0);

      progress("res_ready held low: four slots fill, later blocks overrun");
      ready_mode = READY_LOW;
      start_run();
      start_feed(8);
      wait_finished(4);
      wait_samples(4 * block + 20);
      read_register(ADDR_STATUS, status);
      if (status[19:16] != 4'hF) fail($sformatf("slot busy bits 0x%01h with four finished slots held", status[19:16]));
      if (!status[STATUS_OVERRUN]) fail("no OVERRUN with every slot held");
      wait_samples(5 * block + 40);
      progress($sformatf("res_ready rises after %0d dropped blocks", model.dropped_blocks));
      ready_mode = READY_HIGH;
      wait_samples(12 * block);
      wait_stream_idle();
      stop_run();
      wait_drain();
      check_idle_status("overrun");
      clear_status();

      progress("res_ready toggling at random");
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      configure(k, 2, 11);
      start_run();
      start_feed(safe_gap(k, 2, 50));
      wait_finished(model.finished_blocks + 6);
      wait_stream_idle();
      stop_run();
      ready_mode = READY_HIGH;
      wait_drain();
      check_idle_status("random res_ready");

      // Keep every stretch within what the four slots absorb, so that no block start meets a slot release
      progress("res_ready low for long stretches");
      configure(k, 2, 0);
      start_run();
      start_feed(8);
      for (int stretch = 0; stretch < 6; stretch++) begin
        ready_mode = READY_LOW;
        wait_core_cycles(random_range(200, 900));
        ready_mode = READY_HIGH;
        wait_core_cycles(random_range(400, 900));
      end
      wait_stream_idle();
      stop_run();
      wait_drain();
      check_idle_status("long stretches");
    endtask

    // Run the smallest and largest code length and repetitions
    task automatic test_sizes();
      ready_mode = READY_HIGH;
      progress("K 1, R 1 at the chip rate");
      load_code(8);
      run_blocks(1, 1, 0, 4, 8);
      check_idle_status("K 1, R 1");

      progress("loading 256 code words");
      load_code(256);
      // Run two blocks, so that SAMPLE_COUNT carries into its upper half
      progress("K 32, R 16: two blocks of 32768 samples");
      configure(32, 16, 0);
      start_run();
      start_feed(8);
      for (int part = 1; part <= 8; part++) begin
        wait_samples(part * 8192);
        progress($sformatf("sample %0d", model.sample_count));
      end
      wait_finished(model.finished_blocks + 2);
      wait_stream_idle();
      stop_run();
      wait_drain();
      check_idle_status("K 32, R 16");

      progress("K 32, R 1 with ALIGN 2047");
      run_blocks(32, 1, 2047, 2, 8);
      check_idle_status("K 32, R 1");
      progress("K 1, R 16");
      run_blocks(1, 16, 0, 2, 8);
      check_idle_status("K 1, R 16");
    endtask

    // Check the register map and the code memory window
    task automatic test_registers();
      bit [31:0] count_early;
      bit [31:0] count_late;
      int addresses [6] = '{8'h0E, 8'h0F, 8'h10, 8'h55, 8'h80, 8'hFF};
      ready_mode = READY_HIGH;

      progress("reset values and unmapped addresses");
      check_reset_values("reset values");
      foreach (addresses[a]) begin
        write_register(8'(addresses[a]), 32'hFFFFFFFF);
        check_register(8'(addresses[a]), 1'b1, "unmapped address");
      end
      write_register(ADDR_ID, 32'h0);
      check_register(ADDR_ID, 1'b1, "ID after a write");
      write_register(ADDR_SAMPLE_COUNT, 32'h1234);
      write_register(ADDR_RESULT_COUNT, 32'h1234);
      write_register(ADDR_OVERRUN_COUNT, 32'h1234);
      check_idle_status("counters after writes");

      progress("field widths");
      write_register(ADDR_CODE_LEN, 32'hFFFFFFFF);
      write_register(ADDR_REPEAT, 32'hFFFFFFFF);
      write_register(ADDR_ALIGN, 32'hFFFFFFFF);
      write_register(ADDR_CODE_ADDR, 32'hFFFFFFFF);
      write_register(ADDR_BANK_ADDR, 32'hFFFFFFFF);
      for (int address = 2; address <= 4; address++) check_register(8'(address), 1'b1, "field width");
      check_register(ADDR_CODE_ADDR, 1'b1, "field width");
      check_register(ADDR_BANK_ADDR, 1'b1, "field width");

      progress("code memory window: write all 256 words, read back");
      load_code(256);
      check_register(ADDR_CODE_ADDR, 1'b1, "CODE_ADDR wraps to 0");
      check_code_words(256);
      check_register(ADDR_CODE_ADDR, 1'b1, "CODE_ADDR after reading all words");

      progress("code window while RUN is set");
      configure(2, 1, 0);
      start_run();
      check_status_bit(STATUS_ALIGNED, 1'b0, "RUN set, no flag yet");
      check_status_bit(STATUS_RUN, 1'b1, "RUN set, no flag yet");
      start_feed(8);
      wait_samples(100);
      check_status_bit(STATUS_ALIGNED, 1'b1, "chip 0 issued");
      write_register(ADDR_CODE_ADDR, 32'd5);
      for (int a = 0; a < 4; a++) check_register(ADDR_CODE_DATA, 1'b1, "code read while RUN is set");
      write_register(ADDR_CODE_DATA, 32'hDEADBEEF);
      check_register(ADDR_CODE_ADDR, 1'b1, "CODE_ADDR after a dropped write");
      check_register(ADDR_STATUS, 1'b0, "CODE_DROP");

      progress("writes while RUN is set take effect at the next start");
      read_register(ADDR_SAMPLE_COUNT, count_early);
      write_register(ADDR_CONTROL, 1);
      read_register(ADDR_SAMPLE_COUNT, count_late);
      if (count_late <= count_early)
        fail($sformatf("SAMPLE_COUNT went from %0d to %0d on a RUN write while running", count_early, count_late));
      write_register(ADDR_CODE_LEN, 0);
      write_register(ADDR_REPEAT, 1);
      write_register(ADDR_ALIGN, 9);
      check_register(ADDR_CODE_LEN, 1'b1, "CODE_LEN while running");
      check_register(ADDR_STATUS, 1'b0, "STATUS while running");
      wait_finished(model.finished_blocks + 2);
      wait_stream_idle();
      check_register(ADDR_STATUS, 1'b0, "STATUS with the stream idle");
      stop_run();
      wait_drain();
      check_idle_status("first run");
      write_register(ADDR_STATUS, 32'h0);
      check_register(ADDR_STATUS, 1'b1, "STATUS after writing 0");
      write_register(ADDR_STATUS, 32'h00000008);
      check_register(ADDR_STATUS, 1'b1, "STATUS after clearing CODE_DROP");
      write_register(ADDR_STATUS, 32'hFFFFFFFF);
      check_register(ADDR_STATUS, 1'b1, "STATUS after writing ones");
      write_register(ADDR_CODE_ADDR, 32'd5);
      check_register(ADDR_CODE_DATA, 1'b1, "code word kept after a dropped write");

      progress("second run with the new CODE_LEN, REPEAT and ALIGN");
      start_run();
      start_feed(8);
      wait_finished(model.finished_blocks + 3);
      wait_stream_idle();
      stop_run();
      wait_drain();
      check_idle_status("second run");
      check_register(ADDR_CONTROL, 1'b1, "CONTROL after stop");
    endtask

    // Run random configurations
    task automatic test_random();
      for (int episode = 0; episode < 8; episode++) begin
        int k;
        int r;
        int align;
        int gap;
        int blocks;
        int beats;
        int action;
        int kinds [6] = '{1, 1, 2, 3, 4, 8};
        k = kinds[random_range(0, 5)];
        r = random_range(1, 4);
        if (64 * k * r > 2048) r = 1;
        align = random_range(0, 3) == 0 ? random_range(0, 2047) : random_range(0, 63);
        case (random_range(0, 2))
          0: ready_mode = READY_HIGH;
          1: begin
            ready_mode = READY_RANDOM;
            ready_percent = random_range(60, 95);
          end
          default: begin
            ready_mode = READY_RANDOM;
            ready_percent = 50;
          end
        endcase
        gap = safe_gap(k, r, ready_mode == READY_HIGH ? 100 : ready_percent);
        blocks = random_range(2, 4);
        action = random_range(0, 3);
        progress($sformatf("episode %0d: K %0d, R %0d, ALIGN %0d, gap %0d, res_ready %0d%%, %0d blocks, event %0d",
                           episode, k, r, align, gap, ready_mode == READY_HIGH ? 100 : ready_percent, blocks,
                           action));
        load_code(8 * k);
        configure(k, r, align);
        start_run();
        beats = k * 16;
        if (gap == 8 && k >= 2) begin
          for (int p = 0; p < 2; p++) push_period_burst(beats, 8, random_range(4, beats - 8), random_range(1, 3));
        end
        start_feed(gap);
        case (action)
          1: begin
            wait_samples(align + random_range(0, 64 * k * r));
            stop_feed();
            while (stream.size() > 0) @(posedge clk_core);
            push_wrong_flag();
            start_feed(gap);
          end
          2: begin
            wait_samples(align + random_range(0, 64 * k * r));
            stop_feed();
            while (stream.size() > 0) @(posedge clk_core);
            push_burst(6);
            push_idle(40);
            arm_flags(64 * k);
            start_feed(gap);
          end
          default: ;
        endcase
        wait_finished(model.finished_blocks + blocks);
        if (action == 3) wait_samples(model.sample_count + random_range(0, 64 * k * r));
        if (random_range(0, 1) == 0) begin
          stop_run();
          wait_stream_idle();
        end else begin
          wait_stream_idle();
          stop_run();
        end
        ready_mode = READY_HIGH;
        wait_drain();
        check_idle_status($sformatf("episode %0d", episode));
        clear_status();
      end
    endtask

    task automatic run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      model.verbose = $test$plusargs("verbose");
      random_state = random_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);
      if (random_state == 0) random_state = 64'h1;
      progress($sformatf("test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns));
      initialise();
      case (test_name)
        "workload": test_workload();
        "resets": test_resets();
        "align": test_align();
        "sweep": test_sweep();
        "window": test_window();
        "fifo": test_fifo();
        "ready": test_ready();
        "sizes": test_sizes();
        "registers": test_registers();
        "random": test_random();
        default: fail({"unknown test ", test_name});
      endcase
      wait_drain();
      if (model.ambiguous_decisions != 0)
        progress($sformatf("%0d slot decisions fell close to a slot release", model.ambiguous_decisions));
      finish_bench();
    endtask

  endclass

  corr_bench bench = new();

  // Generate the clocks
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    #(2.1);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin : register_clock
    #(13.7);
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  // Drive the sample stream
  initial begin : stream_driver
    stream_cycle_t entry;
    forever begin
      @(posedge clk_core);
      #(DRIVE_DELAY_NS);
      if (stream.size() == 0 && feeding) bench.feed_step();
      if (stream.size() > 0) begin
        entry = stream.pop_front();
        smp_valid = entry.valid;
        period_start = entry.flag;
        if (entry.valid) smp_data = entry.data;
      end else begin
        smp_valid = 1'b0;
        period_start = 1'b0;
        planned_cycles++;
      end
    end
  end

  // Drive res_ready
  initial begin : ready_driver
    forever begin
      @(posedge clk_core);
      #(DRIVE_DELAY_NS);
      case (ready_mode)
        READY_LOW: res_ready = 1'b0;
        READY_HIGH: res_ready = 1'b1;
        READY_DRAIN: res_ready = (model.words_to_leave(ready_slot) > ready_left) &&
                                 (bench.random_range(0, 99) < ready_percent);
        default: res_ready = (bench.random_range(0, 99) < ready_percent);
      endcase
    end
  end

  // Step the reference model
  always @(posedge clk_core) begin
    if (model != null) model.clock(smp_valid, smp_data, period_start);
  end

  // Sample the result port mid-cycle
  // The falling edge sees the outputs of the rising edge and the bench's inputs settled, so a transfer is
  // recorded without depending on the order of events at the rising edge.
  always @(negedge clk_core) begin
    bit [57:0] word;
    word = {res_slot, res_tx, res_lag, res_data};
    if (!rst_core_n && res_valid) bench.fail("res_valid high while rst_core_n is asserted");
    if (stalled && stalled_resets == core_reset_events && rst_core_n) begin
      if (!res_valid) bench.fail("res_valid fell without a transfer");
      else if (word != stalled_word) bench.fail("result word changed while res_ready was low");
    end
    sampled_transfer = res_valid && res_ready && rst_core_n;
    sampled_word = word;
    sampled_resets = core_reset_events;
    stalled = res_valid && !res_ready && rst_core_n;
    stalled_word = word;
    stalled_resets = core_reset_events;
  end

  always @(posedge clk_core) begin
    if (sampled_transfer && rst_core_n && sampled_resets == core_reset_events) bench.take_word(sampled_word);
    sampled_transfer = 1'b0;
  end

  // Watch reg_ack across the resets
  always @(posedge clk_reg) begin
    if (!rst_reg_n && reg_ack) bench.fail("reg_ack high while rst_reg_n is asserted");
    if (!rst_core_n) core_release_edges = 0;
    else if (core_release_edges < 100) core_release_edges++;
  end

  always @(posedge reg_ack) begin
    if (rst_reg_n && (!rst_core_n || core_release_edges < 2)) bench.fail("reg_ack rose while the core was in reset");
  end

  initial begin : main
    model = new();
    bench.run();
  end

  // End a hung run
  initial begin : watchdog
    string name;
    name = test_name;
    void'($value$plusargs("test=%s", name));
    case (name)
      "sweep": watchdog_ns = 8.0e6;
      "sizes", "random": watchdog_ns = 3.0e6;
      default: watchdog_ns = 1.5e6;
    endcase
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    bench.fail("watchdog: the run did not end");
    bench.finish_bench();
  end

endmodule
