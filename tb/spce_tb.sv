// Self-checking top-level testbench of spce
`timescale 1ns/1ps

module spce_tb;

  localparam int MAX_SRC_BEATS = 4096;
  localparam int MAX_REF_BEATS = 6144;
  localparam int MAX_JOBS = 512;
  localparam int ERROR_LIMIT = 8;
  localparam int APB_BOUND = 40;
  localparam int QUEUE_PLACES = 8;
  localparam real APB_SKEW_NS = 1.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_RESULTS = 12'h00C;
  localparam logic [11:0] ADDR_K_SSE = 12'h010;
  localparam logic [11:0] ADDR_K_SSIM = 12'h014;
  localparam logic [11:0] ADDR_C2 = 12'h01C;
  localparam logic [11:0] ADDR_LAMBDA = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h53504345;
  localparam logic [31:0] RESET_K_SSE = 32'd64;
  localparam logic [31:0] RESET_K_SSIM = 32'd256;
  localparam logic [31:0] RESET_C1 = 32'd428658;
  localparam logic [31:0] RESET_C2 = 32'd3857925;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic job_valid = 1'b0;
  wire job_ready;
  logic [63:0] job_data = '0;
  logic ref_valid = 1'b0;
  wire ref_ready;
  logic [255:0] ref_data = '0;
  logic src_valid = 1'b0;
  wire src_ready;
  logic [127:0] src_data = '0;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [95:0] res_data;

  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  spce dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  real clk_period_ns = 0.68;
  real deadline_ns = 100000.0;

  // Clock generators
  // The pclk edges sit 1 ps off the 20 ps grid of the clk edges and of the
  // bench's own reset edges, so that no two of them ever coincide.
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.68;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int pclk_seed;
    if (!$value$plusargs("seed=%d", pclk_seed))
      pclk_seed = 1;
    #(1.001 + 1.7 * (pclk_seed % 5));
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // Errors and the end of a run
  int error_count = 0;

  task automatic end_bench();
`ifdef GATE_WATCH
    gate_summary();
