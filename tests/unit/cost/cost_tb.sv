// Unit testbench of the cost unit alone, driven through the hand-off from generated vectors
`timescale 1ns/1ps

module cost_tb;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int MAX_EXPECTED = 1 << 14;

  // Vectors
  string        vector_dir;
  int           cycles;
  int           expected_count;
  logic [255:0] stimulus [MAX_CYCLES];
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

  // Hand-off and coefficients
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
  logic [7:0]  k_sse;
  logic [15:0] k_ssim;
  logic [19:0] c1;
  logic [23:0] c2;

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
  logic [255:0] line;

  always_comb begin
    line = (cycle >= 0 && cycle < cycles) ? stimulus[cycle] : '0;
    {c2, c1, k_ssim, k_sse, hand_sum_ss, hand_sum_s, hand_wsse, hand_sse, hand_sum_ps, hand_sum_pp, hand_sum_p,
     hand_fy, hand_fx, hand_group, hand_last, hand_first, hand_pass2, hand_slot, hand_valid} = line[247:0];
  end

  // Compare every candidate with the next one expected, at its fixed latency and by its deadline
  int next;
  int errors;
  int latest;

  always @(posedge clk) begin
    if (!rst && cand_valid) begin
      logic [159:0] e;
      e = next < expected_count ? expected[next] : '0;
      if (next >= expected_count) begin
        $display("cycle %0d: candidate beyond the %0d expected", cycle, expected_count);
        errors++;
      end else if (cycle != int'(e[96:77]) + u_cost.LATENCY || cycle > int'(e[116:97])
                   || {cand_slot, cand_pass2, cand_first, cand_last, cand_fx, cand_fy} != e[76:66]
                   || cand_dist != e[65:42] || cand_ssim != e[41:26] || cand_sse != e[25:0]) begin
        $display("cycle %0d: candidate %0d of round %0d differs", cycle, next, e[128:117]);
        $display("  got      cycle %0d slot %0d pass2 %0d first %0d last %0d fx %0d fy %0d dist %0d ssim %0d sse %0d",
                 cycle, cand_slot, cand_pass2, cand_first, cand_last, $signed(cand_fx), $signed(cand_fy),
                 cand_dist, $signed(cand_ssim), cand_sse);
        $display("  expected cycle %0d slot %0d pass2 %0d first %0d last %0d fx %0d fy %0d dist %0d ssim %0d sse %0d",
                 int'(e[96:77]) + u_cost.LATENCY, e[76:75], e[74], e[73], e[72], $signed(e[71:69]),
                 $signed(e[68:66]), e[65:42], $signed(e[41:26]), e[25:0]);
        errors++;
      end
      if (next < expected_count && cycle - int'(e[116:97]) + 59 > latest) begin
        latest = cycle - int'(e[116:97]) + 59;
      end
      next++;
    end
  end

  initial begin
    cycle = -4;
    next = 0;
    errors = 0;
    latest = 0;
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
    $display("cost unit LATENCY=%0d: %0d candidates, latest at T+%0d, %0d errors", u_cost.LATENCY, next, latest,
             errors);
    if (errors != 0) begin
      $fatal(1, "cost unit test failed");
    end
    $finish;
  end

endmodule
