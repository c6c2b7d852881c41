// Cost unit: the SSIM and distortion of one candidate a cycle, LATENCY = 10 cycles after its hand-off, so the candidate
// in hand-off slot s (cycle 35 + s, wsse two cycles later) leaves in cycle 45 + s. The SSIM terms need only the
// squares A^2 and (A - B)^2 of A = sum_p and B = sum_s, since 2AB = A^2 + B^2 - (A - B)^2 and
// 2 sum_ps = sum_pp + sum_ss - sse, and B^2 comes from the same square in an idle hand-off cycle, which the lanes leave
// before every round's first candidate. Both ratios are normalised and multiplied by a reciprocal from spce_recip, and
// each stage takes the group's coefficients when the group's first round reaches it.
module spce_cost (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Register values of the running group
  input  logic [7:0]  k_sse,
  input  logic [15:0] k_ssim,
  input  logic [19:0] c1,
  input  logic [23:0] c2,

  // Hand-off from the lanes
  input  logic        hand_valid,
  input  logic [1:0]  hand_slot,
  input  logic        hand_pass2,
  input  logic        hand_first,
  input  logic        hand_last,
  input  logic        hand_group,
  input  logic [2:0]  hand_fx,
  input  logic [2:0]  hand_fy,
  input  logic [15:0] hand_sum_p,
  input  logic [25:0] hand_sum_pp,
  input  logic [25:0] hand_sum_ps,
  input  logic [25:0] hand_sse,
  input  logic [30:0] hand_wsse,
  input  logic [15:0] hand_sum_s,
  input  logic [25:0] hand_sum_ss,

  // Candidates to the selector
  output logic        cand_valid,
  output logic [1:0]  cand_slot,
  output logic        cand_pass2,
  output logic        cand_first,
  output logic        cand_last,
  output logic [2:0]  cand_fx,
  output logic [2:0]  cand_fy,
  output logic [23:0] cand_dist,
  output logic [15:0] cand_ssim,
  output logic [25:0] cand_sse
);

  // Cycles from a candidate's hand-off to its result
  localparam int LATENCY = 10;

  // The cross-product follows from the other sums, and the distortion takes wsse >> 4
  wire unused_inputs = &{1'b0, hand_sum_ps, hand_wsse[3:0]};

  // Clock gate
  logic [3:0] busy;
  logic       cost_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 4'd0;
    end else if (hand_valid || hand_group) begin
      busy <= 4'(LATENCY);
    end else if (busy != 4'd0) begin
      busy <= busy - 4'd1;
    end
  end

  spce_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst || hand_valid || hand_group || busy != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  // Valid bits and group marks by stage
  logic [LATENCY-1:1] valid;
  logic [7:1]         mark;

  always_ff @(posedge cost_clk) begin
    if (rst) begin
      valid <= '0;
      mark <= '0;
    end else begin
      valid <= {valid[LATENCY-2:1], hand_valid};
      mark <= {mark[6:1], hand_group};
    end
  end

  // Tags and sse. The kit's flip-flops have an inverted output only, so these delay lines hold their values inverted
  // at every other stage, and each stage takes the previous one's output as it is. The last stage holds the value.
  logic [10:0] tag [1:LATENCY-1];
  logic [25:0] sse [1:LATENCY-1];

  always_ff @(posedge cost_clk) begin
    tag[1] <= {hand_slot, hand_pass2, hand_first, hand_last, hand_fx, hand_fy} ^ {11{LATENCY % 2 == 1}};
    sse[1] <= hand_sse ^ {26{LATENCY % 2 == 1}};
    for (int k = 2; k < LATENCY; k++) begin
      tag[k] <= ~tag[k-1];
      sse[k] <= ~sse[k-1];
    end
  end

  // Group coefficients, each taken as the group's first round reaches the stage that uses it
  logic [19:0] group_c1;
  logic [23:0] group_c2;
  logic [7:0]  group_k_sse;
  logic [15:0] group_k_ssim;

  always_ff @(posedge cost_clk) begin
    if (mark[1]) begin
      group_c1 <= c1;
      group_c2 <= c2;
    end
    if (mark[2]) begin
      group_k_sse <= k_sse;
    end
    if (mark[7]) begin
      group_k_ssim <= k_ssim;
    end
  end

  // Stage 1: the hand-off as it comes. The square takes A from a candidate and B in an idle cycle, and it and the job
  // sums run on the free clock, so that B^2 is formed before every round, even after an empty one.
  logic [15:0] square_in_1;
  logic        job_1;
  logic [15:0] sum_s_1;
  logic [25:0] sum_ss_1;
  logic [25:0] pp_1;

  always_ff @(posedge clk) begin
    square_in_1 <= hand_valid ? hand_sum_p : hand_sum_s;
    job_1 <= !hand_valid;
    sum_s_1 <= hand_sum_s;
    sum_ss_1 <= hand_sum_ss;
  end

  always_ff @(posedge cost_clk) begin
    pp_1 <= hand_sum_pp;
  end

  // Stage 2: A^2 or B^2, A - B, sum_pp + sum_ss
  logic [31:0]        square_2;
  logic               job_2;
  logic signed [16:0] diff_2;
  logic [26:0]        pp_ss_2;

  always_ff @(posedge clk) begin
    square_2 <= 32'(square_in_1) * 32'(square_in_1);
    job_2 <= job_1;
  end

  always_ff @(posedge cost_clk) begin
    diff_2 <= $signed({1'b0, square_in_1}) - $signed({1'b0, sum_s_1});
    pp_ss_2 <= 27'(pp_1) + 27'(sum_ss_1);
  end

  // B^2 of the round
  logic [31:0] job_square;

  always_ff @(posedge clk) begin
    if (job_2) begin
      job_square <= square_2;
    end
  end

  // Stage 3: (A - B)^2, den1 = A^2 + B^2 + c1 and den2 = 64 (sum_pp + sum_ss) - A^2 - B^2 + c2
  logic [31:0] diff_square_3;
  logic [33:0] den_3 [2];

  always_ff @(posedge cost_clk) begin
    diff_square_3 <= 32'(34'(diff_2) * 34'(diff_2));
    den_3[0] <= 34'(square_2) + 34'(job_square) + 34'(group_c1);
    den_3[1] <= 34'(35'(pp_ss_2) << 6) - 34'(square_2) - 34'(job_square) + 34'(group_c2);
  end

  // Stage 4: num1 = den1 - (A - B)^2, num2 = den2 + (A - B)^2 - 64 sse, and both divisors normalised to
  // [32768, 65535] with the shift that their numerators will take
  logic [34:0] num2;
  logic [5:0]  shift_3 [2];
  logic [33:0] den_shifted [2];
  logic [33:0] num1_4;
  logic [34:0] num2_4;
  logic [14:0] divisor_4 [2];
  logic [5:0]  shift_4 [2];
  logic [1:0]  zero_4;

  always_comb begin
    num2 = 35'(den_3[1]) + 35'(diff_square_3) - (35'(sse[3] ^ {26{LATENCY % 2 == 1}}) << 6);
    for (int r = 0; r < 2; r++) begin
      shift_3[r] = 6'd0;
      for (int b = 0; b < 34; b++) begin
        if (den_3[r][b]) begin
          shift_3[r] = 6'(33 - b);
        end
      end
      den_shifted[r] = den_3[r] << shift_3[r];
    end
  end

  always_ff @(posedge cost_clk) begin
    num1_4 <= den_3[0] - 34'(diff_square_3);
    num2_4 <= num2;
    for (int r = 0; r < 2; r++) begin
      divisor_4[r] <= den_shifted[r][32:18];
      shift_4[r] <= shift_3[r];
      zero_4[r] <= den_3[r] == 34'd0;
    end
  end

  wire unused_den_shifted = &{1'b0, den_shifted[0][33], den_shifted[0][17:0], den_shifted[1][33],
                              den_shifted[1][17:0]};

  // Stages 5 and 6: reciprocals, and the numerators, num2 as a magnitude, shifted as their divisors were. A zero
  // divisor reads as 32768, whose reciprocal is 65532, and its numerator is set to 65535, so that the ratio's limit
  // gives 1.0.
  logic        negative_4;
  logic [33:0] num_4 [2];
  logic [33:0] num_shifted [2];
  logic [15:0] dividend_5 [2];
  logic [15:0] dividend_6_n [2];
  logic [15:0] dividend_6 [2];
  logic        negative_5;
  logic        negative_6_n;
  logic [14:0] reciprocal_6 [2];

  spce_recip u_recip1 (
    .clk        (cost_clk),
    .mantissa   (divisor_4[0]),
    .reciprocal (reciprocal_6[0])
  );

  spce_recip u_recip2 (
    .clk        (cost_clk),
    .mantissa   (divisor_4[1]),
    .reciprocal (reciprocal_6[1])
  );

  always_comb begin
    negative_4 = num2_4[34];
    num_4[0] = num1_4;
    num_4[1] = 34'(negative_4 ? -num2_4 : num2_4);
    for (int r = 0; r < 2; r++) begin
      num_shifted[r] = num_4[r] << shift_4[r];
    end
  end

  always_ff @(posedge cost_clk) begin
    for (int r = 0; r < 2; r++) begin
      dividend_5[r] <= zero_4[r] ? 16'hffff : num_shifted[r][33:18];
      dividend_6_n[r] <= ~dividend_5[r];
    end
    negative_5 <= negative_4;
    negative_6_n <= ~negative_5;
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      dividend_6[r] = ~dividend_6_n[r];
    end
  end

  wire unused_num_shifted = &{1'b0, num_shifted[0][17:0], num_shifted[1][17:0]};

  // Weighted error term ((wsse >> 4) * k_sse) >> 6, limited to 2^24 a stage later since the distortion saturates
  // there
  logic [26:0] wsse_3;
  logic [34:0] weighted_product;
  logic [28:0] weighted_4;
  logic [24:0] weighted [5:LATENCY-1];

  always_comb begin
    weighted_product = 35'(wsse_3) * 35'(group_k_sse);
  end

  always_ff @(posedge cost_clk) begin
    wsse_3 <= hand_wsse[30:4];
    weighted_4 <= weighted_product[34:6];
    weighted[5] <= weighted_4[28:24] != 5'd0 ? 25'h1000000 : {1'b0, weighted_4[23:0]};
    for (int k = 6; k < LATENCY; k++) begin
      weighted[k] <= ~weighted[k-1];
    end
  end

  wire unused_weighted_product = &{1'b0, weighted_product[5:0]};

  // Stage 7: both ratios (n * R) >> 17, limited to 1.0
  logic [31:0] ratio_product [2];
  logic [14:0] ratio_7 [2];
  logic        negative_7;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      ratio_product[r] = 32'(dividend_6[r]) * 32'({1'b1, reciprocal_6[r]});
    end
  end

  always_ff @(posedge cost_clk) begin
    for (int r = 0; r < 2; r++) begin
      ratio_7[r] <= ratio_product[r][31] ? 15'd16384 : {1'b0, ratio_product[r][30:17]};
    end
    negative_7 <= !negative_6_n;
  end

  wire unused_ratio = &{1'b0, ratio_product[0][16:0], ratio_product[1][16:0]};

  // Stage 8: SSIM as the magnitude P = q1 * |q2| and its sign. A positive SSIM is P >> 14 and a negative one
  // -((P >> 14) + r), with r set for a remainder, so 16384 - SSIM is 16384 + L + c with L = ~(P >> 14) and c = 1, or
  // L = P >> 14 and c = r.
  logic [29:0]        ssim_product;
  logic signed [16:0] loss_8;
  logic               carry_8;

  always_comb begin
    ssim_product = 30'(ratio_7[0]) * 30'(ratio_7[1]);
  end

  always_ff @(posedge cost_clk) begin
    loss_8 <= $signed({2'b00, ssim_product[28:14]} ^ {17{!negative_7}});
    carry_8 <= !negative_7 || ssim_product[13:0] != 14'd0;
  end

  wire unused_ssim_product = &{1'b0, ssim_product[29]};

  // Stage 9: SSIM = ~L + 1 - c, and the loss term ((16384 - SSIM) * k_ssim) >> 6 as one product with rows of k_ssim
  logic [32:0] loss_product;
  logic [26:0] loss_9;
  logic [15:0] ssim_9;

  always_comb begin
    loss_product = 33'(loss_8) * $signed(33'(group_k_ssim)) + (33'(group_k_ssim) << 14)
                   + (carry_8 ? 33'(group_k_ssim) : 33'd0);
  end

  always_ff @(posedge cost_clk) begin
    loss_9 <= loss_product[32:6];
    ssim_9 <= ~loss_8[15:0] + 16'(!carry_8);
  end

  wire unused_loss_product = &{1'b0, loss_product[5:0]};

  // Stage 10: distortion, saturated
  logic [27:0] distortion;

  always_comb begin
    distortion = 28'(loss_9) + 28'(weighted[LATENCY-1] ^ {25{LATENCY % 2 == 1}});
  end

  // The result registers hold the complements, so that each output comes straight from a flip-flop's inverted output
  logic [10:0] tag_out_n;
  logic [23:0] dist_out_n;
  logic [15:0] ssim_out_n;
  logic [25:0] sse_out_n;

  always_ff @(posedge cost_clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= valid[LATENCY-1];
    end
  end

  always_ff @(posedge cost_clk) begin
    tag_out_n <= ~tag[LATENCY-1];
    sse_out_n <= ~sse[LATENCY-1];
    dist_out_n <= ~(distortion[27:24] != 4'd0 ? 24'hffffff : distortion[23:0]);
    ssim_out_n <= ~ssim_9;
  end

  assign {cand_slot, cand_pass2, cand_first, cand_last, cand_fx, cand_fy} = ~tag_out_n;
  assign cand_sse = ~sse_out_n;
  assign cand_dist = ~dist_out_n;
  assign cand_ssim = ~ssim_out_n;

endmodule
