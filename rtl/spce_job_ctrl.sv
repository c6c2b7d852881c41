// Job acceptance and the round schedule.
// Jobs run in groups of four slots. Each slot gets ROUNDS pass-1 rounds and, after all four slots have had theirs,
// ROUNDS pass-2 rounds, so a group is 8 * ROUNDS rounds of 16 cycles. job_ready rises for one cycle at the start of a
// slot's first pass-1 round when the waiting job has its window, its source CTU and (at group start) four result
// credits. Every round start drives the round bundle to the lanes, the cost unit, the loaders and the selector.
module spce_job_ctrl #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  // Job port
  input  logic                 job_valid,
  input  logic [63:0]          job_data,
  output logic                 job_ready,

  // Register file
  input  logic                 job_enable,
  output logic                 busy,

  // Result credits
  input  logic                 result_done,

  // Window buffer
  input  logic                 win_ready,
  input  logic                 win_half,
  input  logic [3:0]           win_slot,
  input  logic                 win_last,
  output logic                 job_waiting,
  output logic                 job_accept,

  // Source buffer
  input  logic [1:0]           src_open,
  output logic                 job_src_half,
  output logic                 job_last,

  // Job fields for the selector and the lambda read, valid with job_accept
  output logic [9:0]           job_tag,
  output logic [12:0]          job_mvd_x,
  output logic [12:0]          job_mvd_y,
  output logic [5:0]           job_qp,

  // Pass-1 winners, 3 bits a slot
  input  logic [11:0]          winner_fx,
  input  logic [11:0]          winner_fy,

  // Round bundle
  output logic                 rnd_start,
  output logic                 rnd_valid,
  output logic                 rnd_pass2,
  output logic [1:0]           rnd_slot,
  output logic [1:0]           rnd_index,
  output logic                 rnd_first,
  output logic                 rnd_last,
  output logic                 rnd_group,
  output logic [LANES-1:0]     rnd_lane_en,
  output logic [3*LANES-1:0]   rnd_lane_fx,
  output logic [3*LANES-1:0]   rnd_lane_fy,

  // Round addressing for the loaders, held for the whole round
  output logic                 rnd_win_half,
  output logic [3:0]           rnd_win_slot,
  output logic                 rnd_win_free,
  output logic                 rnd_src_half,
  output logic [2:0]           rnd_block_x,
  output logic [2:0]           rnd_block_y,
  output logic                 rnd_src_free
);

  localparam int ROUNDS = (8 + LANES - 1) / LANES;

  // Pass-1 half-pel offsets of candidates 1 to 8, halved for pass 2 around the winner
  function automatic logic signed [2:0] pass1_dx(input int candidate);
    case (candidate)
      0, 3, 5: pass1_dx = -3'sd2;
      2, 4, 7: pass1_dx = 3'sd2;
      default: pass1_dx = 3'sd0;
    endcase
  endfunction

  function automatic logic signed [2:0] pass1_dy(input int candidate);
    case (candidate)
      0, 1, 2: pass1_dy = -3'sd2;
      5, 6, 7: pass1_dy = 3'sd2;
      default: pass1_dy = 3'sd0;
    endcase
  endfunction

  // Waiting job
  // The port data is copied while no job is held. valid/ready keeps it stable until the transfer, so the copy can be
  // used to decide job_ready without putting the port on a long path. The window row in bits 63:50 is not used.
  logic        hold_valid;
  logic [49:0] hold;
  logic        accept_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (accept_q) begin
      hold_valid <= 1'b0;
    end else if (job_valid) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_valid) begin
      hold <= job_data[49:0];
    end
  end

  wire       hold_src_half = hold[48];
  wire       hold_last = hold[49];
  wire [2:0] hold_block_x = hold[44:42];
  wire [2:0] hold_block_y = hold[47:45];

  assign job_waiting = hold_valid;
  assign job_accept = accept_q;
  assign job_tag = hold[9:0];
  assign job_mvd_x = hold[22:10];
  assign job_mvd_y = hold[35:23];
  assign job_qp = hold[41:36];
  assign job_src_half = hold_src_half;
  assign job_last = hold_last;

  // Ready is low throughout the core reset, also in the cycle before the registers clear
  assign job_ready = accept_q & ~rst;

  // Group and round position
  logic       running;
  logic [3:0] phase;
  logic [1:0] slot;
  logic       pass2;
  logic [1:0] index;
  logic [3:0] credits;

  wire round_end = running && phase == 4'd15;
  wire group_end = round_end && pass2 && slot == 2'd3 && index == 2'(ROUNDS - 1);
  wire job_ok = hold_valid && job_enable && win_ready && src_open[hold_src_half];
  wire start_group = job_ok && credits >= 4'd4 && (!running || group_end);
  wire next_round = round_end && !group_end;

  logic [1:0] next_slot;
  logic       next_pass2;
  logic [1:0] next_index;

  always_comb begin
    next_slot = slot;
    next_pass2 = pass2;
    next_index = index + 2'd1;
    if (start_group) begin
      next_slot = 2'd0;
      next_pass2 = 1'b0;
      next_index = 2'd0;
    end else if (index == 2'(ROUNDS - 1)) begin
      next_index = 2'd0;
      next_slot = slot + 2'd1;
      if (slot == 2'd3) begin
        next_pass2 = 1'b1;
      end
    end
  end

  wire next_start = start_group || next_round;
  wire next_takes_job = next_round && !next_pass2 && next_index == 2'd0;
  wire accept_next = start_group || (next_takes_job && job_ok);
  wire slot_skipped = next_takes_job && !job_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      phase <= 4'd0;
      slot <= 2'd0;
      pass2 <= 1'b0;
    end else begin
      if (running) begin
        phase <= phase + 4'd1;
      end
      if (next_start) begin
        running <= 1'b1;
        phase <= 4'd0;
        slot <= next_slot;
        pass2 <= next_pass2;
      end else if (group_end) begin
        running <= 1'b0;
      end
    end
  end

  // With 8 lanes or more a pass is one round, and the round index is always 0
  if (ROUNDS > 1) begin : g_index
    always_ff @(posedge clk) begin
      if (rst) begin
        index <= 2'd0;
      end else if (next_start) begin
        index <= next_index;
      end
    end

    always_ff @(posedge clk) begin
      if (next_start) begin
        rnd_index <= next_index;
      end
    end
  end else begin : g_one_round
    assign index = 2'd0;
    assign rnd_index = 2'd0;
  end

  // Result credits
  // A group reserves four places in the result queue. A place comes back when its result leaves, or at once for a
  // slot that gets no job.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'd8;
    end else begin
      credits <= credits - (start_group ? 4'd4 : 4'd0) + {3'd0, result_done} + {3'd0, slot_skipped};
    end
  end

  assign busy = credits != 4'd8;

  // Slot store
  logic [3:0] occupied;
  logic       store_win_half [4];
  logic [3:0] store_win_slot [4];
  logic       store_win_last [4];
  logic       store_src_half [4];
  logic       store_last [4];
  logic [2:0] store_block_x [4];
  logic [2:0] store_block_y [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= 4'd0;
    end else if (accept_next || slot_skipped) begin
      occupied[next_slot] <= accept_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_next) begin
      store_win_half[next_slot] <= win_half;
      store_win_slot[next_slot] <= win_slot;
      store_win_last[next_slot] <= win_last;
      store_src_half[next_slot] <= hold_src_half;
      store_last[next_slot] <= hold_last;
      store_block_x[next_slot] <= hold_block_x;
      store_block_y[next_slot] <= hold_block_y;
    end
  end

  // Round bundle
  wire next_valid = accept_next || (next_round && !next_takes_job && occupied[next_slot]);
  wire next_last = next_index == 2'(ROUNDS - 1);
  wire next_frees = next_pass2 && next_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_q <= 1'b0;
      rnd_start <= 1'b0;
      rnd_valid <= 1'b0;
      rnd_group <= 1'b0;
    end else begin
      accept_q <= accept_next;
      rnd_start <= next_start;
      if (next_start) begin
        rnd_valid <= next_valid;
        rnd_group <= start_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_start) begin
      rnd_pass2 <= next_pass2;
      rnd_slot <= next_slot;
      rnd_first <= next_index == 2'd0;
      rnd_last <= next_last;
      if (accept_next) begin
        rnd_win_half <= win_half;
        rnd_win_slot <= win_slot;
        rnd_win_free <= 1'b0;
        rnd_src_half <= hold_src_half;
        rnd_block_x <= hold_block_x;
        rnd_block_y <= hold_block_y;
        rnd_src_free <= 1'b0;
      end else begin
        rnd_win_half <= store_win_half[next_slot];
        rnd_win_slot <= store_win_slot[next_slot];
        rnd_win_free <= next_frees && store_win_last[next_slot];
        rnd_src_half <= store_src_half[next_slot];
        rnd_block_x <= store_block_x[next_slot];
        rnd_block_y <= store_block_y[next_slot];
        rnd_src_free <= next_frees && store_last[next_slot];
      end
    end
  end

  // Lane offsets
  // Lane l scores candidate index * LANES + l of the pass. Pass 2 moves by a quarter pel around the pass-1 winner.
  wire signed [2:0] winner_x = winner_fx[3*next_slot +: 3];
  wire signed [2:0] winner_y = winner_fy[3*next_slot +: 3];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        [3:0] candidate;
    logic              exists;
    logic signed [2:0] half_x;
    logic signed [2:0] half_y;

    always_comb begin
      candidate = 4'(next_index * LANES + l);
      exists = candidate < 4'd8;
      half_x = pass1_dx(int'(candidate));
      half_y = pass1_dy(int'(candidate));
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        rnd_lane_en[l] <= 1'b0;
      end else if (next_start) begin
        rnd_lane_en[l] <= next_valid && exists;
      end
    end

    always_ff @(posedge clk) begin
      if (next_start) begin
        if (next_pass2) begin
          rnd_lane_fx[3*l +: 3] <= winner_x + (half_x >>> 1);
          rnd_lane_fy[3*l +: 3] <= winner_y + (half_y >>> 1);
        end else begin
          rnd_lane_fx[3*l +: 3] <= half_x;
          rnd_lane_fy[3*l +: 3] <= half_y;
        end
      end
    end
  end

endmodule
