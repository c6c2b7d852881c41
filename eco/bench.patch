diff -ruN a/tb/spce_tb.sv b/tb/spce_tb.sv
--- a/tb/spce_tb.sv	2026-12-26 21:20:46.236297901 +0000
+++ b/tb/spce_tb.sv	2026-12-26 21:20:46.254432592 +0000
@@ -6,6 +6,7 @@
   localparam int MAX_SRC_BEATS = 4096;
   localparam int MAX_REF_BEATS = 6144;
   localparam int MAX_JOBS = 512;
+  localparam int NO_LIMIT = 1 << 30;
   localparam int ERROR_LIMIT = 8;
   localparam int APB_BOUND = 40;
   localparam int QUEUE_PLACES = 8;
@@ -17,7 +18,9 @@
   localparam logic [11:0] ADDR_RESULTS = 12'h00C;
   localparam logic [11:0] ADDR_K_SSE = 12'h010;
   localparam logic [11:0] ADDR_K_SSIM = 12'h014;
+  localparam logic [11:0] ADDR_C1 = 12'h018;
   localparam logic [11:0] ADDR_C2 = 12'h01C;
+  localparam logic [11:0] ADDR_HEIGHT = 12'h020;
   localparam logic [11:0] ADDR_LAMBDA = 12'h400;
 
   localparam logic [31:0] ID_VALUE = 32'h53504345;
@@ -25,6 +28,7 @@
   localparam logic [31:0] RESET_K_SSIM = 32'd256;
   localparam logic [31:0] RESET_C1 = 32'd428658;
   localparam logic [31:0] RESET_C2 = 32'd3857925;
+  localparam logic [31:0] HEIGHT_MASK = 32'h0000_1fff;
 
   // Clocks, resets and ports
   logic clk = 1'b0;
@@ -94,6 +98,7 @@
   int seed = 1;
   real clk_period_ns = 0.68;
   real deadline_ns = 100000.0;
+  real run_start_ns = 0.0;
 
   // Clock generators
   // The pclk edges sit 1 ps off the 20 ps grid of the clk edges and of the
@@ -146,7 +151,7 @@
   initial begin
     forever begin
       #1000.0;
-      if ($realtime > deadline_ns) begin
+      if ($realtime - run_start_ns > deadline_ns) begin
         report_error($sformatf("watchdog: run %s still going at %0.0f ns (%0d of %0d results)",
                                test_name, $realtime, result_count, result_total));
         end_bench();
@@ -164,15 +169,37 @@
   logic [63:0] job_words [0:MAX_JOBS-1];
   logic [95:0] result_words [0:MAX_JOBS-1];
   logic [95:0] alternate_results [0:MAX_JOBS-1];
+  logic [15:0] job_heights [0:MAX_JOBS-1];
+  logic [15:0] other_heights [0:MAX_JOBS-1];
+  logic [95:0] other_height_results [0:MAX_JOBS-1];
   logic [31:0] lambda_known [0:63];
   logic [63:0] qp_used = '0;
   logic has_alternate = 1'b0;
+  logic has_heights = 1'b0;
   int src_total = 0;
   int ref_total = 0;
   int job_total = 0;
   int result_total = 0;
 
-  task automatic load_case(input string name, input logic alternate);
+  // A case can be played several times over in one run (replay_case). The streams then restart from the case's
+  // first beat, window and job after its last, and the totals count every lap.
+  int src_base = 0;
+  int ref_base = 0;
+  int job_base = 0;
+
+  function automatic int wrap(input int index, input int base);
+    return base > 0 ? index % base : 0;
+  endfunction
+
+  task automatic replay_case(input int laps);
+    src_total = src_base * laps;
+    ref_total = ref_base * laps;
+    job_total = job_base * laps;
+    result_total = job_total;
+  endtask
+
+  task automatic load_case(input string name, input logic alternate, input logic heights = 1'b0,
+                           input logic other_height = 1'b0);
     string folder;
     folder = {case_root, "/", name};
     for (int i = 0; i < 4; i++) begin
@@ -192,6 +219,9 @@
       job_words[i] = '0;
       result_words[i] = '0;
       alternate_results[i] = '0;
+      job_heights[i] = '0;
+      other_heights[i] = '0;
+      other_height_results[i] = '0;
     end
 
     $readmemh({folder, "/counts.hex"}, counts);
@@ -206,6 +236,13 @@
       $readmemh({folder, "/res_alt.hex"}, alternate_results);
     end
     has_alternate = alternate;
+    if (heights)
+      $readmemh({folder, "/height.hex"}, job_heights);
+    has_heights = heights;
+    if (other_height) begin
+      $readmemh({folder, "/height_alt.hex"}, other_heights);
+      $readmemh({folder, "/res_height_alt.hex"}, other_height_results);
+    end
 
     src_total = int'(counts[0]);
     ref_total = int'(counts[1]);
@@ -218,6 +255,9 @@
                              src_total, ref_total, job_total, result_total));
       end_bench();
     end
