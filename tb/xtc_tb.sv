// Ophiuroid-XTC testbench

`timescale 1ns / 1ps

module xtc_tb;

  import xtc_model_pkg::*;
  import xtc_tb_pkg::*;

  localparam int RESET_SYNC = 2;
  localparam realtime COMMIT_MARGIN_NS = 100.0;
  localparam realtime WATCHDOG_NS = 3_000_000.0;

  // Clocks and run options
  real period_ns = 0.943;
  string test_name = "sustained";
  int node_id = 3;
  logic clk = 0;
  logic ring_clk = 0;
  logic tck = 0;
  logic tck_running = 1;
  longint cycle = 0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("node=%d", node_id)) ;
    #0.3;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Stop tck low when told to, so that no rising edge reaches the TAP
  initial begin
    #6.7;
    forever begin
      #5.0;
      if (tck_running || tck) tck = ~tck;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Ports
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic trst_n = 0;
  logic pix_in_valid = 0;
  logic pix_in_sol = 0;
  logic pix_in_eof = 0;
  logic [23:0] pix_in_data = '0;
  logic pix_out_valid;
  logic pix_out_sol;
  logic pix_out_eof;
  logic [23:0] pix_out_data;
  logic ring_in_valid;
  logic ring_in_sop;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [31:0] ring_out_data;
  logic [9:0] scan_out;
  logic tms;
  logic tdi;
  logic tdo;
  logic output_armed = 0;
  logic output_quiet = 0;
  logic ring_armed = 0;
  logic tap_armed = 0;

  xtc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_sol(pix_in_sol),
    .pix_in_eof(pix_in_eof),
    .pix_in_data(pix_in_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_sol(pix_out_sol),
    .pix_out_eof(pix_out_eof),
    .pix_out_data(pix_out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .ring_node_id(4'(node_id)),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(10'h0),
    .scan_out(scan_out),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  xtc_tb_out_monitor #(.LANES(LANES)) u_output (
    .clk(clk),
    .cycle(cycle),
    .armed(output_armed),
    .quiet(output_quiet),
    .pix_out_valid(pix_out_valid),
    .pix_out_sol(pix_out_sol),
    .pix_out_eof(pix_out_eof),
    .pix_out_data(pix_out_data)
  );

  xtc_tb_ring_agent u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .armed(ring_armed),
    .node(4'(node_id)),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data)
  );

  xtc_tb_tap_agent u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .armed(tap_armed),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // Bench state
  int errors = 0;
  xtc_tb_frame frames [$];
  xtc_tb_grid grid_model = new();
  xtc_settings_t core_settings;
  bit core_settings_known = 0;
  xtc_settings_t waiting_settings;
  bit commit_waiting = 0;
  realtime commit_time = 0;
  longint windows [$];
  int window_lines [$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog expired in test %s", test_name);
    $error("watchdog");
    $finish;
  end

  // Pixel driver

  xtc_beats_t beats;
  longint last_sol = -1;
  int last_period = 0;
  int unsigned idle_junk = 32'h6A09_E667;

  // Drive a queued beat on its own cycle, and junk with valid low otherwise
  always @(negedge clk) begin
    idle_junk ^= idle_junk << 13;
    idle_junk ^= idle_junk >> 17;
    idle_junk ^= idle_junk << 5;
    while (beats.size() > 0 && beats[0].at < cycle) begin
      fail($sformatf("bench: beat for cycle %0d came late", beats[0].at));
      void'(beats.pop_front());
    end
    if (beats.size() > 0 && beats[0].at == cycle) begin
      automatic xtc_beat_t beat = beats.pop_front();
      pix_in_valid <= 1;
      pix_in_sol <= beat.sol;
      pix_in_eof <= beat.eof;
      pix_in_data <= beat.data;
    end else begin
      pix_in_valid <= 0;
      pix_in_sol <= idle_junk[3];
      pix_in_eof <= idle_junk[7];
      pix_in_data <= idle_junk[31:8];
    end
  end

  // Input opening after a core reset or BIST run. The state is followed twice, from the earliest and the latest
  // cycle at which the idle count can start, because the bench sees the end of a BIST run only through the TAP.
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  xtc_input_t input_gate [2] = '{'{open: 1, idle_from: 0}, '{open: 1, idle_from: 0}};
  longint run_started = -1;

  // Follow one beat and return whether the input takes it
  function automatic bit input_takes(int bound, xtc_beat_t beat);
    return input_takes_beat(input_gate[bound], beat.at, beat.eof);
  endfunction

  // Close the input with the idle count starting between the given cycles, and follow the beats still queued
  function automatic void close_input(longint earliest, longint latest);
    input_gate[0] = input_closed(earliest);
    input_gate[1] = input_closed(latest);
    foreach (beats[n]) begin
      if (beats[n].first) fail("bench: a frame queued before the input closed starts after it");
      if (beats[n].eof && beats[n].at < latest && beats[n].at >= latest - RESET_SYNC)
        fail("bench: EOF in the two edges after a reset release, whose effect on the input is not specified");
      for (int bound = 0; bound < 2; bound++)
        if (input_takes(bound, beats[n])) fail($sformatf("bench: beat at cycle %0d would be taken after the input closed", beats[n].at));
    end
  endfunction

  // Close the input for a BIST run until its end is known
  function automatic void input_closed_by_run();
    run_started = cycle;
    close_input(NEVER, NEVER);
  endfunction

  function automatic void run_ended(longint earliest, longint latest);
    if (earliest < run_started) earliest = run_started;
    note($sformatf("BIST run ended between cycles %0d and %0d", earliest, latest));
    close_input(earliest, latest);
  endfunction

  // Decide whether the input takes a frame, which must come out the same at both bounds and for every beat
  function automatic bit input_takes_frame(xtc_tb_frame frame, xtc_beats_t placed);
    bit taken [2];
    for (int bound = 0; bound < 2; bound++) begin
      taken[bound] = input_takes(bound, placed[0]);
      foreach (placed[n])
        if (n > 0 && input_takes(bound, placed[n]) != taken[bound]) begin
          fail($sformatf("bench: frame %s would be taken from its middle", frame.name));
          break;
        end
    end
    if (taken[0] != taken[1]) fail($sformatf("bench: frame %s starts too near the opening of the input to predict", frame.name));
    return taken[1];
  endfunction

  function automatic realtime cycle_time(longint at);
    return $realtime + (at - cycle) * period_ns;
  endfunction

  // Settings and grid that the core applies to a frame starting at the given cycle
  function automatic void take_settings(xtc_tb_frame frame, longint start);
    realtime start_time = $realtime + (start - cycle) * period_ns;
    if (commit_waiting) begin
      if (start_time - commit_time >= COMMIT_MARGIN_NS) begin
        core_settings = waiting_settings;
        core_settings_known = 1;
        commit_waiting = 0;
      end else begin
        fail($sformatf("bench: frame %s starts %0.1f ns after a commit", frame.name, start_time - commit_time));
      end
    end
    if (!core_settings_known) fail($sformatf("bench: frame %s starts before any commit", frame.name));
    frame.settings = core_settings;
    frame.grid = grid_model.masked();
  endfunction

  // Queue one frame's beats, at the given first SOL or else after the frame's own gap
  task automatic queue_frame(xtc_tb_frame frame, longint start = -1);
    longint first;
    xtc_beats_t placed;
    string outcome;
    if (start >= 0) first = start;
    else if (frame.gap > 0 && last_sol >= 0) first = last_sol + frame.gap;
    else if (last_sol >= 0) first = last_sol + frame_gap_min(last_period, frame.line_period) + 8;
    else first = cycle + 4;
    if (start < 0 && frame.gap <= 0 && first < cycle + 4) first = cycle + 4;
    if (start < 0 && commit_waiting && cycle_time(first) < commit_time + COMMIT_MARGIN_NS)
      first = cycle + longint'((commit_time + COMMIT_MARGIN_NS - $realtime) / period_ns) + 2;
    if (start < 0 && frame.gap > 0 && last_sol >= 0 && first != last_sol + frame.gap)
      fail($sformatf("bench: frame %s moved off its spacing of %0d cycles", frame.name, frame.gap));
    if (first < cycle + 1) fail($sformatf("bench: frame %s queued too late", frame.name));
    if (beats.size() > 0 && beats[$].at >= first) fail($sformatf("bench: frame %s overlaps the previous", frame.name));
    placed = frame.place(first, LANES);

    // A frame that the input drops gives no output and takes no settings
    frame.dropped = !input_takes_frame(frame, placed);
    if (frame.dropped != frame.expect_dropped)
      fail($sformatf("bench: frame %s would be %s by the input", frame.name, frame.dropped ? "dropped" : "taken"));
    if (!frame.dropped) take_settings(frame, first);
    beats = {beats, placed};
    outcome = frame.dropped ? "dropped by the closed input" : settings_text(frame.settings);
    note($sformatf("frame %s: %0d lines of %0d pixels, first SOL at cycle %0d, line period %0d, %s", frame.name,
                   frame.height, frame.width, first, frame.line_period, outcome));
    last_sol = frame.sol_cycle[frame.height - 1];
    last_period = frame.line_period;
    frames.push_back(frame);
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // Return a few cycles before the last beat, so that the next frame can follow with no gap
  task automatic send_frame(xtc_tb_frame frame, longint start = -1);
    queue_frame(frame, start);
    wait_cycle(frame.end_cycle - 4);
  endtask

  // Cut the frame in flight, which keeps on the output only the lines sent before the cut
  function automatic void cut_frames(longint at);
    foreach (frames[n])
      if (!frames[n].dropped && frames[n].end_cycle >= at && frames[n].sol_cycle[0] < at && frames[n].cut_cycle < 0)
        frames[n].cut_cycle = at;
  endfunction

  function automatic xtc_tb_frame make_frame(string name, int width, int height, int line_period, int gap,
                                             xtc_frame_t raw);
    xtc_tb_frame frame = new(name, width, height, line_period, gap, raw);
    return frame;
  endfunction

  // Wait until every queued frame has left the output, virtual line included
  task automatic wait_drain();
    if (frames.size() > 0) begin
      xtc_tb_frame frame = frames[$];
      wait_cycle(frame.sol_cycle[frame.height - 1] + 5 * frame.line_period + 80);
    end
  endtask

  function automatic void add_window(longint from, longint to, int lines);
    windows.push_back(from);
    windows.push_back(to);
    window_lines.push_back(lines);
  endfunction

  // Ring access

  task automatic read_status(output bit [31:0] status);
    u_ring.read(REG_STATUS, status);
  endtask

  task automatic expect_status(int bit_index, bit value, string what);
    bit [31:0] status;
    read_status(status);
    if (status[bit_index] != value) fail($sformatf("%s: STATUS is %h, bit %0d should be %0d", what, status, bit_index, value));
  endtask

  task automatic wait_status(int bit_index, bit value, string what, int limit = 400);
    bit [31:0] status;
    int polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[bit_index] != value && polls < limit);
    if (status[bit_index] != value) fail($sformatf("%s: STATUS bit %0d stayed %0d", what, bit_index, !value));
  endtask

  task automatic wait_grid_idle(string what);
    bit [31:0] command;
    int polls = 0;
    do begin
      u_ring.read(REG_GRID_CMD, command);
      polls++;
    end while (command[31] && polls < 400);
    if (command[31]) fail($sformatf("%s: grid_busy never cleared", what));
  endtask

  // Stage a word and write it, without waiting for the grid
  task automatic start_grid_write(int address, logic [255:0] word);
    int ticket;
    for (int n = 0; n < 8; n++) u_ring.send_packet(node_id, OP_WRITE, REG_GRID_DATA0 + n, word[32 * n +: 32], ticket);
    u_ring.send_packet(node_id, OP_WRITE, REG_GRID_CMD, 32'h100 | address, ticket);
    u_ring.drain();
  endtask

  task automatic write_grid_word(int address, logic [255:0] word);
    start_grid_write(address, word);
    wait_grid_idle($sformatf("grid write of word %0d", address));
    grid_model.word[address] = word;
    grid_model.known[address] = 1;
  endtask

  task automatic read_grid_word(int address, output logic [255:0] word);
    bit [31:0] value;
    u_ring.write(REG_GRID_CMD, address);
    wait_grid_idle($sformatf("grid read of word %0d", address));
    for (int n = 0; n < 8; n++) begin
      u_ring.read(REG_GRID_DATA0 + n, value);
      word[32 * n +: 32] = value;
    end
  endtask

  // Write the grid rows that the frames will read, skipping words already there
  task automatic load_grid(xtc_tb_grid grid, int last_row);
    int written = 0;
    for (int word = 0; word < 16 * (last_row + 1); word++)
      if (!grid_model.known[word] || grid_model.word[word] !== grid.word[word]) begin
        write_grid_word(word, grid.word[word]);
        written++;
      end
    note($sformatf("grid rows 0 to %0d loaded (%0d words written)", last_row, written));
  endtask

  function automatic void forget_grid();
    grid_model.forget();
  endfunction

  // Write the shadow and commit it, predicting acceptance or refusal
  task automatic commit(xtc_settings_t settings, bit wait_idle = 1);
    int ticket;
    bit accept;
    bit [31:0] status;
    string outcome;
    if (wait_idle) wait_status(COMMIT_PENDING, 0, "commit handshake before a new commit");
    u_ring.send_packet(node_id, OP_WRITE, REG_STRIPE, stripe_word(settings), ticket);
    u_ring.send_packet(node_id, OP_WRITE, REG_GAIN, gain_word(settings), ticket);
    u_ring.send_packet(node_id, OP_WRITE, REG_COMMIT, 32'h1, ticket);
    u_ring.drain();
    accept = settings_legal(settings) && !commit_waiting;
    if (accept) begin
      waiting_settings = settings;
      commit_waiting = 1;
      commit_time = u_ring.last_data_time;
    end
    read_status(status);
    if (accept && !status[COMMIT_PENDING])
      fail($sformatf("commit of %s: commit_pending not set (STATUS %h)", settings_text(settings), status));
    if (!accept && !status[COMMIT_REFUSED])
      fail($sformatf("commit of %s: commit_refused not set (STATUS %h)", settings_text(settings), status));
    outcome = accept ? "accepted" : "refused";
    note($sformatf("commit of %s %s at cycle %0d", settings_text(settings), outcome, cycle));
  endtask

  // Resets

  task automatic power_up();
    rst_n = 0;
    ring_rst_n = 0;
    trst_n = 0;
    output_armed = 0;
    ring_armed = 0;
    tap_armed = 0;
    repeat (12) @(negedge ring_clk);

    // Outputs must be defined and idle once every reset has acted
    output_quiet = 1;
    output_armed = 1;
    ring_armed = 1;
    repeat (2) @(negedge ring_clk);
    @(negedge clk) rst_n <= 1;
    close_input(cycle + RESET_SYNC, cycle + RESET_SYNC);
    @(negedge ring_clk) ring_rst_n <= 1;
    @(negedge tck) trst_n <= 1;
    repeat (4) @(negedge ring_clk);
    output_quiet = 0;
    tap_armed = 1;
    forget_grid();
    commit_waiting = 0;
    core_settings_known = 0;
    last_sol = -1;
    note("resets released");
  endtask

  // Scoreboard

  int latency = -1;

  task automatic score();
    xtc_tb_line by_cycle [longint];
    int checked_lines = 0;
    int checked_frames = 0;

    foreach (u_output.lines[n]) by_cycle[u_output.lines[n].sol_cycle] = u_output.lines[n];

    // Latency from the first exact frame, which is the first output of the run
    foreach (frames[f]) begin
      if (latency < 0 && frames[f].exact && !frames[f].dropped && frames[f].cut_cycle < 0 && u_output.lines.size() > 0) begin
        latency = int'(u_output.lines[0].sol_cycle - frames[f].sol_cycle[0] - 3 * frames[f].line_period);
        note($sformatf("latency 3L + %0d cycles, from frame %s", latency, frames[f].name));
        if (latency < 1 || latency > 34) fail($sformatf("latency beyond three line times is %0d, limit 34", latency));
      end
    end
    if (latency < 0) begin
      fail("no output line to measure the latency");
      return;
    end

    foreach (frames[f]) begin
      xtc_tb_frame frame = frames[f];
      int count = frame.width / LANES;
      int height = frame.height;
      xtc_frame_t expected;
      xtc_frame_t estimate;
      if (frame.dropped) continue;
      if (frame.cut_cycle >= 0) begin
        height = 0;
        for (int r = 0; r < frame.height; r++)
          if (frame.sol_cycle[r] + count - 1 < frame.cut_cycle) height = r + 1;
        add_window(frame.cut_cycle - count - 2, frame.loose_until > frame.cut_cycle + 64 ? frame.loose_until : frame.cut_cycle + 64,
                   frame.height);
      end
      if (!frame.exact) begin
        add_window(frame.sol_cycle[0], frame.sol_cycle[frame.height - 1] + 5 * frame.line_period + 80, frame.height);
        continue;
      end
      if (height < 2) continue;
      for (int word = 0; word < 16 * (grid_rows_used(frame.settings, height) + 1); word++)
        if (!frame.grid.known[word]) begin
          fail($sformatf("bench: frame %s reads grid word %0d, which was never written", frame.name, word));
          break;
        end
      estimate = estimate_after(frame.grid.word, frame.settings, height, frame.raw, 3);
      expected = new[estimate.size()];
      foreach (estimate[n]) expected[n] = output_sample(estimate[n]);
      checked_frames++;
      for (int r = 0; r < height; r++) begin
        longint due = frame.sol_cycle[r] + 3 * frame.line_period + latency;
        xtc_tb_line line;
        int mismatches = 0;
        if (frame.cut_cycle >= 0 && due + count - 1 >= frame.cut_cycle) continue;
        if (!by_cycle.exists(due)) begin
          longint nearest = -1;
          foreach (by_cycle[at]) if (!by_cycle[at].claimed && (nearest < 0 || (at > due ? at - due : due - at) < (nearest > due ? nearest - due : due - nearest))) nearest = at;
          fail($sformatf("frame %s line %0d: no output line starting at cycle %0d (nearest unclaimed SOL at %0d)",
                         frame.name, r, due, nearest));
          continue;
        end
        line = by_cycle[due];
        line.claimed = 1;
        checked_lines++;
        if (line.samples.size() != frame.width)
          fail($sformatf("frame %s line %0d: %0d samples, expected %0d", frame.name, r, line.samples.size(), frame.width));
        if (line.eof != (r == frame.height - 1 && frame.cut_cycle < 0))
          fail($sformatf("frame %s line %0d: EOF is %0d", frame.name, r, line.eof));
        for (int c = 0; c < frame.width && c < line.samples.size(); c++)
          if (line.samples[c] != expected[r * frame.width + c]) begin
            mismatches++;
            if (mismatches <= 4)
              fail($sformatf("frame %s (%s) pixel (%0d, %0d): got %0d, expected %0d (raw %0d)", frame.name,
                             settings_text(frame.settings), r, c, line.samples[c], expected[r * frame.width + c],
                             frame.raw[r * frame.width + c]));
          end
        if (mismatches > 4) fail($sformatf("frame %s line %0d: %0d pixels differ", frame.name, r, mismatches));
        if (frame.point_check && r == frame.point_row) begin
          if (line.samples[frame.point_column] != 4095)
            fail($sformatf("point light output %0d, the specification gives 4095", line.samples[frame.point_column]));
          if (estimate[r * frame.width + frame.point_column] < 16382)
            fail("bench: the point light does not reach the output saturation");
        end
      end
    end

    // Every other line must lie where a broken or cut frame may leave output
    foreach (u_output.lines[n]) begin
      xtc_tb_line line = u_output.lines[n];
      bit covered = 0;
      if (line.claimed) continue;
      for (int w = 0; w < window_lines.size(); w++)
        if (line.sol_cycle >= windows[2 * w] && line.sol_cycle <= windows[2 * w + 1] && window_lines[w] > 0) begin
          covered = 1;
          window_lines[w]--;
          break;
        end
      if (!covered) fail($sformatf("extra output line at cycle %0d (%0d samples)", line.sol_cycle, line.samples.size()));
    end
    note($sformatf("scoreboard: %0d frames, %0d lines exact, %0d output lines seen", checked_frames, checked_lines,
                   u_output.lines.size()));
  endtask

  // Every run ends with the sticky errors clear
  task automatic expect_no_errors(string what);
    bit [31:0] status;
    read_status(status);
    if (status[STREAM_ERROR]) fail($sformatf("%s: stream_error set (STATUS %h)", what, status));
    if (status[FETCH_ERROR]) fail($sformatf("%s: fetch_error set (STATUS %h)", what, status));
  endtask

  task automatic clear_errors();
    u_ring.write(REG_ERROR_CLEAR, 32'h1);
    wait_status(CLEAR_BUSY, 0, "error clear");
    repeat (4) @(negedge ring_clk);
  endtask

  // Tests

  // Grid and first settings of each test, loaded and committed before its first frame
  task automatic start_up();
    xtc_tb_grid grid;
    int last_row = 2;
    xtc_settings_t settings = make_settings(256, 4, 4, 64, 64, 64);
    case (test_name)
      "sustained": begin
        grid = plausible_grid(1);
        settings = make_settings(1024, 6, 4, 80, 64, 48);
        last_row = grid_rows_used(settings, 20);
      end
      "power_virus": begin
        grid = toggle_grid();
        settings = make_settings(256, 4, 4, 170, 85, 127);
      end
      "frames": grid = plausible_grid(2);
      "fetch": begin
        grid = plausible_grid(4);
        last_row = 3;
      end
      "resets": grid = plausible_grid(3);
      "bist": grid = plausible_grid(6);
      "errors": begin
        grid = plausible_grid(7);
        last_row = 3;
      end
      default: grid = plausible_grid(5);
    endcase
    power_up();
    u_ring.expect_read(REG_ID, ID_VALUE, '1, "ID after reset");
    if (test_name != "ring") begin
      load_grid(grid, last_row);
      commit(settings);
    end
  endtask

  function automatic xtc_tb_frame natural_frame(string name, int width, int height, int line_period, int gap, int seed);
    return make_frame(name, width, height, line_period, gap, natural_image(width, height, seed));
  endfunction

  // Both lanes without blanking on a natural scene
  task automatic test_sustained();
    xtc_settings_t settings = make_settings(1024, 6, 4, 80, 64, 48);
    int height = 20;
    longint span;
    u_output.clear_count();
    for (int n = 0; n < 4; n++) send_frame(natural_frame($sformatf("sustained %0d", n), 1024, height, 512, 512, n + 1));
    wait_drain();
    span = u_output.last_beat - u_output.first_beat + 1;
    note($sformatf("%0d beats in %0d cycles", u_output.beat_count, span));
    $display("FIGURE pixels_per_cycle %0.4f", real'(u_output.beat_count * LANES) / real'(span));
    expect_no_errors("sustained stream");
  endtask

  // Short noise frames back to back against a grid that toggles every coefficient bit
  task automatic test_power_virus();
    xtc_settings_t settings = make_settings(256, 4, 4, 170, 85, 127);
    int height = 4;
    realtime from_ns;
    for (int n = 0; n < 24; n++) begin
      xtc_tb_frame frame = make_frame($sformatf("noise %0d", n), 256, height, 128, 128, noise_image(256, height, n));
      queue_frame(frame);
      if (n == 0) from_ns = cycle_time(frame.sol_cycle[0]);
      wait_cycle(frame.end_cycle - 8);
    end
    wait_drain();
    $display("FIGURE power_from_ns %0.1f", from_ns);
    $display("FIGURE power_to_ns %0.1f", $realtime - (cycle - u_output.last_beat) * period_ns);
    expect_no_errors("power virus");
  endtask

  // Blanking, virtual lines, settings per frame, stripe edges, grid extremes and saturation
  task automatic test_frames();
    xtc_settings_t plain = make_settings(256, 4, 4, 64, 64, 64);
    xtc_tb_grid grid = plausible_grid(2);
    xtc_tb_frame frame;
    xtc_frame_t dark;
    xtc_settings_t gain_steps [5];
    int wide_gains [4][3] = '{'{0, 0, 0}, '{64, 64, 64}, '{0, 64, 0}, '{64, 0, 64}};

    gain_steps[0] = make_settings(256, 4, 4, 96, 0, 40);
    gain_steps[1] = make_settings(256, 4, 4, 0, 72, 0);
    gain_steps[2] = make_settings(256, 4, 4, 50, 0, 88);
    gain_steps[3] = make_settings(256, 4, 4, 0, 0, 0);
    gain_steps[4] = make_settings(256, 4, 4, 120, 90, 30);

    // Blanked frames, the second at the shortest legal spacing
    note("blanked frames with virtual lines");
    send_frame(natural_frame("blanked 0", 256, 6, 160, 0, 11));
    send_frame(natural_frame("blanked 1", 256, 6, 160, frame_gap_min(160, 160), 12));
    send_frame(natural_frame("blanked 2", 256, 7, 160, 3 * 160 + 50, 13));

    // Gain 0 in the middle stage keeps values and latency
    note("gains 64, 0, 64");
    commit(make_settings(256, 4, 4, 64, 0, 64));
    send_frame(natural_frame("gain 0", 256, 8, 128, 0, 14));

    // Back-to-back frames whose settings differ in every field
    note("settings change between back-to-back frames");
    commit(make_settings(256, 4, 4, 64, 80, 40));
    frame = natural_frame("settings A", 256, 8, 256, 0, 15);
    queue_frame(frame);
    commit(make_settings(512, 5, 5, 96, 48, 72));
    frame = natural_frame("settings B", 512, 8, 256, 256, 16);
    queue_frame(frame);
    commit(make_settings(384, 6, 6, 40, 100, 64));
    frame = natural_frame("settings C", 384, 8, 256, 256, 17);
    send_frame(frame);

    // Gains to 0 and back in every stage, back to back at zero blanking
    note("gain 0 entered and left between back-to-back frames");
    foreach (gain_steps[n]) begin
      commit(gain_steps[n]);
      frame = natural_frame($sformatf("gain step %0d", n), 256, 6, 128, n == 0 ? 0 : 128, 24 + n);
      if (n < $size(gain_steps) - 1) queue_frame(frame);
      else send_frame(frame);
    end

    // Narrowest and widest stripes
    note("stripe edges");
    commit(make_settings(64, 5, 4, 72, 64, 56));
    queue_frame(natural_frame("width 64 a", 64, 8, 32, 0, 18));
    send_frame(natural_frame("width 64 b", 64, 8, 32, 32, 19));
    commit(make_settings(1024, 6, 5, 64, 64, 64));
    queue_frame(natural_frame("width 1024", 1024, 6, 512, 0, 20));

    // Gains through 0 and back at the widest stripe with no blanking, each stage's last line of one frame coming out
    // during the first line of the next
    note("gain changes at W = 1024 with no blanking");
    foreach (wide_gains[n]) begin
      commit(make_settings(1024, 6, 5, wide_gains[n][0], wide_gains[n][1], wide_gains[n][2]));
      frame = natural_frame($sformatf("wide gains %0d", n), 1024, 4, 512, 512, 120 + n);
      if (n < $size(wide_gains) - 1) queue_frame(frame);
      else send_frame(frame);
    end

    // Grid extremes
    note("grid codes 0 and 127");
    commit(make_settings(256, 5, 4, 64, 64, 64));
    wait_drain();
    load_grid(extreme_grid(), 2);
    send_frame(natural_frame("extreme grid", 256, 6, 128, 0, 21));
    wait_drain();
    load_grid(constant_grid(127), 2);
    send_frame(natural_frame("all codes 127", 256, 6, 128, 0, 22));
    wait_drain();
    load_grid(constant_grid(0), 2);
    send_frame(natural_frame("all codes 0", 256, 6, 128, 0, 23));

    // Point light at full scale on a dark field
    note("point light");
    commit(plain);
    wait_drain();
    load_grid(grid, 2);
    dark = flat_image(256, 8, 0);
    dark[3 * 256 + 100] = 4095;
    frame = make_frame("point light", 256, 8, 128, 0, dark);
    frame.point_check = 1;
    frame.point_row = 3;
    frame.point_column = 100;
    send_frame(frame);
    wait_drain();
    expect_no_errors("frames");
  endtask

  // Write and read back spare grid words until the given cycle, against the stages' node reads
  task automatic grid_traffic(longint last_cycle);
    logic [255:0] word;
    logic [255:0] readback;
    int accesses = 0;
    while (cycle < last_cycle) begin
      int address = 192 + accesses % 64;
      for (int k = 0; k < 8; k++) word[32 * k +: 32] = 32'h61C8_8647 * (accesses + 7 * k + 1);
      write_grid_word(address, word);
      read_grid_word(address, readback);
      if (readback !== word) fail($sformatf("spare grid word %0d reads %h, written %h", address, readback, word));
      accesses++;
    end
    note($sformatf("%0d spare grid words written and read back against node reads", accesses));
  endtask

  // Tightest fetch cases at zero blanking with grid traffic, short node intervals and lines past the last node row
  task automatic test_fetch();
    xtc_settings_t cases [3];
    int heights [3] = '{6, 6, 18};
    xtc_settings_t short_cases [8];
    xtc_tb_grid grid = plausible_grid(4);
    xtc_grid_t spare = constant_words(99);
    xtc_tb_frame frame;
    cases[0] = make_settings(256, 4, 4, 64, 64, 64);
    cases[1] = make_settings(480, 5, 4, 96, 72, 48);
    cases[2] = make_settings(960, 6, 4, 40, 80, 120);
    short_cases[0] = make_settings(356, 6, 4, 88, 64, 104);
    short_cases[1] = make_settings(324, 5, 5, 72, 120, 56);
    short_cases[2] = make_settings(260, 4, 4, 60, 110, 80);
    short_cases[3] = make_settings(356, 5, 6, 100, 40, 64);
    short_cases[4] = make_settings(356, 6, 7, 64, 96, 48);
    short_cases[5] = make_settings(260, 4, 4, 76, 52, 90);
    short_cases[6] = make_settings(260, 5, 4, 90, 70, 100);
    short_cases[7] = make_settings(260, 6, 5, 48, 88, 112);
    for (int n = 0; n < 3; n++) begin
      int width = cases[n].width;
      if (n > 0) commit(cases[n]);
      note($sformatf("fetch case %s", settings_text(cases[n])));
      queue_frame(natural_frame($sformatf("fetch W=%0d a", width), width, heights[n], width / LANES, 0, 30 + n));
      frame = natural_frame($sformatf("fetch W=%0d b", width), width, heights[n], width / LANES, width / LANES, 40 + n);
      queue_frame(frame);
      grid_traffic(frame.sol_cycle[heights[n] - 1] + 4 * frame.line_period);
      wait_drain();
      expect_no_errors($sformatf("fetch at W=%0d", width));
    end

    // Lines that end on a short node interval, within a frame and into the next. An sx of 4 follows only a frame
    // with 16 cycles of blanking, and every frame after the first of a group follows back to back.
    note("widths off the node interval");
    foreach (short_cases[n]) begin
      int width = short_cases[n].width;
      int period = n < 5 ? 178 : 130;
      bit follows = n != 0 && n != 5;
      commit(short_cases[n]);
      frame = natural_frame($sformatf("short interval %0d", n), width, 6, period, follows ? period : 0, 100 + n);
      if (n == 4 || n == 7) send_frame(frame);
      else queue_frame(frame);
    end
    wait_drain();
    expect_no_errors("widths off the node interval");

    // A line that ends two beats past its last node, so that both columns of the last interval are freed at once
    note("line ending two beats past a node");
    commit(make_settings(900, 6, 4, 84, 64, 100));
    for (int n = 0; n < 3; n++) begin
      frame = natural_frame($sformatf("W=900 %0d", n), 900, 4, 450, n == 0 ? 0 : 450, 130 + n);
      if (n < 2) queue_frame(frame);
      else send_frame(frame);
    end
    wait_drain();
    expect_no_errors("line ending two beats past a node");

    // An sx of 4 back to back after lines that end on a short interval with no blanking breaks the stream rule
    note("sx = 4 back to back after a short interval without blanking");
    commit(make_settings(324, 5, 4, 72, 64, 56));
    queue_frame(natural_frame("W=324 before sx=4", 324, 6, 162, 0, 140));
    commit(make_settings(320, 4, 4, 72, 64, 56));
    frame = natural_frame("W=320 sx=4 back to back", 320, 6, 162, 162, 141);
    frame.exact = 0;
    send_frame(frame);
    wait_drain();
    expect_status(FETCH_ERROR, 1, "sx = 4 back to back after a short interval");
    clear_errors();
    expect_no_errors("after the broken fetch rule");

    // Lines past the last node row, with the spare row beyond it filled
    note("lines past the last node row");
    load_grid(grid, GRID_ROWS - 1);
    for (int j = 0; j < GRID_COLUMNS; j++) write_grid_word(GRID_ROWS * GRID_COLUMNS + j, spare[j]);
    commit(make_settings(64, 5, 4, 80, 96, 72));
    send_frame(make_frame("tall W=64", 64, 200, 32, 0, noise_image(64, 200, 110)));
    wait_drain();
    expect_no_errors("lines past the last node row");
  endtask

  // Pulse rst_n, cutting any frame in flight, and return the first cycle after its synchronizer
  task automatic core_reset(output longint asserted, output longint first_cycle);
    @(negedge clk);
    rst_n <= 0;
    asserted = cycle;
    cut_frames(asserted);
    note($sformatf("rst_n asserted at cycle %0d", asserted));
    repeat (RESET_SYNC + 3) @(negedge clk);
    output_quiet = 1;
    repeat (8) @(negedge clk);
    rst_n <= 1;
    first_cycle = cycle + RESET_SYNC;
    close_input(first_cycle, first_cycle);
    output_quiet = 0;
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_resets();
    xtc_settings_t second = make_settings(256, 4, 5, 96, 40, 72);
    xtc_settings_t third = make_settings(256, 4, 4, 72, 88, 56);
    xtc_settings_t withdrawn = make_settings(256, 5, 4, 50, 90, 64);
    xtc_tb_grid grid = plausible_grid(3);
    logic [255:0] spare;
    logic [255:0] readback;
    xtc_tb_frame frame;
    xtc_tb_frame following;
    longint asserted;
    longint first_cycle;
    longint stopped;
    int dropped_line;
    bit [31:0] value;
    bit [3:0] instruction;
    bit [31:0] captured;
    int ticket;
    int check_words [3] = '{0, 17, 47};

    send_frame(natural_frame("before core reset", 256, 8, 128, 0, 50));

    // Core reset with a frame streaming, a commit pending and a grid write in flight. The sensor goes on with the
    // frame, whose remaining lines are dropped up to its EOF, and the next frame follows with no blanking.
    note("rst_n in mid-traffic");
    frame = natural_frame("cut by core reset", 256, 16, 128, 128, 51);
    queue_frame(frame);
    wait_cycle(frame.sol_cycle[2]);
    commit(second);
    for (int n = 0; n < 8; n++) spare[32 * n +: 32] = 32'h1357_9BDF * (n + 1) ^ 32'hA5A5_0F0F;
    repeat (12) @(negedge ring_clk);
    start_grid_write(200, spare);
    core_reset(asserted, first_cycle);
    following = natural_frame("after the cut frame", 256, 8, 128, 128, 52);
    queue_frame(following);

    // Check the commit pending over the dropped lines
    dropped_line = 0;
    while (dropped_line < frame.height && frame.sol_cycle[dropped_line] < first_cycle) dropped_line++;
    if (dropped_line + 2 >= frame.height) begin
      fail("bench: the core reset came too late in the cut frame");
    end else begin
      wait_cycle(frame.sol_cycle[dropped_line + 2]);
      expect_status(COMMIT_PENDING, 1, "commit over the lines dropped after the core reset");
    end
    wait_grid_idle("grid write across the core reset");
    read_grid_word(200, readback);
    if (readback !== spare) fail($sformatf("grid word 200 after the core reset is %h, expected %h", readback, spare));
    grid_model.word[200] = spare;
    grid_model.known[200] = 1;
    expect_status(GRID_VALID, 1, "grid write repeated after the core reset");
    wait_status(COMMIT_PENDING, 0, "commit taken by the frame after the cut one");
    expect_no_errors("after the core reset");
    wait_drain();

    // Ring reset with packets in flight and a commit pending
    note("ring_rst_n in mid-traffic");
    frame = natural_frame("during ring reset", 256, 10, 128, 0, 53);
    queue_frame(frame);
    wait_cycle(frame.sol_cycle[1]);
    commit(withdrawn);
    for (int n = 0; n < 12; n++) begin
      u_ring.send_packet((node_id + 1 + n) % 16 == node_id ? node_id + 2 : (node_id + 1 + n) % 16, 1 + n % 3, n, 32'hC0DE_0000 + n, ticket);
      u_ring.send_packet(node_id, OP_WRITE, REG_STRIPE, 32'h0005_5100 + n, ticket);
    end
    repeat (5) @(negedge ring_clk);
    ring_rst_n <= 0;
    commit_waiting = 0;
    repeat (10) @(negedge ring_clk);
    ring_rst_n <= 1;
    @(posedge ring_clk);
    u_ring.queue.delete();
    repeat (RESET_SYNC - 1) u_ring.send_flit(0, 0, 0);
    u_ring.read(REG_STRIPE, value);
    if (value != STRIPE_RESET) fail($sformatf("first read after the ring reset gives STRIPE %h, expected %h", value, STRIPE_RESET));
    u_ring.expect_read(REG_GAIN, GAIN_RESET, '1, "GAIN after the ring reset");
    wait_status(COMMIT_PENDING, 0, "commit handshake after the ring reset");
    expect_status(GRID_VALID, 1, "grid after the ring reset");
    send_frame(natural_frame("after ring reset", 256, 8, 128, 0, 54));
    wait_drain();

    // A frame whose SOL comes in the first cycle after the reset is dropped whole and leaves the commit pending
    note("SOL in the first cycle after rst_n");
    commit(third);
    core_reset(asserted, first_cycle);
    frame = natural_frame("SOL right after core reset", 256, 8, 128, 0, 56);
    frame.expect_dropped = 1;
    queue_frame(frame, first_cycle);
    following = natural_frame("after the dropped frame", 256, 8, 128, 128, 57);
    queue_frame(following);
    wait_cycle(frame.sol_cycle[3]);
    expect_status(COMMIT_PENDING, 1, "commit over a dropped frame");
    wait_cycle(following.sol_cycle[1]);
    wait_status(COMMIT_PENDING, 0, "commit taken by the frame after the dropped one");
    wait_drain();

    // Idle run after a frame cut short without EOF: a SOL after 4,095 idle cycles is dropped with its frame, and one
    // after 4,096 starts a frame
    note("input idle boundary after rst_n");
    for (int n = 0; n < 2; n++) begin
      int idle;
      xtc_tb_frame partial;
      idle = INPUT_IDLE_OPEN - 1 + n;
      core_reset(asserted, first_cycle);
      partial = natural_frame($sformatf("no EOF before %0d idle cycles", idle), 256, 3, 128, 0, 58 + 2 * n);
      partial.drop_eof = 1;
      partial.expect_dropped = 1;
      queue_frame(partial, first_cycle + 100);
      frame = natural_frame($sformatf("SOL after %0d idle cycles", idle), 256, 6, 128, 0, 59 + 2 * n);
      frame.expect_dropped = idle < INPUT_IDLE_OPEN;
      queue_frame(frame, partial.end_cycle + idle + 1);
      if (frame.expect_dropped)
        send_frame(natural_frame($sformatf("after the SOL at %0d idle cycles", idle), 256, 6, 128, 128, 62));
      wait_drain();
    end
    expect_no_errors("after the idle boundary");

    // TAP reset during a BIST run, with tck running
    note("trst_n during BIST");
    u_tap.reset_by_tms();
    u_tap.scan_ir(IR_MBIST, instruction);
    u_tap.scan_dr(32'h3FF, 10, captured);
    input_closed_by_run();
    forget_grid();
    repeat (20) @(negedge tck);
    expect_status(BIST_ACTIVE, 1, "BIST running before the TAP reset");
    @(negedge tck);
    trst_n <= 0;
    stopped = cycle;
    repeat (6) @(negedge tck);
    trst_n <= 1;
    for (int n = 1; n < RESET_SYNC; n++) u_tap.step(1, 0, captured[0]);
    u_tap.step(0, 0, captured[0]);
    u_tap.scan_dr(32'h0, 32, captured);
    if (captured != IDCODE_VALUE) fail($sformatf("IDCODE after the TAP reset reads %h", captured));
    wait_status(BIST_ACTIVE, 0, "BIST stopped by the TAP reset");
    run_ended(stopped, cycle);
    u_tap.scan_ir(IR_MBIST, instruction);
    u_tap.scan_dr(32'h0, 10, captured);
    if (captured[0]) fail("MBIST done set after a run stopped by the TAP reset");
    expect_status(GRID_VALID, 0, "grid after a stopped BIST run");

    // Stop tck and pull trst_n low on one falling edge, so that the TAP's flops still hold run high
    note("trst_n with tck stopped");
    u_tap.scan_dr(32'h3FF, 10, captured);
    input_closed_by_run();
    wait_status(BIST_ACTIVE, 1, "BIST running before trst_n with tck stopped");
    @(negedge tck);
    tck_running = 0;
    trst_n <= 0;
    stopped = cycle;
    wait_status(BIST_ACTIVE, 0, "BIST stopped by trst_n with tck stopped", 3);
    run_ended(stopped, cycle);
    expect_status(GRID_VALID, 0, "grid after a run stopped by trst_n");
    load_grid(grid, 2);

    // Reset the core with trst_n still low, which must start no run
    core_reset(asserted, first_cycle);
    while (cycle < first_cycle + 3000) begin
      read_status(value);
      if (value[BIST_ACTIVE]) begin
        fail($sformatf("BIST run after a core reset with trst_n low and tck stopped (STATUS %h)", value));
        break;
      end
    end
    foreach (check_words[n]) begin
      read_grid_word(check_words[n], readback);
      if (readback !== grid.word[check_words[n]])
        fail($sformatf("grid word %0d after the core reset with trst_n low is %h, expected %h", check_words[n], readback,
                       grid.word[check_words[n]]));
    end
    wait_cycle(first_cycle + INPUT_IDLE_OPEN);
    send_frame(natural_frame("after core reset with trst_n low", 256, 8, 128, 0, 63));
    wait_drain();

    // Run tck for four cycles with trst_n low, then release it
    tck_running = 1;
    repeat (4) @(negedge tck);
    trst_n <= 1;
    for (int n = 1; n < RESET_SYNC; n++) u_tap.step(1, 0, captured[0]);
    u_tap.step(0, 0, captured[0]);
    u_tap.scan_dr(32'h0, 32, captured);
    if (captured != IDCODE_VALUE) fail($sformatf("IDCODE after trst_n with tck stopped reads %h", captured));
    u_tap.scan_ir(IR_MBIST, instruction);
    u_tap.scan_dr(32'h0, 10, captured);
    if (captured[0]) fail("MBIST done set after a run stopped by trst_n with tck stopped");
    expect_status(BIST_ACTIVE, 0, "BIST after the TAP reset");
    expect_no_errors("resets");
  endtask

  // Register map, node forwarding, commit rules, grid access and error clear
  task automatic test_ring();
    xtc_settings_t legal = make_settings(256, 4, 4, 64, 64, 64);
    xtc_settings_t taken = make_settings(512, 5, 6, 90, 30, 70);
    xtc_settings_t illegal [$];
    xtc_tb_grid grid = plausible_grid(5);
    bit [31:0] value;
    logic [255:0] word;
    logic [255:0] readback;
    int ticket;
    int addresses [4] = '{0, 191, 192, 255};
    int other = node_id == 3 ? 9 : 3;

    // Identity and reset values
    note("register reset values");
    u_ring.expect_read(REG_ID, ID_VALUE, '1, "ID");
    u_ring.expect_read(REG_STRIPE, STRIPE_RESET, '1, "STRIPE reset");
    u_ring.expect_read(REG_GAIN, GAIN_RESET, '1, "GAIN reset");
    u_ring.expect_read(REG_STATUS, 32'h0, '1, "STATUS reset");
    u_ring.expect_read(REG_COMMIT, 32'h0, '1, "COMMIT reads STATUS");
    u_ring.expect_read(REG_ERROR_CLEAR, 32'h0, '1, "ERROR_CLEAR reads 0");
    u_ring.expect_read(REG_GRID_CMD, 32'h0, '1, "GRID_CMD reset");
    u_ring.expect_read(8'h06, 32'h0, '1, "unused index 0x06");
    u_ring.expect_read(8'h07, 32'h0, '1, "unused index 0x07");
    u_ring.expect_read(8'h11, 32'h0, '1, "unused index 0x11");
    u_ring.expect_read(8'hFF, 32'h0, '1, "unused index 0xFF");

    // Field widths and read-only registers
    note("read after write");
    u_ring.write(REG_STRIPE, 32'hFFFF_FFFF);
    u_ring.expect_read(REG_STRIPE, 32'h000F_77FF, '1, "STRIPE unused bits");
    u_ring.write(REG_GAIN, 32'hFFFF_FFFF);
    u_ring.expect_read(REG_GAIN, 32'h00FF_FFFF, '1, "GAIN unused bits");
    u_ring.write(REG_ID, 32'h0);
    u_ring.expect_read(REG_ID, ID_VALUE, '1, "ID after a write");
    u_ring.write(8'h06, 32'hFFFF_FFFF);
    u_ring.expect_read(8'h06, 32'h0, '1, "unused index after a write");

    // A read in the packet right after a write returns the new value
    u_ring.send_packet(node_id, OP_WRITE, REG_STRIPE, 32'h0005_4123, ticket);
    u_ring.expect_read(REG_STRIPE, 32'h0005_4123, '1, "read in the packet after a write");
    u_ring.send_packet(node_id, OP_WRITE, REG_GAIN, 32'h0012_3456, ticket);
    u_ring.expect_read(REG_GAIN, 32'h0012_3456, '1, "read in the packet after a write");

    // Packets for other nodes, responses, unknown operations and stray data go through unchanged
    note("forwarding");
    for (int destination = 0; destination < 16; destination++)
      if (destination != node_id)
        for (int op = 0; op < 16; op++) u_ring.send_packet(destination, op, op * 7, 32'h5A00_0000 | (destination << 8) | op, ticket);
    for (int op = 0; op < 16; op++)
      if (op != OP_WRITE && op != OP_READ) u_ring.send_packet(node_id, op, REG_STRIPE, 32'hFFFF_FFFF, ticket);
    u_ring.send_flit(1, 0, 32'hDEAD_BEEF);
    u_ring.send_flit(0, 0, 32'h0);
    u_ring.send_flit(1, 0, 32'h0BAD_F00D);
    u_ring.send_flit(1, 0, 32'h1234_5678);
    u_ring.send_packet(node_id, OP_RESPONSE, REG_ID, 32'h0, ticket);
    u_ring.drain();
    u_ring.expect_read(REG_STRIPE, 32'h0005_4123, '1, "STRIPE after forwarded traffic");
    u_ring.expect_read(REG_GAIN, 32'h0012_3456, '1, "GAIN after forwarded traffic");

    // Illegal settings are refused
    note("commit refusal");
    illegal.push_back(make_settings(60, 5, 4, 64, 64, 64));
    illegal.push_back(make_settings(1028, 6, 4, 64, 64, 64));
    illegal.push_back(make_settings(1026, 6, 4, 64, 64, 64));
    illegal.push_back(make_settings(258, 5, 4, 64, 64, 64));
    illegal.push_back(make_settings(256, 3, 4, 64, 64, 64));
    illegal.push_back(make_settings(256, 7, 4, 64, 64, 64));
    illegal.push_back(make_settings(256, 5, 3, 64, 64, 64));
    illegal.push_back(make_settings(256, 5, 10, 64, 64, 64));
    illegal.push_back(make_settings(252, 4, 4, 64, 64, 64));
    foreach (illegal[n]) begin
      commit(illegal[n]);
      u_ring.expect_read(REG_STATUS, 32'h2, 32'h3, "STATUS after an illegal commit");
      u_ring.expect_read(REG_STRIPE, stripe_word(illegal[n]), '1, "shadow after an illegal commit");
    end

    // Load the grid and check words written and read back, spare words included
    note("grid write and read back");
    load_grid(grid, 2);
    expect_status(GRID_VALID, 1, "grid_valid after grid writes");
    foreach (addresses[n]) begin
      for (int k = 0; k < 8; k++) word[32 * k +: 32] = 32'h9E37_79B9 * (addresses[n] + 3 * k + 1);
      if (addresses[n] < 192) word[255:252] = 0;
      write_grid_word(addresses[n], word);
      u_ring.expect_read(REG_GRID_CMD, 32'h100 | addresses[n], '1, "GRID_CMD after a write");
      for (int k = 0; k < 8; k++) u_ring.write(REG_GRID_DATA0 + k, ~k);
      read_grid_word(addresses[n], readback);
      if (readback !== word) fail($sformatf("grid word %0d reads %h, written %h", addresses[n], readback, word));
      u_ring.expect_read(REG_GRID_CMD, addresses[n], '1, "GRID_CMD after a read");
    end
    load_grid(grid, 2);

    // Writes while grid_busy are refused and leave the staging word and command alone
    note("grid_busy and grid_refused");
    for (int k = 0; k < 8; k++) u_ring.send_packet(node_id, OP_WRITE, REG_GRID_DATA0 + k, grid.word[7][32 * k +: 32], ticket);
    u_ring.send_packet(node_id, OP_WRITE, REG_GRID_CMD, 32'h100 | 7, ticket);
    u_ring.send_packet(node_id, OP_WRITE, REG_GRID_DATA0, 32'hFFFF_FFFF, ticket);
    u_ring.send_packet(node_id, OP_WRITE, REG_GRID_CMD, 32'h100 | 8, ticket);
    u_ring.drain();
    read_status(value);
    if (!value[GRID_REFUSED]) fail($sformatf("grid_refused not set by writes during grid_busy (STATUS %h)", value));
    u_ring.expect_read(REG_GRID_DATA0, grid.word[7][31:0], '1, "staging word during grid_busy");
    wait_grid_idle("refused grid writes");
    u_ring.expect_read(REG_GRID_CMD, 32'h107, '1, "GRID_CMD after refused commands");
    u_ring.expect_read(REG_GRID_DATA0, grid.word[7][31:0], '1, "staging word after refused writes");
    expect_status(GRID_REFUSED, 1, "grid_refused holds");
    read_grid_word(8, readback);
    if (readback !== grid.word[8]) fail("a refused grid command was carried out");
    expect_status(GRID_REFUSED, 0, "grid_refused cleared by the next command");

    // A legal commit, a second commit and shadow writes while it is pending
    note("commit while a commit is pending");
    commit(taken);
    commit(legal, 0);
    u_ring.expect_read(REG_STATUS, 32'h3, 32'h3, "STATUS after a second commit");
    u_ring.write(REG_STRIPE, stripe_word(legal));
    u_ring.write(REG_GAIN, gain_word(make_settings(256, 4, 4, 1, 2, 3)));
    send_frame(natural_frame("pending commit", 512, 8, 256, 0, 60));
    wait_status(COMMIT_PENDING, 0, "commit taken at the frame start");
    commit(legal);
    send_frame(natural_frame("second set", 256, 8, 128, 0, 61));
    wait_status(COMMIT_PENDING, 0, "commit taken");
    expect_status(COMMIT_REFUSED, 0, "commit_refused cleared by a taken commit");
    wait_drain();

    // A stream error, then the error clear
    note("error clear");
    begin
      xtc_tb_frame frame = natural_frame("one line", 256, 1, 128, 0, 62);
      frame.exact = 0;
      send_frame(frame);
    end
    wait_drain();
    expect_status(STREAM_ERROR, 1, "one-line frame");
    u_ring.write(REG_ERROR_CLEAR, 32'h1);
    read_status(value);
    wait_status(CLEAR_BUSY, 0, "error clear");
    expect_status(STREAM_ERROR, 0, "stream_error after the clear");
    u_ring.expect_read(REG_ERROR_CLEAR, 32'h0, '1, "ERROR_CLEAR reads 0");
    send_frame(natural_frame("after error clear", 256, 8, 128, 0, 63));
    wait_drain();
    expect_no_errors("ring");
    if (u_ring.flits_checked < 500) fail($sformatf("only %0d ring flits checked", u_ring.flits_checked));
  endtask

  // Poll MBIST until done, and place the end of the run between the last poll that missed done and this one
  task automatic wait_bist_done(bit [31:0] value, output bit [31:0] captured);
    longint missed = run_started;
    longint polled;
    int polls = 0;
    do begin
      u_tap.idle(20);
      polled = cycle;
      u_tap.scan_dr(value, 10, captured);
      polls++;
      if (!captured[0]) missed = polled;
    end while (!captured[0] && polls < 200);

    // Allow for done crossing into tck ahead of the capture
    if (captured[0]) run_ended(missed - 64, cycle);
  endtask

  // Run MBIST through the TAP and wait for done
  task automatic run_bist(bit [8:0] mask, output bit [8:0] failed, output bit completed);
    bit [3:0] instruction;
    bit [31:0] captured;
    int polls = 0;
    u_tap.scan_ir(IR_MBIST, instruction);
    u_tap.scan_dr({mask, 1'b1}, 10, captured);
    input_closed_by_run();
    forget_grid();
    wait_bist_done({mask, 1'b1}, captured);
    completed = captured[0];
    failed = captured[9:1];
    u_tap.scan_dr(32'h0, 10, captured);
    do begin
      u_tap.scan_dr(32'h0, 10, captured);
      polls++;
    end while (captured[0] && polls < 20);
    if (captured[0]) fail("MBIST done did not fall after run was cleared");
  endtask

  // TAP instructions and BIST, idle and against traffic
  task automatic test_bist();
    xtc_settings_t settings = make_settings(256, 4, 4, 64, 64, 64);
    xtc_tb_grid grid = plausible_grid(6);
    bit [3:0] instruction;
    bit [31:0] captured;
    bit [8:0] failed;
    bit completed;
    bit [31:0] value;
    xtc_settings_t resumed = make_settings(256, 4, 5, 64, 64, 64);
    xtc_tb_frame frame;
    xtc_tb_frame following;
    longint started;
    longint missed;
    longint polled;
    localparam int HELD_WORD = 40;
    localparam int REFUSED_WORD = 33;
    logic [255:0] other;
    logic [255:0] held;
    logic [255:0] refused;
    logic [255:0] readback;
    int ticket;
    int polls;

    send_frame(natural_frame("before BIST", 256, 8, 128, 0, 70));

    // IDCODE is selected after reset, BYPASS is one bit
    note("IDCODE and BYPASS");
    u_tap.reset_by_tms();
    u_tap.scan_dr(32'h0, 32, captured);
    if (captured != IDCODE_VALUE) fail($sformatf("IDCODE reads %h", captured));
    u_tap.scan_ir(IR_BYPASS, instruction);
    if (instruction != 4'b0001) fail($sformatf("instruction register captures %b", instruction));
    u_tap.scan_dr(32'h0000_00B3, 8, captured);
    if (captured[7:0] != 8'h66) fail($sformatf("BYPASS returns %h for B3", captured[7:0]));
    u_tap.scan_ir(4'b0101, instruction);
    u_tap.scan_dr(32'h0000_0001, 4, captured);
    if (captured[3:0] != 4'h2) fail($sformatf("unused instruction is not BYPASS (%h)", captured[3:0]));
    u_tap.scan_ir(IR_IDCODE, instruction);
    u_tap.scan_dr(32'hFFFF_FFFF, 32, captured);
    if (captured != IDCODE_VALUE) fail($sformatf("IDCODE instruction reads %h", captured));

    // BIST with the pixel input idle, all nine RAMs
    note("BIST with the input idle");
    wait_drain();
    output_quiet = 1;
    run_bist(9'h1FF, failed, completed);
    if (!completed) fail("BIST did not finish");
    if (failed != 0) fail($sformatf("BIST fail bits %b", failed));
    expect_status(GRID_VALID, 0, "grid_valid after BIST");
    expect_status(BIST_ACTIVE, 0, "bist_active after BIST");
    output_quiet = 0;

    // A frame that starts soon after the run is dropped and leaves a commit pending. The grid is loaded while it
    // streams, and the frame after its EOF is taken.
    note("frames after the run");
    commit(resumed);
    frame = natural_frame("soon after BIST", 256, 140, 128, 0, 75);
    frame.expect_dropped = 1;
    queue_frame(frame, cycle + 8);
    wait_cycle(frame.sol_cycle[3]);
    expect_status(COMMIT_PENDING, 1, "commit over a frame dropped after BIST");
    load_grid(grid, 2);
    following = natural_frame("after idle BIST", 256, 8, 128, 128, 71);
    send_frame(following);
    wait_status(COMMIT_PENDING, 0, "commit taken by the frame after the dropped one");
    wait_drain();

    // BIST started during a frame, with register and grid traffic
    note("BIST against pixel and ring traffic");
    frame = natural_frame("cut by BIST", 256, 10, 128, 0, 72);
    queue_frame(frame);
    wait_cycle(frame.sol_cycle[4] + 20);
    u_tap.scan_ir(IR_MBIST, instruction);
    u_tap.scan_dr(32'h3FF, 10, captured);
    input_closed_by_run();
    started = cycle - 30;
    forget_grid();
    frame.cut_cycle = started;
    repeat (40) @(negedge clk);
    output_quiet = 1;
    expect_status(BIST_ACTIVE, 1, "bist_active during BIST");
    start_grid_write(0, grid.word[0]);
    u_ring.expect_read(REG_GAIN, gain_word(settings), '1, "register read during BIST");
    expect_status(GRID_BUSY, 1, "grid write waits for BIST");

    // Try other staging words and a second command while the write is held
    other = ~grid.word[0];
    other[255:252] = 0;
    for (int k = 0; k < 8; k++) u_ring.send_packet(node_id, OP_WRITE, REG_GRID_DATA0 + k, other[32 * k +: 32], ticket);
    u_ring.send_packet(node_id, OP_WRITE, REG_GRID_CMD, 32'h100 | REFUSED_WORD, ticket);
    u_ring.drain();
    read_status(value);
    if (!value[GRID_REFUSED] || !value[GRID_BUSY])
      fail($sformatf("grid writes during a held write not refused (STATUS %h)", value));
    for (int k = 0; k < 8; k++)
      u_ring.expect_read(REG_GRID_DATA0 + k, grid.word[0][32 * k +: 32], '1, "staging word while a write is held");
    u_ring.expect_read(REG_GRID_CMD, 32'h8000_0100, '1, "GRID_CMD while a write is held");

    wait_bist_done(32'h3FF, captured);
    if (!captured[0]) fail("BIST under traffic did not finish");
    if (captured[9:1] != 0) fail($sformatf("BIST under traffic fail bits %b", captured[9:1]));
    u_tap.scan_dr(32'h0, 10, captured);
    wait_drain();
    wait_grid_idle("grid write held over BIST");

    // Check the held write landed and the refused one did not
    expect_status(GRID_REFUSED, 1, "grid_refused after the held write");
    read_grid_word(0, readback);
    if (readback !== grid.word[0]) fail($sformatf("grid word 0 after the held write is %h, expected %h", readback, grid.word[0]));
    read_grid_word(REFUSED_WORD, readback);
    if (readback === other || readback === grid.word[0])
      fail($sformatf("grid word %0d was written by a refused command (%h)", REFUSED_WORD, readback));
    grid_model.word[0] = grid.word[0];
    grid_model.known[0] = 1;
    read_status(value);
    if (value[BIST_ACTIVE]) fail("bist_active after the run ended");
    output_quiet = 0;
    load_grid(grid, 2);
    send_frame(natural_frame("after BIST under traffic", 256, 8, 128, 0, 73));
    wait_drain();

    // Reset the ring while a grid write waits for BIST. The core's busy level must hold grid_busy high, so a new
    // command is refused until the held write has completed.
    note("ring reset during a grid write held by BIST");
    for (int k = 0; k < 8; k++) held[32 * k +: 32] = 32'h2468_ACE1 * (k + 5);
    held[255:252] = 0;
    refused = ~held;
    refused[255:252] = 0;
    output_quiet = 1;
    u_tap.scan_ir(IR_MBIST, instruction);
    u_tap.scan_dr(32'h3FF, 10, captured);
    input_closed_by_run();
    forget_grid();
    wait_status(BIST_ACTIVE, 1, "BIST before the held grid write");
    start_grid_write(HELD_WORD, held);
    expect_status(GRID_BUSY, 1, "grid write waiting for BIST");

    @(negedge ring_clk);
    ring_rst_n <= 0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n <= 1;
    @(posedge ring_clk);
    u_ring.queue.delete();
    repeat (RESET_SYNC - 1) u_ring.send_flit(0, 0, 0);
    read_status(value);
    if (!value[BIST_ACTIVE]) fail("bench: BIST ended before the ring reset was over");
    if (!value[GRID_BUSY]) fail($sformatf("grid_busy clear after a ring reset with a grid write held (STATUS %h)", value));
    u_ring.expect_read(REG_GRID_CMD, 32'h8000_0000, '1, "GRID_CMD after a ring reset during a held write");

    // Try a new command on the same word while the old one is held
    for (int k = 0; k < 8; k++) u_ring.send_packet(node_id, OP_WRITE, REG_GRID_DATA0 + k, refused[32 * k +: 32], ticket);
    u_ring.send_packet(node_id, OP_WRITE, REG_GRID_CMD, 32'h100 | HELD_WORD, ticket);
    u_ring.drain();
    read_status(value);
    if (!value[GRID_REFUSED]) fail($sformatf("grid command during a held write not refused (STATUS %h)", value));
    u_ring.expect_read(REG_GRID_CMD, 32'h8000_0000, '1, "GRID_CMD after a refused command");

    // Poll the run, with grid_busy high as long as BIST shows
    polls = 0;
    missed = run_started;
    do begin
      read_status(value);
      if (value[BIST_ACTIVE] && !value[GRID_BUSY])
        fail($sformatf("grid_busy fell during BIST with a grid write held (STATUS %h)", value));
      polled = cycle;
      u_tap.scan_dr(32'h3FF, 10, captured);
      polls++;
      if (!captured[0]) missed = polled;
    end while (!captured[0] && polls < 200);
    if (captured[0]) run_ended(missed - 64, cycle);
    if (!captured[0]) fail("BIST with a held grid write did not finish");
    if (captured[9:1] != 0) fail($sformatf("BIST with a held grid write fail bits %b", captured[9:1]));
    u_tap.scan_dr(32'h0, 10, captured);

    // The held write lands after the run, and the refused one never does
    wait_grid_idle("grid write held over BIST and a ring reset");
    read_status(value);
    if (!value[GRID_REFUSED]) fail($sformatf("grid_refused lost before the next command (STATUS %h)", value));
    if (!value[GRID_VALID]) fail($sformatf("grid_valid clear after the held write completed (STATUS %h)", value));
    read_grid_word(HELD_WORD, readback);
    if (readback !== held) fail($sformatf("grid word %0d after the held write is %h, expected %h", HELD_WORD, readback, held));
    expect_status(GRID_REFUSED, 0, "grid_refused cleared by the read");
    grid_model.word[HELD_WORD] = held;
    grid_model.known[HELD_WORD] = 1;
    output_quiet = 0;
    load_grid(grid, 2);
    send_frame(natural_frame("after the held grid write", 256, 8, 128, 0, 74));
    wait_drain();
    expect_no_errors("bist");
  endtask

  // Stream errors, recovery, line period changes and lost EOFs
  task automatic test_errors();
    xtc_settings_t settings = make_settings(256, 4, 4, 64, 64, 64);
    xtc_tb_frame frame;
    xtc_frame_t merged;
    xtc_frame_t upper;
    xtc_frame_t lower;
    xtc_settings_t wide_settings = make_settings(1024, 6, 4, 64, 64, 64);
    xtc_settings_t narrow_settings = make_settings(800, 6, 4, 80, 56, 72);
    int narrow_gaps [3];
    xtc_settings_t tiny_settings = make_settings(64, 5, 4, 72, 64, 56);
    int recovery_gaps [3] = '{frame_gap_min(32, 32), 700, 1680};

    send_frame(natural_frame("good", 256, 6, 160, 0, 80));

    note("short line");
    frame = natural_frame("short line", 256, 6, 160, 0, 81);
    frame.beats[2] = 256 / LANES - 2;
    frame.exact = 0;
    send_frame(frame);
    wait_drain();
    expect_status(STREAM_ERROR, 1, "short line");
    clear_errors();
    expect_status(STREAM_ERROR, 0, "clear after a short line");
    send_frame(natural_frame("after short line", 256, 6, 160, 0, 82));

    note("long line");
    frame = natural_frame("long line", 256, 6, 160, 6 * 160, 83);
    frame.beats[3] = 256 / LANES + 2;
    frame.exact = 0;
    send_frame(frame);
    wait_drain();
    expect_status(STREAM_ERROR, 1, "long line");
    clear_errors();
    send_frame(natural_frame("after long line", 256, 6, 160, 0, 84));

    note("SOL off the line period");
    frame = natural_frame("SOL off L", 256, 6, 160, 6 * 160, 85);
    for (int r = 3; r < 6; r++) frame.sol_shift[r] = 1;
    frame.exact = 0;
    send_frame(frame);
    wait_drain();
    expect_status(STREAM_ERROR, 1, "SOL off L");
    clear_errors();
    send_frame(natural_frame("after SOL off L", 256, 6, 160, 0, 86));

    note("SOL early within a frame");
    frame = natural_frame("SOL early", 256, 6, 160, 6 * 160, 99);
    for (int r = 3; r < 6; r++) frame.sol_shift[r] = -20;
    frame.exact = 0;
    send_frame(frame);
    send_frame(natural_frame("after early SOL", 256, 6, 160, frame_gap_min(160, 160), 100));
    wait_drain();
    expect_status(STREAM_ERROR, 1, "SOL early");
    clear_errors();
    send_frame(natural_frame("second after early SOL", 256, 6, 160, 0, 101));

    note("frame of one line");
    frame = natural_frame("one line", 256, 1, 160, 6 * 160, 87);
    frame.exact = 0;
    send_frame(frame);
    wait_drain();
    expect_status(STREAM_ERROR, 1, "frame of one line");
    clear_errors();
    send_frame(natural_frame("after one line", 256, 6, 160, 0, 88));
    wait_drain();
    expect_no_errors("recovery frames");

    // Line period change at the shortest legal spacing, both ways
    note("line period change at the shortest spacing");
    send_frame(natural_frame("L 256", 256, 6, 256, 0, 89));
    send_frame(natural_frame("L 128 after 256", 256, 6, 128, frame_gap_min(256, 128), 90));
    send_frame(natural_frame("L 256 after 128", 256, 6, 256, frame_gap_min(128, 256), 91));
    wait_drain();
    expect_no_errors("line period change");

    // One cycle short of the spacing
    note("line period change one cycle early");
    frame = natural_frame("L 256 before early frame", 256, 6, 256, 0, 92);
    send_frame(frame);
    begin
      xtc_tb_frame early = natural_frame("early frame", 256, 6, 128, frame_gap_min(256, 128) - 1, 93);
      early.exact = 0;
      send_frame(early);
      frame.cut_cycle = early.sol_cycle[0];
      frame.loose_until = early.sol_cycle[5] + 5 * 256;
    end
    wait_drain();
    expect_status(STREAM_ERROR, 1, "spacing one cycle short");
    clear_errors();
    send_frame(natural_frame("after early frame", 256, 6, 160, 0, 94));
    wait_drain();
    expect_no_errors("after the early frame");

    // Shorter line period after W = 1024: at the shortest spacing, one cycle more, and one cycle short
    note("W = 1024 then W = 800 at the shortest spacing");
    narrow_gaps[0] = frame_gap_min(512, 400);
    narrow_gaps[1] = narrow_gaps[0] + 1;
    narrow_gaps[2] = narrow_gaps[0] - 1;
    foreach (narrow_gaps[n]) begin
      xtc_tb_frame wide;
      xtc_tb_frame narrow;
      commit(wide_settings);
      wide = natural_frame($sformatf("W=1024 %0d", n), 1024, 4, 512, n == 0 ? 0 : frame_gap_min(400, 512), 140 + n);
      queue_frame(wide);
      if (n == $size(narrow_gaps) - 1) begin
        wait_cycle(wide.sol_cycle[1]);
        expect_no_errors("W = 800 at G_min and G_min + 1");
      end
      commit(narrow_settings);
      narrow = natural_frame($sformatf("W=800 at gap %0d", narrow_gaps[n]), 800, 4, 400, narrow_gaps[n], 150 + n);
      narrow.exact = narrow_gaps[n] >= frame_gap_min(512, 400);
      queue_frame(narrow);
      if (!narrow.exact) begin
        wide.cut_cycle = narrow.sol_cycle[0];
        wide.loose_until = narrow.sol_cycle[3] + 5 * 400;
      end
    end
    wait_drain();
    expect_status(STREAM_ERROR, 1, "W = 800 one cycle short of G_min");
    clear_errors();

    // A narrow frame far too early after W = 1024, then a frame that keeps the rules after its EOF, which must come
    // out exact at the shortest spacing and later
    note("frame after an EOF that ends a frame in error");
    foreach (recovery_gaps[n]) begin
      xtc_tb_frame wide;
      xtc_tb_frame broken;
      xtc_tb_frame following;
      commit(wide_settings);
      wide = natural_frame($sformatf("W=1024 before error %0d", n), 1024, 4, 512, 0, 160 + n);
      queue_frame(wide);
      commit(tiny_settings);
      broken = natural_frame($sformatf("W=64 600 cycles after W=1024 %0d", n), 64, 20, 32, 600, 170 + n);
      broken.exact = 0;
      queue_frame(broken);
      following = natural_frame($sformatf("W=64 at gap %0d after the error", recovery_gaps[n]), 64, 8, 32,
                                recovery_gaps[n], 180 + n);
      queue_frame(following);
      wide.cut_cycle = broken.sol_cycle[0];
      wide.loose_until = following.sol_cycle[0] + 4 * 512;
      wait_drain();
      expect_status(STREAM_ERROR, 1, "W = 64 600 cycles after W = 1024");
      clear_errors();
    end
    commit(settings);

    // Lost EOF with no blanking merges two frames without an error
    note("lost EOF, no blanking");
    upper = natural_image(256, 6, 95);
    lower = natural_image(256, 6, 96, 40);
    merged = new[256 * 12];
    foreach (merged[n]) merged[n] = n < 256 * 6 ? upper[n] : lower[n - 256 * 6];
    send_frame(make_frame("two frames merged", 256, 12, 128, 0, merged));
    wait_drain();
    expect_no_errors("lost EOF without blanking");

    // Lost EOF with blanking closes the frame and sets the error
    note("lost EOF, with blanking");
    frame = natural_frame("lost EOF", 256, 6, 128, 0, 97);
    frame.drop_eof = 1;
    send_frame(frame);
    send_frame(natural_frame("after lost EOF", 256, 6, 128, frame_gap_min(128, 128) + 100, 98));
    wait_drain();
    expect_status(STREAM_ERROR, 1, "lost EOF with blanking");
    clear_errors();
    expect_no_errors("after the lost EOF");
  endtask

  // One process a test keeps each one's code apart
  bit test_started = 0;
  bit test_finished = 0;

  initial begin
    wait (test_started);
    if (test_name == "sustained") begin
      test_sustained();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "power_virus") begin
      test_power_virus();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "frames") begin
      test_frames();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fetch") begin
      test_fetch();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ring") begin
      test_ring();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "bist") begin
      test_bist();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "errors") begin
      test_errors();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (!(test_name inside {"sustained", "power_virus", "frames", "fetch", "resets", "ring", "bist", "errors"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_finished = 1;
    end
  end

  // Run

  initial begin
    int model_errors;
    grid_model.forget();
    #1;
    note($sformatf("test %s, clk period %0.3f ns, ring node %0d", test_name, period_ns, node_id));
    model_errors = check_model();
    errors += model_errors;
    note($sformatf("model worked examples: %0d errors", model_errors));

    start_up();
    test_started = 1;
    wait (test_finished);
    wait_drain();
    repeat (20) @(negedge clk);
    score();
    $display("FIGURE latency_extra_cycles %0d", latency);
    errors += u_output.errors + u_ring.errors + u_tap.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  end

endmodule
