// Result readout

module corr_readout #(
  parameter int LAGS = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [1:0]  start_slot,
  output logic        issued,
  output logic        done,
  output logic [1:0]  done_slot,

  input  logic        rd_grant,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [23:0] rd_data_i [4],
  input  logic [23:0] rd_data_q [4],

  output logic        res_valid,
  input  logic        res_ready,
  output logic [47:0] res_data,
  output logic [5:0]  res_lag,
  output logic [1:0]  res_tx,
  output logic [1:0]  res_slot,
  output logic        res_fire
);

  // Lane read latency from rd_en to rd_data
  localparam int READ_LATENCY = 2;
  localparam logic [5:0] LAST_LAG = 6'(LAGS - 1);

  logic        issuing;
  logic [1:0]  slot;
  logic [5:0]  read_lag;
  logic [1:0]  lines_free;
  logic        issue;

  logic        fetch_valid [READ_LATENCY];
  logic [7:0]  fetch_addr [READ_LATENCY];
  logic        capture;
  logic [7:0]  capture_addr;

  logic        line_clk;
  logic [47:0] line_word [2][4];
  logic [7:0]  line_addr [2];
  logic        line_full [2];
  logic        write_line;
  logic        head_line;
  logic [1:0]  head_word;
  logic        load;
  logic        line_release;

  // Step through the lags of the slot
  // A line counts as free in the cycle its last word moves to the port, so
  // reads keep pace with one word per cycle even when the lanes deny a grant.
  assign load         = line_full[head_line] && (!res_valid || res_ready);
  assign line_release = load && (head_word == 2'd3);
  assign issue        = issuing && rd_grant && ((lines_free != 2'd0) || line_release);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      slot       <= 2'd0;
      read_lag   <= 6'd0;
      lines_free <= 2'd2;
      rd_en      <= 1'b0;
      rd_addr    <= 8'd0;
    end else begin
      if (start) begin
        issuing  <= 1'b1;
        slot     <= start_slot;
        read_lag <= 6'd0;
      end else if (issue) begin
        issuing  <= (read_lag != LAST_LAG);
        read_lag <= read_lag + 6'd1;
      end

      lines_free <= lines_free - {1'b0, issue} + {1'b0, line_release};

      rd_en <= issue;
      if (issue) begin
        rd_addr <= {slot, read_lag};
      end
    end
  end

  // Follow the reads through the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < READ_LATENCY; s++) begin
        fetch_valid[s] <= 1'b0;
      end
    end else begin
      fetch_valid[0] <= rd_en;
      for (int s = 1; s < READ_LATENCY; s++) begin
        fetch_valid[s] <= fetch_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_addr[0] <= rd_addr;
    for (int s = 1; s < READ_LATENCY; s++) begin
      fetch_addr[s] <= fetch_addr[s - 1];
    end
  end

  assign capture      = fetch_valid[READ_LATENCY - 1];
  assign capture_addr = fetch_addr[READ_LATENCY - 1];

  // Fill a line per lag
  corr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    for (int t = 0; t < 4; t++) begin
      line_word[write_line][t] <= {rd_data_q[t], rd_data_i[t]};
    end
    line_addr[write_line] <= capture_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_full[0] <= 1'b0;
      line_full[1] <= 1'b0;
      write_line   <= 1'b0;
      head_line    <= 1'b0;
      head_word    <= 2'd0;
    end else begin
      if (capture) begin
        line_full[write_line] <= 1'b1;
        write_line            <= !write_line;
      end

      if (load) begin
        head_word <= head_word + 2'd1;
      end
      if (line_release) begin
        line_full[head_line] <= 1'b0;
        head_line            <= !head_line;
      end
    end
  end

  // Report the slot read
  // issued frees the readout for the next slot as soon as the last read has
  // gone out, while its data is still on the way. done frees the slot itself
  // once that data is held in a line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued    <= 1'b0;
      done      <= 1'b0;
      done_slot <= 2'd0;
    end else begin
      issued <= issue && (read_lag == LAST_LAG);
      done   <= capture && (capture_addr[5:0] == LAST_LAG);
      if (capture) begin
        done_slot <= capture_addr[7:6];
      end
    end
  end

  // Drive the result port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_lag   <= 6'd0;
      res_tx    <= 2'd0;
      res_slot  <= 2'd0;
    end else if (load) begin
      res_valid <= 1'b1;
      res_lag   <= line_addr[head_line][5:0];
      res_tx    <= head_word;
      res_slot  <= line_addr[head_line][7:6];
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      res_data <= line_word[head_line][head_word];
    end
  end

  assign res_fire = res_valid && res_ready;

  // Check starts and credits
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && issuing))
        else $error("corr_readout: start while slot %0d is still being read", slot);
      assert (!(capture && line_full[write_line]))
        else $error("corr_readout: read data arrived for a full line");
    end
  end

endmodule
