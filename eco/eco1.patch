diff --git a/model/xtc_model_pkg.sv b/model/xtc_model_pkg.sv
index 47ac5a4..4cd75b5 100644
--- a/model/xtc_model_pkg.sv
+++ b/model/xtc_model_pkg.sv
@@ -30,6 +30,7 @@ package xtc_model_pkg;
     int beat_cycles;
     int latency;
     int sx4_follow_blanking;
+    int sx4_width_min;
   } xtc_lane_rules_t;
 
   // Functions are kept out of line (the metacomment below each header), because the simulator otherwise copies
@@ -50,19 +51,23 @@ package xtc_model_pkg;
     if (lanes == 1) begin
       rules.latency = 33;
       rules.sx4_follow_blanking = 0;
+      rules.sx4_width_min = 64;
     end else begin
       rules.latency = 32;
       rules.sx4_follow_blanking = 16;
+      rules.sx4_width_min = 256;
     end
     return rules;
   endfunction
 
-  function automatic bit settings_legal(xtc_settings_t settings);
+  // Whether a commit of these settings is accepted. A caller that gives no rules gets the two-lane bound on an sx
+  // of 4, the stricter of the two builds.
+  function automatic bit settings_legal(xtc_settings_t settings, xtc_lane_rules_t rules = lane_rules(2));
     /*verilator no_inline_task*/
     if (settings.width < 64 || settings.width > 1024 || settings.width % 4 != 0) return 0;
     if (settings.sx < 4 || settings.sx > 6) return 0;
     if (settings.sy < 4 || settings.sy > 9) return 0;
-    if (settings.sx == 4 && settings.width < 256) return 0;
+    if (settings.sx == 4 && settings.width < rules.sx4_width_min) return 0;
     return 1;
   endfunction
 
diff --git a/rtl/xtc_ring_client.sv b/rtl/xtc_ring_client.sv
index 73d791c..495a0ac 100644
--- a/rtl/xtc_ring_client.sv
+++ b/rtl/xtc_ring_client.sv
@@ -259,7 +259,8 @@ module xtc_ring_client
     endcase
   end
 
-  // Check and commit the shadow
+  // Check and commit the shadow. At two lanes an sx of 4 needs a width of 256 or more, so that the node reads
+  // of three stages stay within the grid RAM's cycles; one lane has twice the cycles a line.
   assign commit_pending = commit_req || commit_ack_sync;
   assign commit_legal = shadow.width[1:0] == 2'd0
                      && shadow.width >= 11'd64
@@ -268,7 +269,7 @@ module xtc_ring_client
                      && shadow.sx <= 3'd6
                      && shadow.sy >= 4'd4
                      && shadow.sy <= 4'd9
-                     && (shadow.sx != 3'd4 || shadow.width >= 11'd256);
+                     && (LANES == 1 || shadow.sx != 3'd4 || shadow.width >= 11'd256);
   assign commit_write = write_strobe && hit_index == REG_COMMIT;
   assign commit_accept = commit_write && commit_legal && !commit_pending;
 
