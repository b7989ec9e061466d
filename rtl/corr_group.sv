// Correlator lag group

module corr_group #(
  parameter int COUNT = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         issue_valid,
  input  logic [7:0]   issue_i,
  input  logic [7:0]   issue_q,
  input  logic         flush,

  input  logic [3:0]   chip_in,
  input  logic         start_in,
  input  logic         end_in,
  input  logic         live_in,
  output logic [3:0]   chip_out,
  output logic         start_out,
  output logic         end_out,
  output logic         live_out,

  output logic         dump_valid,
  output logic [111:0] dump_data
);

  // Broadcast registers, one set per group
  // Every group keeps its own copy to split the fanout across the band, so
  // synthesis must not merge them with the copies in the other groups.
  (* keep *) logic       add;
  (* keep *) logic       clear;
  (* keep *) logic       added;
  (* keep *) logic [7:0] sample_i;
  (* keep *) logic [7:0] sample_q;

  logic             lag_enable;
  logic             lag_clk;
  logic [3:0]       chip [COUNT + 1];
  logic             start_marker [COUNT + 1];
  logic             end_marker [COUNT + 1];
  logic             live_marker [COUNT + 1];
  logic [COUNT-1:0] lag_dump_valid;
  logic [111:0]     lag_dump_data [COUNT];
  logic [111:0]     merge_data;
  logic             dump_load;
  logic             dump_clk;

  // Register the sample and strobes
  // The keep on each process reaches the flops themselves, because a keep on
  // the signal alone does not stop yosys from merging identical flops.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add   <= 1'b0;
      clear <= 1'b0;
      added <= 1'b0;
    end else begin
      add   <= issue_valid;
      clear <= flush;
      added <= add;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    sample_i <= issue_i;
    sample_q <= issue_q;
  end

  // Gate the lag clocks
  // One gate serves the whole group, since every lag adds or clears in the
  // same cycles.
  assign lag_enable = add || clear;

  corr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (lag_enable),
    .scan_en   (scan_en),
    .gated_clk (lag_clk)
  );

  // Chain the lags
  assign chip[0]         = chip_in;
  assign start_marker[0] = start_in;
  assign end_marker[0]   = end_in;
  assign live_marker[0]  = live_in;

  for (genvar l = 0; l < COUNT; l++) begin : gen_lag
    corr_lag u_lag (
      .gated_clk   (lag_clk),
      .rst_n       (rst_n),
      .clear       (clear),
      .dump_enable (added),
      .sample_i    (sample_i),
      .sample_q    (sample_q),
      .chip_in     (chip[l]),
      .start_in    (start_marker[l]),
      .end_in      (end_marker[l]),
      .live_in     (live_marker[l]),
      .chip_out    (chip[l + 1]),
      .start_out   (start_marker[l + 1]),
      .end_out     (end_marker[l + 1]),
      .live_out    (live_marker[l + 1]),
      .dump_valid  (lag_dump_valid[l]),
      .dump_data   (lag_dump_data[l])
    );
  end

  assign chip_out  = chip[COUNT];
  assign start_out = start_marker[COUNT];
  assign end_out   = end_marker[COUNT];
  assign live_out  = live_marker[COUNT];

  // Merge the lag dumps
  // At most one lag in the array ends a segment per sample, so an OR of the
  // gated sums selects it.
  always_comb begin
    merge_data = 112'd0;
    for (int l = 0; l < COUNT; l++) begin
      merge_data = merge_data | lag_dump_data[l];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= |lag_dump_valid;
    end
  end

  // Gate the dump register
  // It loads in a dump cycle and in the cycle after, when the merge returns
  // to zero. Open the gate during the core reset too, so that the first edge
  // clears the register instead of leaving it unknown until the first dump.
  assign dump_load = (|lag_dump_valid) || dump_valid || !rst_n;

  corr_clock_gate u_dump_clock_gate (
    .clk       (clk),
    .enable    (dump_load),
    .scan_en   (scan_en),
    .gated_clk (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    dump_data <= merge_data;
  end

  // Check the dump merge
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((lag_dump_valid & (lag_dump_valid - 1'b1)) == '0)
        else $error("corr_group: more than one lag dumps in one cycle");
    end
  end

endmodule
