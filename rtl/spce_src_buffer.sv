// Source CTU buffer: two halves, each of two 256x128 CTU macros and one 256x64 sums macro.
// The fill writes 512 beats of a CTU into the fill half and, for every 4x4 block, its sum, sum of squares and masking
// weight into the sums macro, through a short pipeline that finishes a band of four rows after its fourth row. The half
// is full once its last sums word is written. A job with the last flag bars its half to further jobs, and the half is
// free again after that job's pass-2 reads. Each round reads the job's eight block rows and four sums words.
module spce_src_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Source fill port
  input  logic         src_valid,
  input  logic [127:0] src_data,
  output logic         src_ready,

  // Job acceptance
  input  logic         job_accept,
  input  logic         job_src_half,
  input  logic         job_last,
  output logic [1:0]   src_open,

  // Round bundle, held by job control for the whole round
  input  logic         rnd_start,
  input  logic         rnd_valid,
  input  logic         rnd_src_half,
  input  logic [2:0]   rnd_block_x,
  input  logic [2:0]   rnd_block_y,
  input  logic         rnd_src_free,

  // Source broadcast
  output logic         srow_valid,
  output logic [79:0]  srow_data,

  // Job sums
  output logic         sums_valid,
  output logic [15:0]  sums_s,
  output logic [25:0]  sums_ss,
  output logic [19:0]  sums_w,

  output logic         fill_half
);

  // Half states
  logic       full [2];
  logic       barred [2];
  logic [8:0] beat;
  logic       ready_q;
  logic       free_valid;
  logic       free_half;
  logic       full_valid;
  logic       full_half;

  wire fire = src_valid && src_ready;

  // Ready drops for a cycle after every beat of a band's fourth row, while that band's sums are written
  wire band_row3 = beat[4:3] == 2'd3;

  assign src_ready = ready_q & ~rst;
  assign src_open[0] = full[0] && !barred[0];
  assign src_open[1] = full[1] && !barred[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      full[0] <= 1'b0;
      full[1] <= 1'b0;
      barred[0] <= 1'b0;
      barred[1] <= 1'b0;
      fill_half <= 1'b0;
      beat <= 9'd0;
      ready_q <= 1'b0;
    end else begin
      if (full_valid) begin
        full[full_half] <= 1'b1;
      end
      if (job_accept && job_last) begin
        barred[job_src_half] <= 1'b1;
      end
      if (free_valid) begin
        full[free_half] <= 1'b0;
        barred[free_half] <= 1'b0;
      end

      if (fire) begin
        beat <= beat + 9'd1;
        if (beat == 9'd511) begin
          fill_half <= ~fill_half;
        end
      end

      if (fire && band_row3) begin
        ready_q <= 1'b0;
      end else begin
        ready_q <= !full[fill_half];
      end
    end
  end

  // Fill register
  logic         fill_clock;
  logic [127:0] fill_data;
  logic         write_valid;
  logic [3:0]   write_part;
  logic         write_half;
  logic [8:0]   write_beat;

  spce_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_data <= src_data;
  end

  // Write strobes by half and macro, so that each macro's enable comes from a register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_part <= 4'd0;
    end else begin
      write_valid <= fire;
      for (int i = 0; i < 4; i++) begin
        write_part[i] <= fire && {fill_half, beat[8]} == 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      write_half <= fill_half;
      write_beat <= beat;
    end
  end

  // Samples for the sums, in a register of their own so that the fill register only drives the macros
  logic [9:0] sample [8];
  logic       sample_valid;
  logic       sample_half;
  logic [8:0] sample_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      for (int k = 0; k < 8; k++) begin
        sample[k] <= fill_data[16*k +: 10];
      end
      sample_half <= write_half;
      sample_beat <= write_beat;
    end
  end

  // Partial squares and sums of each pair of samples
  // With s = 32 h + l, s^2 = {h^2, l^2} + (h l << 6): three 5-bit products, then one addition.
  logic [9:0]  square_high [8];
  logic [9:0]  square_low [8];
  logic [9:0]  square_cross [8];
  logic [10:0] pair_sum1 [4];
  logic        stage1_valid;
  logic        stage1_half;
  logic [8:0]  stage1_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      for (int k = 0; k < 8; k++) begin
        square_high[k] <= sample[k][9:5] * sample[k][9:5];
        square_low[k] <= sample[k][4:0] * sample[k][4:0];
        square_cross[k] <= sample[k][9:5] * sample[k][4:0];
      end
      for (int k = 0; k < 4; k++) begin
        pair_sum1[k] <= 11'(sample[2*k]) + 11'(sample[2*k+1]);
      end
      stage1_half <= sample_half;
      stage1_beat <= sample_beat;
    end
  end

  // Squares, and sums of each group of four samples
  logic [19:0] square [8];
  logic [11:0] group_sum2 [2];
  logic        stage2_valid;
  logic        stage2_half;
  logic [8:0]  stage2_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      for (int k = 0; k < 8; k++) begin
        square[k] <= {square_high[k], square_low[k]} + {4'd0, square_cross[k], 6'd0};
      end
      for (int g = 0; g < 2; g++) begin
        group_sum2[g] <= 12'(pair_sum1[2*g]) + 12'(pair_sum1[2*g+1]);
      end
      stage2_half <= stage1_half;
      stage2_beat <= stage1_beat;
    end
  end

  // Sums of squares of each group
  logic [11:0] group_sum3 [2];
  logic [21:0] group_squares3 [2];
  logic        stage3_valid;
  logic        stage3_half;
  logic [8:0]  stage3_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      for (int g = 0; g < 2; g++) begin
        group_squares3[g] <= 22'(square[4*g]) + 22'(square[4*g+1]) + 22'(square[4*g+2]) + 22'(square[4*g+3]);
      end
      group_sum3 <= group_sum2;
      stage3_half <= stage2_half;
      stage3_beat <= stage2_beat;
    end
  end

  // Band accumulators
  // The eight beats of a row cover the 16 block columns of the band, two a beat. The accumulators form a ring of
  // eight entries that turns once a beat, so the entry for the current beat is always at the head.
  logic [13:0] ring_sum [8][2];
  logic [23:0] ring_squares [8][2];
  logic [13:0] block_sum [2];
  logic [23:0] block_squares [2];

  wire first_row = stage3_beat[4:3] == 2'd0;
  wire last_row = stage3_beat[4:3] == 2'd3;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      block_sum[g] = (first_row ? 14'd0 : ring_sum[0][g]) + 14'(group_sum3[g]);
      block_squares[g] = (first_row ? 24'd0 : ring_squares[0][g]) + 24'(group_squares3[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      for (int e = 0; e < 7; e++) begin
        ring_sum[e] <= ring_sum[e+1];
        ring_squares[e] <= ring_squares[e+1];
      end
      ring_sum[7] <= block_sum;
      ring_squares[7] <= block_squares;
    end
  end

  // The two blocks that a fourth-row beat completes go on one a cycle
  logic [1:0]  done_pending;
  logic [13:0] done_sum [2];
  logic [23:0] done_squares [2];
  logic [6:0]  done_block;
  logic        done_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_pending <= 2'b00;
    end else if (stage3_valid && last_row) begin
      done_pending <= 2'b11;
    end else if (done_pending[0]) begin
      done_pending[0] <= 1'b0;
    end else begin
      done_pending[1] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid && last_row) begin
      done_sum <= block_sum;
      done_squares <= block_squares;
      done_block <= {stage3_beat[8:5], stage3_beat[2:0]};
      done_half <= stage3_half;
    end
  end

  // Masking weight
  // a = 16 * sum_ss - sum_s^2, with sum_s^2 formed from 7-bit halves to keep each stage short
  logic        weight1_valid;
  logic [13:0] weight1_sum;
  logic [23:0] weight1_squares;
  logic [7:0]  weight1_addr;
  logic        weight1_half;

  wire done_second = !done_pending[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      weight1_valid <= 1'b0;
    end else begin
      weight1_valid <= done_pending != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (done_pending != 2'b00) begin
      weight1_sum <= done_second ? done_sum[1] : done_sum[0];
      weight1_squares <= done_second ? done_squares[1] : done_squares[0];
      weight1_addr <= {done_block, done_second};
      weight1_half <= done_half;
    end
  end

  wire [6:0] sum_high = weight1_sum[13:7];
  wire [6:0] sum_low = weight1_sum[6:0];

  logic        weight2_valid;
  logic [13:0] product_hh;
  logic [13:0] product_hl;
  logic [13:0] product_ll;
  logic [13:0] weight2_sum;
  logic [23:0] weight2_squares;
  logic [7:0]  weight2_addr;
  logic        weight2_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight2_valid <= 1'b0;
    end else begin
      weight2_valid <= weight1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (weight1_valid) begin
      product_hh <= sum_high * sum_high;
      product_hl <= sum_high * sum_low;
      product_ll <= sum_low * sum_low;
      weight2_sum <= weight1_sum;
      weight2_squares <= weight1_squares;
      weight2_addr <= weight1_addr;
      weight2_half <= weight1_half;
    end
  end

  logic        weight3_valid;
  logic [27:0] activity;
  logic [13:0] weight3_sum;
  logic [23:0] weight3_squares;
  logic [7:0]  weight3_addr;
  logic        weight3_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight3_valid <= 1'b0;
    end else begin
      weight3_valid <= weight2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (weight2_valid) begin
      activity <= {weight2_squares, 4'd0} - {product_hh, 14'd0} - {6'd0, product_hl, 8'd0} - {14'd0, product_ll};
      weight3_sum <= weight2_sum;
      weight3_squares <= weight2_squares;
      weight3_addr <= weight2_addr;
      weight3_half <= weight2_half;
    end
  end

  // weight = 20 - (L >> 1), L the bit length of a
  logic [4:0] activity_length;

  always_comb begin
    activity_length = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (activity[i]) begin
        activity_length = 5'(i + 1);
      end
    end
  end

  logic [1:0]  sums_write;
  logic [7:0]  sums_write_addr;
  logic [63:0] sums_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_write <= 2'b00;
    end else begin
      sums_write[0] <= weight3_valid && !weight3_half;
      sums_write[1] <= weight3_valid && weight3_half;
    end
  end

  always_ff @(posedge clk) begin
    if (weight3_valid) begin
      sums_word <= {21'd0, 5'd20 - {1'b0, activity_length[4:1]}, weight3_squares, weight3_sum};
      sums_write_addr <= weight3_addr;
    end
  end

  // The CTU is complete when its last block's sums are written
  always_ff @(posedge clk) begin
    if (rst) begin
      full_valid <= 1'b0;
    end else begin
      full_valid <= sums_write != 2'b00 && sums_write_addr == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    full_half <= sums_write[1];
  end

  // Round reads
  // Block rows 0 to 7 are read at steps 0 to 7 and the four sums words at steps 0 to 3.
  logic       active;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (rnd_start) begin
      active <= rnd_valid;
    end else if (step == 4'd12) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rnd_start) begin
      step <= 4'd1;
    end else begin
      step <= step + 4'd1;
    end
  end

  wire       round_on = rnd_start ? rnd_valid : active;
  wire [3:0] round_step = rnd_start ? 4'd0 : step;
  wire       row_read = round_on && round_step < 4'd8;
  wire       sums_read = round_on && round_step < 4'd4;
  wire [7:0] row_addr = {rnd_block_y[1:0], round_step[2:0], rnd_block_x};
  wire [7:0] sums_addr = {rnd_block_y, round_step[1], rnd_block_x, round_step[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= active && step == 4'd7 && rnd_src_free;
    end
  end

  always_ff @(posedge clk) begin
    free_half <= rnd_src_half;
  end

  // Macros
  logic [127:0] ctu_rdata [2][2];
  logic [63:0]  sums_rdata [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar p = 0; p < 2; p++) begin : g_part
      logic write_here;
      logic read_here;

      assign write_here = write_part[2*h+p];
      assign read_here = row_read && rnd_src_half == h && rnd_block_y[2] == p;

      spce_sram_256x128 u_ctu (
        .clk   (clk),
        .ce    (write_here || read_here),
        .we    (write_here),
        .addr  (write_here ? write_beat[7:0] : row_addr),
        .wdata (fill_data),
        .rdata (ctu_rdata[h][p])
      );
    end

    logic sums_write_here;
    logic sums_read_here;

    assign sums_write_here = sums_write[h];
    assign sums_read_here = sums_read && rnd_src_half == h;

    spce_sram_256x64 u_sums (
      .clk   (clk),
      .ce    (sums_write_here || sums_read_here),
      .we    (sums_write_here),
      .addr  (sums_write_here ? sums_write_addr : sums_addr),
      .wdata (sums_word),
      .rdata (sums_rdata[h])
    );
  end

  // Row read register and source broadcast
  logic         row_read_q;
  logic         row_half_q;
  logic         row_part_q;
  logic         row_valid_q;
  logic         row_clock;
  logic         srow_clock;
  logic [79:0]  row_data_q;
  logic [127:0] row_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_read_q <= 1'b0;
      row_valid_q <= 1'b0;
      srow_valid <= 1'b0;
    end else begin
      row_read_q <= row_read;
      row_valid_q <= row_read_q;
      srow_valid <= row_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    row_half_q <= rnd_src_half;
    row_part_q <= rnd_block_y[2];
  end

  assign row_word = ctu_rdata[row_half_q][row_part_q];

  spce_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_read_q),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  spce_clock_gate u_srow_gate (
    .clk         (clk),
    .enable      (row_valid_q),
    .test_enable (scan_en),
    .gated_clk   (srow_clock)
  );

  for (genvar i = 0; i < 8; i++) begin : g_column
    always_ff @(posedge row_clock) begin
      row_data_q[10*i +: 10] <= row_word[16*i +: 10];
    end
  end

  always_ff @(posedge srow_clock) begin
    srow_data <= row_data_q;
  end

  // Job sums
  logic       sums_read_q;
  logic       sums_first_q;
  logic       sums_half_q;
  wire [63:0] sums_rword = sums_rdata[sums_half_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_read_q <= 1'b0;
      sums_valid <= 1'b0;
    end else begin
      sums_read_q <= sums_read;
      sums_valid <= active && step == 4'd11;
    end
  end

  always_ff @(posedge clk) begin
    sums_first_q <= round_step == 4'd0;
    sums_half_q <= rnd_src_half;
  end

  always_ff @(posedge clk) begin
    if (sums_read_q) begin
      sums_s <= (sums_first_q ? 16'd0 : sums_s) + 16'(sums_rword[13:0]);
      sums_ss <= (sums_first_q ? 26'd0 : sums_ss) + 26'(sums_rword[37:14]);
      sums_w <= {sums_rword[42:38], sums_w[19:5]};
    end
  end

endmodule