diff --git a/tb/xtc_tb.sv b/tb/xtc_tb.sv
index 6c6298a..ac77dd1 100644
--- a/tb/xtc_tb.sv
+++ b/tb/xtc_tb.sv
@@ -423,7 +423,7 @@ module xtc_tb;
     u_ring.send_packet(node_id, OP_WRITE, REG_GAIN, gain_word(settings), ticket);
     u_ring.send_packet(node_id, OP_WRITE, REG_COMMIT, 32'h1, ticket);
     u_ring.drain();
-    accept = settings_legal(settings) && !commit_waiting;
+    accept = settings_legal(settings, RULES) && !commit_waiting;
     if (accept) begin
       waiting_settings = settings;
       commit_waiting = 1;
@@ -432,6 +432,9 @@ module xtc_tb;
     read_status(status);
     if (accept && !status[COMMIT_PENDING])
       fail($sformatf("commit of %s: commit_pending not set (STATUS %h)", settings_text(settings), status));
+    if (accept && status[COMMIT_REFUSED])
+      fail($sformatf("commit of %s: commit_refused still set after an accepted commit (STATUS %h)",
+                     settings_text(settings), status));
     if (!accept && !status[COMMIT_REFUSED])
       fail($sformatf("commit of %s: commit_refused not set (STATUS %h)", settings_text(settings), status));
     outcome = accept ? "accepted" : "refused";
@@ -595,6 +598,38 @@ module xtc_tb;
 
   // Tests
 
+  // Grid rows that the narrow tests load, enough for 64 lines at sy = 4
+  localparam int NARROW_GRID_ROWS = 7;
+
+  // Settings that the build accepts: an sx of 4 that it refuses becomes 5 at the same width
+  function automatic xtc_settings_t build_settings(xtc_settings_t wanted);
+    xtc_settings_t settings = wanted;
+    if (settings.sx == 4 && !settings_legal(settings, RULES)) settings.sx = 5;
+    return settings;
+  endfunction
+
+  // Lines of a frame, so that the ring can commit the next set within it and a narrow frame passes node row 1 at sy = 4
+  function automatic int frame_lines(int period);
+    int lines = (2048 + period - 1) / period;
+    if (period < 256 && lines < 20) lines = 20;
+    if (lines < 4) lines = 4;
+    return lines;
+  endfunction
+
+  // Read grid words back through the ring until the given cycle, against the stages' node reads
+  int grid_reads_done = 0;
+
+  task automatic grid_reads(longint last_cycle);
+    logic [255:0] readback;
+    while (cycle < last_cycle) begin
+      int address = grid_reads_done % (16 * NARROW_GRID_ROWS);
+      read_grid_word(address, readback);
+      if (readback !== grid_model.word[address])
+        fail($sformatf("grid word %0d reads %h during frames, loaded %h", address, readback, grid_model.word[address]));
+      grid_reads_done++;
+    end
+  endtask
+
   // Grid and first settings of each test, loaded and committed before its first frame
   task automatic start_up();
     xtc_tb_grid grid;
@@ -621,6 +656,20 @@ module xtc_tb;
         grid = plausible_grid(7);
         last_row = 3;
       end
+      "narrow": begin
+        grid = distinct_grid();
+        last_row = NARROW_GRID_ROWS - 1;
+      end
+      "narrow_changes": begin
+        grid = distinct_grid();
+        last_row = NARROW_GRID_ROWS - 1;
+        settings = build_settings(make_settings(68, 5, 4, 72, 64, 56));
+      end
+      "narrow_resets": begin
+        grid = distinct_grid();
+        last_row = NARROW_GRID_ROWS - 1;
+        settings = build_settings(make_settings(64, 4, 4, 80, 64, 48));
+      end
       default: grid = plausible_grid(5);
     endcase
     power_up();
@@ -1152,7 +1201,7 @@ module xtc_tb;
     illegal.push_back(make_settings(256, 7, 4, 64, 64, 64));
     illegal.push_back(make_settings(256, 5, 3, 64, 64, 64));
     illegal.push_back(make_settings(256, 5, 10, 64, 64, 64));
-    illegal.push_back(make_settings(252, 4, 4, 64, 64, 64));
+    if (!settings_legal(make_settings(252, 4, 4, 64, 64, 64), RULES)) illegal.push_back(make_settings(252, 4, 4, 64, 64, 64));
     foreach (illegal[n]) begin
       commit(illegal[n]);
       u_ring.expect_read(REG_STATUS, 32'h2, 32'h3, "STATUS after an illegal commit");
@@ -1674,6 +1723,235 @@ module xtc_tb;
     expect_no_errors("after the lost EOF");
   endtask
 
+  // Commit check by lane count, then narrow stripes with sx = 4 at zero blanking for every sy, with grid reads from
+  // the ring. A build that refuses sx = 4 below W = 256 streams the same frames at sx = 5.
+  task automatic test_narrow();
+    int widths [4] = '{64, 68, 128, 252};
+    xtc_settings_t illegal [$];
+    xtc_settings_t wanted;
+    xtc_settings_t first;
+    xtc_settings_t second;
+    xtc_tb_frame frame;
+    int line = period_min(256);
+
+    // Take the start-up commit, W = 256 with sx = 4, which both builds accept
+    note("W = 256 with sx = 4");
+    send_frame(natural_frame("W=256 sx=4", 256, 8, line, 0, 200));
+    wait_status(COMMIT_PENDING, 0, "start-up commit taken");
+
+    // Refused in both builds, with no commit left pending
+    note("commit matrix");
+    illegal.push_back(make_settings(60, 5, 4, 64, 64, 64));
+    illegal.push_back(make_settings(62, 5, 4, 64, 64, 64));
+    illegal.push_back(make_settings(66, 5, 4, 64, 64, 64));
+    illegal.push_back(make_settings(254, 5, 4, 64, 64, 64));
+    illegal.push_back(make_settings(1028, 6, 4, 64, 64, 64));
+    illegal.push_back(make_settings(0, 5, 4, 64, 64, 64));
+    illegal.push_back(make_settings(2044, 6, 4, 64, 64, 64));
+    illegal.push_back(make_settings(60, 4, 4, 64, 64, 64));
+    illegal.push_back(make_settings(66, 4, 4, 64, 64, 64));
+    illegal.push_back(make_settings(254, 4, 4, 64, 64, 64));
+    illegal.push_back(make_settings(256, 0, 4, 64, 64, 64));
+    illegal.push_back(make_settings(256, 3, 4, 64, 64, 64));
+    illegal.push_back(make_settings(256, 7, 4, 64, 64, 64));
+    illegal.push_back(make_settings(256, 5, 3, 64, 64, 64));
+    illegal.push_back(make_settings(256, 5, 10, 64, 64, 64));
+    illegal.push_back(make_settings(256, 5, 15, 64, 64, 64));
+    foreach (illegal[n]) begin
+      commit(illegal[n]);
+      u_ring.expect_read(REG_STATUS, 32'h2, 32'h3, "STATUS after an illegal commit");
+    end
+
+    // The committed set is unchanged, so the next frame runs with W = 256
+    send_frame(natural_frame("W=256 after refusals", 256, 8, line, 0, 201));
+
+    // sx = 4 below W = 256: accepted at one lane, refused at two with the set unchanged
+    note("sx = 4 at W = 64, 68, 128 and 252");
+    foreach (widths[n]) begin
+      wanted = make_settings(widths[n], 4, 4 + n, 64, 64, 64);
+      commit(wanted);
+      if (settings_legal(wanted, RULES)) begin
+        u_ring.expect_read(REG_STATUS, 32'h1, 32'h3, "STATUS after an sx = 4 commit that the build accepts");
+        send_frame(natural_frame($sformatf("W=%0d sx=4 committed", widths[n]), widths[n], frame_lines(period_min(widths[n])),
+                                 period_min(widths[n]), 0, 202 + n));
+      end else begin
+        u_ring.expect_read(REG_STATUS, 32'h2, 32'h3, "STATUS after an sx = 4 commit that the build refuses");
+        send_frame(natural_frame($sformatf("W=256 after W=%0d sx=4 refused", widths[n]), 256, 8, line, 0, 202 + n));
+      end
+    end
+
+    // A second commit while one is pending is refused, even a legal one, and the next accepted commit clears the flag
+    note("second commit while one is pending");
+    first = build_settings(make_settings(64, 4, 5, 80, 64, 48));
+    second = build_settings(make_settings(68, 4, 6, 56, 72, 64));
+    commit(first);
+    commit(second, 0);
+    u_ring.expect_read(REG_STATUS, 32'h3, 32'h3, "STATUS after a second commit");
+    send_frame(natural_frame("first of two commits", 64, frame_lines(period_min(64)), period_min(64), 0, 210));
+    wait_status(COMMIT_PENDING, 0, "first commit taken");
+    expect_status(COMMIT_REFUSED, 1, "commit_refused kept until the next accepted commit");
+    commit(second);
+    send_frame(natural_frame("second of two commits", 68, frame_lines(period_min(68)), period_min(68), 0, 211));
+    expect_no_errors("commit matrix");
+
+    // Every sy at each width back to back, widths apart by exactly G_min, with grid reads through every frame
+    note("sx = 4 at zero blanking, sy 4 to 9, with grid reads");
+    foreach (widths[n]) begin
+      int width = widths[n];
+      int period = period_min(width);
+      for (int sy = 4; sy <= 9; sy++) begin
+        int gap = sy > 4 ? period : frame_gap_min(last_period, period);
+        if (n == 0 && sy == 4) gap = 0;
+        commit(build_settings(make_settings(width, 4, sy, 60 + 8 * (sy - 4), 96 - 6 * n, 64)));
+        frame = natural_frame($sformatf("W=%0d sy=%0d", width, sy), width, frame_lines(period), period, gap,
+                              220 + 8 * n + sy);
+        queue_frame(frame);
+        grid_reads(frame.sol_cycle[0]);
+        expect_no_errors($sformatf("before frame %s", frame.name));
+      end
+    end
+
+    // Every width up to 252 with 0, 4 and 16 cycles of blanking, so that lines end on every length of the last node
+    // interval. Each change of L comes at G_min.
+    note("sx = 4 at every width from 64 to 252, with 0, 4 and 16 cycles of blanking");
+    for (int width = 64; width <= 252; width += 4) begin
+      int blanking [3] = '{0, 4, 16};
+      commit(build_settings(make_settings(width, 4, 4 + (width / 4) % 6, 64, 80, 48)));
+      foreach (blanking[k]) begin
+        int period = period_min(width) + blanking[k];
+        frame = natural_frame($sformatf("W=%0d L=%0d", width, period), width, 8, period, frame_gap_min(last_period, period),
+                              400 + 3 * width + k);
+        queue_frame(frame);
+      end
+
+      // Commit the next width only once the last frame of this one has taken its set
+      wait_cycle(frame.sol_cycle[0]);
+    end
+    grid_reads(frame.end_cycle - frame.line_period);
+    note($sformatf("%0d grid words read back during the frames", grid_reads_done));
+    wait_drain();
+    expect_no_errors("narrow stripes");
+  endtask
+
+  // Frame changes into and out of sx = 4 on narrow stripes, back to back and at G_min, on a grid whose neighbouring
+  // nodes, taps and phases all differ
+  task automatic test_narrow_changes();
+    localparam int STEPS = 15;
+    int widths [STEPS] = '{68, 64, 68, 64, 64, 64, 64, 64, 1024, 64, 1024, 1024, 324, 320, 64};
+    int sx_values [STEPS] = '{5, 4, 4, 4, 6, 4, 6, 4, 4, 4, 5, 4, 5, 4, 4};
+    int sy_values [STEPS] = '{4, 4, 5, 6, 4, 4, 5, 7, 4, 8, 5, 4, 4, 4, 9};
+    int period_widths [STEPS] = '{68, 68, 68, 68, 64, 64, 64, 64, 1024, 64, 1024, 1024, 324, 324, 64};
+    bit follows [STEPS] = '{0, 1, 1, 1, 0, 1, 0, 0, 0, 0, 0, 1, 0, 1, 0};
+    xtc_settings_t settings;
+    xtc_settings_t previous;
+    xtc_tb_frame frame;
+    bit fetch_error_expected = 0;
+
+    for (int n = 0; n < STEPS; n++) begin
+      int period = period_min(period_widths[n]);
+      int gap = follows[n] ? period : frame_gap_min(last_period, period);
+      string spacing = follows[n] ? "back to back" : "at G_min";
+      if (n == 0) gap = 0;
+      settings = build_settings(make_settings(widths[n], sx_values[n], sy_values[n], 64 + 4 * n, 88 - 3 * n, 56 + 2 * n));
+      if (n > 0) begin
+        if (!fetch_error_expected) expect_no_errors($sformatf("before frame %0d", n));
+        commit(settings);
+      end
+      if (n > 0)
+        note($sformatf("W=%0d sx=%0d into W=%0d sx=%0d at L=%0d, %s", previous.width, previous.sx, settings.width,
+                       settings.sx, period, spacing));
+      frame = natural_frame($sformatf("change %0d W=%0d sx=%0d", n, widths[n], settings.sx), widths[n],
+                            frame_lines(period), period, gap, 250 + n);
+
+      // A build with a follow rule for sx = 4 flags a break of it, and the frame need not be exact
+      if (n > 0 && follows[n] && !follow_legal(RULES, previous, settings, period)) begin
+        frame.exact = 0;
+        fetch_error_expected = 1;
+      end
+      queue_frame(frame);
+      previous = settings;
+    end
+    wait_cycle(frame.end_cycle);
+    wait_drain();
+    if (fetch_error_expected) begin
+      expect_status(FETCH_ERROR, 1, "sx = 4 back to back against the follow rule");
+      clear_errors();
+    end
+    expect_no_errors("narrow frame changes");
+  endtask
+
+  // Core reset and BIST in mid-frame of a W = 64, sx = 4 stream, and the frames after each
+  task automatic test_narrow_resets();
+    xtc_settings_t pending = build_settings(make_settings(64, 4, 6, 64, 96, 56));
+    xtc_tb_grid grid = distinct_grid();
+    int period = period_min(64);
+    int height = frame_lines(period);
+    xtc_tb_frame frame;
+    xtc_tb_frame following;
+    longint asserted;
+    longint first_cycle;
+    bit [8:0] failed;
+    bit completed;
+    bit reloading;
+    int reload_frames = 0;
+
+    send_frame(natural_frame("before core reset", 64, height, period, 0, 300));
+
+    // Core reset in mid-frame with a commit pending. The frame's other lines are dropped up to its EOF, and the next
+    // frame follows with no blanking and takes the commit.
+    note("rst_n in mid-frame at W = 64");
+    frame = natural_frame("cut by core reset", 64, height, period, period, 301);
+    queue_frame(frame);
+    wait_cycle(frame.sol_cycle[1]);
+    commit(pending);
+    wait_cycle(frame.sol_cycle[height / 2]);
+    core_reset(asserted, first_cycle);
+    following = natural_frame("first after core reset", 64, height, period, period, 302);
+    queue_frame(following);
+    expect_status(COMMIT_PENDING, 1, "commit held over the core reset");
+    send_frame(natural_frame("second after core reset", 64, height, period, period, 303));
+    wait_status(COMMIT_PENDING, 0, "commit taken by the first frame after the core reset");
+    expect_no_errors("after the core reset");
+
+    // BIST in mid-frame. The frame runs on past the end of the run, so that the input opens at its EOF.
+    note("BIST in mid-frame at W = 64");
+    u_tap.reset_by_tms();
+    frame = natural_frame("cut by BIST", 64, (8000 + period - 1) / period, period, 0, 310);
+    queue_frame(frame);
+    wait_cycle(frame.sol_cycle[4]);
+    run_bist(9'h1FF, failed, completed);
+    frame.cut_cycle = run_started;
+    if (!completed) fail("BIST in mid-frame did not finish");
+    if (failed != 0) fail($sformatf("BIST in mid-frame fail bits %b", failed));
+    if (cycle >= frame.end_cycle - 4 * period) fail("bench: the frame cut by BIST ended before the run");
+    expect_status(GRID_VALID, 0, "grid_valid after BIST");
+
+    // Stream on while the grid is reloaded. These frames are taken with the grid part written, so none is checked.
+    note("grid reload while W = 64 frames stream");
+    reloading = 1;
+    fork
+      begin
+        load_grid(grid, NARROW_GRID_ROWS - 1);
+        reloading = 0;
+      end
+      while (reloading) begin
+        xtc_tb_frame streamed = natural_frame($sformatf("during reload %0d", reload_frames), 64, height, period, period,
+                                              320 + reload_frames);
+        streamed.exact = 0;
+        send_frame(streamed);
+        reload_frames++;
+      end
+    join
+    note($sformatf("%0d frames streamed during the reload", reload_frames));
+
+    // Exact from the first frame that starts after the reload
+    queue_frame(natural_frame("first after the reload", 64, height, period, period, 360));
+    expect_status(GRID_VALID, 1, "grid_valid after the reload");
+    send_frame(natural_frame("second after the reload", 64, height, period, period, 361));
+    wait_drain();
+    expect_no_errors("after BIST and the reload");
+  endtask
+
   // One process a test keeps each one's code apart
   bit test_started = 0;
   bit test_finished = 0;
@@ -1744,7 +2022,32 @@ module xtc_tb;
 
   initial begin
     wait (test_started);
-    if (!(test_name inside {"sustained", "power_virus", "frames", "fetch", "resets", "ring", "bist", "errors"})) begin
+    if (test_name == "narrow") begin
+      test_narrow();
+      test_finished = 1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "narrow_changes") begin
+      test_narrow_changes();
+      test_finished = 1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "narrow_resets") begin
+      test_narrow_resets();
+      test_finished = 1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (!(test_name inside {"sustained", "power_virus", "frames", "fetch", "resets", "ring", "bist", "errors", "narrow",
+                            "narrow_changes", "narrow_resets"})) begin
       fail($sformatf("unknown test %s", test_name));
       test_finished = 1;
     end
