// Lane array: three horizontal banks, LANES lanes, the integer lane, the shared source stream and the hand-off chain.
// A pass's candidates use three horizontal offsets, so the lanes of each column group read the windows of one bank
// and filter only vertically. Every step of a round is timed from its own round start by a line of round starts, so
// rounds that overlap in the pipeline share no counter. The chain hands the cost unit one candidate a cycle, the
// integer lane in cycle HAND_FIRST = 35 of the round and lane l in cycle 36 + l, with wsse two cycles behind the other
// sums and the job sums held from two cycles before the first candidate to the end of the hand-off.
module spce_lanes #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Round start
  input  logic               rnd_start,
  input  logic               rnd_valid,
  input  logic               rnd_pass2,
  input  logic [1:0]         rnd_slot,
  input  logic               rnd_first,
  input  logic               rnd_last,
  input  logic               rnd_group,
  input  logic [LANES-1:0]   rnd_lane_en,
  input  logic [3*LANES-1:0] rnd_lane_fx,
  input  logic [3*LANES-1:0] rnd_lane_fy,

  // Row and source broadcasts
  input  logic               row_valid,
  input  logic [159:0]       row_data,
  input  logic               srow_valid,
  input  logic [79:0]        srow_data,

  // Job sums
  input  logic               sums_valid,
  input  logic [15:0]        sums_s,
  input  logic [25:0]        sums_ss,
  input  logic [19:0]        sums_w,

  // Hand-off to the cost unit
  output logic               hand_valid,
  output logic [1:0]         hand_slot,
  output logic               hand_pass2,
  output logic               hand_first,
  output logic               hand_last,
  output logic               hand_group,
  output logic [2:0]         hand_fx,
  output logic [2:0]         hand_fy,
  output logic [15:0]        hand_sum_p,
  output logic [25:0]        hand_sum_pp,
  output logic [25:0]        hand_sum_ps,
  output logic [25:0]        hand_sse,
  output logic [30:0]        hand_wsse,
  output logic [15:0]        hand_sum_s,
  output logic [25:0]        hand_sum_ss
);

  // A pass has eight candidates, so a ninth lane never scores and is left out
  localparam int ROUNDS = (8 + LANES - 1) / LANES;
  localparam int ACTIVE = LANES < 8 ? LANES : 8;

  // Cycles of a round, counted from its start. Row t is on the broadcast at 3 + t and in the banks' H registers at
  // 6 + t. Output row j is read early at 13 + j and late at 14 + j for the left half, eight cycles later for the right
  // half, and its samples enter the accumulators at 15 + j and 23 + j.
  // Each round sets the bank windows and the source stream back to the left half itself, at 11 to 13, the cycles in
  // which the round before would do it at 27 to 29. A core reset can stop the gated clocks after a round's switch to
  // the right half, and the first round after the reset must not inherit that switch.
  localparam int SELECT_CONFIG = 2;
  localparam int FILTER_CONFIG = 3;
  localparam int EARLY_TO_LEFT = 11;
  localparam int EARLY_CONFIG = 12;
  localparam int LATE_TO_LEFT = 12;
  localparam int SOURCE_TO_LEFT = 13;
  localparam int LATE_CONFIG = 13;
  localparam int CONSTANT_CONFIG = 14;
  localparam int WEIGHT_HOLD = 14;
  localparam int WEIGHT_COUNT = 15;
  localparam int RECORD_MIDDLE = 15;
  localparam int SUMS_FIRST = 16;
  localparam int EARLY_TO_RIGHT = 19;
  localparam int LATE_TO_RIGHT = 20;
  localparam int SOURCE_TO_RIGHT = 21;
  localparam int INT_TO_RIGHT = 22;
  localparam int HAND_SUMS = 28;
  localparam int INT_TO_LEFT = 30;
  localparam int RECORD_LATE = 31;
  localparam int LOAD_NEXT = 32;
  localparam int HAND_LOAD = 33;
  localparam int HAND_FIRST = 35;
  localparam int LAST_TAP = HAND_FIRST - 1;

  // Last clock edge, after the round start, of the lanes, the banks and the source stream
  localparam int LANE_BUSY = 33;
  localparam int BANK_BUSY = 29;
  localparam int SOURCE_BUSY = 29;

  // Source half rows from the broadcast (3 + k) to the source register: left to 14 + k, right to 22 + k
  localparam int LEFT_DELAY = 11;
  localparam int RIGHT_DELAY = 19;

  // Column groups of the candidates of a pass, by their horizontal offset: minus (0), zero (1), plus (2)
  function automatic int group_of(input int candidate);
    case (candidate)
      0, 3, 5: return 0;
      1, 6:    return 1;
      default: return 2;
    endcase
  endfunction

  // Lane l scores candidate round * LANES + l of the pass
  function automatic int lane_group(input int lane, input int round);
    return round * LANES + lane < 8 ? group_of(round * LANES + lane) : group_of(lane);
  endfunction

  // The lane whose offset sets a bank's phase in a round
  function automatic int phase_lane(input int group, input int round);
    for (int l = 0; l < ACTIVE; l++) begin
      if (round * LANES + l < 8 && group_of(round * LANES + l) == group) begin
        return l;
      end
    end
    return 0;
  endfunction

  function automatic logic [LANES-1:0] group_lanes(input int group, input int round);
    logic [LANES-1:0] lanes;
    lanes = '0;
    for (int l = 0; l < ACTIVE; l++) begin
      if (round * LANES + l < 8 && group_of(round * LANES + l) == group) begin
        lanes[l] = 1'b1;
      end
    end
    return lanes;
  endfunction

  // Round starts
  logic [LAST_TAP:1] round_line;
  logic [LAST_TAP:0] round_tap;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_line <= '0;
    end else begin
      round_line <= {round_line[LAST_TAP-1:1], rnd_start};
    end
  end

  assign round_tap = {round_line, rnd_start};

  // Contract checks on the broadcasts of rounds that carry a job
  logic [18:1] valid_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[17:1], rnd_start && rnd_valid};
    end
  end

  a_rows: assert property (@(posedge clk) disable iff (rst) |valid_line[18:3] |-> row_valid);
  a_source: assert property (@(posedge clk) disable iff (rst) |valid_line[10:3] |-> srow_valid);
  a_sums: assert property (@(posedge clk) disable iff (rst) valid_line[12] |-> sums_valid);

  // The lanes of a column group share their bank, so they must carry its horizontal offset
  wire round_index = ROUNDS > 1 && !rnd_first;

  for (genvar l = 0; l < ACTIVE; l++) begin : g_check
    for (genvar u = 0; u < ROUNDS; u++) begin : g_round
      localparam int SOURCE = phase_lane(lane_group(l, u), u);

      a_group: assert property (@(posedge clk) disable iff (rst)
        rnd_start && rnd_valid && rnd_lane_en[l] && round_index == 1'(u)
        |-> rnd_lane_fx[3*l +: 3] == rnd_lane_fx[3*SOURCE +: 3]);
    end
  end

  if (LANES > 8) begin : g_idle
    a_idle: assert property (@(posedge clk) disable iff (rst) rnd_start |-> rnd_lane_en[LANES-1:8] == '0);

    wire unused_lanes = &{1'b0, rnd_lane_fx[3*LANES-1:24], rnd_lane_fy[3*LANES-1:24]};
  end

  // Round records, kept until the round's hand-off
  logic                record_int [3];
  logic [ACTIVE-1:0]   record_en [3];
  logic [3*ACTIVE-1:0] record_fx [3];
  logic [3*ACTIVE-1:0] record_fy [3];
  logic                record_round;
  logic [1:0]          record_slot [3];
  logic                record_pass2 [3];
  logic                record_last [3];
  logic                record_group [3];

  // Round of the pass, for a bank's phase and a lane's bank, when a pass takes two rounds
  if (ROUNDS > 1) begin : g_round_record
    always_ff @(posedge clk) begin
      if (rnd_start) begin
        record_round <= round_index;
      end
    end
  end else begin : g_one_round
    assign record_round = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 3; k++) begin
        record_int[k] <= 1'b0;
        record_en[k] <= '0;
      end
    end else begin
      if (rnd_start) begin
        record_int[0] <= rnd_valid && rnd_first && !rnd_pass2;
        record_en[0] <= rnd_valid ? rnd_lane_en[ACTIVE-1:0] : '0;
      end
      for (int k = 1; k < 3; k++) begin
        if (round_tap[k == 1 ? RECORD_MIDDLE : RECORD_LATE]) begin
          record_int[k] <= record_int[k-1];
          record_en[k] <= record_en[k-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rnd_start) begin
      record_fx[0] <= rnd_lane_fx[3*ACTIVE-1:0];
      record_fy[0] <= rnd_lane_fy[3*ACTIVE-1:0];
      record_slot[0] <= rnd_slot;
      record_pass2[0] <= rnd_pass2;
      record_last[0] <= rnd_valid && rnd_last;
      record_group[0] <= rnd_group;
    end
    for (int k = 1; k < 3; k++) begin
      if (round_tap[k == 1 ? RECORD_MIDDLE : RECORD_LATE]) begin
        record_fx[k] <= record_fx[k-1];
        record_fy[k] <= record_fy[k-1];
        record_slot[k] <= record_slot[k-1];
        record_pass2[k] <= record_pass2[k-1];
        record_last[k] <= record_last[k-1];
        record_group[k] <= record_group[k-1];
      end
    end
  end

  // Source stream: the left half rows, then the right half rows, four samples a cycle. Delay stage k holds its half
  // row inverted for odd k, as in the banks.
  wire  source_starts = rnd_start && rnd_valid;
  logic [4:0]  source_busy;
  logic        source_clk;
  logic [39:0] source_left [1:LEFT_DELAY];
  logic [39:0] source_right [1:RIGHT_DELAY];
  logic        source_from_right;
  logic [39:0] source;

  always_ff @(posedge clk) begin
    if (rst) begin
      source_busy <= 5'd0;
    end else if (source_starts) begin
      source_busy <= 5'(SOURCE_BUSY);
    end else if (source_busy != 5'd0) begin
      source_busy <= source_busy - 5'd1;
    end
  end

  spce_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (source_starts || source_busy != 5'd0),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source_left[1] <= ~srow_data[39:0];
    source_right[1] <= ~srow_data[79:40];
    for (int k = 2; k <= LEFT_DELAY; k++) begin
      source_left[k] <= ~source_left[k-1];
    end
    for (int k = 2; k <= RIGHT_DELAY; k++) begin
      source_right[k] <= ~source_right[k-1];
    end
  end

  always_ff @(posedge source_clk) begin
    if (round_tap[SOURCE_TO_RIGHT]) begin
      source_from_right <= 1'b1;
    end else if (round_tap[SOURCE_TO_LEFT]) begin
      source_from_right <= 1'b0;
    end
  end

  // LEFT_DELAY and RIGHT_DELAY are odd, so both last stages are inverted
  always_ff @(posedge source_clk) begin
    source <= source_from_right ? ~source_right[RIGHT_DELAY] : ~source_left[LEFT_DELAY];
  end

  // Job sums and quadrant weights. Output rows 0 to 3 of the left half are quadrant 0, rows 4 to 7 quadrant 2, and
  // the right half's quadrants 1 and 3 follow. The accumulators take a weight as up to three signed digits, one from
  // each of (16, 8), (4, 2, -2) and (1, -1), which covers the weights 0 to 21.
  function automatic logic [6:0] digits_of(input logic [4:0] weight);
    logic [6:0] digits;
    int         high;
    int         middle;
    int         low;
    digits = '0;
    for (int a = 0; a < 3; a++) begin
      for (int b = 0; b < 4; b++) begin
        for (int c = 0; c < 3; c++) begin
          high = a == 1 ? 16 : a == 2 ? 8 : 0;
          middle = b == 1 ? 4 : b == 2 ? 2 : b == 3 ? -2 : 0;
          low = c == 1 ? 1 : c == 2 ? -1 : 0;
          if (digits == '0 && high + middle + low == int'(weight)) begin
            digits = {c == 2, c == 1, b == 3, b == 2, b == 1, a == 2, a == 1};
          end
        end
      end
    end
    return digits;
  endfunction

  // A negative digit adds the complement of the squared differences, 2^22 - 1 - e in place of -e, in each of the
  // quadrant's 4 cycles
  function automatic logic [30:0] excess_of(input logic [19:0] weights);
    logic [30:0] excess;
    logic [6:0]  digits;
    excess = '0;
    for (int q = 0; q < 4; q++) begin
      digits = digits_of(weights[5*q +: 5]);
      excess += ((digits & 7'b0010000) != '0 ? 31'd8 * 31'(22'h3fffff) : 31'd0)
                + ((digits & 7'b1000000) != '0 ? 31'd4 * 31'(22'h3fffff) : 31'd0);
    end
    return excess;
  endfunction

  logic [15:0] job_sum_s;
  logic [25:0] job_sum_ss;
  logic [19:0] job_weights;
  logic [19:0] weights;
  logic [4:0]  weight_count;
  logic [6:0]  weight_digits;
  logic [30:0] wsse_excess;

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      job_sum_s <= sums_s;
      job_sum_ss <= sums_ss;
      job_weights <= sums_w;
    end
    if (round_tap[WEIGHT_HOLD]) begin
      weights <= job_weights;
    end
    if (round_tap[HAND_SUMS]) begin
      hand_sum_s <= job_sum_s;
      hand_sum_ss <= job_sum_ss;
      wsse_excess <= excess_of(job_weights);
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_weight_check
    a_weight: assert property (@(posedge clk) disable iff (rst) sums_valid |-> sums_w[5*q +: 5] <= 5'd21);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_count <= 5'd16;
    end else if (round_tap[WEIGHT_COUNT]) begin
      weight_count <= 5'd1;
    end else if (weight_count != 5'd16) begin
      weight_count <= weight_count + 5'd1;
    end
  end

  wire [1:0] quadrant = round_tap[WEIGHT_COUNT] ? 2'd0 : {weight_count[2], weight_count[3]};

  always_ff @(posedge clk) begin
    weight_digits <= digits_of(weights[5*quadrant +: 5]);
  end

  // Banks
  logic [14:0] bank_early [3][5][4];
  logic [14:0] bank_late [3][4][4];
  logic [14:0] bank_int_left [3][4];
  logic [14:0] bank_int_right [3][4];
  wire         int_starts = rnd_start && rnd_valid && rnd_first && !rnd_pass2;

  for (genvar g = 0; g < 3; g++) begin : g_bank
    logic [LANES-1:0] lanes;
    logic             starts;
    logic [4:0]       busy;
    logic             bank_clk;
    logic [2:0]       fx;

    always_comb begin
      lanes = round_index ? group_lanes(g, 1) : group_lanes(g, 0);
      starts = rnd_start && rnd_valid && (|(rnd_lane_en & lanes) || (g == 1 && int_starts));
      fx = record_round ? record_fx[0][3*phase_lane(g, 1) +: 3] : record_fx[0][3*phase_lane(g, 0) +: 3];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        busy <= 5'd0;
      end else if (starts) begin
        busy <= 5'(BANK_BUSY);
      end else if (busy != 5'd0) begin
        busy <= busy - 5'd1;
      end
    end

    spce_clock_gate u_gate (
      .clk         (clk),
      .enable      (starts || busy != 5'd0),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    spce_hbank u_bank (
      .clk            (bank_clk),
      .fx             (fx),
      .select_config  (round_tap[SELECT_CONFIG]),
      .filter_config  (round_tap[FILTER_CONFIG]),
      .early_to_right (round_tap[EARLY_TO_RIGHT]),
      .early_to_left  (round_tap[EARLY_TO_LEFT]),
      .late_to_right  (round_tap[LATE_TO_RIGHT]),
      .late_to_left   (round_tap[LATE_TO_LEFT]),
      .row_data       (row_data),
      .early          (bank_early[g]),
      .late           (bank_late[g]),
      .int_left       (bank_int_left[g]),
      .int_right      (bank_int_right[g])
    );
  end

  // Lanes, with chain stage l + 1. The integer lane is stage 0, the head.
  logic [98:0] chain [ACTIVE + 2];
  logic [4:0]  hand_busy;

  assign chain[ACTIVE + 1] = '0;

  for (genvar l = 0; l < ACTIVE; l++) begin : g_lane
    localparam int FIRST_GROUP = lane_group(l, 0);
    localparam int SECOND_GROUP = lane_group(l, ROUNDS - 1);

    wire  starts = rnd_start && rnd_valid && rnd_lane_en[l];
    logic [5:0]  busy;
    logic        lane_clk;
    logic [14:0] early [5][4];
    logic [14:0] late [4][4];

    always_ff @(posedge clk) begin
      if (rst) begin
        busy <= 6'd0;
      end else if (starts) begin
        busy <= 6'(LANE_BUSY);
      end else if (busy != 6'd0) begin
        busy <= busy - 6'd1;
      end
    end

    spce_clock_gate u_gate (
      .clk         (clk),
      .enable      (starts || busy != 6'd0 || hand_busy != 5'd0),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    // A lane whose column group changes between the rounds of a pass selects its bank, early and late apart because
    // the two reads of consecutive rounds overlap by a cycle
    if (FIRST_GROUP == SECOND_GROUP) begin : g_fixed
      assign early = bank_early[FIRST_GROUP];
      assign late = bank_late[FIRST_GROUP];
    end else begin : g_select
      logic early_second [5];
      logic late_second [4];

      always_ff @(posedge lane_clk) begin
        for (int k = 0; k < 5; k++) begin
          if (round_tap[EARLY_CONFIG]) begin
            early_second[k] <= record_round;
          end
        end
        for (int k = 0; k < 4; k++) begin
          if (round_tap[LATE_CONFIG]) begin
            late_second[k] <= record_round;
          end
        end
      end

      always_comb begin
        for (int k = 0; k < 5; k++) begin
          early[k] = early_second[k] ? bank_early[SECOND_GROUP][k] : bank_early[FIRST_GROUP][k];
        end
        for (int k = 0; k < 4; k++) begin
          late[k] = late_second[k] ? bank_late[SECOND_GROUP][k] : bank_late[FIRST_GROUP][k];
        end
      end
    end

    spce_lane #(
      .CHAIN_INVERTED ((l + 1) % 2 == 1)
    ) u_lane (
      .clk             (lane_clk),
      .round_start     (rnd_start),
      .fy              (rnd_lane_fy[3*l +: 3]),
      .early_config    (round_tap[EARLY_CONFIG]),
      .late_config     (round_tap[LATE_CONFIG]),
      .constant_config (round_tap[CONSTANT_CONFIG]),
      .sums_first      (round_tap[SUMS_FIRST]),
      .load_next       (round_tap[LOAD_NEXT]),
      .early           (early),
      .late            (late),
      .source          (source),
      .weight_digits   (weight_digits),
      .chain_in        (chain[l + 2]),
      .chain_out       (chain[l + 1])
    );
  end

  // Integer lane. Its half select stays on the free clock: the lane's own clock also runs for other rounds' hand-off,
  // and could take one round's switch to the right half without its switch back.
  logic [5:0] int_busy;
  logic       int_clk;
  logic       int_from_right;

  always_ff @(posedge clk) begin
    if (rst) begin
      int_from_right <= 1'b0;
    end else if (round_tap[INT_TO_RIGHT]) begin
      int_from_right <= 1'b1;
    end else if (round_tap[INT_TO_LEFT]) begin
      int_from_right <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      int_busy <= 6'd0;
    end else if (int_starts) begin
      int_busy <= 6'(LANE_BUSY);
    end else if (int_busy != 6'd0) begin
      int_busy <= int_busy - 6'd1;
    end
  end

  spce_clock_gate u_int_gate (
    .clk         (clk),
    .enable      (int_starts || int_busy != 6'd0 || hand_busy != 5'd0),
    .test_enable (scan_en),
    .gated_clk   (int_clk)
  );

  spce_int_lane u_int_lane (
    .clk        (int_clk),
    .from_right (int_from_right),
    .sums_first (round_tap[SUMS_FIRST]),
    .load_next  (round_tap[LOAD_NEXT]),
    .bank_left  (bank_int_left[1]),
    .bank_right (bank_int_right[1]),
    .source     (source),
    .weight_digits (weight_digits),
    .chain_in   (chain[1]),
    .chain_out  (chain[0])
  );

  // The chains shift while any round's candidates are on them
  always_ff @(posedge clk) begin
    if (rst) begin
      hand_busy <= 5'd0;
    end else if (round_tap[HAND_LOAD]) begin
      hand_busy <= 5'(ACTIVE + 1);
    end else if (hand_busy != 5'd0) begin
      hand_busy <= hand_busy - 5'd1;
    end
  end

  // Hand-off sums. The cross-product follows from sum_ps = (sum_pp + sum_ss - sse) / 2, which is exact, and wsse
  // leaves two cycles after the other sums, less the excess of the negative weight digits.
  logic [15:0] head_sum_p;
  logic [25:0] head_sum_pp;
  logic [25:0] head_sse;
  logic [30:0] head_wsse;
  logic [30:0] wsse_delay [2];

  assign {head_sum_p, head_sum_pp, head_sse, head_wsse} = chain[0];

  always_ff @(posedge clk) begin
    hand_sum_p <= head_sum_p;
    hand_sum_pp <= head_sum_pp;
    hand_sse <= head_sse;
    hand_sum_ps <= 26'((27'(head_sum_pp) + 27'(hand_sum_ss) - 27'(head_sse)) >> 1);
    wsse_delay[0] <= ~head_wsse;
    wsse_delay[1] <= ~wsse_delay[0];
    hand_wsse <= wsse_delay[1] - wsse_excess;
  end

  // Hand-off tags, slot 0 the integer lane and slot l + 1 lane l
  logic [15:0] slot_valid;
  logic [47:0] slot_fx;
  logic [47:0] slot_fy;
  logic [3:0]  last_slot;
  logic [3:0]  hand_index;
  logic        hand_active;
  logic [3:0]  next_index;
  logic        next_active;

  always_comb begin
    slot_valid = 16'({record_en[2], record_int[2]});
    slot_fx = 48'({record_fx[2], 3'd0});
    slot_fy = 48'({record_fy[2], 3'd0});
    last_slot = 4'd0;
    for (int s = 0; s <= ACTIVE; s++) begin
      if (slot_valid[s]) begin
        last_slot = 4'(s);
      end
    end
    next_active = round_tap[HAND_FIRST-1] || (hand_active && hand_index != 4'(ACTIVE));
    next_index = round_tap[HAND_FIRST-1] ? 4'd0 : hand_index + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hand_active <= 1'b0;
      hand_index <= 4'd0;
      hand_valid <= 1'b0;
      hand_first <= 1'b0;
      hand_last <= 1'b0;
      hand_group <= 1'b0;
      hand_slot <= 2'd0;
      hand_pass2 <= 1'b0;
      hand_fx <= 3'd0;
      hand_fy <= 3'd0;
    end else begin
      hand_active <= next_active;
      if (next_active) begin
        hand_index <= next_index;
      end
      hand_valid <= next_active && slot_valid[next_index];
      hand_first <= next_active && next_index == 4'd0 && record_int[2];
      hand_last <= next_active && slot_valid[next_index] && record_last[2] && next_index == last_slot;
      hand_group <= round_tap[HAND_FIRST-1] && record_group[2];
      hand_slot <= record_slot[2];
      hand_pass2 <= record_pass2[2];
      hand_fx <= slot_fx[3*next_index +: 3];
      hand_fy <= slot_fy[3*next_index +: 3];
    end
  end

endmodule
