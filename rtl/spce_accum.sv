// Accumulators of one candidate: four prediction samples a cycle for 16 cycles, each with its source sample.
// The first stage takes the samples and their differences, the second their sums and sums of squares, and the third
// adds those into sum_p, sum_pp and sse and the squared differences times the quadrant's weight into wsse, so that all
// four are complete together. The weight comes as up to three signed digits, and a negative digit adds the complement
// of the squares, so wsse here exceeds the true value by (2^22 - 1) times the digit for every such cycle, which the
// hand-off takes back once for the job. The cross-product is formed from sum_pp, sum_ss and sse at the hand-off.
module spce_accum (
  input  logic        clk,
  input  logic [9:0]  prediction [4],
  input  logic [39:0] source,

  // A cycle ahead of the sum stage: its first cycle, and the weight digits of its quadrant (16, 8 / 4, 2, -2 / 1, -1)
  input  logic        first_next,
  input  logic [6:0]  digits_next,

  output logic [15:0] sum_p,
  output logic [25:0] sum_pp,
  output logic [25:0] sse,
  output logic [30:0] wsse
);

  // Samples and differences
  logic [9:0]         p [4];
  logic signed [10:0] d [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      p[i] <= prediction[i];
      d[i] <= $signed({1'b0, prediction[i]}) - $signed({1'b0, source[10*i +: 10]});
    end
  end

  // Sums and sums of squares of the four samples
  logic [11:0] row_p;
  logic [21:0] row_pp;
  logic [21:0] row_dd;
  logic [11:0] row_p_next;
  logic [21:0] row_pp_next;
  logic [21:0] row_dd_next;

  always_comb begin
    row_p_next = '0;
    row_pp_next = '0;
    row_dd_next = '0;
    for (int i = 0; i < 4; i++) begin
      row_p_next += 12'(p[i]);
      row_pp_next += 22'(p[i]) * 22'(p[i]);
      row_dd_next += 22'(d[i] * d[i]);
    end
  end

  always_ff @(posedge clk) begin
    row_p <= row_p_next;
    row_pp <= row_pp_next;
    row_dd <= row_dd_next;
  end

  // Sum stage
  logic       first;
  logic [6:0] digits;

  always_ff @(posedge clk) begin
    first <= first_next;
    digits <= digits_next;
  end

  wire  [21:0] row_dd_n = ~row_dd;
  logic [30:0] weighted [3];

  always_comb begin
    weighted[0] = (digits[0] ? 31'(row_dd) << 4 : '0) | (digits[1] ? 31'(row_dd) << 3 : '0);
    weighted[1] = (digits[2] ? 31'(row_dd) << 2 : '0) | (digits[3] ? 31'(row_dd) << 1 : '0)
                  | (digits[4] ? 31'(row_dd_n) << 1 : '0);
    weighted[2] = (digits[5] ? 31'(row_dd) : '0) | (digits[6] ? 31'(row_dd_n) : '0);
  end

  always_ff @(posedge clk) begin
    if (first) begin
      sum_p <= 16'(row_p);
      sum_pp <= 26'(row_pp);
      sse <= 26'(row_dd);
      wsse <= weighted[0] + weighted[1] + weighted[2];
    end else begin
      sum_p <= sum_p + 16'(row_p);
      sum_pp <= sum_pp + 26'(row_pp);
      sse <= sse + 26'(row_dd);
      wsse <= wsse + weighted[0] + weighted[1] + weighted[2];
    end
  end

endmodule