`endif
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic report_error(input string text);
    error_count++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (error_count >= ERROR_LIMIT)
      end_bench();
  endtask

  initial begin
    forever begin
      #1000.0;
      if ($realtime > deadline_ns) begin
        report_error($sformatf("watchdog: run %s still going at %0.0f ns (%0d of %0d results)",
                               test_name, $realtime, result_count, result_total));
        end_bench();
      end
    end
  end

  // Case data
  logic [31:0] counts [0:3];
  logic [31:0] lambda_words [0:63];
  logic [31:0] register_words [0:3];
  logic [31:0] alternate_words [0:3];
  logic [127:0] src_beats [0:MAX_SRC_BEATS-1];
  logic [255:0] ref_beats [0:MAX_REF_BEATS-1];
  logic [63:0] job_words [0:MAX_JOBS-1];
  logic [95:0] result_words [0:MAX_JOBS-1];
  logic [95:0] alternate_results [0:MAX_JOBS-1];
  logic [31:0] lambda_known [0:63];
  logic [63:0] qp_used = '0;
  logic has_alternate = 1'b0;
  int src_total = 0;
  int ref_total = 0;
  int job_total = 0;
  int result_total = 0;

  task automatic load_case(input string name, input logic alternate);
    string folder;
    folder = {case_root, "/", name};
    for (int i = 0; i < 4; i++) begin
      counts[i] = '0;
      register_words[i] = '0;
      alternate_words[i] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      lambda_words[i] = '0;
      lambda_known[i] = '0;
    end
    for (int i = 0; i < MAX_SRC_BEATS; i++)
      src_beats[i] = '0;
    for (int i = 0; i < MAX_REF_BEATS; i++)
      ref_beats[i] = '0;
    for (int i = 0; i < MAX_JOBS; i++) begin
      job_words[i] = '0;
      result_words[i] = '0;
      alternate_results[i] = '0;
    end

    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/lambda.hex"}, lambda_words);
    $readmemh({folder, "/regs.hex"}, register_words);
    $readmemh({folder, "/src.hex"}, src_beats);
    $readmemh({folder, "/ref.hex"}, ref_beats);
    $readmemh({folder, "/job.hex"}, job_words);
    $readmemh({folder, "/res.hex"}, result_words);
    if (alternate) begin
      $readmemh({folder, "/regs_alt.hex"}, alternate_words);
      $readmemh({folder, "/res_alt.hex"}, alternate_results);
    end
    has_alternate = alternate;

    src_total = int'(counts[0]);
    ref_total = int'(counts[1]);
    job_total = int'(counts[2]);
    result_total = int'(counts[3]);
    if (src_total == 0 || src_total > MAX_SRC_BEATS || src_total % 512 != 0 || ref_total == 0 ||
        ref_total > MAX_REF_BEATS || job_total == 0 || job_total > MAX_JOBS ||
        ref_total != 12 * job_total || result_total != job_total) begin
      report_error($sformatf("case %s: counts %0d %0d %0d %0d do not describe a case", folder,
                             src_total, ref_total, job_total, result_total));
      end_bench();
    end
    qp_used = '0;
    for (int i = 0; i < job_total; i++)
      qp_used[job_words[i][41:36]] = 1'b1;
    $display("case %s: %0d CTUs, %0d jobs, %0d qp values", folder, src_total / 512, job_total,
             $countones(qp_used));
  endtask

  // Core reset as the clk domain sees it
  // The counters hold the number of earlier clk edges at which rst_n was low
  // (the last low run) or high. Counting the first edge that sees rst_n low
  // as edge 1, the domain is in reset from edge 3 to the third edge that sees
  // it high, so its valid and ready outputs must be low at those edges, and
  // transfers count again from the fourth edge after the rise.
  int unsigned cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  wire core_live = rst_n && core_high_edges >= 3;
  wire core_quiet = rst_n ? (core_high_edges <= 2 && core_low_edges + core_high_edges >= 2)
                          : (core_high_edges == 0 && core_low_edges >= 2);

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_low_edges <= core_high_edges != 0 ? 1 : (core_low_edges < 1000 ? core_low_edges + 1 : 1000);
      core_high_edges <= 0;
    end else begin
      core_high_edges <= core_high_edges < 1000 ? core_high_edges + 1 : 1000;
    end
  end

  // APB reset and core reset as the pclk domain sees them
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  int core_pclk_low_edges = 0;
  int core_pclk_high_edges = 0;
  wire apb_quiet = presetn ? (apb_high_edges <= 2 && apb_low_edges + apb_high_edges >= 2)
                           : (apb_high_edges == 0 && apb_low_edges >= 2);

  always @(posedge pclk) begin
    if (apb_quiet && apb_pready)
      report_error("apb_pready is high while the APB side is in reset");
    if (!presetn) begin
      apb_low_edges <= apb_high_edges != 0 ? 1 : (apb_low_edges < 1000 ? apb_low_edges + 1 : 1000);
      apb_high_edges <= 0;
    end else begin
      apb_high_edges <= apb_high_edges < 1000 ? apb_high_edges + 1 : 1000;
    end
    if (!rst_n) begin
      core_pclk_low_edges <= core_pclk_high_edges != 0 ? 1 :
                             (core_pclk_low_edges < 1000 ? core_pclk_low_edges + 1 : 1000);
      core_pclk_high_edges <= 0;
    end else begin
      core_pclk_high_edges <= core_pclk_high_edges < 1000 ? core_pclk_high_edges + 1 : 1000;
    end
  end

  // Random numbers
  function automatic logic [31:0] shuffle(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  logic [31:0] main_random = 32'h1234_5679;

  function automatic int draw(input int range);
    main_random = shuffle(main_random);
    return int'(main_random[30:8] % range);
  endfunction

  // Stream settings, set by the test sequence
  logic streams_open = 1'b0;
  logic jobs_open = 1'b0;
  logic single_mode = 1'b0;
  logic res_hold = 1'b0;
  logic jobs_barred = 1'b0;
  int job_limit = MAX_JOBS;
  int job_stall = 0;
  int ref_stall = 0;
  int src_stall = 0;
  int res_stall = 0;
  int alternate_from = MAX_JOBS;

  // Source fill
  int src_next = 0;
  logic [31:0] src_random = 32'h0bad_5eed;

  always @(posedge clk) begin : source_driver
    int index;
    logic take;
    src_random <= shuffle(src_random);
    take = src_valid && src_ready;
    index = !core_live ? 0 : src_next + (take ? 1 : 0);
    src_next <= index;
    if (!core_live) begin
      src_valid <= streams_open;
      src_data <= src_beats[0];
    end else if (!src_valid || take) begin
      src_valid <= streams_open && index < src_total && int'(src_random[23:8] % 100) >= src_stall;
      src_data <= src_beats[index < MAX_SRC_BEATS ? index : 0];
    end
  end

  // Reference fill
  int ref_next = 0;
  logic [31:0] ref_random = 32'h5eed_0e0f;

  always @(posedge clk) begin : reference_driver
    int index;
    int limit;
    logic take;
    ref_random <= shuffle(ref_random);
    take = ref_valid && ref_ready;
    index = !core_live ? 0 : ref_next + (take ? 1 : 0);
    ref_next <= index;
    limit = single_mode ? 12 * (result_count + 1) : ref_total;
    if (limit > ref_total)
      limit = ref_total;
    if (!core_live) begin
      ref_valid <= streams_open;
      ref_data <= ref_beats[0];
    end else if (!ref_valid || take) begin
      ref_valid <= streams_open && index < limit && int'(ref_random[23:8] % 100) >= ref_stall;
      ref_data <= ref_beats[index < MAX_REF_BEATS ? index : 0];
    end
  end

  // Job in
  int job_next = 0;
  logic [31:0] job_random = 32'h0005_eed5;

  function automatic logic job_allowed(input int index);
    if (!jobs_open || index >= job_total || index >= job_limit)
      return 1'b0;
    if (single_mode && ref_next < 12 * (index + 1))
      return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin : job_driver
    int index;
    logic take;
    job_random <= shuffle(job_random);
    take = job_valid && job_ready;
    index = !core_live ? 0 : job_next + (take ? 1 : 0);
    job_next <= index;
    if (!core_live) begin
      job_valid <= job_allowed(0);
      job_data <= job_words[0];
    end else if (!job_valid || take) begin
      job_valid <= job_allowed(index) && int'(job_random[23:8] % 100) >= job_stall;
      job_data <= job_words[index < MAX_JOBS ? index : 0];
    end
  end

  // Result out
  logic [31:0] res_random = 32'h00c0_ffee;

  always @(posedge clk) begin : result_driver
    res_random <= shuffle(res_random);
    res_ready <= !res_hold && int'(res_random[23:8] % 100) >= res_stall;
  end

  // Port checks in the clk domain
  int result_count = 0;
  int accepted_total = 0;
  int unsigned first_job_cycle = 0;
  int unsigned last_result_cycle = 0;
  real first_job_ns = 0.0;
  real last_result_ns = 0.0;
  int unsigned accept_cycles [0:3];
  logic job_ready_before = 1'b0;
  logic held_valid = 1'b0;
  logic [95:0] held_data = '0;
  logic src_gap_due = 1'b0;

  initial begin
    for (int i = 0; i < 4; i++)
      accept_cycles[i] = 0;
  end

  // Per-run records, filled in by the runs that use them
  int unsigned written_cycle [0:3];
  int outcomes [0:6];

  initial begin
    for (int i = 0; i < 4; i++)
      written_cycle[i] = 0;
    for (int i = 0; i < 7; i++)
      outcomes[i] = 0;
  end

  function automatic string describe_result(input logic [95:0] word);
    return $sformatf("tag %0d, frac %0d,%0d, cost %0d, ssim %0d, sse %0d", word[9:0], $signed(word[12:10]),
                     $signed(word[15:13]), word[39:16], $signed(word[55:40]), word[81:56]);
  endfunction

  task automatic check_result(input int index, input logic [95:0] seen);
    logic [95:0] expected;
    logic [95:0] other;
    if (index >= result_total) begin
      report_error($sformatf("res: result %0d is one more than the %0d jobs, data %h", index,
                             result_total, seen));
      return;
    end
    expected = result_words[index];
    other = alternate_results[index];
    if (has_alternate && index >= alternate_from) begin
      expected = alternate_results[index];
      other = result_words[index];
    end
    if (seen !== expected) begin
      if (has_alternate && seen === other)
        report_error($sformatf("res: result %0d was scored with the other register setting (switch at job %0d)",
                               index, alternate_from));
      else
        report_error($sformatf("res: result %0d expected %h seen %h (%s; expected %s)", index, expected, seen,
                               describe_result(seen), describe_result(expected)));
    end
  endtask

  always @(posedge clk) begin : clk_checks
    logic job_take;
    logic res_take;
    job_take = job_valid && job_ready;
    res_take = res_valid && res_ready;

    if (core_quiet && (job_ready || ref_ready || src_ready || res_valid))
      report_error($sformatf("core in reset, but job_ready %b ref_ready %b src_ready %b res_valid %b",
                             job_ready, ref_ready, src_ready, res_valid));

    if (!core_live) begin
      result_count <= 0;
      held_valid <= 1'b0;
      job_ready_before <= 1'b0;
      src_gap_due <= 1'b0;
      accepted_total <= 0;
    end else begin
      if (job_ready && job_ready_before)
        report_error("job: job_ready is high in two cycles in a row");
      job_ready_before <= job_ready;

      if (job_ready && jobs_barred)
        report_error("job: job_ready is high while CTRL.job_enable is 0");

      if (job_take) begin
        if (job_next + 1 - result_count - (res_take ? 1 : 0) > QUEUE_PLACES)
          report_error($sformatf("job: job %0d accepted with %0d results outstanding", job_next,
                                 job_next - result_count));
        if (accepted_total >= 4 && cycle - accept_cycles[accepted_total % 4] < 128)
          report_error($sformatf("job: five jobs accepted within %0d cycles",
                                 cycle - accept_cycles[accepted_total % 4]));
        accept_cycles[accepted_total % 4] <= cycle;
        accepted_total <= accepted_total + 1;
        if (job_next == 0) begin
          first_job_cycle <= cycle;
          first_job_ns <= $realtime;
        end
      end

      if (src_gap_due && src_ready)
        report_error($sformatf("src: src_ready is high in the cycle after beat %0d, the last row of a band",
                               src_next - 1));
      src_gap_due <= src_valid && src_ready && (src_next % 512) / 8 % 4 == 3;

      if (held_valid && !res_valid)
        report_error("res: res_valid fell without a transfer");
      else if (held_valid && res_data !== held_data)
        report_error($sformatf("res: res_data changed from %h to %h while res_ready was low", held_data,
                               res_data));
      held_valid <= res_valid && !res_ready;
      held_data <= res_data;

      if (res_take) begin
        check_result(result_count, res_data);
        result_count <= result_count + 1;
        last_result_cycle <= cycle;
        last_result_ns <= $realtime;
      end
    end
  end

`ifdef GATE_WATCH
  // Clock gates
  // Sign-off builds this bench without GATE_WATCH, since its rules keep a
  // bench at the design's ports. The project's own gate runs define it and
  // watch the clock pin of every gate cell, by its RTL name or, with
  // GATE_NETLIST, by the flat name that the cell keeps in the netlists.
  localparam int GATES = 21;
  localparam int GATE_RESULT = 0;
  localparam int GATE_COST = 1;
  localparam int GATE_INTEGER = 2;
  localparam int GATE_LANE = 3;
  localparam int GATE_BANK = 11;
  localparam int GATE_SOURCE = 14;
  localparam int GATE_REF_LINE = 15;
  localparam int GATE_REF_ROW = 16;
  localparam int GATE_REF_FILL = 17;
  localparam int GATE_SRC_ROW = 18;
  localparam int GATE_SRC_SROW = 19;
  localparam int GATE_SRC_FILL = 20;

  localparam string GATE_NAMES [GATES] = '{
    "u_select.u_result_gate",
    "u_cost.u_gate",
    "u_lanes.u_int_gate",
    "u_lanes.g_lane[0].u_gate",
    "u_lanes.g_lane[1].u_gate",
    "u_lanes.g_lane[2].u_gate",
    "u_lanes.g_lane[3].u_gate",
    "u_lanes.g_lane[4].u_gate",
    "u_lanes.g_lane[5].u_gate",
    "u_lanes.g_lane[6].u_gate",
    "u_lanes.g_lane[7].u_gate",
    "u_lanes.g_bank[0].u_gate",
    "u_lanes.g_bank[1].u_gate",
    "u_lanes.g_bank[2].u_gate",
    "u_lanes.u_source_gate",
    "u_ref_buffer.u_line_gate",
    "u_ref_buffer.u_row_gate",
    "u_ref_buffer.u_fill_gate",
    "u_src_buffer.u_row_gate",
    "u_src_buffer.u_srow_gate",
    "u_src_buffer.u_fill_gate"
  };

  // Last edge after the start T of a round that uses the gate, as the edge
  // that begins cycle T + n; 0 for the gates that follow a port
  localparam int GATE_LAST_EDGE [GATES] = '{0, 54, 43, 43, 43, 43, 43, 43, 43, 43, 43, 30, 30, 30, 30, 17, 18, 0,
                                             9, 10, 0};

  // Gates that every round of a group uses, for its hand-off
  function automatic logic gate_every_round(input int gate);
    return gate == GATE_INTEGER || (gate >= GATE_LANE && gate < GATE_LANE + 8);
  endfunction

  wire [GATES-1:0] gate_clock;

