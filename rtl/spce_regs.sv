// Register file, core side.
// An APB request arrives as a level with its address, write flag and data held stable, so only the request is
// synchronized. The core copies the request, performs it and raises the acknowledge with the read data and error flag,
// which it holds until the request falls. While the core is in reset it takes no request and performs none, and the
// read data and error flag hold still, since the APB side may still be taking them. A request that is already high when
// the core leaves reset is answered with an error and not performed. The jobs read the lambda macro too. A job's read
// goes first, and an APB access to the table waits for a free cycle.
module spce_regs (
  input  logic        clk,
  input  logic        rst,

  // Request from the APB side, held while apb_req is high
  input  logic        apb_req,
  input  logic [9:0]  apb_addr,
  input  logic        apb_write,
  input  logic [23:0] apb_wdata,
  output logic        apb_ack,
  output logic [31:0] apb_rdata,
  output logic        apb_err,

  // Lambda read of an accepted job, with its data on lambda_rdata in the next cycle
  input  logic        lambda_read,
  input  logic [5:0]  lambda_qp,
  output logic [20:0] lambda_rdata,

  // Status
  input  logic        busy,
  input  logic        ref_fill_half,
  input  logic        src_fill_half,
  input  logic [3:0]  results_waiting,
  input  logic        result_done,

  // Settings, with the coefficients as they were when the running group started
  input  logic        group_start,
  output logic        job_enable,
  output logic [7:0]  k_sse,
  output logic [15:0] k_ssim,
  output logic [19:0] c1,
  output logic [23:0] c2
);

  localparam logic [31:0] IDENTITY = 32'h53504345;

  // Request handshake
  logic        req_sync;
  logic        seen_low;
  logic        pending;
  logic        table_read;
  logic [9:0]  addr_q;
  logic        write_q;
  logic [23:0] wdata_q;

  spce_sync u_req_sync (
    .clk      (clk),
    .data_in  (apb_req),
    .data_out (req_sync)
  );

  wire take = req_sync && !apb_ack && !pending && !table_read && !rst;

  always_ff @(posedge clk) begin
    if (take) begin
      addr_q <= apb_addr;
      write_q <= apb_write;
      wdata_q <= apb_wdata;
    end
  end

  // Registers
  logic        ctrl_q;
  logic [7:0]  k_sse_q;
  logic [15:0] k_ssim_q;
  logic [19:0] c1_q;
  logic [23:0] c2_q;
  logic [31:0] results_q;

  wire is_table = addr_q[9:6] == 4'b0100;
  wire table_go = pending && is_table && !lambda_read && !rst;
  wire reg_go = pending && !is_table && !rst;

  logic        reg_error;
  logic [31:0] reg_rdata;

  always_comb begin
    reg_error = 1'b0;
    reg_rdata = 32'd0;
    case (addr_q)
      10'd0: begin
        reg_rdata = IDENTITY;
        reg_error = write_q;
      end
      10'd1: reg_rdata = {31'd0, ctrl_q};
      10'd2: begin
        reg_rdata = {24'd0, results_waiting, 1'b0, src_fill_half, ref_fill_half, busy};
        reg_error = write_q;
      end
      10'd3: begin
        reg_rdata = results_q;
        reg_error = write_q;
      end
      10'd4: reg_rdata = {24'd0, k_sse_q};
      10'd5: reg_rdata = {16'd0, k_ssim_q};
      10'd6: reg_rdata = {12'd0, c1_q};
      10'd7: reg_rdata = {8'd0, c2_q};
      default: reg_error = 1'b1;
    endcase
  end

  wire reg_write = reg_go && write_q && !reg_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_q <= 1'b1;
      k_sse_q <= 8'd64;
      k_ssim_q <= 16'd256;
      c1_q <= 20'd428658;
      c2_q <= 24'd3857925;
    end else if (reg_write) begin
      case (addr_q[2:0])
        3'd1:    ctrl_q <= wdata_q[0];
        3'd4:    k_sse_q <= wdata_q[7:0];
        3'd5:    k_ssim_q <= wdata_q[15:0];
        3'd6:    c1_q <= wdata_q[19:0];
        default: c2_q <= wdata_q[23:0];
      endcase
    end
  end

  assign job_enable = ctrl_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      results_q <= 32'd0;
    end else if (result_done) begin
      results_q <= results_q + 32'd1;
    end
  end

  // A group is scored under the coefficients it started with
  always_ff @(posedge clk) begin
    if (rst) begin
      k_sse <= 8'd64;
      k_ssim <= 16'd256;
      c1 <= 20'd428658;
      c2 <= 24'd3857925;
    end else if (group_start) begin
      k_sse <= k_sse_q;
      k_ssim <= k_ssim_q;
      c1 <= c1_q;
      c2 <= c2_q;
    end
  end

  // Lambda table
  logic [20:0] table_rdata;

  spce_sram_64x21 u_lambda (
    .clk   (clk),
    .ce    (lambda_read || table_go),
    .we    (!lambda_read && write_q),
    .addr  (lambda_read ? lambda_qp : addr_q[5:0]),
    .wdata (wdata_q[20:0]),
    .rdata (table_rdata)
  );

  assign lambda_rdata = table_rdata;

  // Access and acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_low <= 1'b0;
      pending <= 1'b0;
      table_read <= 1'b0;
      apb_ack <= 1'b0;
    end else begin
      if (!req_sync) begin
        seen_low <= 1'b1;
      end

      if (take) begin
        pending <= seen_low;
        apb_ack <= !seen_low;
      end else if (reg_go) begin
        pending <= 1'b0;
        apb_ack <= 1'b1;
      end else if (table_go) begin
        pending <= 1'b0;
        table_read <= !write_q;
        apb_ack <= write_q;
      end else if (table_read) begin
        table_read <= 1'b0;
        apb_ack <= 1'b1;
      end else if (!req_sync) begin
        apb_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      // held
    end else if (take && !seen_low) begin
      apb_err <= 1'b1;
      apb_rdata <= 32'd0;
    end else if (reg_go) begin
      apb_err <= reg_error;
      apb_rdata <= reg_error ? 32'd0 : reg_rdata;
    end else if (table_go) begin
      apb_err <= 1'b0;
      apb_rdata <= 32'd0;
    end else if (table_read) begin
      apb_rdata <= {11'd0, table_rdata};
    end
  end

endmodule
