// Reciprocal R = (T * (2^25 - m * T)) >> 17 of a normalised divisor m in [32768, 65535], with the 64-entry seed T, in
// two stages. Within one seed interval R is linear in the low nine bits f of m, R = (K * 2^9 - T^2 * f) >> 17, so the
// table holds K and T^2 and one 18 x 9 product remains. Bit 15 of m is implied at the input, and bit 15 of R, which
// lies in [32768, 65532], at the output.
module spce_recip (
  input  logic        clk,
  input  logic [14:0] mantissa,
  output logic [14:0] reciprocal
);

  // Tables by x = bits 14 to 9 of the divisor
  logic [23:0] offset_table [64];
  logic [17:0] slope_table [64];

  for (genvar x = 0; x < 64; x++) begin : g_table
    localparam longint SEED = (131201 + 2 * x) / (258 + 4 * x);
    localparam longint OFFSET = ((64'd1 << 25) * SEED - SEED * SEED * (64 + x) * 512) >> 9;
    assign offset_table[x] = 24'(OFFSET);
    assign slope_table[x] = 18'(SEED * SEED);
  end

  // Look up, the fraction held inverted as it comes from its own register's inverted output
  logic [23:0] offset;
  logic [17:0] slope;
  logic [8:0]  fraction_n;
  logic [8:0]  fraction;

  always_ff @(posedge clk) begin
    offset <= offset_table[mantissa[14:9]];
    slope <= slope_table[mantissa[14:9]];
    fraction_n <= ~mantissa[8:0];
  end

  // Newton-Raphson step
  logic [32:0] difference;

  always_comb begin
    fraction = ~fraction_n;
    difference = {offset, 9'd0} - 33'(slope) * 33'(fraction);
  end

  always_ff @(posedge clk) begin
    reciprocal <= difference[31:17];
  end

  wire unused_difference = &{1'b0, difference[32], difference[16:0]};

endmodule
