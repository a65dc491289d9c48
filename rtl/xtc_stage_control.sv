// Stage line control

module xtc_stage_control
  import xtc_pkg::*;
#(
  parameter int STAGE = 1
) (
  input  logic                 clk,
  input  logic                 frame_clk,
  input  logic                 reset,
  input  logic                 in_valid,
  input  logic                 in_sol,
  input  logic                 in_eof,
  input  settings_t            in_settings,
  input  logic [11:0]          in_period,
  output logic                 frame_start,
  output logic                 flush,
  output settings_t            input_set,
  output logic                 input_toggle,
  output logic [LINE_BITS-1:0] input_line,
  output logic                 input_gain_zero,
  output settings_t            emit_set,
  output logic                 emit_toggle,
  output logic [LINE_BITS-1:0] emit_line,
  output logic [3:0]           emit_last_interval,
  output logic                 emit_gain_zero,
  output logic [11:0]          emit_period,
  output logic [BEAT_BITS-1:0] write_beat,
  output logic                 write_end,
  output logic [BEAT_BITS-1:0] read_beat,
  output logic                 read_end,
  output logic                 read_first,
  output logic                 read_last,
  output logic                 busy,
  output logic                 stream_error
);

  logic [13:0] since_sol;
  logic        in_frame;
  logic        period_known;
  logic        eof_seen;
  logic [11:0] line_period;
  logic [11:0] last_period;
  logic [13:0] frame_gap;
  logic        spacing_armed;
  logic        started;
  logic        gap_check;
  logic        follow_check;

  logic [BEAT_BITS-1:0] input_beats;
  logic [BEAT_BITS-1:0] emit_beats;
  logic [11:0] close_period;
  logic [11:0] emit_period_now;
  logic        sol;
  logic        at_period;
  logic        accept_line;
  logic        back_to_back;
  logic        close;
  logic        line_start;
  logic        early_sol;
  logic        trigger;
  logic        read_busy;
  logic        in_line_body;
  logic        line_broken;
  logic        eof_ok;
  logic        error_now;
  logic        spacing_error;
  logic [15:0] gap_needed;
  logic [15:0] gap_term2;
  logic [15:0] gap_term3;
  logic [15:0] gap_term4;
  logic [7:0]  in_gain;
  logic [9:0]  input_interval;
  logic [3:0]  input_last_interval;

  assign input_beats = input_set.width[10:LANES-1];
  assign emit_beats = emit_set.width[10:LANES-1];
  assign sol = in_valid && in_sol;

  // Find the node interval of the frame's last pixel, 15 where one column serves past the grid
  assign input_interval = (input_set.width[9:0] - 10'd1) >> input_set.sx;
  assign input_last_interval = input_interval >= 10'd15 ? 4'd15 : input_interval[3:0];

  // Choose this stage's gain
  always_comb begin
    case (STAGE)
      1: in_gain = in_settings.gain1;
      2: in_gain = in_settings.gain2;
      default: in_gain = in_settings.gain3;
    endcase
  end

  // Find where the current frame expects its next line
  always_comb begin
    if (period_known) begin
      close_period = line_period;
    end else if (eof_seen) begin
      close_period = {{(12-BEAT_BITS){1'b0}}, input_beats};
    end else begin
      close_period = 12'd4095;
    end
  end

  assign at_period = in_frame && since_sol == {2'b00, close_period};

  // Classify the input SOL
  always_comb begin
    if (!in_frame || eof_seen) begin
      accept_line = 1'b0;
    end else if (period_known) begin
      accept_line = sol && since_sol == {2'b00, line_period};
    end else begin
      accept_line = sol && since_sol >= {{(14-BEAT_BITS){1'b0}}, input_beats};
    end
  end

  // A SOL that is not the frame's next line starts a new frame. Where it comes early, which is a stream error, the
  // current frame is dropped, so that a frame in error never holds the stage when the next one arrives.
  assign back_to_back = sol && at_period && eof_seen;
  assign close = at_period && !accept_line;
  assign frame_start = sol && !accept_line;
  assign early_sol = sol && in_frame && !accept_line && !back_to_back;
  assign line_start = frame_start || accept_line;

  // Emit a line for every accepted line after the first, and the frame's last line at its period
  assign read_busy = read_beat != '0 && !read_end;
  assign trigger = (accept_line || close) && !read_busy;

  // A frame that starts without emitting the last line of the frame before leaves no line of an older frame to emit,
  // so the interpolator drops its slots and fetch. After blanking they are empty already, but after a stream error
  // they can hold another frame's columns.
  assign flush = frame_start && !trigger;

  // Input frame state
  always_ff @(posedge frame_clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      period_known <= 1'b0;
      eof_seen <= 1'b0;
      input_line <= '0;
      input_toggle <= 1'b0;
      input_gain_zero <= 1'b0;
    end else begin
      if (frame_start) begin
        in_frame <= 1'b1;
        period_known <= STAGE > 1;
        input_line <= '0;
        input_toggle <= !input_toggle;
        input_gain_zero <= in_gain == 8'd0;
      end else if (close || line_broken) begin
        in_frame <= 1'b0;
      end else if (accept_line) begin
        period_known <= 1'b1;
        input_line <= input_line == LINE_LAST ? LINE_REPEAT : input_line + 1'b1;
      end

      if (line_start) begin
        eof_seen <= 1'b0;
      end else if (eof_ok) begin
        eof_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge frame_clk) begin
    if (frame_start) begin
      input_set <= in_settings;
    end
    if (STAGE > 1 && frame_start) begin
      line_period <= in_period;
    end else if (accept_line && !period_known) begin
      line_period <= since_sol[11:0];
    end
    if (close) begin
      last_period <= close_period;
    end
  end

  // Count cycles since the last accepted SOL, across blanking while the frame clock is stopped
  always_ff @(posedge clk) begin
    if (reset) begin
      since_sol <= 14'd16383;
    end else if (line_start) begin
      since_sol <= 14'd1;
    end else if (since_sol != 14'd16383) begin
      since_sol <= since_sol + 14'd1;
    end
  end

  // Write side beat counter
  always_ff @(posedge frame_clk) begin
    if (reset) begin
      write_beat <= '0;
    end else if (line_start) begin
      write_beat <= BEAT_BITS'(1);
    end else if (write_beat == '0 || write_end) begin
      write_beat <= '0;
    end else begin
      write_beat <= write_beat + BEAT_BITS'(1);
    end
  end

  assign write_end = write_beat != '0 && write_beat == input_beats;

  // Read side beat counter and line flags
  always_ff @(posedge frame_clk) begin
    if (reset) begin
      read_beat <= '0;
      emit_gain_zero <= 1'b0;
    end else if (trigger) begin
      read_beat <= BEAT_BITS'(1);
      emit_gain_zero <= input_gain_zero;
    end else if (read_beat == '0 || read_end || frame_start) begin
      // A new frame cuts a line still in flight, which only a stream error can leave
      read_beat <= '0;
    end else begin
      read_beat <= read_beat + BEAT_BITS'(1);
    end
  end

  // Every emitted line carries its frame's line period, so that a later stage knows it from the frame's first line on.
  // A frame of one line has none and passes on its line's beat count, after which that stage closes it.
  always_comb begin
    if (accept_line && !period_known) begin
      emit_period_now = since_sol[11:0];
    end else if (period_known) begin
      emit_period_now = line_period;
    end else begin
      emit_period_now = {{(12-BEAT_BITS){1'b0}}, input_beats};
    end
  end

  // Take the emitted line's settings at every trigger, because a trigger that a stream error skips can be the
  // frame's line 0
  always_ff @(posedge frame_clk) begin
    if (trigger) begin
      read_first <= input_line == '0;
      read_last <= close;
      emit_line <= input_line;
      emit_toggle <= input_toggle;
      emit_set <= input_set;
      emit_last_interval <= input_last_interval;
      emit_period <= emit_period_now;
    end
  end

  assign read_end = read_beat != '0 && read_beat == emit_beats;

  // Check the gap between frames once the next frame's line period is known
  assign gap_term2 = {3'b000, last_period, 1'b0};
  assign gap_term3 = {2'b00, last_period, 2'b00} - {4'b0000, last_period} - {4'b0000, since_sol[11:0]};
  assign gap_term4 = {2'b00, last_period, 2'b00} - {3'b000, since_sol[11:0], 1'b0};

  always_comb begin
    gap_needed = gap_term2;
    if ($signed(gap_term3) > $signed(gap_needed)) begin
      gap_needed = gap_term3;
    end
    if ($signed(gap_term4) > $signed(gap_needed)) begin
      gap_needed = gap_term4;
    end
    gap_needed = gap_needed + 16'd16;
  end

  always_ff @(posedge frame_clk) begin
    if (reset) begin
      spacing_armed <= 1'b0;
      started <= 1'b0;
      gap_check <= 1'b0;
      follow_check <= 1'b0;
    end else begin
      if (frame_start) begin
        started <= 1'b1;
      end
      if (close) begin
        spacing_armed <= 1'b1;
      end
      if (frame_start) begin
        gap_check <= spacing_armed && !back_to_back;
        follow_check <= back_to_back;
      end else if (accept_line || close) begin
        gap_check <= 1'b0;
        follow_check <= 1'b0;
      end
    end
  end

  always_ff @(posedge frame_clk) begin
    if (frame_start) begin
      frame_gap <= since_sol;
    end
  end

  always_comb begin
    spacing_error = 1'b0;
    if (accept_line && !period_known) begin
      if (gap_check && {2'b00, frame_gap} < gap_needed) begin
        spacing_error = 1'b1;
      end
      if (follow_check && since_sol[11:0] != last_period) begin
        spacing_error = 1'b1;
      end
    end
  end

  // Stream rules
  assign in_line_body = write_beat != '0 && write_beat < input_beats;

  // A line whose beats stop before its last ends its frame, which is dropped from that line on, so that the next SOL
  // starts a frame. An earlier stage sends such a line only where a new frame cut its emit short, and the next line
  // that arrives then belongs to a frame after it.
  assign line_broken = in_line_body && !in_valid;
  assign eof_ok = in_valid && in_eof && !sol && write_beat != '0 && write_beat == input_beats - BEAT_BITS'(1);

  always_comb begin
    error_now = 1'b0;
    if (early_sol || spacing_error) begin
      error_now = 1'b1;
    end
    if ((accept_line || close) && read_busy) begin
      error_now = 1'b1;
    end
    if (close && !eof_seen) begin
      error_now = 1'b1;
    end
    if (eof_ok && input_line == '0) begin
      error_now = 1'b1;
    end
    if (in_valid && in_eof && !eof_ok && started) begin
      error_now = 1'b1;
    end
    if (line_broken) begin
      error_now = 1'b1;
    end
    if (in_valid && !in_sol && !in_line_body && started) begin
      error_now = 1'b1;
    end
  end

  generate
    if (STAGE == 1) begin : g_check
      always_ff @(posedge frame_clk) begin
        if (reset) begin
          stream_error <= 1'b0;
        end else begin
          stream_error <= error_now;
        end
      end
    end else begin : g_follow
      assign stream_error = 1'b0;
    end
  endgenerate

  assign busy = in_frame || write_beat != '0 || read_beat != '0 || stream_error;

endmodule
