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
  string skipped_parts = "";
  int node_id = 3;
  logic [31:0] id_value = ID_VALUE;
  logic clk = 0;
  logic ring_clk = 0;
  logic tck = 0;
  logic tck_running = 1;
  longint cycle = 0;

  initial begin
    string text;
    int revision;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("node=%d", node_id)) ;
    if ($value$plusargs("skip=%s", text)) skipped_parts = {",", text, ","};

    // Take the whole ID from +id=N (hex) for other RTL, and its low four bits from +metal_revision=N (hex) for a
    // netlist whose revision bits were moved in metal
    if ($value$plusargs("id=%h", revision)) id_value = 32'(revision);
    if ($value$plusargs("metal_revision=%h", revision)) id_value[3:0] = 4'(revision);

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

  xtc_tb_out_monitor u_output (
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
    placed = frame.place(first);

    // A frame that the input drops gives no output and takes no settings
    frame.dropped = !input_takes_frame(frame, placed);
    if (frame.dropped != frame.expect_dropped)
      fail($sformatf("bench: frame %s would be %s by the input", frame.name, frame.dropped ? "dropped" : "taken"));
    if (!frame.dropped) take_settings(frame, first);
    if (!frame.dropped && frame.exact && frames.size() > 0 && !frames[$].dropped && first == last_sol + last_period &&
        !follow_legal(RULES, frames[$].settings, frame.settings, frame.line_period))
      fail($sformatf("bench: frame %s follows back to back against the kernel fetch's rule", frame.name));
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

  // Queue a write packet behind those already waiting, without waiting for it
  task automatic send_write(int index, bit [31:0] data);
    int ticket;
    u_ring.send_packet(node_id, OP_WRITE, index, data, ticket);
  endtask

  // Queue a staging word and its write command
  task automatic queue_grid_write(int address, logic [255:0] word);
    for (int n = 0; n < 8; n++) send_write(REG_GRID_DATA0 + n, word[32 * n +: 32]);
    send_write(REG_GRID_CMD, 32'h100 | address);
  endtask

  // Stage a word and write it, without waiting for the grid
  task automatic start_grid_write(int address, logic [255:0] word);
    queue_grid_write(address, word);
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

  // Check the rule by ID against the interface document's values, and this build's own ID against the clear that the
  // bench expects
  task automatic check_id_rule();
    logic [31:0] values [8] = '{32'h5854_4301, 32'h5854_4350, 32'h5854_4390, 32'h5854_4351, 32'h5854_4360,
                                32'h5854_43A0, 32'h5854_4361, 32'h5854_43A1};
    bit clears [8] = '{0, 0, 0, 1, 1, 1, 1, 1};
    foreach (values[n])
      if (id_clears_refused(values[n]) != clears[n])
        fail($sformatf("ID rule: %h should %s the refused flags on ERROR_CLEAR", values[n], clears[n] ? "clear" : "keep"));
    if (!id_clears_refused(ID_VALUE)) fail($sformatf("ID rule: this build's ID %h keeps the refused flags", ID_VALUE));
  endtask

  // Mark a run that writes ERROR_CLEAR with a refused flag set, which fails on RTL that keeps the flags
  function automatic void note_clear_with_flag(string what);
    note($sformatf("ERROR_CLEAR written with a refused flag set: %s", what));
  endfunction

  // Clear both refused flags with an ERROR_CLEAR write, so that the next refusal is seen against a clear flag. The
  // write also starts a clear of stream_error and fetch_error, so it is skipped while either is set, to leave the
  // error for the run's own check.
  task automatic clear_refused_flags(string what);
    bit [31:0] status;
    read_status(status);
    if (status[STREAM_ERROR] || status[FETCH_ERROR]) begin
      note($sformatf("%s: refused flags left as they are, a core error is set (STATUS %h)", what, status));
      return;
    end
    if (status[COMMIT_REFUSED] || status[GRID_REFUSED]) note_clear_with_flag(what);
    u_ring.write(REG_ERROR_CLEAR, 32'h1);
    read_status(status);
    if (status[COMMIT_REFUSED] || status[GRID_REFUSED])
      fail($sformatf("%s: refused flags not cleared by ERROR_CLEAR (STATUS %h)", what, status));
  endtask

  // Write the shadow and commit it, predicting acceptance or refusal
  task automatic commit(xtc_settings_t settings, bit wait_idle = 1);
    int ticket;
    bit accept;
    bit [31:0] status;
    string outcome;
    if (wait_idle) wait_status(COMMIT_PENDING, 0, "commit handshake before a new commit");
    accept = settings_legal(settings, RULES) && !commit_waiting;
    if (!accept) clear_refused_flags($sformatf("before the commit of %s", settings_text(settings)));
    u_ring.send_packet(node_id, OP_WRITE, REG_STRIPE, stripe_word(settings), ticket);
    u_ring.send_packet(node_id, OP_WRITE, REG_GAIN, gain_word(settings), ticket);
    u_ring.send_packet(node_id, OP_WRITE, REG_COMMIT, 32'h1, ticket);
    u_ring.drain();
    if (accept) begin
      waiting_settings = settings;
      commit_waiting = 1;
      commit_time = u_ring.last_data_time;
    end
    read_status(status);
    if (accept && !status[COMMIT_PENDING])
      fail($sformatf("commit of %s: commit_pending not set (STATUS %h)", settings_text(settings), status));
    if (accept && status[COMMIT_REFUSED])
      fail($sformatf("commit of %s: commit_refused still set after an accepted commit (STATUS %h)",
                     settings_text(settings), status));
    if (!accept && !status[COMMIT_REFUSED])
      fail($sformatf("commit of %s: commit_refused not set (STATUS %h)", settings_text(settings), status));
    outcome = accept ? "accepted" : "refused";
    note($sformatf("commit of %s %s at cycle %0d", settings_text(settings), outcome, cycle));
  endtask

  // Commit a set unless it is the one taken or waiting, so that a test can also follow another in one run
  task automatic commit_if_new(xtc_settings_t settings);
    xtc_settings_t current = commit_waiting ? waiting_settings : core_settings;
    if (!(commit_waiting || core_settings_known) || current != settings) commit(settings);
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
        if (latency < 1 || latency > LATENCY_LIMIT)
          fail($sformatf("latency beyond three line times is %0d, limit %0d", latency, LATENCY_LIMIT));
        if (latency != RULES.latency)
          fail($sformatf("latency beyond three line times is %0d, the specification gives %0d with LANES = %0d",
                         latency, RULES.latency, LANES));
      end
    end
    if (latency < 0) begin
      fail("no output line to measure the latency");
      return;
    end

    foreach (frames[f]) begin
      xtc_tb_frame frame = frames[f];
      int span = line_span(line_beats(frame.width));
      int height = frame.height;
      xtc_frame_t expected;
      xtc_frame_t estimate;
      if (frame.dropped) continue;
      if (frame.cut_cycle >= 0) begin
        longint loose = frame.cut_cycle + beat_slots(64);
        if (frame.loose_until > loose) loose = frame.loose_until;
        height = 0;
        for (int r = 0; r < frame.height; r++)
          if (frame.sol_cycle[r] + span - 1 < frame.cut_cycle) height = r + 1;
        add_window(frame.cut_cycle - beat_slots(line_beats(frame.width) + 2), loose, frame.height);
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
        if (frame.cut_cycle >= 0 && due + span - 1 >= frame.cut_cycle) continue;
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

  // Grid rows that the narrow tests load, enough for 64 lines at sy = 4
  localparam int NARROW_GRID_ROWS = 7;

  // Settings that the build accepts: an sx of 4 that it refuses becomes 5 at the same width
  function automatic xtc_settings_t build_settings(xtc_settings_t wanted);
    xtc_settings_t settings = wanted;
    if (settings.sx == 4 && !settings_legal(settings, RULES)) settings.sx = 5;
    return settings;
  endfunction

  // Lines of a frame, so that the ring can commit the next set within it and a narrow frame passes node row 1 at sy = 4
  function automatic int frame_lines(int period);
    int lines = (2048 + period - 1) / period;
    if (period < 256 && lines < 20) lines = 20;
    if (lines < 4) lines = 4;
    return lines;
  endfunction

  // Read grid words back through the ring until the given cycle, against the stages' node reads
  int grid_reads_done = 0;

  task automatic grid_reads(longint last_cycle);
    logic [255:0] readback;
    while (cycle < last_cycle) begin
      int address = grid_reads_done % (16 * NARROW_GRID_ROWS);
      read_grid_word(address, readback);
      if (readback !== grid_model.word[address])
        fail($sformatf("grid word %0d reads %h during frames, loaded %h", address, readback, grid_model.word[address]));
      grid_reads_done++;
    end
  endtask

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
      "narrow": begin
        grid = distinct_grid();
        last_row = NARROW_GRID_ROWS - 1;
      end
      "narrow_changes": begin
        grid = distinct_grid();
        last_row = NARROW_GRID_ROWS - 1;
        settings = build_settings(make_settings(68, 5, 4, 72, 64, 56));
      end
      "narrow_resets": begin
        grid = distinct_grid();
        last_row = NARROW_GRID_ROWS - 1;
        settings = build_settings(make_settings(64, 4, 4, 80, 64, 48));
      end
      "error_clear": grid = plausible_grid(8);
      "tall_frame": begin
        grid = distinct_grid();
        last_row = GRID_ROWS - 1;
        settings = build_settings(make_settings(64, 4, 4, 80, 64, 48));
      end
      "stale_frame": begin
        grid = distinct_grid();
        last_row = 3;
        settings = make_settings(1024, 6, 8, 64, 64, 64);
      end
      "short_broken": begin
        grid = distinct_grid();
        last_row = 3;
        settings = make_settings(128, 5, 8, 64, 64, 64);
      end
      "broken_tail": begin
        grid = distinct_grid();
        last_row = 3;
        settings = make_settings(256, 5, 6, 80, 64, 48);
      end
      default: grid = plausible_grid(5);
    endcase
    power_up();
    u_ring.expect_read(REG_ID, id_value, '1, "ID after reset");
    if (test_name != "ring") begin
      load_grid(grid, last_row);
      commit(settings);
    end
  endtask

  function automatic xtc_tb_frame natural_frame(string name, int width, int height, int line_period, int gap, int seed);
    return make_frame(name, width, height, line_period, gap, natural_image(width, height, seed));
  endfunction

  // Full rate without blanking on a natural scene
  // Parts of a run that +skip=NAME,NAME leaves out, for a run on older RTL that has the faults they test
  function automatic bit part_runs(string name);
    string wanted = {",", name, ","};
    for (int start = 0; start + wanted.len() <= skipped_parts.len(); start++)
      if (skipped_parts.substr(start, start + wanted.len() - 1) == wanted) begin
        note($sformatf("part %s skipped by +skip", name));
        return 0;
      end
    return 1;
  endfunction

  task automatic test_sustained();
    xtc_settings_t settings = make_settings(1024, 6, 4, 80, 64, 48);
    int height = 20;
    int period = period_min(1024);
    longint span;
    u_output.clear_count();
    for (int n = 0; n < 4; n++)
      send_frame(natural_frame($sformatf("sustained %0d", n), 1024, height, period, period, n + 1));
    wait_drain();
    span = u_output.last_beat - u_output.first_beat + BEAT_CYCLES;
    note($sformatf("%0d beats in %0d cycles", u_output.beat_count, span));
    $display("FIGURE pixels_per_cycle %0.4f", u_output.pixels_per_cycle());
    expect_no_errors("sustained stream");
  endtask

  // Short noise frames back to back against a grid that toggles every coefficient bit
  task automatic test_power_virus();
    xtc_settings_t settings = make_settings(256, 4, 4, 170, 85, 127);
    int height = 4;
    int period = period_min(256);
    realtime from_ns;
    for (int n = 0; n < 24; n++) begin
      xtc_tb_frame frame;
      frame = make_frame($sformatf("noise %0d", n), 256, height, period, period, noise_image(256, height, n));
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
    int blanked = beat_slots(160);
    int line = period_min(256);
    int shared = period_min(512);
    int narrow = period_min(64);
    int wide = period_min(1024);

    gain_steps[0] = make_settings(256, 4, 4, 96, 0, 40);
    gain_steps[1] = make_settings(256, 4, 4, 0, 72, 0);
    gain_steps[2] = make_settings(256, 4, 4, 50, 0, 88);
    gain_steps[3] = make_settings(256, 4, 4, 0, 0, 0);
    gain_steps[4] = make_settings(256, 4, 4, 120, 90, 30);

    // Blanked frames, the second at the shortest legal spacing
    note("blanked frames with virtual lines");
    send_frame(natural_frame("blanked 0", 256, 6, blanked, 0, 11));
    send_frame(natural_frame("blanked 1", 256, 6, blanked, frame_gap_min(blanked, blanked), 12));
    send_frame(natural_frame("blanked 2", 256, 7, blanked, 3 * blanked + beat_slots(50), 13));

    // Gain 0 in the middle stage keeps values and latency
    note("gains 64, 0, 64");
    commit(make_settings(256, 4, 4, 64, 0, 64));
    send_frame(natural_frame("gain 0", 256, 8, line, 0, 14));

    // Back-to-back frames whose settings differ in every field
    note("settings change between back-to-back frames");
    commit(make_settings(256, 4, 4, 64, 80, 40));
    frame = natural_frame("settings A", 256, 8, shared, 0, 15);
    queue_frame(frame);
    commit(make_settings(512, 5, 5, 96, 48, 72));
    frame = natural_frame("settings B", 512, 8, shared, shared, 16);
    queue_frame(frame);
    commit(make_settings(384, 6, 6, 40, 100, 64));
    frame = natural_frame("settings C", 384, 8, shared, shared, 17);
    send_frame(frame);

    // Gains to 0 and back in every stage, back to back at zero blanking
    note("gain 0 entered and left between back-to-back frames");
    foreach (gain_steps[n]) begin
      commit(gain_steps[n]);
      frame = natural_frame($sformatf("gain step %0d", n), 256, 6, line, n == 0 ? 0 : line, 24 + n);
      if (n < $size(gain_steps) - 1) queue_frame(frame);
      else send_frame(frame);
    end

    // Narrowest and widest stripes
    note("stripe edges");
    commit(make_settings(64, 5, 4, 72, 64, 56));
    queue_frame(natural_frame("width 64 a", 64, 8, narrow, 0, 18));
    send_frame(natural_frame("width 64 b", 64, 8, narrow, narrow, 19));
    commit(make_settings(1024, 6, 5, 64, 64, 64));
    queue_frame(natural_frame("width 1024", 1024, 6, wide, 0, 20));

    // Gains through 0 and back at the widest stripe with no blanking, each stage's last line of one frame coming out
    // during the first line of the next
    note("gain changes at W = 1024 with no blanking");
    foreach (wide_gains[n]) begin
      commit(make_settings(1024, 6, 5, wide_gains[n][0], wide_gains[n][1], wide_gains[n][2]));
      frame = natural_frame($sformatf("wide gains %0d", n), 1024, 4, wide, wide, 120 + n);
      if (n < $size(wide_gains) - 1) queue_frame(frame);
      else send_frame(frame);
    end

    // Grid extremes
    note("grid codes 0 and 127");
    commit(make_settings(256, 5, 4, 64, 64, 64));
    wait_drain();
    load_grid(extreme_grid(), 2);
    send_frame(natural_frame("extreme grid", 256, 6, line, 0, 21));
    wait_drain();
    load_grid(constant_grid(127), 2);
    send_frame(natural_frame("all codes 127", 256, 6, line, 0, 22));
    wait_drain();
    load_grid(constant_grid(0), 2);
    send_frame(natural_frame("all codes 0", 256, 6, line, 0, 23));

    // Point light at full scale on a dark field
    note("point light");
    commit(plain);
    wait_drain();
    load_grid(grid, 2);
    dark = flat_image(256, 8, 0);
    dark[3 * 256 + 100] = 4095;
    frame = make_frame("point light", 256, 8, line, 0, dark);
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
    xtc_settings_t leading;
    xtc_settings_t trailing;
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
      queue_frame(natural_frame($sformatf("fetch W=%0d a", width), width, heights[n], period_min(width), 0, 30 + n));
      frame = natural_frame($sformatf("fetch W=%0d b", width), width, heights[n], period_min(width), period_min(width),
                            40 + n);
      queue_frame(frame);
      grid_traffic(frame.sol_cycle[heights[n] - 1] + 4 * frame.line_period);
      wait_drain();
      expect_no_errors($sformatf("fetch at W=%0d", width));
    end

    // Lines that end on a short node interval, within a frame and into the next. An sx of 4 follows a short interval
    // only with the blanking that the kernel fetch needs, and every frame after the first of a group follows back to
    // back.
    note("widths off the node interval");
    foreach (short_cases[n]) begin
      int width = short_cases[n].width;
      int period = n < 5 ? period_min(356) : period_min(260);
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
      frame = natural_frame($sformatf("W=900 %0d", n), 900, 4, period_min(900), n == 0 ? 0 : period_min(900), 130 + n);
      if (n < 2) queue_frame(frame);
      else send_frame(frame);
    end
    wait_drain();
    expect_no_errors("line ending two beats past a node");

    // An sx of 4 back to back after lines that end on a short interval with no blanking breaks the stream rule
    // where the build has one, and must come out exact where it has none
    note("sx = 4 back to back after a short interval without blanking");
    leading = make_settings(324, 5, 4, 72, 64, 56);
    trailing = make_settings(320, 4, 4, 72, 64, 56);
    commit(leading);
    queue_frame(natural_frame("W=324 before sx=4", 324, 6, period_min(324), 0, 140));
    commit(trailing);
    frame = natural_frame("W=320 sx=4 back to back", 320, 6, period_min(324), period_min(324), 141);
    frame.exact = follow_legal(RULES, leading, trailing, period_min(324));
    send_frame(frame);
    wait_drain();
    if (!frame.exact) begin
      expect_status(FETCH_ERROR, 1, "sx = 4 back to back after a short interval");
      clear_errors();
    end
    expect_no_errors("after sx = 4 back to back after a short interval");

    // Lines past the last node row, with the spare row beyond it filled
    note("lines past the last node row");
    load_grid(grid, GRID_ROWS - 1);
    for (int j = 0; j < GRID_COLUMNS; j++) write_grid_word(GRID_ROWS * GRID_COLUMNS + j, spare[j]);
    commit(make_settings(64, 5, 4, 80, 96, 72));
    send_frame(make_frame("tall W=64", 64, 200, period_min(64), 0, noise_image(64, 200, 110)));
    wait_drain();
    expect_no_errors("lines past the last node row");

    // Frames past line 4,095
    if (part_runs("tall_frame")) test_tall_frame();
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
    int line = period_min(256);

    send_frame(natural_frame("before core reset", 256, 8, line, 0, 50));

    // Core reset with a frame streaming, a commit pending and a grid write in flight. The sensor goes on with the
    // frame, whose remaining lines are dropped up to its EOF, and the next frame follows with no blanking.
    note("rst_n in mid-traffic");
    frame = natural_frame("cut by core reset", 256, 16, line, line, 51);
    queue_frame(frame);
    wait_cycle(frame.sol_cycle[2]);
    commit(second);
    for (int n = 0; n < 8; n++) spare[32 * n +: 32] = 32'h1357_9BDF * (n + 1) ^ 32'hA5A5_0F0F;
    repeat (12) @(negedge ring_clk);
    start_grid_write(200, spare);
    core_reset(asserted, first_cycle);
    following = natural_frame("after the cut frame", 256, 8, line, line, 52);
    queue_frame(following);
    u_ring.expect_read(REG_ID, id_value, '1, "ID after the core reset");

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
    frame = natural_frame("during ring reset", 256, 10, line, 0, 53);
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
    u_ring.expect_read(REG_ID, id_value, '1, "ID after the ring reset");
    u_ring.read(REG_STRIPE, value);
    if (value != STRIPE_RESET) fail($sformatf("STRIPE after the ring reset reads %h, expected %h", value, STRIPE_RESET));
    u_ring.expect_read(REG_GAIN, GAIN_RESET, '1, "GAIN after the ring reset");
    wait_status(COMMIT_PENDING, 0, "commit handshake after the ring reset");
    expect_status(GRID_VALID, 1, "grid after the ring reset");
    send_frame(natural_frame("after ring reset", 256, 8, line, 0, 54));
    wait_drain();

    // A frame whose SOL comes in the first cycle after the reset is dropped whole and leaves the commit pending
    note("SOL in the first cycle after rst_n");
    commit(third);
    core_reset(asserted, first_cycle);
    frame = natural_frame("SOL right after core reset", 256, 8, line, 0, 56);
    frame.expect_dropped = 1;
    queue_frame(frame, first_cycle);
    following = natural_frame("after the dropped frame", 256, 8, line, line, 57);
    queue_frame(following);
    u_ring.expect_read(REG_ID, id_value, '1, "ID after the core reset");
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
      partial = natural_frame($sformatf("no EOF before %0d idle cycles", idle), 256, 3, line, 0, 58 + 2 * n);
      partial.drop_eof = 1;
      partial.expect_dropped = 1;
      queue_frame(partial, first_cycle + 100);
      frame = natural_frame($sformatf("SOL after %0d idle cycles", idle), 256, 6, line, 0, 59 + 2 * n);
      frame.expect_dropped = idle < INPUT_IDLE_OPEN;
      queue_frame(frame, partial.end_cycle + idle + 1);
      u_ring.expect_read(REG_ID, id_value, '1, "ID after the core reset");
      if (frame.expect_dropped)
        send_frame(natural_frame($sformatf("after the SOL at %0d idle cycles", idle), 256, 6, line, line, 62));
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
    u_ring.expect_read(REG_ID, id_value, '1, "ID after the TAP reset");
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
    u_ring.expect_read(REG_ID, id_value, '1, "ID after the core reset");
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
    send_frame(natural_frame("after core reset with trst_n low", 256, 8, line, 0, 63));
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
    u_ring.expect_read(REG_ID, id_value, '1, "ID after the TAP reset with tck stopped");
    expect_status(BIST_ACTIVE, 0, "BIST after the TAP reset");
    expect_no_errors("resets");

    // Grid commands met by a core reset in their handshake
    if (part_runs("grid_reset_read")) test_grid_reset_read();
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
    int line = period_min(256);

    // Identity and reset values
    note("register reset values");
    u_ring.expect_read(REG_ID, id_value, '1, "ID");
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
    u_ring.expect_read(REG_ID, id_value, '1, "ID after a write");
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
    if (!settings_legal(make_settings(252, 4, 4, 64, 64, 64), RULES)) illegal.push_back(make_settings(252, 4, 4, 64, 64, 64));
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
    send_frame(natural_frame("pending commit", 512, 8, period_min(512), 0, 60));
    wait_status(COMMIT_PENDING, 0, "commit taken at the frame start");
    commit(legal);
    send_frame(natural_frame("second set", 256, 8, line, 0, 61));
    wait_status(COMMIT_PENDING, 0, "commit taken");
    expect_status(COMMIT_REFUSED, 0, "commit_refused cleared by a taken commit");
    wait_drain();

    // A stream error, then the error clear
    note("error clear");
    begin
      xtc_tb_frame frame = natural_frame("one line", 256, 1, line, 0, 62);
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
    send_frame(natural_frame("after error clear", 256, 8, line, 0, 63));
    wait_drain();
    expect_no_errors("ring");
    if (u_ring.flits_checked < 500) fail($sformatf("only %0d ring flits checked", u_ring.flits_checked));

    // BIST result met by a core reset before its capture, with the stuck bit in RAM 6 that this run sets
    if (part_runs("bist_reset")) test_bist_reset();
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
    localparam int STALE_WORD = 41;
    logic [255:0] other;
    logic [255:0] held;
    logic [255:0] refused;
    logic [255:0] readback;
    int ticket;
    int polls;
    int line = period_min(256);

    send_frame(natural_frame("before BIST", 256, 8, line, 0, 70));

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
    u_ring.expect_read(REG_ID, id_value, '1, "ID after the BIST run");
    expect_status(GRID_VALID, 0, "grid_valid after BIST");
    expect_status(BIST_ACTIVE, 0, "bist_active after BIST");
    output_quiet = 0;

    // A frame that starts soon after the run is dropped and leaves a commit pending. The grid is loaded while it
    // streams, and the frame after its EOF is taken.
    note("frames after the run");
    commit(resumed);
    frame = natural_frame("soon after BIST", 256, 140, line, 0, 75);
    frame.expect_dropped = 1;
    queue_frame(frame, cycle + 8);
    wait_cycle(frame.sol_cycle[3]);
    expect_status(COMMIT_PENDING, 1, "commit over a frame dropped after BIST");
    load_grid(grid, 2);
    following = natural_frame("after idle BIST", 256, 8, line, line, 71);
    send_frame(following);
    wait_status(COMMIT_PENDING, 0, "commit taken by the frame after the dropped one");
    wait_drain();

    // BIST started during a frame, with register and grid traffic
    note("BIST against pixel and ring traffic");
    frame = natural_frame("cut by BIST", 256, 10, line, 0, 72);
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
    u_ring.expect_read(REG_ID, id_value, '1, "ID after the BIST run under traffic");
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
    send_frame(natural_frame("after BIST under traffic", 256, 8, line, 0, 73));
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
    u_ring.expect_read(REG_ID, id_value, '1, "ID after the ring reset during BIST");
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

    // Clear the refusal as an error handler would. grid_busy must hold until the run has ended.
    note_clear_with_flag("after a grid command refused during a held write");
    u_ring.write(REG_ERROR_CLEAR, 32'h1);
    read_status(value);
    expect_flags(value, 0, 0, "ERROR_CLEAR after a grid command refused during a held write");
    if (!value[GRID_BUSY]) fail($sformatf("grid_busy cleared by ERROR_CLEAR during a held write (STATUS %h)", value));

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
    u_ring.expect_read(REG_ID, id_value, '1, "ID after the BIST run with a held grid write");

    // The held write lands after the run, and the refused one never does
    wait_grid_idle("grid write held over BIST and a ring reset");
    read_status(value);
    if (value[GRID_REFUSED]) fail($sformatf("grid_refused set again after the clear (STATUS %h)", value));

    // A command with no new staging words writes the held word, which the refused writes did not replace
    u_ring.write(REG_GRID_CMD, 32'h100 | STALE_WORD);
    wait_grid_idle("grid write of the staging words left by the held write");
    read_grid_word(STALE_WORD, readback);
    if (readback !== held) fail($sformatf("grid word %0d after a write with the old staging words is %h, expected %h",
                                          STALE_WORD, readback, held));
    grid_model.word[STALE_WORD] = held;
    grid_model.known[STALE_WORD] = 1;
    read_status(value);
    if (!value[GRID_VALID]) fail($sformatf("grid_valid clear after the held write completed (STATUS %h)", value));
    read_grid_word(HELD_WORD, readback);
    if (readback !== held) fail($sformatf("grid word %0d after the held write is %h, expected %h", HELD_WORD, readback, held));
    expect_status(GRID_REFUSED, 0, "grid_refused cleared by the read");
    grid_model.word[HELD_WORD] = held;
    grid_model.known[HELD_WORD] = 1;

    output_quiet = 0;
    load_grid(grid, 2);
    send_frame(natural_frame("after the held grid write", 256, 8, line, 0, 74));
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
    int blanked = beat_slots(160);
    int line = period_min(256);
    int long_line = beat_slots(256);
    int wide = period_min(1024);
    int narrow = period_min(800);
    int tiny = period_min(64);
    int recovery_gaps [3];

    recovery_gaps[0] = frame_gap_min(tiny, tiny);
    recovery_gaps[1] = beat_slots(700);
    recovery_gaps[2] = beat_slots(1680);
    send_frame(natural_frame("good", 256, 6, blanked, 0, 80));

    note("short line");
    frame = natural_frame("short line", 256, 6, blanked, 0, 81);
    frame.beats[2] = line_beats(256) - 2;
    frame.exact = 0;
    send_frame(frame);
    wait_drain();
    expect_status(STREAM_ERROR, 1, "short line");
    clear_errors();
    expect_status(STREAM_ERROR, 0, "clear after a short line");
    send_frame(natural_frame("after short line", 256, 6, blanked, 0, 82));

    note("long line");
    frame = natural_frame("long line", 256, 6, blanked, 6 * blanked, 83);
    frame.beats[3] = line_beats(256) + 2;
    frame.exact = 0;
    send_frame(frame);
    wait_drain();
    expect_status(STREAM_ERROR, 1, "long line");
    clear_errors();
    send_frame(natural_frame("after long line", 256, 6, blanked, 0, 84));

    note("SOL off the line period");
    frame = natural_frame("SOL off L", 256, 6, blanked, 6 * blanked, 85);
    for (int r = 3; r < 6; r++) frame.sol_shift[r] = 1;
    frame.exact = 0;
    send_frame(frame);
    wait_drain();
    expect_status(STREAM_ERROR, 1, "SOL off L");
    clear_errors();
    send_frame(natural_frame("after SOL off L", 256, 6, blanked, 0, 86));

    note("SOL early within a frame");
    frame = natural_frame("SOL early", 256, 6, blanked, 6 * blanked, 99);
    for (int r = 3; r < 6; r++) frame.sol_shift[r] = -beat_slots(20);
    frame.exact = 0;
    send_frame(frame);
    send_frame(natural_frame("after early SOL", 256, 6, blanked, frame_gap_min(blanked, blanked), 100));
    wait_drain();
    expect_status(STREAM_ERROR, 1, "SOL early");
    clear_errors();
    send_frame(natural_frame("second after early SOL", 256, 6, blanked, 0, 101));

    // A beat off its slot, where beats come every second cycle
    if (BEAT_CYCLES > 1) begin
      int slips [2] = '{-1, 1};
      foreach (slips[n]) begin
        note($sformatf("beats of a line from the middle on moved by %0d cycle", slips[n]));
        frame = natural_frame($sformatf("beat slip %0d", slips[n]), 256, 6, blanked, 6 * blanked, 102 + n);
        frame.slip_line = 2;
        frame.slip_beat = 40;
        frame.slip_cycles = slips[n];
        frame.exact = 0;
        send_frame(frame);
        wait_drain();
        expect_status(STREAM_ERROR, 1, $sformatf("beat slip of %0d cycle", slips[n]));
        clear_errors();
        send_frame(natural_frame($sformatf("after beat slip %0d", slips[n]), 256, 6, blanked, 0, 104 + n));
      end
    end

    note("frame of one line");
    frame = natural_frame("one line", 256, 1, blanked, 6 * blanked, 87);
    frame.exact = 0;
    send_frame(frame);
    wait_drain();
    expect_status(STREAM_ERROR, 1, "frame of one line");
    clear_errors();
    send_frame(natural_frame("after one line", 256, 6, blanked, 0, 88));
    wait_drain();
    expect_no_errors("recovery frames");

    // Drop the last beat of every line but the last at two lanes, where L one cycle short is one beat short. Each
    // early SOL then starts a frame of one line in error, and the whole last line ends the run with a valid EOF.
    note("line period one cycle short of the line");
    frame = natural_frame("L one short", 256, 6, period_min(256) - 1, 0, 106);
    if (BEAT_CYCLES == 1)
      for (int r = 0; r < 5; r++) frame.beats[r] = line_beats(256) - 1;
    frame.exact = 0;
    send_frame(frame);
    wait_drain();
    expect_status(STREAM_ERROR, 1, "line period one cycle short of the line");
    clear_errors();
    send_frame(natural_frame("after L one short", 256, 6, blanked, 0, 107));
    wait_drain();
    expect_no_errors("after L one short");

    // Line period change at the shortest legal spacing, both ways
    note("line period change at the shortest spacing");
    send_frame(natural_frame($sformatf("L %0d", long_line), 256, 6, long_line, 0, 89));
    send_frame(natural_frame($sformatf("L %0d after %0d", line, long_line), 256, 6, line,
                             frame_gap_min(long_line, line), 90));
    send_frame(natural_frame($sformatf("L %0d after %0d", long_line, line), 256, 6, long_line,
                             frame_gap_min(line, long_line), 91));
    wait_drain();
    expect_no_errors("line period change");

    // One cycle short of the spacing
    note("line period change one cycle early");
    frame = natural_frame($sformatf("L %0d before early frame", long_line), 256, 6, long_line, 0, 92);
    send_frame(frame);
    begin
      xtc_tb_frame early = natural_frame("early frame", 256, 6, line, frame_gap_min(long_line, line) - 1, 93);
      early.exact = 0;
      send_frame(early);
      frame.cut_cycle = early.sol_cycle[0];
      frame.loose_until = early.sol_cycle[5] + 5 * long_line;
    end
    wait_drain();
    expect_status(STREAM_ERROR, 1, "spacing one cycle short");
    clear_errors();
    send_frame(natural_frame("after early frame", 256, 6, blanked, 0, 94));
    wait_drain();
    expect_no_errors("after the early frame");

    // Shorter line period after W = 1024: at the shortest spacing, one cycle more, and one cycle short
    note("W = 1024 then W = 800 at the shortest spacing");
    narrow_gaps[0] = frame_gap_min(wide, narrow);
    narrow_gaps[1] = narrow_gaps[0] + 1;
    narrow_gaps[2] = narrow_gaps[0] - 1;
    foreach (narrow_gaps[n]) begin
      xtc_tb_frame wide_frame;
      xtc_tb_frame narrow_frame;
      commit(wide_settings);
      wide_frame = natural_frame($sformatf("W=1024 %0d", n), 1024, 4, wide, n == 0 ? 0 : frame_gap_min(narrow, wide),
                                 140 + n);
      queue_frame(wide_frame);
      if (n == $size(narrow_gaps) - 1) begin
        wait_cycle(wide_frame.sol_cycle[1]);
        expect_no_errors("W = 800 at G_min and G_min + 1");
      end
      commit(narrow_settings);
      narrow_frame = natural_frame($sformatf("W=800 at gap %0d", narrow_gaps[n]), 800, 4, narrow, narrow_gaps[n],
                                   150 + n);
      narrow_frame.exact = narrow_gaps[n] >= frame_gap_min(wide, narrow);
      queue_frame(narrow_frame);
      if (!narrow_frame.exact) begin
        wide_frame.cut_cycle = narrow_frame.sol_cycle[0];
        wide_frame.loose_until = narrow_frame.sol_cycle[3] + 5 * narrow;
      end
    end
    wait_drain();
    expect_status(STREAM_ERROR, 1, "W = 800 one cycle short of G_min");
    clear_errors();

    // A narrow frame far too early after W = 1024, then a frame that keeps the rules after its EOF, which must come
    // out exact at the shortest spacing and later
    note("frame after an EOF that ends a frame in error");
    foreach (recovery_gaps[n]) begin
      xtc_tb_frame wide_frame;
      xtc_tb_frame broken;
      xtc_tb_frame following;
      commit(wide_settings);
      wide_frame = natural_frame($sformatf("W=1024 before error %0d", n), 1024, 4, wide, 0, 160 + n);
      queue_frame(wide_frame);
      commit(tiny_settings);
      broken = natural_frame($sformatf("W=64 %0d cycles after W=1024 %0d", beat_slots(600), n), 64, 20, tiny,
                             beat_slots(600), 170 + n);
      broken.exact = 0;
      queue_frame(broken);
      following = natural_frame($sformatf("W=64 at gap %0d after the error", recovery_gaps[n]), 64, 8, tiny,
                                recovery_gaps[n], 180 + n);
      queue_frame(following);
      wide_frame.cut_cycle = broken.sol_cycle[0];
      wide_frame.loose_until = following.sol_cycle[0] + 4 * wide;
      wait_drain();
      expect_status(STREAM_ERROR, 1, "W = 64 far too soon after W = 1024");
      clear_errors();
    end
    commit(settings);

    // Lost EOF with no blanking merges two frames without an error
    note("lost EOF, no blanking");
    upper = natural_image(256, 6, 95);
    lower = natural_image(256, 6, 96, 40);
    merged = new[256 * 12];
    foreach (merged[n]) merged[n] = n < 256 * 6 ? upper[n] : lower[n - 256 * 6];
    send_frame(make_frame("two frames merged", 256, 12, line, 0, merged));
    wait_drain();
    expect_no_errors("lost EOF without blanking");

    // Lost EOF with blanking closes the frame and sets the error
    note("lost EOF, with blanking");
    frame = natural_frame("lost EOF", 256, 6, line, 0, 97);
    frame.drop_eof = 1;
    send_frame(frame);
    send_frame(natural_frame("after lost EOF", 256, 6, line, frame_gap_min(line, line) + beat_slots(100), 98));
    wait_drain();
    expect_status(STREAM_ERROR, 1, "lost EOF with blanking");
    clear_errors();
    expect_no_errors("after the lost EOF");

    // Frames after a frame in error that follows a wider one back to back
    if (part_runs("stale_frame")) test_stale_frame();

    // The frame after a short frame in error, back to back
    if (part_runs("short_broken")) test_short_broken();

    // The frame after a frame in error whose last line stops early
    if (part_runs("broken_tail")) test_broken_tail();
  endtask

  // Commit check by lane count, then narrow stripes with sx = 4 at zero blanking for every sy, with grid reads from
  // the ring. A build that refuses sx = 4 below W = 256 streams the same frames at sx = 5.
  task automatic test_narrow();
    int widths [4] = '{64, 68, 128, 252};
    xtc_settings_t illegal [$];
    xtc_settings_t wanted;
    xtc_settings_t first;
    xtc_settings_t second;
    xtc_tb_frame frame;
    int line = period_min(256);

    // Take the start-up commit, W = 256 with sx = 4, which both builds accept
    note("W = 256 with sx = 4");
    send_frame(natural_frame("W=256 sx=4", 256, 8, line, 0, 200));
    wait_status(COMMIT_PENDING, 0, "start-up commit taken");

    // Refused in both builds, with no commit left pending
    note("commit matrix");
    illegal.push_back(make_settings(60, 5, 4, 64, 64, 64));
    illegal.push_back(make_settings(62, 5, 4, 64, 64, 64));
    illegal.push_back(make_settings(66, 5, 4, 64, 64, 64));
    illegal.push_back(make_settings(254, 5, 4, 64, 64, 64));
    illegal.push_back(make_settings(1028, 6, 4, 64, 64, 64));
    illegal.push_back(make_settings(0, 5, 4, 64, 64, 64));
    illegal.push_back(make_settings(2044, 6, 4, 64, 64, 64));
    illegal.push_back(make_settings(60, 4, 4, 64, 64, 64));
    illegal.push_back(make_settings(66, 4, 4, 64, 64, 64));
    illegal.push_back(make_settings(254, 4, 4, 64, 64, 64));
    illegal.push_back(make_settings(256, 0, 4, 64, 64, 64));
    illegal.push_back(make_settings(256, 3, 4, 64, 64, 64));
    illegal.push_back(make_settings(256, 7, 4, 64, 64, 64));
    illegal.push_back(make_settings(256, 5, 3, 64, 64, 64));
    illegal.push_back(make_settings(256, 5, 10, 64, 64, 64));
    illegal.push_back(make_settings(256, 5, 15, 64, 64, 64));
    foreach (illegal[n]) begin
      commit(illegal[n]);
      u_ring.expect_read(REG_STATUS, 32'h2, 32'h3, "STATUS after an illegal commit");
    end

    // The committed set is unchanged, so the next frame runs with W = 256
    send_frame(natural_frame("W=256 after refusals", 256, 8, line, 0, 201));

    // sx = 4 below W = 256: accepted at one lane, refused at two with the set unchanged
    note("sx = 4 at W = 64, 68, 128 and 252");
    foreach (widths[n]) begin
      wanted = make_settings(widths[n], 4, 4 + n, 64, 64, 64);
      commit(wanted);
      if (settings_legal(wanted, RULES)) begin
        u_ring.expect_read(REG_STATUS, 32'h1, 32'h3, "STATUS after an sx = 4 commit that the build accepts");
        send_frame(natural_frame($sformatf("W=%0d sx=4 committed", widths[n]), widths[n], frame_lines(period_min(widths[n])),
                                 period_min(widths[n]), 0, 202 + n));
      end else begin
        u_ring.expect_read(REG_STATUS, 32'h2, 32'h3, "STATUS after an sx = 4 commit that the build refuses");
        send_frame(natural_frame($sformatf("W=256 after W=%0d sx=4 refused", widths[n]), 256, 8, line, 0, 202 + n));
      end
    end

    // A second commit while one is pending is refused, even a legal one, and the next accepted commit clears the flag
    note("second commit while one is pending");
    first = build_settings(make_settings(64, 4, 5, 80, 64, 48));
    second = build_settings(make_settings(68, 4, 6, 56, 72, 64));
    commit(first);
    commit(second, 0);
    u_ring.expect_read(REG_STATUS, 32'h3, 32'h3, "STATUS after a second commit");
    send_frame(natural_frame("first of two commits", 64, frame_lines(period_min(64)), period_min(64), 0, 210));
    wait_status(COMMIT_PENDING, 0, "first commit taken");
    expect_status(COMMIT_REFUSED, 1, "commit_refused kept until the next accepted commit");
    commit(second);
    send_frame(natural_frame("second of two commits", 68, frame_lines(period_min(68)), period_min(68), 0, 211));
    expect_no_errors("commit matrix");

    // Every sy at each width back to back, widths apart by exactly G_min, with grid reads through every frame
    note("sx = 4 at zero blanking, sy 4 to 9, with grid reads");
    foreach (widths[n]) begin
      int width = widths[n];
      int period = period_min(width);
      for (int sy = 4; sy <= 9; sy++) begin
        int gap = sy > 4 ? period : frame_gap_min(last_period, period);
        if (n == 0 && sy == 4) gap = 0;
        commit(build_settings(make_settings(width, 4, sy, 60 + 8 * (sy - 4), 96 - 6 * n, 64)));
        frame = natural_frame($sformatf("W=%0d sy=%0d", width, sy), width, frame_lines(period), period, gap,
                              220 + 8 * n + sy);
        queue_frame(frame);
        grid_reads(frame.sol_cycle[0]);
        expect_no_errors($sformatf("before frame %s", frame.name));
      end
    end

    // Every width up to 252 with 0, 4 and 16 cycles of blanking, so that lines end on every length of the last node
    // interval. Each change of L comes at G_min.
    note("sx = 4 at every width from 64 to 252, with 0, 4 and 16 cycles of blanking");
    for (int width = 64; width <= 252; width += 4) begin
      int blanking [3] = '{0, 4, 16};
      commit(build_settings(make_settings(width, 4, 4 + (width / 4) % 6, 64, 80, 48)));
      foreach (blanking[k]) begin
        int period = period_min(width) + blanking[k];
        frame = natural_frame($sformatf("W=%0d L=%0d", width, period), width, 8, period, frame_gap_min(last_period, period),
                              400 + 3 * width + k);
        queue_frame(frame);
      end

      // Commit the next width only once the last frame of this one has taken its set
      wait_cycle(frame.sol_cycle[0]);
    end
    grid_reads(frame.end_cycle - frame.line_period);
    note($sformatf("%0d grid words read back during the frames", grid_reads_done));
    wait_drain();
    expect_no_errors("narrow stripes");
  endtask

  // Frame changes into and out of sx = 4 on narrow stripes, back to back and at G_min, on a grid whose neighbouring
  // nodes, taps and phases all differ
  task automatic test_narrow_changes();
    localparam int STEPS = 15;
    int widths [STEPS] = '{68, 64, 68, 64, 64, 64, 64, 64, 1024, 64, 1024, 1024, 324, 320, 64};
    int sx_values [STEPS] = '{5, 4, 4, 4, 6, 4, 6, 4, 4, 4, 5, 4, 5, 4, 4};
    int sy_values [STEPS] = '{4, 4, 5, 6, 4, 4, 5, 7, 4, 8, 5, 4, 4, 4, 9};
    int period_widths [STEPS] = '{68, 68, 68, 68, 64, 64, 64, 64, 1024, 64, 1024, 1024, 324, 324, 64};
    bit follows [STEPS] = '{0, 1, 1, 1, 0, 1, 0, 0, 0, 0, 0, 1, 0, 1, 0};
    xtc_settings_t settings;
    xtc_settings_t previous;
    xtc_tb_frame frame;
    bit fetch_error_expected = 0;

    for (int n = 0; n < STEPS; n++) begin
      int period = period_min(period_widths[n]);
      int gap = follows[n] ? period : frame_gap_min(last_period, period);
      string spacing = follows[n] ? "back to back" : "at G_min";
      if (n == 0) gap = 0;
      settings = build_settings(make_settings(widths[n], sx_values[n], sy_values[n], 64 + 4 * n, 88 - 3 * n, 56 + 2 * n));
      if (n > 0) begin
        if (!fetch_error_expected) expect_no_errors($sformatf("before frame %0d", n));
        commit(settings);
      end
      if (n > 0)
        note($sformatf("W=%0d sx=%0d into W=%0d sx=%0d at L=%0d, %s", previous.width, previous.sx, settings.width,
                       settings.sx, period, spacing));
      frame = natural_frame($sformatf("change %0d W=%0d sx=%0d", n, widths[n], settings.sx), widths[n],
                            frame_lines(period), period, gap, 250 + n);

      // A build with a follow rule for sx = 4 flags a break of it, and the frame need not be exact
      if (n > 0 && follows[n] && !follow_legal(RULES, previous, settings, period)) begin
        frame.exact = 0;
        fetch_error_expected = 1;
      end
      queue_frame(frame);
      previous = settings;
    end
    wait_cycle(frame.end_cycle);
    wait_drain();
    if (fetch_error_expected) begin
      expect_status(FETCH_ERROR, 1, "sx = 4 back to back against the follow rule");
      clear_errors();
    end
    expect_no_errors("narrow frame changes");
  endtask

  // Core reset and BIST in mid-frame of a W = 64, sx = 4 stream, and the frames after each
  task automatic test_narrow_resets();
    xtc_settings_t pending = build_settings(make_settings(64, 4, 6, 64, 96, 56));
    xtc_tb_grid grid = distinct_grid();
    int period = period_min(64);
    int height = frame_lines(period);
    xtc_tb_frame frame;
    xtc_tb_frame following;
    longint asserted;
    longint first_cycle;
    bit [8:0] failed;
    bit completed;
    bit reloading;
    int reload_frames = 0;

    send_frame(natural_frame("before core reset", 64, height, period, 0, 300));

    // Core reset in mid-frame with a commit pending. The frame's other lines are dropped up to its EOF, and the next
    // frame follows with no blanking and takes the commit.
    note("rst_n in mid-frame at W = 64");
    frame = natural_frame("cut by core reset", 64, height, period, period, 301);
    queue_frame(frame);
    wait_cycle(frame.sol_cycle[1]);
    commit(pending);
    wait_cycle(frame.sol_cycle[height / 2]);
    core_reset(asserted, first_cycle);
    following = natural_frame("first after core reset", 64, height, period, period, 302);
    queue_frame(following);
    u_ring.expect_read(REG_ID, id_value, '1, "ID after the core reset");
    expect_status(COMMIT_PENDING, 1, "commit held over the core reset");
    send_frame(natural_frame("second after core reset", 64, height, period, period, 303));
    wait_status(COMMIT_PENDING, 0, "commit taken by the first frame after the core reset");
    expect_no_errors("after the core reset");

    // BIST in mid-frame. The frame runs on past the end of the run, so that the input opens at its EOF.
    note("BIST in mid-frame at W = 64");
    u_tap.reset_by_tms();
    frame = natural_frame("cut by BIST", 64, (8000 + period - 1) / period, period, 0, 310);
    queue_frame(frame);
    wait_cycle(frame.sol_cycle[4]);
    run_bist(9'h1FF, failed, completed);
    frame.cut_cycle = run_started;
    if (!completed) fail("BIST in mid-frame did not finish");
    if (failed != 0) fail($sformatf("BIST in mid-frame fail bits %b", failed));
    if (cycle >= frame.end_cycle - 4 * period) fail("bench: the frame cut by BIST ended before the run");
    u_ring.expect_read(REG_ID, id_value, '1, "ID after the BIST run");
    expect_status(GRID_VALID, 0, "grid_valid after BIST");

    // Stream on while the grid is reloaded. These frames are taken with the grid part written, so none is checked.
    note("grid reload while W = 64 frames stream");
    reloading = 1;
    fork
      begin
        load_grid(grid, NARROW_GRID_ROWS - 1);
        reloading = 0;
      end
      while (reloading) begin
        xtc_tb_frame streamed = natural_frame($sformatf("during reload %0d", reload_frames), 64, height, period, period,
                                              320 + reload_frames);
        streamed.exact = 0;
        send_frame(streamed);
        reload_frames++;
      end
    join
    note($sformatf("%0d frames streamed during the reload", reload_frames));

    // Exact from the first frame that starts after the reload
    queue_frame(natural_frame("first after the reload", 64, height, period, period, 360));
    expect_status(GRID_VALID, 1, "grid_valid after the reload");
    send_frame(natural_frame("second after the reload", 64, height, period, period, 361));
    wait_drain();
    expect_no_errors("after BIST and the reload");
  endtask

  function automatic void expect_flags(bit [31:0] status, bit commit_flag, bit grid_flag, string what);
    if (status[COMMIT_REFUSED] != commit_flag || status[GRID_REFUSED] != grid_flag)
      fail($sformatf("%s: STATUS is %h, commit_refused should be %0d and grid_refused %0d", what, status, commit_flag,
                     grid_flag));
  endfunction

  // Read STATUS in back-to-back packets, queued behind any writes still waiting
  task automatic status_burst(int count, output bit [31:0] values [$]);
    int tickets [$];
    int ticket;
    repeat (count) begin
      u_ring.send_packet(node_id, OP_READ, REG_STATUS, 32'hA5A5_0000 | REG_STATUS, ticket);
      tickets.push_back(ticket);
    end
    u_ring.drain();
    repeat (8) @(negedge ring_clk);
    values = {};
    foreach (tickets[n]) begin
      if (!u_ring.response.exists(tickets[n])) begin
        fail("no read response for STATUS in a burst");
        values.push_back(32'h0);
      end else begin
        values.push_back(u_ring.response[tickets[n]]);
        if (u_ring.response_header.exists(tickets[n]) &&
            u_ring.response_header[tickets[n]] != header_word(node_id, OP_RESPONSE, REG_STATUS))
          fail($sformatf("read response header %h for STATUS in a burst", u_ring.response_header[tickets[n]]));
        u_ring.response.delete(tickets[n]);
        u_ring.response_header.delete(tickets[n]);
      end
    end
  endtask

  // Read STATUS in the packet after the writes still waiting
  task automatic queued_status(output bit [31:0] status);
    bit [31:0] values [$];
    status_burst(1, values);
    status = values[0];
  endtask

  // Count the reads of a burst that show clear_busy, which must fall once and stay low
  function automatic int clear_busy_reads(bit [31:0] values [$], string what);
    int reads = 0;
    foreach (values[n]) begin
      if (values[n][CLEAR_BUSY] && reads != n) begin
        fail($sformatf("%s: clear_busy rose again in read %0d of the burst (STATUS %h)", what, n, values[n]));
        break;
      end
      if (values[n][CLEAR_BUSY]) reads++;
    end
    if (reads == values.size()) fail($sformatf("%s: clear_busy still set after %0d reads", what, reads));
    return reads;
  endfunction

  function automatic logic [255:0] spare_word(int address, int seed);
    logic [255:0] word;
    for (int k = 0; k < 8; k++) word[32 * k +: 32] = 32'h7F4A_7C15 * (address + 13 * k + seed) ^ 32'h0F0F_3C3C;
    return word;
  endfunction

  // Wait for a spare grid write to finish, then check the word and the command it left
  task automatic check_spare_write(int address, logic [255:0] word, string what);
    logic [255:0] readback;
    wait_grid_idle(what);
    u_ring.expect_read(REG_GRID_CMD, 32'h100 | address, '1, $sformatf("%s: GRID_CMD", what));
    for (int k = 0; k < 8; k++)
      u_ring.expect_read(REG_GRID_DATA0 + k, word[32 * k +: 32], '1, $sformatf("%s: staging word", what));
    read_grid_word(address, readback);
    if (readback !== word) fail($sformatf("%s: grid word %0d reads %h, written %h", what, address, readback, word));
    grid_model.word[address] = word;
    grid_model.known[address] = 1;
  endtask

  // ERROR_CLEAR against refused commands, busy handshakes, a stream error and a ring reset
  task automatic test_error_clear();
    xtc_settings_t first = make_settings(256, 5, 4, 88, 60, 72);
    xtc_settings_t second = make_settings(256, 6, 5, 40, 96, 64);
    xtc_settings_t third = make_settings(256, 4, 6, 72, 80, 56);
    xtc_settings_t illegal = make_settings(60, 5, 4, 64, 64, 64);
    xtc_tb_frame frame;
    logic [255:0] word;
    bit [31:0] status;
    bit [31:0] burst [$];
    int lone_reads;
    int reads;
    int address = 192;
    longint asserted;
    longint first_cycle;
    int line = period_min(256);

    note_clear_with_flag("the error clear run");
    send_frame(natural_frame("start-up set", 256, 8, line, 0, 500));
    wait_status(COMMIT_PENDING, 0, "start-up commit taken");

    // Stream error, then a commit pending, a second commit refused and a grid write refused
    note("ERROR_CLEAR after a stream error, with both flags set and a commit pending");
    frame = natural_frame("one line", 256, 1, line, 0, 501);
    frame.exact = 0;
    send_frame(frame);
    wait_drain();
    expect_status(STREAM_ERROR, 1, "one-line frame");
    commit(first);
    commit(second, 0);
    word = spare_word(address, 1);
    queue_grid_write(address, word);
    send_write(REG_GRID_DATA0, ~word[31:0]);
    queued_status(status);
    expect_flags(status, 1, 1, "second COMMIT and GRID_DATA during grid_busy");

    // Clear from another handler, with STATUS read in the packet after
    send_write(REG_ERROR_CLEAR, 32'h1);
    status_burst(12, burst);
    expect_flags(burst[0], 1'b0, 1'b0, "STATUS in the packet after ERROR_CLEAR");
    if (!burst[0][CLEAR_BUSY] || !burst[0][STREAM_ERROR] || !burst[0][COMMIT_PENDING])
      fail($sformatf("STATUS in the packet after ERROR_CLEAR is %h, clear_busy, stream_error and commit_pending should be set",
                     burst[0]));
    lone_reads = clear_busy_reads(burst, "lone error clear");
    note($sformatf("clear_busy shows in %0d back-to-back reads after a lone ERROR_CLEAR", lone_reads));
    foreach (burst[n])
      if (!burst[n][CLEAR_BUSY] && burst[n][STREAM_ERROR])
        fail($sformatf("stream_error still set in read %0d after clear_busy fell (STATUS %h)", n, burst[n]));
    queued_status(status);
    if (status[STREAM_ERROR] || status[CLEAR_BUSY] || !status[COMMIT_PENDING])
      fail($sformatf("STATUS after the error clear is %h", status));
    expect_flags(status, 1'b0, 1'b0, "STATUS after the error clear");
    check_spare_write(address, word, "grid write with a refused GRID_DATA and an ERROR_CLEAR");

    // Refused COMMIT and ERROR_CLEAR in both orders while the commit stays pending
    note("refused COMMIT and ERROR_CLEAR in back-to-back packets");
    send_write(REG_COMMIT, 32'h1);
    send_write(REG_ERROR_CLEAR, 32'h1);
    queued_status(status);
    expect_flags(status, 1'b0, 0, "refused COMMIT then ERROR_CLEAR");
    if (!status[COMMIT_PENDING]) fail($sformatf("commit_pending lost by an ERROR_CLEAR (STATUS %h)", status));
    wait_status(CLEAR_BUSY, 0, "error clear after a refused COMMIT");
    send_write(REG_ERROR_CLEAR, 32'h1);
    send_write(REG_COMMIT, 32'h1);
    queued_status(status);
    expect_flags(status, 1, 0, "ERROR_CLEAR then refused COMMIT");
    if (!status[COMMIT_PENDING]) fail($sformatf("commit_pending lost by an ERROR_CLEAR (STATUS %h)", status));
    wait_status(CLEAR_BUSY, 0, "error clear before a refused COMMIT");

    // A second ERROR_CLEAR two packets after the first meets clear_busy, so it starts no clear of its own
    note("refused COMMIT between two ERROR_CLEAR writes, the second during clear_busy");
    send_write(REG_ERROR_CLEAR, 32'h1);
    send_write(REG_COMMIT, 32'h1);
    send_write(REG_ERROR_CLEAR, 32'h1);
    status_burst(12, burst);
    expect_flags(burst[0], 1'b0, 0, "ERROR_CLEAR during clear_busy after a refused COMMIT");
    reads = clear_busy_reads(burst, "ERROR_CLEAR during clear_busy");
    note($sformatf("clear_busy shows in %0d reads after the second ERROR_CLEAR", reads));
    if (reads >= lone_reads)
      fail($sformatf("clear_busy shows in %0d reads after an ERROR_CLEAR during clear_busy, against %0d after a lone one",
                     reads, lone_reads));
    if (!burst[0][COMMIT_PENDING]) fail($sformatf("commit_pending lost by an ERROR_CLEAR (STATUS %h)", burst[0]));

    // Refused GRID_CMD and GRID_DATA writes and ERROR_CLEAR in both orders while a grid write runs
    note("refused grid writes and ERROR_CLEAR in back-to-back packets");
    for (int order = 0; order < 2; order++) begin
      for (int data = 0; data < 2; data++) begin
        string refused = data ? "GRID_DATA" : "GRID_CMD";
        string what = order ? $sformatf("ERROR_CLEAR then refused %s", refused) :
                              $sformatf("refused %s then ERROR_CLEAR", refused);
        address++;
        word = spare_word(address, 2 * order + data);
        queue_grid_write(address, word);
        if (order) send_write(REG_ERROR_CLEAR, 32'h1);
        if (data) send_write(REG_GRID_DATA0 + address % 8, 32'hDEAD_0000 | address);
        else send_write(REG_GRID_CMD, address + 1);
        if (!order) send_write(REG_ERROR_CLEAR, 32'h1);
        queued_status(status);
        expect_flags(status, 1'b0, order, what);
        if (!status[COMMIT_PENDING]) fail($sformatf("%s: commit_pending lost (STATUS %h)", what, status));
        check_spare_write(address, word, what);
        wait_status(CLEAR_BUSY, 0, what);
        note($sformatf("%s: STATUS %h", what, status));
      end
    end

    // A refused GRID_DATA write between two ERROR_CLEAR writes, the second during clear_busy
    note("refused GRID_DATA between two ERROR_CLEAR writes, the second during clear_busy");
    address++;
    word = spare_word(address, 7);
    queue_grid_write(address, word);
    send_write(REG_ERROR_CLEAR, 32'h1);
    send_write(REG_GRID_DATA0, 32'hBEEF_0000 | address);
    send_write(REG_ERROR_CLEAR, 32'h1);
    status_burst(12, burst);
    expect_flags(burst[0], 1'b0, 1'b0, "ERROR_CLEAR during clear_busy after a refused GRID_DATA");
    reads = clear_busy_reads(burst, "ERROR_CLEAR during clear_busy and grid_busy");
    note($sformatf("clear_busy shows in %0d reads after the second ERROR_CLEAR", reads));
    if (reads >= lone_reads)
      fail($sformatf("clear_busy shows in %0d reads after an ERROR_CLEAR during clear_busy, against %0d after a lone one",
                     reads, lone_reads));
    check_spare_write(address, word, "refused GRID_DATA between two ERROR_CLEAR writes");

    // The pending set is the first, whatever the flags read
    note("frame after the clears takes the first set");
    send_frame(natural_frame("first set after the clears", 256, 8, line, 0, 502));
    wait_status(COMMIT_PENDING, 0, "first set taken");
    wait_drain();

    // Hold the core in reset, so that the grid write and the error clear stay busy
    note("ERROR_CLEAR with the grid write and the error clear held by a core reset");
    @(negedge clk);
    rst_n <= 0;
    asserted = cycle;
    cut_frames(asserted);
    note($sformatf("rst_n asserted at cycle %0d", asserted));
    repeat (RESET_SYNC + 3) @(negedge clk);
    output_quiet = 1;
    address++;
    word = spare_word(address, 9);
    start_grid_write(address, word);
    queued_status(status);
    if (!status[GRID_BUSY] || status[CLEAR_BUSY])
      fail($sformatf("STATUS with a grid write held by the core reset is %h", status));

    // Refusals in the packets right after an ERROR_CLEAR set both flags
    send_write(REG_STRIPE, stripe_word(illegal));
    send_write(REG_ERROR_CLEAR, 32'h1);
    send_write(REG_COMMIT, 32'h1);
    send_write(REG_GRID_DATA0, ~word[31:0]);
    queued_status(status);
    expect_flags(status, 1, 1, "illegal COMMIT and GRID_DATA right after ERROR_CLEAR");
    if (!status[CLEAR_BUSY] || !status[GRID_BUSY]) fail($sformatf("STATUS with the clear held is %h", status));

    // An ERROR_CLEAR during clear_busy clears both
    send_write(REG_ERROR_CLEAR, 32'h1);
    queued_status(status);
    expect_flags(status, 1'b0, 1'b0, "ERROR_CLEAR during clear_busy with both flags set");
    if (!status[CLEAR_BUSY] || !status[GRID_BUSY]) fail($sformatf("STATUS with the clear held is %h", status));
    send_write(REG_GRID_CMD, address + 1);
    send_write(REG_COMMIT, 32'h1);
    queued_status(status);
    expect_flags(status, 1, 1, "GRID_CMD and COMMIT refused during the held clear");
    send_write(REG_ERROR_CLEAR, 32'h1);
    repeat (20) @(negedge ring_clk);
    queued_status(status);
    expect_flags(status, 1'b0, 1'b0, "second ERROR_CLEAR during the held clear");
    if (!status[CLEAR_BUSY] || !status[GRID_BUSY]) fail($sformatf("STATUS with the clear held is %h", status));

    // Release the core: the one clear and the grid write complete
    @(negedge clk);
    rst_n <= 1;
    first_cycle = cycle + RESET_SYNC;
    close_input(first_cycle, first_cycle);
    output_quiet = 0;
    note($sformatf("rst_n released at cycle %0d", cycle));
    wait_status(CLEAR_BUSY, 0, "error clear held by the core reset");
    status_burst(8, burst);
    void'(clear_busy_reads(burst, "after the held clear"));
    expect_flags(burst[0], 1'b0, 1'b0, "after the held clear");
    check_spare_write(address, word, "grid write held by the core reset");
    expect_status(GRID_VALID, 1, "grid write after the core reset");
    wait_cycle(first_cycle + INPUT_IDLE_OPEN);
    commit(third);
    send_frame(natural_frame("after the held clear", 256, 8, line, 0, 503));
    wait_status(COMMIT_PENDING, 0, "set after the held clear taken");
    wait_drain();

    // A ring reset across an ERROR_CLEAR packet with both flags set, at each offset of the pin around the packet
    note("ERROR_CLEAR packet across ring_rst_n");
    for (int offset = 1; offset <= 6; offset++) begin
      address++;
      word = spare_word(address, 10 + offset);
      send_write(REG_STRIPE, stripe_word(illegal));
      send_write(REG_COMMIT, 32'h1);
      queue_grid_write(address, word);
      send_write(REG_GRID_DATA0, ~word[31:0]);
      u_ring.drain();
      wait_grid_idle($sformatf("grid write before ring reset %0d", offset));
      grid_model.word[address] = word;
      grid_model.known[address] = 1;
      wait_status(CLEAR_BUSY, 0, "clear before the ring reset");
      queued_status(status);
      expect_flags(status, 1, 1, $sformatf("flags before ring reset %0d", offset));

      @(posedge ring_clk);
      send_write(REG_ERROR_CLEAR, 32'h1);
      repeat (offset) @(negedge ring_clk);
      ring_rst_n <= 0;
      repeat (6) @(negedge ring_clk);
      ring_rst_n <= 1;
      @(posedge ring_clk);
      u_ring.queue.delete();
      repeat (RESET_SYNC - 1) u_ring.send_flit(0, 0, 0);
      u_ring.expect_read(REG_ID, id_value, '1, $sformatf("ID as the first read after ring reset %0d", offset));
      queued_status(status);
      expect_flags(status, 0, 0, $sformatf("STATUS as the second read after ring reset %0d", offset));
      commit(illegal);
      expect_status(COMMIT_REFUSED, 1, $sformatf("refused COMMIT after ring reset %0d", offset));
    end
    commit(first);
    send_frame(natural_frame("after the ring resets", 256, 8, line, 0, 504));
    wait_status(COMMIT_PENDING, 0, "set after the ring resets taken");
    wait_drain();
    expect_no_errors("error clear");
  endtask

  // Frames past line 4,095 at zero blanking: sy = 4, then sy = 9 through the last node row and past line 8,191, with
  // the spare row beyond the grid filled
  task automatic test_tall_frame();
    xtc_settings_t shallow = build_settings(make_settings(64, 4, 4, 80, 64, 48));
    xtc_settings_t deep = build_settings(make_settings(64, 4, 9, 72, 96, 56));
    xtc_grid_t spare = constant_words(99);
    int period = period_min(64);
    int heights [2] = '{4200, 8300};

    for (int j = 0; j < GRID_COLUMNS; j++) write_grid_word(GRID_ROWS * GRID_COLUMNS + j, spare[j]);

    note($sformatf("%0d lines, %s", heights[0], settings_text(shallow)));
    commit_if_new(shallow);
    send_frame(make_frame($sformatf("%0d lines sy=4", heights[0]), 64, heights[0], period, 0,
                          noise_image(64, heights[0], 300)));
    wait_drain();
    expect_no_errors($sformatf("%0d lines at sy = 4", heights[0]));
    clear_errors();

    note($sformatf("%0d lines, %s", heights[1], settings_text(deep)));
    commit(deep);
    send_frame(make_frame($sformatf("%0d lines sy=9", heights[1]), 64, heights[1], period, 0,
                          noise_image(64, heights[1], 301)));
    wait_drain();
    expect_no_errors($sformatf("%0d lines at sy = 9", heights[1]));
  endtask

  // A frame in error that follows a wider one back to back with a shorter line period, then a frame that keeps the
  // rules after its EOF, which must come out exact with every beat
  task automatic test_stale_frame();
    localparam int CASES = 6;
    localparam int LATE = 50000;

    // The wide frame's last line holds each stage in turn for 16 lines of the broken frame, so every stage has taken
    // the broken frame by this line. At one lane the broken frame is shorter, and its flags stay until it has drained.
    localparam int CLEAR_LINE = 56;

    // Widths of the wide and the broken frame, their blanking and the broken frame's lines, and the last frame:
    // W = 644 with the gains 225, 255 and 255 that clip most pixels (0), with gains that clip few (1), or with the
    // broken frame's settings (2). It follows the broken frame at G_min (gap 0), back to back (gap -1) or LATE
    // cycles after its last SOL.
    int wide_widths [CASES] = '{1024, 1024, 512, 256, 1024, 1024};
    int narrow_widths [CASES] = '{64, 64, 256, 64, 64, 64};
    int blanking [CASES] = '{0, 0, 40, 0, 0, 0};
    int narrow_heights [CASES] = '{LANES == 2 ? 93 : 46, LANES == 2 ? 93 : 46, LANES == 2 ? 93 : 46,
                                   LANES == 2 ? 93 : 46, 4, LANES == 2 ? 93 : 46};
    int follow_kinds [CASES] = '{0, 0, 1, 1, 2, 2};
    int follow_gaps [CASES] = '{0, LATE, 0, 0, 0, -1};
    xtc_settings_t follow_sets [2];

    follow_sets[0] = make_settings(644, 4, 6, 225, 255, 255);
    follow_sets[1] = make_settings(644, 4, 6, 72, 64, 56);

    note("lead-in frame");
    commit_if_new(make_settings(1024, 6, 8, 64, 64, 64));
    send_frame(natural_frame("lead-in", 1024, 4, period_min(1024), 0, 600));
    wait_drain();

    for (int n = 0; n < CASES; n++) begin
      xtc_tb_frame wide_frame;
      xtc_tb_frame broken;
      xtc_tb_frame following;
      xtc_settings_t narrow = make_settings(narrow_widths[n], 6, 7, 64, 64, 64);
      xtc_settings_t follow = follow_kinds[n] == 2 ? narrow : follow_sets[follow_kinds[n]];
      int wide_period = period_min(wide_widths[n]) + blanking[n];
      int narrow_period = period_min(narrow_widths[n]) + blanking[n];
      int follow_period = follow_kinds[n] == 2 ? narrow_period : period_min(follow.width);
      int height = narrow_heights[n];
      int gap = follow_gaps[n];
      string broken_text = $sformatf("W=%0d back to back after W=%0d", narrow_widths[n], wide_widths[n]);

      if (gap == 0) gap = frame_gap_min(narrow_period, follow_period);
      if (gap < 0) gap = narrow_period;
      note($sformatf("W=%0d, then %0d lines of W=%0d back to back at L=%0d, then %s %0d cycles later",
                     wide_widths[n], height, narrow_widths[n], narrow_period, settings_text(follow), gap));

      // Commit each set while the frame before runs
      commit(make_settings(wide_widths[n], 6, 8, 64, 64, 64));
      wide_frame = natural_frame($sformatf("W=%0d %0d", wide_widths[n], n), wide_widths[n], frame_lines(wide_period),
                                 wide_period, 0, 610 + n);
      queue_frame(wide_frame);
      commit(narrow);
      broken = natural_frame($sformatf("W=%0d at L=%0d after W=%0d %0d", narrow_widths[n], narrow_period,
                                       wide_widths[n], n), narrow_widths[n], height, narrow_period, wide_period,
                             620 + n);
      broken.exact = 0;
      queue_frame(broken);
      if (follow_kinds[n] != 2) commit(follow);
      following = natural_frame($sformatf("W=%0d %0d cycles after the error %0d", follow.width, gap, n), follow.width, 3,
                                follow_period, gap, 630 + n);
      queue_frame(following);
      wide_frame.cut_cycle = broken.sol_cycle[0];
      wide_frame.loose_until = following.sol_cycle[0];

      // Clear the broken frame's flags once every stage has taken it, where the last frame leaves time, so that the
      // last frame's own flags are seen
      if (follow_gaps[n] == LATE || height > CLEAR_LINE) begin
        if (follow_gaps[n] == LATE) wait_cycle(broken.sol_cycle[height - 1] + 5 * narrow_period + 80);
        else wait_cycle(broken.sol_cycle[CLEAR_LINE]);
        expect_status(STREAM_ERROR, 1, broken_text);
        clear_errors();
        note($sformatf("flags cleared %0d cycles before the last frame", following.sol_cycle[0] - cycle));
        if (cycle >= following.sol_cycle[0]) fail("bench: the flags were cleared after the last frame started");
        wait_drain();
        expect_no_errors($sformatf("frame %s", following.name));
      end else begin
        wait_drain();
        expect_status(STREAM_ERROR, 1, broken_text);
      end
      clear_errors();
    end
  endtask

  // A frame in error of two lines that follows a wider frame back to back with a shorter line period, then a frame
  // with its settings back to back after its EOF. The wider frame's last line still holds stage 1 when the short
  // frame's lines arrive, so stage 1 passes on only the short frame's last line, and the next stage sees a frame of one
  // line whose virtual line the next frame's line 0 cuts short. The frame that follows must come out exact with every
  // line at its cycle.
  task automatic test_short_broken();
    localparam int CASES = 2;
    int wide_widths [CASES] = '{128, 1024};
    int wide_blanking [CASES] = '{40, 0};
    int wide_heights [CASES] = '{LANES == 2 ? 16 : 10, 4};
    int narrow_widths [CASES] = '{64, 512};
    int narrow_slots [CASES] = '{35, 300};
    int follow_height = LANES == 2 ? 3 : 5;

    note("lead-in frame");
    commit_if_new(make_settings(128, 5, 8, 64, 64, 64));
    send_frame(natural_frame("short broken lead-in", 128, 4, period_min(128), 0, 640));
    wait_drain();

    for (int n = 0; n < CASES; n++) begin
      xtc_tb_frame wide_frame;
      xtc_tb_frame broken;
      xtc_tb_frame following;
      xtc_settings_t narrow = make_settings(narrow_widths[n], 5, 7, 64, 64, 64);
      int wide_period = period_min(wide_widths[n]) + wide_blanking[n];
      int narrow_period = beat_slots(narrow_slots[n]);
      string broken_text = $sformatf("2 lines of W=%0d at L=%0d back to back after W=%0d at L=%0d", narrow_widths[n],
                                     narrow_period, wide_widths[n], wide_period);

      note($sformatf("%s, then %0d lines with its settings back to back", broken_text, follow_height));
      commit(make_settings(wide_widths[n], 5, 8, 64, 64, 64));
      wide_frame = natural_frame($sformatf("short broken W=%0d %0d", wide_widths[n], n), wide_widths[n],
                                 wide_heights[n], wide_period, 0, 650 + n);
      queue_frame(wide_frame);
      commit(narrow);
      broken = natural_frame($sformatf("2 lines of W=%0d after W=%0d %0d", narrow_widths[n], wide_widths[n], n),
                             narrow_widths[n], 2, narrow_period, wide_period, 660 + n);
      broken.exact = 0;
      queue_frame(broken);
      following = natural_frame($sformatf("W=%0d back to back after the short error %0d", narrow_widths[n], n),
                                narrow_widths[n], follow_height, narrow_period, narrow_period, 670 + n);
      queue_frame(following);
      wide_frame.cut_cycle = broken.sol_cycle[0];
      wide_frame.loose_until = following.sol_cycle[0];
      wait_drain();
      expect_status(STREAM_ERROR, 1, broken_text);
      clear_errors();
    end
  endtask

  // A frame in error whose last line stops early, then a frame with its settings after its EOF, back to back or at
  // G_min. The break ends the frame at stage 1 before that line is emitted, so the next stage has taken the frame's
  // earlier lines alone and must close the frame at its line period. The frame that follows must come out exact with
  // every line at its cycle. Kinds of break: a beat left out with the EOF kept (0), an EOF in mid-line with the rest
  // of the line absent (1), and at one lane a pair on the cycle after a pair (2).
  task automatic test_broken_tail();
    localparam int CASES = 7;
    int kinds [CASES] = '{0, 0, 1, 1, 0, 2, 2};
    int broken_heights [CASES] = '{2, 2, 2, 2, 3, 2, 2};
    bit follow_back [CASES] = '{1, 0, 1, 0, 1, 1, 0};
    int period = period_min(256);
    string kind_texts [3] = '{"beat 100 left out", "EOF on beat 100", "pair 100 on the cycle after pair 99"};

    note("lead-in frame");
    commit_if_new(make_settings(256, 5, 6, 80, 64, 48));
    send_frame(natural_frame("broken tail lead-in", 256, 4, period, 0, 680));
    wait_drain();

    for (int n = 0; n < CASES; n++) begin
      xtc_tb_frame broken;
      xtc_tb_frame following;
      int height = broken_heights[n];
      int gap = follow_back[n] ? period : frame_gap_min(period, period);
      int follow_height = follow_back[n] ? 4 : 2;
      string broken_text = $sformatf("%0d lines of W=256 at L=%0d, %s of line %0d", height, period,
                                     kind_texts[kinds[n]], height - 1);

      if (kinds[n] == 2 && BEAT_CYCLES == 1) continue;
      note($sformatf("%s, then %0d lines %0d cycles after its last SOL", broken_text, follow_height, gap));
      broken = natural_frame($sformatf("broken tail %0d", n), 256, height, period, 0, 690 + n);
      case (kinds[n])
        0: begin
          broken.hole_line = height - 1;
          broken.hole_beat = 100;
        end
        1: broken.beats[height - 1] = 101;
        default: begin
          broken.slip_line = height - 1;
          broken.slip_beat = 100;
          broken.slip_cycles = -1;
        end
      endcase
      broken.exact = 0;
      queue_frame(broken);
      following = natural_frame($sformatf("W=256 %0d cycles after broken tail %0d", gap, n), 256, follow_height, period,
                                gap, 700 + n);
      queue_frame(following);
      wait_drain();
      expect_status(STREAM_ERROR, 1, broken_text);
      clear_errors();
    end
  endtask

  // Grid commands met by a core reset

  localparam int GRID_NODE_WORD = 5;

  // Pull rst_n low at the given time after the ring_clk edge at which the last data flit takes effect, for the
  // given clk cycles, and return the cycle at which the reset synchronizer releases the core
  task automatic grid_command_reset(realtime offset_ns, int hold_cycles, output longint first_cycle);
    realtime taken = u_ring.last_data_time + 15.0;
    if (taken + offset_ns <= $realtime) fail("bench: the core reset after a grid command came too late to place");
    #(taken + offset_ns - $realtime);
    rst_n <= 0;
    repeat (hold_cycles) @(negedge clk);
    rst_n <= 1;
    first_cycle = cycle + RESET_SYNC;
    close_input(first_cycle, first_cycle);
  endtask

  // Stage a word and start a grid command on word GRID_NODE_WORD, then reset the core in its handshake
  task automatic grid_command_across_reset(bit write, logic [255:0] word, realtime offset_ns, int hold_cycles,
                                           output longint first_cycle);
    for (int n = 0; n < 8; n++) send_write(REG_GRID_DATA0 + n, word[32 * n +: 32]);
    send_write(REG_GRID_CMD, write ? 32'h100 | GRID_NODE_WORD : GRID_NODE_WORD);
    u_ring.drain();
    grid_command_reset(offset_ns, hold_cycles, first_cycle);
    wait_grid_idle($sformatf("grid %s with a core reset %0.0f ns after the command", write ? "write" : "read",
                             offset_ns));
  endtask

  task automatic test_grid_reset_read();
    logic [255:0] original;
    logic [255:0] node_word;
    logic [255:0] staged;
    logic [255:0] readback;
    bit [31:0] value;
    bit [31:0] status;
    longint first_cycle;
    int holds [3] = '{5, 8, 24};
    int line = period_min(256);

    send_frame(natural_frame("before the grid resets", 256, 8, line, 0, 80));
    wait_drain();
    read_grid_word(GRID_NODE_WORD, original);

    foreach (holds[h])
      for (int offset = 10; offset <= 30; offset++) begin
        string what;
        what = $sformatf("core reset %0d ns after the command for %0d clk cycles", offset, holds[h]);

        // Read the node word back over a different staging word
        for (int n = 0; n < 8; n++) begin
          node_word[32 * n +: 32] = 32'h3C00_0000 ^ (offset << 16) ^ (holds[h] << 8) ^ n;
          staged[32 * n +: 32] = 32'h9100_0000 ^ (offset << 16) ^ (holds[h] << 8) ^ n;
        end
        node_word[255:252] = 0;
        staged[255:252] = 0;
        write_grid_word(GRID_NODE_WORD, node_word);
        grid_command_across_reset(0, staged, offset, holds[h], first_cycle);
        for (int n = 0; n < 8; n++) begin
          u_ring.read(REG_GRID_DATA0 + n, value);
          readback[32 * n +: 32] = value;
        end
        if (readback !== node_word)
          fail($sformatf("grid read, %s: staging reads %h, node word %h%s", what, readback, node_word,
                         readback === staged ? " (the old staging word)" : ""));
        read_status(status);
        if (status[GRID_REFUSED] || status[COMMIT_REFUSED])
          fail($sformatf("grid read, %s: a refused flag is set (STATUS %h)", what, status));
        if (status[GRID_VALID])
          fail($sformatf("grid read, %s: grid_valid set with no grid write since the reset (STATUS %h)", what, status));
        read_grid_word(GRID_NODE_WORD, readback);
        if (readback !== node_word)
          fail($sformatf("grid read, %s: node word reads %h afterwards, written %h", what, readback, node_word));

        // Write a new word, which must land with the held address and data. grid_valid tells whether the core
        // completed the write after the reset or had acknowledged it before.
        staged = ~node_word;
        staged[255:252] = 0;
        grid_command_across_reset(1, staged, offset, holds[h], first_cycle);
        read_status(status);
        if (status[GRID_REFUSED] || status[COMMIT_REFUSED])
          fail($sformatf("grid write, %s: a refused flag is set (STATUS %h)", what, status));
        if (status[GRID_VALID])
          note($sformatf("grid write, %s: repeated after the reset, grid_valid set", what));
        else
          note($sformatf("grid write, %s: acknowledged before the reset, grid_valid clear", what));
        read_grid_word(GRID_NODE_WORD, readback);
        if (readback !== staged)
          fail($sformatf("grid write, %s: node word reads %h, written %h", what, readback, staged));
        grid_model.word[GRID_NODE_WORD] = staged;
        grid_model.known[GRID_NODE_WORD] = 1;
      end

    // Restore the word and stream a frame once the input has opened
    write_grid_word(GRID_NODE_WORD, original);
    wait_cycle(first_cycle + INPUT_IDLE_OPEN);
    send_frame(natural_frame("after the grid resets", 256, 8, line, 0, 81));
    wait_drain();
    expect_no_errors("grid commands across core resets");
  endtask

  // BIST result met by a core reset just before its capture
  task automatic test_bist_reset();
    localparam logic [8:0] STUCK_FAIL = 9'h040;
    xtc_tb_grid grid = plausible_grid(5);
    bit [3:0] instruction;
    bit [31:0] captured;
    int polls;
    int line = period_min(256);

    send_frame(natural_frame("before the BIST resets", 256, 8, line, 0, 90));
    wait_drain();
    output_quiet = 1;

    // Run every RAM until done, which fails RAM 6 alone
    note("BIST of all nine RAMs with a stuck bit in RAM 6");
    u_tap.reset_by_tms();
    u_tap.scan_ir(IR_MBIST, instruction);
    u_tap.scan_dr(32'h3FF, 10, captured);
    input_closed_by_run();
    forget_grid();
    wait_bist_done(32'h3FF, captured);
    if (!captured[0] || captured[9:1] != STUCK_FAIL)
      fail($sformatf("BIST with the stuck bit: done %b fail %b, expected done 1 fail %b", captured[0], captured[9:1],
                     STUCK_FAIL));

    // Scan MBIST again with a 5 ns core reset placed after the TAP enters Select-DR-Scan, whose capture follows
    // 20 ns after that entry. The run is still high, so a new run starts after each reset.
    for (int offset = 0; offset <= 16; offset++) begin
      fork
        u_tap.scan_dr(32'h3FF, 10, captured);
        begin
          @(negedge tck);
          #(5.0 + offset);
          rst_n <= 0;
          #5.0;
          rst_n <= 1;
        end
      join
      input_closed_by_run();
      if (captured[0] ? captured[9:1] != STUCK_FAIL : captured[9:1] != 0)
        fail($sformatf("core reset %0d ns after Select-DR-Scan: MBIST captures done %b fail %b, expected done 1 fail %b or done 0 fail 0",
                       offset, captured[0], captured[9:1], STUCK_FAIL));
      else
        note($sformatf("core reset %0d ns after Select-DR-Scan: MBIST captures done %b fail %b", offset, captured[0],
                       captured[9:1]));
      wait_bist_done(32'h3FF, captured);
      if (!captured[0] || captured[9:1] != STUCK_FAIL)
        fail($sformatf("BIST after the core reset at %0d ns: done %b fail %b, expected done 1 fail %b", offset,
                       captured[0], captured[9:1], STUCK_FAIL));
    end

    // End the run, reload the grid and stream a frame
    u_tap.scan_dr(32'h0, 10, captured);
    polls = 0;
    do begin
      u_tap.scan_dr(32'h0, 10, captured);
      polls++;
    end while (captured[0] && polls < 20);
    if (captured[9:0] != 0) fail($sformatf("MBIST reads %h after run was cleared", captured[9:0]));
    output_quiet = 0;
    load_grid(grid, 2);
    send_frame(natural_frame("after the BIST resets", 256, 8, line, 0, 91));
    wait_drain();
    expect_no_errors("BIST across core resets");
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
    if (test_name == "narrow") begin
      test_narrow();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "narrow_changes") begin
      test_narrow_changes();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "narrow_resets") begin
      test_narrow_resets();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "error_clear") begin
      test_error_clear();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tall_frame") begin
      test_tall_frame();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "stale_frame") begin
      test_stale_frame();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "short_broken") begin
      test_short_broken();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "broken_tail") begin
      test_broken_tail();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "grid_reset_read") begin
      test_grid_reset_read();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "bist_reset") begin
      test_bist_reset();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (!(test_name inside {"sustained", "power_virus", "frames", "fetch", "resets", "ring", "bist", "errors", "narrow",
                            "narrow_changes", "narrow_resets", "error_clear", "tall_frame", "stale_frame",
                            "short_broken", "broken_tail", "grid_reset_read", "bist_reset"})) begin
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
    if ($test$plusargs("metal_revision=") || $test$plusargs("id="))
      note($sformatf("metal revision %h, ID expected as %h", id_value[3:0], id_value));
    check_id_rule();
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
