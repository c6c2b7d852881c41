// Window line addresses and row select for each round.
// Line k of the round's window is read at step 3k (steps 0 to 15 after the round start), and two steps later the row
// select passes its rows to the broadcast register, one a step. The row select runs two steps behind the reads, so it
// overlaps the next round's first reads.
module spce_window_addr (
  input  logic       clk,
  input  logic       rst,

  // Round bundle, held by job control for the whole round
  input  logic       rnd_start,
  input  logic       rnd_valid,
  input  logic       rnd_win_half,
  input  logic [3:0] rnd_win_slot,
  input  logic       rnd_win_free,

  // Line reads
  output logic       line_read,
  output logic       line_half,
  output logic [6:0] line_addr,

  // Row select
  output logic       row_load,
  output logic [1:0] row_select,

  // The window half is free after the round's last read
  output logic       free_valid,
  output logic       free_half
);

  // Read steps
  logic       active;
  logic [3:0] step;
  logic [2:0] line;
  logic [1:0] row_in_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (rnd_start) begin
      active <= rnd_valid;
    end else if (step == 4'd15) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rnd_start) begin
      step <= 4'd1;
      line <= 3'd0;
      row_in_line <= 2'd1;
    end else begin
      step <= step + 4'd1;
      row_in_line <= row_in_line + 2'd1;
      if (row_in_line == 2'd2) begin
        row_in_line <= 2'd0;
        line <= line + 3'd1;
      end
    end
  end

  // Step 0 is the round start itself, before the step registers have loaded
  wire       reading = rnd_start ? rnd_valid : active;
  wire [2:0] read_line = rnd_start ? 3'd0 : line;
  wire [1:0] read_row = rnd_start ? 2'd0 : row_in_line;

  assign line_read = reading && read_row == 2'd0;
  assign line_half = rnd_win_half;
  assign line_addr = {rnd_win_slot, read_line};

  // Row select, two steps behind the reads
  logic       load_delay [2];
  logic [1:0] select_delay [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_delay[0] <= 1'b0;
      load_delay[1] <= 1'b0;
    end else begin
      load_delay[0] <= reading;
      load_delay[1] <= load_delay[0];
    end
  end

  always_ff @(posedge clk) begin
    select_delay[0] <= read_row;
    select_delay[1] <= select_delay[0];
  end

  assign row_load = load_delay[1];
  assign row_select = select_delay[1];

  // Half release
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= active && step == 4'd15 && rnd_win_free;
    end
  end

  always_ff @(posedge clk) begin
    free_half <= rnd_win_half;
  end

endmodule
