// Coefficient interpolator

module xtc_coeff_interp
  import xtc_pkg::*;
(
  input  logic                             clk,
  input  logic                             data_clk,
  input  logic                             reset,
  input  logic                             flush,
  input  settings_t                        input_set,
  input  logic                             input_toggle,
  input  logic [LINE_BITS-1:0]             input_line,
  input  settings_t                        emit_set,
  input  logic                             emit_toggle,
  input  logic [LINE_BITS-1:0]             emit_line,
  input  logic [3:0]                       emit_last_interval,
  input  logic [BEAT_BITS-1:0]             read_beat,
  input  logic                             read_end,
  output logic                             node_req,
  output logic [7:0]                       node_addr,
  input  logic                             node_gnt,
  input  logic                             node_valid,
  input  logic [NODE_BITS-1:0]             node_data,
  output logic [LANES*9*COEFF_BITS-1:0]    coeff,
  output logic                             fetch_error,
  output logic                             busy
);

  localparam int SLOTS = 4;
  localparam int TAPS = 9;

  typedef struct packed {
    logic [1:0] slot;
    logic       half;
    logic       epoch;
    logic       odd_line;
    logic [8:0] lower_weight;
  } tag_t;

  typedef logic [CODE_BITS-1:0] code_t;

  // Fetch sequence
  logic        fetch_active;
  logic [LINE_BITS-1:0] fetch_line;
  logic        fetch_toggle;
  logic [3:0]  fetch_column;
  logic        fetch_half;
  logic [1:0]  fetch_slot;
  logic [10:0] fetch_width;
  logic [2:0]  fetch_sx;
  logic [3:0]  fetch_sy;
  logic [LINE_BITS-1:0] line_row;
  logic [3:0]  row0;
  logic [3:0]  row1;
  logic [8:0]  row_offset;
  logic [8:0]  scaled_offset;
  logic [9:0]  last_interval;
  logic [3:0]  last_column;
  logic        issue_ready;
  logic        issue;
  tag_t        request_tag;

  // Slot ring
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  occupied;
  logic [3:0]  filled;
  logic [3:0]  slot_first;
  logic [3:0]  slot_line [SLOTS];
  logic [3:0]  slot_toggle;
  logic        epoch;
  logic        resync;
  logic        clear_slots;
  logic [1:0]  free_count;
  logic [3:0]  freed;
  logic [3:0]  stored;

  // Returning words
  tag_t                  tag_pipe [FETCH_LATENCY];
  logic [FETCH_LATENCY-1:0] tag_valid;
  tag_t                  arrival_tag;
  logic                  arrival;
  code_t                 arrival_code [PHASES][TAPS];
  code_t                 upper_code [PHASES][TAPS];
  code_t                 lower_code [PHASES][TAPS];
  logic                  blend_first;
  logic                  blend_second;
  logic [1:0]            blend_slot;
  logic                  blend_epoch;
  logic [8:0]            lower_weight;
  logic signed [7:0]     code_step [TAPS];
  logic                  column_gap;
  logic [15:0]           vertical [TAPS];
  logic [15:0]           slot_value [SLOTS][PHASES][TAPS];

  // Consumer
  logic        line_begin;
  logic        consume;
  logic [10:0] column;
  logic [10:0] next_column;
  logic        next_reinit;
  logic        next_advance;
  logic [1:0]  next_head;
  logic [1:0]  next_left;
  logic        reinit;
  logic [3:0]  node_column;
  logic [3:0]  next_node_column;
  logic        single;
  logic [1:0]  left_slot;
  logic [1:0]  right_slot;
  logic        aligned;
  logic        consumer_on;
  logic        late;
  logic        underflow;
  logic [10:0] sx_mask;
  logic [1:0]  step_shift;
  logic signed [16:0] slope_next [PHASES][TAPS];
  logic signed [18:0] slope [PHASES][TAPS];
  logic [21:0] exact [LANES][TAPS];
  logic [21:0] blend [PHASES][TAPS];
  logic [10:0] rounded [LANES][TAPS];

  // Node rows and last column of the line being fetched
  assign line_row = fetch_line >> fetch_sy;
  assign row0 = line_row >= LINE_BITS'(11) ? 4'd11 : line_row[3:0];
  assign row1 = line_row >= LINE_BITS'(10) ? 4'd11 : line_row[3:0] + 4'd1;
  assign row_offset = line_row >= LINE_BITS'(11) ? 9'd0 : fetch_line[8:0] & ~(9'h1FF << fetch_sy);

  // Scale the row weights to 512, so that every slot holds its vertical blend at the same scale
  assign scaled_offset = row_offset << (4'd9 - fetch_sy);

  assign last_interval = (fetch_width[9:0] - 10'd1) >> fetch_sx;
  assign last_column = last_interval >= 10'd14 ? 4'd15 : last_interval[3:0] + 4'd1;

  assign issue_ready = !node_req || node_gnt;
  // A column's lanes blend on the two cycles after its second word, so the next column's first word waits a cycle
  assign column_gap = node_req && node_gnt && request_tag.half;
  assign issue = issue_ready && fetch_active && !clear_slots && (fetch_half || occupied != 3'd4 && !column_gap);

  // Request words in order: row i0 then row i1 of each column
  always_ff @(posedge clk) begin
    if (reset) begin
      node_req <= 1'b0;
    end else if (issue) begin
      node_req <= 1'b1;
    end else if (issue_ready) begin
      node_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      node_addr <= {fetch_half ? row1 : row0, fetch_column};
      request_tag.slot <= fetch_half ? fetch_slot : tail;
      request_tag.half <= fetch_half;
      request_tag.epoch <= epoch;
      request_tag.odd_line <= fetch_line[0];
      request_tag.lower_weight <= scaled_offset;
    end
  end

  // Walk the columns of every line that is known to be emitted
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_active <= 1'b0;
      fetch_line <= '0;
      fetch_toggle <= 1'b0;
      fetch_half <= 1'b0;
      fetch_column <= 4'd0;
    end else if (flush) begin
      // Take the new frame next, whose toggle differs from the one before its start
      fetch_active <= 1'b0;
      fetch_toggle <= input_toggle;
      fetch_half <= 1'b0;
    end else if (resync) begin
      fetch_active <= 1'b0;
      fetch_line <= emit_line;
      fetch_toggle <= emit_toggle;
      fetch_half <= 1'b0;
    end else if (fetch_active) begin
      if (issue) begin
        fetch_half <= !fetch_half;
        if (fetch_half) begin
          if (fetch_column == last_column) begin
            fetch_active <= 1'b0;
          end else begin
            fetch_column <= fetch_column + 4'd1;
          end
        end
      end
    end else if (fetch_toggle != input_toggle) begin
      fetch_active <= 1'b1;
      fetch_line <= '0;
      fetch_toggle <= input_toggle;
      fetch_column <= 4'd0;
    end else if (fetch_line != input_line) begin
      fetch_active <= 1'b1;
      fetch_line <= fetch_line == LINE_LAST ? LINE_REPEAT : fetch_line + 1'b1;
      fetch_column <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (resync) begin
      fetch_width <= emit_set.width;
      fetch_sx <= emit_set.sx;
      fetch_sy <= emit_set.sy;
    end else if (!fetch_active && fetch_toggle != input_toggle) begin
      fetch_width <= input_set.width;
      fetch_sx <= input_set.sx;
      fetch_sy <= input_set.sy;
    end
    if (issue && !fetch_half) begin
      fetch_slot <= tail;
      slot_first[tail] <= fetch_column == 4'd0;
      slot_line[tail] <= fetch_line[3:0];
      slot_toggle[tail] <= fetch_toggle;
    end
  end

  // Match returning words with their requests
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[FETCH_LATENCY-2:0], node_req && node_gnt};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= request_tag;
    for (int i = 1; i < FETCH_LATENCY; i++) begin
      tag_pipe[i] <= tag_pipe[i-1];
    end
  end

  assign arrival_tag = tag_pipe[FETCH_LATENCY-1];
  assign arrival = node_valid && tag_valid[FETCH_LATENCY-1] && arrival_tag.epoch == epoch;

  // Keep the two phases of the fetched line's parity
  always_comb begin
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int t = 0; t < TAPS; t++) begin
        arrival_code[phase][t] = node_data[(63*(phase + (arrival_tag.odd_line ? 2 : 0)) + 7*t) +: CODE_BITS];
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (arrival && !arrival_tag.half) begin
      upper_code <= arrival_code;
    end
    if (arrival && arrival_tag.half) begin
      lower_code <= arrival_code;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      blend_first <= 1'b0;
      blend_second <= 1'b0;
    end else begin
      blend_first <= arrival && arrival_tag.half;
      blend_second <= blend_first;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival && arrival_tag.half) begin
      blend_slot <= arrival_tag.slot;
      blend_epoch <= arrival_tag.epoch;
      lower_weight <= arrival_tag.lower_weight;
    end
  end

  // Vertical blend at the scale of 512, lane 0 then lane 1. The two weights add up to 512, so
  // a0 * (512 - w) + a1 * w takes one product as a0 * 512 + (a1 - a0) * w.
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      if (blend_second) begin
        code_step[t] = $signed({1'b0, lower_code[1][t]}) - $signed({1'b0, upper_code[1][t]});
        vertical[t] = 16'($signed({1'b0, upper_code[1][t], 9'd0}) + code_step[t] * $signed({1'b0, lower_weight}));
      end else begin
        code_step[t] = $signed({1'b0, lower_code[0][t]}) - $signed({1'b0, upper_code[0][t]});
        vertical[t] = 16'($signed({1'b0, upper_code[0][t], 9'd0}) + code_step[t] * $signed({1'b0, lower_weight}));
      end
    end
  end

  always_ff @(posedge data_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      if (blend_first) begin
        slot_value[blend_slot][0][t] <= vertical[t];
      end
      if (blend_second) begin
        slot_value[blend_slot][1][t] <= vertical[t];
      end
    end
  end

  assign stored = blend_second && blend_epoch == epoch ? 4'b0001 << blend_slot : 4'b0000;

  // Register the next beat's column, interval start and slots
  assign consume = read_beat != '0;
  assign line_begin = read_beat == BEAT_BITS'(1);
  assign sx_mask = ~(11'h7FF << emit_set.sx);
  assign next_column = consume && !read_end ? column + 11'(LANES) : 11'd0;
  assign next_reinit = next_column == 11'd0 || (next_column & sx_mask) == 11'd0 && (next_column >> emit_set.sx) <= 11'd15;
  assign next_advance = next_reinit && next_column != 11'd0;
  assign next_node_column = next_column == 11'd0 ? 4'd0 : (next_advance ? node_column + 4'd1 : node_column);
  assign next_head = clear_slots ? 2'd0 : head + free_count;
  assign next_left = next_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      column <= 11'd0;
      node_column <= 4'd0;
      reinit <= 1'b0;
      single <= 1'b0;
      left_slot <= 2'd0;
      right_slot <= 2'd1;
    end else begin
      column <= next_column;
      node_column <= next_node_column;
      reinit <= next_reinit;
      single <= next_node_column == 4'd15;
      left_slot <= next_left;
      right_slot <= next_left + 2'd1;
    end
  end

  // Match the head slot's frame as well as its line, because a run of one-line frames in error can leave the fetch a
  // frame behind, and the next frame would then start from the older frame's columns
  assign aligned = occupied != 3'd0 && slot_first[head] && slot_line[head] == emit_line[3:0]
                   && slot_toggle[head] == emit_toggle;

  // Free a column as soon as its interval has started, and both columns of the line's last interval. A short last
  // interval, or an sx = 4 line after it, leaves too few cycles to fetch the next line's columns after the line end.
  always_comb begin
    free_count = 2'd0;
    if (consume && reinit && (consumer_on || line_begin && aligned)) begin
      free_count = node_column == emit_last_interval && !single ? 2'd2 : 2'd1;
    end
  end

  assign underflow = {1'b0, free_count} > occupied;
  assign resync = line_begin && !aligned || underflow;
  assign clear_slots = resync || flush;
  assign late = consume && reinit && (consumer_on || line_begin && aligned)
                && (!filled[left_slot] || !single && !filled[right_slot]);

  always_comb begin
    freed = 4'b0000;
    for (int i = 0; i < SLOTS; i++) begin
      if (2'(i) - head < 2'(free_count) && free_count != 2'd0) begin
        freed[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 2'd0;
      tail <= 2'd0;
      occupied <= 3'd0;
      filled <= 4'b0000;
      epoch <= 1'b0;
      consumer_on <= 1'b0;
      fetch_error <= 1'b0;
    end else begin
      fetch_error <= resync || late;
      head <= next_head;
      if (clear_slots) begin
        tail <= 2'd0;
        occupied <= 3'd0;
        filled <= 4'b0000;
        epoch <= !epoch;
        consumer_on <= 1'b0;
      end else begin
        if (issue && !fetch_half) begin
          tail <= tail + 2'd1;
        end
        occupied <= occupied + {2'd0, issue && !fetch_half} - {1'b0, free_count};
        filled <= (filled & ~freed) | stored;
        if (line_begin) begin
          consumer_on <= 1'b1;
        end
      end
    end
  end

  // Step the horizontal blend by a beat's columns, held as h << (15 - sx - sy): an interval starts from vL << 6,
  // and the step (vR - vL) << (6 - sx) is shifted once an interval. Both phases start an interval at dx = 0. At two
  // lanes the blend register of lane 1 then runs one step behind its h, and the rounding adds the step back, to
  // keep the slot reads and the adders in separate cycles.
  assign step_shift = 2'(3'd6 - emit_set.sx);

  always_comb begin
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int t = 0; t < TAPS; t++) begin
        if (single) begin
          slope_next[phase][t] = 17'sd0;
        end else begin
          slope_next[phase][t] = $signed({1'b0, slot_value[right_slot][phase][t]})
                               - $signed({1'b0, slot_value[left_slot][phase][t]});
        end
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (consume) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int t = 0; t < TAPS; t++) begin
          if (reinit) begin
            blend[phase][t] <= {slot_value[left_slot][phase][t], 6'd0};
            slope[phase][t] <= 19'(slope_next[phase][t]) <<< step_shift;
          end else begin
            blend[phase][t] <= blend[phase][t] + (22'(slope[phase][t]) <<< (LANES - 1));
          end
        end
      end
    end
  end

  // Round half up to units of 1/2048 by dropping 12 bits, adding the half and dropping it
  generate
    if (LANES == 1) begin : g_one_lane_round
      logic round_phase;

      // Take the running blend of the current pixel's column phase
      always_ff @(posedge data_clk) begin
        if (consume) begin
          round_phase <= column[0];
        end
      end

      always_comb begin
        for (int t = 0; t < TAPS; t++) begin
          exact[0][t] = round_phase ? blend[1][t] : blend[0][t];
          rounded[0][t] = 11'(exact[0][t] >> 12) + 11'd1;
        end
      end
    end else begin : g_two_lane_round
      always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int t = 0; t < TAPS; t++) begin
            if (lane == 0) begin
              exact[lane][t] = blend[lane][t];
            end else begin
              exact[lane][t] = blend[lane][t] + 22'(slope[lane][t]);
            end
            rounded[lane][t] = 11'(exact[lane][t] >> 12) + 11'd1;
          end
        end
      end
    end
  endgenerate

  always_ff @(posedge data_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int t = 0; t < TAPS; t++) begin
        coeff[(lane*TAPS + t)*COEFF_BITS +: COEFF_BITS] <= rounded[lane][t][COEFF_BITS:1];
      end
    end
  end

  assign busy = node_req || tag_valid != '0 || blend_first || blend_second || fetch_error;

endmodule
