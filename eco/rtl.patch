diff -ruN base/rtl/spce.sv src/rtl/spce.sv
--- base/rtl/spce.sv	2026-12-27 17:17:20.073635067 +0000
+++ src/rtl/spce.sv	2026-12-27 17:17:20.069368116 +0000
@@ -81,6 +81,7 @@
   logic [2:0]         rnd_block_x;
   logic [2:0]         rnd_block_y;
   logic               rnd_src_free;
+  logic [3:0]         rnd_last_row;
 
   // Job control links
   logic        job_enable;
@@ -101,6 +102,8 @@
   logic [5:0]  job_qp;
   logic [11:0] winner_fx;
   logic [11:0] winner_fy;
+  logic [12:0] height;
+  logic        height_hold;
 
   spce_job_ctrl #(
     .LANES (LANES)
@@ -111,6 +114,8 @@
     .job_data     (job_data),
     .job_ready    (job_ready),
     .job_enable   (job_enable),
+    .height       (height),
+    .height_hold  (height_hold),
     .busy         (busy),
     .result_done  (result_done),
     .win_ready    (win_ready),
@@ -145,7 +150,8 @@
     .rnd_src_half (rnd_src_half),
     .rnd_block_x  (rnd_block_x),
     .rnd_block_y  (rnd_block_y),
-    .rnd_src_free (rnd_src_free)
+    .rnd_src_free (rnd_src_free),
+    .rnd_last_row (rnd_last_row)
   );
 
   // Window loader
@@ -168,6 +174,7 @@
     .rnd_win_half (rnd_win_half),
     .rnd_win_slot (rnd_win_slot),
     .rnd_win_free (rnd_win_free),
+    .rnd_last_row (rnd_last_row),
     .line_read    (line_read),
     .line_half    (line_half),
     .line_addr    (line_addr),
@@ -436,7 +443,9 @@
     .k_sse           (k_sse),
     .k_ssim          (k_ssim),
     .c1              (c1),
-    .c2              (c2)
+    .c2              (c2),
+    .height          (height),
+    .height_hold     (height_hold)
   );
 
 endmodule
diff -ruN base/rtl/spce_job_ctrl.sv src/rtl/spce_job_ctrl.sv
--- base/rtl/spce_job_ctrl.sv	2026-12-27 17:17:20.075134144 +0000
+++ src/rtl/spce_job_ctrl.sv	2026-12-27 17:17:20.069691131 +0000
@@ -16,6 +16,8 @@
 
   // Register file
   input  logic                 job_enable,
+  input  logic [12:0]          height,
+  input  logic                 height_hold,
   output logic                 busy,
 
   // Result credits
@@ -64,7 +66,10 @@
   output logic                 rnd_src_half,
   output logic [2:0]           rnd_block_x,
   output logic [2:0]           rnd_block_y,
-  output logic                 rnd_src_free
+  output logic                 rnd_src_free,
+
+  // Last window row inside the picture, for the round's slot
+  output logic [3:0]           rnd_last_row
 );
 
   localparam int ROUNDS = (8 + LANES - 1) / LANES;
@@ -88,17 +93,25 @@
 
   // Waiting job
   // The port data is copied while no job is held. valid/ready keeps it stable until the transfer, so the copy can be
-  // used to decide job_ready without putting the port on a long path. The window row in bits 63:50 is not used.
+  // used to decide job_ready without putting the port on a long path. A job is held only once it has been at the port
+  // for a cycle with none held (job_seen), so that the registered window row has stood for three cycles when its count
+  // is stored at the transfer. For the same reason no job is held in the two cycles after a HEIGHT write
+  // is performed, while the new height reaches the count (height_hold). A waiting job is held again after them.
   logic        hold_valid;
   logic [49:0] hold;
   logic        accept_q;
+  logic        job_seen;
+
+  always_ff @(posedge clk) begin
+    job_seen <= job_valid && !hold_valid && !accept_q && !rst;
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
       hold_valid <= 1'b0;
-    end else if (accept_q) begin
+    end else if (accept_q || height_hold) begin
       hold_valid <= 1'b0;
-    end else if (job_valid) begin
+    end else if (job_valid && job_seen) begin
       hold_valid <= 1'b1;
     end
   end
@@ -123,6 +136,31 @@
   assign job_src_half = hold_src_half;
   assign job_last = hold_last;
 
