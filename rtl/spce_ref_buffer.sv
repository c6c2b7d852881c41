// Reference window buffer: 8 banks x 2 halves of 128x64 macros.
// The fill writes windows in order into the fill half, 12 beats a window, half a line a beat. A half closes when it
// holds 16 windows, or earlier when the waiting job's window in it is complete and the other half is free, and the
// fill then moves to the other half. Jobs read closed halves only, a line of all 8 banks at a time, and the row select
// passes one 16-sample row a cycle to the broadcast register. A half is freed after its last job's pass-2 reads.
module spce_ref_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Reference fill port
  input  logic         ref_valid,
  input  logic [255:0] ref_data,
  output logic         ref_ready,

  // Window of the waiting job
  input  logic         job_waiting,
  input  logic         job_accept,
  output logic         win_ready,
  output logic         win_half,
  output logic [3:0]   win_slot,
  output logic         win_last,

  // Line reads and row select
  input  logic         line_read,
  input  logic         line_half,
  input  logic [6:0]   line_addr,
  input  logic         row_load,
  input  logic [1:0]   row_select,
  input  logic         free_valid,
  input  logic         free_half,

  // Row broadcast
  output logic         row_valid,
  output logic [159:0] row_data,

  output logic         fill_half
);

  // Half states
  logic       closed [2];
  logic [4:0] count [2];
  logic [3:0] beat;
  logic       check;
  logic       ready_q;

  wire        fire = ref_valid && ref_ready;
  wire [4:0]  fill_count = count[fill_half];
  wire        other_free = !closed[~fill_half];
  wire        window_done = fire && beat == 4'd11;

  // The waiting job's window is complete in the fill half, so that half can close early
  wire early_close = job_waiting && win_half == fill_half && {1'b0, win_slot} < fill_count && other_free;
  wire want_close = beat == 4'd0 && !closed[fill_half] && (fill_count == 5'd16 || early_close);

  assign ref_ready = ready_q & ~rst;

  // Closing is decided in a cycle with ready low, so no beat can arrive in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      closed[0] <= 1'b0;
      closed[1] <= 1'b0;
      count[0] <= 5'd0;
      count[1] <= 5'd0;
      fill_half <= 1'b0;
      beat <= 4'd0;
      check <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (free_valid) begin
        closed[free_half] <= 1'b0;
        count[free_half] <= 5'd0;
      end

      if (check) begin
        check <= 1'b0;
        if (want_close) begin
          closed[fill_half] <= 1'b1;
          fill_half <= ~fill_half;
          ready_q <= other_free;
        end else begin
          ready_q <= 1'b1;
        end
      end else if (fire) begin
        beat <= beat + 4'd1;
        if (window_done) begin
          beat <= 4'd0;
          count[fill_half] <= fill_count + 5'd1;
          check <= 1'b1;
          ready_q <= 1'b0;
        end
      end else if (want_close) begin
        check <= 1'b1;
        ready_q <= 1'b0;
      end else begin
        ready_q <= !closed[fill_half];
      end
    end
  end

  // Job window pointer
  logic       read_half;
  logic [3:0] read_slot;

  assign win_ready = closed[read_half];
  assign win_half = read_half;
  assign win_slot = read_slot;
  assign win_last = {1'b0, read_slot} == count[read_half] - 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_half <= 1'b0;
      read_slot <= 4'd0;
    end else if (job_accept) begin
      read_slot <= read_slot + 4'd1;
      if (win_last) begin
        read_half <= ~read_half;
        read_slot <= 4'd0;
      end
    end
  end

  // Fill register
  // The beat register loads whenever ready is high, so the port only reaches the clock gate through a register.
  logic         fill_clock;
  logic [255:0] fill_data;
  logic [1:0]   write_lower;
  logic [1:0]   write_upper;
  logic [6:0]   write_addr;

  spce_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_data <= ref_data;
  end

  // Write strobes by half and by half-line, so that each macro's enable comes from a register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_lower <= 2'b00;
      write_upper <= 2'b00;
    end else begin
      write_lower[0] <= fire && !fill_half && !beat[0];
      write_lower[1] <= fire && fill_half && !beat[0];
      write_upper[0] <= fire && !fill_half && beat[0];
      write_upper[1] <= fire && fill_half && beat[0];
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      write_addr <= {fill_count[3:0], beat[3:1]};
    end
  end

  // Macros
  logic [63:0] bank_rdata [8][2];
  logic        read_valid;
  logic        read_half_q;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic       write_here;
      logic       read_here;

      assign write_here = b >= 4 ? write_upper[h] : write_lower[h];
      assign read_here = line_read && line_half == h;

      spce_sram_128x64 u_sram (
        .clk   (clk),
        .ce    (write_here || read_here),
        .we    (write_here),
        .addr  (write_here ? write_addr : line_addr),
        .wdata (fill_data[64*(b%4) +: 64]),
        .rdata (bank_rdata[b][h])
      );
    end
  end

  // Line read register
  // Macro outputs are only defined in the cycle after a read, so the register loads in that cycle alone. It keeps
  // columns 0 to 15 of the line's three rows, the only samples that a candidate reads.
  logic         line_clock;
  logic [511:0] line_word;
  logic [159:0] line_row [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= line_read;
    end
  end

  always_ff @(posedge clk) begin
    read_half_q <= line_half;
  end

  spce_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  for (genvar b = 0; b < 8; b++) begin : g_line
    assign line_word[64*b +: 64] = read_half_q ? bank_rdata[b][1] : bank_rdata[b][0];
  end

  always_ff @(posedge line_clock) begin
    for (int r = 0; r < 3; r++) begin
      line_row[r] <= line_word[170*r +: 160];
    end
  end

  // Row broadcast register
  logic row_clock;

  spce_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    case (row_select)
      2'd1:    row_data <= line_row[1];
      2'd2:    row_data <= line_row[2];
      default: row_data <= line_row[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= row_load;
    end
  end

endmodule
