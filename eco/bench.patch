diff -ruN a/tb/spce_tb.sv b/tb/spce_tb.sv
--- a/tb/spce_tb.sv	2026-12-26 12:05:27.082460996 +0000
+++ b/tb/spce_tb.sv	2026-12-26 12:05:27.097898659 +0000
@@ -18,6 +18,7 @@
   localparam logic [11:0] ADDR_K_SSE = 12'h010;
   localparam logic [11:0] ADDR_K_SSIM = 12'h014;
   localparam logic [11:0] ADDR_C2 = 12'h01C;
+  localparam logic [11:0] ADDR_HEIGHT = 12'h020;
   localparam logic [11:0] ADDR_LAMBDA = 12'h400;
 
   localparam logic [31:0] ID_VALUE = 32'h53504345;
@@ -25,6 +26,7 @@
   localparam logic [31:0] RESET_K_SSIM = 32'd256;
   localparam logic [31:0] RESET_C1 = 32'd428658;
   localparam logic [31:0] RESET_C2 = 32'd3857925;
+  localparam logic [31:0] HEIGHT_MASK = 32'h0000_1fff;
 
   // Clocks, resets and ports
   logic clk = 1'b0;
@@ -94,6 +96,7 @@
   int seed = 1;
   real clk_period_ns = 0.68;
   real deadline_ns = 100000.0;
+  real run_start_ns = 0.0;
 
   // Clock generators
   // The pclk edges sit 1 ps off the 20 ps grid of the clk edges and of the
@@ -146,7 +149,7 @@
   initial begin
     forever begin
       #1000.0;
-      if ($realtime > deadline_ns) begin
+      if ($realtime - run_start_ns > deadline_ns) begin
         report_error($sformatf("watchdog: run %s still going at %0.0f ns (%0d of %0d results)",
                                test_name, $realtime, result_count, result_total));
         end_bench();
@@ -164,15 +167,17 @@
   logic [63:0] job_words [0:MAX_JOBS-1];
   logic [95:0] result_words [0:MAX_JOBS-1];
   logic [95:0] alternate_results [0:MAX_JOBS-1];
+  logic [15:0] job_heights [0:MAX_JOBS-1];
   logic [31:0] lambda_known [0:63];
   logic [63:0] qp_used = '0;
   logic has_alternate = 1'b0;
+  logic has_heights = 1'b0;
   int src_total = 0;
   int ref_total = 0;
   int job_total = 0;
   int result_total = 0;
 
