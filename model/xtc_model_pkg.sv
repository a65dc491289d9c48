// Ophiuroid-XTC reference model

package xtc_model_pkg;

  typedef struct packed {
    int width;
    int sx;
    int sy;
    int gain1;
    int gain2;
    int gain3;
  } xtc_settings_t;

  typedef logic [255:0] xtc_grid_t [256];
  typedef int xtc_frame_t [];

  localparam int GRID_COLUMNS = 16;
  localparam int GRID_ROWS = 12;
  localparam int ESTIMATE_MAX = 16383;
  localparam int OUTPUT_MAX = 4095;

  // Samples a beat at either lane count, lane 0 the even column
  localparam int BEAT_SAMPLES = 2;

  // Latency beyond three line times, at most
  localparam int LATENCY_LIMIT = 34;

  // Stream, fetch and latency rules that differ with the lane count
  typedef struct packed {
    int beat_cycles;
    int latency;
    int sx4_follow_blanking;
    int sx4_width_min;
  } xtc_lane_rules_t;

  // Functions are kept out of line (the metacomment below each header), because the simulator otherwise copies
  // their bodies into every caller and the bench takes minutes to build
  function automatic int stage_gain(xtc_settings_t settings, int stage);
    /*verilator no_inline_task*/
    case (stage)
      1: return settings.gain1;
      2: return settings.gain2;
      default: return settings.gain3;
    endcase
  endfunction

  // Evaluated once for a parameter, so it stays inline
  function automatic xtc_lane_rules_t lane_rules(int lanes);
    xtc_lane_rules_t rules;
    rules.beat_cycles = BEAT_SAMPLES / lanes;
    if (lanes == 1) begin
      rules.latency = 33;
      rules.sx4_follow_blanking = 0;
      rules.sx4_width_min = 64;
    end else begin
      rules.latency = 32;
      rules.sx4_follow_blanking = 16;
      rules.sx4_width_min = 256;
    end
    return rules;
  endfunction

  // Whether a commit of these settings is accepted. A caller that gives no rules gets the two-lane bound on an sx
  // of 4, the stricter of the two builds.
  function automatic bit settings_legal(xtc_settings_t settings, xtc_lane_rules_t rules = lane_rules(2));
    /*verilator no_inline_task*/
    if (settings.width < 64 || settings.width > 1024 || settings.width % 4 != 0) return 0;
    if (settings.sx < 4 || settings.sx > 6) return 0;
    if (settings.sy < 4 || settings.sy > 9) return 0;
    if (settings.sx == 4 && settings.width < rules.sx4_width_min) return 0;
    return 1;
  endfunction

  // Beats of a line, and the shortest line period, which has no horizontal blanking
  function automatic int line_beats(int width);
    /*verilator no_inline_task*/
    return width / BEAT_SAMPLES;
  endfunction

  function automatic int line_period_min(xtc_lane_rules_t rules, int width);
    /*verilator no_inline_task*/
    return line_beats(width) * rules.beat_cycles;
  endfunction

  // Whether a frame may follow back to back at the given line period, as the kernel fetch needs for an sx of 4
  function automatic bit follow_legal(xtc_lane_rules_t rules, xtc_settings_t previous, xtc_settings_t next,
                                      int period);
    /*verilator no_inline_task*/
    if (next.sx != 4 || previous.width % (1 << previous.sx) == 0) return 1;
    return period - line_period_min(rules, previous.width) >= rules.sx4_follow_blanking;
  endfunction

  // Smallest legal spacing between the last SOL of one frame and the first of the next, in cycles at either lane count
  function automatic int frame_gap_min(int period, int next_period);
    /*verilator no_inline_task*/
    int gap = 2 * period;
    if (3 * period - next_period > gap) gap = 3 * period - next_period;
    if (4 * period - 2 * next_period > gap) gap = 4 * period - 2 * next_period;
    return gap + 16;
  endfunction

  // Node code access
  function automatic int node_code(logic [255:0] word, int phase, int tap);
    /*verilator no_inline_task*/
    return int'(word[63 * phase + 7 * tap +: 7]);
  endfunction

  function automatic logic [255:0] set_node_code(logic [255:0] word, int phase, int tap, int code);
    /*verilator no_inline_task*/
    word[63 * phase + 7 * tap +: 7] = 7'(code);
    return word;
  endfunction

  // Reflect-101 about the first and last index
  function automatic int reflect(int index, int size);
    /*verilator no_inline_task*/
    if (index < 0) return -index;
    if (index >= size) return 2 * (size - 1) - index;
    return index;
  endfunction

  typedef int xtc_codes_t [GRID_ROWS * GRID_COLUMNS * 36];
  typedef int xtc_blend_t [GRID_COLUMNS * 36];

  // Unpack the node codes by node, phase and tap
  function automatic xtc_codes_t unpack_codes(xtc_grid_t grid);
    /*verilator no_inline_task*/
    xtc_codes_t code;
    for (int node = 0; node < GRID_ROWS * GRID_COLUMNS; node++)
      for (int n = 0; n < 36; n++) code[node * 36 + n] = node_code(grid[node], n / 9, n % 9);
    return code;
  endfunction

  // Vertical blend of every node column for one line
  function automatic xtc_blend_t vertical_blend(xtc_codes_t code, int sy, int r);
    /*verilator no_inline_task*/
    xtc_blend_t blend;
    int i0 = (r >> sy) < GRID_ROWS - 1 ? r >> sy : GRID_ROWS - 1;
    int i1 = i0 + 1 < GRID_ROWS - 1 ? i0 + 1 : GRID_ROWS - 1;
    int dy = (r >> sy) >= GRID_ROWS - 1 ? 0 : r & ((1 << sy) - 1);
    for (int n = 0; n < GRID_COLUMNS * 36; n++)
      blend[n] = code[i0 * GRID_COLUMNS * 36 + n] * ((1 << sy) - dy) + code[i1 * GRID_COLUMNS * 36 + n] * dy;
    return blend;
  endfunction

  // Horizontal blend and rounding of one coefficient (the stage repeats it inline for speed)
  function automatic int horizontal_blend(xtc_blend_t blend, int sx, int sy, int r, int c, int t);
    /*verilator no_inline_task*/
    int j0 = (c >> sx) < GRID_COLUMNS - 1 ? c >> sx : GRID_COLUMNS - 1;
    int j1 = j0 + 1 < GRID_COLUMNS - 1 ? j0 + 1 : GRID_COLUMNS - 1;
    int dx = (c >> sx) >= GRID_COLUMNS - 1 ? 0 : c & ((1 << sx) - 1);
    int n = (2 * (r & 1) + (c & 1)) * 9 + t;
    int sum = blend[j0 * 36 + n] * ((1 << sx) - dx) + blend[j1 * 36 + n] * dx;
    return (sum + (1 << (sx + sy - 3))) >> (sx + sy - 2);
  endfunction

  // Interpolated coefficient of one pixel and tap
  function automatic int coefficient(xtc_grid_t grid, xtc_settings_t settings, int r, int c, int t);
    /*verilator no_inline_task*/
    xtc_codes_t code = unpack_codes(grid);
    xtc_blend_t blend = vertical_blend(code, settings.sy, r);
    return horizontal_blend(blend, settings.sx, settings.sy, r, c, t);
  endfunction

  // One Jacobi residual-correction stage
  function automatic xtc_frame_t correct_stage(xtc_grid_t grid, xtc_settings_t settings, int height, int gain,
                                               xtc_frame_t raw, xtc_frame_t estimate);
    /*verilator no_inline_task*/
    xtc_frame_t result;
    xtc_codes_t code;
    xtc_blend_t blend;
    int unsigned window [3][1026];
    int width = settings.width;
    int unsigned sx = settings.sx;
    int unsigned sy = settings.sy;
    int unsigned half = 1 << (sx + sy - 3);
    int unsigned shift = sx + sy - 2;
    code = unpack_codes(grid);
    result = new[width * height];
    for (int r = 0; r < height; r++) begin
      blend = vertical_blend(code, settings.sy, r);

      // Window rows with both edges reflected, held one column to the right
      for (int dy = 0; dy < 3; dy++) begin
        int row = reflect(r + dy - 1, height);
        for (int c = -1; c <= width; c++) window[dy][c + 1] = estimate[row * width + reflect(c, width)];
      end

      for (int c = 0; c < width; c++) begin
        longint unsigned accumulator = 0;
        longint convolution;
        longint residual;
        longint correction;
        longint next;
        int unsigned j0 = (c >> sx) < GRID_COLUMNS - 1 ? c >> sx : GRID_COLUMNS - 1;
        int unsigned j1 = j0 + 1 < GRID_COLUMNS - 1 ? j0 + 1 : GRID_COLUMNS - 1;
        int unsigned dx = (c >> sx) >= GRID_COLUMNS - 1 ? 0 : c & ((1 << sx) - 1);
        int unsigned left = j0 * 36 + (2 * (r & 1) + (c & 1)) * 9;
        int unsigned right = j1 * 36 + (2 * (r & 1) + (c & 1)) * 9;
        int unsigned t = 0;
        for (int unsigned dy = 0; dy < 3; dy++) begin
          for (int unsigned column = c; column < c + 3; column++) begin
            int unsigned sum = blend[left + t] * ((1 << sx) - dx) + blend[right + t] * dx;
            int unsigned k = (sum + half) >> shift;
            if (t == 4) accumulator += longint'(2048 - k) * window[dy][column];
            else accumulator += longint'(k) * window[dy][column];
            t++;
          end
        end
        convolution = longint'((accumulator + 1024) >> 11);
        residual = 4 * longint'(raw[r * width + c]) - convolution;
        correction = (longint'(gain) * residual) >>> 6;
        next = longint'(window[1][c + 1]) + correction;
        if (next < 0) next = 0;
        if (next > ESTIMATE_MAX) next = ESTIMATE_MAX;
        result[r * width + c] = int'(next);
      end
    end
    return result;
  endfunction

  // Estimate after the given number of stages
  function automatic xtc_frame_t estimate_after(xtc_grid_t grid, xtc_settings_t settings, int height,
                                                xtc_frame_t raw, int stages);
    /*verilator no_inline_task*/
    xtc_frame_t estimate;
    estimate = new[settings.width * height];
    foreach (estimate[n]) estimate[n] = 4 * raw[n];
    for (int s = 1; s <= stages; s++) begin
      estimate = correct_stage(grid, settings, height, stage_gain(settings, s), raw, estimate);
    end
    return estimate;
  endfunction

  function automatic int output_sample(int estimate);
    /*verilator no_inline_task*/
    int rounded = (estimate + 2) >> 2;
    return rounded > OUTPUT_MAX ? OUTPUT_MAX : rounded;
  endfunction

  // Whole block: three stages, rounding and saturation
  function automatic xtc_frame_t correct_frame(xtc_grid_t grid, xtc_settings_t settings, int height,
                                               xtc_frame_t raw);
    /*verilator no_inline_task*/
    xtc_frame_t estimate;
    xtc_frame_t result;
    estimate = estimate_after(grid, settings, height, raw, 3);
    result = new[estimate.size()];
    foreach (estimate[n]) result[n] = output_sample(estimate[n]);
    return result;
  endfunction

  // Pixel input after a core reset or a BIST run. It is closed until an EOF beat or INPUT_IDLE_OPEN cycles without
  // a beat, counted from idle_from, and the first beat after that is taken.
  localparam int INPUT_IDLE_OPEN = 4096;

  typedef struct packed {
    logic open;
    longint idle_from;
  } xtc_input_t;

  function automatic xtc_input_t input_closed(longint idle_from);
    /*verilator no_inline_task*/
    xtc_input_t state;
    state.open = 0;
    state.idle_from = idle_from;
    return state;
  endfunction

  // Follow one beat at the given cycle and return whether the input takes it
  function automatic bit input_takes_beat(inout xtc_input_t state, input longint at, input bit eof);
    /*verilator no_inline_task*/
    if (state.open) return 1;
    if (at < state.idle_from) return 0;
    if (at - state.idle_from >= INPUT_IDLE_OPEN) begin
      state.open = 1;
      return 1;
    end
    if (eof) state.open = 1;
    else state.idle_from = at + 1;
    return 0;
  endfunction

  // ERROR_CLEAR also clears commit_refused and grid_refused from all-layer revision 2 on in both builds, and at one
  // lane from metal revision 1 of all-layer revision 1, by the fields of ID
  function automatic bit id_clears_refused(logic [31:0] id);
    logic [1:0] lanes = id[7:6];
    logic [1:0] layer_revision = id[5:4];
    logic [3:0] metal_revision = id[3:0];
    return layer_revision >= 2 || (lanes == 1 && layer_revision == 1 && metal_revision >= 1);
  endfunction

endpackage