+    src_base = src_total;
+    ref_base = ref_total;
+    job_base = job_total;
     qp_used = '0;
     for (int i = 0; i < job_total; i++)
       qp_used[job_words[i][41:36]] = 1'b1;
@@ -296,12 +336,14 @@
   logic single_mode = 1'b0;
   logic res_hold = 1'b0;
   logic jobs_barred = 1'b0;
-  int job_limit = MAX_JOBS;
+  int job_limit = NO_LIMIT;
   int job_stall = 0;
   int ref_stall = 0;
   int src_stall = 0;
   int res_stall = 0;
   int alternate_from = MAX_JOBS;
+  logic [31:0] height_now = '0;
+  logic sweep_on = 1'b0;
 
   // Source fill
   int src_next = 0;
@@ -319,7 +361,7 @@
       src_data <= src_beats[0];
     end else if (!src_valid || take) begin
       src_valid <= streams_open && index < src_total && int'(src_random[23:8] % 100) >= src_stall;
-      src_data <= src_beats[index < MAX_SRC_BEATS ? index : 0];
+      src_data <= src_beats[wrap(index, src_base)];
     end
   end
 
@@ -343,7 +385,7 @@
       ref_data <= ref_beats[0];
     end else if (!ref_valid || take) begin
       ref_valid <= streams_open && index < limit && int'(ref_random[23:8] % 100) >= ref_stall;
-      ref_data <= ref_beats[index < MAX_REF_BEATS ? index : 0];
+      ref_data <= ref_beats[wrap(index, ref_base)];
     end
   end
 
@@ -356,6 +398,9 @@
       return 1'b0;
     if (single_mode && ref_next < 12 * (index + 1))
       return 1'b0;
+    // In a case with heights a job waits until HEIGHT holds its own, except in the sweep of HEIGHT writes
+    if (has_heights && !sweep_on && 32'(job_heights[wrap(index, job_base)]) != height_now)
+      return 1'b0;
     return 1'b1;
   endfunction
 
@@ -371,7 +416,7 @@
       job_data <= job_words[0];
     end else if (!job_valid || take) begin
       job_valid <= job_allowed(index) && int'(job_random[23:8] % 100) >= job_stall;
-      job_data <= job_words[index < MAX_JOBS ? index : 0];
+      job_data <= job_words[wrap(index, job_base)];
     end
   end
 
@@ -417,6 +462,125 @@
                      $signed(word[15:13]), word[39:16], $signed(word[55:40]), word[81:56]);
   endfunction
 