+  // Last valid window row, height - 1 - window_row limited to 0..15; height 0 clamps nothing
+  // The window row is registered in every cycle. valid/ready keeps it stable while the job waits, and a
+  // job is held only once it has been at the port for a cycle, so the register has the job's row two edges before the
+  // transfer; HEIGHT too, since no job is held while a write to it takes effect. The constraints give the paths from
+  // both registers into the head of the ring below three cycles, and an assertion checks the condition.
+  logic signed [13:0] window_row;
+  logic signed [14:0] rows_left;
+
+  always_ff @(posedge clk) begin
+    window_row <= job_data[63:50];
+  end
+
+  logic        [3:0]  last_row;
+
+  always_comb begin
+    rows_left = $signed({2'b00, height}) - 15'sd1 - 15'(window_row);
+    if (height == 13'd0 || rows_left > 15'sd15) begin
+      last_row = 4'd15;
+    end else if (rows_left < 15'sd0) begin
+      last_row = 4'd0;
+    end else begin
+      last_row = rows_left[3:0];
+    end
+  end
+
   // Ready is low throughout the core reset, also in the cycle before the registers clear
   assign job_ready = accept_q & ~rst;
 
@@ -250,6 +288,42 @@
     end
   end
 
+  // Last valid row of each running job, in a ring of four entries that turns at every round start
+  // A slot's pass-1 round and its pass-2 round are four round starts apart, and a group is eight rounds, so with one
+  // round a pass the entry that a pass-1 round writes comes back to the head at the slot's pass-2 round. The head holds
+  // the last valid row of the running round from its second step on; a round with a job writes its count there at its
+  // start, which is the cycle of the transfer, and any other round takes the next entry. The window counters load
+  // their start values at a round start whatever the head holds.
+  logic [3:0] ring_head;
+  logic [3:0] ring_tail [3];
+
+  if (ROUNDS != 1) begin : g_ring_needs_one_round
+    $error("the ring of last valid rows needs one round a pass (8 lanes or more)");
+  end
+
+  always_ff @(posedge clk) begin
+    if (accept_q) begin
+      ring_head <= last_row;
+    end else if (rnd_start) begin
+      ring_head <= ring_tail[0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rnd_start) begin
+      ring_tail[0] <= ring_tail[1];
+      ring_tail[1] <= ring_tail[2];
+      ring_tail[2] <= ring_head;
+    end
+  end
+
+  assign rnd_last_row = ring_head;
+
+  // The paths into the head have three cycles: the window row and HEIGHT hold still over the two edges before the
+  // store. A job is only transferred at a round start.
+  assert property (@(posedge clk) disable iff (rst)
+    accept_q |-> rnd_start && $stable(window_row) && $past($stable(window_row)) && $stable(height) && $past($stable(height)));
+
   // Round bundle
   wire next_valid = accept_next || (next_round && !next_takes_job && occupied[next_slot]);
   wire next_last = next_index == 2'(ROUNDS - 1);
diff -ruN base/rtl/spce_regs.sv src/rtl/spce_regs.sv
--- base/rtl/spce_regs.sv	2026-12-27 17:17:20.075792958 +0000
+++ src/rtl/spce_regs.sv	2026-12-27 17:17:20.084575905 +0000
@@ -36,7 +36,12 @@
   output logic [7:0]  k_sse,
   output logic [15:0] k_ssim,
   output logic [19:0] c1,
-  output logic [23:0] c2
+  output logic [23:0] c2,
+
+  // Picture height for the row clamp, 0 for none, and the two cycles after a write to it, in which job control holds
+  // back a job's acceptance
+  output logic [12:0] height,
+  output logic        height_hold
 );
 
   localparam logic [31:0] IDENTITY = 32'h53504345;
@@ -73,6 +78,7 @@
   logic [19:0] c1_q;
   logic [23:0] c2_q;
   logic [31:0] results_q;
+  logic [12:0] height_q;
 
   wire is_table = addr_q[9:6] == 4'b0100;
   wire table_go = pending && is_table && !lambda_read && !rst;
@@ -102,11 +108,14 @@
       10'd5: reg_rdata = {16'd0, k_ssim_q};
       10'd6: reg_rdata = {12'd0, c1_q};
       10'd7: reg_rdata = {8'd0, c2_q};
