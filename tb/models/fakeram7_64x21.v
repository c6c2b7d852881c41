// Behavioural model of the fakeram7_64x21 macro: read data one cycle after ce, and a write replaces the word
module fakeram7_64x21 (
  output reg [20:0] rd_out,
  input      [5:0] addr_in,
  input            we_in,
  input      [20:0] wd_in,
  input            clk,
  input            ce_in
);

  reg [20:0] mem [0:63];

  // Read data is undefined in a cycle without a read, as on the macro
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {21{1'bx}};
    end
  end

endmodule
