// Every divisor through spce_recip, against the reciprocal as the interface document defines it
`timescale 1ns/1ps

module recip_tb;

  logic        clk = 1'b0;
  logic [14:0] mantissa;
  logic [14:0] reciprocal;

  always #0.34 clk = ~clk;

  spce_recip u_recip (
    .clk        (clk),
    .mantissa   (mantissa),
    .reciprocal (reciprocal)
  );

  // R = (T * (2^25 - m * T)) >> 17 with T = floor((131201 + 2x) / (258 + 4x)) and x = (m >> 9) mod 64
  function automatic longint expected_reciprocal(longint m);
    longint x;
    longint t;
    x = (m >> 9) % 64;
    t = (131201 + 2 * x) / (258 + 4 * x);
    return (t * ((longint'(1) << 25) - m * t)) >> 17;
  endfunction

  // Two stages: the result for the divisor taken at one edge is read after the next
  initial begin
    int      errors;
    int      spoil;
    longint  queue [$];
    errors = 0;
    spoil = $test$plusargs("spoil") ? 12345 : -1;
    for (int m = 32768; m < 65536 + 1; m++) begin
      mantissa = m < 65536 ? 15'(m) : 15'd0;
      queue.push_back(m);
      @(posedge clk);
      #0.05;
      if (queue.size() == 2) begin
        longint checked;
        longint want;
        checked = queue.pop_front();
        want = expected_reciprocal(checked);
        if (checked == 32768 + spoil) begin
          want = want + 1;
        end
        if (want < 32768 || want > 65535 || {1'b1, reciprocal} != 16'(want)) begin
          if (errors < 10) begin
            $display("divisor %0d: reciprocal %0d, expected %0d", checked, {1'b1, reciprocal}, want);
          end
          errors++;
        end
      end
    end
    $display("spce_recip: 32768 divisors, %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "reciprocal test failed");
    end
    $finish;
  end

endmodule
