// Ophiuroid-XTC testbench package

package xtc_tb_pkg;

  import xtc_model_pkg::*;

  // Lane count of the build, and the rules that follow from it
  localparam int LANES = xtc_pkg::LANES;
  localparam xtc_lane_rules_t RULES = lane_rules(LANES);
  localparam int BEAT_CYCLES = RULES.beat_cycles;

  // Register indices
  localparam int REG_ID = 8'h00;
  localparam int REG_STRIPE = 8'h01;
  localparam int REG_GAIN = 8'h02;
  localparam int REG_COMMIT = 8'h03;
  localparam int REG_STATUS = 8'h04;
  localparam int REG_ERROR_CLEAR = 8'h05;
  localparam int REG_GRID_DATA0 = 8'h08;
  localparam int REG_GRID_CMD = 8'h10;

  // ID of each build as the interface document gives it, typed out rather than built from fields as the RTL is.
  // Release 1.6 is all-layer revision 2, metal revision 0, in both builds.
  localparam logic [31:0] ID_VALUE = LANES == 1 ? 32'h5854_4360 : 32'h5854_43A0;

  localparam logic [31:0] STRIPE_RESET = 32'h0009_6400;
  localparam logic [31:0] GAIN_RESET = 32'h0040_4040;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A7C_0001;

  // STATUS bits
  localparam int COMMIT_PENDING = 0;
  localparam int COMMIT_REFUSED = 1;
  localparam int GRID_BUSY = 2;
  localparam int GRID_REFUSED = 3;
  localparam int CLEAR_BUSY = 4;
  localparam int GRID_VALID = 8;
  localparam int BIST_ACTIVE = 9;
  localparam int STREAM_ERROR = 10;
  localparam int FETCH_ERROR = 11;

  // Ring operations
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_RESPONSE = 3;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Functions are kept out of line (the metacomment below each header), because the simulator otherwise copies
  // their bodies into every caller and the bench takes minutes to build
  function automatic xtc_settings_t make_settings(int width, int sx, int sy, int gain1, int gain2, int gain3);
    /*verilator no_inline_task*/
    xtc_settings_t settings;
    settings.width = width;
    settings.sx = sx;
    settings.sy = sy;
    settings.gain1 = gain1;
    settings.gain2 = gain2;
    settings.gain3 = gain3;
    return settings;
  endfunction

  function automatic logic [31:0] stripe_word(xtc_settings_t settings);
    /*verilator no_inline_task*/
    return {12'h0, 4'(settings.sy), 1'b0, 3'(settings.sx), 1'b0, 11'(settings.width)};
  endfunction

  function automatic logic [31:0] gain_word(xtc_settings_t settings);
    /*verilator no_inline_task*/
    return {8'h0, 8'(settings.gain3), 8'(settings.gain2), 8'(settings.gain1)};
  endfunction

  function automatic string settings_text(xtc_settings_t settings);
    /*verilator no_inline_task*/
    return $sformatf("W=%0d sx=%0d sy=%0d gains=(%0d,%0d,%0d)", settings.width, settings.sx, settings.sy,
                     settings.gain1, settings.gain2, settings.gain3);
  endfunction

  // Cycles of the given number of beat slots. Test timing is written in beat slots, so that every line keeps its
  // blanking relative to its own beats at either lane count.
  function automatic int beat_slots(int slots);
    /*verilator no_inline_task*/
    return slots * BEAT_CYCLES;
  endfunction

  // Cycles from the first beat of a line to its last, both included
  function automatic int line_span(int beats);
    /*verilator no_inline_task*/
    return (beats - 1) * BEAT_CYCLES + 1;
  endfunction

  function automatic int period_min(int width);
    /*verilator no_inline_task*/
    return line_period_min(RULES, width);
  endfunction

  // Deterministic pseudo-random numbers
  function automatic int unsigned next_random(ref int unsigned state);
    /*verilator no_inline_task*/
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int clip_sample(int value);
    /*verilator no_inline_task*/
    if (value < 0) return 0;
    if (value > 4095) return 4095;
    return value;
  endfunction

  // Bayer scene with gradients, edges, a disc and fine texture
  function automatic xtc_frame_t natural_image(int width, int height, int seed, int line_offset = 0);
    /*verilator no_inline_task*/
    xtc_frame_t image;
    int unsigned state = 32'h9E37_79B9 ^ seed;
    int channel_scale [4] = '{60, 100, 100, 45};
    image = new[width * height];
    for (int r = 0; r < height; r++) begin
      for (int c = 0; c < width; c++) begin
        int line = r + line_offset;
        int phase = 2 * (line & 1) + (c & 1);
        int level = 600 + (c * 1800) / width + line * 25;
        int dx = c - width / 2;
        int dy = line - 12;
        int texture = int'(next_random(state) % 97) - 48;
        if (c >= width / 3 && c < width / 3 + 40) level += 1500;
        if (dx * dx + 16 * dy * dy < 900) level = 3900;
        if (((c / 7) + (line / 3)) % 5 == 0) level -= 300;
        image[r * width + c] = clip_sample(level * channel_scale[phase] / 100 + texture);
      end
    end
    return image;
  endfunction

  function automatic xtc_frame_t noise_image(int width, int height, int seed);
    /*verilator no_inline_task*/
    xtc_frame_t image;
    int unsigned state = 32'h2545_F491 ^ (seed * 32'h0101_0101);
    image = new[width * height];
    foreach (image[n]) image[n] = int'(next_random(state) & 12'hFFF);
    return image;
  endfunction

  function automatic xtc_frame_t flat_image(int width, int height, int level);
    /*verilator no_inline_task*/
    xtc_frame_t image;
    image = new[width * height];
    foreach (image[n]) image[n] = level;
    return image;
  endfunction

  // Grid image held by handle, so that frames share it without copies
  class xtc_tb_grid;
    xtc_grid_t word;
    bit known [256];

    function new();
      for (int n = 0; n < 256; n++) begin
        word[n] = '0;
        known[n] = 1;
      end
    endfunction

    // Copy with the words never written unknown
    function void set(xtc_grid_t words);
      word = words;
    endfunction

    function xtc_tb_grid masked();
      xtc_tb_grid result = new();
      for (int n = 0; n < 256; n++) begin
        result.word[n] = known[n] ? word[n] : 'x;
        result.known[n] = known[n];
      end
      return result;
    endfunction

    function void forget();
      for (int n = 0; n < 256; n++) known[n] = 0;
    endfunction
  endclass

  // Calibration grids
  function automatic xtc_grid_t plausible_words(int seed);
    /*verilator no_inline_task*/
    xtc_grid_t grid;
    int unsigned state = 32'h1234_5678 ^ seed;
    int phase_bias [4] = '{2, 0, 0, 3};
    for (int word = 0; word < 256; word++) begin
      grid[word] = '0;
      if (word < 192) begin
        int i = word / 16;
        int j = word % 16;
        int radius = (2 * j - 15) * (2 * j - 15) + 2 * (2 * i - 11) * (2 * i - 11);
        for (int p = 0; p < 4; p++) begin
          for (int t = 0; t < 9; t++) begin
            int code;
            if (t == 4) code = 20 + radius / 12 + phase_bias[p] * 3;
            else if (t % 2 == 1) code = 6 + radius / 40 + phase_bias[p];
            else code = 2 + radius / 90;
            code += int'(next_random(state) % 3);
            if (code > 127) code = 127;
            grid[word] = set_node_code(grid[word], p, t, code);
          end
        end
      end
    end
    return grid;
  endfunction

  function automatic xtc_grid_t constant_words(int code);
    /*verilator no_inline_task*/
    xtc_grid_t grid;
    for (int word = 0; word < 256; word++) begin
      grid[word] = '0;
      if (word < 192)
        for (int p = 0; p < 4; p++)
          for (int t = 0; t < 9; t++) grid[word] = set_node_code(grid[word], p, t, code);
    end
    return grid;
  endfunction

  // Codes 0 and 127 alternating by node, phase and tap
  function automatic xtc_grid_t extreme_words();
    /*verilator no_inline_task*/
    xtc_grid_t grid;
    for (int word = 0; word < 256; word++) begin
      grid[word] = '0;
      if (word < 192)
        for (int p = 0; p < 4; p++)
          for (int t = 0; t < 9; t++)
            grid[word] = set_node_code(grid[word], p, t, ((word / 16 + word + p + t) % 2) ? 127 : 0);
    end
    return grid;
  endfunction

  // Codes 0x55 and 0x2A alternating so that every coefficient bit toggles
  function automatic xtc_grid_t toggle_words();
    /*verilator no_inline_task*/
    xtc_grid_t grid;
    for (int word = 0; word < 256; word++) begin
      grid[word] = '0;
      if (word < 192)
        for (int p = 0; p < 4; p++)
          for (int t = 0; t < 9; t++)
            grid[word] = set_node_code(grid[word], p, t, ((word / 16 + word + p + t) % 2) ? 7'h55 : 7'h2A);
    end
    return grid;
  endfunction

  // Codes that differ between neighbouring nodes, taps and phases, so that a node column or row taken for another
  // changes the coefficients. Codes stay below 32, because larger neighbour taps drive half the outputs of a
  // natural scene into the clamps, where a wrong coefficient no longer shows.
  function automatic xtc_grid_t distinct_words();
    /*verilator no_inline_task*/
    xtc_grid_t grid;
    for (int word = 0; word < 256; word++) begin
      grid[word] = '0;
      if (word < 192)
        for (int p = 0; p < 4; p++)
          for (int t = 0; t < 9; t++)
            grid[word] = set_node_code(grid[word], p, t, (5 * (word % 16) + 11 * (word / 16) + 3 * t + p) % 32);
    end
    return grid;
  endfunction

  // Ring flit as driven, with the ticket of its packet
  typedef struct {
    bit valid;
    bit sop;
    bit [31:0] data;
    int ticket;
  } xtc_flit_t;

  function automatic xtc_flit_t make_flit(bit valid, bit sop, bit [31:0] data, int ticket);
    /*verilator no_inline_task*/
    xtc_flit_t flit;
    flit.valid = valid;
    flit.sop = sop;
    flit.data = data;
    flit.ticket = ticket;
    return flit;
  endfunction

  function automatic bit [31:0] header_word(int destination, int op, int index);
    /*verilator no_inline_task*/
    return {4'(destination), 4'(op), 16'h0, 8'(index)};
  endfunction

  // Pixel beat at the cycle it is driven
  typedef struct {
    longint at;
    bit first;
    bit sol;
    bit eof;
    logic [23:0] data;
  } xtc_beat_t;

  typedef xtc_beat_t xtc_beats_t [$];


  // Grid objects for the bench
  function automatic xtc_tb_grid plausible_grid(int seed);
    xtc_tb_grid grid = new();
    grid.set(plausible_words(seed));
    return grid;
  endfunction

  function automatic xtc_tb_grid constant_grid(int code);
    xtc_tb_grid grid = new();
    grid.set(constant_words(code));
    return grid;
  endfunction

  function automatic xtc_tb_grid extreme_grid();
    xtc_tb_grid grid = new();
    grid.set(extreme_words());
    return grid;
  endfunction

  function automatic xtc_tb_grid toggle_grid();
    xtc_tb_grid grid = new();
    grid.set(toggle_words());
    return grid;
  endfunction

  function automatic xtc_tb_grid distinct_grid();
    xtc_tb_grid grid = new();
    grid.set(distinct_words());
    return grid;
  endfunction

  // Highest grid row that a frame of this height can make the fetch read
  function automatic int grid_rows_used(xtc_settings_t settings, int height);
    /*verilator no_inline_task*/
    int row = (height >> settings.sy) + 2;
    return row > GRID_ROWS - 1 ? GRID_ROWS - 1 : row;
  endfunction

  // One frame as sent, with its timing and the outcome expected
  class xtc_tb_frame;
    string name;
    int width;
    int height;
    int line_period;
    int gap;
    xtc_frame_t raw;
    int beats [];
    int sol_shift [];

    // Beats of one line from slip_beat on, moved by slip_cycles
    int slip_line;
    int slip_beat;
    int slip_cycles;

    // One beat of one line left out, the beats after it kept in their slots
    int hole_line;
    int hole_beat;

    bit drop_eof;
    bit exact;
    bit expect_dropped;
    bit dropped;
    bit point_check;
    int point_row;
    int point_column;
    xtc_settings_t settings;
    xtc_tb_grid grid;
    longint sol_cycle [];
    longint end_cycle;
    longint cut_cycle;
    longint loose_until;
    int lines_sent;

    function new(string name, int width, int height, int line_period, int gap, xtc_frame_t raw);
      this.name = name;
      this.width = width;
      this.height = height;
      this.line_period = line_period;
      this.gap = gap;
      this.raw = raw;
      beats = new[height];
      sol_shift = new[height];
      sol_cycle = new[height];
      foreach (beats[r]) beats[r] = -1;
      foreach (sol_shift[r]) sol_shift[r] = 0;
      slip_line = -1;
      slip_beat = 0;
      slip_cycles = 0;
      hole_line = -1;
      hole_beat = 0;
      drop_eof = 0;
      exact = 1;
      expect_dropped = 0;
      dropped = 0;
      point_check = 0;
      cut_cycle = -1;
      loose_until = -1;
      lines_sent = 0;
    endfunction

    // Place every line from the first SOL and return the beats to drive
    function xtc_beats_t place(longint first);
      xtc_beats_t result;
      int count = line_beats(width);
      for (int r = 0; r < height; r++) begin
        int length = beats[r] >= 0 ? beats[r] : count;
        longint sol = first + longint'(r) * line_period + sol_shift[r];
        sol_cycle[r] = sol;
        for (int b = 0; b < length; b++) begin
          xtc_beat_t beat;
          if (r == hole_line && b == hole_beat) continue;
          beat.at = sol + longint'(b) * BEAT_CYCLES;
          if (r == slip_line && b >= slip_beat) beat.at += slip_cycles;
          beat.first = r == 0 && b == 0;
          beat.sol = b == 0;
          beat.eof = r == height - 1 && b == length - 1 && !drop_eof;
          beat.data = '0;
          for (int lane = 0; lane < BEAT_SAMPLES; lane++) begin
            int column = BEAT_SAMPLES * b + lane;
            beat.data[12 * lane +: 12] = column < width ? 12'(raw[r * width + column]) : 12'(column * 37);
          end
          result.push_back(beat);
          end_cycle = beat.at;
        end
      end
      lines_sent = height;
      return result;
    endfunction
  endclass

  // One output line as seen at the port
  class xtc_tb_line;
    longint sol_cycle;
    int samples [$];
    bit eof;
    bit claimed;
  endclass

  // Worked examples of the specification formulas, checked against the model
  function automatic int check_model();
    /*verilator no_inline_task*/
    int errors = 0;
    xtc_grid_t grid;
    xtc_settings_t settings;
    xtc_frame_t raw;
    xtc_frame_t estimate;
    int expected [];
    int positions [];

    // Interpolation inside the grid, past the last column and past the last row
    grid = constant_words(0);
    grid[0] = set_node_code(grid[0], 0, 0, 100);
    grid[1] = set_node_code(grid[1], 0, 0, 20);
    grid[16] = set_node_code(grid[16], 0, 0, 40);
    grid[15] = set_node_code(grid[15], 0, 0, 70);
    grid[31] = set_node_code(grid[31], 0, 0, 10);
    grid[176] = set_node_code(grid[176], 0, 0, 50);
    grid[177] = set_node_code(grid[177], 0, 0, 30);
    settings = make_settings(256, 4, 4, 64, 64, 64);
    expected = '{235, 220, 170};
    positions = '{4, 6, 4, 250, 190, 6};
    foreach (expected[n]) begin
      int value = coefficient(grid, settings, positions[2 * n], positions[2 * n + 1], 0);
      if (value != expected[n]) begin
        $display("BENCH FAIL: model coefficient at (%0d, %0d) is %0d, expected %0d", positions[2 * n],
                 positions[2 * n + 1], value, expected[n]);
        errors++;
      end
    end

    // Round half up: code 1 beside 0, two pixels in, gives 3.5
    grid = constant_words(0);
    grid[0] = set_node_code(grid[0], 0, 0, 1);
    if (coefficient(grid, settings, 0, 2, 0) != 4) begin
      $display("BENCH FAIL: model coefficient at (0, 2) is %0d, expected 4", coefficient(grid, settings, 0, 2, 0));
      errors++;
    end

    // Flat field, all codes 2: estimates 3891, 3894, 3894, output 974
    grid = constant_words(2);
    raw = flat_image(256, 4, 1000);
    estimate = estimate_after(grid, settings, 4, raw, 1);
    if (estimate[300] != 3891) begin
      $display("BENCH FAIL: model stage 1 on a flat field gives %0d, expected 3891", estimate[300]);
      errors++;
    end
    estimate = estimate_after(grid, settings, 4, raw, 3);
    if (estimate[300] != 3894 || output_sample(estimate[300]) != 974) begin
      $display("BENCH FAIL: model stage 3 on a flat field gives %0d, expected 3894", estimate[300]);
      errors++;
    end

    // Negative correction rounds toward minus infinity: gain 100, residual -109
    settings = make_settings(256, 4, 4, 100, 64, 64);
    estimate = estimate_after(grid, settings, 4, raw, 1);
    if (estimate[300] != 4000 - 171) begin
      $display("BENCH FAIL: model stage 1 with gain 100 gives %0d, expected 3829", estimate[300]);
      errors++;
    end

    // Reflect-101 in x: only the left tap, code 64
    grid = constant_words(0);
    for (int word = 0; word < 192; word++)
      for (int p = 0; p < 4; p++) grid[word] = set_node_code(grid[word], p, 3, 64);
    settings = make_settings(4, 4, 4, 64, 64, 64);
    raw = new[8];
    foreach (raw[n]) raw[n] = 100 * (n % 4 + 1);
    estimate = estimate_after(grid, settings, 2, raw, 1);
    expected = '{300, 750, 1100, 1450};
    for (int c = 0; c < 4; c++)
      if (estimate[c] != expected[c]) begin
        $display("BENCH FAIL: model reflect in x at column %0d gives %0d, expected %0d", c, estimate[c], expected[c]);
        errors++;
      end

    // Reflect-101 in y: only the lower tap, code 64, two lines
    grid = constant_words(0);
    for (int word = 0; word < 192; word++)
      for (int p = 0; p < 4; p++) grid[word] = set_node_code(grid[word], p, 7, 64);
    foreach (raw[n]) raw[n] = n < 4 ? 100 : 500;
    estimate = estimate_after(grid, settings, 2, raw, 1);
    if (estimate[0] != 150 || estimate[4] != 1950) begin
      $display("BENCH FAIL: model reflect in y gives %0d and %0d, expected 150 and 1950", estimate[0], estimate[4]);
      errors++;
    end

    // Shortest frame spacing, W = 1024 before W = 800 at two lanes and before W = 64 at one lane
    if (frame_gap_min(512, 400) != 1264 || frame_gap_min(1024, 64) != 3984) begin
      $display("BENCH FAIL: model frame spacing gives %0d and %0d, expected 1264 and 3984", frame_gap_min(512, 400),
               frame_gap_min(1024, 64));
      errors++;
    end

    // Commit check by lane count: an sx of 4 below W = 256 only at one lane
    positions = '{64, 4, 68, 4, 252, 4, 256, 4, 64, 5, 66, 5, 1028, 6};
    expected = '{1, 0, 0, 1, 0, 0, 1, 0, 0, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0};
    for (int n = 0; n < 7; n++) begin
      settings = make_settings(positions[2 * n], positions[2 * n + 1], 4, 64, 64, 64);
      if (settings_legal(settings, lane_rules(1)) != expected[3 * n] ||
          settings_legal(settings, lane_rules(2)) != expected[3 * n + 1] ||
          settings_legal(settings) != expected[3 * n + 2]) begin
        $display("BENCH FAIL: model commit check of %s gives %0d at one lane and %0d at two, expected %0d and %0d",
                 settings_text(settings), settings_legal(settings, lane_rules(1)), settings_legal(settings, lane_rules(2)),
                 expected[3 * n], expected[3 * n + 1]);
        errors++;
      end
    end

    // Output rounding and saturation
    estimate = '{16383, 16381, 16378, 16377, 2, 1};
    expected = '{4095, 4095, 4095, 4094, 1, 0};
    foreach (expected[n])
      if (output_sample(estimate[n]) != expected[n]) begin
        $display("BENCH FAIL: model output of %0d is %0d, expected %0d", estimate[n], output_sample(estimate[n]),
                 expected[n]);
        errors++;
      end
    return errors;
  endfunction

endpackage
