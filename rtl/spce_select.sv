// Lagrangian selector and result queue.
// Candidates leave the cost unit in a fixed order, so the rate of each is formed ahead of time: a generator walks the
// rounds in order and computes lambda times the Exp-Golomb bits of every candidate into a short queue, which the
// candidates pop. The cost is added in one stage and compared with the slot's running best in the next, and that
// compare and select is a one-cycle loop. After the last candidate of pass 2 the result enters an 8-place queue.
module spce_select #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Round bundle
  input  logic         rnd_start,
  input  logic         rnd_valid,
  input  logic         rnd_pass2,
  input  logic [1:0]   rnd_slot,
  input  logic [1:0]   rnd_index,

  // Accepted job, valid with job_accept, and its lambda in the next cycle
  input  logic         job_accept,
  input  logic [9:0]   job_tag,
  input  logic [12:0]  job_mvd_x,
  input  logic [12:0]  job_mvd_y,
  input  logic [20:0]  lambda_rdata,

  // Candidates from the cost unit
  input  logic         cand_valid,
  input  logic [1:0]   cand_slot,
  input  logic         cand_pass2,
  input  logic         cand_first,
  input  logic         cand_last,
  input  logic [2:0]   cand_fx,
  input  logic [2:0]   cand_fy,
  input  logic [23:0]  cand_dist,
  input  logic [15:0]  cand_ssim,
  input  logic [25:0]  cand_sse,

  // Pass-1 winners, 3 bits a slot
  output logic [11:0]  winner_fx,
  output logic [11:0]  winner_fy,

  // Result port
  output logic         res_valid,
  input  logic         res_ready,
  output logic [95:0]  res_data,
  output logic         result_done,
  output logic [3:0]   results_waiting
);

  localparam int ROUNDS = (8 + LANES - 1) / LANES;
  localparam int RATE_DEPTH = 8;

  function automatic logic signed [2:0] pass1_dx(input logic [3:0] candidate);
    case (candidate)
      4'd0, 4'd3, 4'd5: pass1_dx = -3'sd2;
      4'd2, 4'd4, 4'd7: pass1_dx = 3'sd2;
      default:          pass1_dx = 3'sd0;
    endcase
  endfunction

  function automatic logic signed [2:0] pass1_dy(input logic [3:0] candidate);
    case (candidate)
      4'd0, 4'd1, 4'd2: pass1_dy = -3'sd2;
      4'd5, 4'd6, 4'd7: pass1_dy = 3'sd2;
      default:          pass1_dy = 3'sd0;
    endcase
  endfunction

  // Slot store
  logic [9:0]  slot_tag [4];
  logic [12:0] slot_mvd_x [4];
  logic [12:0] slot_mvd_y [4];
  logic [20:0] slot_lambda [4];
  logic        lambda_due;
  logic [1:0]  lambda_slot;

  always_ff @(posedge clk) begin
    if (job_accept) begin
      slot_tag[rnd_slot] <= job_tag;
      slot_mvd_x[rnd_slot] <= job_mvd_x;
      slot_mvd_y[rnd_slot] <= job_mvd_y;
    end
    if (lambda_due) begin
      slot_lambda[lambda_slot] <= lambda_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lambda_due <= 1'b0;
    end else begin
      lambda_due <= job_accept;
    end
  end

  always_ff @(posedge clk) begin
    lambda_slot <= rnd_slot;
  end

  // Round queue
  // Rounds wait here until the generator reaches them. At most four rounds are between their start and their last
  // candidate.
  logic [2:0] round_entry [4];
  logic [1:0] head_index;
  logic [1:0] round_write;
  logic [1:0] round_read;
  logic [2:0] round_count;
  logic       round_push;
  logic       round_pop;

  assign round_push = rnd_start && rnd_valid;

  always_ff @(posedge clk) begin
    if (round_push) begin
      round_entry[round_write] <= {rnd_slot, rnd_pass2};
    end
  end

  // The round index is only kept where a pass takes more than one round
  if (ROUNDS > 1) begin : g_index
    logic [1:0] round_index [4];

    always_ff @(posedge clk) begin
      if (round_push) begin
        round_index[round_write] <= rnd_index;
      end
    end

    assign head_index = round_index[round_read];
  end else begin : g_one_round
    assign head_index = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_write <= 2'd0;
      round_read <= 2'd0;
      round_count <= 3'd0;
    end else begin
      if (round_push) begin
        round_write <= round_write + 2'd1;
      end
      if (round_pop) begin
        round_read <= round_read + 2'd1;
      end
      round_count <= round_count + {2'd0, round_push} - {2'd0, round_pop};
    end
  end

  // Candidate generator
  // It issues the candidates of a round in the order the cost unit delivers them: the integer position first in the
  // first round of pass 1, then lane 0 upwards. It stays at most RATE_DEPTH candidates ahead of the cost unit.
  logic       gen_busy;
  logic [1:0] gen_slot;
  logic       gen_pass2;
  logic       gen_integer;
  logic [3:0] gen_candidate;
  logic [3:0] gen_end;
  logic [3:0] rates_ahead;

  wire [1:0] head_slot = round_entry[round_read][2:1];
  wire       head_pass2 = round_entry[round_read][0];
  wire [4:0] head_from = 5'(head_index) * 5'(LANES);
  wire [4:0] head_to = head_from + 5'(LANES);
  wire [3:0] head_begin = head_from[3:0];
  wire [3:0] head_end = head_to > 5'd8 ? 4'd8 : head_to[3:0];

  wire issue = gen_busy && rates_ahead < 4'(RATE_DEPTH);
  wire issue_last = !gen_integer && gen_candidate + 4'd1 == gen_end;

  assign round_pop = !gen_busy && round_count != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_busy <= 1'b0;
    end else if (round_pop) begin
      gen_busy <= 1'b1;
    end else if (issue && issue_last) begin
      gen_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (round_pop) begin
      gen_slot <= head_slot;
      gen_pass2 <= head_pass2;
      gen_integer <= !head_pass2 && head_index == 2'd0;
      gen_candidate <= head_begin;
      gen_end <= head_end;
    end else if (issue) begin
      if (gen_integer) begin
        gen_integer <= 1'b0;
      end else begin
        gen_candidate <= gen_candidate + 4'd1;
      end
    end
  end

  // Rate pipeline: offset, vector difference, magnitude, code length, product
  logic              offset_valid;
  logic [1:0]        offset_slot;
  logic signed [2:0] offset_x;
  logic signed [2:0] offset_y;
  logic [2:0]        winner_x [4];
  logic [2:0]        winner_y [4];

  wire signed [2:0] step_x = pass1_dx(gen_candidate);
  wire signed [2:0] step_y = pass1_dy(gen_candidate);

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      offset_slot <= gen_slot;
      if (gen_integer) begin
        offset_x <= 3'sd0;
        offset_y <= 3'sd0;
      end else if (gen_pass2) begin
        offset_x <= $signed(winner_x[gen_slot]) + (step_x >>> 1);
        offset_y <= $signed(winner_y[gen_slot]) + (step_y >>> 1);
      end else begin
        offset_x <= step_x;
        offset_y <= step_y;
      end
    end
  end

  logic               vector_valid;
  logic signed [13:0] vector_x;
  logic signed [13:0] vector_y;
  logic        [20:0] vector_lambda;

  always_ff @(posedge clk) begin
    if (rst) begin
      vector_valid <= 1'b0;
    end else begin
      vector_valid <= offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (offset_valid) begin
      vector_x <= 14'($signed(slot_mvd_x[offset_slot])) + 14'(offset_x);
      vector_y <= 14'($signed(slot_mvd_y[offset_slot])) + 14'(offset_y);
      vector_lambda <= slot_lambda[offset_slot];
    end
  end

  logic        magnitude_valid;
  logic [12:0] magnitude_x;
  logic [12:0] magnitude_y;
  logic [20:0] magnitude_lambda;

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= vector_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_valid) begin
      magnitude_x <= 13'(vector_x < 0 ? -vector_x : vector_x);
      magnitude_y <= 13'(vector_y < 0 ? -vector_y : vector_y);
      magnitude_lambda <= vector_lambda;
    end
  end

  // bits(v) = 2k + 1 with k = 0 for v = 0 and 1 + floor(log2 |v|) otherwise, so bits_x + bits_y = 2 (kx + ky + 1)
  // and the rate is (lambda * (kx + ky + 1)) >> 3.
  function automatic logic [3:0] code_k(input logic [12:0] magnitude);
    code_k = 4'd0;
    for (int i = 0; i < 13; i++) begin
      if (magnitude[i]) begin
        code_k = 4'(i + 1);
      end
    end
  endfunction

  logic        length_valid;
  logic [4:0]  length_sum;
  logic [20:0] length_lambda;

  always_ff @(posedge clk) begin
    if (rst) begin
      length_valid <= 1'b0;
    end else begin
      length_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      length_sum <= 5'(code_k(magnitude_x)) + 5'(code_k(magnitude_y)) + 5'd1;
      length_lambda <= magnitude_lambda;
    end
  end

  logic        product_valid;
  logic [20:0] product_low;
  logic [22:0] product_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= length_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (length_valid) begin
      product_low <= 21'((24'(length_lambda) * length_sum[2:0]) >> 3);
      product_high <= length_lambda * length_sum[4:3];
    end
  end

  // Rate queue
  // The read pointer is one-hot, since the head goes straight into the cost adder.
  logic [22:0] rate_entry [RATE_DEPTH];
  logic [2:0]  rate_write;
  logic [7:0]  rate_read;
  logic [22:0] rate_head;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      rate_entry[rate_write] <= product_high + 23'(product_low);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_write <= 3'd0;
      rate_read <= 8'd1;
      rates_ahead <= 4'd0;
    end else begin
      if (product_valid) begin
        rate_write <= rate_write + 3'd1;
      end
      if (cand_valid) begin
        rate_read <= {rate_read[6:0], rate_read[7]};
      end
      rates_ahead <= rates_ahead + {3'd0, issue} - {3'd0, cand_valid};
    end
  end

  always_comb begin
    rate_head = 23'd0;
    for (int i = 0; i < RATE_DEPTH; i++) begin
      rate_head = rate_head | (rate_read[i] ? rate_entry[i] : 23'd0);
    end
  end

  // Cost
  logic        cost_valid;
  logic [1:0]  cost_slot;
  logic        cost_pass2;
  logic        cost_first;
  logic        cost_last;
  logic [2:0]  cost_fx;
  logic [2:0]  cost_fy;
  logic [23:0] cost;
  logic [15:0] cost_ssim;
  logic [25:0] cost_sse;

  wire [24:0] cost_sum = {1'b0, cand_dist} + {2'd0, rate_head};

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid) begin
      cost_slot <= cand_slot;
      cost_pass2 <= cand_pass2;
      cost_first <= cand_first;
      cost_last <= cand_last;
      cost_fx <= cand_fx;
      cost_fy <= cand_fy;
      cost <= cost_sum[24] ? 24'hffffff : cost_sum[23:0];
      cost_ssim <= cand_ssim;
      cost_sse <= cand_sse;
    end
  end

  // Running best
  // One-cycle compare and select. A later candidate replaces the best only when strictly cheaper.
  logic [23:0] best_cost [4];
  logic [2:0]  best_fx [4];
  logic [2:0]  best_fy [4];
  logic [15:0] best_ssim [4];
  logic [25:0] best_sse [4];

  wire better = cost_first || cost < best_cost[cost_slot];

  always_ff @(posedge clk) begin
    if (cost_valid && better) begin
      best_cost[cost_slot] <= cost;
      best_fx[cost_slot] <= cost_fx;
      best_fy[cost_slot] <= cost_fy;
      best_ssim[cost_slot] <= cost_ssim;
      best_sse[cost_slot] <= cost_sse;
    end
  end

  // The pass-1 winner is kept apart, since pass 2 moves the running best while later rounds still need it
  wire pass1_done = cost_valid && cost_last && !cost_pass2;

  always_ff @(posedge clk) begin
    if (pass1_done) begin
      winner_x[cost_slot] <= better ? cost_fx : best_fx[cost_slot];
      winner_y[cost_slot] <= better ? cost_fy : best_fy[cost_slot];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_winner
    assign winner_fx[3*k +: 3] = winner_x[k];
    assign winner_fy[3*k +: 3] = winner_y[k];
  end

  logic       finish;
  logic [1:0] finish_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish <= 1'b0;
    end else begin
      finish <= cost_valid && cost_last && cost_pass2;
    end
  end

  always_ff @(posedge clk) begin
    finish_slot <= cost_slot;
  end

  // Result queue
  // Seven entries behind the output register make the eight places that the credits count: the output register is
  // only empty while the queue is, so the queue never holds more than seven. result_done follows a result's handshake
  // by a cycle.
  localparam int QUEUE_DEPTH = 7;

  logic [81:0] result;
  logic [81:0] queue_entry [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [2:0]  queue_count;
  logic        out_valid;
  logic [81:0] out_data;

  assign result = {best_sse[finish_slot], best_ssim[finish_slot], best_cost[finish_slot],
                   best_fy[finish_slot], best_fx[finish_slot], slot_tag[finish_slot]};

  assign res_valid = out_valid & ~rst;
  assign res_data = {14'd0, out_data};
  assign results_waiting = {1'b0, queue_count} + {3'd0, out_valid};

  // Every result goes through the queue, and the output register takes the head whenever it is empty or being read.
  // res_ready then reaches only the clock gate of that register and the queue pointers.
  wire       out_load = !out_valid || res_ready;
  wire       out_from_queue = out_load && queue_count != 3'd0;
  wire       queue_push = finish;
  wire [2:0] count_kept = queue_count + {2'd0, queue_push};
  wire [2:0] count_after_pop = count_kept - 3'd1;

  function automatic logic [2:0] queue_next(input logic [2:0] position);
    queue_next = position == 3'(QUEUE_DEPTH - 1) ? 3'd0 : position + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= result;
    end
  end

  // Seven entries leave one pointer value unused, so the read is written out
  logic [81:0] queue_head;

  always_comb begin
    queue_head = queue_entry[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_read == 3'(i)) begin
        queue_head = queue_entry[i];
      end
    end
  end

  logic out_clock;

  spce_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (out_from_queue),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= queue_head;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 3'd0;
      out_valid <= 1'b0;
      result_done <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_next(queue_write);
      end
      if (out_from_queue) begin
        queue_read <= queue_next(queue_read);
      end
      queue_count <= out_from_queue ? count_after_pop : count_kept;
      if (out_load) begin
        out_valid <= out_from_queue;
      end
      result_done <= res_valid && res_ready;
    end
  end

  // Queue bounds: at most four rounds wait, and every candidate finds its rate computed
  a_rounds: assert property (@(posedge clk) disable iff (rst) round_push && !round_pop |-> round_count != 3'd4);
  a_rates: assert property (@(posedge clk) disable iff (rst)
    cand_valid |-> rates_ahead > 4'(offset_valid) + 4'(vector_valid) + 4'(magnitude_valid) + 4'(length_valid)
                                 + 4'(product_valid));

  // R6: every pass-1 winner is registered within 64 cycles of the job's acceptance, plus a round for each further
  // pass-1 round when LANES is below 8. The flags only serve the check.
  localparam int WINNER_BOUND = 63 + 16 * (ROUNDS - 1);

  logic [3:0] winner_due;

  for (genvar k = 0; k < 4; k++) begin : g_winner_check
    always_ff @(posedge clk) begin
      if (rst) begin
        winner_due[k] <= 1'b0;
      end else if (job_accept && rnd_slot == 2'(k)) begin
        winner_due[k] <= 1'b1;
      end else if (pass1_done && cost_slot == 2'(k)) begin
        winner_due[k] <= 1'b0;
      end
    end

    property winner_in_time;
      @(posedge clk) disable iff (rst)
        $past(job_accept && rnd_slot == 2'(k), WINNER_BOUND) |-> winner_due[k] == 1'b0;
    endproperty

    assert property (winner_in_time);
  end

endmodule
