// Kit cell models for Verilator

// Clock gate with scan enable
// The kit's model takes its inputs through the delayed nets of its timing
// checks, which Verilator leaves undriven, so the latch is written out here.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable;

endmodule
