// Jacobi correction stage

module xtc_stage
  import xtc_pkg::*;
#(
  parameter int STAGE = 1,
  parameter bit HAS_RAW_LINE = 0
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        halt,
  input  logic                        in_valid,
  input  logic                        in_sol,
  input  logic                        in_eof,
  input  logic [LANES*EST_BITS-1:0]   in_est,
  input  logic [LANES*RAW_BITS-1:0]   in_raw,
  input  settings_t                   in_settings,
  input  logic [11:0]                 in_period,
  output logic                        frame_start,
  output logic                        out_valid,
  output logic                        out_sol,
  output logic                        out_eof,
  output logic [LANES*EST_BITS-1:0]   out_est,
  output logic [LANES*RAW_BITS-1:0]   out_raw,
  output settings_t                   out_settings,
  output logic [11:0]                 out_period,
  output logic                        node_req,
  output logic [7:0]                  node_addr,
  input  logic                        node_gnt,
  input  logic                        node_valid,
  input  logic [NODE_BITS-1:0]        node_data,
  input  bist_port_t                  bist_line0,
  input  bist_port_t                  bist_line1,
  input  bist_port_t                  bist_raw,
  output logic [2:0]                  bist_fail,
  output logic                        stream_error,
  output logic                        fetch_error
);

  localparam int PIPE = 8;

  logic                              frame_clk;
  logic                              product_clk;
  logic                              idle;
  logic                              busy;
  logic                              control_busy;
  logic                              interp_busy;
  logic [LANES*EST_BITS-1:0]         estimate;
  settings_t                         input_set;
  settings_t                         emit_set;
  logic                              flush;
  logic                              input_toggle;
  logic                              emit_toggle;
  logic [LINE_BITS-1:0]              input_line;
  logic [LINE_BITS-1:0]              emit_line;
  logic [3:0]                        emit_last_interval;
  logic                              input_gain_zero;
  logic                              emit_gain_zero;
  logic                              tap_gain_zero;
  logic [BEAT_BITS-1:0]              write_beat;
  logic                              write_end;
  logic [BEAT_BITS-1:0]              read_beat;
  logic                              read_end;
  logic                              read_first;
  logic                              read_last;
  logic [3*(LANES+2)*EST_BITS-1:0]   window;
  logic [LANES*9*COEFF_BITS-1:0]     coeff;
  logic [LANES*RAW_BITS-1:0]         raw_centre;
  logic [LANES*EST_BITS-1:0]         result;
  logic [LANES*RAW_BITS-1:0]         result_raw;
  logic [7:0]                        emit_gain;
  logic [PIPE:1]                     pipe_valid;
  logic [PIPE:1]                     pipe_sol;
  logic [PIPE:1]                     pipe_eof;

  // BIST holds the stage idle as a reset does, but leaves the RAM wrappers' fail flags alone
  assign idle = reset || halt;

  // Open the frame gate from the first beat until the last line has drained, and while BIST runs
  xtc_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (idle || in_valid || busy),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  // Gain-0 gate over the coefficient and product registers
  xtc_clock_gate u_gain_gate (
    .clk       (frame_clk),
    .enable    (reset || !(input_gain_zero && emit_gain_zero && tap_gain_zero)),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  // Stage 1 starts from x = 4y
  generate
    if (STAGE == 1) begin : g_first
      always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
          estimate[lane*EST_BITS +: EST_BITS] = {in_raw[lane*RAW_BITS +: RAW_BITS], 2'b00};
        end
      end
    end else begin : g_later
      assign estimate = in_est;
    end
  endgenerate

  xtc_stage_control #(
    .STAGE (STAGE)
  ) u_control (
    .clk             (clk),
    .frame_clk       (frame_clk),
    .reset           (idle),
    .in_valid        (in_valid),
    .in_sol          (in_sol),
    .in_eof          (in_eof),
    .in_settings     (in_settings),
    .in_period       (in_period),
    .frame_start     (frame_start),
    .flush           (flush),
    .input_set       (input_set),
    .input_toggle       (input_toggle),
    .input_line      (input_line),
    .input_gain_zero (input_gain_zero),
    .emit_set        (emit_set),
    .emit_toggle        (emit_toggle),
    .emit_line       (emit_line),
    .emit_last_interval (emit_last_interval),
    .emit_gain_zero  (emit_gain_zero),
    .emit_period     (out_period),
    .write_beat      (write_beat),
    .write_end       (write_end),
    .read_beat       (read_beat),
    .read_end        (read_end),
    .read_first      (read_first),
    .read_last       (read_last),
    .busy            (control_busy),
    .stream_error    (stream_error)
  );

  xtc_line_window u_window (
    .clk        (frame_clk),
    .reset      (reset),
    .in_est     (estimate),
    .write_beat (write_beat),
    .write_end  (write_end),
    .read_beat  (read_beat),
    .read_end   (read_end),
    .read_beats (emit_set.width[10:LANES-1]),
    .read_first (read_first),
    .read_last  (read_last),
    .bist_line0 (bist_line0),
    .bist_line1 (bist_line1),
    .bist_fail  (bist_fail[1:0]),
    .window     (window)
  );

  generate
    if (HAS_RAW_LINE) begin : g_raw
      xtc_raw_delay u_raw (
        .clk        (frame_clk),
        .reset      (reset),
        .in_raw     (in_raw),
        .write_beat (write_beat),
        .read_beat  (read_beat),
        .bist_line  (bist_raw),
        .bist_fail  (bist_fail[2]),
        .raw        (raw_centre)
      );
    end else begin : g_no_raw
      assign raw_centre = '0;
      assign bist_fail[2] = 1'b0;
    end
  endgenerate

  xtc_coeff_interp u_interp (
    .clk         (frame_clk),
    .data_clk    (product_clk),
    .reset       (idle),
    .flush       (flush),
    .input_set   (input_set),
    .input_toggle   (input_toggle),
    .input_line  (input_line),
    .emit_set    (emit_set),
    .emit_toggle    (emit_toggle),
    .emit_line   (emit_line),
    .emit_last_interval (emit_last_interval),
    .read_beat   (read_beat),
    .read_end    (read_end),
    .node_req    (node_req),
    .node_addr   (node_addr),
    .node_gnt    (node_gnt),
    .node_valid  (node_valid),
    .node_data   (node_data),
    .coeff       (coeff),
    .fetch_error (fetch_error),
    .busy        (interp_busy)
  );

  always_comb begin
    case (STAGE)
      1: emit_gain = emit_set.gain1;
      2: emit_gain = emit_set.gain2;
      default: emit_gain = emit_set.gain3;
    endcase
  end

  xtc_tap_array #(
    .RAW_FROM_ESTIMATE (!HAS_RAW_LINE)
  ) u_taps (
    .clk         (frame_clk),
    .product_clk (product_clk),
    .window      (window),
    .coeff       (coeff),
    .raw         (raw_centre),
    .gain        (emit_gain),
    .load_gain   (pipe_sol[5]),
    .result      (result),
    .result_raw  (result_raw),
    .gain_zero   (tap_gain_zero)
  );

  // Beat flags from the window's first cycle to the output register
  always_ff @(posedge frame_clk) begin
    if (idle) begin
      pipe_valid <= '0;
      pipe_sol <= '0;
      pipe_eof <= '0;
      out_valid <= 1'b0;
      out_sol <= 1'b0;
      out_eof <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE-1:1], read_beat != '0};
      pipe_sol <= {pipe_sol[PIPE-1:1], read_beat == BEAT_BITS'(1)};
      pipe_eof <= {pipe_eof[PIPE-1:1], read_end && read_last};
      out_valid <= pipe_valid[PIPE];
      out_sol <= pipe_sol[PIPE];
      out_eof <= pipe_eof[PIPE];
    end
  end

  always_ff @(posedge frame_clk) begin
    out_est <= result;
    out_raw <= result_raw;
  end

  assign out_settings = emit_set;

  assign busy = control_busy || interp_busy || pipe_valid != '0 || out_valid;

endmodule
