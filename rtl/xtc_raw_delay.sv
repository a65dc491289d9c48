// Raw line delay

module xtc_raw_delay
  import xtc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic [LANES*RAW_BITS-1:0] in_raw,
  input  logic [9:0]                write_beat,
  input  logic [9:0]                read_beat,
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

  // Collect two beats into a RAM word
  always_ff @(posedge clk) begin
    hold_odd <= in_raw;
    hold_even <= hold_odd;
  end

  // Keep word k at address k + 1, written on even write beats and read on odd read beats before its write
  assign write_enable = write_beat[0] == 1'b0 && write_beat != 10'd0;
  assign read_enable = read_beat[0] == 1'b1;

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
    .address    (write_enable ? write_beat[8:1] : read_beat[8:1] + 8'd1),
    .write_data ({16'd0, hold_odd, hold_even}),
    .read_data  (read_data),
    .bist       (bist_line),
    .bist_fail  (bist_fail)
  );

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

  assign raw = delay[2];

endmodule