diff --git a/tb/xtc_tb_pkg.sv b/tb/xtc_tb_pkg.sv
index 2549cee..052aa5f 100644
--- a/tb/xtc_tb_pkg.sv
+++ b/tb/xtc_tb_pkg.sv
@@ -249,6 +249,22 @@ package xtc_tb_pkg;
     return grid;
   endfunction
 
+  // Codes that differ between neighbouring nodes, taps and phases, so that a node column or row taken for another
+  // changes the coefficients. Codes stay below 32, because larger neighbour taps drive half the outputs of a
+  // natural scene into the clamps, where a wrong coefficient no longer shows.
+  function automatic xtc_grid_t distinct_words();
+    /*verilator no_inline_task*/
+    xtc_grid_t grid;
+    for (int word = 0; word < 256; word++) begin
+      grid[word] = '0;
+      if (word < 192)
+        for (int p = 0; p < 4; p++)
+          for (int t = 0; t < 9; t++)
+            grid[word] = set_node_code(grid[word], p, t, (5 * (word % 16) + 11 * (word / 16) + 3 * t + p) % 32);
+    end
+    return grid;
+  endfunction
+
   // Ring flit as driven, with the ticket of its packet
   typedef struct {
     bit valid;
@@ -309,6 +325,12 @@ package xtc_tb_pkg;
     return grid;
   endfunction
 
+  function automatic xtc_tb_grid distinct_grid();
+    xtc_tb_grid grid = new();
+    grid.set(distinct_words());
+    return grid;
+  endfunction
+
   // Highest grid row that a frame of this height can make the fetch read
   function automatic int grid_rows_used(xtc_settings_t settings, int height);
     /*verilator no_inline_task*/
@@ -504,6 +526,21 @@ package xtc_tb_pkg;
       errors++;
     end
 
+    // Commit check by lane count: an sx of 4 below W = 256 only at one lane
+    positions = '{64, 4, 68, 4, 252, 4, 256, 4, 64, 5, 66, 5, 1028, 6};
+    expected = '{1, 0, 0, 1, 0, 0, 1, 0, 0, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0};
+    for (int n = 0; n < 7; n++) begin
+      settings = make_settings(positions[2 * n], positions[2 * n + 1], 4, 64, 64, 64);
+      if (settings_legal(settings, lane_rules(1)) != expected[3 * n] ||
+          settings_legal(settings, lane_rules(2)) != expected[3 * n + 1] ||
+          settings_legal(settings) != expected[3 * n + 2]) begin
+        $display("BENCH FAIL: model commit check of %s gives %0d at one lane and %0d at two, expected %0d and %0d",
+                 settings_text(settings), settings_legal(settings, lane_rules(1)), settings_legal(settings, lane_rules(2)),
+                 expected[3 * n], expected[3 * n + 1]);
+        errors++;
+      end
+    end
+
     // Output rounding and saturation
     estimate = '{16383, 16381, 16378, 16377, 2, 1};
     expected = '{4095, 4095, 4095, 4094, 1, 0};
