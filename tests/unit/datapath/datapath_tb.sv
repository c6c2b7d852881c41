// Unit bench of the lane array and the cost unit, driven cycle by cycle through their contract from generated vectors
`timescale 1ns/1ps

module datapath_tb #(
  parameter int LANES = 8
);

  localparam int MAX_LANES = 9;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int MAX_EXPECTED = 1 << 14;

  // Vectors
  string       vector_dir;
  int          cycles;
  int          expected_count;
  logic [479:0] stimulus [MAX_CYCLES];
  logic [159:0] expected [MAX_EXPECTED];

  initial begin
    int handle;
    int found;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "no +vectors= folder given");
    end
    handle = $fopen({vector_dir, "/counts.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot read %s/counts.txt", vector_dir);
    end
    found = $fscanf(handle, "%d %d", cycles, expected_count);
    $fclose(handle);
    if (found != 2 || expected_count == 0 || cycles > MAX_CYCLES || expected_count > MAX_EXPECTED) begin
      $fatal(1, "bad counts in %s", vector_dir);
    end
    $readmemh({vector_dir, "/stimulus.hex"}, stimulus);
    $readmemh({vector_dir, "/expected.hex"}, expected);
  end

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.34 clk = ~clk;

  // Contract signals
  logic                rnd_start;
  logic                rnd_valid;
  logic                rnd_pass2;
  logic [1:0]          rnd_slot;
  logic                rnd_first;
  logic                rnd_last;
  logic                rnd_group;
  logic [LANES-1:0]    rnd_lane_en;
  logic [3*LANES-1:0]  rnd_lane_fx;
  logic [3*LANES-1:0]  rnd_lane_fy;
  logic                row_valid;
  logic [159:0]        row_data;
  logic                srow_valid;
  logic [79:0]         srow_data;
  logic                sums_valid;
  logic [15:0]         sums_s;
  logic [25:0]         sums_ss;
  logic [19:0]         sums_w;
  logic [7:0]          k_sse;
  logic [15:0]         k_ssim;
  logic [19:0]         c1;
  logic [23:0]         c2;

  logic        hand_valid;
  logic [1:0]  hand_slot;
  logic        hand_pass2;
  logic        hand_first;
  logic        hand_last;
  logic        hand_group;
  logic [2:0]  hand_fx;
  logic [2:0]  hand_fy;
  logic [15:0] hand_sum_p;
  logic [25:0] hand_sum_pp;
  logic [25:0] hand_sum_ps;
  logic [25:0] hand_sse;
  logic [30:0] hand_wsse;
  logic [15:0] hand_sum_s;
  logic [25:0] hand_sum_ss;

  logic        cand_valid;
  logic [1:0]  cand_slot;
  logic        cand_pass2;
  logic        cand_first;
  logic        cand_last;
  logic [2:0]  cand_fx;
  logic [2:0]  cand_fy;
  logic [23:0] cand_dist;
  logic [15:0] cand_ssim;
  logic [25:0] cand_sse;

  spce_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .rnd_start   (rnd_start),
    .rnd_valid   (rnd_valid),
    .rnd_pass2   (rnd_pass2),
    .rnd_slot    (rnd_slot),
    .rnd_first   (rnd_first),
    .rnd_last    (rnd_last),
    .rnd_group   (rnd_group),
    .rnd_lane_en (rnd_lane_en),
    .rnd_lane_fx (rnd_lane_fx),
    .rnd_lane_fy (rnd_lane_fy),
    .row_valid   (row_valid),
    .row_data    (row_data),
    .srow_valid  (srow_valid),
    .srow_data   (srow_data),
    .sums_valid  (sums_valid),
    .sums_s      (sums_s),
    .sums_ss     (sums_ss),
    .sums_w      (sums_w),
    .hand_valid  (hand_valid),
    .hand_slot   (hand_slot),
    .hand_pass2  (hand_pass2),
    .hand_first  (hand_first),
    .hand_last   (hand_last),
    .hand_group  (hand_group),
    .hand_fx     (hand_fx),
    .hand_fy     (hand_fy),
    .hand_sum_p  (hand_sum_p),
    .hand_sum_pp (hand_sum_pp),
    .hand_sum_ps (hand_sum_ps),
    .hand_sse    (hand_sse),
    .hand_wsse   (hand_wsse),
    .hand_sum_s  (hand_sum_s),
    .hand_sum_ss (hand_sum_ss)
  );

  spce_cost u_cost (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .k_sse       (k_sse),
    .k_ssim      (k_ssim),
    .c1          (c1),
    .c2          (c2),
    .hand_valid  (hand_valid),
    .hand_slot   (hand_slot),
    .hand_pass2  (hand_pass2),
    .hand_first  (hand_first),
    .hand_last   (hand_last),
    .hand_group  (hand_group),
    .hand_fx     (hand_fx),
    .hand_fy     (hand_fy),
    .hand_sum_p  (hand_sum_p),
    .hand_sum_pp (hand_sum_pp),
    .hand_sum_ps (hand_sum_ps),
    .hand_sse    (hand_sse),
    .hand_wsse   (hand_wsse),
    .hand_sum_s  (hand_sum_s),
    .hand_sum_ss (hand_sum_ss),
    .cand_valid  (cand_valid),
    .cand_slot   (cand_slot),
    .cand_pass2  (cand_pass2),
    .cand_first  (cand_first),
    .cand_last   (cand_last),
    .cand_fx     (cand_fx),
    .cand_fy     (cand_fy),
    .cand_dist   (cand_dist),
    .cand_ssim   (cand_ssim),
    .cand_sse    (cand_sse)
  );

  // Drive one stimulus line after each rising edge
  int cycle;
  logic [479:0] line;

  always_comb begin
    line = (cycle >= 0 && cycle < cycles) ? stimulus[cycle] : '0;
    rnd_start = line[0];
    rnd_valid = line[1];
    rnd_pass2 = line[2];
    rnd_slot = line[4:3];
    rnd_first = line[5];
    rnd_last = line[6];
    rnd_group = line[7];
    rnd_lane_en = line[8 +: LANES];
    rnd_lane_fx = line[8 + MAX_LANES +: 3*LANES];
    rnd_lane_fy = line[8 + MAX_LANES + 27 +: 3*LANES];
    row_valid = line[71];
    row_data = line[72 +: 160];
    srow_valid = line[232];
    srow_data = line[233 +: 80];
    sums_valid = line[313];
    sums_s = line[314 +: 16];
    sums_ss = line[330 +: 26];
    sums_w = line[356 +: 20];
    k_sse = line[376 +: 8];
    k_ssim = line[384 +: 16];
    c1 = line[400 +: 20];
    c2 = line[420 +: 24];
  end

  // Compare every candidate with the next one expected. The first candidate sets the datapath's latency, and every
  // other one must leave exactly that long after its round start, plus its hand-off slot.
  int next;
  int errors;
  int latency;

  always @(posedge clk) begin
    if (!rst && cand_valid) begin
      logic [159:0] e;
      int start;
      int hand;
      e = next < expected_count ? expected[next] : '0;
      start = int'(e[96:77]);
      hand = int'(e[132:129]);
      if (next == 0) begin
        latency = cycle - start - hand;
      end
      if (next >= expected_count) begin
        $display("cycle %0d: candidate beyond the %0d expected", cycle, expected_count);
        errors++;
      end else if (cycle != start + latency + hand || cycle > int'(e[116:97])
                   || {cand_slot, cand_pass2, cand_first, cand_last, cand_fx, cand_fy} != e[76:66]
                   || cand_dist != e[65:42] || cand_ssim != e[41:26] || cand_sse != e[25:0]) begin
        $display("cycle %0d: candidate %0d of round %0d differs", cycle, next, e[128:117]);
        $display("  got      cycle %0d slot %0d pass2 %0d first %0d last %0d fx %0d fy %0d dist %0d ssim %0d sse %0d",
                 cycle, cand_slot, cand_pass2, cand_first, cand_last, $signed(cand_fx), $signed(cand_fy),
                 cand_dist, $signed(cand_ssim), cand_sse);
        $display("  expected cycle %0d slot %0d pass2 %0d first %0d last %0d fx %0d fy %0d dist %0d ssim %0d sse %0d",
                 start + latency + hand, e[76:75], e[74], e[73], e[72], $signed(e[71:69]), $signed(e[68:66]),
                 e[65:42], $signed(e[41:26]), e[25:0]);
        errors++;
      end
      next++;
    end
  end

  initial begin
    cycle = -4;
    next = 0;
    errors = 0;
    repeat (4) begin
      @(posedge clk);
      cycle++;
    end
    rst = 1'b0;
    while (cycle < cycles) begin
      @(posedge clk);
      #0.05;
      cycle++;
    end
    if (next != expected_count) begin
      $display("%0d of %0d expected candidates seen", next, expected_count);
      errors++;
    end
    $display("datapath LANES=%0d: %0d candidates, latency %0d, %0d errors", LANES, next, latency, errors);
    if (errors != 0) begin
      $fatal(1, "datapath unit test failed");
    end
    $finish;
  end

endmodule
