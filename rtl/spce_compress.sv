// Carry-save adder tree: reduces ROWS rows (three or more) to a sum row and a carry row, modulo 2^WIDTH, with full
// adders only. Rows are taken three at a time in order, and the rows left over pass to the next level unchanged. The
// carry row's bit 0 is always zero, so it is left out.
module spce_compress #(
  parameter int ROWS = 8,
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:1] carry
);

  // Rows left after each level of 3:2 compression
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  localparam int LEVELS = 12;

  logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS+2];

  always_comb begin
    for (int k = 0; k < ROWS + 2; k++) begin
      level_rows[0][k] = k < ROWS ? rows[k] : '0;
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int k = 0; k < ROWS + 2; k++) begin
        level_rows[l+1][k] = '0;
      end
      for (int g = 0; g < ROWS / 3 + 1; g++) begin
        if (g < rows_at(l) / 3 && rows_at(l) > 2) begin
          level_rows[l+1][2*g] = level_rows[l][3*g] ^ level_rows[l][3*g+1] ^ level_rows[l][3*g+2];
          level_rows[l+1][2*g+1] = ((level_rows[l][3*g] & level_rows[l][3*g+1])
                                    | (level_rows[l][3*g] & level_rows[l][3*g+2])
                                    | (level_rows[l][3*g+1] & level_rows[l][3*g+2])) << 1;
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (rows_at(l) > 2 && k < rows_at(l) % 3) begin
          level_rows[l+1][2*(rows_at(l)/3) + k] = level_rows[l][3*(rows_at(l)/3) + k];
        end else if (rows_at(l) <= 2 && k < rows_at(l)) begin
          level_rows[l+1][k] = level_rows[l][k];
        end
      end
    end
    sum = level_rows[LEVELS][0];
    carry = level_rows[LEVELS][1][WIDTH-1:1];
  end

  // The last level compresses three rows, whose carry row starts at bit 1
  wire unused_carry = &{1'b0, level_rows[LEVELS][1][0]};

endmodule
