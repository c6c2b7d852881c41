// Four-state reset of spce from unknown registers: no control output may be unknown once the resets end
`timescale 1ns/1ps

module spce_reset_xsim_tb;

  localparam int CONTROLS = 6;
  localparam int IDLE_PCLK_CYCLES = 300;
  localparam int AFTER_PCLK_CYCLES = 50;
  localparam int APB_BOUND = 40;
  localparam real CORE_RESET_NS = 30.0;
  localparam real APB_RESET_NS = 20.0;
  localparam logic [31:0] ID_VALUE = 32'h53504345;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  wire job_ready;
  wire ref_ready;
  wire src_ready;
  wire res_valid;
  wire [95:0] res_data;
  wire [15:0] scan_out;

  // Streams and scan held idle
  spce dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .job_valid(1'b0),
    .job_ready(job_ready),
    .job_data(64'd0),
    .ref_valid(1'b0),
    .ref_ready(ref_ready),
    .ref_data(256'd0),
    .src_valid(1'b0),
    .src_ready(src_ready),
    .src_data(128'd0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Clocks
  // The pclk edges sit off the clk grid, so that no edge of one clock meets an edge of the other or of a reset.
  real pclk_offset_ns = 1.001;

  initial begin
    forever begin
      #0.34;
      clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("pclk_offset_ns=%f", pclk_offset_ns));
    #(pclk_offset_ns);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // Control outputs
  // The clk outputs are judged from the second clk edge that sees rst_n high, where the synchronised reset falls,
  // and the pclk ones likewise from the second pclk edge that sees presetn high.
  wire [CONTROLS-1:0] controls = {apb_pslverr, apb_pready, res_valid, src_ready, ref_ready, job_ready};
  localparam logic [CONTROLS-1:0] ON_PCLK = 6'b110000;
  string control_names [CONTROLS] = '{"job_ready", "ref_ready", "src_ready", "res_valid", "apb_pready",
                                      "apb_pslverr"};
  int core_high_edges = 0;
  int apb_high_edges = 0;
  int samples [CONTROLS];
  int unknowns [CONTROLS];
  real first_unknown_ns [CONTROLS];
  string phase = "idle";
  int apb_reads = 0;
  int apb_faults = 0;

  always @(posedge clk)
    if (rst_n && core_high_edges < 1000)
      core_high_edges <= core_high_edges + 1;

  always @(posedge pclk)
    if (presetn && apb_high_edges < 1000)
      apb_high_edges <= apb_high_edges + 1;

  always @(negedge clk) begin
    for (int i = 0; i < CONTROLS; i++) begin
      if ((ON_PCLK[i] ? apb_high_edges : core_high_edges) >= 2) begin
        samples[i]++;
        if ($isunknown(controls[i])) begin
          if (unknowns[i] == 0) begin
            first_unknown_ns[i] = $realtime;
            $display("%s is %b at %0.3f ns (%s)", control_names[i], controls[i], $realtime, phase);
          end
          unknowns[i]++;
        end
      end
    end
  end

  // APB read of ID
  // The master drives 1 ns after each pclk edge, so what it sees is what the next edge samples.
  task automatic pclk_step();
    @(posedge pclk);
    #1.0;
  endtask

  task automatic read_id();
    int cycles;
    phase = "APB read of ID";
    pclk_step();
    apb_paddr = 12'h000;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    pclk_step();
    apb_penable = 1'b1;
    cycles = 1;
    while (apb_pready !== 1'b1 && cycles < APB_BOUND) begin
      pclk_step();
      cycles++;
    end
    apb_reads++;
    if (apb_pready !== 1'b1) begin
      apb_faults++;
      $display("apb: read of ID not completed after %0d cycles, apb_pready %b", cycles, apb_pready);
    end else if (apb_pslverr !== 1'b0 || apb_prdata !== ID_VALUE) begin
      apb_faults++;
      $display("apb: read of ID gave %h with apb_pslverr %b, expected %h", apb_prdata, apb_pslverr, ID_VALUE);
    end else begin
      $display("apb: read of ID gave %h in %0d access cycles", apb_prdata, cycles);
    end
    pclk_step();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
    phase = "idle";
  endtask

  function automatic int unknown_bits(input logic [95:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 96; i++)
      count += $isunknown(value[i]);
    return count;
  endfunction

  // Run
  // The start must be unknown, or the run would show nothing about the reset.
  initial begin
    int failures;
    int unknown_at_start;
    #0.1;
    unknown_at_start = 0;
    for (int i = 0; i < CONTROLS; i++)
      unknown_at_start += $isunknown(controls[i]);
    fork
      begin
        #(APB_RESET_NS);
        presetn = 1'b1;
      end
      begin
        #(CORE_RESET_NS);
        rst_n = 1'b1;
      end
    join
    $display("reset_xsim: rst_n low for %0.1f ns, presetn for %0.1f ns, %0d of %0d control outputs unknown at the start",
             CORE_RESET_NS, APB_RESET_NS, unknown_at_start, CONTROLS);

    wait (core_high_edges >= 2 && apb_high_edges >= 2);
    repeat (IDLE_PCLK_CYCLES)
      @(posedge pclk);
    read_id();
    repeat (AFTER_PCLK_CYCLES)
      @(posedge pclk);

    failures = apb_faults + (unknown_at_start == 0);
    if (unknown_at_start == 0)
      $display("FAIL start: no control output is unknown before the resets act");
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknowns[i] != 0 || samples[i] == 0)
        failures++;
      if (unknowns[i] != 0)
        $display("FAIL %s unknown in %0d of %0d samples, first at %0.3f ns", control_names[i], unknowns[i],
                 samples[i], first_unknown_ns[i]);
      else
        $display("%s %s known in all %0d samples", samples[i] == 0 ? "FAIL" : "ok  ", control_names[i],
                 samples[i]);
    end
    $display("%s apb read of ID: %0d done, %0d wrong", apb_faults ? "FAIL" : "ok  ", apb_reads, apb_faults);
    $display("note: data outputs not judged, unknown bits at the end: res_data %0d, apb_prdata %0d, scan_out %0d",
             unknown_bits(res_data), unknown_bits(apb_prdata), unknown_bits(scan_out));
    if (failures != 0)
      $error("reset_xsim: %0d control outputs or accesses failed", failures);
    $display("reset_xsim: %0d failed at %0.1f ns, %s", failures, $realtime, failures != 0 ? "FAIL" : "PASS");
    $finish;
  end

endmodule