+  // HEIGHT writes across the job stream
+  // In the sweep each transferred job gets the heights it may be scored with, as bits: 1 for its height in height.hex
+  // and res.hex, 2 for the one in height_alt.hex and res_height_alt.hex. A job transferred at an edge up to the write's
+  // psel, before its setup phase, may only take the old height, one after the pclk edge that completes the write with
+  // apb_pready only the new one, and one in between either. The monitor also finds pass-1 round starts at which a waiting job was not taken,
+  // from the group start that each transfer 128 cycles or more after the last one makes.
+  logic height_writing = 1'b0;
+  int height_writes = 0;
+  logic [31:0] height_before = '0;
+  logic [31:0] height_after = '0;
+  int unsigned write_starts [$];
+  int unsigned write_ends [$];
+  int unsigned sweep_transfers [$];
+  int unsigned sweep_passes [$];
+  byte sweep_allowed [int];
+  byte sweep_new [int];
+  int sweep_write [int];
+  int unsigned sweep_group = 0;
+  logic sweep_group_seen = 1'b0;
+  int valid_edges = 0;
+  logic idle_probe = 1'b0;
+  int passed_in_write = 0;
+  int passed_outside = 0;
+  int either_old = 0;
+  int either_new = 0;
+  int switched_write = -1;
+  int switched_job = 0;
+
+  function automatic byte height_bits(input logic [31:0] value, input int job);
+    return byte'({value == 32'(other_heights[job]), value == 32'(job_heights[job])});
+  endfunction
+
+  task automatic check_sweep_result(input int index, input logic [95:0] seen);
+    int job;
+    byte allowed;
+    byte matched;
+    job = wrap(index, job_base);
+    allowed = sweep_allowed[index];
+    matched = byte'({seen === other_height_results[job], seen === result_words[job]});
+    if (matched == 0) begin
+      report_error($sformatf("res: result %0d (job %0d of the case) matches neither height, seen %h (%s); %0d gives %h, %0d gives %h",
+                             index, job, seen, describe_result(seen), job_heights[job], result_words[job],
+                             other_heights[job], other_height_results[job]));
+    end else if ((matched & allowed) == 0) begin
+      report_error($sformatf("res: result %0d was scored with HEIGHT %0d, but the job was transferred %s", index,
+                             matched == 1 ? job_heights[job] : other_heights[job],
+                             sweep_write.exists(index) ? "during a write" : "while HEIGHT held the other height"));
+    end else if (allowed == 3) begin
+      // of one write's jobs, none takes the old height after one that took the new
+      if (matched == sweep_new[index]) begin
+        either_new++;
+        if (switched_write != sweep_write[index]) begin
+          switched_write = sweep_write[index];
+          switched_job = index;
+        end
+      end else begin
+        either_old++;
+        if (switched_write == sweep_write[index])
+          report_error($sformatf("res: result %0d took the old height after result %0d of the same write took the new",
+                                 index, switched_job));
+      end
+    end
+    sweep_allowed.delete(index);
+    sweep_new.delete(index);
+    sweep_write.delete(index);
+  endtask
+
+  always @(posedge clk) begin : sweep_monitor
+    int unsigned now;
+    int unsigned since;
+    int job;
+    logic take;
+    now = cycle + 1;
+    take = job_valid && job_ready;
+    if (!core_live || !jobs_open) begin
+      valid_edges = 0;
+    end else begin
+      if (job_valid)
+        valid_edges++;
+      since = now - sweep_group;
+      if (sweep_on && sweep_group_seen && !take && job_valid && valid_edges >= 4 &&
+          (since == 16 || since == 32 || since == 48 || since == 128)) begin
+        if (height_writing)
+          passed_in_write++;
+        else
+          passed_outside++;
+        sweep_passes.push_back(now);
+      end
+      if (take) begin
+        if (idle_probe) begin
+          idle_probe = 1'b0;
+          $display("%s: job %0d at an idle block transferred in its cycle %0d at the port", test_name, job_next,
+                   valid_edges);
+          if (valid_edges != 4)
+            report_error($sformatf("job: job %0d at an idle block was transferred in its cycle %0d at the port, not the fourth",
+                                   job_next, valid_edges));
+        end
+        if (sweep_on) begin
+          job = wrap(job_next, job_base);
+          if (!sweep_group_seen || now - sweep_group >= 128) begin
+            sweep_group_seen = 1'b1;
+            sweep_group = now;
+          end
+          sweep_transfers.push_back(now);
+          if (height_writing) begin
+            sweep_allowed[job_next] = height_bits(height_before, job) | height_bits(height_after, job);
+            sweep_new[job_next] = height_bits(height_after, job);
+            sweep_write[job_next] = height_writes;
+          end else begin
+            sweep_allowed[job_next] = height_bits(height_now, job);
+          end
+          if (sweep_allowed[job_next] == 0)
+            report_error($sformatf("bench: job %0d transferred under a HEIGHT that the case does not score", job_next));
+        end
+        valid_edges = 0;
+      end
+    end
+  end
+
   task automatic check_result(input int index, input logic [95:0] seen);
     logic [95:0] expected;
     logic [95:0] other;
@@ -425,8 +589,12 @@
                              result_total, seen));
       return;
     end
-    expected = result_words[index];
-    other = alternate_results[index];
+    if (sweep_allowed.exists(index)) begin
+      check_sweep_result(index, seen);
+      return;
+    end
+    expected = result_words[wrap(index, job_base)];
+    other = alternate_results[wrap(index, job_base)];
     if (has_alternate && index >= alternate_from) begin
       expected = alternate_results[index];
       other = result_words[index];
@@ -909,6 +1077,7 @@
 
   task automatic pulse_core_reset();
     rst_n = 1'b0;
+    height_now = '0;
     #30.0;
     rst_n = 1'b1;
   endtask
