// Sequencer

module corr_sequencer #(
  parameter int LAGS = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        run,
  input  logic [4:0]  code_len,
  input  logic [3:0]  repeat_count,
  input  logic [10:0] align_offset,

  input  logic        flag,
  input  logic        period_boundary,
  input  logic        overflow,
  input  logic        depart,
  input  logic [4:0]  held_samples,
  output logic [11:0] period_samples,
  output logic        arrival_restart,
  output logic        issue_take,

  output logic [3:0]  issue_chip,
  output logic        issue_start,
  output logic        issue_end,
  output logic        issue_live,
  output logic        flush,
  output logic        tag_valid,
  output logic [10:0] tag,

  output logic        code_mem_enable,
  output logic        code_mem_write,
  output logic [7:0]  code_mem_addr,
  output logic [31:0] code_mem_wdata,
  input  logic [31:0] code_mem_rdata,

  input  logic        code_req,
  input  logic        code_we,
  input  logic [7:0]  code_addr,
  input  logic [31:0] code_wdata,
  output logic        code_done,
  output logic [31:0] code_rdata,

  input  logic        slot_done,
  input  logic [1:0]  slot_done_id,
  output logic        readout_start,
  output logic [1:0]  readout_slot,
  input  logic        readout_issued,
  input  logic        readout_done,
  input  logic [1:0]  readout_done_slot,

  output logic        sample_issued,
  output logic        align_error,
  output logic        overrun,
  output logic        aligned,
  output logic [3:0]  slot_busy
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_ACCUMULATING,
    SLOT_FINAL,
    SLOT_FINISHED,
    SLOT_DRAINING
  } slot_state_t;

  localparam logic [5:0] LAST_LAG = 6'(LAGS - 1);

  logic        run_previous;
  logic [4:0]  length_last;
  logic [3:0]  repeat_last;
  logic [10:0] align_copy;

  logic        start_event;
  logic        stop_event;
  logic        flag_seen;
  logic        align_event;
  logic        error_event;
  logic        abandon;
  logic        chain_restart;
  logic        sequence_break;

  logic        waiting;
  logic        restart;
  logic        first_sample;
  logic [11:0] skip;
  logic [11:0] skip_now;
  logic        skip_zero;
  logic        chain_open;

  logic [5:0]  position;
  logic [4:0]  segment;
  logic [3:0]  repetition;
  logic [5:0]  position_now;
  logic [4:0]  segment_now;
  logic [3:0]  repetition_now;
  logic        position_last;
  logic        segment_last;
  logic        repetition_last;
  logic        block_begin;

  logic [1:0]  next_slot;
  logic [1:0]  block_slot;
  logic        block_drop;
  logic        slot_free;
  logic        allocate;

  logic [1:0]  segment_slot;
  logic        segment_drop;
  logic        segment_first;
  logic        segment_final;
  logic [1:0]  previous_slot;
  logic        previous_drop;
  logic        previous_first;
  logic        previous_final;
  logic        previous_valid;
  logic        previous_now;

  logic        tag_valid_now;
  logic [10:0] tag_now;
  logic        final_mark;

  logic [31:0] word_zero;
  logic        word_zero_valid;
  logic [31:0] word_current;
  logic [31:0] word_next;
  logic        next_clk;
  logic        next_valid;
  logic [7:0]  next_address;
  logic [7:0]  last_word;
  logic [31:0] chip_word;
  logic [3:0]  chip_now;

  logic [2:0]  prefetch_pipe;
  logic [2:0]  zero_pipe;
  logic [2:0]  window_pipe;
  logic        window_write;
  logic        prefetch_request;
  logic        zero_request;
  logic        window_request;
  logic        window_zero_write;

  logic        stage_valid;
  logic [3:0]  stage_chip;
  logic        stage_start;
  logic        stage_end;
  logic        stage_tag_valid;
  logic [10:0] stage_tag;
  logic        flush_wanted;
  logic        flush_pending;

  slot_state_t slot_state [4];
  logic [1:0]  finish_queue [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        readout_busy;
  logic        start_now;

  // Copy the configuration at start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_previous <= 1'b0;
      length_last  <= 5'd0;
      repeat_last  <= 4'd0;
      align_copy   <= 11'd0;
    end else begin
      run_previous <= run;
      if (start_event) begin
        length_last <= code_len;
        repeat_last <= repeat_count;
        align_copy  <= align_offset;
      end
    end
  end

  assign period_samples = {{1'b0, length_last} + 6'd1, 6'd0};
  assign last_word      = {length_last, 3'b111};

  // Decode the run, flag and overflow events
  // A flag in the first cycle of RUN is ignored, and so is a flag in the
  // cycle of an overflow, because its own beat was dropped.
  assign start_event    = run && !run_previous;
  assign stop_event     = !run && run_previous;
  assign flag_seen      = flag && run && run_previous && !overflow;
  assign align_event    = flag_seen && (waiting || !period_boundary);
  assign error_event    = align_event && !waiting;
  assign abandon        = stop_event || overflow || error_event;
  assign chain_restart  = start_event || abandon;
  assign sequence_break = start_event || stop_event || overflow || align_event;

  assign arrival_restart = start_event || align_event;

  // Decide whether the departing sample is issued
  // A flag can make the sample that leaves at the next edge chip 0, so the
  // new skip count and counter values are applied in the same cycle. Both
  // addends of the skip count are tested for zero instead of their sum to
  // keep the adder out of the issue decision.
  assign skip_now     = align_event ? ({7'd0, held_samples} + {1'b0, align_copy}) : skip;
  assign skip_zero    = align_event ? ((held_samples == 5'd0) && (align_copy == 11'd0)) : (skip == 12'd0);
  assign chain_open   = align_event || (!waiting && !overflow);
  assign issue_take   = depart && chain_open && skip_zero;
  assign first_sample = align_event || restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b1;
      restart <= 1'b0;
      skip    <= 12'd0;
    end else begin
      if (start_event || stop_event || overflow) begin
        waiting <= 1'b1;
      end else if (align_event) begin
        waiting <= 1'b0;
      end

      if (issue_take) begin
        restart <= 1'b0;
      end else if (align_event) begin
        restart <= 1'b1;
      end

      if (depart && chain_open && !skip_zero) begin
        skip <= skip_now - 12'd1;
      end else begin
        skip <= skip_now;
      end
    end
  end

  // Count samples, segments and repetitions
  assign position_now    = first_sample ? 6'd0 : position;
  assign segment_now     = first_sample ? 5'd0 : segment;
  assign repetition_now  = first_sample ? 4'd0 : repetition;
  assign position_last   = (position_now == 6'd63);
  assign segment_last    = (segment_now == length_last);
  assign repetition_last = (repetition_now == repeat_last);
  assign block_begin     = (position_now == 6'd0) && (segment_now == 5'd0) && (repetition_now == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position   <= 6'd0;
      segment    <= 5'd0;
      repetition <= 4'd0;
    end else if (issue_take) begin
      position <= position_now + 6'd1;
      if (position_last) begin
        segment <= segment_last ? 5'd0 : segment_now + 5'd1;
      end else begin
        segment <= segment_now;
      end
      if (position_last && segment_last) begin
        repetition <= repetition_last ? 4'd0 : repetition_now + 4'd1;
      end else begin
        repetition <= repetition_now;
      end
    end
  end

  // Allocate a slot at each block start
  assign slot_free = (slot_state[next_slot] == SLOT_FREE);
  assign allocate  = issue_take && block_begin && slot_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot  <= 2'd0;
      block_slot <= 2'd0;
      block_drop <= 1'b0;
    end else if (issue_take && block_begin) begin
      next_slot  <= next_slot + 2'd1;
      block_slot <= next_slot;
      block_drop <= !slot_free;
    end
  end

  // Keep the tags of the current and the previous lag 0 segment
  // Lags 1 to LAGS-1 close the previous segment while lag 0 runs the current
  // one, so both are needed to tag every dump.
  assign previous_now = previous_valid && !first_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_slot   <= 2'd0;
      segment_drop   <= 1'b0;
      segment_first  <= 1'b0;
      segment_final  <= 1'b0;
      previous_slot  <= 2'd0;
      previous_drop  <= 1'b0;
      previous_first <= 1'b0;
      previous_final <= 1'b0;
      previous_valid <= 1'b0;
    end else if (issue_take) begin
      if (position_now == 6'd0) begin
        segment_slot  <= block_begin ? next_slot : block_slot;
        segment_drop  <= block_begin ? !slot_free : block_drop;
        segment_first <= (segment_now == 5'd0) && (repetition_now == 4'd0);
        segment_final <= segment_last && repetition_last;
      end
      if (position_last) begin
        previous_slot  <= segment_slot;
        previous_drop  <= segment_drop;
        previous_first <= segment_first;
        previous_final <= segment_final;
        previous_valid <= 1'b1;
      end else begin
        previous_valid <= previous_now;
      end
    end
  end

  // Tag the dump that the departing sample completes
  always_comb begin
    tag_valid_now = 1'b0;
    tag_now       = 11'd0;
    if (position_last) begin
      tag_valid_now = 1'b1;
      tag_now       = {segment_drop, segment_first, segment_final, segment_slot, 6'd0};
    end else if (previous_now && (position_now < LAST_LAG)) begin
      tag_valid_now = 1'b1;
      tag_now       = {previous_drop, previous_first, previous_final, previous_slot, position_now + 6'd1};
    end
  end

  assign final_mark = issue_take && previous_now && !position_last && (position_now == LAST_LAG - 6'd1)
                      && previous_final && !previous_drop;

  // Select the chips of lag 0
  assign chip_word = first_sample ? word_zero : word_current;
  assign chip_now  = chip_word[4 * position_now[2:0] +: 4];

  // Register the sample stage and the chain inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid     <= 1'b0;
      stage_tag_valid <= 1'b0;
      issue_live      <= 1'b0;
      tag_valid       <= 1'b0;
      flush           <= 1'b0;
      flush_pending   <= 1'b0;
    end else begin
      stage_valid     <= issue_take;
      stage_tag_valid <= issue_take && tag_valid_now;
      issue_live      <= stage_valid;
      tag_valid       <= stage_tag_valid;
      flush           <= flush_wanted && !stage_valid;
      flush_pending   <= flush_wanted && stage_valid;
    end
  end

  // Send the flush in the gap after the last sample of the old alignment
  // The flush must not share a cycle with a sample, and chip 0 of a new
  // alignment can leave the FIFO one edge after the event, so the flush
  // is placed in the first cycle in which no sample reaches lag 0.
  assign flush_wanted = chain_restart || flush_pending;

  always_ff @(posedge clk) begin
    if (issue_take) begin
      stage_chip  <= chip_now;
      stage_start <= (position_now == 6'd0);
      stage_end   <= position_last;
      stage_tag   <= tag_now;
    end
    issue_chip  <= stage_chip;
    issue_start <= stage_start;
    issue_end   <= stage_end;
    tag         <= stage_tag;
  end

  // Prefetch the code words
  // Word 0 is kept in its own register because chip 0 can be issued in the
  // cycle after a flag, before any read could return.
  assign prefetch_request = run && !waiting && !restart && !sequence_break && !next_valid
                            && (prefetch_pipe == 3'd0);
  assign zero_request     = !word_zero_valid && (zero_pipe == 3'd0) && !prefetch_request;
  assign window_request   = code_req && (window_pipe == 3'd0) && !prefetch_request && !zero_request;
  assign window_zero_write = window_request && code_we && (code_addr == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_mem_enable <= 1'b0;
      code_mem_write  <= 1'b0;
      code_mem_addr   <= 8'd0;
      prefetch_pipe   <= 3'd0;
      zero_pipe       <= 3'd0;
      window_pipe     <= 3'd0;
      window_write    <= 1'b0;
    end else begin
      code_mem_enable <= prefetch_request || zero_request || window_request;
      code_mem_write  <= window_request && code_we;
      if (prefetch_request) begin
        code_mem_addr <= next_address;
      end else if (zero_request) begin
        code_mem_addr <= 8'd0;
      end else begin
        code_mem_addr <= code_addr;
      end

      if (sequence_break) begin
        prefetch_pipe <= 3'd0;
      end else begin
        prefetch_pipe <= {prefetch_pipe[1:0], prefetch_request};
      end

      if (window_zero_write) begin
        zero_pipe <= 3'd0;
      end else begin
        zero_pipe <= {zero_pipe[1:0], zero_request};
      end

      window_pipe  <= {window_pipe[1], window_pipe[0] && !window_write, window_request};
      window_write <= window_request && code_we;
    end
  end

  always_ff @(posedge clk) begin
    code_mem_wdata <= code_wdata;
  end

  assign code_done  = (window_pipe[0] && window_write) || window_pipe[2];
  assign code_rdata = code_mem_rdata;

  // Hold the current and next code words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_zero_valid <= 1'b0;
      next_valid      <= 1'b0;
      next_address    <= 8'd0;
    end else begin
      if (window_zero_write || zero_pipe[2]) begin
        word_zero_valid <= 1'b1;
      end

      if (issue_take && first_sample) begin
        next_valid   <= 1'b0;
        next_address <= 8'd1;
      end else if (issue_take && (position_now[2:0] == 3'd7)) begin
        next_valid   <= 1'b0;
        next_address <= (next_address == last_word) ? 8'd0 : next_address + 8'd1;
      end else if (sequence_break) begin
        next_valid <= 1'b0;
      end else if (prefetch_pipe[2]) begin
        next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_zero_write) begin
      word_zero <= code_wdata;
    end else if (zero_pipe[2]) begin
      word_zero <= code_mem_rdata;
    end

    if (issue_take && first_sample) begin
      word_current <= word_zero;
    end else if (issue_take && (position_now[2:0] == 3'd7)) begin
      word_current <= word_next;
    end
  end

  // Load the prefetched word
  corr_clock_gate u_next_clock_gate (
    .clk       (clk),
    .enable    (prefetch_pipe[2]),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    word_next <= code_mem_rdata;
  end

  // Queue finished slots for the readout
  assign start_now = (queue_count != 3'd0) && !readout_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write   <= 2'd0;
      queue_read    <= 2'd0;
      queue_count   <= 3'd0;
      readout_busy  <= 1'b0;
      readout_start <= 1'b0;
      readout_slot  <= 2'd0;
    end else begin
      if (slot_done) begin
        queue_write <= queue_write + 2'd1;
      end
      if (start_now) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, slot_done} - {2'd0, start_now};

      if (start_now) begin
        readout_busy <= 1'b1;
      end else if (readout_issued) begin
        readout_busy <= 1'b0;
      end

      readout_start <= start_now;
      if (start_now) begin
        readout_slot <= finish_queue[queue_read];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_done) begin
      finish_queue[queue_write] <= slot_done_id;
    end
  end

  // Step the slot states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        slot_state[s] <= SLOT_FREE;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        case (slot_state[s])
          SLOT_FREE: begin
            if (allocate && (next_slot == 2'(s))) begin
              slot_state[s] <= SLOT_ACCUMULATING;
            end
          end
          SLOT_ACCUMULATING: begin
            if (final_mark && (previous_slot == 2'(s))) begin
              slot_state[s] <= SLOT_FINAL;
            end else if (abandon) begin
              slot_state[s] <= SLOT_FREE;
            end
          end
          SLOT_FINAL: begin
            if (slot_done && (slot_done_id == 2'(s))) begin
              slot_state[s] <= SLOT_FINISHED;
            end
          end
          SLOT_FINISHED: begin
            if (start_now && (finish_queue[queue_read] == 2'(s))) begin
              slot_state[s] <= SLOT_DRAINING;
            end
          end
          SLOT_DRAINING: begin
            if (readout_done && (readout_done_slot == 2'(s))) begin
              slot_state[s] <= SLOT_FREE;
            end
          end
          default: begin
            slot_state[s] <= SLOT_FREE;
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_busy[s] = (slot_state[s] != SLOT_FREE);
    end
  end

  // Report status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_issued <= 1'b0;
      align_error   <= 1'b0;
      overrun       <= 1'b0;
      aligned       <= 1'b0;
    end else begin
      sample_issued <= issue_take;
      align_error   <= error_event;
      overrun       <= issue_take && block_begin && !slot_free;
      if (issue_take && first_sample) begin
        aligned <= 1'b1;
      end else if (sequence_break) begin
        aligned <= 1'b0;
      end
    end
  end

  // Check the schedule against the slot table
  always @(posedge clk) begin
    if (issue_take && tag_valid_now && !tag_now[10]) begin
      assert (slot_state[tag_now[7:6]] == SLOT_ACCUMULATING)
        else $error("corr_sequencer: dump tagged for slot %0d, which is not accumulating", tag_now[7:6]);
    end
    if (slot_done) begin
      assert (slot_state[slot_done_id] == SLOT_FINAL)
        else $error("corr_sequencer: slot %0d finished without its final sample", slot_done_id);
    end
    if (readout_done) begin
      assert (slot_state[readout_done_slot] == SLOT_DRAINING)
        else $error("corr_sequencer: slot %0d drained without a start", readout_done_slot);
    end
    if (issue_take && !first_sample && (position_now[2:0] == 3'd7)) begin
      assert (next_valid)
        else $error("corr_sequencer: code word not fetched in time");
    end
    if (issue_take && first_sample) begin
      assert (word_zero_valid)
        else $error("corr_sequencer: chip 0 issued before code word 0 was read");
    end
    assert (!(flush && issue_live))
      else $error("corr_sequencer: flush in a sample cycle");
  end

endmodule
