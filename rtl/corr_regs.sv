// Register file and memory windows

module corr_regs #(
  parameter int LAGS = 40
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_we,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_commit,
  output logic        access_done,
  output logic [31:0] access_rdata,

  output logic        run,
  output logic [4:0]  code_len,
  output logic [3:0]  repeat_count,
  output logic [10:0] align_offset,

  input  logic        overflow,
  input  logic        align_error,
  input  logic        overrun,
  input  logic        sample_issued,
  input  logic        result_fire,
  input  logic        aligned,
  input  logic [3:0]  slot_busy,

  output logic        code_req,
  output logic        code_we,
  output logic [7:0]  code_addr,
  output logic [31:0] code_wdata,
  input  logic        code_done,
  input  logic [31:0] code_rdata,

  output logic [3:0]  win_valid,
  output logic [1:0]  win_op,
  output logic        win_rail,
  output logic [7:0]  win_addr,
  output logic [23:0] win_wdata,
  input  logic [3:0]  win_done,
  input  logic [23:0] win_rdata [4]
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_CODE,
    ACCESS_BANK
  } access_state_t;

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_CODE_LEN      = 8'h02;
  localparam logic [7:0] ADDR_REPEAT        = 8'h03;
  localparam logic [7:0] ADDR_ALIGN         = 8'h04;
  localparam logic [7:0] ADDR_STATUS        = 8'h05;
  localparam logic [7:0] ADDR_SAMPLE_COUNT  = 8'h06;
  localparam logic [7:0] ADDR_RESULT_COUNT  = 8'h07;
  localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h08;
  localparam logic [7:0] ADDR_CODE_ADDR     = 8'h09;
  localparam logic [7:0] ADDR_CODE_DATA     = 8'h0A;
  localparam logic [7:0] ADDR_BANK_ADDR     = 8'h0B;
  localparam logic [7:0] ADDR_BANK_DATA     = 8'h0C;
  localparam logic [7:0] ADDR_BANK_ADD      = 8'h0D;

  localparam logic [1:0] WINDOW_READ  = 2'd0;
  localparam logic [1:0] WINDOW_WRITE = 2'd1;
  localparam logic [1:0] WINDOW_ADD   = 2'd2;

  access_state_t state;

  logic [4:0]  sticky;
  logic [31:0] sample_count;
  logic [31:0] result_count;
  logic [31:0] overrun_count;
  logic [10:0] bank_address;
  logic [1:0]  bank_lane;
  logic        access_read_bank;

  logic        write_control;
  logic        run_start;
  logic        code_access;
  logic        code_accept;
  logic        code_drop;
  logic        bank_access;
  logic        bank_accept;
  logic        window_drop;
  logic [4:0]  clear_mask;
  logic [4:0]  set_mask;
  logic [31:0] read_value;

  // Decode the access
  assign write_control = access_valid && access_we && (access_addr == ADDR_CONTROL);
  assign run_start     = write_control && access_wdata[0] && !run;

  assign code_access = access_valid && (access_addr == ADDR_CODE_DATA);
  assign code_accept = code_access && !(access_we && run);
  assign code_drop   = code_access && access_we && run;

  // Accept the bank window only when no slot can use the banks
  assign bank_access = access_valid && ((access_addr == ADDR_BANK_DATA)
                                        || ((access_addr == ADDR_BANK_ADD) && access_we));
  assign bank_accept = bank_access && !run && (slot_busy == 4'd0);
  assign window_drop = bank_access && !bank_accept;

  // Flag the edge at which the access takes effect
  // A register, the code memory word and its address, or a bank word is
  // written at the edge that raises access_done, so the bridge records the
  // access and takes its read data at that same edge.
  assign access_commit = ((state == ACCESS_IDLE) && access_valid && !code_accept && !bank_accept)
                         || ((state == ACCESS_CODE) && code_done)
                         || ((state == ACCESS_BANK) && win_done[bank_lane]);

  always_comb begin
    case (state)
      ACCESS_CODE: access_rdata = code_we ? 32'd0 : code_rdata;
      ACCESS_BANK: access_rdata = access_read_bank ? {{8{win_rdata[bank_lane][23]}}, win_rdata[bank_lane]} : 32'd0;
      default:     access_rdata = access_we ? 32'd0 : read_value;
    endcase
  end

  // Read the register map
  always_comb begin
    case (access_addr)
      ADDR_ID:            read_value = {16'h4843, 8'h01, 8'(LAGS)};
      ADDR_CONTROL:       read_value = {31'd0, run};
      ADDR_CODE_LEN:      read_value = {27'd0, code_len};
      ADDR_REPEAT:        read_value = {28'd0, repeat_count};
      ADDR_ALIGN:         read_value = {21'd0, align_offset};
      ADDR_STATUS:        read_value = {12'd0, slot_busy, 6'd0, aligned, run, 3'd0, sticky};
      ADDR_SAMPLE_COUNT:  read_value = sample_count;
      ADDR_RESULT_COUNT:  read_value = result_count;
      ADDR_OVERRUN_COUNT: read_value = overrun_count;
      ADDR_CODE_ADDR:     read_value = {24'd0, code_addr};
      ADDR_BANK_ADDR:     read_value = {21'd0, bank_address};
      default:            read_value = 32'd0;
    endcase
  end

  // Serve the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= ACCESS_IDLE;
      access_done      <= 1'b0;
      access_read_bank <= 1'b0;
      run              <= 1'b0;
      code_len         <= 5'd0;
      repeat_count     <= 4'd0;
      align_offset     <= 11'd0;
      code_addr        <= 8'd0;
      bank_address     <= 11'd0;
      code_req         <= 1'b0;
      code_we          <= 1'b0;
      win_valid        <= 4'd0;
      win_op           <= WINDOW_READ;
    end else begin
      access_done <= 1'b0;
      win_valid   <= 4'd0;

      case (state)
        ACCESS_IDLE: begin
          if (code_accept) begin
            state    <= ACCESS_CODE;
            code_req <= 1'b1;
            code_we  <= access_we;
          end else if (bank_accept) begin
            state            <= ACCESS_BANK;
            access_read_bank <= !access_we;
            win_valid        <= 4'd1 << bank_lane;
            if (!access_we) begin
              win_op <= WINDOW_READ;
            end else if (access_addr == ADDR_BANK_DATA) begin
              win_op <= WINDOW_WRITE;
            end else begin
              win_op <= WINDOW_ADD;
            end
          end else if (access_valid) begin
            access_done  <= 1'b1;
            if (access_we) begin
              case (access_addr)
                ADDR_CONTROL:   run          <= access_wdata[0];
                ADDR_CODE_LEN:  code_len     <= access_wdata[4:0];
                ADDR_REPEAT:    repeat_count <= access_wdata[3:0];
                ADDR_ALIGN:     align_offset <= access_wdata[10:0];
                ADDR_CODE_ADDR: code_addr    <= access_wdata[7:0];
                ADDR_BANK_ADDR: bank_address <= access_wdata[10:0];
                default: begin
                end
              endcase
            end
          end
        end

        ACCESS_CODE: begin
          if (code_done) begin
            state        <= ACCESS_IDLE;
            code_req     <= 1'b0;
            code_addr    <= code_addr + 8'd1;
            access_done  <= 1'b1;
          end
        end

        ACCESS_BANK: begin
          if (win_done[bank_lane]) begin
            state        <= ACCESS_IDLE;
            access_done  <= 1'b1;
          end
        end

        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  assign bank_lane = bank_address[9:8];
  assign win_rail  = bank_address[10];
  assign win_addr  = bank_address[7:0];

  // Hold the window and code write data
  always_ff @(posedge clk) begin
    if (state == ACCESS_IDLE) begin
      code_wdata <= access_wdata;
      if (access_addr == ADDR_BANK_ADD) begin
        win_wdata <= {{10{access_wdata[13]}}, access_wdata[13:0]};
      end else begin
        win_wdata <= access_wdata[23:0];
      end
    end
  end

  // Update the sticky flags
  // A flag raised in the cycle of its write-one-to-clear stays set.
  assign set_mask   = {window_drop, code_drop, overrun, align_error, overflow};
  assign clear_mask = (access_valid && access_we && (access_addr == ADDR_STATUS)) ? access_wdata[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 5'd0;
    end else begin
      sticky <= (sticky & ~clear_mask) | set_mask;
    end
  end

  // Count samples, results and overruns since the start
  corr_event_counter u_sample_counter (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (run_start),
    .event_in (sample_issued),
    .count    (sample_count)
  );

  corr_event_counter u_result_counter (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (run_start),
    .event_in (result_fire),
    .count    (result_count)
  );

  corr_event_counter u_overrun_counter (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (run_start),
    .event_in (overrun),
    .count    (overrun_count)
  );

  // Check that accesses arrive one at a time
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(access_valid && (state != ACCESS_IDLE)))
        else $error("corr_regs: access started while another was in progress");
    end
  end

endmodule
