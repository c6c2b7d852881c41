// Vertical stage of one lane: four 8-tap filters, one output row of four columns a cycle from its bank's windows.
// Nine tap slots hold the window rows j to j + 8 of output row j, and the vertical offset only sets which digits of
// each slot's coefficient are taken, so the data path is the same for every offset. Slots 0 to 4 are added a cycle
// early from the bank's early read and slots 5 to 8 with that sum from the late read. The last stage resolves the
// sum with the round's constant, rounds, shifts and clips.
module spce_interp (
  input  logic        clk,

  // Vertical offset, from the round start, and its three strobes
  input  logic [2:0]  fy,
  input  logic        early_config,
  input  logic        late_config,
  input  logic        constant_config,

  // Bank windows, H + 8192; entries k = 0, 2, 4 hold inverted values
  input  logic [14:0] early [5][4],
  input  logic [14:0] late [4][4],

  // Prediction samples, in the cycle after the late read
  output logic [9:0]  prediction [4]
);

  // Digits of the nine tap slots, as (slot, signed power of two), in 9 early rows (slots 0 to 4) and 7 late rows
  // (slots 5 to 8). A row takes at most one of its digits in a round, and for every offset the digits picked on a slot
  // add up to the slot's coefficient. PICK gives the digit of each row by offset, fy = -3 to 3, and -1 for none.
  localparam int EARLY_ROWS = 9;
  localparam int LATE_ROWS = 7;
  localparam int TAPS [4][8] = '{
    '{0, 0, 0, 64, 0, 0, 0, 0},
    '{-1, 4, -10, 58, 17, -5, 1, 0},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{0, 1, -5, 17, 58, -10, 4, -1}
  };
  localparam int EARLY_SLOT [EARLY_ROWS][3] = '{
    '{2, 2, 3}, '{3, 3, 4}, '{2, 4, 4}, '{2, 2, 3}, '{1, 3, 4}, '{3, 3, 4}, '{3, 4, 4}, '{0, 1, 1}, '{2, 3, 4}
  };
  localparam int EARLY_DIGIT [EARLY_ROWS][3] = '{
    '{-1, 1, -2}, '{1, 8, 1}, '{-2, -8, 32}, '{-4, 4, -4}, '{4, -1, 2}, '{32, 64, 64}, '{16, 8, 16}, '{-1, -1, 1},
    '{-8, -8, -8}
  };
  localparam int EARLY_PICK [7][EARLY_ROWS] = '{
    '{2, 2, 0, 2, 0, 1, 2, 0, 0},
    '{1, 1, 2, 0, 0, 0, 1, 0, 0},
    '{0, 0, -1, 0, 2, 2, 0, 2, 2},
    '{-1, -1, -1, -1, -1, 2, -1, -1, -1},
    '{2, -1, 1, 1, 2, 2, -1, 1, 1},
    '{2, -1, 2, 1, 1, -1, 1, 1, 1},
    '{1, 2, -1, 2, 1, -1, 2, -1, -1}
  };
  localparam int LATE_SLOT [LATE_ROWS][3] = '{
    '{5, 6, 0}, '{5, 5, 6}, '{5, 6, 6}, '{5, 5, 0}, '{6, 6, 7}, '{5, 5, 5}, '{7, 7, 8}
  };
  localparam int LATE_DIGIT [LATE_ROWS][3] = '{
    '{16, -8, 0}, '{-1, 1, -2}, '{-2, -1, 1}, '{32, 64, 0}, '{-4, 4, 4}, '{-8, -4, 8}, '{-1, 1, -1}
  };
  localparam int LATE_PICK [7][LATE_ROWS] = '{
    '{-1, 0, 2, -1, -1, 1, -1},
    '{-1, 0, 0, -1, 1, 0, 0},
    '{-1, -1, 0, -1, 1, 0, 0},
    '{-1, -1, -1, -1, -1, -1, -1},
    '{0, 1, 1, -1, 0, -1, 1},
    '{1, 2, 1, 0, 2, 2, 2},
    '{1, 2, 0, 1, 2, 1, 2}
  };

  // Enables are kept only for the digits that exist, numbered in row order
  function automatic int late_index(input int row, input int position);
    int count;
    count = 0;
    for (int r = 0; r < LATE_ROWS; r++) begin
      for (int p = 0; p < 3; p++) begin
        if ((r < row || (r == row && p < position)) && LATE_DIGIT[r][p] != 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  localparam int EARLY_BITS = 3 * EARLY_ROWS;
  localparam int LATE_BITS = late_index(LATE_ROWS, 0);

  function automatic int shift_of(input int digit);
    int magnitude;
    magnitude = digit < 0 ? -digit : digit;
    return $clog2(magnitude);
  endfunction

  function automatic int coefficient(input int offset, input int slot);
    int whole;
    int phase;
    whole = offset < 0 ? -1 : 0;
    phase = offset - 4 * whole;
    if (phase == 0) begin
      return slot == 4 ? 64 : 0;
    end
    if (slot - whole - 1 < 0 || slot - whole - 1 > 7) begin
      return 0;
    end
    return TAPS[phase][slot - whole - 1];
  endfunction

  function automatic logic [EARLY_BITS-1:0] early_enables_of(input logic [2:0] option);
    logic [EARLY_BITS-1:0] enables;
    enables = '0;
    for (int r = 0; r < EARLY_ROWS; r++) begin
      if (EARLY_PICK[option][r] >= 0) begin
        enables[3*r + EARLY_PICK[option][r]] = 1'b1;
      end
    end
    return enables;
  endfunction

  function automatic logic [LATE_BITS-1:0] late_enables_of(input logic [2:0] option);
    logic [LATE_BITS-1:0] enables;
    enables = '0;
    for (int r = 0; r < LATE_ROWS; r++) begin
      if (LATE_PICK[option][r] >= 0) begin
        enables[late_index(r, LATE_PICK[option][r])] = 1'b1;
      end
    end
    return enables;
  endfunction

  // A negative digit adds (32767 - h) 2^shift, and every h carries 8192, so the constant takes back 32767 2^shift
  // for each negative digit and 64 x 8192 in all, and adds 512 for the rounding of (Q + 8) >> 4 behind >> 6.
  function automatic logic [22:0] constant_of(input logic [2:0] option);
    int total;
    total = 512 - 64 * 8192;
    for (int r = 0; r < EARLY_ROWS; r++) begin
      if (EARLY_PICK[option][r] >= 0 && EARLY_DIGIT[r][EARLY_PICK[option][r]] < 0) begin
        total -= 32767 << shift_of(EARLY_DIGIT[r][EARLY_PICK[option][r]]);
      end
    end
    for (int r = 0; r < LATE_ROWS; r++) begin
      if (LATE_PICK[option][r] >= 0 && LATE_DIGIT[r][LATE_PICK[option][r]] < 0) begin
        total -= 32767 << shift_of(LATE_DIGIT[r][LATE_PICK[option][r]]);
      end
    end
    return 23'(total);
  endfunction

  function automatic logic tables_agree();
    int total;
    for (int option = 0; option < 7; option++) begin
      for (int slot = 0; slot < 9; slot++) begin
        total = 0;
        for (int r = 0; r < EARLY_ROWS; r++) begin
          if (EARLY_PICK[option][r] >= 0 && EARLY_SLOT[r][EARLY_PICK[option][r]] == slot) begin
            total += EARLY_DIGIT[r][EARLY_PICK[option][r]];
          end
        end
        for (int r = 0; r < LATE_ROWS; r++) begin
          if (LATE_PICK[option][r] >= 0 && LATE_SLOT[r][LATE_PICK[option][r]] == slot) begin
            total += LATE_DIGIT[r][LATE_PICK[option][r]];
          end
        end
        if (total != coefficient(option - 3, slot)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  localparam logic TABLES_AGREE = tables_agree();

  // Bits of the constant that differ between offsets; only these are held in flip-flops
  function automatic logic [22:0] varying_bits();
    logic [22:0] varying;
    varying = '0;
    for (int option = 1; option < 7; option++) begin
      varying |= constant_of(3'(option)) ^ constant_of(3'd0);
    end
    return varying;
  endfunction

  localparam logic [22:0] VARYING = varying_bits();
  localparam logic [22:0] FIXED = constant_of(3'd0) & ~VARYING;
  localparam int VARYING_COUNT = $countones(VARYING);

  function automatic int varying_index(input int bit_index);
    int count;
    count = 0;
    for (int b = 0; b < bit_index; b++) begin
      if (VARYING[b]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [VARYING_COUNT-1:0] gather(input logic [22:0] value);
    logic [VARYING_COUNT-1:0] bits;
    bits = '0;
    for (int b = 0; b < 23; b++) begin
      if (VARYING[b]) begin
        bits[varying_index(b)] = value[b];
      end
    end
    return bits;
  endfunction

  a_tables: assert property (@(posedge clk) TABLES_AGREE);

  // Settings of the round, each taken when its stage starts on the round's first row
  logic [EARLY_BITS-1:0]    early_enables;
  logic [LATE_BITS-1:0]     late_enables;
  logic [VARYING_COUNT-1:0] constant_varying;
  logic [22:0]              constant;
  wire  [2:0]               option = fy + 3'd3;

  always_ff @(posedge clk) begin
    if (early_config) begin
      early_enables <= early_enables_of(option);
    end
    if (late_config) begin
      late_enables <= late_enables_of(option);
    end
    if (constant_config) begin
      constant_varying <= gather(constant_of(option));
    end
  end

  // Slot values as stored: early entry k is slot k, late entry k slot k + 5, and even entries are inverted. A negative
  // digit takes the complement, so each digit reads the stored bits or their complement.
  function automatic logic [14:0] digit_field(input logic [14:0] stored, input logic stored_inverted,
                                              input int digit);
    return (stored_inverted ^ (digit < 0)) ? ~stored : stored;
  endfunction

  // Early stage: slots 0 to 4, read a cycle before the row's late stage
  logic [22:0] early_rows [4][EARLY_ROWS];
  logic [22:0] early_sum_next [4];
  logic [22:1] early_carry_next [4];
  logic [21:0] early_sum [4];
  logic [21:2] early_carry [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < EARLY_ROWS; r++) begin
        early_rows[i][r] = '0;
        for (int p = 0; p < 3; p++) begin
          if (early_enables[3*r + p]) begin
            early_rows[i][r] |= 23'(digit_field(early[EARLY_SLOT[r][p]][i], EARLY_SLOT[r][p] % 2 == 0,
                                                EARLY_DIGIT[r][p])) << shift_of(EARLY_DIGIT[r][p]);
          end
        end
      end
    end
  end

  // Late stage: slots 5 to 8 and the early sum
  logic [22:0] late_rows [4][LATE_ROWS + 2];
  logic [22:0] late_sum_next [4];
  logic [22:1] late_carry_next [4];
  logic [22:0] late_sum [4];
  logic [22:2] late_carry [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < LATE_ROWS; r++) begin
        late_rows[i][r] = '0;
        for (int p = 0; p < 3; p++) begin
          if (LATE_DIGIT[r][p] != 0) begin
            if (late_enables[late_index(r, p)]) begin
              late_rows[i][r] |= 23'(digit_field(late[LATE_SLOT[r][p] - 5][i], LATE_SLOT[r][p] % 2 == 1,
                                                 LATE_DIGIT[r][p])) << shift_of(LATE_DIGIT[r][p]);
            end
          end
        end
      end
      late_rows[i][LATE_ROWS] = 23'(early_sum[i]);
      late_rows[i][LATE_ROWS + 1] = 23'({early_carry[i], 2'b0});
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_filter
    spce_compress #(
      .ROWS  (EARLY_ROWS),
      .WIDTH (23)
    ) u_early (
      .rows  (early_rows[i]),
      .sum   (early_sum_next[i]),
      .carry (early_carry_next[i])
    );

    spce_compress #(
      .ROWS  (LATE_ROWS + 2),
      .WIDTH (23)
    ) u_late (
      .rows  (late_rows[i]),
      .sum   (late_sum_next[i]),
      .carry (late_carry_next[i])
    );
  end

  // The trees leave some bits of their outputs always zero (the early sums stay below 2^22, and the low columns have
  // too few digits to carry), and those bits get no flip-flop
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      early_sum[i] <= early_sum_next[i][21:0];
      early_carry[i] <= early_carry_next[i][21:2];
      late_sum[i] <= late_sum_next[i];
      late_carry[i] <= late_carry_next[i][22:2];
    end
  end

  wire unused_early = &{1'b0, early_sum_next[0][22], early_sum_next[1][22], early_sum_next[2][22],
                        early_sum_next[3][22], early_carry_next[0][22], early_carry_next[1][22],
                        early_carry_next[2][22], early_carry_next[3][22], early_carry_next[0][1],
                        early_carry_next[1][1], early_carry_next[2][1], early_carry_next[3][1],
                        late_carry_next[0][1], late_carry_next[1][1], late_carry_next[2][1], late_carry_next[3][1]};

  // Last stage: P = min(1023, max(0, (sum + constant) >> 10))
  logic signed [22:0] total [4];
  logic signed [12:0] scaled [4];

  always_comb begin
    constant = FIXED;
    for (int b = 0; b < 23; b++) begin
      if (VARYING[b]) begin
        constant[b] = constant_varying[varying_index(b)];
      end
    end
    for (int i = 0; i < 4; i++) begin
      total[i] = late_sum[i] + {late_carry[i], 2'b0} + constant;
      scaled[i] = total[i][22:10];
      if (scaled[i] < 0) begin
        prediction[i] = 10'd0;
      end else if (scaled[i] > 13'sd1023) begin
        prediction[i] = 10'd1023;
      end else begin
        prediction[i] = scaled[i][9:0];
      end
    end
  end

endmodule
