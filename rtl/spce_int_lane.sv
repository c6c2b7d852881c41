// Integer lane: scores the integer position, W(4 + i, 4 + j), from the zero column group's bank.
// In the first round of pass 1 that bank filters with phase 0, so its H values are 16 W + 8192 and the lane takes the
// samples straight from two of its window stages, in step with the lanes' predictions. Its chain stage is the head
// of the hand-off chain.
module spce_int_lane (
  input  logic        clk,

  // Round timing: the half that the bank stages hold, and strobes a cycle ahead of the stage that each starts
  input  logic        from_right,
  input  logic        sums_first,
  input  logic        load_next,

  // Bank stages holding window row j + 4 in the cycle of output row j, inverted
  input  logic [14:0] bank_left [4],
  input  logic [14:0] bank_right [4],

  // Shared source stream
  input  logic [39:0] source,
  input  logic [6:0]  weight_digits,

  // Head of the hand-off chain
  input  logic [98:0] chain_in,
  output logic [98:0] chain_out
);

  // Integer samples: W = (H - 8192) >> 4, which is bit 13 of the stored H inverted and bits 12 to 4
  logic [9:0] prediction [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      prediction[i] = from_right ? {bank_right[i][13], ~bank_right[i][12:4]}
                                 : {bank_left[i][13], ~bank_left[i][12:4]};
    end
  end

  // Accumulators
  logic [15:0] sum_p;
  logic [25:0] sum_pp;
  logic [25:0] sse;
  logic [30:0] wsse;

  spce_accum u_accum (
    .clk         (clk),
    .prediction  (prediction),
    .source      (source),
    .first_next  (sums_first),
    .digits_next (weight_digits),
    .sum_p       (sum_p),
    .sum_pp      (sum_pp),
    .sse         (sse),
    .wsse        (wsse)
  );

  // Head of the hand-off chain, true polarity
  logic load;

  always_ff @(posedge clk) begin
    load <= load_next;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      chain_out <= {sum_p, sum_pp, sse, wsse};
    end else begin
      chain_out <= ~chain_in;
    end
  end

  // The lower bits of H are zero and its bit 14 is unused in phase 0
  wire unused_bits = &{1'b0, bank_left[0][14], bank_left[1][14], bank_left[2][14], bank_left[3][14],
                       bank_right[0][14], bank_right[1][14], bank_right[2][14], bank_right[3][14],
                       bank_left[0][3:0], bank_left[1][3:0], bank_left[2][3:0], bank_left[3][3:0],
                       bank_right[0][3:0], bank_right[1][3:0], bank_right[2][3:0], bank_right[3][3:0]};

endmodule
