// Distance interpolation
module lane_lerp (
  input  logic signed [15:0] base,
  input  logic signed [16:0] diff,
  input  logic        [7:0]  frac,
  output logic signed [15:0] result
);

  logic signed [8:0]  frac_signed;
  logic signed [25:0] base_scaled;
  logic signed [25:0] product;
  logic signed [25:0] sum;
  logic [1:0]         unused_sign;
  logic [7:0]         unused_fraction;

  // Fold the base into the product sum, then drop the fraction
  assign frac_signed = signed'({1'b0, frac});
  assign base_scaled = {{2{base[15]}}, base, 8'd0};
  assign product = 26'(diff) * 26'(frac_signed);
  assign sum = base_scaled + product;

  // The result lies between base and base + diff, so 16 bits hold it
  assign result = sum[23:8];
  assign unused_sign = sum[25:24];
  assign unused_fraction = sum[7:0];

endmodule