+      10'd8: reg_rdata = {19'd0, height_q};
       default: reg_error = 1'b1;
     endcase
   end
 
-  wire reg_write = reg_go && write_q && !reg_error;
+  // The settings registers lie at words 1 to 7 and HEIGHT at word 8
+  wire reg_write = reg_go && write_q && !reg_error && addr_q[9:3] == 7'd0;
+  wire height_write = reg_go && write_q && addr_q == 10'd8 && !rst;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -128,6 +137,33 @@
 
   assign job_enable = ctrl_q;
 
+  // HEIGHT takes the written value two cycles after the write is performed and acknowledged (the strobe), and job
+  // control holds back a job's acceptance in those two cycles (height_hold), so that a job is never transferred while
+  // the new value reaches the valid-row count. Both come from registers, because job control is across the block. The
+  // write data stays in wdata_q until the request falls, long after the strobe. A core reset lasts many cycles, so a
+  // reset that meets the write or its strobe leaves HEIGHT at zero, as it leaves every other register.
+  logic height_quiet;
+  logic height_strobe;
+
+  always_ff @(posedge clk) begin
+    height_quiet <= !height_write;
+    height_strobe <= !height_quiet;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      height_q <= 13'd0;
+    end else if (height_strobe) begin
+      height_q <= wdata_q[12:0];
+    end
+  end
+
+  assign height = height_q;
+  assign height_hold = !height_quiet || height_strobe;
+
+  // The write data holds still from the write to the strobe
+  assert property (@(posedge clk) disable iff (rst) height_strobe |-> $stable(wdata_q[12:0]));
+
   always_ff @(posedge clk) begin
     if (rst) begin
       results_q <= 32'd0;
diff -ruN base/rtl/spce_window_addr.sv src/rtl/spce_window_addr.sv
--- base/rtl/spce_window_addr.sv	2026-12-27 17:17:20.076994988 +0000
+++ src/rtl/spce_window_addr.sv	2026-12-27 17:17:20.070280885 +0000
@@ -1,7 +1,8 @@
 // Window line addresses and row select for each round.
 // Line k of the round's window is read at step 3k (steps 0 to 15 after the round start), and two steps later the row
 // select passes its rows to the broadcast register, one a step. The row select runs two steps behind the reads, so it
-// overlaps the next round's first reads.
+// overlaps the next round's first reads. Window row s is read at step s up to the round's last valid row, where the
+// line and row counters stop, so every later row is read as that one. The last valid row is read from step 1 on.
 module spce_window_addr (
   input  logic       clk,
   input  logic       rst,
@@ -12,6 +13,7 @@
   input  logic       rnd_win_half,
   input  logic [3:0] rnd_win_slot,
   input  logic       rnd_win_free,
+  input  logic [3:0] rnd_last_row,
 
   // Line reads
   output logic       line_read,
@@ -43,6 +45,22 @@
     end
   end
 
+  // Last valid row
+  // From step 1 on the step register holds the row being read, so the counters stop in the step that reaches the
+  // last valid row and stay stopped for the rest of the round. A round whose last row is 0 stops at step 1, and its
+  // row select gives row 0 in place of row 1.
+  logic stopped;
+  wire  first_only = rnd_last_row == 4'd0;
+  wire  at_last = step == rnd_last_row;
+
+  always_ff @(posedge clk) begin
+    if (rst || rnd_start) begin
+      stopped <= 1'b0;
+    end else if (at_last || first_only) begin
+      stopped <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst || rnd_start) begin
       step <= 4'd1;
@@ -50,10 +68,12 @@
       row_in_line <= 2'd1;
     end else begin
       step <= step + 4'd1;
-      row_in_line <= row_in_line + 2'd1;
-      if (row_in_line == 2'd2) begin
-        row_in_line <= 2'd0;
-        line <= line + 3'd1;
+      if (!stopped && !at_last && !first_only) begin
+        row_in_line <= row_in_line + 2'd1;
+        if (row_in_line == 2'd2) begin
+          row_in_line <= 2'd0;
+          line <= line + 3'd1;
+        end
       end
     end
   end
@@ -82,7 +102,7 @@
   end
 
   always_ff @(posedge clk) begin
-    select_delay[0] <= read_row;
+    select_delay[0] <= first_only ? 2'd0 : read_row;
     select_delay[1] <= select_delay[0];
   end
 
