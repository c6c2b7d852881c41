// One lane: the vertical stage, the accumulators and the lane's stage of the hand-off chain.
// The lane takes its vertical offset at the round start and reads its column group's bank windows. At the end of the
// round its four sums are loaded into its chain stage, which shifts towards the cost unit one stage a cycle.
module spce_lane #(
  parameter bit CHAIN_INVERTED = 1'b0
) (
  input  logic        clk,

  // Offset, taken at the round start
  input  logic        round_start,
  input  logic [2:0]  fy,

  // Round timing, each a cycle ahead of the stage that it starts
  input  logic        early_config,
  input  logic        late_config,
  input  logic        constant_config,
  input  logic        sums_first,
  input  logic        load_next,

  // Bank windows and the shared source stream
  input  logic [14:0] early [5][4],
  input  logic [14:0] late [4][4],
  input  logic [39:0] source,
  input  logic [6:0]  weight_digits,

  // Hand-off chain, towards the cost unit; the stage holds its word inverted when CHAIN_INVERTED is set
  input  logic [98:0] chain_in,
  output logic [98:0] chain_out
);

  logic [2:0] offset_y;

  always_ff @(posedge clk) begin
    if (round_start) begin
      offset_y <= fy;
    end
  end

  // Interpolation
  logic [9:0] prediction [4];

  spce_interp u_interp (
    .clk             (clk),
    .fy              (offset_y),
    .early_config    (early_config),
    .late_config     (late_config),
    .constant_config (constant_config),
    .early           (early),
    .late            (late),
    .prediction      (prediction)
  );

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

  // Hand-off chain stage. The stage before holds the opposite polarity, so the shift needs no inverter behind the
  // kit's flip-flops, whose output is inverted.
  logic load;

  always_ff @(posedge clk) begin
    load <= load_next;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      chain_out <= CHAIN_INVERTED ? ~{sum_p, sum_pp, sse, wsse} : {sum_p, sum_pp, sse, wsse};
    end else begin
      chain_out <= ~chain_in;
    end
  end

endmodule
