// Scan shift through every chain of a gate-level spce
`timescale 1ns/1ps

module spce_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int EXTRA_CYCLES = 256;

  // Chain description from scripts/scan_chains.py: length, inversion and clock of each chain
  logic [31:0] chain_words [0:3*CHAINS-1];
  int chain_length [CHAINS];
  logic chain_inverts [CHAINS];
  int chain_clock [CHAINS];

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire job_ready;
  wire ref_ready;
  wire src_ready;
  wire res_valid;
  wire [95:0] res_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // Functional inputs are held, with both resets asserted
  spce dut (
    .clk(clk),
    .rst_n(1'b0),
    .pclk(pclk),
    .presetn(1'b0),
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
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clocks
  // Both ports run at the shift rate and in phase, as a tester drives them.
  real period_ns = 5.0;
  int cycles = 0;
  bit shifting = 1'b0;

  initial begin
    wait (shifting);
    while (shifting) begin
      clk = 1'b1;
      pclk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      pclk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // Pattern and checks
  // Bit k of a chain is driven before rising edge k of its clock, counting from 0, and must appear at scan_out
  // after edge k + length - 1. Each bit is checked at a falling edge, before the next one goes in.
  logic pattern [CHAINS][MAX_CYCLES];
  int edges [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_known [CHAINS];
  int errors_shown = 0;
  int seed = 1;

  task automatic shift_step(input int chain);
    int source;
    logic expected;
    if (edges[chain] >= cycles)
      return;
    if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
      first_known[chain] = edges[chain];
    source = edges[chain] - chain_length[chain];
    if (source >= 0) begin
      expected = pattern[chain][source] ^ chain_inverts[chain];
      checked[chain]++;
      if ($isunknown(scan_out[chain]))
        unknowns[chain]++;
      else if (scan_out[chain] !== expected)
        mismatches[chain]++;
      if (scan_out[chain] !== expected && errors_shown < 20) begin
        errors_shown++;
        $display("chain %0d: after edge %0d scan_out is %b, expected %b (bit %0d)", chain, edges[chain],
                 scan_out[chain], expected, source);
      end
    end
    scan_in[chain] = pattern[chain][edges[chain]];
    edges[chain]++;
  endtask

  always @(negedge clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_clock[chain] == 0)
        shift_step(chain);

  always @(negedge pclk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_clock[chain] == 1)
        shift_step(chain);

  // Run
  initial begin
    string chain_file;
    int longest;
    int failures;
    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "scan: +chains=FILE names the chain description");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int i = 0; i < 3 * CHAINS; i++)
      chain_words[i] = 'x;
    $readmemh(chain_file, chain_words);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown({chain_words[3*chain], chain_words[3*chain+1], chain_words[3*chain+2]}) ||
          chain_words[3*chain] == 0 || chain_words[3*chain+1] > 1 || chain_words[3*chain+2] > 1)
        $fatal(1, "scan: %s does not describe chain %0d", chain_file, chain);
      chain_length[chain] = int'(chain_words[3*chain]);
      chain_inverts[chain] = chain_words[3*chain+1][0];
      chain_clock[chain] = int'(chain_words[3*chain+2]);
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan: chains of %0d registers are longer than the bench allows", longest);

    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int k = 0; k < cycles; k++)
        pattern[chain][k] = 1'($urandom);
      edges[chain] = 0;
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_known[chain] = -1;
    end
    $display("scan: %0d cycles at %0.1f ns, seed %0d", cycles, period_ns, seed);

    for (int chain = 0; chain < CHAINS; chain++)
      shift_step(chain);
    shifting = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++)
      wait (edges[chain] >= cycles);
    shifting = 1'b0;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic failed;
      failed = mismatches[chain] != 0 || unknowns[chain] != 0 || checked[chain] == 0;
      failures += failed;
      $display("%s chain %2d  %0d registers on %s, %s: %0d bits checked, %0d wrong, %0d unknown, first known after %0d edges",
               failed ? "FAIL" : "ok  ", chain, chain_length[chain], chain_clock[chain] ? "pclk" : "clk",
               chain_inverts[chain] ? "inverting" : "not inverting", checked[chain], mismatches[chain],
               unknowns[chain], first_known[chain]);
    end
    if (failures != 0)
      $error("scan: %0d of %0d chains failed", failures, CHAINS);
    $display("scan_shift: %0d failed, %s", failures, failures != 0 ? "FAIL" : "PASS");
    $finish;
  end

endmodule