@@ -951,6 +1120,8 @@
     streams_open = 1'b1;
     program_lambda();
     program_registers(1'b0);
+    apb_write(ADDR_HEIGHT, 32'd0, 1'b0);
+    apb_expect(ADDR_HEIGHT, 32'd0, 1'b0);
     @(negedge clk);
     jobs_open = 1'b1;
     wait_results(result_total);
@@ -1054,7 +1225,7 @@
       3: apb_expect(ADDR_K_SSE + 12'(4 * index),
                     (alternate_from < MAX_JOBS ? alternate_words[index] : register_words[index]) &
                     register_mask(index), 1'b0);
-      4: apb_expect(12'h020 + 12'(4 * (step % 200)), 32'd0, 1'b1);
+      4: apb_expect(12'h024 + 12'(4 * (step % 200)), 32'd0, 1'b1);
       default: apb_write(ADDR_RESULTS, 32'hffff_ffff, 1'b1);
     endcase
   endtask
@@ -1083,12 +1254,18 @@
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
@@ -1104,8 +1281,8 @@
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
@@ -1147,7 +1324,7 @@
       apb_expect(ADDR_K_SSE + 12'(4 * i), alternate_words[i] & register_mask(i), 1'b0);
     alternate_from = switch_at;
     @(negedge clk);
-    job_limit = MAX_JOBS;
+    job_limit = NO_LIMIT;
     $display("apb: second register setting from job %0d", alternate_from);
 
     // CTRL.job_enable at 0 with results held in the queue
@@ -1191,9 +1368,22 @@
   endtask
 
   // rst_n at its minimum length, a few ps after a clk edge
+  // Lowest or highest window_row of the case's jobs
+  function automatic int window_row_limit(input logic highest);
+    int limit;
+    limit = highest ? -8192 : 8191;
+    for (int i = 0; i < job_base; i++) begin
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
@@ -1201,6 +1391,7 @@
   task automatic after_core_reset();
     // An access in the first pclk cycle after the core reset ends
     apb_expect(ADDR_K_SSE, RESET_K_SSE, 1'b0);
+    apb_expect(ADDR_HEIGHT, 32'd0, 1'b0);
     apb_expect(ADDR_RESULTS, 32'd0, 1'b0);
     apb_expect(ADDR_CTRL, 32'd1, 1'b0);
   endtask
@@ -1213,6 +1404,12 @@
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
@@ -1254,6 +1451,7 @@
     int qp;
     int abandoned;
     int completed;
+    logic [31:0] height_known;
     load_case("reset", 1'b0);
     set_stalls(10, 10, 10, 20);
     deadline_ns = 40000.0;
@@ -1263,11 +1461,18 @@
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
 
@@ -1278,12 +1483,17 @@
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
       // presetn alone, somewhere in an access
       fork
-        apb_access(write, write ? lambda_address(qp) : ADDR_K_SSE, pattern, 1'b1, rdata, error, done);
+        apb_access(write, !write ? ADDR_K_SSE : (height ? ADDR_HEIGHT : lambda_address(qp)), pattern, 1'b1, rdata,
+                   error, done);
         begin
           @(posedge apb_psel);
           #(delay_ns);
@@ -1299,7 +1509,15 @@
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
+      end else if (write) begin
         apb_read(lambda_address(qp), rdata);
         if (rdata != pattern && rdata != lambda_known[qp])
           report_error($sformatf("apb: lambda[%0d] reads %h after a cut write of %h over %h", qp, rdata,
@@ -1312,10 +1530,14 @@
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
@@ -1324,6 +1546,7 @@
       report_error("bench: no APB reset fell inside an access");
     for (int i = 0; i < 4; i++)
       apb_expect(ADDR_K_SSE + 12'(4 * i), register_words[i], 1'b0);
+    apb_expect(ADDR_HEIGHT, height_known, 1'b0);
     finish_checks();
   endtask
 
@@ -1460,6 +1683,384 @@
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
+  // Offsets from the psel of each HEIGHT write, in clk cycles from SWEEP_FIRST on, of the round starts at which a job
+  // waited: those that transferred it (sweep_bins) and those that passed it over (pass_bins). No job is transferred
+  // while the new height reaches the count, so some offsets have only the latter.
+  localparam int SWEEP_FIRST = -8;
+  localparam int SWEEP_BINS = 200;
+  localparam int SWEEP_LAPS = 16;
+  localparam int SWEEP_HITS = 2;
+  int sweep_bins [0:SWEEP_BINS-1];
+  int pass_bins [0:SWEEP_BINS-1];
+  int sweep_counted = 0;
+  int sweep_span = 0;
+
+  function automatic int sweep_bin(input int unsigned at, input int unsigned start);
+    int offset;
+    offset = int'(at) - int'(start);
+    return offset >= SWEEP_FIRST && offset - SWEEP_FIRST < SWEEP_BINS ? offset - SWEEP_FIRST : -1;
+  endfunction
+
+  // Counts the round starts around every write whose last offset of interest has passed
+  task automatic count_sweep(input int unsigned now);
+    while (sweep_counted < write_ends.size() && write_ends[sweep_counted] + 8 < now) begin
+      if (int'(write_ends[sweep_counted] - write_starts[sweep_counted]) > sweep_span)
+        sweep_span = int'(write_ends[sweep_counted] - write_starts[sweep_counted]);
+      foreach (sweep_transfers[i])
+        if (sweep_bin(sweep_transfers[i], write_starts[sweep_counted]) >= 0)
+          sweep_bins[sweep_bin(sweep_transfers[i], write_starts[sweep_counted])]++;
+      foreach (sweep_passes[i])
+        if (sweep_bin(sweep_passes[i], write_starts[sweep_counted]) >= 0)
+          pass_bins[sweep_bin(sweep_passes[i], write_starts[sweep_counted])]++;
+      sweep_counted++;
+    end
+  endtask
+
+  // Offsets from -2, before the setup phase, to 2 past the longest write, after its completion
+  function automatic int sweep_missing();
+    int missing;
+    missing = 0;
+    if (sweep_span + 2 - SWEEP_FIRST >= SWEEP_BINS)
+      return SWEEP_BINS;
+    for (int offset = -2; offset <= sweep_span + 2; offset++)
+      if (sweep_bins[offset - SWEEP_FIRST] + pass_bins[offset - SWEEP_FIRST] < SWEEP_HITS)
+        missing++;
+    return missing;
+  endfunction
+
+  // Offsets still missing that a write whose psel rises at start would reach, with the group pattern so far: pass-1
+  // rounds 16 cycles apart from each group start, and a group every 128 cycles
+  function automatic int sweep_gain(input int unsigned start);
+    int gain;
+    gain = 0;
+    for (int group = 0; group < 3; group++) begin
+      for (int slot = 0; slot < 4; slot++) begin
+        int offset;
+        offset = int'(sweep_group + 128 * group + 16 * slot) - int'(start);
+        if (offset >= -2 && offset <= sweep_span + 2 &&
+            sweep_bins[offset - SWEEP_FIRST] + pass_bins[offset - SWEEP_FIRST] < SWEEP_HITS)
+          gain++;
+      end
+    end
+    return gain;
+  endfunction
+
+  task automatic sweep_write_height(input logic [31:0] value);
+    fork
+      apb_write(ADDR_HEIGHT, value, 1'b0);
+      begin
+        @(posedge apb_psel);
+        height_before = height_now;
+        height_after = value;
+        height_writing = 1'b1;
+        write_starts.push_back(cycle);
+        @(posedge apb_pready);
+        @(posedge pclk);
+        height_now = value;
+        height_writing = 1'b0;
+        write_ends.push_back(cycle);
+        height_writes++;
+      end
+    join
+  endtask
+
+  // HEIGHT written at every clk cycle offset around job transfers
+  // The case's 64 jobs stream in without stalls, played over several times, with jobs always waiting at the port.
+  // HEIGHT is written with the case's two heights in turn, and a write starts at a pclk edge whose offset from the
+  // group pattern reaches an offset not yet seen, until every offset of a transfer from the write's psel occurs, from
+  // before its setup phase to after apb_pready. The first job comes to an idle block, and must be transferred in its
+  // fourth cycle at the port.
+  task automatic run_clamp_sweep();
+    logic [31:0] first_height;
+    logic [31:0] second_height;
+    int laps;
+    load_case("clamp_sweep", 1'b0, 1'b1, 1'b1);
+    if (!registers_default())
+      report_error("case clamp_sweep does not use the reset values of the registers");
+    first_height = 32'(job_heights[0]);
+    second_height = 32'(other_heights[0]);
+    for (int i = 0; i < job_base; i++)
+      if (32'(job_heights[i]) != first_height || 32'(other_heights[i]) != second_height)
+        report_error($sformatf("case clamp_sweep: job %0d has other heights than job 0", i));
+    replay_case(SWEEP_LAPS);
+    for (int i = 0; i < SWEEP_BINS; i++) begin
+      sweep_bins[i] = 0;
+      pass_bins[i] = 0;
+    end
+    set_stalls(0, 0, 0, 0);
+    deadline_ns = 60000.0;
+    release_resets();
+    program_lambda();
+    apb_write(ADDR_HEIGHT, first_height, 1'b0);
+    apb_expect(ADDR_HEIGHT, first_height, 1'b0);
+    height_now = first_height;
+    streams_open = 1'b1;
+
+    // The first job at an idle block, once its half of the window buffer holds 16 windows and its CTU is complete
+    while (ref_next < 12 * 16 || src_next < 512)
+      @(negedge clk);
+    wait_clk(20);
+    idle_probe = 1'b1;
+    sweep_on = 1'b1;
+    jobs_open = 1'b1;
+    wait_jobs(8);
+
+    while (job_next < job_total - 2 * job_base) begin
+      pclk_step();
+      count_sweep(cycle);
+      if (height_writes >= 8 && sweep_missing() == 0)
+        break;
+      if (height_writes < 8 || sweep_gain(cycle + 15) > 0)
+        sweep_write_height(height_now == first_height ? second_height : first_height);
+    end
+    wait_clk(20);
+    count_sweep(cycle + 1000);
+
+    // The rest of the lap and one more, without writes
+    laps = job_next / job_base + 2;
+    if (laps < SWEEP_LAPS)
+      replay_case(laps);
+    wait_results(result_total);
+    finish_checks();
+
+    $display("clamp_sweep: %0d HEIGHT writes, %0d jobs, the longest write %0d cycles from psel to its completion",
+             height_writes, job_total, sweep_span);
+    $display("clamp_sweep: %0d of %0d offsets from -2 to %0d reached twice; jobs during a write took the old height %0d times and the new one %0d times",
+             sweep_span + 5 - sweep_missing(), sweep_span + 5, sweep_span + 2, either_old, either_new);
+    $display("clamp_sweep: waiting jobs passed over at a round start, during a write %0d, outside %0d",
+             passed_in_write, passed_outside);
+    for (int offset = -2; offset <= sweep_span + 2; offset++) begin
+      if (sweep_bins[offset - SWEEP_FIRST] + pass_bins[offset - SWEEP_FIRST] < SWEEP_HITS)
+        report_error($sformatf("bench: %0d round starts with a job waiting %0d cycles after the psel of a HEIGHT write",
+                               sweep_bins[offset - SWEEP_FIRST] + pass_bins[offset - SWEEP_FIRST], offset));
+      else if (sweep_bins[offset - SWEEP_FIRST] == 0)
+        $display("clamp_sweep: %0d cycles after psel, %0d waiting jobs passed over and none transferred", offset,
+                 pass_bins[offset - SWEEP_FIRST]);
+    end
+    if (either_old == 0 || either_new == 0)
+      report_error("bench: jobs during a write did not take both heights");
+    if (passed_in_write == 0)
+      report_error("job: no HEIGHT write held back a waiting job");
+  endtask
+
+  // A write of HEIGHT or C1 cut by a reset
+  // The resets start offset clk cycles after psel rises: rst_n alone (kind 0), presetn alone (1) or both (2). After
+  // them a cut HEIGHT write is read back in the first pclk cycle, or, after a cut C1 write, HEIGHT is written there.
+  // rst_n clears both registers, so a write that it meets ends at the reset value, with apb_pslverr or, when rst_n
+  // falls less than two pclk periods before apb_pready, without it. A write without apb_pslverr whose rst_n fell
+  // earlier came after the reset, and must be performed. outcomes counts the writes that rst_n alone performed,
+  // cleared with apb_pslverr and cleared without it, from 0 for HEIGHT and from 3 for C1.
+  real core_fall_ns = 0.0;
+  real ready_rise_ns = 0.0;
+  logic [31:0] height_known = '0;
+  logic [31:0] c1_known = '0;
+  int height_fresh = 1;
+  real clean_lead_ns = 0.0;
+
+  always @(negedge rst_n)
+    core_fall_ns = $realtime;
+
+  always @(posedge apb_pready)
+    ready_rise_ns = $realtime;
+
+  task automatic cut_setting_write(input logic [11:0] address, input int kind, input int offset,
+                                   input logic [31:0] pattern);
+    logic [31:0] rdata;
+    logic error;
+    logic done;
+    logic [31:0] old_value;
+    logic [31:0] reset_value;
+    logic [31:0] expected;
+    logic [31:0] seen;
+    logic window;
+    real lead_ns;
+    string name;
+    real offset_ns;
+    int base;
+    name = address == ADDR_HEIGHT ? "HEIGHT" : "C1";
+    old_value = address == ADDR_HEIGHT ? height_known : c1_known;
+    reset_value = address == ADDR_HEIGHT ? 32'd0 : RESET_C1;
+    pattern = pattern & (address == ADDR_HEIGHT ? HEIGHT_MASK : register_mask(2));
+    if (pattern == old_value || pattern == reset_value)
+      pattern = pattern ^ 32'd2;
+    offset_ns = real'(offset) * clk_period_ns + 0.123;
+    fork
+      begin
+        repeat (4) @(posedge pclk);
+        apb_access(1'b1, address, pattern, 1'b0, rdata, error, done);
+      end
+      begin
+        @(posedge pclk);
+        #(40.0 + APB_SKEW_NS + offset_ns);
+        case (kind)
+          0: pulse_core_reset();
+          1: pulse_apb_reset();
+          default: begin
+            fork
+              pulse_core_reset();
+              pulse_apb_reset();
+            join
+          end
+        endcase
+      end
+    join
+    lead_ns = ready_rise_ns - core_fall_ns;
+
+    // The first pclk cycle after the resets: read HEIGHT back, or write it
+    if (address == ADDR_HEIGHT) begin
+      apb_read(ADDR_HEIGHT, seen);
+      apb_expect(ADDR_C1, kind == 1 ? c1_known : RESET_C1, 1'b0);
+    end else begin
+      height_fresh = height_fresh % 8191 + 1;
+      apb_write(ADDR_HEIGHT, 32'(height_fresh), 1'b0);
+      apb_expect(ADDR_HEIGHT, 32'(height_fresh), 1'b0);
+      height_known = 32'(height_fresh);
+      apb_read(ADDR_C1, seen);
+    end
+
+    window = lead_ns < 20.0;
+    if (kind == 1) begin
+      if (done && error)
+        report_error($sformatf("apb: write of %s completed with pslverr around presetn alone (offset %0d)", name, offset));
+      expected = done ? pattern : (seen == pattern ? pattern : old_value);
+    end else if (kind == 2) begin
+      // presetn drops an access in flight, and one that waited for the resets to end is performed
+      expected = (!done || error || window) ? reset_value : pattern;
+    end else begin
+      if (!done)
+        report_error($sformatf("apb: write of %s dropped by rst_n alone (offset %0d)", name, offset));
+      expected = (error || window) ? reset_value : pattern;
+      base = address == ADDR_HEIGHT ? 0 : 3;
+      if (error) begin
+        outcomes[base + 1]++;
+      end else if (window && lead_ns > 0.0) begin
+        outcomes[base + 2]++;
+        if (lead_ns > clean_lead_ns)
+          clean_lead_ns = lead_ns;
+      end else if (!window) begin
+        outcomes[base]++;
+      end
+    end
+    if (seen != expected)
+      report_error($sformatf("apb: %s reads %h after a write of %h over %h cut by %s at offset %0d (done %b, pslverr %b, rst_n fell %0.2f ns before apb_pready), expected %h",
+                             name, seen, pattern, old_value, kind == 0 ? "rst_n" : (kind == 1 ? "presetn" : "both resets"),
+                             offset, done, error, lead_ns, expected));
+    if (address == ADDR_HEIGHT)
+      height_known = seen;
+    else
+      c1_known = seen;
+  endtask
+
+  task automatic run_reset_height();
+    int span;
+    real start_ns;
+    logic [31:0] rdata;
+    logic error;
+    logic done;
+
+    load_case("single", 1'b0);
+    set_stalls(0, 0, 0, 0);
+    deadline_ns = 400000.0;
+    release_resets();
+    c1_known = RESET_C1;
+    height_known = '0;
+    for (int i = 0; i < 7; i++)
+      outcomes[i] = 0;
+
+    // Length of a clean access in clk cycles
+    fork
+      apb_access(1'b0, ADDR_HEIGHT, 32'h0, 1'b1, rdata, error, done);
+      begin
+        @(posedge apb_psel);
+        start_ns = $realtime;
+        @(posedge apb_pready);
+        span = int'(($realtime - start_ns) / clk_period_ns) + 1;
+      end
+    join
+    $display("reset_height: an access spans %0d clk cycles", span);
+
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int offset = -16; offset <= span + 2; offset++) begin
+        cut_setting_write(ADDR_HEIGHT, kind, offset, 32'((offset + 40) * 97 + kind * 2731 + 4100));
+        cut_setting_write(ADDR_C1, kind, offset, 32'((offset + 40) * 6151 + kind * 99991 + 12345));
+      end
+    end
+    $display("reset_height: rst_n alone, HEIGHT: %0d performed, %0d cleared with pslverr, %0d cleared without pslverr",
+             outcomes[0], outcomes[1], outcomes[2]);
+    $display("reset_height: rst_n alone, C1: %0d performed, %0d cleared with pslverr, %0d cleared without pslverr",
+             outcomes[3], outcomes[4], outcomes[5]);
+    $display("reset_height: a write completed without pslverr and was cleared with rst_n falling up to %0.2f ns before apb_pready",
+             clean_lead_ns);
+    if (outcomes[1] == 0 || outcomes[2] == 0 || outcomes[4] == 0 || outcomes[5] == 0)
+      report_error("bench: rst_n alone did not clear a settings write both with and without pslverr");
+
+    // The case, with HEIGHT back at 0
+    apb_write(ADDR_HEIGHT, 32'd0, 1'b0);
+    apb_write(ADDR_C1, RESET_C1, 1'b0);
+    streams_open = 1'b1;
+    program_lambda();
+    @(negedge clk);
+    jobs_open = 1'b1;
+    wait_results(result_total);
+    finish_checks();
+  endtask
+
   task automatic run_ctu_small();
     load_case("stalls", 1'b0);
     set_stalls(0, 0, 0, 0);
@@ -1474,7 +2075,44 @@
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
+      "clamp_sweep": run_clamp_sweep();
+      "reset_height": run_reset_height();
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
+    job_limit = NO_LIMIT;
+    alternate_from = MAX_JOBS;
+    sweep_on = 1'b0;
+    idle_probe = 1'b0;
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
@@ -1488,19 +2126,20 @@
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
--- a/tests/cases/README.rst	2026-12-26 21:20:46.240262066 +0000
+++ b/tests/cases/README.rst	2026-12-26 21:20:46.259550771 +0000
@@ -8,6 +8,9 @@
     python3 model/gen_cases.py               # every case
     python3 model/gen_cases.py edges regs    # some of them
 
+The row-clamping revision adds the cases ``clamp`` and ``clamp_sweep``, which are not kept in the repository. Its build
+writes both into the patched copy of the tree with ``python3 model/gen_cases.py clamp``, run from the copy's root.
+
 The generator scores each stream with the model, reads the written files back and scores them again, and stops if the
 content misses what the case is for (for example, if no job of ``edges`` reaches a zero denominator). The model can
 rescore a case or print every candidate of one job, which helps when the RTL disagrees::
@@ -15,6 +18,7 @@
     python3 model/spce_model.py check tests/cases/workload
     python3 model/spce_model.py trace tests/cases/workload --job 100
     python3 model/spce_model.py check tests/cases/regs --alt
+    python3 model/spce_model.py check tests/cases/clamp_sweep --height-alt
 
 Files
 -----
@@ -52,6 +56,13 @@
    * - ``regs_alt.hex``, ``res_alt.hex``
      - 8, 24
      - alternate registers and the same jobs scored under them (``regs`` only)
+   * - ``height.hex``
+     - 4
+     - the picture height that ``HEIGHT`` must hold when each job is accepted, in job order (``clamp`` and
+       ``clamp_sweep``). Every other case runs at ``HEIGHT`` 0
+   * - ``height_alt.hex``, ``res_height_alt.hex``
+     - 4, 24
+     - a second height for each job and the results under it (``clamp_sweep`` only)
 
 Every stream starts after reset. CTU ``k`` goes to source half ``k mod 2``, and the jobs of a CTU name that half and end
 with ``last`` set. In every case but ``workload`` the bits that the block ignores (bits 15 to 10 of each source sample,
@@ -105,6 +116,25 @@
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
+   * - ``clamp_sweep``
+     - 2
+     - 64
+     - picture content under heights of 4095 (``height.hex``) and 4096 (``height_alt.hex``), for a bench that writes
+       the two in turn while the jobs stream in. The two heights differ in all 13 bits, so a ``HEIGHT`` mixed from
+       their bits can be any height. Each job's window ends between rows 0 and 14 of the window under 4095 and one row
+       further under 4096, and rows past the picture hold random samples. The generator scores every job under all 16
+       last valid rows and keeps content only where the old and new rows give different results and every other row
+       gives a third one, so a count mixed from the two heights, or from the bits of the two counts, fails the job
 
 Lambda
 ------
@@ -124,3 +154,13 @@
 ``scan_bad.py`` writes copies of the final netlist with two chains crossed or one chain cut, and ``reset_bad.py`` one in
 which the register behind ``apb_pslverr`` holds its own unknown start. ``make scan-sim`` and ``make reset-sim`` must fail
 on them.
+
+Faults of the row clamp
+-----------------------
+
+``clamp_mutants.py`` copies the row-clamping revision's RTL three times: unchanged, with bits 12 to 7 of ``HEIGHT``
+loaded in the cycle of the write (a cycle early, so a job transferred in the next cycle gets a count from a mix of the
+two heights), and with job control ignoring the hold on ``HEIGHT``. ``make clamp-mutants`` runs the bench's
+``clamp_sweep`` on each copy. It fails unless the unchanged copy passes and each fault fails the run through the
+bench's own check of it: a result that matches neither height, or no write that held back a waiting job. Job
+control's assertion also fails on both faults, but the target does not count on it.