`ifdef GATE_NETLIST
  assign gate_clock[GATE_RESULT] = dut.\u_select.u_result_gate.u_icg .GCLK;
  assign gate_clock[GATE_COST] = dut.\u_cost.u_gate.u_icg .GCLK;
  assign gate_clock[GATE_INTEGER] = dut.\u_lanes.u_int_gate.u_icg .GCLK;
  assign gate_clock[GATE_LANE + 0] = dut.\u_lanes.g_lane[0].u_gate.u_icg .GCLK;
  assign gate_clock[GATE_LANE + 1] = dut.\u_lanes.g_lane[1].u_gate.u_icg .GCLK;
  assign gate_clock[GATE_LANE + 2] = dut.\u_lanes.g_lane[2].u_gate.u_icg .GCLK;
  assign gate_clock[GATE_LANE + 3] = dut.\u_lanes.g_lane[3].u_gate.u_icg .GCLK;
  assign gate_clock[GATE_LANE + 4] = dut.\u_lanes.g_lane[4].u_gate.u_icg .GCLK;
  assign gate_clock[GATE_LANE + 5] = dut.\u_lanes.g_lane[5].u_gate.u_icg .GCLK;
  assign gate_clock[GATE_LANE + 6] = dut.\u_lanes.g_lane[6].u_gate.u_icg .GCLK;
  assign gate_clock[GATE_LANE + 7] = dut.\u_lanes.g_lane[7].u_gate.u_icg .GCLK;
  assign gate_clock[GATE_BANK + 0] = dut.\u_lanes.g_bank[0].u_gate.u_icg .GCLK;
  assign gate_clock[GATE_BANK + 1] = dut.\u_lanes.g_bank[1].u_gate.u_icg .GCLK;
  assign gate_clock[GATE_BANK + 2] = dut.\u_lanes.g_bank[2].u_gate.u_icg .GCLK;
  assign gate_clock[GATE_SOURCE] = dut.\u_lanes.u_source_gate.u_icg .GCLK;
  assign gate_clock[GATE_REF_LINE] = dut.\u_ref_buffer.u_line_gate.u_icg .GCLK;
  assign gate_clock[GATE_REF_ROW] = dut.\u_ref_buffer.u_row_gate.u_icg .GCLK;
  assign gate_clock[GATE_REF_FILL] = dut.\u_ref_buffer.u_fill_gate.u_icg .GCLK;
  assign gate_clock[GATE_SRC_ROW] = dut.\u_src_buffer.u_row_gate.u_icg .GCLK;
  assign gate_clock[GATE_SRC_SROW] = dut.\u_src_buffer.u_srow_gate.u_icg .GCLK;
  assign gate_clock[GATE_SRC_FILL] = dut.\u_src_buffer.u_fill_gate.u_icg .GCLK;
`else
  assign gate_clock[GATE_RESULT] = dut.u_select.u_result_gate.u_icg.GCLK;
  assign gate_clock[GATE_COST] = dut.u_cost.u_gate.u_icg.GCLK;
  assign gate_clock[GATE_INTEGER] = dut.u_lanes.u_int_gate.u_icg.GCLK;
  assign gate_clock[GATE_LANE + 0] = dut.u_lanes.g_lane[0].u_gate.u_icg.GCLK;
  assign gate_clock[GATE_LANE + 1] = dut.u_lanes.g_lane[1].u_gate.u_icg.GCLK;
  assign gate_clock[GATE_LANE + 2] = dut.u_lanes.g_lane[2].u_gate.u_icg.GCLK;
  assign gate_clock[GATE_LANE + 3] = dut.u_lanes.g_lane[3].u_gate.u_icg.GCLK;
  assign gate_clock[GATE_LANE + 4] = dut.u_lanes.g_lane[4].u_gate.u_icg.GCLK;
  assign gate_clock[GATE_LANE + 5] = dut.u_lanes.g_lane[5].u_gate.u_icg.GCLK;
  assign gate_clock[GATE_LANE + 6] = dut.u_lanes.g_lane[6].u_gate.u_icg.GCLK;
  assign gate_clock[GATE_LANE + 7] = dut.u_lanes.g_lane[7].u_gate.u_icg.GCLK;
  assign gate_clock[GATE_BANK + 0] = dut.u_lanes.g_bank[0].u_gate.u_icg.GCLK;
  assign gate_clock[GATE_BANK + 1] = dut.u_lanes.g_bank[1].u_gate.u_icg.GCLK;
  assign gate_clock[GATE_BANK + 2] = dut.u_lanes.g_bank[2].u_gate.u_icg.GCLK;
  assign gate_clock[GATE_SOURCE] = dut.u_lanes.u_source_gate.u_icg.GCLK;
  assign gate_clock[GATE_REF_LINE] = dut.u_ref_buffer.u_line_gate.u_icg.GCLK;
  assign gate_clock[GATE_REF_ROW] = dut.u_ref_buffer.u_row_gate.u_icg.GCLK;
  assign gate_clock[GATE_REF_FILL] = dut.u_ref_buffer.u_fill_gate.u_icg.GCLK;
  assign gate_clock[GATE_SRC_ROW] = dut.u_src_buffer.u_row_gate.u_icg.GCLK;
  assign gate_clock[GATE_SRC_SROW] = dut.u_src_buffer.u_srow_gate.u_icg.GCLK;
  assign gate_clock[GATE_SRC_FILL] = dut.u_src_buffer.u_fill_gate.u_icg.GCLK;
