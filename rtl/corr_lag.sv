// Correlator lag

module corr_lag (
  input  logic         gated_clk,
  input  logic         rst_n,

  input  logic         clear,
  input  logic         dump_enable,
  input  logic [7:0]   sample_i,
  input  logic [7:0]   sample_q,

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

  logic [7:0]  sample_i_offset;
  logic [7:0]  sample_q_offset;
  logic [13:0] sum_i [4];
  logic [13:0] sum_q [4];
  logic [13:0] next_i [4];
  logic [13:0] next_q [4];

  // Add or subtract the sample
  // Each add is offset by 128, so the addend (128 + x or 128 - x) is an
  // unsigned byte and the upper six adder bits only increment. After the 64
  // adds of a segment the offset is 8192, which the dump removes by inverting
  // bit 13. The lag adds with the chips that it latches at the same edge.
  assign sample_i_offset = {~sample_i[7], sample_i[6:0]};
  assign sample_q_offset = {~sample_q[7], sample_q[6:0]};

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      next_i[t] = (start_in ? 14'd0 : sum_i[t]) + {6'd0, sample_i_offset ^ {8{chip_in[t]}}} + 14'(chip_in[t]);
      next_q[t] = (start_in ? 14'd0 : sum_q[t]) + {6'd0, sample_q_offset ^ {8{chip_in[t]}}} + 14'(chip_in[t]);
    end
  end

  // Update the sums and shift the chips
  // A flush edge also updates them. That is harmless because the flush clears
  // every marker, and it keeps a select out of the sum loop.
  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < 4; t++) begin
      sum_i[t] <= next_i[t];
      sum_q[t] <= next_q[t];
    end
    chip_out <= chip_in;
  end

  // Shift the markers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_out <= 1'b0;
      end_out   <= 1'b0;
      live_out  <= 1'b0;
    end else begin
      start_out <= start_in && !clear;
      end_out   <= end_in && !clear;
      live_out  <= live_in && !clear;
    end
  end

  // Gate the final sums onto the group merge
  // The lag that took an end marker holds its sums through the idle cycle
  // after the add, so they are read from the register in that cycle.
  assign dump_valid = dump_enable && end_out && live_out;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      dump_data[28*t +: 14]      = dump_valid ? (sum_i[t] ^ 14'h2000) : 14'd0;
      dump_data[28*t + 14 +: 14] = dump_valid ? (sum_q[t] ^ 14'h2000) : 14'd0;
    end
  end

endmodule
