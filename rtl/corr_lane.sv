// Accumulator lane

module corr_lane #(
  parameter int LAGS = 40
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dump_valid,
  input  logic [13:0] dump_i,
  input  logic [13:0] dump_q,
  input  logic [10:0] dump_tag,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [23:0] rd_data_i,
  output logic [23:0] rd_data_q,
  output logic        rd_grant,

  input  logic        win_valid,
  input  logic [1:0]  win_op,
  input  logic        win_rail,
  input  logic [7:0]  win_addr,
  input  logic [23:0] win_wdata,
  output logic        win_done,
  output logic [23:0] win_rdata,

  output logic        slot_done,
  output logic [1:0]  slot_done_id
);

  localparam logic [1:0] WINDOW_READ  = 2'd0;
  localparam logic [1:0] WINDOW_WRITE = 2'd1;
  localparam logic [1:0] WINDOW_ADD   = 2'd2;
  localparam logic [5:0] LAST_LAG     = 6'(LAGS - 1);

  logic        tag_drop;
  logic        tag_first;
  logic        tag_last;
  logic [1:0]  tag_slot;
  logic [5:0]  tag_lag;
  logic        take_dump;
  logic        take_window;
  logic        window_busy;
  logic [23:0] window_value;

  logic        in_valid;
  logic        in_read;
  logic        in_write;
  logic        in_rail_i;
  logic        in_rail_q;
  logic        in_window;
  logic        in_finish;
  logic [7:0]  in_addr;
  logic [13:0] in_dump_i;
  logic [13:0] in_dump_q;

  logic        access_valid;
  logic        access_read;
  logic        access_write;
  logic        access_rail_i;
  logic        access_rail_q;
  logic        access_window;
  logic        access_finish;
  logic [7:0]  access_addr;
  logic [13:0] access_dump_i;
  logic [13:0] access_dump_q;

  logic        add_valid;
  logic        add_read;
  logic        add_write;
  logic        add_rail_i;
  logic        add_rail_q;
  logic        add_window;
  logic        add_finish;
  logic [23:0] base_i;
  logic [23:0] base_q;
  logic [23:0] addend_i;
  logic [23:0] addend_q;
  logic [23:0] sum_i;
  logic [23:0] sum_q;

  logic        store_write;
  logic        store_rail_i;
  logic        store_rail_q;
  logic        store_window;
  logic        store_finish;
  logic [7:0]  store_addr;
  logic [23:0] store_sum_i;
  logic [23:0] store_sum_q;

  logic        lane_read;
  logic        read_en_i;
  logic        read_en_q;
  logic [7:0]  read_addr;
  logic        write_en_i;
  logic        write_en_q;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data_i;
  logic [31:0] read_data_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // Take a dump or a window operation
  // Dumps arrive at least two cycles apart and a window operation never
  // meets a dump, so every stage register holds for two cycles.
  assign tag_drop  = dump_tag[10];
  assign tag_first = dump_tag[9];
  assign tag_last  = dump_tag[8];
  assign tag_slot  = dump_tag[7:6];
  assign tag_lag   = dump_tag[5:0];

  assign take_dump   = dump_valid && !tag_drop;
  assign take_window = win_valid && !window_busy;

  // Grant port A to the readout
  assign rd_grant = !(take_dump && !tag_first) && !(take_window && (win_op != WINDOW_WRITE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_read   <= 1'b0;
      in_write  <= 1'b0;
      in_rail_i <= 1'b0;
      in_rail_q <= 1'b0;
      in_window <= 1'b0;
      in_finish <= 1'b0;
    end else begin
      in_valid  <= take_dump || take_window;
      in_read   <= take_dump ? !tag_first : (win_op != WINDOW_WRITE);
      in_write  <= take_dump || (win_op != WINDOW_READ);
      in_rail_i <= take_dump || !win_rail;
      in_rail_q <= take_dump || win_rail;
      in_window <= take_window;
      in_finish <= take_dump && tag_last && (tag_lag == LAST_LAG);
    end
  end

  always_ff @(posedge clk) begin
    if (take_dump) begin
      in_addr   <= {tag_slot, tag_lag};
      in_dump_i <= dump_i;
      in_dump_q <= dump_q;
    end else if (take_window) begin
      in_addr <= win_addr;
    end
  end

  // Hold the window operand
  // A read adds zero, so its word passes the adder unchanged into the store
  // stage and is returned from there.
  always_ff @(posedge clk) begin
    if (take_window) begin
      case (win_op)
        WINDOW_WRITE: window_value <= win_wdata;
        WINDOW_ADD:   window_value <= {{10{win_wdata[13]}}, win_wdata[13:0]};
        default:      window_value <= 24'd0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_busy <= 1'b0;
    end else if (take_window) begin
      window_busy <= 1'b1;
    end else if (win_done) begin
      window_busy <= 1'b0;
    end
  end

  // Share port A
  assign lane_read = in_valid && in_read;
  assign read_en_i = (lane_read && in_rail_i) || rd_en;
  assign read_en_q = (lane_read && in_rail_q) || rd_en;
  assign read_addr = lane_read ? in_addr : rd_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid  <= 1'b0;
      access_read   <= 1'b0;
      access_write  <= 1'b0;
      access_rail_i <= 1'b0;
      access_rail_q <= 1'b0;
      access_window <= 1'b0;
      access_finish <= 1'b0;
    end else begin
      access_valid  <= in_valid;
      access_read   <= in_read;
      access_write  <= in_write;
      access_rail_i <= in_rail_i;
      access_rail_q <= in_rail_q;
      access_window <= in_window;
      access_finish <= in_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      access_addr   <= in_addr;
      access_dump_i <= in_dump_i;
      access_dump_q <= in_dump_q;
    end
  end

  // Wait for the word at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid  <= 1'b0;
      add_read   <= 1'b0;
      add_write  <= 1'b0;
      add_rail_i <= 1'b0;
      add_rail_q <= 1'b0;
      add_window <= 1'b0;
      add_finish <= 1'b0;
    end else begin
      add_valid  <= access_valid;
      add_read   <= access_read;
      add_write  <= access_write;
      add_rail_i <= access_rail_i;
      add_rail_q <= access_rail_q;
      add_window <= access_window;
      add_finish <= access_finish;
    end
  end

  // Add with saturation
  // The first segment of a slot writes without reading, so its base is zero.
  assign base_i   = add_read ? read_data_i[23:0] : 24'd0;
  assign base_q   = add_read ? read_data_q[23:0] : 24'd0;
  assign addend_i = add_window ? window_value : {{10{access_dump_i[13]}}, access_dump_i};
  assign addend_q = add_window ? window_value : {{10{access_dump_q[13]}}, access_dump_q};

  corr_saturating_adder u_adder_i (
    .base   (base_i),
    .addend (addend_i),
    .sum    (sum_i)
  );

  corr_saturating_adder u_adder_q (
    .base   (base_q),
    .addend (addend_q),
    .sum    (sum_q)
  );

  // Register the sums for port B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write  <= 1'b0;
      store_rail_i <= 1'b0;
      store_rail_q <= 1'b0;
      store_window <= 1'b0;
      store_finish <= 1'b0;
    end else begin
      store_write  <= add_valid && add_write;
      store_rail_i <= add_rail_i;
      store_rail_q <= add_rail_q;
      store_window <= add_valid && add_window;
      store_finish <= add_valid && add_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid) begin
      store_addr  <= access_addr;
      store_sum_i <= sum_i;
      store_sum_q <= sum_q;
    end
  end

  assign write_en_i = store_write && store_rail_i;
  assign write_en_q = store_write && store_rail_q;

  // Connect the banks
  corr_bank u_bank_i (
    .clk        (clk),
    .read_en    (read_en_i),
    .read_addr  (read_addr),
    .read_data  (read_data_i),
    .write_en   (write_en_i),
    .write_addr (store_addr),
    .write_data ({8'd0, store_sum_i})
  );

  corr_bank u_bank_q (
    .clk        (clk),
    .read_en    (read_en_q),
    .read_addr  (read_addr),
    .read_data  (read_data_q),
    .write_en   (write_en_q),
    .write_addr (store_addr),
    .write_data ({8'd0, store_sum_q})
  );

  assign rd_data_i = read_data_i[23:0];
  assign rd_data_q = read_data_q[23:0];

  // Report window and slot completion
  assign win_done  = store_window;
  assign win_rdata = store_rail_q ? store_sum_q : store_sum_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_done    <= 1'b0;
      slot_done_id <= 2'd0;
    end else begin
      slot_done <= store_write && store_finish;
      if (store_write && store_finish) begin
        slot_done_id <= store_addr[7:6];
      end
    end
  end

  // Check port use
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take_dump && take_window))
        else $error("corr_lane: window operation during a dump");
      assert (!(in_valid && (take_dump || take_window)))
        else $error("corr_lane: dumps less than two cycles apart");
      assert (!(lane_read && rd_en))
        else $error("corr_lane: readout and accumulation read port A in one cycle");
      assert (!(read_en_i && write_en_i && (read_addr == store_addr)))
        else $error("corr_lane: ports A and B address word %0d of bank I in one cycle", read_addr);
      assert (!(read_en_q && write_en_q && (read_addr == store_addr)))
        else $error("corr_lane: ports A and B address word %0d of bank Q in one cycle", read_addr);
    end
  end

endmodule
