// APB3 slave on pclk.
// Each access is carried to the core as a four-phase request: the request rises with the address, write flag and data
// held, the core answers with the acknowledge, the access completes and the request falls, and a new request waits for
// the acknowledge to fall. While the core is in reset, seen here through its own synchronizer, an access completes in
// its second cycle with an error, and a request in progress is completed with an error.
module spce_apb (
  input  logic        pclk,
  input  logic        rst,
  input  logic        core_rst_n,

  // APB3
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Request to the core
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [23:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  logic core_rst;
  logic ack_sync;
  logic ready_q;

  spce_reset_sync u_core_reset (
    .clk     (pclk),
    .reset_n (core_rst_n),
    .reset   (core_rst)
  );

  spce_sync u_ack_sync (
    .clk      (pclk),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  wire access = apb_psel && apb_penable && !ready_q;

  assign apb_pready = ready_q & ~rst;

  always_ff @(posedge pclk) begin
    if (rst) begin
      req <= 1'b0;
      ready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      ready_q <= 1'b0;
      if (req) begin
        if (core_rst || ack_sync) begin
          req <= 1'b0;
          ready_q <= 1'b1;
          apb_pslverr <= core_rst || ack_err;
          apb_prdata <= core_rst || ack_err ? 32'd0 : ack_rdata;
        end
      end else if (access) begin
        if (core_rst) begin
          ready_q <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= 32'd0;
        end else if (!ack_sync) begin
          req <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (access && !req) begin
      req_addr <= apb_paddr[11:2];
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata[23:0];
    end
  end

endmodule
