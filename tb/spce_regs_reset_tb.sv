// APB side and register file of spce across core resets, joined as the top level joins them
`timescale 1ps/1ps

module spce_regs_reset_tb;

  localparam longint CLK_PS = 680;
  localparam longint PCLK_PS = 10000;
  localparam longint CORE_RESET_PS = 30000;
  localparam longint APB_RESET_PS = 20000;
  localparam longint MASTER_SKEW_PS = 1000;
  localparam longint NEVER_PS = 64'sd1_000_000_000;
  localparam int APB_BOUND = 40;
  localparam int MAX_PHASES = 68;
  localparam int REPORT_LIMIT = 4;

  localparam logic [31:0] ID_VALUE = 32'h53504345;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam int ENTRY_QP = 42;
  localparam logic [11:0] ADDR_ENTRY = 12'h400 + 12'(4 * ENTRY_QP);
  localparam logic [5:0] JOB_QP = 6'd5;

  typedef enum bit [1:0] {ID_READ, ENTRY_READ, ENTRY_WRITE} kind_t;
  typedef enum bit [2:0] {
    ANSWER_HELD, READ_ANSWER, WRITE_OUTCOME, TABLE_IN_RESET, NOT_COMPLETED, UNCUT_ACCESS
  } check_t;
  localparam int CHECKS = 6;
  string check_names [CHECKS] = '{"answer_held", "read_answer", "write_outcome", "table_in_reset", "not_completed",
                                  "uncut_access"};
  string kind_names [3] = '{"ID read", "LAMBDA read", "LAMBDA write"};

  // Clocks
  // clk edges lie on a 20 ps grid, every pclk edge 7 ps off it and every fall of rst_n 17 ps off it, so that no two
  // of them meet. A stretched low phase moves pclk against clk and never shortens a period.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint pclk_stretch = 0;

  initial begin
    forever begin
      #(CLK_PS / 2);
      clk = ~clk;
    end
  end

  /* verilator lint_off ZERODLY */
  initial begin
    #7;
    forever begin
      pclk = 1'b1;
      #(PCLK_PS / 2);
      pclk = 1'b0;
      #(PCLK_PS / 2 + pclk_stretch);
      pclk_stretch = 0;
    end
  end
  /* verilator lint_on ZERODLY */

  // Resets
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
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

  // APB side
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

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

  // Core side
  // Job reads of the lambda table come from a register that the core reset clears, as the accept flag of job control
  // does. With job_stall set they start in the cycle after the core takes a request, so the access waits behind them.
  int          job_stall = 0;
  int          job_left;
  logic        job_read;

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      job_left <= 0;
      job_read <= 1'b0;
    end else if (u_regs.take === 1'b1 && job_stall > 0) begin
      job_left <= job_stall - 1;
      job_read <= 1'b1;
    end else begin
      job_left <= job_left > 0 ? job_left - 1 : 0;
      job_read <= job_left > 0;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  wire  [20:0] lambda_rdata;
  wire         job_enable;
  wire  [7:0]  k_sse;
  wire  [15:0] k_ssim;
  wire  [19:0] c1;
  wire  [23:0] c2;
  /* verilator lint_on UNUSEDSIGNAL */

  // The row-clamping revision's HEIGHT outputs stay open
  /* verilator lint_off PINMISSING */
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
    .lambda_read     (job_read),
    .lambda_qp       (JOB_QP),
    .lambda_rdata    (lambda_rdata),
    .busy            (1'b0),
    .ref_fill_half   (1'b0),
    .src_fill_half   (1'b0),
    .results_waiting (4'd0),
    .result_done     (1'b0),
    .group_start     (1'b0),
    .job_enable      (job_enable),
    .k_sse           (k_sse),
    .k_ssim          (k_ssim),
    .c1              (c1),
    .c2              (c2)
  );
  /* verilator lint_on PINMISSING */

  // Faults
  int faults [CHECKS];
  string case_text = "start";

  function automatic void report_fault(input check_t check, input string text);
    faults[check]++;
    if (faults[check] <= REPORT_LIMIT)
      $error("%s: %s (%s, at %0d ps)", check_names[check], text, case_text, $time);
  endfunction

  // The core answer holds still while the APB side can take it: the request is high and the acknowledge has passed
  // the APB side's synchronizer, so the next pclk edge captures the data and error flag.
  property answer_held;
    @(posedge clk) apb_req && u_apb.ack_sync |=> $stable(apb_ack_rdata) && $stable(apb_ack_err);
  endproperty

  assert property (answer_held)
    else report_fault(ANSWER_HELD, $sformatf("read data or error flag changed to %h, %b", apb_ack_rdata, apb_ack_err));

  // No APB access reaches the lambda table while the core is in reset. A job read may still be under way in the
  // first cycle of the reset, since the accept flag clears at its end.
  always @(posedge clk) begin
    if (rst === 1'b1 && u_regs.u_lambda.ce === 1'b1 && job_read !== 1'b1)
      report_fault(TABLE_IN_RESET, $sformatf("lambda table %s at entry %0d inside the core reset",
                                             u_regs.u_lambda.we === 1'b1 ? "written" : "read", u_regs.u_lambda.addr));
  end

  // Acknowledge of the running access
  logic acknowledged;

  always @(posedge apb_ack)
    acknowledged <= 1'b1;

  // APB master
  // It drives 1 ns after each pclk edge, so what it sees is what the next edge samples. The access completes at the
  // edge that samples apb_pready high (complete_ps), or not at all (-1).
  task automatic pclk_step();
    @(posedge pclk);
    #(MASTER_SKEW_PS);
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output longint complete_ps);
    int cycles;
    rdata = '0;
    error = 1'b0;
    complete_ps = -1;
    pclk_step();
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : 32'h0bad_cafe;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    pclk_step();

    apb_penable = 1'b1;
    cycles = 1;
    while (apb_pready !== 1'b1 && cycles < APB_BOUND) begin
      pclk_step();
      cycles++;
    end
    if (apb_pready === 1'b1) begin
      rdata = apb_prdata;
      error = apb_pslverr;
      complete_ps = $time - MASTER_SKEW_PS + PCLK_PS;
      pclk_step();
    end else begin
      report_fault(NOT_COMPLETED, $sformatf("access at %h not completed after %0d cycles", address, cycles));
      presetn = 1'b0;
      #(APB_RESET_PS);
      presetn = 1'b1;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Cases
  // A case starts with both sides idle and out of reset. Its setup edge comes phase_ps after a rising clk edge, set by
  // stretching the low phase of the pclk period two before it.
  task automatic wait_idle();
    wait (rst_n === 1'b1 && presetn === 1'b1 && rst === 1'b0 && apb_rst === 1'b0 && u_apb.core_rst === 1'b0 &&
          apb_req === 1'b0 && u_apb.ack_sync === 1'b0 && apb_ack === 1'b0);
  endtask

  task automatic align(input longint phase_ps, output longint setup_ps);
    longint edge_ps;
    longint offset;
    @(posedge pclk);
    edge_ps = $time;
    offset = (edge_ps + 2 * PCLK_PS - CLK_PS / 2) % CLK_PS;
    pclk_stretch = (phase_ps - offset + CLK_PS) % CLK_PS;
    setup_ps = edge_ps + 2 * PCLK_PS + pclk_stretch;
  endtask

  // rst_n low for its minimum length
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(CORE_RESET_PS);
    rst_n = 1'b1;
  endtask

  // One access, with the core reset falling fall_ps after the setup edge when cut is set
  logic [31:0] case_rdata;
  logic        case_error;
  longint      case_setup_ps;
  longint      case_complete_ps;

  task automatic run_case(input kind_t kind, input longint phase_ps, input logic cut, input longint fall_ps,
                          input logic [31:0] wdata);
    wait_idle();
    acknowledged = 1'b0;
    align(phase_ps, case_setup_ps);
    fork
      apb_access(kind == ENTRY_WRITE, kind == ID_READ ? ADDR_ID : ADDR_ENTRY, wdata, case_rdata, case_error,
                 case_complete_ps);
      if (cut) begin
        /* verilator lint_off ZERODLY */
        #(case_setup_ps + fall_ps - $time);
        /* verilator lint_on ZERODLY */
        pulse_core_reset();
      end
    join
  endtask

  // Uncut access of a kind at a phase: the pclk periods from the setup edge to the completing edge, and for a write
  // the time from the setup edge to the clk edge that takes the request
  logic [20:0] entry_value;
  longint take_ps;
  longint take_delay_ps;

  always @(posedge clk)
    if (u_regs.take === 1'b1)
      take_ps <= $time;

  task automatic reference(input kind_t kind, input longint phase_ps, output int periods);
    logic [31:0] wdata;
    wdata = {11'd0, entry_value ^ 21'h15555};
    case_text = $sformatf("%s without reset, phase %0d ps", kind_names[kind], phase_ps);
    run_case(kind, phase_ps, 1'b0, 0, wdata);
    periods = int'((case_complete_ps - case_setup_ps) / PCLK_PS);
    take_delay_ps = take_ps - case_setup_ps;
    if (case_complete_ps < 0 || case_error !== 1'b0 || (case_complete_ps - case_setup_ps) % PCLK_PS != 0)
      report_fault(UNCUT_ACCESS, $sformatf("access without reset ended with apb_pslverr %b", case_error));
    else if (kind == ENTRY_WRITE)
      entry_value = wdata[20:0];
    else if (case_rdata !== (kind == ID_READ ? ID_VALUE : {11'd0, entry_value}))
      report_fault(UNCUT_ACCESS, $sformatf("read without reset returned %h", case_rdata));
  endtask

  task automatic read_entry(output logic [20:0] value);
    run_case(ENTRY_READ, 7, 1'b0, 0, 32'd0);
    value = case_rdata[20:0];
    if (case_complete_ps < 0 || case_error !== 1'b0 || case_rdata[31:21] !== 11'd0 || $isunknown(case_rdata))
      report_fault(UNCUT_ACCESS, $sformatf("read back of LAMBDA[%0d] gave %h with apb_pslverr %b", ENTRY_QP,
                                           case_rdata, case_error));
  endtask

  // Outcomes and the boundary
  // A lead is the time from the fall of rst_n to the edge that completes the access. For each kind and phase the
  // bench keeps the longest lead that ended without apb_pslverr and the shortest that ended with it.
  int phases = 34;
  longint phase_step_ps = 20;
  longint read_step_ps = 20;
  longint write_step_ps = 20;
  longint phase_list [MAX_PHASES];
  int periods_of [3][MAX_PHASES];
  longint longest_clean [3][MAX_PHASES];
  longint shortest_error [3][MAX_PHASES];
  longint phase_longest_clean;
  longint phase_shortest_error;
  int clean_cases;
  int error_cases;
  int performed_cases;
  int other_cases;

  function automatic void start_phase();
    phase_longest_clean = -NEVER_PS;
    phase_shortest_error = NEVER_PS;
  endfunction

  function automatic void note_lead(input logic error, input longint lead_ps);
    if (error === 1'b1 && lead_ps < phase_shortest_error)
      phase_shortest_error = lead_ps;
    if (error === 1'b0 && lead_ps > phase_longest_clean)
      phase_longest_clean = lead_ps;
  endfunction

  int faults_before [CHECKS];

  function automatic void start_sweep();
    clean_cases = 0;
    error_cases = 0;
    performed_cases = 0;
    other_cases = 0;
    faults_before = faults;
  endfunction

  function automatic string sweep_faults();
    string text;
    text = "";
    for (int check = 0; check < CHECKS; check++)
      if (faults[check] != faults_before[check])
        text = {text, $sformatf(", %s %0d times", check_names[check], faults[check] - faults_before[check])};
    return text;
  endfunction

  function automatic string ns(input longint value_ps);
    return $sformatf("%0.3f ns (%0.1f clk periods)", real'(value_ps) / 1000.0, real'(value_ps) / real'(CLK_PS));
  endfunction

  // Read of ID or of the LAMBDA entry, with rst_n falling every read_step_ps from 1 ns before the setup edge to
  // 1 ns after the edge that completes the access without reset
  task automatic read_sweep(input kind_t kind);
    logic [31:0] expected;
    longint span_ps;
    start_sweep();
    for (int p = 0; p < phases; p++) begin
      reference(kind, phase_list[p], periods_of[kind][p]);
      span_ps = periods_of[kind][p] * PCLK_PS;
      expected = kind == ID_READ ? ID_VALUE : {11'd0, entry_value};
      start_phase();
      for (longint planned = -990; planned <= span_ps + 1010; planned += read_step_ps) begin
        case_text = $sformatf("%s, phase %0d ps, rst_n %0d ps before the edge that completes it uncut",
                              kind_names[kind], phase_list[p], planned);
        run_case(kind, phase_list[p], 1'b1, span_ps - planned, 32'd0);
        if (case_complete_ps < 0)
          continue;
        if (case_error === 1'b0 && case_rdata === expected) begin
          clean_cases++;
        end else if (case_error === 1'b1 && case_rdata === 32'd0) begin
          error_cases++;
        end else begin
          other_cases++;
          report_fault(READ_ANSWER, $sformatf("read returned %h with apb_pslverr %b, expected %h or zero with it",
                                              case_rdata, case_error, expected));
        end
        note_lead(case_error, case_complete_ps - (case_setup_ps + span_ps - planned));
      end
      longest_clean[kind][p] = phase_longest_clean;
      shortest_error[kind][p] = phase_shortest_error;
    end
    $display("sweep %s: %0d phases, %0d cases: %0d with the data, %0d with zero and apb_pslverr, %0d other%s",
             kind_names[kind], phases, clean_cases + error_cases + other_cases, clean_cases, error_cases, other_cases,
             sweep_faults());
  endtask

  // Write of the LAMBDA entry cut fall_ps after the setup edge, judged on the entry read back after the reset. A write
  // that completes without apb_pslverr was performed. One that completes with it was performed if the core had
  // acknowledged it before the reset, and must otherwise leave the entry unchanged.
  int pattern_count = 1;

  task automatic cut_write(input longint phase_ps, input longint fall_ps);
    logic completed;
    logic error;
    longint lead_ps;
    logic [20:0] old_entry;
    logic [20:0] new_entry;
    logic [20:0] read_back;
    logic performed;
    old_entry = entry_value;
    new_entry = 21'(pattern_count * 24571 + 4660);
    pattern_count++;
    if (new_entry == old_entry)
      new_entry = ~new_entry;
    run_case(ENTRY_WRITE, phase_ps, 1'b1, fall_ps, {11'd0, new_entry});
    completed = case_complete_ps >= 0;
    error = case_error;
    lead_ps = case_complete_ps - (case_setup_ps + fall_ps);
    performed = acknowledged;
    read_entry(read_back);
    entry_value = read_back;
    if (!completed)
      return;
    note_lead(error, lead_ps);
    if (error === 1'b0 && read_back === new_entry) begin
      clean_cases++;
    end else if (error === 1'b1 && !performed && read_back === old_entry) begin
      error_cases++;
    end else if (error === 1'b1 && performed && read_back === new_entry) begin
      performed_cases++;
    end else begin
      other_cases++;
      report_fault(WRITE_OUTCOME, $sformatf("write of %h over %h completed with apb_pslverr %b, %s, entry now %h",
                                            new_entry, old_entry, error,
                                            performed ? "acknowledged" : "never acknowledged", read_back));
    end
  endtask

  task automatic write_summary(input string name);
    string counts;
    counts = $sformatf("%0d written, %0d not performed with apb_pslverr, ", clean_cases, error_cases);
    counts = {counts, $sformatf("%0d performed before the reset with apb_pslverr, %0d other", performed_cases,
                                other_cases)};
    $display("sweep %s: %0d phases, %0d cases: %s%s", name, phases,
             clean_cases + error_cases + performed_cases + other_cases, counts, sweep_faults());
  endtask

  // Write with rst_n falling every write_step_ps across the whole access
  task automatic write_sweep();
    longint span_ps;
    start_sweep();
    job_stall = 0;
    for (int p = 0; p < phases; p++) begin
      reference(ENTRY_WRITE, phase_list[p], periods_of[ENTRY_WRITE][p]);
      span_ps = periods_of[ENTRY_WRITE][p] * PCLK_PS;
      start_phase();
      for (longint planned = -990; planned <= span_ps + 1010; planned += write_step_ps) begin
        case_text = $sformatf("LAMBDA write, phase %0d ps, rst_n %0d ps before the edge that completes it uncut",
                              phase_list[p], planned);
        cut_write(phase_list[p], span_ps - planned);
      end
      longest_clean[ENTRY_WRITE][p] = phase_longest_clean;
      shortest_error[ENTRY_WRITE][p] = phase_shortest_error;
    end
    write_summary("LAMBDA write");
  endtask

  // Write with rst_n falling in each clk cycle from 8 before to 16 after the one that takes the request, early and
  // late in the cycle, with the table free and with two job reads ahead of the access
  task automatic pending_sweep();
    int periods;
    start_sweep();
    for (int stall = 0; stall <= 2; stall += 2) begin
      job_stall = stall;
      for (int p = 0; p < phases; p++) begin
        reference(ENTRY_WRITE, phase_list[p], periods);
        if (periods != periods_of[ENTRY_WRITE][p])
          $display("note: phase %0d ps, the write completes %0d periods after the setup edge with %0d job reads ahead",
                   phase_list[p], periods, stall);
        phase_longest_clean = longest_clean[ENTRY_WRITE][p];
        phase_shortest_error = shortest_error[ENTRY_WRITE][p];
        for (int cycle = -8; cycle <= 16; cycle++) begin
          for (longint point = 117; point < CLK_PS; point += 340) begin
            case_text = $sformatf("LAMBDA write, phase %0d ps, %0d job reads, rst_n %0d ps into cycle %0d of the take",
                                  phase_list[p], stall, point, cycle);
            cut_write(phase_list[p], take_delay_ps + cycle * CLK_PS + point);
          end
        end
        longest_clean[ENTRY_WRITE][p] = phase_longest_clean;
        shortest_error[ENTRY_WRITE][p] = phase_shortest_error;
      end
    end
    job_stall = 0;
    write_summary("LAMBDA write around pending");
  endtask

  // Boundary of some kinds over every phase, and whether one pclk edge before the completing edge decides it
  task automatic report_boundary(input string name, input int first_kind, input int last_kind);
    longint longest;
    longint shortest;
    longint longest_low;
    longint shortest_high;
    int periods_low;
    int periods_high;
    int edges;
    longest = -NEVER_PS;
    longest_low = NEVER_PS;
    shortest = NEVER_PS;
    shortest_high = -NEVER_PS;
    periods_low = APB_BOUND;
    periods_high = 0;
    for (int kind = first_kind; kind <= last_kind; kind++) begin
      for (int p = 0; p < phases; p++) begin
        $display("phase %s, %0d ps: uncut at P%0d, no apb_pslverr up to %s, apb_pslverr from %s",
                 kind_names[kind], phase_list[p], periods_of[kind][p], ns(longest_clean[kind][p]),
                 ns(shortest_error[kind][p]));
        longest = longest_clean[kind][p] > longest ? longest_clean[kind][p] : longest;
        longest_low = longest_clean[kind][p] < longest_low ? longest_clean[kind][p] : longest_low;
        shortest = shortest_error[kind][p] < shortest ? shortest_error[kind][p] : shortest;
        shortest_high = shortest_error[kind][p] > shortest_high ? shortest_error[kind][p] : shortest_high;
        periods_low = periods_of[kind][p] < periods_low ? periods_of[kind][p] : periods_low;
        periods_high = periods_of[kind][p] > periods_high ? periods_of[kind][p] : periods_high;
      end
    end
    $display("boundary %s: uncut accesses complete at P%0d to P%0d", name, periods_low, periods_high);
    $display("boundary %s: no apb_pslverr with rst_n falling up to %s before the completing edge", name,
             ns(longest));
    $display("boundary %s: apb_pslverr with rst_n falling from %s before it", name, ns(shortest));
    $display("boundary %s: by phase, up to %0.3f to %0.3f ns and from %0.3f to %0.3f ns", name,
             real'(longest_low) / 1000.0, real'(longest) / 1000.0, real'(shortest) / 1000.0,
             real'(shortest_high) / 1000.0);
    edges = int'(longest / PCLK_PS) + 1;
    if (longest > 0 && shortest < NEVER_PS && edges * PCLK_PS < shortest) begin
      $display("boundary %s: exact in pclk edges at every phase, apb_pslverr exactly when rst_n is already low", name);
      $display("boundary %s: at the pclk edge %0d periods before the completing edge (P%0d when it ends at P%0d)",
               name, edges, periods_high - edges, periods_high);
    end else begin
      $display("boundary %s: not exact in pclk edges, the outcomes overlap from %s to %s by phase", name,
               ns(shortest), ns(longest));
    end
  endtask

  // Run
  initial begin
    int total;
    logic [20:0] value;
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("phase_step_ps=%d", phase_step_ps));
    void'($value$plusargs("read_step_ps=%d", read_step_ps));
    void'($value$plusargs("write_step_ps=%d", write_step_ps));
    if (phases < 1 || phases > MAX_PHASES || phase_step_ps % 20 != 0 || read_step_ps % 20 != 0 ||
        write_step_ps % 20 != 0 || read_step_ps <= 0 || write_step_ps <= 0)
      $fatal(1, "regs_reset: phases 1 to %0d, and steps in multiples of 20 ps", MAX_PHASES);
    for (int p = 0; p < phases; p++)
      phase_list[p] = (7 + p * phase_step_ps) % CLK_PS;
    $display("regs_reset: clk %0d ps, pclk %0d ps, rst_n low for %0d ps", CLK_PS, PCLK_PS, CORE_RESET_PS);
    $display("regs_reset: setup edge (P0) %0d ps after a rising clk edge and on, %0d phases %0d ps apart",
             phase_list[0], phases, phase_step_ps);

    #(APB_RESET_PS + 3);
    presetn = 1'b1;
    #(CORE_RESET_PS - APB_RESET_PS);
    rst_n = 1'b1;

    // Known entry
    entry_value = 21'h0aaaa;
    case_text = "first write";
    run_case(ENTRY_WRITE, 7, 1'b0, 0, {11'd0, entry_value});
    read_entry(value);
    if (value !== entry_value)
      report_fault(UNCUT_ACCESS, $sformatf("LAMBDA[%0d] reads %h after a write of %h", ENTRY_QP, value, entry_value));

    read_sweep(ID_READ);
    read_sweep(ENTRY_READ);
    write_sweep();
    pending_sweep();

    report_boundary("reads", int'(ID_READ), int'(ENTRY_READ));
    report_boundary("writes", int'(ENTRY_WRITE), int'(ENTRY_WRITE));

    total = 0;
    for (int check = 0; check < CHECKS; check++) begin
      total += faults[check];
      if (faults[check] != 0)
        $display("FAIL %s: %0d times", check_names[check], faults[check]);
    end
    if (total != 0)
      $error("regs_reset: %0d faults", total);
    $display("regs_reset: %0d faults at %0d ns, %s", total, $time / 1000, total != 0 ? "FAIL" : "PASS");
    $finish;
  end

endmodule
