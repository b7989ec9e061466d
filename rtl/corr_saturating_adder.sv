// Saturating 24-bit adder

module corr_saturating_adder (
  input  logic [23:0] base,
  input  logic [23:0] addend,
  output logic [23:0] sum
);

  logic [24:0] total;

  assign total = {base[23], base} + {addend[23], addend};
  assign sum   = (total[24] != total[23]) ? {total[24], {23{!total[24]}}} : total[23:0];

endmodule
