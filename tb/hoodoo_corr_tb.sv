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
  localparam int SIDE_EITHER = 0;
  localparam int SIDE_BEFORE = 1;
  localparam int SIDE_AFTER = 2;

  // Cycles of res_ready low after which the readout has read all it can
  localparam int HOLD_SETTLE = 16;

  // Gaps in the result stream that are reported one by one
  localparam int RATE_GAPS_SHOWN = 8;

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

  // Relay the register port inputs the same way
  // Without them the bridge's launch decision was not evaluated again in Verilator after a class task raised
  // reg_req, so the request left one clk_reg edge late and every access was performed 40 ns later.
  logic reg_req_pin = 1'b0;
  logic reg_we_pin = 1'b0;
  logic [7:0] reg_addr_pin = '0;
  logic [31:0] reg_wdata_pin = '0;
  initial forever begin @(reg_req); reg_req_pin = reg_req; end
  initial forever begin @(reg_we); reg_we_pin = reg_we; end
  initial forever begin @(reg_addr); reg_addr_pin = reg_addr; end
  initial forever begin @(reg_wdata); reg_wdata_pin = reg_wdata; end

  hoodoo_corr dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_pin_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_pin_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .res_ready(res_ready),
    .period_start(period_start),
    .reg_req(reg_req_pin),
    .reg_we(reg_we_pin),
    .reg_addr(reg_addr_pin),
    .reg_wdata(reg_wdata_pin),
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
  longint core_cycles = 0;
  longint sampled_cycle = 0;

  // Result rate while res_ready is held high
  longint rate_words = 0;
  bit rate_started = 1'b0;
  longint last_transfer_cycle = 0;
  int slot_changes_checked = 0;
  int rate_gaps = 0;

  // Register port and resets
  realtime access_time = 0;
  realtime ack_time = 0;
  int handshake_edges = 0;
  longint reg_edges = 0;
  longint core_release_edge = 0;
  int release_ack_edges = 0;
  realtime core_release_time = 0;
  real core_release_wait_ns = 0.0;
  bit core_release_open = 1'b0;
  int core_releases_timed = 0;
  real least_release_margin_ns = 0.0;
  bit reg_ack_at_core_reset = 1'b0;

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

    function automatic void take_word(bit [57:0] word, longint cycle);
      received_t entry;
      check_rate(word, cycle);
      entry.word = word;
      entry.at = $realtime;
      received.push_back(entry);
      words_received++;
      model.word_transferred(int'(word[57:56]));
      match_results();
      last_transfer_cycle = cycle;
    endfunction

    // Expect the next words to leave in consecutive cycles
    function automatic void expect_rate(longint words);
      rate_words = words;
      rate_started = 1'b0;
    endfunction

    function automatic void check_rate(bit [57:0] word, longint cycle);
      if (rate_words == 0) return;
      rate_words--;
      if (rate_started) begin
        if (word[53:48] == 0 && word[55:54] == 0) slot_changes_checked++;
        if (cycle != last_transfer_cycle + 1) begin
          rate_gaps++;
          if (rate_gaps <= RATE_GAPS_SHOWN)
            fail($sformatf("%0d cycles without a result before %s, with res_ready high",
                           cycle - last_transfer_cycle - 1, describe_word(word)));
        end
      end
      rate_started = 1'b1;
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
      if (rate_gaps > RATE_GAPS_SHOWN)
        fail($sformatf("%0d more gaps in the result stream", rate_gaps - RATE_GAPS_SHOWN));
      if (core_releases_timed > 0)
        progress($sformatf("first reg_ack after %0d core reset releases: %0.3f ns or more beyond the bridge's minimum",
                           core_releases_timed, least_release_margin_ns));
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

    // Assert the core reset during an access
    // The reset falls a given time after reg_req rises, or at a random point in a given clk_reg cycle of the
    // handshake. side gives what the timing alone decides: after the reset if it fell before the fourth
    // clk_core edge after the launch edge, before it if the access was acknowledged first, or if a plain
    // register access was launched more than a clk_reg period earlier.
    task automatic core_reset_in_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                                        input int edge_index, input real after_request_ns,
                                        output bit [31:0] read_data, output int side);
      bit aborted;
      bit ack_at_assert;
      bit acknowledged_first;
      bit window;
      real offset;
      realtime release_time;
      realtime launch_time;
      realtime reset_time;
      longint launch_edge;
      longint reset_edge;
      if (after_request_ns >= 0.0) begin
        edge_index = 0;
        offset = DRIVE_DELAY_NS + after_request_ns;
      end else begin
        offset = 2.0 + real'(random_range(0, 36));
      end
      ack_time = 0;
      launch_time = 0;
      fork
        reg_access(write, address, data, read_data, aborted);
        begin
          @(posedge clk_reg);
          repeat (edge_index) @(posedge clk_reg);
          #(offset);
          ack_at_assert = reg_ack;
          reset_time = $realtime;
          reset_edge = model.edge_count;
          core_reset_assert();
          #(RESET_LENGTH_NS);
          rst_core_n = 1'b1;
          release_time = $realtime;
        end
        begin
          repeat (2) @(posedge clk_reg);
          launch_time = $realtime;
          launch_edge = model.edge_count;
        end
      join
      acknowledged_first = ack_time < release_time;
      if (acknowledged_first && ack_time > release_time - RESET_LENGTH_NS && !ack_at_assert)
        fail("access acknowledged while the core was in reset");

      // Place the reset against the launch
      window = address == ADDR_CODE_DATA || address == ADDR_BANK_DATA || address == ADDR_BANK_ADD;
      if (reset_time < launch_time || reset_edge - launch_edge < 4) side = SIDE_AFTER;
      else if (acknowledged_first) side = SIDE_BEFORE;
      else if (!window && reset_time - launch_time > REG_PERIOD_NS) side = SIDE_BEFORE;
      else side = SIDE_EITHER;
    endtask

    function automatic string side_name(int side);
      case (side)
        SIDE_BEFORE: return "before";
        SIDE_AFTER: return "after";
        default: return "failed";
      endcase
    endfunction

    // Compare the side shown at the ports with the side the timing allows
    function automatic void check_side(int side, int allowed, string label);
      if (side != SIDE_EITHER && allowed != SIDE_EITHER && side != allowed)
        fail($sformatf("%s: performed %s the reset, but the timing allows only %s it", label, side_name(side),
                       side_name(allowed)));
    endfunction

    function automatic string write_outcome(bit kept_first, bit written_first, bit kept_second, bit written_second,
                                            string first, string second);
      if (written_first && written_second) return {"performed twice, ", first, " and ", second, " written"};
      if (kept_first && kept_second) return "lost, neither word written";
      if (!kept_first && !written_first) return {first, " corrupted"};
      if (!kept_second && !written_second) return {second, " corrupted"};
      return "performed once";
    endfunction

    // Write a code word away from word 0 across a core reset
    // The reset clears CODE_ADDR, so a write performed after it goes to word 0 and leaves CODE_ADDR at 1.
    task automatic code_write_across_reset(int address, int edge_index, real after_request_ns, string label,
                                           output int side);
      bit [31:0] old_zero;
      bit [31:0] old_word;
      bit [31:0] value;
      bit [31:0] code_address;
      bit [31:0] word_zero;
      bit [31:0] word;
      bit [31:0] unused;
      int allowed;
      string outcome;
      old_zero = random_word();
      old_word = ~old_zero;
      value = old_zero ^ {random_word() | 32'h1};
      if (value == old_word) value = value ^ 32'h80000000;
      write_register(ADDR_CODE_ADDR, 0);
      write_register(ADDR_CODE_DATA, old_zero);
      write_register(ADDR_CODE_ADDR, 32'(address));
      write_register(ADDR_CODE_DATA, old_word);
      write_register(ADDR_CODE_ADDR, 32'(address));
      core_reset_in_access(1'b1, ADDR_CODE_DATA, value, edge_index, after_request_ns, unused, allowed);

      // Read CODE_ADDR and both words
      read_register(ADDR_CODE_ADDR, code_address);
      write_register(ADDR_CODE_ADDR, 0);
      read_register(ADDR_CODE_DATA, word_zero);
      write_register(ADDR_CODE_ADDR, 32'(address));
      read_register(ADDR_CODE_DATA, word);
      model.code[0] = word_zero;
      model.code[address] = word;
      model.code_addr = (address + 1) % 256;

      outcome = write_outcome(word_zero == old_zero, word_zero == value, word == old_word, word == value, "word 0",
                              $sformatf("word %0d", address));
      side = SIDE_EITHER;
      if (word == value && word_zero == old_zero && code_address == 0) side = SIDE_BEFORE;
      else if (word_zero == value && word == old_word && code_address == 1) side = SIDE_AFTER;
      else fail($sformatf("%s: CODE_DATA write to word %0d %s, CODE_ADDR %0d after the reset", label, address, outcome,
                          code_address));
      check_side(side, allowed, $sformatf("%s: CODE_DATA write to word %0d", label, address));
    endtask

    // Add to a bank word away from word 0 across a core reset
    // The reset clears BANK_ADDR, so an add performed after it goes to word 0 of lane 0, rail I.
    task automatic bank_add_across_reset(bit [10:0] address, int old_word, int addend, int edge_index,
                                         real after_request_ns, string label, output int side);
      int old_zero;
      int sum_zero;
      int sum;
      bit [31:0] word_zero;
      bit [31:0] word;
      bit [31:0] unused;
      int allowed;
      string outcome;
      old_zero = random_range(-4000000, 4000000);
      sum_zero = saturate_word(longint'(old_zero) + longint'(addend));
      sum = saturate_word(longint'(old_word) + longint'(addend));
      write_register(ADDR_BANK_ADDR, 0);
      write_register(ADDR_BANK_DATA, sign_extend_word(old_zero));
      write_register(ADDR_BANK_ADDR, 32'(address));
      write_register(ADDR_BANK_DATA, sign_extend_word(old_word));
      core_reset_in_access(1'b1, ADDR_BANK_ADD, 32'(addend), edge_index, after_request_ns, unused, allowed);

      // Read word 0 at the BANK_ADDR the reset left, then the addressed word
      check_register(ADDR_BANK_ADDR, 1'b1, {label, ": BANK_ADDR after the reset"});
      read_register(ADDR_BANK_DATA, word_zero);
      write_register(ADDR_BANK_ADDR, 32'(address));
      read_register(ADDR_BANK_DATA, word);
      model.bank[0][0][0] = int'($signed(word_zero[23:0]));
      model.bank[address[9:8]][address[10]][address[7:0]] = int'($signed(word[23:0]));

      outcome = write_outcome(word_zero == sign_extend_word(old_zero), word_zero == sign_extend_word(sum_zero),
                              word == sign_extend_word(old_word), word == sign_extend_word(sum), "word 0",
                              $sformatf("word 0x%03h", address));
      side = SIDE_EITHER;
      if (word == sign_extend_word(sum) && word_zero == sign_extend_word(old_zero)) side = SIDE_BEFORE;
      else if (word_zero == sign_extend_word(sum_zero) && word == sign_extend_word(old_word)) side = SIDE_AFTER;
      else fail($sformatf("%s: BANK_ADD of %0d to word 0x%03h %s: word 0 %0d (was %0d), word 0x%03h %0d (was %0d)",
                          label, addend, address, outcome, $signed(word_zero), old_zero, address, $signed(word),
                          old_word));
      check_side(side, allowed, $sformatf("%s: BANK_ADD to word 0x%03h", label, address));
    endtask

    // Read a code word away from word 0 across a core reset
    task automatic code_read_across_reset(int address, int edge_index, string label, output int side);
      bit [31:0] data;
      bit [31:0] code_address;
      int allowed;
      model.code[0] = random_word();
      model.code[address] = ~model.code[0];
      write_register(ADDR_CODE_ADDR, 0);
      write_register(ADDR_CODE_DATA, model.code[0]);
      write_register(ADDR_CODE_ADDR, 32'(address));
      write_register(ADDR_CODE_DATA, model.code[address]);
      write_register(ADDR_CODE_ADDR, 32'(address));
      core_reset_in_access(1'b0, ADDR_CODE_DATA, '0, edge_index, -1.0, data, allowed);
      read_register(ADDR_CODE_ADDR, code_address);
      model.code_addr = int'(code_address[7:0]);
      side = SIDE_EITHER;
      if (data == model.code[address] && code_address == 0) side = SIDE_BEFORE;
      else if (data == model.code[0] && code_address == 1) side = SIDE_AFTER;
      else fail($sformatf("%s: CODE_DATA read of word %0d returned 0x%08h, CODE_ADDR %0d (words 0x%08h, 0x%08h)",
                          label, address, data, code_address, model.code[address], model.code[0]));
      check_side(side, allowed, $sformatf("%s: CODE_DATA read of word %0d", label, address));
    endtask

    // Write and read CODE_LEN across a core reset
    // The reset clears CODE_LEN, so only the timing tells a write performed before it from a lost one.
    task automatic code_len_write_across_reset(int edge_index, string label, output int side);
      bit [31:0] value;
      bit [31:0] data;
      bit [31:0] unused;
      int allowed;
      value = 32'(random_range(1, 31));
      core_reset_in_access(1'b1, ADDR_CODE_LEN, value, edge_index, -1.0, unused, allowed);
      read_register(ADDR_CODE_LEN, data);
      side = SIDE_EITHER;
      if (data == value) side = SIDE_AFTER;
      else if (data == 0) side = SIDE_BEFORE;
      else fail($sformatf("%s: CODE_LEN reads 0x%08h after a write of 0x%02h", label, data, value));
      model.code_len = int'(data[4:0]);
      check_side(side, allowed, {label, ": CODE_LEN write"});
    endtask

    task automatic code_len_read_across_reset(int edge_index, string label, output int side);
      bit [31:0] value;
      bit [31:0] data;
      int allowed;
      value = 32'(random_range(1, 31));
      write_register(ADDR_CODE_LEN, value);
      core_reset_in_access(1'b0, ADDR_CODE_LEN, '0, edge_index, -1.0, data, allowed);
      side = SIDE_EITHER;
      if (data == value) side = SIDE_BEFORE;
      else if (data == 0) side = SIDE_AFTER;
      else fail($sformatf("%s: CODE_LEN read returned 0x%08h, written 0x%02h", label, data, value));
      check_side(side, allowed, {label, ": CODE_LEN read"});
      check_register(ADDR_CODE_LEN, 1'b1, {label, ": CODE_LEN after the reset"});
    endtask

    // Reset the core just after it performed a BANK_ADD
    // The sum is written to the bank at the ninth clk_core edge after the launch edge, 97 to 105 ns after
    // reg_req rises with the clk_core phase, so the add falls before a reset at 105 ns.
    task automatic bank_add_after_perform();
      int side;
      int edges;
      progress("BANK_ADD of 5 to word 0x763 with the core reset 105 ns after the request");
      bank_add_across_reset(11'h763, 100, 5, 0, 105.0, "BANK_ADD at 105 ns", side);
      edges = release_ack_edges;
      if (side == SIDE_AFTER)
        fail("BANK_ADD at 105 ns: performed after the reset, but the core had performed it before");
      if (edges != 8)
        fail($sformatf("BANK_ADD at 105 ns: reg_ack rose at clk_reg edge %0d after the release, not 8", edges));
      progress($sformatf("BANK_ADD at 105 ns: %s, reg_ack at edge %0d after the release",
                         side == SIDE_EITHER ? string'("not performed exactly once") : string'("performed once"),
                         edges));
    endtask

    // Reset the core around the code memory write of a CODE_DATA access
    // The word is written at the sixth clk_core edge after the launch edge, 75 to 83 ns after reg_req rises
    // with the clk_core phase. A reset at 80 or 82 ns may still find the write waiting, and from 84 ns on the
    // write must fall before the reset.
    task automatic code_write_after_perform();
      int side;
      int sides [3];
      sides = '{0, 0, 0};
      progress("CODE_DATA write to word 45 with the core reset 80 to 110 ns after the request");
      for (int at_ns = 80; at_ns <= 110; at_ns += 2) begin
        code_write_across_reset(45, 0, real'(at_ns), $sformatf("CODE_DATA at %0d ns", at_ns), side);
        if (side == SIDE_AFTER && at_ns >= 84)
          fail($sformatf("CODE_DATA at %0d ns: performed after the reset, but the core had performed it before",
                         at_ns));
        sides[side]++;
      end
      progress($sformatf("CODE_DATA write to word 45: %0d performed once before the reset, %0d after, %0d not once",
                         sides[SIDE_BEFORE], sides[SIDE_AFTER], sides[SIDE_EITHER]));
    endtask

    // Assert the core reset at every clk_reg edge of a handshake
    task automatic core_reset_handshake_sweep(int length);
      int sides [3];
      sides = '{0, 0, 0};
      for (int edge_index = 0; edge_index <= length + 1; edge_index++) begin
        int side [5];
        string label;
        label = $sformatf("core reset at edge %0d", edge_index);
        code_write_across_reset(random_range(1, 255), edge_index, -1.0, label, side[0]);
        bank_add_across_reset({1'(random_range(0, 1)), 2'(random_range(1, 3)), 8'(random_range(0, 255))},
                              random_range(-4000000, 4000000), random_range(-8192, 8191), edge_index, -1.0, label,
                              side[1]);
        code_read_across_reset(random_range(1, 255), edge_index, label, side[2]);
        code_len_write_across_reset(edge_index, label, side[3]);
        code_len_read_across_reset(edge_index, label, side[4]);
        foreach (side[a]) sides[side[a]]++;
        progress($sformatf("%s of a handshake: code write %s, bank add %s, code read %s, CODE_LEN write %s, read %s",
                           label, side_name(side[0]), side_name(side[1]), side_name(side[2]), side_name(side[3]),
                           side_name(side[4])));
      end
      progress($sformatf("core resets in accesses: %0d performed before the reset, %0d after", sides[SIDE_BEFORE],
                         sides[SIDE_AFTER]));
      if (sides[SIDE_BEFORE] == 0 || sides[SIDE_AFTER] == 0) fail("core resets in accesses did not meet both sides");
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

    // Reset the register side after a core reset in a BANK_ADD that the core had performed
    // The bridge raises the request again at the fifth clk_reg edge after the core reset's release, and the core
    // acknowledges it from its record of the last access without adding again. A register reset clears that
    // record, so one that falls near the core's decision, about 170 to 190 ns after the release, must not let the
    // dropped request add a second time, to word 0 at the BANK_ADDR the core reset left.
    task automatic register_reset_after_performed_add(bit [10:0] address, real after_release_ns, string label,
                                                      output bit once);
      int old_zero;
      int old_word;
      int addend;
      int sum_zero;
      int sum;
      bit aborted;
      bit [31:0] unused;
      bit [31:0] word_zero;
      bit [31:0] word;
      string outcome;
      old_zero = random_range(-4000000, 4000000);
      old_word = random_range(-4000000, 4000000);
      addend = random_range(1, 8191);
      if (random_range(0, 1) == 1) addend = -addend;
      sum_zero = saturate_word(longint'(old_zero) + longint'(addend));
      sum = saturate_word(longint'(old_word) + longint'(addend));

      // Write word 0 and the addressed word
      write_register(ADDR_BANK_ADDR, 0);
      write_register(ADDR_BANK_DATA, sign_extend_word(old_zero));
      write_register(ADDR_BANK_ADDR, 32'(address));
      write_register(ADDR_BANK_DATA, sign_extend_word(old_word));

      // Add with the core reset 150 ns after the request, then the register reset
      fork
        reg_access(1'b1, ADDR_BANK_ADD, 32'(addend), unused, aborted);
        begin
          @(posedge clk_reg);
          #(DRIVE_DELAY_NS + 150.0);
          core_reset_assert();
          #(RESET_LENGTH_NS);
          rst_core_n = 1'b1;
          #(after_release_ns);
          pulse_register_reset(RESET_LENGTH_NS);
        end
      join
      if (reg_ack_at_core_reset) fail($sformatf("%s: reg_ack was already high when the core reset asserted", label));
      if (!aborted) fail($sformatf("%s: BANK_ADD acknowledged, but the register reset fell in the access", label));

      // Read word 0 at the BANK_ADDR the reset left, then the addressed word
      check_register(ADDR_BANK_ADDR, 1'b1, {label, ": first access after the register reset"});
      read_register(ADDR_BANK_DATA, word_zero);
      write_register(ADDR_BANK_ADDR, 32'(address));
      read_register(ADDR_BANK_DATA, word);
      model.bank[0][0][0] = int'($signed(word_zero[23:0]));
      model.bank[address[9:8]][address[10]][address[7:0]] = int'($signed(word[23:0]));

      // Check that the add was performed once, before the core reset
      once = word == sign_extend_word(sum) && word_zero == sign_extend_word(old_zero);
      if (!once) begin
        outcome = write_outcome(word_zero == sign_extend_word(old_zero), word_zero == sign_extend_word(sum_zero),
                                word == sign_extend_word(old_word), word == sign_extend_word(sum), "word 0",
                                $sformatf("word 0x%03h", address));
        fail($sformatf("%s: BANK_ADD of %0d to word 0x%03h %s: word 0 %0d (was %0d), word 0x%03h %0d (was %0d)",
                       label, addend, address, outcome, $signed(word_zero), old_zero, address, $signed(word),
                       old_word));
      end
    endtask

    // Sweep the register reset over the core's decision on the request raised again
    // reg_ack would rise at the eighth clk_reg edge after the release, 289 ns, so every point falls in the access.
    task automatic register_reset_after_performed_add_sweep();
      int outcomes [2];
      real at_ns;
      bit once;
      string label;
      progress("BANK_ADD with the core reset 150 ns after the request, register reset 170 to 200 ns after the release");
      outcomes = '{0, 0};
      for (int step = 0; step <= 31; step++) begin
        bit [10:0] address;

        // Step 1 ns at a time, then take one random point between 150 and 280 ns
        at_ns = step < 31 ? 170.0 + real'(step) : 150.0 + 0.5 * real'(random_range(0, 260));
        label = $sformatf("register reset %0.1f ns after the core reset release", at_ns);
        address = {1'(random_range(0, 1)), 2'(random_range(1, 3)), 8'(random_range(0, 255))};
        register_reset_after_performed_add(address, at_ns, label, once);
        outcomes[once]++;
        progress($sformatf("%s: BANK_ADD to word 0x%03h %s", label, address,
                           once ? string'("performed once") : string'("not performed exactly once")));
      end
      progress($sformatf("register resets after a core reset in a BANK_ADD: %0d performed once, %0d not",
                         outcomes[1], outcomes[0]));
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

    // Reset the core after it performed a window write, with test_mode set
    // The bridge then takes its record of the last access out of reset straight from rst_reg_n, and the record
    // must still hold across the core reset. The reset falls 150 ns after reg_req rises, at least 45 ns after
    // the write and about 50 ns before reg_ack would rise.
    task automatic access_after_perform_in_test_mode();
      int side;
      int addend;
      string label;
      progress("BANK_ADD and CODE_DATA writes with the core reset after the write, with test_mode set");
      test_mode = 1'b1;
      for (int round = 0; round < 2; round++) begin

        // Add to a bank word away from word 0
        addend = random_range(1, 8191);
        if (random_range(0, 1) == 1) addend = -addend;
        label = $sformatf("BANK_ADD in test mode, round %0d", round);
        bank_add_across_reset({1'(random_range(0, 1)), 2'(random_range(1, 3)), 8'(random_range(0, 255))},
                              random_range(-4000000, 4000000), addend, 0, 150.0, label, side);
        check_performed_before_reset(side, label);

        // Write a code word away from word 0
        label = $sformatf("CODE_DATA in test mode, round %0d", round);
        code_write_across_reset(random_range(1, 255), 0, 150.0, label, side);
        check_performed_before_reset(side, label);
      end
      test_mode = 1'b0;
    endtask

    // Check an access that the core performed before a core reset in test mode
    // The test mode bypass takes two clk_reg edges off the handshake, so the acknowledge rises at the sixth
    // edge after the release.
    task automatic check_performed_before_reset(int side, string label);
      int edges;
      edges = release_ack_edges;
      if (reg_ack_at_core_reset) fail($sformatf("%s: reg_ack was already high when the core reset asserted", label));
      if (side == SIDE_AFTER) fail($sformatf("%s: performed after the reset, but the core had performed it before",
                                             label));
      if (edges != 6)
        fail($sformatf("%s: reg_ack rose at clk_reg edge %0d after the release, not 6", label, edges));
      progress($sformatf("%s: %s, reg_ack at edge %0d after the release", label,
                         side == SIDE_BEFORE ? string'("performed once") : string'("not performed exactly once"),
                         edges));
    endtask

    task automatic test_resets();
      bit [31:0] data;
      int length;
      for (int which = 0; which < 3; which++) reset_in_traffic(which);

      // Reset the core after it performed an access
      bank_add_after_perform();
      code_write_after_perform();

      // Measure the handshake length
      read_register(ADDR_ID, data);
      length = handshake_edges;
      progress($sformatf("register handshake takes %0d clk_reg edges", length));
      core_reset_handshake_sweep(length);
      check_reset_values("after the handshake sweep");
      register_reset_sweep(length);
      register_reset_access_sweep(length);

      // Reset the register side after a core reset in a performed access
      register_reset_after_performed_add_sweep();

      // Reset in test mode
      reset_in_test_mode();
      access_after_perform_in_test_mode();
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
      int changes;
      longint words;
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

      // Drain three held blocks while the correlation runs
      progress("res_ready low until three blocks finish, then high: one result per cycle across the slot changes");
      load_code(8);
      configure(1, 4, 0);
      ready_mode = READY_LOW;
      start_run();
      start_feed(8);
      wait_finished(model.finished_blocks + 3);
      wait_core_cycles(HOLD_SETTLE);
      changes = slot_changes_checked;
      words = model.words_to_leave(-1);
      expect_rate(words);
      ready_mode = READY_HIGH;
      wait_finished(model.finished_blocks + 2);
      wait_stream_idle();
      stop_run();
      wait_drain();
      check_idle_status("three held blocks");
      progress($sformatf("%0d held result words left with %0d slot changes checked, %0d gaps", words,
                         slot_changes_checked - changes, rate_gaps));
      if (slot_changes_checked - changes < 2) fail("fewer than two slot changes checked after the held blocks");
    endtask

    // Run at the smallest code that sustains one block per slot drain
    task automatic test_sustained();
      int repeats;
      int blocks;
      bit [31:0] status;
      bit [31:0] overruns;
      repeats = (2 * lags + 63) / 64;
      blocks = 200;
      progress($sformatf("sustained: K 1, R %0d, %0d blocks with res_ready high", repeats, blocks));
      load_code(8);
      configure(1, repeats, 0);
      ready_mode = READY_HIGH;

      // Expect every result of the run at one per cycle
      // A block takes as long to drain as to accumulate when 64R is 2 x LAGS, so the port has no idle cycle
      // once the first result has left.
      if (64 * repeats == 2 * lags) expect_rate(longint'(blocks) * 4 * lags);
      start_run();
      start_feed(8);
      for (int part = 1; part <= 8; part++) begin
        wait_finished(part * blocks / 8);
        read_register(ADDR_OVERRUN_COUNT, overruns);
        progress($sformatf("%0d blocks finished, %0d slot changes checked, OVERRUN_COUNT %0d", model.finished_blocks,
                           slot_changes_checked, overruns));
      end
      read_register(ADDR_STATUS, status);
      if (status[STATUS_OVERRUN]) fail("STATUS.OVERRUN set in the sustained run");
      if (overruns != 0) fail($sformatf("OVERRUN_COUNT %0d in the sustained run", overruns));
      wait_stream_idle();
      stop_run();
      wait_drain();
      check_idle_status("sustained run");
      if (words_checked < longint'(blocks) * 4 * lags)
        fail($sformatf("%0d result words checked, expected %0d", words_checked, blocks * 4 * lags));
      progress($sformatf("sustained: %0d result words checked, %0d slot changes checked, %0d gaps", words_checked,
                         slot_changes_checked, rate_gaps));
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
        "sustained": test_sustained();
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
    core_cycles++;
    sampled_transfer = res_valid && res_ready && rst_core_n;
    sampled_word = word;
    sampled_cycle = core_cycles;
    sampled_resets = core_reset_events;
    stalled = res_valid && !res_ready && rst_core_n;
    stalled_word = word;
    stalled_resets = core_reset_events;
  end

  always @(posedge clk_core) begin
    if (sampled_transfer && rst_core_n && sampled_resets == core_reset_events)
      bench.take_word(sampled_word, sampled_cycle);
    sampled_transfer = 1'b0;
  end

  // Watch reg_ack across the resets
  always @(posedge clk_reg) begin
    reg_edges++;
    if (!rst_reg_n && reg_ack) bench.fail("reg_ack high while rst_reg_n is asserted");
  end

  // Note reg_ack as each core reset asserts
  always @(negedge rst_core_pin_n) reg_ack_at_core_reset = reg_ack;

  // Time the first acknowledge after each core reset
  // The bridge raises its request at the fifth clk_reg edge after the release at the earliest, and reg_ack
  // follows three edges later, so at least seven clk_reg periods pass. In test mode the reset copy is
  // bypassed, which takes two edges off.
  always @(posedge rst_core_pin_n) begin
    core_release_time = $realtime;
    core_release_edge = reg_edges;
    core_release_wait_ns = (test_mode_pin ? 5.0 : 7.0) * REG_PERIOD_NS;
    core_release_open = 1'b1;
  end

  always @(posedge reg_ack) begin
    real waited_ns;
    if (rst_reg_n && !rst_core_n) bench.fail("reg_ack rose while the core was in reset");
    if (core_release_open && rst_core_n) begin
      waited_ns = $realtime - core_release_time;
      release_ack_edges = int'(reg_edges - core_release_edge);
      if (waited_ns < core_release_wait_ns - 0.001)
        bench.fail($sformatf("reg_ack rose %0.3f ns after the core reset release, before the bridge's %0.0f ns",
                             waited_ns, core_release_wait_ns));
      if (core_releases_timed == 0 || waited_ns - core_release_wait_ns < least_release_margin_ns)
        least_release_margin_ns = waited_ns - core_release_wait_ns;
      core_releases_timed++;
      core_release_open = 1'b0;
    end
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
