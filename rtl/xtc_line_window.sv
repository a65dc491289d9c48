// Line buffers and tap window

module xtc_line_window
  import xtc_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic [LANES*EST_BITS-1:0]          in_est,
  input  logic [BEAT_BITS-1:0]               write_beat,
  input  logic                               write_end,
  input  logic [BEAT_BITS-1:0]               read_beat,
  input  logic                               read_end,
  input  logic [BEAT_BITS-1:0]               read_beats,
  input  logic                               read_first,
  input  logic                               read_last,
  input  bist_port_t                         bist_line0,
  input  bist_port_t                         bist_line1,
  output logic [1:0]                         bist_fail,
  output logic [3*(LANES+2)*EST_BITS-1:0]    window
);

  localparam int COLUMNS = LANES + 2;
  localparam int WORD_BITS = 4 * EST_BITS;

  typedef logic [EST_BITS-1:0] pixel_t;

  logic [LANES*EST_BITS-1:0] hold_odd;
  logic [LANES*EST_BITS-1:0] hold_even;
  logic [WORD_BITS-1:0]      write_word;
  logic [WORD_BITS-1:0]      cache_new;
  logic [WORD_BITS-1:0]      cache_old;
  logic [WORD_BITS-1:0]      current_new;
  logic [WORD_BITS-1:0]      current_old;
  logic [WORD_BITS-1:0]      read_new;
  logic [WORD_BITS-1:0]      read_old;
  logic [63:0]               read_data [2];
  logic                      last_written;
  logic                      read_newer;
  logic                      read_valid;
  logic                      write_enable;
  logic                      read_enable;
  logic [7:0]                write_address;
  logic [7:0]                read_address;
  logic                      ram_enable [2];
  logic                      ram_write [2];
  logic [7:0]                ram_address [2];
  logic                      reload;

  pixel_t feed [3][LANES];
  pixel_t shift [3][COLUMNS];
  pixel_t spare [3][LANES > 1 ? LANES - 1 : 1];
  pixel_t row [3][COLUMNS];
  pixel_t operand [3][COLUMNS];
  logic   first_column;
  logic   last_column;
  logic   top_reflect;
  logic   bottom_reflect;

  // Word 0 of the two stored lines stays in registers, because the next line needs it before its SOL is seen.
  // Rows r-2 and r-1 are fed from the RAM output on a read and from the held word otherwise.
  generate
    if (LANES == 1) begin : g_one_lane
      pixel_t hold [4];

      // Collect four pixels into a RAM word
      always_ff @(posedge clk) begin
        hold[3] <= in_est;
        for (int i = 0; i < 3; i++) begin
          hold[i] <= hold[i+1];
        end
      end

      assign write_word = {hold[3], hold[2], hold[1], hold[0]};

      always_ff @(posedge clk) begin
        if (write_beat == BEAT_BITS'(4)) begin
          cache_new <= write_word;
          cache_old <= cache_new;
        end
      end

      // Write words 1 and up on write beats 0 mod 4, and read both lines on read beats 3 mod 4
      assign write_enable = write_beat[1:0] == 2'd0 && write_beat >= BEAT_BITS'(8);
      assign write_address = write_beat[9:2] - 8'd1;
      assign read_enable = read_beat[1:0] == 2'd3 && read_beat < read_beats - BEAT_BITS'(1);
      assign read_address = read_beat[9:2] + 8'd1;

      // Take pixel b mod 4 of the word at read beat b
      always_comb begin
        if (read_valid) begin
          feed[0][0] = read_old[0 +: EST_BITS];
          feed[1][0] = read_new[0 +: EST_BITS];
        end else begin
          feed[0][0] = current_old[read_beat[1:0]*EST_BITS +: EST_BITS];
          feed[1][0] = current_new[read_beat[1:0]*EST_BITS +: EST_BITS];
        end
        feed[2][0] = in_est;
      end
    end else begin : g_two_lane
      // Collect two beats into a RAM word
      always_ff @(posedge clk) begin
        hold_odd <= in_est;
        hold_even <= hold_odd;
      end

      assign write_word = {hold_odd, hold_even};

      always_ff @(posedge clk) begin
        if (write_beat == 10'd2) begin
          cache_new <= write_word;
          cache_old <= cache_new;
        end
      end

      // Write words 1 and up on even write beats, and read both lines on odd read beats
      assign write_enable = write_beat[0] == 1'b0 && write_beat >= 10'd4;
      assign write_address = write_beat[8:1] - 8'd1;
      assign read_enable = read_beat[0] == 1'b1 && read_beat < read_beats - 10'd1;
      assign read_address = read_beat[8:1] + 8'd1;

      // Take pair b mod 2 of the word at read beat b
      always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (read_valid) begin
            feed[0][lane] = read_old[lane*EST_BITS +: EST_BITS];
            feed[1][lane] = read_new[lane*EST_BITS +: EST_BITS];
          end else if (read_beat[0]) begin
            feed[0][lane] = current_old[(LANES+lane)*EST_BITS +: EST_BITS];
            feed[1][lane] = current_new[(LANES+lane)*EST_BITS +: EST_BITS];
          end else begin
            feed[0][lane] = current_old[lane*EST_BITS +: EST_BITS];
            feed[1][lane] = current_new[lane*EST_BITS +: EST_BITS];
          end
          feed[2][lane] = in_est[lane*EST_BITS +: EST_BITS];
        end
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (reset) begin
      last_written <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (write_end) begin
        last_written <= !last_written;
      end
      read_valid <= read_enable;
    end
  end

  // Hold the RAM choice for the whole output line, because a narrower next frame's first line swaps the write side
  // while the frame before still reads its last line. Beat 1 is the first cycle after the write swap at zero blanking.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_newer <= 1'b0;
    end else if (read_beat == BEAT_BITS'(1)) begin
      read_newer <= last_written;
    end
  end

  // Read the oldest line before its word is overwritten. A write wins a clash.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      ram_write[i] = write_enable && (i != 0) != last_written;
      ram_enable[i] = read_enable || ram_write[i];
      ram_address[i] = ram_write[i] ? write_address : read_address;
    end
  end

  xtc_line_ram u_line0 (
    .clk        (clk),
    .reset      (reset),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data ({8'd0, write_word}),
    .read_data  (read_data[0]),
    .bist       (bist_line0),
    .bist_fail  (bist_fail[0])
  );

  xtc_line_ram u_line1 (
    .clk        (clk),
    .reset      (reset),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data ({8'd0, write_word}),
    .read_data  (read_data[1]),
    .bist       (bist_line1),
    .bist_fail  (bist_fail[1])
  );

  assign read_new = read_newer ? read_data[1][WORD_BITS-1:0] : read_data[0][WORD_BITS-1:0];
  assign read_old = read_newer ? read_data[0][WORD_BITS-1:0] : read_data[1][WORD_BITS-1:0];

  // Hold the word in use, and follow the cached word 0 between lines
  assign reload = read_beat == '0 || read_beat + BEAT_BITS'(1) == read_beats;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      current_new <= read_new;
      current_old <= read_old;
    end else if (reload) begin
      current_new <= cache_new;
      current_old <= cache_old;
    end
  end

  // Shift each row by a beat to hold the columns of output beat b and one either side
  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      shift[r][0] <= shift[r][LANES];
      shift[r][1] <= shift[r][LANES+1];
      for (int lane = 1; lane < LANES; lane++) begin
        shift[r][lane+1] <= spare[r][lane-1];
        spare[r][lane-1] <= feed[r][lane];
      end
      shift[r][COLUMNS-1] <= feed[r][0];
    end
  end

  always_ff @(posedge clk) begin
    first_column <= read_beat == BEAT_BITS'(1);
    last_column <= read_end;
    top_reflect <= read_first;
    bottom_reflect <= read_last;
  end

  // Reflect-101 at the frame's edges
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      row[0][c] = top_reflect ? shift[2][c] : shift[0][c];
      row[1][c] = shift[1][c];
      row[2][c] = bottom_reflect ? shift[0][c] : shift[2][c];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 1; c < COLUMNS - 1; c++) begin
        operand[r][c] <= row[r][c];
      end
      operand[r][0] <= first_column ? row[r][2] : row[r][0];
      operand[r][COLUMNS-1] <= last_column ? row[r][COLUMNS-3] : row[r][COLUMNS-1];
    end
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        window[(r*COLUMNS+c)*EST_BITS +: EST_BITS] = operand[r][c];
      end
    end
  end

endmodule
