// Poerava-SPCE sub-pel perceptual cost engine
module spce #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Job in
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [63:0]  job_data,

  // Reference fill
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [255:0] ref_data,

  // Source fill
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [127:0] src_data,

  // Result out
  output logic         res_valid,
  input  logic         res_ready,
  output logic [95:0]  res_data,

  // APB3
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

  // Resets
  logic rst;
  logic apb_rst;

  spce_reset_sync u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (rst)
  );

  spce_reset_sync u_apb_reset (
    .clk     (pclk),
    .reset_n (presetn),
    .reset   (apb_rst)
  );

  // Round bundle
  logic               rnd_start;
  logic               rnd_valid;
  logic               rnd_pass2;
  logic [1:0]         rnd_slot;
  logic [1:0]         rnd_index;
  logic               rnd_first;
  logic               rnd_last;
  logic               rnd_group;
  logic [LANES-1:0]   rnd_lane_en;
  logic [3*LANES-1:0] rnd_lane_fx;
  logic [3*LANES-1:0] rnd_lane_fy;
  logic               rnd_win_half;
  logic [3:0]         rnd_win_slot;
  logic               rnd_win_free;
  logic               rnd_src_half;
  logic [2:0]         rnd_block_x;
  logic [2:0]         rnd_block_y;
  logic               rnd_src_free;

  // Job control links
  logic        job_enable;
  logic        busy;
  logic        result_done;
  logic        win_ready;
  logic        win_half;
  logic [3:0]  win_slot;
  logic        win_last;
  logic        job_waiting;
  logic        job_accept;
  logic [1:0]  src_open;
  logic        job_src_half;
  logic        job_last;
  logic [9:0]  job_tag;
  logic [12:0] job_mvd_x;
  logic [12:0] job_mvd_y;
  logic [5:0]  job_qp;
  logic [11:0] winner_fx;
  logic [11:0] winner_fy;

  spce_job_ctrl #(
    .LANES (LANES)
  ) u_job_ctrl (
    .clk          (clk),
    .rst          (rst),
    .job_valid    (job_valid),
    .job_data     (job_data),
    .job_ready    (job_ready),
    .job_enable   (job_enable),
    .busy         (busy),
    .result_done  (result_done),
    .win_ready    (win_ready),
    .win_half     (win_half),
    .win_slot     (win_slot),
    .win_last     (win_last),
    .job_waiting  (job_waiting),
    .job_accept   (job_accept),
    .src_open     (src_open),
    .job_src_half (job_src_half),
    .job_last     (job_last),
    .job_tag      (job_tag),
    .job_mvd_x    (job_mvd_x),
    .job_mvd_y    (job_mvd_y),
    .job_qp       (job_qp),
    .winner_fx    (winner_fx),
    .winner_fy    (winner_fy),
    .rnd_start    (rnd_start),
    .rnd_valid    (rnd_valid),
    .rnd_pass2    (rnd_pass2),
    .rnd_slot     (rnd_slot),
    .rnd_index    (rnd_index),
    .rnd_first    (rnd_first),
    .rnd_last     (rnd_last),
    .rnd_group    (rnd_group),
    .rnd_lane_en  (rnd_lane_en),
    .rnd_lane_fx  (rnd_lane_fx),
    .rnd_lane_fy  (rnd_lane_fy),
    .rnd_win_half (rnd_win_half),
    .rnd_win_slot (rnd_win_slot),
    .rnd_win_free (rnd_win_free),
    .rnd_src_half (rnd_src_half),
    .rnd_block_x  (rnd_block_x),
    .rnd_block_y  (rnd_block_y),
    .rnd_src_free (rnd_src_free)
  );

  // Window loader
  logic         line_read;
  logic         line_half;
  logic [6:0]   line_addr;
  logic         row_load;
  logic [1:0]   row_select;
  logic         free_valid;
  logic         free_half;
  logic         row_valid;
  logic [159:0] row_data;
  logic         ref_fill_half;

  spce_window_addr u_window_addr (
    .clk          (clk),
    .rst          (rst),
    .rnd_start    (rnd_start),
    .rnd_valid    (rnd_valid),
    .rnd_win_half (rnd_win_half),
    .rnd_win_slot (rnd_win_slot),
    .rnd_win_free (rnd_win_free),
    .line_read    (line_read),
    .line_half    (line_half),
    .line_addr    (line_addr),
    .row_load     (row_load),
    .row_select   (row_select),
    .free_valid   (free_valid),
    .free_half    (free_half)
  );

  spce_ref_buffer u_ref_buffer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .ref_valid   (ref_valid),
    .ref_data    (ref_data),
    .ref_ready   (ref_ready),
    .job_waiting (job_waiting),
    .job_accept  (job_accept),
    .win_ready   (win_ready),
    .win_half    (win_half),
    .win_slot    (win_slot),
    .win_last    (win_last),
    .line_read   (line_read),
    .line_half   (line_half),
    .line_addr   (line_addr),
    .row_load    (row_load),
    .row_select  (row_select),
    .free_valid  (free_valid),
    .free_half   (free_half),
    .row_valid   (row_valid),
    .row_data    (row_data),
    .fill_half   (ref_fill_half)
  );

  logic        srow_valid;
  logic [79:0] srow_data;
  logic        sums_valid;
  logic [15:0] sums_s;
  logic [25:0] sums_ss;
  logic [19:0] sums_w;
  logic        src_fill_half;

  spce_src_buffer u_src_buffer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .src_valid    (src_valid),
    .src_data     (src_data),
    .src_ready    (src_ready),
    .job_accept   (job_accept),
    .job_src_half (job_src_half),
    .job_last     (job_last),
    .src_open     (src_open),
    .rnd_start    (rnd_start),
    .rnd_valid    (rnd_valid),
    .rnd_src_half (rnd_src_half),
    .rnd_block_x  (rnd_block_x),
    .rnd_block_y  (rnd_block_y),
    .rnd_src_free (rnd_src_free),
    .srow_valid   (srow_valid),
    .srow_data    (srow_data),
    .sums_valid   (sums_valid),
    .sums_s       (sums_s),
    .sums_ss      (sums_ss),
    .sums_w       (sums_w),
    .fill_half    (src_fill_half)
  );

  // Lanes and cost unit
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

  spce_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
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
    .scan_en     (scan_en),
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

  // Selector
  logic [20:0] lambda_rdata;
  logic [3:0]  results_waiting;

  spce_select #(
    .LANES (LANES)
  ) u_select (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rnd_start       (rnd_start),
    .rnd_valid       (rnd_valid),
    .rnd_pass2       (rnd_pass2),
    .rnd_slot        (rnd_slot),
    .rnd_index       (rnd_index),
    .job_accept      (job_accept),
    .job_tag         (job_tag),
    .job_mvd_x       (job_mvd_x),
    .job_mvd_y       (job_mvd_y),
    .lambda_rdata    (lambda_rdata),
    .cand_valid      (cand_valid),
    .cand_slot       (cand_slot),
    .cand_pass2      (cand_pass2),
    .cand_first      (cand_first),
    .cand_last       (cand_last),
    .cand_fx         (cand_fx),
    .cand_fy         (cand_fy),
    .cand_dist       (cand_dist),
    .cand_ssim       (cand_ssim),
    .cand_sse        (cand_sse),
    .winner_fx       (winner_fx),
    .winner_fy       (winner_fy),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .result_done     (result_done),
    .results_waiting (results_waiting)
  );

  // Register file
  logic        apb_req;
  logic [9:0]  apb_req_addr;
  logic        apb_req_write;
  logic [23:0] apb_req_wdata;
  logic        apb_ack;
  logic [31:0] apb_ack_rdata;
  logic        apb_ack_err;

  spce_apb u_apb (
    .pclk        (pclk),
    .rst         (apb_rst),
    .core_rst_n  (rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (apb_req),
    .req_addr    (apb_req_addr),
    .req_write   (apb_req_write),
    .req_wdata   (apb_req_wdata),
    .ack         (apb_ack),
    .ack_rdata   (apb_ack_rdata),
    .ack_err     (apb_ack_err)
  );

  spce_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .apb_req         (apb_req),
    .apb_addr        (apb_req_addr),
    .apb_write       (apb_req_write),
    .apb_wdata       (apb_req_wdata),
    .apb_ack         (apb_ack),
    .apb_rdata       (apb_ack_rdata),
    .apb_err         (apb_ack_err),
    .lambda_read     (job_accept),
    .lambda_qp       (job_qp),
    .lambda_rdata    (lambda_rdata),
    .busy            (busy),
    .ref_fill_half   (ref_fill_half),
    .src_fill_half   (src_fill_half),
    .results_waiting (results_waiting),
    .result_done     (result_done),
    .group_start     (rnd_start && rnd_group),
    .job_enable      (job_enable),
    .k_sse           (k_sse),
    .k_ssim          (k_ssim),
    .c1              (c1),
    .c2              (c2)
  );

endmodule
