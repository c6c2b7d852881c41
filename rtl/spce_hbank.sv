// Horizontal bank: the eight horizontal filters of one column group and the windows of their results.
// Every lane of the group has the same horizontal offset in a round, so one bank serves them all. It filters one window
// row a cycle and keeps H + 8192 (always positive, 15 bits) of columns 0 to 3 in a left window and of columns 4 to 7,
// eight rows later, in a right window. The lanes read the left window for the first eight output rows of a round and
// the right one for the next eight, through an early and a late read that are one cycle apart.
module spce_hbank (
  input  logic        clk,

  // Offset of the round, from the round start
  input  logic [2:0]  fx,
  input  logic        select_config,
  input  logic        filter_config,

  // Window switches
  input  logic        early_to_right,
  input  logic        early_to_left,
  input  logic        late_to_right,
  input  logic        late_to_left,

  // Row broadcast, one window row a cycle
  input  logic [159:0] row_data,

  // Windows for the lanes, output slots 0 to 4 early and 5 to 8 late. Entries k = 0, 2, 4 hold inverted values.
  output logic [14:0] early [5][4],
  output logic [14:0] late [4][4],

  // Taps for the integer lane, inverted
  output logic [14:0] int_left [4],
  output logic [14:0] int_right [4]
);

  // Digits of the horizontal taps. Each filter adds its eight taps in 14 rows, and each row takes at most one of its two
  // digits (tap, signed power of two) in a round. For every phase the digits picked on a tap add up to the tap's
  // coefficient. Rows 0 to 6 read taps 0 to 3 and rows 7 to 13 taps 4 to 7.
  localparam int ROWS = 14;
  localparam int TAPS [4][8] = '{
    '{0, 0, 0, 64, 0, 0, 0, 0},
    '{-1, 4, -10, 58, 17, -5, 1, 0},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{0, 1, -5, 17, 58, -10, 4, -1}
  };
  localparam int DIGIT_TAP [ROWS][2] = '{
    '{3, 3}, '{2, 3}, '{1, 2}, '{2, 3}, '{2, 3}, '{3, 3}, '{0, 1},
    '{6, 7}, '{4, 4}, '{4, 5}, '{4, 5}, '{4, 5}, '{5, 6}, '{4, 4}
  };
  localparam int DIGIT [ROWS][2] = '{
    '{-8, 8}, '{-2, 1}, '{4, -4}, '{-8, 16}, '{-1, 2}, '{32, 64}, '{-1, 1},
    '{1, -1}, '{32, 64}, '{2, -1}, '{16, -8}, '{1, -2}, '{-4, 4}, '{-8, 8}
  };
  localparam int PICK [4][ROWS] = '{
    '{-1, -1, -1, -1, -1, 1, -1, -1, -1, -1, -1, -1, -1, -1},
    '{0, 0, 0, 0, 1, 1, 0, 0, -1, 1, 0, 0, 0, -1},
    '{1, 0, 0, 0, 0, 0, 0, 1, 0, 1, 1, 1, 1, 1},
    '{-1, 1, 1, 1, 0, -1, 1, 1, 1, 0, 1, 1, 1, 0}
  };

  function automatic int shift_of(input int digit);
    int magnitude;
    magnitude = digit < 0 ? -digit : digit;
    return $clog2(magnitude);
  endfunction

  function automatic logic [2*ROWS-1:0] enables_of(input logic [1:0] phase);
    logic [2*ROWS-1:0] enables;
    enables = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (PICK[phase][r] >= 0) begin
        enables[2*r + PICK[phase][r]] = 1'b1;
      end
    end
    return enables;
  endfunction

  // A negative digit adds (1023 - W) 2^shift, so the constant takes back 1023 2^shift for it. The constant also adds
  // 4 x 8192, which keeps H positive.
  function automatic logic [16:0] constant_of(input logic [1:0] phase);
    int total;
    total = 4 * 8192;
    for (int r = 0; r < ROWS; r++) begin
      if (PICK[phase][r] >= 0 && DIGIT[r][PICK[phase][r]] < 0) begin
        total -= 1023 << shift_of(DIGIT[r][PICK[phase][r]]);
      end
    end
    return 17'(total);
  endfunction

  function automatic logic tables_agree();
    int total;
    for (int phase = 0; phase < 4; phase++) begin
      for (int tap = 0; tap < 8; tap++) begin
        total = 0;
        for (int r = 0; r < ROWS; r++) begin
          if (PICK[phase][r] >= 0 && DIGIT_TAP[r][PICK[phase][r]] == tap) begin
            total += DIGIT[r][PICK[phase][r]];
          end
        end
        if (total != TAPS[phase][tap]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  localparam logic TABLES_AGREE = tables_agree();

  a_tables: assert property (@(posedge clk) TABLES_AGREE);

  // Settings of the round, the digit enables in one copy for each pair of filters, since each enable drives some 20
  // gates a filter
  logic              left_shift;
  logic [2*ROWS-1:0] enables [4];
  logic [1:0]        phase;

  always_ff @(posedge clk) begin
    if (select_config) begin
      left_shift <= fx[2];
    end
    if (filter_config) begin
      for (int k = 0; k < 4; k++) begin
        enables[k] <= enables_of(fx[1:0]);
      end
      phase <= fx[1:0];
    end
  end

  // Column select: tap k of filter i reads column i + k of the selected row, which is window column i + k + nx + 1
  logic [9:0] x [15];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 15; c++) begin
      x[c] <= left_shift ? row_data[10*c +: 10] : row_data[10*(c+1) +: 10];
    end
  end

  // A negative digit takes the complement of its sample
  function automatic logic [9:0] digit_field(input logic [9:0] sample, input int digit);
    return digit < 0 ? ~sample : sample;
  endfunction

  // Filter stage 1: the digit rows of taps 0 to 3 and the constant in one tree, taps 4 to 7 in another
  logic [16:0] constant;
  logic [16:0] rows [8][ROWS];
  logic [16:0] low_rows [8][8];
  logic [16:0] high_rows [8][7];
  logic [16:0] partial_sum_next [8][2];
  logic [16:1] partial_carry_next [8][2];
  logic [16:0] low_sum [8];
  logic [16:2] low_carry [8];
  logic [15:0] high_sum [8];
  logic [16:3] high_carry [8];

  always_comb begin
    constant = '0;
    for (int p = 0; p < 4; p++) begin
      if (phase == 2'(p)) begin
        constant = constant_of(2'(p));
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int r = 0; r < ROWS; r++) begin
        rows[i][r] = '0;
        for (int p = 0; p < 2; p++) begin
          if (enables[i / 2][2*r + p]) begin
            rows[i][r] |= 17'(digit_field(x[i + DIGIT_TAP[r][p]], DIGIT[r][p])) << shift_of(DIGIT[r][p]);
          end
        end
      end
      for (int r = 0; r < 7; r++) begin
        low_rows[i][r] = rows[i][r];
        high_rows[i][r] = rows[i][r + 7];
      end
      low_rows[i][7] = constant;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_filter
    spce_compress #(
      .ROWS  (8),
      .WIDTH (17)
    ) u_low (
      .rows  (low_rows[i]),
      .sum   (partial_sum_next[i][0]),
      .carry (partial_carry_next[i][0])
    );

    spce_compress #(
      .ROWS  (7),
      .WIDTH (17)
    ) u_high (
      .rows  (high_rows[i]),
      .sum   (partial_sum_next[i][1]),
      .carry (partial_carry_next[i][1])
    );
  end

  // Bits that the trees always leave zero get no flip-flop: the high taps' sum stays below 2^16, and the lowest
  // columns have too few digits to carry
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      low_sum[i] <= partial_sum_next[i][0];
      low_carry[i] <= partial_carry_next[i][0][16:2];
      high_sum[i] <= partial_sum_next[i][1][15:0];
      high_carry[i] <= partial_carry_next[i][1][16:3];
    end
  end

  wire unused_partial = &{1'b0, partial_carry_next[0][0][1], partial_carry_next[1][0][1], partial_carry_next[2][0][1],
                          partial_carry_next[3][0][1], partial_carry_next[4][0][1], partial_carry_next[5][0][1],
                          partial_carry_next[6][0][1], partial_carry_next[7][0][1], partial_carry_next[0][1][2:1],
                          partial_carry_next[1][1][2:1], partial_carry_next[2][1][2:1], partial_carry_next[3][1][2:1],
                          partial_carry_next[4][1][2:1], partial_carry_next[5][1][2:1], partial_carry_next[6][1][2:1],
                          partial_carry_next[7][1][2:1], partial_sum_next[0][1][16], partial_sum_next[1][1][16],
                          partial_sum_next[2][1][16], partial_sum_next[3][1][16], partial_sum_next[4][1][16],
                          partial_sum_next[5][1][16], partial_sum_next[6][1][16], partial_sum_next[7][1][16]};

  // Filter stage 2: H + 8192 = (sum + constant) >> 2
  logic [16:0] total [8];
  logic [14:0] h_left_next [4];
  logic [14:0] h_left [4];
  logic [14:0] h_right [4];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      total[i] = low_sum[i] + {low_carry[i], 2'b0} + 17'(high_sum[i]) + {high_carry[i], 3'b0};
    end
    for (int i = 0; i < 4; i++) begin
      h_left_next[i] = total[i][16:2];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      h_left[i] <= h_left_next[i];
      h_right[i] <= total[i + 4][16:2];
    end
  end

  // Windows. Stage k holds the H row of k cycles before, inverted for odd k, so that no stage needs an inverter behind
  // the kit's flip-flops, whose output is inverted. Window slot w (1 to 8) holds row j + w when output row j is
  // formed, which is the left H register for w = 8, left stage 8 - w below it, and right stage 16 - w.
  logic [14:0] left [1:6][4];
  logic [14:0] right [1:14][4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      left[1][i] <= ~h_left[i];
      right[1][i] <= ~h_right[i];
      for (int k = 2; k <= 6; k++) begin
        left[k][i] <= ~left[k-1][i];
      end
      for (int k = 2; k <= 14; k++) begin
        right[k][i] <= ~right[k-1][i];
      end
    end
  end

  // Window switches, one copy for each slot and column
  logic early_right [5][4];
  logic late_right [4][4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 5; k++) begin
        if (early_to_right) begin
          early_right[k][i] <= 1'b1;
        end else if (early_to_left) begin
          early_right[k][i] <= 1'b0;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (late_to_right) begin
          late_right[k][i] <= 1'b1;
        end else if (late_to_left) begin
          late_right[k][i] <= 1'b0;
        end
      end
    end
  end

  // Window reads, registered so that the lanes' trees start from a flip-flop. Each register takes the stage that its
  // slot will be in a cycle later: early entry k holds slot k + 1 and late entry k slot k + 5.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 5; k++) begin
        early[k][i] <= early_right[k][i] ? ~right[14 - k][i] : ~left[6 - k][i];
      end
      late[0][i] <= late_right[0][i] ? ~right[10][i] : ~left[2][i];
      late[1][i] <= late_right[1][i] ? ~right[9][i] : ~left[1][i];
      late[2][i] <= late_right[2][i] ? ~right[8][i] : ~h_left[i];
      late[3][i] <= late_right[3][i] ? ~right[7][i] : h_left_next[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      int_left[i] = left[5][i];
      int_right[i] = right[13][i];
    end
  end

endmodule