`endif

  // Edges of the gated clocks, collected until the next falling clk edge
  logic [GATES-1:0] gate_rose = '0;

  for (genvar g = 0; g < GATES; g++) begin : g_gate_edge
    always @(posedge gate_clock[g])
      gate_rose[g] = 1'b1;
  end

  // Round starts, as cycle numbers of the edge that ends the start cycle
  int unsigned job_rounds [$];
  int unsigned group_rounds [$];
  int unsigned group_start = 0;
  logic group_seen = 1'b0;
  logic gate_armed = 1'b0;
  logic [GATES-1:0] gate_reported = '0;
  int unsigned gate_edges [GATES] = '{default: 0};
  int unsigned gate_watched = 0;

  // Port values in the middle of each cycle, which the next edge ends
  logic job_take_before = 1'b0;
  logic ref_ready_before = 1'b0;
  logic src_ready_before = 1'b0;
  logic res_valid_before = 1'b0;
  logic res_ready_before = 1'b0;

  function automatic logic in_round(input int unsigned starts [$], input int unsigned edge_cycle, input int last);
    foreach (starts[i])
      if (edge_cycle >= starts[i] && edge_cycle <= starts[i] + int'(last) - 1)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic gate_fault(input int gate, input string text);
    if (!gate_reported[gate]) begin
      gate_reported[gate] = 1'b1;
      report_error($sformatf("gate: clock of %s %s", GATE_NAMES[gate], text));
    end
  endtask

  // Each falling clk edge judges the rising edge before it. The counters of
  // the core reset already hold that edge: it is the k-th edge that sees
  // rst_n low when core_high_edges is 0, else the j-th that sees it high.
  always @(negedge clk) begin : gate_watch
    logic [GATES-1:0] rose;
    int unsigned edge_cycle;
    logic reset_edge;
    logic cost_reset;
    logic new_result;
    rose = gate_rose;
    gate_rose = '0;
    edge_cycle = cycle - 1;
    reset_edge = core_high_edges == 0 && core_low_edges >= 1 && core_low_edges <= 3;
    cost_reset = core_low_edges >= 3 && core_high_edges <= 2;

    // Rounds of each job and of each group
    if (job_take_before) begin
      if (!group_seen || edge_cycle - group_start >= 128) begin
        group_seen = 1'b1;
        group_start = edge_cycle;
        for (int r = 0; r < 8; r++)
          group_rounds.push_back(edge_cycle + 16 * r);
      end
      job_rounds.push_back(edge_cycle);
      job_rounds.push_back(edge_cycle + 64);
    end

    if (gate_armed) begin
      gate_watched++;
      new_result = res_valid && (!res_valid_before || res_ready_before);
      for (int g = 0; g < GATES; g++) begin
        if (rose[g]) begin
          gate_edges[g]++;
          if (g == GATE_RESULT) begin
            if (!new_result && !reset_edge)
              gate_fault(g, $sformatf("ran at cycle %0d without presenting a new result", edge_cycle));
          end else if (g == GATE_REF_FILL || g == GATE_SRC_FILL) begin
            if (!(g == GATE_REF_FILL ? ref_ready_before : src_ready_before) && !reset_edge)
              gate_fault(g, $sformatf("ran at cycle %0d after a cycle with %s low", edge_cycle,
                                      g == GATE_REF_FILL ? "ref_ready" : "src_ready"));
          end else if (!(g == GATE_COST && cost_reset) &&
                       !in_round(gate_every_round(g) ? group_rounds : job_rounds, edge_cycle, GATE_LAST_EDGE[g])) begin
            if (core_quiet)
              gate_fault(g, $sformatf("ran at cycle %0d in a core reset", edge_cycle));
            else
              gate_fault(g, $sformatf("ran at cycle %0d, outside every round that uses it (last edge T+%0d)",
                                      edge_cycle, GATE_LAST_EDGE[g]));
          end
        end
      end
    end

    // A core reset ends every round, and the watch starts at the first one
    if (core_high_edges == 0 && core_low_edges >= 3) begin
      gate_armed = 1'b1;
      group_seen = 1'b0;
      job_rounds.delete();
      group_rounds.delete();
    end

    // Rounds that no later edge can reach
    for (int i = job_rounds.size() - 1; i >= 0; i--)
      if (job_rounds[i] + 64 < edge_cycle)
        job_rounds.delete(i);
    for (int i = group_rounds.size() - 1; i >= 0; i--)
      if (group_rounds[i] + 64 < edge_cycle)
        group_rounds.delete(i);

    job_take_before = job_valid && job_ready;
    ref_ready_before = ref_ready;
    src_ready_before = src_ready;
    res_valid_before = res_valid;
    res_ready_before = res_ready;
  end

  // A gate that never ran points at a probe that sees no clock
  task automatic gate_summary();
    int idle;
    idle = 0;
    for (int g = 0; g < GATES; g++) begin
      if (gate_edges[g] == 0) begin
        $display("ERROR at %0.3f ns: gate: clock of %s never ran in %0d watched cycles", $realtime, GATE_NAMES[g],
                 gate_watched);
        idle++;
      end
    end
    error_count += idle;
    $display("gates: %0d clock gates watched for %0d cycles, %0d never ran, %0d ran out of turn", GATES, gate_watched,
             idle, $countones(gate_reported));
  endtask
`endif

  // APB master
  // The master drives and looks 1 ns after each pclk edge, so what it sees is
  // what the next edge samples. An access starts in the first cycle in which
  // the APB side is out of reset (after the second edge that sees presetn
  // high) and, with wait_core, so is the core as the APB side sees it. The
  // master drops an access as soon as presetn is low.
  int unsigned access_start_cycle = 0;

  task automatic pclk_step();
    @(posedge pclk);
    #(APB_SKEW_NS);
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic wait_core, output logic [31:0] rdata, output logic error,
                            output logic done);
    int cycles;
    logic expect_reset_error;
    rdata = '0;
    error = 1'b0;
    done = 1'b0;
    pclk_step();
    while (!(presetn && apb_high_edges >= 2) || (wait_core && !(rst_n && core_pclk_high_edges >= 2)))
      pclk_step();

    // The APB side sees the core in reset at the setup edge and the next one
    expect_reset_error = core_pclk_high_edges == 0 && core_pclk_low_edges >= 2;
    apb_psel = 1'b1;
    access_start_cycle = cycle;
    apb_penable = 1'b0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : 32'h0bad_cafe;
    pclk_step();

    apb_penable = 1'b1;
    cycles = 1;
    forever begin
      if (!presetn) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (apb_pready)
        break;
      if (cycles >= APB_BOUND) begin
        report_error($sformatf("apb: access at %h (pwrite %b) not completed after %0d cycles", address, write,
                               cycles));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      pclk_step();
      cycles++;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    done = 1'b1;
    if (cycles == 1)
      report_error($sformatf("apb: access at %h completed in its first access cycle", address));
    if (expect_reset_error && !(cycles == 2 && error))
      report_error($sformatf("apb: access at %h during core reset ended in access cycle %0d with pslverr %b",
                             address, cycles, error));
    if (!write && error && rdata != 0)
      report_error($sformatf("apb: read at %h with an error returned %h", address, rdata));
    pclk_step();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] rdata;
    logic error;
    logic done;
    apb_access(1'b1, address, data, 1'b1, rdata, error, done);
    if (done && error != expect_error)
      report_error($sformatf("apb: write of %h at %h gave pslverr %b", data, address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    logic done;
    apb_access(1'b0, address, 32'h0, 1'b1, data, error, done);
    if (done && error)
      report_error($sformatf("apb: read at %h gave pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic expect_error);
    logic [31:0] rdata;
    logic error;
    logic done;
    apb_access(1'b0, address, 32'h0, 1'b1, rdata, error, done);
    if (done && (error != expect_error || rdata !== expected))
      report_error($sformatf("apb: read at %h expected %h pslverr %b, seen %h pslverr %b", address,
                             expected, expect_error, rdata, error));
  endtask

  function automatic logic [11:0] lambda_address(input int qp);
    return ADDR_LAMBDA + 12'(4 * qp);
  endfunction

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      0: return 32'h0000_00ff;
      1: return 32'h0000_ffff;
      2: return 32'h000f_ffff;
      default: return 32'h00ff_ffff;
    endcase
  endfunction

  function automatic logic [31:0] reset_register(input int index);
    case (index)
      0: return RESET_K_SSE;
      1: return RESET_K_SSIM;
      2: return RESET_C1;
      default: return RESET_C2;
    endcase
  endfunction

  // Table setup
  task automatic program_lambda();
    for (int qp = 0; qp < 64; qp++) begin
      if (qp_used[qp]) begin
        apb_write(lambda_address(qp), lambda_words[qp], 1'b0);
        lambda_known[qp] = lambda_words[qp];
      end
    end
  endtask

  task automatic program_registers(input logic alternate);
    for (int i = 0; i < 4; i++) begin
      apb_write(ADDR_K_SSE + 12'(4 * i), alternate ? alternate_words[i] : register_words[i], 1'b0);
      written_cycle[i] = access_start_cycle;
    end
  endtask

  function automatic logic registers_default();
    for (int i = 0; i < 4; i++)
      if (register_words[i] != reset_register(i))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int free_qp(input int which);
    int found;
    found = 0;
    for (int qp = 0; qp < 64; qp++) begin
      if (!qp_used[qp]) begin
        if (found == which)
          return qp;
        found++;
      end
    end
    return -1;
  endfunction

  // Run helpers
  task automatic set_stalls(input int job, input int reference, input int source, input int result);
    job_stall = job;
    ref_stall = reference;
    src_stall = source;
    res_stall = result;
  endtask

  task automatic release_resets();
    // Both at their minimum lengths from time 0
    #20.05;
    presetn = 1'b1;
    #10.0;
    rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #30.0;
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    presetn = 1'b0;
    #20.0;
    presetn = 1'b1;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_results(input int count);
    while (result_count < count)
      @(negedge clk);
  endtask

  task automatic finish_checks();
    logic [31:0] status;
    wait_clk(300);
    if (res_valid)
      report_error("res: res_valid is high after the last result");
    if (src_next != src_total || ref_next != ref_total || job_next != job_total)
      report_error($sformatf("streams not drained: src %0d of %0d, ref %0d of %0d, jobs %0d of %0d",
                             src_next, src_total, ref_next, ref_total, job_next, job_total));
    apb_read(ADDR_STATUS, status);
    if (status[0] || status[7:4] != 0 || status[31:8] != 0 || status[3] != 0)
      report_error($sformatf("apb: STATUS %h when idle", status));
    apb_expect(ADDR_RESULTS, 32'(result_count), 1'b0);
  endtask

  // Runs
  task automatic run_workload();
    load_case("workload", 1'b0);
    set_stalls(0, 0, 0, 0);
    deadline_ns = 40000.0;
    release_resets();
    streams_open = 1'b1;
    program_lambda();
    program_registers(1'b0);
    @(negedge clk);
    jobs_open = 1'b1;
    wait_results(result_total);
    begin
      real per_job;
      per_job = real'(last_result_cycle - first_job_cycle) / real'(job_total);
      $display("FIGURE cycles_per_job %0.2f", per_job);
      $display("FIGURE traffic_start_ns %0.1f", first_job_ns);
      $display("FIGURE traffic_end_ns %0.1f", last_result_ns);
      if (per_job > 34.0)
        report_error($sformatf("throughput: %0.2f cycles a job, above 34", per_job));
    end
    finish_checks();
  endtask

  task automatic run_traffic(input string name, input int job, input int reference, input int source,
                             input int result, input real deadline);
    load_case(name, 1'b0);
    set_stalls(job, reference, source, result);
    deadline_ns = deadline;
    release_resets();
    streams_open = 1'b1;
    program_lambda();
    program_registers(1'b0);
    @(negedge clk);
    jobs_open = 1'b1;
    wait_results(result_total);
    finish_checks();
  endtask

  task automatic run_stalls();
    int stall_at [0:2];
    load_case("stalls", 1'b0);
    set_stalls(20 + draw(30), 20 + draw(40), 20 + draw(40), 30 + draw(40));
    $display("stalls: job %0d%%, ref %0d%%, src %0d%%, res %0d%% of cycles", job_stall, ref_stall, src_stall,
             res_stall);
    deadline_ns = 40000.0;
    release_resets();
    streams_open = 1'b1;
    program_lambda();
    program_registers(1'b0);
    @(negedge clk);
    jobs_open = 1'b1;

    // Long result stalls: the queue fills and job acceptance must stop
    stall_at[0] = 2 + draw(8);
    stall_at[1] = 20 + draw(15);
    stall_at[2] = 45 + draw(15);
    for (int i = 0; i < 3; i++) begin
      int length;
      if (stall_at[i] >= result_total)
        break;
      wait_results(stall_at[i]);
      length = 200 + draw(500);
      res_hold = 1'b1;
      wait_clk(length);
      if (!res_valid)
        report_error($sformatf("res: no result waiting after a %0d-cycle stall", length));
      res_hold = 1'b0;
    end
    wait_results(result_total);
    finish_checks();
  endtask

  task automatic run_single();
    load_case("single", 1'b0);
    set_stalls(0, 0, 0, 0);
    single_mode = 1'b1;
    deadline_ns = 20000.0;
    release_resets();
    streams_open = 1'b1;
    program_lambda();
    program_registers(1'b0);
    @(negedge clk);
    jobs_open = 1'b1;
    wait_results(result_total);
    finish_checks();
  endtask

  // One lambda or register access, of six kinds in turn, while jobs run
  task automatic table_access(input int step, input int qp_a, input int qp_b);
    int qp;
    int used;
    int index;
    logic [31:0] pattern;
    qp = step % 12 < 6 ? qp_a : qp_b;
    index = step / 6 % 4;
    case (step % 6)
      0: begin
        pattern = 32'((step * 40503 + 977) % 2097152);
        apb_write(lambda_address(qp), pattern, 1'b0);
        lambda_known[qp] = pattern;
      end
      1: apb_expect(lambda_address(qp), lambda_known[qp], 1'b0);
      2: begin
        used = (step * 7) % 64;
        while (!qp_used[used])
          used = (used + 1) % 64;
        apb_expect(lambda_address(used), lambda_words[used], 1'b0);
      end
      3: apb_expect(ADDR_K_SSE + 12'(4 * index),
                    (alternate_from < MAX_JOBS ? alternate_words[index] : register_words[index]) &
                    register_mask(index), 1'b0);
      4: apb_expect(12'h020 + 12'(4 * (step % 200)), 32'd0, 1'b1);
      default: apb_write(ADDR_RESULTS, 32'hffff_ffff, 1'b1);
    endcase
  endtask

  task automatic run_apb();
    int qp_a;
    int qp_b;
    int switch_at;
    int bar_at;
    logic [31:0] value;
    logic [31:0] status;

    load_case("regs", 1'b1);
    set_stalls(10, 10, 10, 20);
    deadline_ns = 40000.0;
    release_resets();
    qp_a = free_qp(0);
    qp_b = free_qp(1);
    if (qp_b < 0)
      report_error("case regs leaves fewer than two qp entries unused");

    // Reset values
    apb_expect(ADDR_ID, ID_VALUE, 1'b0);
    apb_expect(ADDR_CTRL, 32'd1, 1'b0);
    apb_expect(ADDR_STATUS, 32'd0, 1'b0);
    apb_expect(ADDR_RESULTS, 32'd0, 1'b0);
    for (int i = 0; i < 4; i++)
      apb_expect(ADDR_K_SSE + 12'(4 * i), reset_register(i), 1'b0);

    // Field widths, byte offsets ignored
    for (int i = 0; i < 4; i++) begin
      apb_write(ADDR_K_SSE + 12'(4 * i), 32'hffff_ffff, 1'b0);
      apb_expect(ADDR_K_SSE + 12'(4 * i) + 12'd3, register_mask(i), 1'b0);
    end
    apb_write(lambda_address(qp_a) | 12'd2, 32'hffff_ffff, 1'b0);
    apb_expect(lambda_address(qp_a), 32'h001f_ffff, 1'b0);
    lambda_known[qp_a] = 32'h001f_ffff;
    apb_write(ADDR_CTRL, 32'hffff_fffe, 1'b0);
    apb_expect(ADDR_CTRL, 32'd0, 1'b0);
    apb_write(ADDR_CTRL, 32'hffff_ffff, 1'b0);
    apb_expect(ADDR_CTRL, 32'd1, 1'b0);

    // Read-only registers and unmapped addresses
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_STATUS, 32'hffff_ffff, 1'b1);
    apb_write(ADDR_RESULTS, 32'h0000_1234, 1'b1);
    apb_expect(ADDR_ID, ID_VALUE, 1'b0);
    apb_expect(ADDR_STATUS, 32'd0, 1'b0);
    apb_expect(ADDR_RESULTS, 32'd0, 1'b0);
    apb_expect(12'h020, 32'd0, 1'b1);
    apb_write(12'h020, 32'h0000_0001, 1'b1);
    apb_expect(12'h3fc, 32'd0, 1'b1);
    apb_expect(12'h500, 32'd0, 1'b1);
    apb_write(12'h800, 32'h0000_0001, 1'b1);
    apb_expect(12'hffc, 32'd0, 1'b1);

    // Traffic under the first register setting
    program_lambda();
    program_registers(1'b0);
    switch_at = 12 + draw(16);
    job_limit = switch_at - 1;
    streams_open = 1'b1;
    @(negedge clk);
    jobs_open = 1'b1;
    for (int i = 0; job_next < switch_at - 1; i++)
      table_access(i, qp_a, qp_b);

    // The last job of the first setting starts a group of its own just after
    // the first coefficient write has started, so the write is performed
    // before that group's first round reaches the cost unit. The group must
    // still be scored under the old values.
    wait_clk(200);
    fork
      program_registers(1'b1);
      begin
        @(posedge apb_psel);
        @(negedge clk);
        job_limit = switch_at;
      end
    join
    begin
      int unsigned last_accept;
      last_accept = accept_cycles[(accepted_total + 3) % 4];
      $display("apb: last job of the first setting accepted %0d cycles after the first coefficient write started",
               last_accept - written_cycle[0]);
      if (last_accept - written_cycle[0] > 20)
        report_error("bench: the last job of the first setting was not accepted soon after the write started");
    end
    for (int i = 0; i < 4; i++)
      apb_expect(ADDR_K_SSE + 12'(4 * i), alternate_words[i] & register_mask(i), 1'b0);
    alternate_from = switch_at;
    @(negedge clk);
    job_limit = MAX_JOBS;
    $display("apb: second register setting from job %0d", alternate_from);

    // CTRL.job_enable at 0 with results held in the queue
    bar_at = job_next + 8 + draw(16);
    for (int i = 0; job_next < bar_at; i++)
      table_access(i, qp_a, qp_b);
    apb_write(ADDR_CTRL, 32'd0, 1'b0);
    jobs_barred = 1'b1;
    res_hold = 1'b1;
    wait_clk(400);
    apb_read(ADDR_STATUS, status);
    if (status[0] != 1'b1 || int'(status[7:4]) != job_next - result_count)
      report_error($sformatf("apb: STATUS %h with %0d results waiting", status, job_next - result_count));
    if (!res_valid)
      report_error("res: res_valid is low with results waiting");
    res_hold = 1'b0;
    wait_results(job_next);
    wait_clk(20);
    apb_read(ADDR_STATUS, status);
    if (status[0] || status[7:4] != 0)
      report_error($sformatf("apb: STATUS %h after the queue drained", status));
    apb_expect(ADDR_RESULTS, 32'(result_count), 1'b0);
    jobs_barred = 1'b0;
    apb_write(ADDR_CTRL, 32'd1, 1'b0);

    for (int i = 0; result_count < result_total; i++) begin
      if (i % 7 == 6) begin
        apb_read(ADDR_STATUS, status);
        if (status[7:4] > QUEUE_PLACES)
          report_error($sformatf("apb: STATUS %h counts more than 8 results", status));
      end else begin
        table_access(i, qp_a, qp_b);
      end
    end
    finish_checks();
  endtask

  task automatic wait_jobs(input int count);
    while (job_next < count)
      @(negedge clk);
  endtask

  // rst_n at its minimum length, a few ps after a clk edge
  task automatic core_reset_now(input string where);
    #(0.003 + 0.02 * draw(30));
    $display("reset_core: rst_n %s at cycle %0d, %0d jobs accepted, %0d results", where, cycle, job_next,
             result_count);
    pulse_core_reset();
  endtask

  task automatic after_core_reset();
    // An access in the first pclk cycle after the core reset ends
    apb_expect(ADDR_K_SSE, RESET_K_SSE, 1'b0);
    apb_expect(ADDR_RESULTS, 32'd0, 1'b0);
    apb_expect(ADDR_CTRL, 32'd1, 1'b0);
  endtask

  task automatic run_reset_core();
    load_case("reset", 1'b0);
    if (!registers_default())
      report_error("case reset does not use the reset values of the registers");
    set_stalls(10, 10, 10, 30);
    deadline_ns = 40000.0;
    release_resets();
    program_lambda();
    streams_open = 1'b1;
    @(negedge clk);
    jobs_open = 1'b1;

    // In the source fill, with K_SSE changed so that the reset must restore it
    apb_write(ADDR_K_SSE, 32'h0000_0033, 1'b0);
    apb_expect(ADDR_K_SSE, 32'h0000_0033, 1'b0);
    wait_clk(draw(200));
    if (job_next != 0)
      report_error("bench: a job was accepted before the first reset");
    core_reset_now("in the source fill");
    after_core_reset();

    // Jobs in pass 1 and pass 2, no result yet
    wait_jobs(1 + draw(6));
    wait_clk(draw(100));
    core_reset_now("with jobs in the pipeline");
    after_core_reset();

    // Results queued behind a stalled res_ready
    wait_results(4 + draw(20));
    res_hold = 1'b1;
    wait_clk(200 + draw(300));
    core_reset_now("with the result queue held");
    res_hold = 1'b0;
    after_core_reset();

    // Anywhere in the stream
    wait_jobs(20 + draw(30));
    wait_clk(draw(32));
    core_reset_now("in the stream");
    after_core_reset();

    wait_results(result_total);
    finish_checks();
  endtask

  task automatic run_reset_apb();
    int qp;
    int abandoned;
    int completed;
    load_case("reset", 1'b0);
    set_stalls(10, 10, 10, 20);
    deadline_ns = 40000.0;
    release_resets();
    abandoned = 0;
    completed = 0;
    qp = free_qp(0);
    if (qp < 0)
      report_error("case reset leaves no qp entry unused");
    streams_open = 1'b1;
    program_lambda();
    program_registers(1'b0);
    apb_write(lambda_address(qp), 32'h0001_2345, 1'b0);
    lambda_known[qp] = 32'h0001_2345;
    @(negedge clk);
    jobs_open = 1'b1;

    for (int i = 0; result_count < result_total - 4; i++) begin
      logic [31:0] pattern;
      logic [31:0] rdata;
      logic error;
      logic done;
      real delay_ns;
      logic write;
      pattern = 32'(draw(2097152));
      write = i % 3 != 2;
      delay_ns = 0.503 + real'(draw(9000)) / 100.0;
      // presetn alone, somewhere in an access
      fork
        apb_access(write, write ? lambda_address(qp) : ADDR_K_SSE, pattern, 1'b1, rdata, error, done);
        begin
          @(posedge apb_psel);
          #(delay_ns);
          pulse_apb_reset();
        end
      join
      if (done)
        completed++;
      else
        abandoned++;
      if (done && error)
        report_error("apb: access before an APB reset completed with pslverr");
      if (done && !write && rdata != register_words[0])
        report_error($sformatf("apb: K_SSE read %h, expected %h", rdata, register_words[0]));
      // An access in the first pclk cycle after the reset ends
      if (write) begin
        apb_read(lambda_address(qp), rdata);
        if (rdata != pattern && rdata != lambda_known[qp])
          report_error($sformatf("apb: lambda[%0d] reads %h after a cut write of %h over %h", qp, rdata,
                                 pattern, lambda_known[qp]));
        else if (done && rdata != pattern)
          report_error($sformatf("apb: completed write of %h to lambda[%0d] lost", pattern, qp));
        lambda_known[qp] = rdata;
      end else begin
        apb_expect(ADDR_K_SSIM, register_words[1], 1'b0);
      end
      wait_clk(draw(200));
      // presetn alone while idle
      if (i % 2 == 1) begin
        #0.123;
        pulse_apb_reset();
        apb_expect(ADDR_C2, register_words[3], 1'b0);
      end
    end
    wait_results(result_total);
    $display("reset_apb: %0d accesses dropped by presetn, %0d completed before it", abandoned, completed);
    if (abandoned == 0)
      report_error("bench: no APB reset fell inside an access");
    for (int i = 0; i < 4; i++)
      apb_expect(ADDR_K_SSE + 12'(4 * i), register_words[i], 1'b0);
    finish_checks();
  endtask

  // One access with a reset that starts offset clk cycles after psel rises
  // Outcomes of cut accesses, counted in outcomes: a write performed without
  // error, performed with an error, not performed (with an error), dropped by
  // presetn; a read without and with an error, dropped
  task automatic cut_access(input logic write, input int qp, input real offset_ns, input logic both,
                            input logic [31:0] pattern);
    logic [31:0] rdata;
    logic error;
    logic done;
    logic [31:0] old_value;
    old_value = lambda_known[qp];
    if (pattern == old_value)
      pattern = pattern ^ 32'd1;
    // psel rises 1 ns after the fifth pclk edge
    fork
      begin
        repeat (4) @(posedge pclk);
        apb_access(write, lambda_address(qp), pattern, 1'b0, rdata, error, done);
      end
      begin
        @(posedge pclk);
        #(40.0 + APB_SKEW_NS + offset_ns);
        if (both) begin
          fork
            pulse_core_reset();
            pulse_apb_reset();
          join
        end else begin
          pulse_core_reset();
        end
      end
    join
    if (!write && done && !error && rdata != old_value)
      report_error($sformatf("apb: read of lambda[%0d] returned %h, expected %h (reset at %0.2f ns)", qp, rdata,
                             old_value, offset_ns));

    // An access in the first pclk cycle after the resets end
    apb_read(lambda_address(qp), rdata);
    if (write) begin
      if (done && !error && rdata != pattern)
        report_error($sformatf("apb: write of %h to lambda[%0d] completed without error, reads %h (reset at %0.2f ns)",
                               pattern, qp, rdata, offset_ns));
      else if (rdata != pattern && rdata != old_value)
        report_error($sformatf("apb: lambda[%0d] reads %h, neither %h nor %h (reset at %0.2f ns)", qp, rdata,
                               old_value, pattern, offset_ns));
      lambda_known[qp] = rdata;
      if (!done)
        outcomes[3]++;
      else if (!error)
        outcomes[0]++;
      else if (rdata == pattern)
        outcomes[1]++;
      else
        outcomes[2]++;
    end else begin
      if (rdata != old_value)
        report_error($sformatf("apb: lambda[%0d] changed to %h by a read (reset at %0.2f ns)", qp, rdata,
                               offset_ns));
      outcomes[!done ? 6 : (error ? 5 : 4)]++;
    end
  endtask

  task automatic run_reset_xfer();
    int qp;
    int span;
    real start_ns;
    logic [31:0] rdata;
    logic error;
    logic done;

    load_case("single", 1'b0);
    set_stalls(0, 0, 0, 0);
    deadline_ns = 120000.0;
    release_resets();
    qp = free_qp(0);
    if (qp < 0)
      report_error("case single leaves no qp entry unused");
    apb_write(lambda_address(qp), 32'h0000_0aaa, 1'b0);
    lambda_known[qp] = 32'h0000_0aaa;

    // Length of a clean access in clk cycles
    fork
      apb_access(1'b0, lambda_address(qp), 32'h0, 1'b1, rdata, error, done);
      begin
        @(posedge apb_psel);
        start_ns = $realtime;
        @(posedge apb_pready);
        span = int'(($realtime - start_ns) / clk_period_ns) + 1;
      end
    join
    $display("reset_xfer: an access spans %0d clk cycles", span);

    // Core resets in every cycle of the access, and a few that start before it
    for (int write = 1; write >= 0; write--) begin
      for (int offset = -48; offset <= span + 2; offset += offset < -16 ? 8 : 1) begin
        logic [31:0] pattern;
        pattern = 32'((offset + 64) * 4099 + write * 1048576) & 32'h001f_ffff;
        cut_access(write[0], qp, real'(offset) * clk_period_ns + 0.123, 1'b0, pattern);
      end
    end

    // Both resets together, across an access
    for (int write = 1; write >= 0; write--) begin
      for (int offset = -48; offset <= span + 2; offset += 7)
        cut_access(write[0], qp, real'(offset) * clk_period_ns + 0.123, 1'b1,
                   32'(offset * 8191 + 5) & 32'h001f_ffff);
    end

    $display("reset_xfer: writes %0d clean, %0d performed with pslverr, %0d not performed, %0d dropped",
             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    $display("reset_xfer: reads %0d clean, %0d with pslverr, %0d dropped", outcomes[4], outcomes[5], outcomes[6]);
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0 || outcomes[3] == 0 || outcomes[4] == 0 ||
        outcomes[5] == 0 || outcomes[6] == 0)
      report_error("bench: the resets did not reach every outcome of an access");

    // Both resets together in mid-traffic, then the whole case
    streams_open = 1'b1;
    program_lambda();
    program_registers(1'b0);
    @(negedge clk);
    jobs_open = 1'b1;
    wait_results(2);
    wait_clk(draw(60));
    #0.123;
    fork
      pulse_core_reset();
      pulse_apb_reset();
    join
    apb_expect(ADDR_RESULTS, 32'd0, 1'b0);
    wait_results(result_total);
    finish_checks();
  endtask

  task automatic run_ctu_small();
    load_case("stalls", 1'b0);
    set_stalls(0, 0, 0, 0);
    deadline_ns = 30000.0;
    release_resets();
    streams_open = 1'b1;
    program_lambda();
    program_registers(1'b0);
    @(negedge clk);
    jobs_open = 1'b1;
    wait_results(result_total);
    finish_checks();
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.68;
    main_random = shuffle(32'h9e37_79b9 ^ 32'(seed));
    src_random = shuffle(32'h0bad_5eed ^ 32'(seed * 3));
    ref_random = shuffle(32'h5eed_0e0f ^ 32'(seed * 5));
    job_random = shuffle(32'h0005_eed5 ^ 32'(seed * 7));
    res_random = shuffle(32'h00c0_ffee ^ 32'(seed * 11));
    $display("run %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "single": run_single();
      "integer": run_traffic("integer", 15, 15, 15, 20, 20000.0);
      "edges": run_traffic("edges", 15, 15, 15, 20, 20000.0);
      "apb": run_apb();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_xfer": run_reset_xfer();
      "ctu_small": run_ctu_small();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    end_bench();
  end

endmodule
