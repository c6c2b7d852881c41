// Smoke bench of the control units: streams one case from tests/cases through the whole block and compares results
`timescale 1ns/1ps

module control_tb #(
  parameter int LANES = 8
);

  // Settings
  string  case_dir;
  int     seed;
  int     stall;
  int     res_stall;
  bit     lockstep;
  int     reset_after;
  int     lanes_seen;
  real    period_ns;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/single";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("res_stall=%d", res_stall)) begin
      res_stall = stall;
    end
    // One window and its job at a time, each after the result of the one before
    lockstep = $test$plusargs("lockstep");
    // A core reset of the minimum length so many cycles into the streams, which then start again
    if (!$value$plusargs("reset_after=%d", reset_after)) begin
      reset_after = 0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.68;
    end
  end

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(period_ns / 2.0) clk = ~clk;
  always #5.0 pclk = ~pclk;

  // Ports
  logic         job_valid;
  logic         job_ready;
  logic [63:0]  job_data;
  logic         ref_valid;
  logic         ref_ready;
  logic [255:0] ref_data;
  logic         src_valid;
  logic         src_ready;
  logic [127:0] src_data;
  logic         res_valid;
  logic         res_ready;
  logic [95:0]  res_data;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  spce #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_data    (job_data),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready),
    .ref_data    (ref_data),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .src_data    (src_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Case files
  logic [31:0]  counts [0:3];
  logic [23:0]  lambdas [0:63];
  logic [31:0]  regs [0:3];
  logic [127:0] src_beats [0:4095];
  logic [255:0] ref_beats [0:6143];
  logic [63:0]  jobs [0:511];
  logic [95:0]  results [0:511];
  int           src_count;
  int           ref_count;
  int           job_count;

  initial begin
    $readmemh({case_dir, "/counts.hex"}, counts);
    $readmemh({case_dir, "/lambda.hex"}, lambdas);
    $readmemh({case_dir, "/regs.hex"}, regs);
    $readmemh({case_dir, "/src.hex"}, src_beats);
    $readmemh({case_dir, "/ref.hex"}, ref_beats);
    $readmemh({case_dir, "/job.hex"}, jobs);
    $readmemh({case_dir, "/res.hex"}, results);
    src_count = counts[0];
    ref_count = counts[1];
    job_count = counts[2];
  end

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (!apb_pready);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  int errors = 0;

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, addr, wdata, rdata, error);
    if (error) begin
      $error("APB write to %h failed", addr);
      errors++;
    end
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] expected, input logic expect_error);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b0, addr, 32'd0, rdata, error);
    if (rdata !== expected || error !== expect_error) begin
      $error("APB read of %h gave %h (error %b), expected %h (error %b)", addr, rdata, error, expected, expect_error);
      errors++;
    end
  endtask

  // Streams
  longint cycle = 0;
  longint first_job_cycle = -1;
  longint last_result_cycle = 0;
  int     jobs_sent = 0;
  int     src_sent = 0;
  int     ref_sent = 0;
  int     results_seen = 0;
  bit     streams_on = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    int src_next;
    int ref_next;
    int job_next;
    if (streams_on) begin
      src_next = src_sent + int'(src_valid && src_ready);
      ref_next = ref_sent + int'(ref_valid && ref_ready);
      job_next = jobs_sent + int'(job_valid && job_ready);
      if (job_valid && job_ready && first_job_cycle < 0) begin
        first_job_cycle = cycle;
      end
      if (res_valid && res_ready) begin
        if (res_data !== results[results_seen]) begin
          $error("result %0d is %h, expected %h", results_seen, res_data, results[results_seen]);
          errors++;
        end
        results_seen <= results_seen + 1;
        last_result_cycle = cycle;
      end
      src_sent <= src_next;
      ref_sent <= ref_next;
      jobs_sent <= job_next;

      if (!src_valid || src_ready) begin
        src_valid <= src_next < src_count && $urandom_range(99) >= stall;
      end
      if (!ref_valid || ref_ready) begin
        ref_valid <= ref_next < ref_count && $urandom_range(99) >= stall
                     && (!lockstep || ref_next < 12 * (results_seen + int'(res_valid && res_ready) + 1));
      end
      if (!job_valid || job_ready) begin
        job_valid <= job_next < job_count && $urandom_range(99) >= stall && (!lockstep || 12 * (job_next + 1) <= ref_next);
      end
      res_ready <= $urandom_range(99) >= res_stall;
    end
  end

  assign src_data = src_beats[src_sent];
  assign ref_data = ref_beats[ref_sent];
  assign job_data = jobs[jobs_sent];

  // While valid is high and ready low, the result must hold
  logic [95:0] held_data;
  logic        held;

  always @(posedge clk) begin
    if (streams_on && held && res_data !== held_data) begin
      $error("res_data changed while res_valid was high and res_ready low");
      errors++;
    end
    held <= res_valid && !res_ready;
    held_data <= res_data;
  end

  // Core reset
  // The streams stop and rst_n is low for three pclk periods. Every ready and valid output must be low at every clk
  // edge from the second edge after the one that samples the fall, to the second edge after the one that samples the
  // rise, both included.
  bit in_reset = 0;

  task automatic core_reset();
    @(posedge clk);
    streams_on = 0;
    job_valid <= 1'b0;
    ref_valid <= 1'b0;
    src_valid <= 1'b0;
    #0.1;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.01;
    in_reset = 1;
    #30.0;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.01;
    in_reset = 0;
    src_sent = 0;
    ref_sent = 0;
    jobs_sent = 0;
    results_seen = 0;
    first_job_cycle = -1;
  endtask

  always @(posedge clk) begin
    if (in_reset && (job_ready || ref_ready || src_ready || res_valid)) begin
      $error("a ready or valid output is high during the core reset: %b%b%b%b", job_ready, ref_ready, src_ready, res_valid);
      errors++;
    end
  end

  // Resets against an APB access
  // A core reset at every clk offset into a write of a lambda entry, which the reset does not clear: the access must
  // end, without an error only if the write was performed. Then an APB reset at every pclk offset into a write, after
  // which the next access must work.
  task automatic apb_reset_sweep();
    logic [31:0] rdata;
    logic        error;
    logic [31:0] previous;
    logic [31:0] value;
    logic        write_error;

    apb_access(1'b0, 12'h414, 32'd0, previous, error);
    for (int offset = 0; offset < 140; offset++) begin
      value = 32'h1000 + 32'(offset);
      fork
        begin
          apb_access(1'b1, 12'h414, value, rdata, write_error);
        end
        begin
          @(posedge pclk);
          repeat (offset) @(posedge clk);
          #0.1;
          rst_n = 1'b0;
          #30.0;
          rst_n = 1'b1;
        end
      join
      repeat (10) @(posedge pclk);
      apb_access(1'b0, 12'h414, 32'd0, rdata, error);
      if (error || !(rdata == value || write_error && rdata == previous)) begin
        $error("offset %0d: lambda entry reads %h (error %b) after a write of %h over %h", offset, rdata, error, value, previous);
        errors++;
      end
      previous = rdata;
      if ($test$plusargs("verbose")) begin
        $display("offset %0d: write error %b, entry %h", offset, write_error, rdata);
        $fflush;
      end
    end

    for (int offset = 0; offset < 10; offset++) begin
      fork
        apb_access(1'b1, 12'h418, 32'h2000 + 32'(offset), rdata, error);
      join_none
      repeat (offset) @(posedge pclk);
      #1.0;
      presetn = 1'b0;
      #20.0;
      presetn = 1'b1;
      disable fork;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      @(posedge pclk);
      if ($test$plusargs("verbose")) begin
        $display("apb reset at offset %0d at %t", offset, $time);
        $fflush;
      end
      apb_write(12'h418, 32'h3000 + 32'(offset));
      apb_check(12'h418, 32'h3000 + 32'(offset), 1'b0);
    end
    apb_write(12'h414, 32'(lambdas[5]));
    apb_write(12'h418, 32'(lambdas[6]));
    apb_write(12'h010, regs[0]);
    apb_write(12'h014, regs[1]);
    apb_write(12'h018, regs[2]);
    apb_write(12'h01C, regs[3]);
  endtask

  // Run
  initial begin
    logic [31:0] rdata;
    logic        error;

    if ($test$plusargs("trace")) begin
      $dumpfile("build/control/sim/control_tb.vcd");
      $dumpvars(0, control_tb);
    end
    void'($urandom(seed));
    job_valid = 1'b0;
    ref_valid = 1'b0;
    src_valid = 1'b0;
    res_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;

    repeat (4) @(posedge pclk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (2) @(posedge pclk);

    apb_check(12'h000, 32'h53504345, 1'b0);
    apb_check(12'h004, 32'd1, 1'b0);
    apb_check(12'h008, 32'd0, 1'b0);
    apb_check(12'h010, 32'd64, 1'b0);
    apb_check(12'h014, 32'd256, 1'b0);
    apb_check(12'h018, 32'd428658, 1'b0);
    apb_check(12'h01C, 32'd3857925, 1'b0);
    apb_check(12'h020, 32'd0, 1'b1);
    apb_access(1'b1, 12'h000, 32'd5, rdata, error);
    if (!error) begin
      $error("write to ID did not fail");
      errors++;
    end
    for (int q = 0; q < 64; q++) begin
      apb_write(12'h400 + 12'(4 * q), 32'(lambdas[q]));
    end
    apb_write(12'h010, regs[0]);
    apb_write(12'h014, regs[1]);
    apb_write(12'h018, regs[2]);
    apb_write(12'h01C, regs[3]);
    apb_check(12'h400 + 12'(4 * 7), 32'(lambdas[7]), 1'b0);
    apb_check(12'h4FC, 32'(lambdas[63]), 1'b0);
    apb_check(12'h01C, regs[3] & 32'hFFFFFF, 1'b0);

    if ($test$plusargs("apb_resets")) begin
      apb_reset_sweep();
    end

    @(posedge clk);
    streams_on = 1;

    if (reset_after > 0) begin
      repeat (reset_after) @(posedge clk);
      core_reset();
      apb_write(12'h010, regs[0]);
      apb_write(12'h014, regs[1]);
      apb_write(12'h018, regs[2]);
      apb_write(12'h01C, regs[3]);
      @(posedge clk);
      streams_on = 1;
    end

    fork
      begin
        wait (results_seen == job_count);
      end
      begin
        repeat (200 + 400 * job_count + 2000 * src_count / 512) @(posedge clk);
        $error("watchdog: %0d of %0d results", results_seen, job_count);
        errors++;
      end
    join_any

    repeat (20) @(posedge clk);
    apb_check(12'h00C, 32'(job_count), 1'b0);
    $display("FIGURE cycles_per_job %0.2f", real'(last_result_cycle - first_job_cycle) / real'(job_count));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
