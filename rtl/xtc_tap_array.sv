// Nine-tap multiply array

module xtc_tap_array
  import xtc_pkg::*;
#(
  parameter bit RAW_FROM_ESTIMATE = 1
) (
  input  logic                               clk,
  input  logic                               product_clk,
  input  logic [3*(LANES+2)*EST_BITS-1:0]    window,
  input  logic [LANES*9*COEFF_BITS-1:0]      coeff,
  input  logic [LANES*RAW_BITS-1:0]          raw,
  input  logic [7:0]                         gain,
  input  logic                               load_gain,
  output logic [LANES*EST_BITS-1:0]          result,
  output logic [LANES*RAW_BITS-1:0]          result_raw,
  output logic                               gain_zero
);

  localparam int COLUMNS = LANES + 2;
  localparam int TAPS = 9;
  localparam int CENTRE = 4;

  typedef logic [EST_BITS-1:0] pixel_t;

  pixel_t               operand [LANES][TAPS];
  logic [COEFF_BITS-1:0] weight [LANES][TAPS];
  logic [15:0]          partial_high [LANES][TAPS];
  logic [15:0]          partial_low [LANES][TAPS];
  logic [22:0]          product [LANES][TAPS];
  logic [24:0]          sum_left [LANES];
  logic [24:0]          sum_right [LANES];
  logic [24:0]          sum_centre [LANES];
  logic [26:0]          sum_all [LANES];
  logic signed [27:0]   numerator [LANES];
  logic signed [16:0]   residual [LANES];
  logic signed [20:0]   gain_high [LANES];
  logic signed [20:0]   gain_low [LANES];
  logic signed [24:0]   correction [LANES];
  logic signed [18:0]   shifted [LANES];
  logic signed [19:0]   updated [LANES];
  pixel_t               centre [3:8][LANES];
  logic [RAW_BITS-1:0]  raw_delay [6:8][LANES];
  logic [RAW_BITS-1:0]  raw_now [LANES];
  logic [7:0]           gain_now;
  logic                 zero_delay [7:8];

  // Take tap t of lane l from row t / 3 and column l + t % 3
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int t = 0; t < TAPS; t++) begin
        operand[lane][t] = window[((t/3)*COLUMNS + lane + t%3)*EST_BITS +: EST_BITS];
        weight[lane][t] = coeff[(lane*TAPS + t)*COEFF_BITS +: COEFF_BITS];
      end
    end
  end

  // Products, split at bit 7 of the estimate and added in the tap sum
  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int t = 0; t < TAPS; t++) begin
        partial_high[lane][t] <= weight[lane][t] * operand[lane][t][13:7];
        partial_low[lane][t] <= weight[lane][t] * operand[lane][t][6:0];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int t = 0; t < TAPS; t++) begin
        product[lane][t] = {partial_high[lane][t], 7'd0} + {7'd0, partial_low[lane][t]};
      end
    end
  end

  // Tap sum in three groups; the centre weighs 2048 - k4
  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum_left[lane] <= 25'(product[lane][0]) + 25'(product[lane][1]) + 25'(product[lane][2])
                      + 25'(product[lane][3]);
      sum_right[lane] <= 25'(product[lane][5]) + 25'(product[lane][6]) + 25'(product[lane][7])
                       + 25'(product[lane][8]);
      sum_centre[lane] <= {centre[3][lane], 11'd0} - 25'(product[lane][CENTRE]);
    end
  end

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum_all[lane] <= 27'(sum_left[lane]) + 27'(sum_right[lane]) + 27'(sum_centre[lane]);
    end
  end

  // Residual 4y - ((acc + 1024) >> 11), taken as one floor division of 4y * 2048 + 1023 - acc
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (RAW_FROM_ESTIMATE) begin
        raw_now[lane] = centre[5][lane][EST_BITS-1:2];
      end else begin
        raw_now[lane] = raw[lane*RAW_BITS +: RAW_BITS];
      end
      numerator[lane] = $signed({2'b00, raw_now[lane], 13'd1023}) - $signed({1'b0, sum_all[lane]});
    end
  end

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      residual[lane] <= numerator[lane][27:11];
    end
  end

  // Gain product, split into the two nibbles of the gain
  always_ff @(posedge clk) begin
    if (load_gain) begin
      gain_now <= gain;
    end
    zero_delay[7] <= gain_now == 8'd0;
    zero_delay[8] <= zero_delay[7];
  end

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      gain_high[lane] <= residual[lane] * $signed({1'b0, gain_now[7:4]});
      gain_low[lane] <= residual[lane] * $signed({1'b0, gain_now[3:0]});
    end
  end

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      correction[lane] <= $signed({gain_high[lane], 4'd0}) + $signed({{4{gain_low[lane][20]}}, gain_low[lane]});
    end
  end

  // Centre estimate and raw sample along the pipeline
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      centre[3][lane] <= window[(COLUMNS + lane + 1)*EST_BITS +: EST_BITS];
      for (int stage = 4; stage <= 8; stage++) begin
        centre[stage][lane] <= centre[stage-1][lane];
      end
      raw_delay[6][lane] <= raw_now[lane];
      raw_delay[7][lane] <= raw_delay[6][lane];
      raw_delay[8][lane] <= raw_delay[7][lane];
    end
  end

  // Shift, add to the centre estimate and clamp. A gain of 0 passes the estimate through.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      shifted[lane] = 19'(correction[lane] >>> 6);
      updated[lane] = $signed({6'd0, centre[8][lane]}) + shifted[lane];
      if (zero_delay[8]) begin
        result[lane*EST_BITS +: EST_BITS] = centre[8][lane];
      end else if (updated[lane] < 0) begin
        result[lane*EST_BITS +: EST_BITS] = '0;
      end else if (updated[lane] > 20'sd16383) begin
        result[lane*EST_BITS +: EST_BITS] = '1;
      end else begin
        result[lane*EST_BITS +: EST_BITS] = updated[lane][EST_BITS-1:0];
      end
      result_raw[lane*RAW_BITS +: RAW_BITS] = raw_delay[8][lane];
    end
  end

  assign gain_zero = gain_now == 8'd0 && zero_delay[7] && zero_delay[8];

endmodule