-  task automatic load_case(input string name, input logic alternate);
+  task automatic load_case(input string name, input logic alternate, input logic heights = 1'b0);
     string folder;
     folder = {case_root, "/", name};
     for (int i = 0; i < 4; i++) begin
@@ -192,6 +197,7 @@
       job_words[i] = '0;
       result_words[i] = '0;
       alternate_results[i] = '0;
+      job_heights[i] = '0;
     end
 
     $readmemh({folder, "/counts.hex"}, counts);
@@ -206,6 +212,9 @@
       $readmemh({folder, "/res_alt.hex"}, alternate_results);
     end
     has_alternate = alternate;
+    if (heights)
+      $readmemh({folder, "/height.hex"}, job_heights);
+    has_heights = heights;
 
     src_total = int'(counts[0]);
     ref_total = int'(counts[1]);
@@ -302,6 +311,8 @@
   int src_stall = 0;
   int res_stall = 0;
   int alternate_from = MAX_JOBS;
+  logic [31:0] height_now = '0;
+  logic jobs_held = 1'b0;
 
   // Source fill
   int src_next = 0;
@@ -356,6 +367,9 @@
       return 1'b0;
     if (single_mode && ref_next < 12 * (index + 1))
       return 1'b0;
+    // No job is offered while HEIGHT is written, and in a case with heights a job waits until HEIGHT holds its own
+    if (jobs_held || (has_heights && 32'(job_heights[index]) != height_now))
+      return 1'b0;
     return 1'b1;
   endfunction
 
@@ -909,6 +923,7 @@
 
   task automatic pulse_core_reset();
     rst_n = 1'b0;
+    height_now = '0;
     #30.0;
     rst_n = 1'b1;
   endtask
@@ -951,6 +966,8 @@
     streams_open = 1'b1;
     program_lambda();
     program_registers(1'b0);
+    apb_write(ADDR_HEIGHT, 32'd0, 1'b0);
+    apb_expect(ADDR_HEIGHT, 32'd0, 1'b0);
     @(negedge clk);
     jobs_open = 1'b1;
     wait_results(result_total);
@@ -1054,7 +1071,7 @@
       3: apb_expect(ADDR_K_SSE + 12'(4 * index),
                     (alternate_from < MAX_JOBS ? alternate_words[index] : register_words[index]) &
                     register_mask(index), 1'b0);
-      4: apb_expect(12'h020 + 12'(4 * (step % 200)), 32'd0, 1'b1);
+      4: apb_expect(12'h024 + 12'(4 * (step % 200)), 32'd0, 1'b1);
       default: apb_write(ADDR_RESULTS, 32'hffff_ffff, 1'b1);
     endcase
   endtask
@@ -1083,12 +1100,18 @@
     apb_expect(ADDR_RESULTS, 32'd0, 1'b0);
     for (int i = 0; i < 4; i++)
       apb_expect(ADDR_K_SSE + 12'(4 * i), reset_register(i), 1'b0);
+    apb_expect(ADDR_HEIGHT, 32'd0, 1'b0);
 
     // Field widths, byte offsets ignored
     for (int i = 0; i < 4; i++) begin
       apb_write(ADDR_K_SSE + 12'(4 * i), 32'hffff_ffff, 1'b0);
       apb_expect(ADDR_K_SSE + 12'(4 * i) + 12'd3, register_mask(i), 1'b0);
     end
+    apb_write(ADDR_HEIGHT | 12'd2, 32'hffff_ffff, 1'b0);
+    apb_expect(ADDR_HEIGHT + 12'd3, HEIGHT_MASK, 1'b0);
+    apb_write(ADDR_HEIGHT + 12'd1, ~HEIGHT_MASK, 1'b0);
+    apb_expect(ADDR_HEIGHT, 32'd0, 1'b0);
+    apb_expect(ADDR_C2, register_mask(3), 1'b0);
     apb_write(lambda_address(qp_a) | 12'd2, 32'hffff_ffff, 1'b0);
     apb_expect(lambda_address(qp_a), 32'h001f_ffff, 1'b0);
     lambda_known[qp_a] = 32'h001f_ffff;
@@ -1104,8 +1127,8 @@
     apb_expect(ADDR_ID, ID_VALUE, 1'b0);
     apb_expect(ADDR_STATUS, 32'd0, 1'b0);
     apb_expect(ADDR_RESULTS, 32'd0, 1'b0);
-    apb_expect(12'h020, 32'd0, 1'b1);
-    apb_write(12'h020, 32'h0000_0001, 1'b1);
+    apb_expect(12'h024, 32'd0, 1'b1);
+    apb_write(12'h024, 32'h0000_0001, 1'b1);
     apb_expect(12'h3fc, 32'd0, 1'b1);
     apb_expect(12'h500, 32'd0, 1'b1);
     apb_write(12'h800, 32'h0000_0001, 1'b1);
@@ -1191,9 +1214,22 @@
   endtask
 
   // rst_n at its minimum length, a few ps after a clk edge
+  // Lowest or highest window_row of the case's jobs
+  function automatic int window_row_limit(input logic highest);
+    int limit;
+    limit = highest ? -8192 : 8191;
+    for (int i = 0; i < job_total; i++) begin
+      int row;
+      row = int'($signed(job_words[i][63:50]));
+      if (highest ? row > limit : row < limit)
+        limit = row;
+    end
+    return limit;
+  endfunction
+
   task automatic core_reset_now(input string where);
     #(0.003 + 0.02 * draw(30));
-    $display("reset_core: rst_n %s at cycle %0d, %0d jobs accepted, %0d results", where, cycle, job_next,
+    $display("%s: rst_n %s at cycle %0d, %0d jobs accepted, %0d results", test_name, where, cycle, job_next,
              result_count);
     pulse_core_reset();
   endtask
@@ -1201,6 +1237,7 @@
   task automatic after_core_reset();
     // An access in the first pclk cycle after the core reset ends
     apb_expect(ADDR_K_SSE, RESET_K_SSE, 1'b0);
+    apb_expect(ADDR_HEIGHT, 32'd0, 1'b0);
     apb_expect(ADDR_RESULTS, 32'd0, 1'b0);
     apb_expect(ADDR_CTRL, 32'd1, 1'b0);
   endtask
@@ -1213,6 +1250,12 @@
     deadline_ns = 40000.0;
     release_resets();
     program_lambda();
+    // HEIGHT 1 would clamp every window of the case to its row 0, so the results after the first reset also show
+    // that the reset cleared it
+    if (window_row_limit(1'b0) < 0)
+      report_error("case reset has a window above the picture, which HEIGHT 1 would leave unclamped");
+    apb_write(ADDR_HEIGHT, 32'd1, 1'b0);
+    apb_expect(ADDR_HEIGHT, 32'd1, 1'b0);
     streams_open = 1'b1;
     @(negedge clk);
     jobs_open = 1'b1;
@@ -1254,6 +1297,7 @@
     int qp;
     int abandoned;
     int completed;
+    logic [31:0] height_known;
     load_case("reset", 1'b0);
     set_stalls(10, 10, 10, 20);
     deadline_ns = 40000.0;
@@ -1263,11 +1307,18 @@
     qp = free_qp(0);
     if (qp < 0)
       report_error("case reset leaves no qp entry unused");
+    // HEIGHT is written here only with values from 4096 up, which clamp no window of the case, so the results stay
+    // those of HEIGHT 0
+    if (window_row_limit(1'b1) + 16 > 4096)
+      report_error($sformatf("case reset has a window at row %0d, which a HEIGHT of 4096 would clamp",
+                             window_row_limit(1'b1)));
     streams_open = 1'b1;
     program_lambda();
     program_registers(1'b0);
     apb_write(lambda_address(qp), 32'h0001_2345, 1'b0);
     lambda_known[qp] = 32'h0001_2345;
+    apb_write(ADDR_HEIGHT, HEIGHT_MASK, 1'b0);
+    height_known = HEIGHT_MASK;
     @(negedge clk);
     jobs_open = 1'b1;
 
@@ -1278,12 +1329,23 @@
       logic done;
       real delay_ns;
       logic write;
+      logic height;
       pattern = 32'(draw(2097152));
       write = i % 3 != 2;
+      height = i % 6 == 4;
+      if (height)
+        pattern = 32'h1000 | (pattern & 32'h0fff);
       delay_ns = 0.503 + real'(draw(9000)) / 100.0;
+      // No job may be offered while HEIGHT is written, so the stream stops until the read after the reset
+      if (height) begin
+        jobs_held = 1'b1;
+        while (job_valid)
+          @(negedge clk);
+      end
       // presetn alone, somewhere in an access
       fork
-        apb_access(write, write ? lambda_address(qp) : ADDR_K_SSE, pattern, 1'b1, rdata, error, done);
+        apb_access(write, !write ? ADDR_K_SSE : (height ? ADDR_HEIGHT : lambda_address(qp)), pattern, 1'b1, rdata,
+                   error, done);
         begin
           @(posedge apb_psel);
           #(delay_ns);
@@ -1299,7 +1361,16 @@
       if (done && !write && rdata != register_words[0])
         report_error($sformatf("apb: K_SSE read %h, expected %h", rdata, register_words[0]));
       // An access in the first pclk cycle after the reset ends
-      if (write) begin
+      if (write && height) begin
+        apb_read(ADDR_HEIGHT, rdata);
+        if (rdata != pattern && rdata != height_known)
+          report_error($sformatf("apb: HEIGHT reads %h after a cut write of %h over %h", rdata, pattern,
+                                 height_known));
+        else if (done && rdata != pattern)
+          report_error($sformatf("apb: completed write of %h to HEIGHT lost", pattern));
+        height_known = rdata;
+        jobs_held = 1'b0;
+      end else if (write) begin
         apb_read(lambda_address(qp), rdata);
         if (rdata != pattern && rdata != lambda_known[qp])
           report_error($sformatf("apb: lambda[%0d] reads %h after a cut write of %h over %h", qp, rdata,
@@ -1312,10 +1383,14 @@
       end
       wait_clk(draw(200));
       // presetn alone while idle
-      if (i % 2 == 1) begin
+      if (i % 4 == 1) begin
         #0.123;
         pulse_apb_reset();
         apb_expect(ADDR_C2, register_words[3], 1'b0);
+      end else if (i % 4 == 3) begin
+        #0.123;
+        pulse_apb_reset();
+        apb_expect(ADDR_HEIGHT, height_known, 1'b0);
       end
     end
     wait_results(result_total);
@@ -1324,6 +1399,7 @@
       report_error("bench: no APB reset fell inside an access");
     for (int i = 0; i < 4; i++)
       apb_expect(ADDR_K_SSE + 12'(4 * i), register_words[i], 1'b0);
+    apb_expect(ADDR_HEIGHT, height_known, 1'b0);
     finish_checks();
   endtask
 
@@ -1460,6 +1536,62 @@
     finish_checks();
   endtask
 
+  // HEIGHT for each job in turn
+  // Whenever the next job needs another picture height, HEIGHT is written while that job is held back and the jobs
+  // before it are still in flight, and the job is offered once the write has completed.
+  task automatic follow_heights(input int jobs);
+    while (job_next < jobs) begin
+      if (32'(job_heights[job_next]) != height_now) begin
+        $display("%s: HEIGHT %0d for job %0d, write starts %0d cycles after the last acceptance, %0d jobs in flight",
+                 test_name, job_heights[job_next], job_next, cycle - accept_cycles[(accepted_total + 3) % 4],
+                 job_next - result_count);
+        apb_write(ADDR_HEIGHT, 32'(job_heights[job_next]), 1'b0);
+        height_now = 32'(job_heights[job_next]);
+      end else begin
+        @(negedge clk);
+      end
+    end
+  endtask
+
+  task automatic run_clamp();
+    int apb_reset_at;
+    int core_reset_at;
+    load_case("clamp", 1'b0, 1'b1);
+    if (!registers_default())
+      report_error("case clamp does not use the reset values of the registers");
+    set_stalls(10, 10, 10, 20);
+    deadline_ns = 40000.0;
+    release_resets();
+    apb_expect(ADDR_HEIGHT, 32'd0, 1'b0);
+    program_lambda();
+    streams_open = 1'b1;
+    @(negedge clk);
+    jobs_open = 1'b1;
+
+    // presetn alone with clamped jobs in flight, and rst_n alone later
+    apb_reset_at = job_total / 3 + draw(4);
+    core_reset_at = job_total / 2 + draw(4);
+    if (job_heights[apb_reset_at] == 0 || job_heights[core_reset_at] == 0)
+      report_error("case clamp has HEIGHT 0 where the resets fall");
+    follow_heights(apb_reset_at);
+    wait_clk(draw(40));
+    #0.123;
+    $display("clamp: presetn at cycle %0d, %0d jobs accepted, HEIGHT %0d", cycle, job_next, height_now);
+    pulse_apb_reset();
+    apb_expect(ADDR_HEIGHT, height_now, 1'b0);
+
+    // After the core reset the case starts again from job 0, whose window would be clamped under any HEIGHT
+    // left from before the reset
+    follow_heights(core_reset_at);
+    wait_clk(draw(40));
+    core_reset_now("with clamped jobs in the pipeline");
+    apb_expect(ADDR_HEIGHT, 32'd0, 1'b0);
+    apb_expect(ADDR_RESULTS, 32'd0, 1'b0);
+    follow_heights(job_total);
+    wait_results(result_total);
+    finish_checks();
+  endtask
+
   task automatic run_ctu_small();
     load_case("stalls", 1'b0);
     set_stalls(0, 0, 0, 0);
@@ -1474,7 +1606,41 @@
     finish_checks();
   endtask
 
+  task automatic run_one(input string name);
+    case (name)
+      "workload": run_workload();
+      "stalls": run_stalls();
+      "single": run_single();
+      "integer": run_traffic("integer", 15, 15, 15, 20, 20000.0);
+      "edges": run_traffic("edges", 15, 15, 15, 20, 20000.0);
+      "apb": run_apb();
+      "reset_core": run_reset_core();
+      "reset_apb": run_reset_apb();
+      "reset_xfer": run_reset_xfer();
+      "ctu_small": run_ctu_small();
+      "clamp": run_clamp();
+      default: report_error($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // Both resets again before the next run of a list, once the last one has drained
+  task automatic restart_bench();
+    streams_open = 1'b0;
+    jobs_open = 1'b0;
+    single_mode = 1'b0;
+    res_hold = 1'b0;
+    jobs_barred = 1'b0;
+    job_limit = MAX_JOBS;
+    alternate_from = MAX_JOBS;
+    jobs_held = 1'b0;
+    @(negedge clk);
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    height_now = '0;
+  endtask
+
   // Sequence
+  // A list such as +test=integer,edges plays its runs in turn, each from both resets.
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -1488,19 +1654,20 @@
     res_random = shuffle(32'h00c0_ffee ^ 32'(seed * 11));
     $display("run %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period_ns);
 
-    case (test_name)
-      "workload": run_workload();
-      "stalls": run_stalls();
-      "single": run_single();
-      "integer": run_traffic("integer", 15, 15, 15, 20, 20000.0);
-      "edges": run_traffic("edges", 15, 15, 15, 20, 20000.0);
-      "apb": run_apb();
-      "reset_core": run_reset_core();
-      "reset_apb": run_reset_apb();
-      "reset_xfer": run_reset_xfer();
-      "ctu_small": run_ctu_small();
-      default: report_error($sformatf("unknown test %s", test_name));
-    endcase
+    begin
+      int first;
+      first = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name.getc(i) == ",") begin
+          if (first > 0) begin
+            restart_bench();
+            run_start_ns = $realtime;
+          end
+          run_one(test_name.substr(first, i - 1));
+          first = i + 1;
+        end
+      end
+    end
     end_bench();
   end
 
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst	2026-12-26 12:05:27.086839498 +0000
+++ b/tests/cases/README.rst	2026-12-26 12:05:27.098422291 +0000
@@ -8,6 +8,9 @@
     python3 model/gen_cases.py               # every case
     python3 model/gen_cases.py edges regs    # some of them
 
+The row-clamping revision adds the case ``clamp``, which is not kept in the repository. Its build writes it into the
+patched copy of the tree with ``python3 model/gen_cases.py clamp``, run from the copy's root.
+
 The generator scores each stream with the model, reads the written files back and scores them again, and stops if the
 content misses what the case is for (for example, if no job of ``edges`` reaches a zero denominator). The model can
 rescore a case or print every candidate of one job, which helps when the RTL disagrees::
@@ -52,6 +55,10 @@
    * - ``regs_alt.hex``, ``res_alt.hex``
      - 8, 24
      - alternate registers and the same jobs scored under them (``regs`` only)
+   * - ``height.hex``
+     - 4
+     - the picture height that ``HEIGHT`` must hold when each job is accepted, in job order (``clamp`` only). Every
+       other case runs at ``HEIGHT`` 0
 
 Every stream starts after reset. CTU ``k`` goes to source half ``k mod 2``, and the jobs of a CTU name that half and end
 with ``last`` set. In every case but ``workload`` the bits that the block ignores (bits 15 to 10 of each source sample,
@@ -105,6 +112,16 @@
      - 2
      - 64
      - random content, for a stream that is restarted after each core reset
+   * - ``clamp``
+     - 2
+     - 60
+     - picture content at heights of 0, 1080, 2160, 4320, 8191, 45 and 0 again, in that order. The windows end
+       exactly on the last picture row, one row further, anywhere across it, or start below the picture (1088 at
+       height 1080, whose window the reference cache fills with the last picture row as row 0). Rows past the picture
+       hold random samples. Every job at a nonzero height gives another result with its last valid row one more or
+       one less, and every job at height 0 another result when clamped by one row or down to row 0. The three jobs on
+       each side of a height change give other results under the other height, and jobs 0 and 1 would be clamped to
+       their row 0 under any of the nonzero heights
 
 Lambda
 ------
