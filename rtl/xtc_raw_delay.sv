// Raw line delay

module xtc_raw_delay
  import xtc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic [LANES*RAW_BITS-1:0] in_raw,
  input  logic [BEAT_BITS-1:0]      write_beat,
  input  logic [BEAT_BITS-1:0]      read_beat,
  input  bist_port_t                bist_line,
  output logic                      bist_fail,
  output logic [LANES*RAW_BITS-1:0] raw
);

  localparam int WORD_BITS = 4 * RAW_BITS;

  logic [LANES*RAW_BITS-1:0] hold_odd;
  logic [LANES*RAW_BITS-1:0] hold_even;
  logic [63:0]               read_data;
  logic [WORD_BITS-1:0]      word;
  logic                      write_enable;
  logic                      read_enable;
  logic                      read_valid;
  logic                      first_pair;
  logic [LANES*RAW_BITS-1:0] delay [3];
  logic [WORD_BITS-1:0]      write_word;
  logic [7:0]                write_address;
  logic [7:0]                read_address;

  // Keep word k at address k + 1, written after its last sample and read before its write
  generate
    if (LANES == 1) begin : g_one_lane
      logic [RAW_BITS-1:0] hold [4];
      logic [1:0]          phase;

      // Collect four samples into a RAM word
      always_ff @(posedge clk) begin
        hold[3] <= in_raw;
        for (int i = 0; i < 3; i++) begin
          hold[i] <= hold[i+1];
        end
      end

      assign write_word = {hold[3], hold[2], hold[1], hold[0]};

      // Write on write beats 0 mod 4 and read on read beats 1 mod 4
      assign write_enable = write_beat[1:0] == 2'd0 && write_beat != '0;
      assign write_address = write_beat[9:2];
      assign read_enable = read_beat[1:0] == 2'd1;
      assign read_address = read_beat[9:2] + 8'd1;

      // Line the samples up with the window centre
      always_ff @(posedge clk) begin
        if (read_valid) begin
          word <= read_data[WORD_BITS-1:0];
          phase <= 2'd0;
        end else begin
          phase <= phase + 2'd1;
        end
        delay[0] <= word[phase*RAW_BITS +: RAW_BITS];
        delay[1] <= delay[0];
        delay[2] <= delay[1];
      end
    end else begin : g_two_lane
      // Collect two beats into a RAM word
      always_ff @(posedge clk) begin
        hold_odd <= in_raw;
        hold_even <= hold_odd;
      end

      assign write_word = {hold_odd, hold_even};

      // Write on even write beats and read on odd read beats
      assign write_enable = write_beat[0] == 1'b0 && write_beat != 10'd0;
      assign write_address = write_beat[8:1];
      assign read_enable = read_beat[0] == 1'b1;
      assign read_address = read_beat[8:1] + 8'd1;

      // Line the samples up with the window centre
      always_ff @(posedge clk) begin
        if (read_valid) begin
          word <= read_data[WORD_BITS-1:0];
        end
        first_pair <= read_valid;
        delay[0] <= first_pair ? word[0 +: LANES*RAW_BITS] : word[LANES*RAW_BITS +: LANES*RAW_BITS];
        delay[1] <= delay[0];
        delay[2] <= delay[1];
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable && !write_enable;
    end
  end

  xtc_line_ram u_line (
    .clk        (clk),
    .reset      (reset),
    .enable     (write_enable || read_enable),
    .write      (write_enable),
    .address    (write_enable ? write_address : read_address),
    .write_data ({16'd0, write_word}),
    .read_data  (read_data),
    .bist       (bist_line),
    .bist_fail  (bist_fail)
  );

  assign raw = delay[2];

endmodule
