diff -ruN a/rtl/xtc_ring_client.sv b/rtl/xtc_ring_client.sv
--- a/rtl/xtc_ring_client.sv
+++ b/rtl/xtc_ring_client.sv
@@ -59,7 +59,10 @@
   localparam logic [23:0] ID_BLOCK = 24'h58_5443;
   localparam logic [1:0] ID_LANES = 2'(LANES);
   localparam logic [1:0] ID_LAYER_REVISION = 2'd1;
-  localparam logic [3:0] ID_METAL_REVISION = 4'd0;
+  localparam logic [3:0] ID_METAL_REVISION = LANES == 1 ? 4'd1 : 4'd0;
+
+  // Metal revision 1 of the one-lane build: an ERROR_CLEAR write also clears the refused flags
+  localparam bit CLEAR_REFUSED = LANES == 1;
 
   // Shadow reset: W = 1024, sx = 6, sy = 9, every gain 1.0
   localparam settings_t SHADOW_RESET = '{
@@ -302,6 +305,8 @@
       commit_refused <= 1'b0;
     else if (commit_write)
       commit_refused <= !commit_accept;
+    else if (CLEAR_REFUSED && clear_write)
+      commit_refused <= 1'b0;
   end
 
   // Start and finish grid commands
@@ -339,6 +344,8 @@
       grid_refused <= 1'b1;
     else if (grid_accept)
       grid_refused <= 1'b0;
+    else if (CLEAR_REFUSED && clear_write)
+      grid_refused <= 1'b0;
   end
 
   assign grid_write = grid_cmd[8];
diff -ruN a/tb/xtc_tb.sv b/tb/xtc_tb.sv
--- a/tb/xtc_tb.sv
+++ b/tb/xtc_tb.sv
@@ -378,11 +378,21 @@
     if (command[31]) fail($sformatf("%s: grid_busy never cleared", what));
   endtask
 
+  // Queue a write packet behind those already waiting, without waiting for it
+  task automatic send_write(int index, bit [31:0] data);
+    int ticket;
+    u_ring.send_packet(node_id, OP_WRITE, index, data, ticket);
+  endtask
+
+  // Queue a staging word and its write command
+  task automatic queue_grid_write(int address, logic [255:0] word);
+    for (int n = 0; n < 8; n++) send_write(REG_GRID_DATA0 + n, word[32 * n +: 32]);
+    send_write(REG_GRID_CMD, 32'h100 | address);
+  endtask
+
   // Stage a word and write it, without waiting for the grid
   task automatic start_grid_write(int address, logic [255:0] word);
-    int ticket;
-    for (int n = 0; n < 8; n++) u_ring.send_packet(node_id, OP_WRITE, REG_GRID_DATA0 + n, word[32 * n +: 32], ticket);
-    u_ring.send_packet(node_id, OP_WRITE, REG_GRID_CMD, 32'h100 | address, ticket);
+    queue_grid_write(address, word);
     u_ring.drain();
   endtask
 
@@ -418,6 +428,22 @@
     grid_model.forget();
   endfunction
 
+  // Clear both refused flags with an ERROR_CLEAR write, so that the next refusal is seen against a clear flag. The
+  // write also starts a clear of stream_error and fetch_error, so it is skipped while either is set, to leave the
+  // error for the run's own check.
+  task automatic clear_refused_flags(string what);
+    bit [31:0] status;
+    read_status(status);
+    if (status[STREAM_ERROR] || status[FETCH_ERROR]) begin
+      note($sformatf("%s: refused flags left as they are, a core error is set (STATUS %h)", what, status));
+      return;
+    end
+    u_ring.write(REG_ERROR_CLEAR, 32'h1);
+    read_status(status);
+    if (status[COMMIT_REFUSED] || status[GRID_REFUSED])
+      fail($sformatf("%s: refused flags not cleared by ERROR_CLEAR (STATUS %h)", what, status));
+  endtask
+
   // Write the shadow and commit it, predicting acceptance or refusal
   task automatic commit(xtc_settings_t settings, bit wait_idle = 1);
     int ticket;
@@ -425,11 +451,12 @@
     bit [31:0] status;
     string outcome;
     if (wait_idle) wait_status(COMMIT_PENDING, 0, "commit handshake before a new commit");
+    accept = settings_legal(settings, RULES) && !commit_waiting;
+    if (!accept && CLEAR_REFUSED) clear_refused_flags($sformatf("before the commit of %s", settings_text(settings)));
     u_ring.send_packet(node_id, OP_WRITE, REG_STRIPE, stripe_word(settings), ticket);
     u_ring.send_packet(node_id, OP_WRITE, REG_GAIN, gain_word(settings), ticket);
     u_ring.send_packet(node_id, OP_WRITE, REG_COMMIT, 32'h1, ticket);
     u_ring.drain();
-    accept = settings_legal(settings, RULES) && !commit_waiting;
     if (accept) begin
       waiting_settings = settings;
       commit_waiting = 1;
@@ -676,6 +703,7 @@
         last_row = NARROW_GRID_ROWS - 1;
         settings = build_settings(make_settings(64, 4, 4, 80, 64, 48));
       end
+      "error_clear": grid = plausible_grid(8);
       default: grid = plausible_grid(5);
     endcase
     power_up();
@@ -1971,6 +1999,310 @@
     expect_no_errors("after BIST and the reload");
   endtask
 
+  // Refused flag after an ERROR_CLEAR, from its value before
+  function automatic bit flag_after_clear(bit was_set);
+    return CLEAR_REFUSED ? 1'b0 : was_set;
+  endfunction
+
+  function automatic void expect_flags(bit [31:0] status, bit commit_flag, bit grid_flag, string what);
+    if (status[COMMIT_REFUSED] != commit_flag || status[GRID_REFUSED] != grid_flag)
+      fail($sformatf("%s: STATUS is %h, commit_refused should be %0d and grid_refused %0d", what, status, commit_flag,
+                     grid_flag));
+  endfunction
+
+  // Read STATUS in back-to-back packets, queued behind any writes still waiting
+  task automatic status_burst(int count, output bit [31:0] values [$]);
+    int tickets [$];
+    int ticket;
+    repeat (count) begin
+      u_ring.send_packet(node_id, OP_READ, REG_STATUS, 32'hA5A5_0000 | REG_STATUS, ticket);
+      tickets.push_back(ticket);
+    end
+    u_ring.drain();
+    repeat (8) @(negedge ring_clk);
+    values = {};
+    foreach (tickets[n]) begin
+      if (!u_ring.response.exists(tickets[n])) begin
+        fail("no read response for STATUS in a burst");
+        values.push_back(32'h0);
+      end else begin
+        values.push_back(u_ring.response[tickets[n]]);
+        if (u_ring.response_header.exists(tickets[n]) &&
+            u_ring.response_header[tickets[n]] != header_word(node_id, OP_RESPONSE, REG_STATUS))
+          fail($sformatf("read response header %h for STATUS in a burst", u_ring.response_header[tickets[n]]));
+        u_ring.response.delete(tickets[n]);
+        u_ring.response_header.delete(tickets[n]);
+      end
+    end
+  endtask
+
+  // Read STATUS in the packet after the writes still waiting
+  task automatic queued_status(output bit [31:0] status);
+    bit [31:0] values [$];
+    status_burst(1, values);
+    status = values[0];
+  endtask
+
+  // Count the reads of a burst that show clear_busy, which must fall once and stay low
+  function automatic int clear_busy_reads(bit [31:0] values [$], string what);
+    int reads = 0;
+    foreach (values[n]) begin
+      if (values[n][CLEAR_BUSY] && reads != n) begin
+        fail($sformatf("%s: clear_busy rose again in read %0d of the burst (STATUS %h)", what, n, values[n]));
+        break;
+      end
+      if (values[n][CLEAR_BUSY]) reads++;
+    end
+    if (reads == values.size()) fail($sformatf("%s: clear_busy still set after %0d reads", what, reads));
+    return reads;
+  endfunction
+
+  function automatic logic [255:0] spare_word(int address, int seed);
+    logic [255:0] word;
+    for (int k = 0; k < 8; k++) word[32 * k +: 32] = 32'h7F4A_7C15 * (address + 13 * k + seed) ^ 32'h0F0F_3C3C;
+    return word;
+  endfunction
+
+  // Wait for a spare grid write to finish, then check the word and the command it left
+  task automatic check_spare_write(int address, logic [255:0] word, string what);
+    logic [255:0] readback;
+    wait_grid_idle(what);
+    u_ring.expect_read(REG_GRID_CMD, 32'h100 | address, '1, $sformatf("%s: GRID_CMD", what));
+    for (int k = 0; k < 8; k++)
+      u_ring.expect_read(REG_GRID_DATA0 + k, word[32 * k +: 32], '1, $sformatf("%s: staging word", what));
+    read_grid_word(address, readback);
+    if (readback !== word) fail($sformatf("%s: grid word %0d reads %h, written %h", what, address, readback, word));
+    grid_model.word[address] = word;
+    grid_model.known[address] = 1;
+  endtask
+
+  // ERROR_CLEAR against refused commands, busy handshakes, a stream error and a ring reset
+  task automatic test_error_clear();
+    xtc_settings_t first = make_settings(256, 5, 4, 88, 60, 72);
+    xtc_settings_t second = make_settings(256, 6, 5, 40, 96, 64);
+    xtc_settings_t third = make_settings(256, 4, 6, 72, 80, 56);
+    xtc_settings_t illegal = make_settings(60, 5, 4, 64, 64, 64);
+    xtc_tb_frame frame;
+    logic [255:0] word;
+    bit [31:0] status;
+    bit [31:0] burst [$];
+    int lone_reads;
+    int reads;
+    int address = 192;
+    longint asserted;
+    longint first_cycle;
+    int line = period_min(256);
+
+    note($sformatf("ERROR_CLEAR %s commit_refused and grid_refused in this build", CLEAR_REFUSED ? "clears" : "keeps"));
+    send_frame(natural_frame("start-up set", 256, 8, line, 0, 500));
+    wait_status(COMMIT_PENDING, 0, "start-up commit taken");
+
+    // Stream error, then a commit pending, a second commit refused and a grid write refused
+    note("ERROR_CLEAR after a stream error, with both flags set and a commit pending");
+    frame = natural_frame("one line", 256, 1, line, 0, 501);
+    frame.exact = 0;
+    send_frame(frame);
+    wait_drain();
+    expect_status(STREAM_ERROR, 1, "one-line frame");
+    commit(first);
+    commit(second, 0);
+    word = spare_word(address, 1);
+    queue_grid_write(address, word);
+    send_write(REG_GRID_DATA0, ~word[31:0]);
+    queued_status(status);
+    expect_flags(status, 1, 1, "second COMMIT and GRID_DATA during grid_busy");
+
+    // Clear from another handler, with STATUS read in the packet after
+    send_write(REG_ERROR_CLEAR, 32'h1);
+    status_burst(12, burst);
+    expect_flags(burst[0], flag_after_clear(1), flag_after_clear(1), "STATUS in the packet after ERROR_CLEAR");
+    if (!burst[0][CLEAR_BUSY] || !burst[0][STREAM_ERROR] || !burst[0][COMMIT_PENDING])
+      fail($sformatf("STATUS in the packet after ERROR_CLEAR is %h, clear_busy, stream_error and commit_pending should be set",
+                     burst[0]));
+    lone_reads = clear_busy_reads(burst, "lone error clear");
+    note($sformatf("clear_busy shows in %0d back-to-back reads after a lone ERROR_CLEAR", lone_reads));
+    foreach (burst[n])
+      if (!burst[n][CLEAR_BUSY] && burst[n][STREAM_ERROR])
+        fail($sformatf("stream_error still set in read %0d after clear_busy fell (STATUS %h)", n, burst[n]));
+    queued_status(status);
+    if (status[STREAM_ERROR] || status[CLEAR_BUSY] || !status[COMMIT_PENDING])
+      fail($sformatf("STATUS after the error clear is %h", status));
+    expect_flags(status, flag_after_clear(1), flag_after_clear(1), "STATUS after the error clear");
+    check_spare_write(address, word, "grid write with a refused GRID_DATA and an ERROR_CLEAR");
+
+    // Refused COMMIT and ERROR_CLEAR in both orders while the commit stays pending
+    note("refused COMMIT and ERROR_CLEAR in back-to-back packets");
+    send_write(REG_COMMIT, 32'h1);
+    send_write(REG_ERROR_CLEAR, 32'h1);
+    queued_status(status);
+    expect_flags(status, flag_after_clear(1), 0, "refused COMMIT then ERROR_CLEAR");
+    if (!status[COMMIT_PENDING]) fail($sformatf("commit_pending lost by an ERROR_CLEAR (STATUS %h)", status));
+    wait_status(CLEAR_BUSY, 0, "error clear after a refused COMMIT");
+    send_write(REG_ERROR_CLEAR, 32'h1);
+    send_write(REG_COMMIT, 32'h1);
+    queued_status(status);
+    expect_flags(status, 1, 0, "ERROR_CLEAR then refused COMMIT");
+    if (!status[COMMIT_PENDING]) fail($sformatf("commit_pending lost by an ERROR_CLEAR (STATUS %h)", status));
+    wait_status(CLEAR_BUSY, 0, "error clear before a refused COMMIT");
+
+    // A second ERROR_CLEAR two packets after the first meets clear_busy, so it starts no clear of its own
+    note("refused COMMIT between two ERROR_CLEAR writes, the second during clear_busy");
+    send_write(REG_ERROR_CLEAR, 32'h1);
+    send_write(REG_COMMIT, 32'h1);
+    send_write(REG_ERROR_CLEAR, 32'h1);
+    status_burst(12, burst);
+    expect_flags(burst[0], flag_after_clear(1), 0, "ERROR_CLEAR during clear_busy after a refused COMMIT");
+    reads = clear_busy_reads(burst, "ERROR_CLEAR during clear_busy");
+    note($sformatf("clear_busy shows in %0d reads after the second ERROR_CLEAR", reads));
+    if (reads >= lone_reads)
+      fail($sformatf("clear_busy shows in %0d reads after an ERROR_CLEAR during clear_busy, against %0d after a lone one",
+                     reads, lone_reads));
+    if (!burst[0][COMMIT_PENDING]) fail($sformatf("commit_pending lost by an ERROR_CLEAR (STATUS %h)", burst[0]));
+
+    // Refused GRID_CMD and GRID_DATA writes and ERROR_CLEAR in both orders while a grid write runs
+    note("refused grid writes and ERROR_CLEAR in back-to-back packets");
+    for (int order = 0; order < 2; order++) begin
+      for (int data = 0; data < 2; data++) begin
+        string refused = data ? "GRID_DATA" : "GRID_CMD";
+        string what = order ? $sformatf("ERROR_CLEAR then refused %s", refused) :
+                              $sformatf("refused %s then ERROR_CLEAR", refused);
+        address++;
+        word = spare_word(address, 2 * order + data);
+        queue_grid_write(address, word);
+        if (order) send_write(REG_ERROR_CLEAR, 32'h1);
+        if (data) send_write(REG_GRID_DATA0 + address % 8, 32'hDEAD_0000 | address);
+        else send_write(REG_GRID_CMD, address + 1);
+        if (!order) send_write(REG_ERROR_CLEAR, 32'h1);
+        queued_status(status);
+        expect_flags(status, flag_after_clear(1), order ? 1'b1 : flag_after_clear(1), what);
+        if (!status[COMMIT_PENDING]) fail($sformatf("%s: commit_pending lost (STATUS %h)", what, status));
+        check_spare_write(address, word, what);
+        wait_status(CLEAR_BUSY, 0, what);
+        note($sformatf("%s: STATUS %h", what, status));
+      end
+    end
+
+    // A refused GRID_DATA write between two ERROR_CLEAR writes, the second during clear_busy
+    note("refused GRID_DATA between two ERROR_CLEAR writes, the second during clear_busy");
+    address++;
+    word = spare_word(address, 7);
+    queue_grid_write(address, word);
+    send_write(REG_ERROR_CLEAR, 32'h1);
+    send_write(REG_GRID_DATA0, 32'hBEEF_0000 | address);
+    send_write(REG_ERROR_CLEAR, 32'h1);
+    status_burst(12, burst);
+    expect_flags(burst[0], flag_after_clear(1), flag_after_clear(1), "ERROR_CLEAR during clear_busy after a refused GRID_DATA");
+    reads = clear_busy_reads(burst, "ERROR_CLEAR during clear_busy and grid_busy");
+    note($sformatf("clear_busy shows in %0d reads after the second ERROR_CLEAR", reads));
+    if (reads >= lone_reads)
+      fail($sformatf("clear_busy shows in %0d reads after an ERROR_CLEAR during clear_busy, against %0d after a lone one",
+                     reads, lone_reads));
+    check_spare_write(address, word, "refused GRID_DATA between two ERROR_CLEAR writes");
+
+    // The pending set is the first, whatever the flags read
+    note("frame after the clears takes the first set");
+    send_frame(natural_frame("first set after the clears", 256, 8, line, 0, 502));
+    wait_status(COMMIT_PENDING, 0, "first set taken");
+    wait_drain();
+
+    // Hold the core in reset, so that the grid write and the error clear stay busy
+    note("ERROR_CLEAR with the grid write and the error clear held by a core reset");
+    @(negedge clk);
+    rst_n <= 0;
+    asserted = cycle;
+    cut_frames(asserted);
+    note($sformatf("rst_n asserted at cycle %0d", asserted));
+    repeat (RESET_SYNC + 3) @(negedge clk);
+    output_quiet = 1;
+    address++;
+    word = spare_word(address, 9);
+    start_grid_write(address, word);
+    queued_status(status);
+    if (!status[GRID_BUSY] || status[CLEAR_BUSY])
+      fail($sformatf("STATUS with a grid write held by the core reset is %h", status));
+
+    // Refusals in the packets right after an ERROR_CLEAR set both flags
+    send_write(REG_STRIPE, stripe_word(illegal));
+    send_write(REG_ERROR_CLEAR, 32'h1);
+    send_write(REG_COMMIT, 32'h1);
+    send_write(REG_GRID_DATA0, ~word[31:0]);
+    queued_status(status);
+    expect_flags(status, 1, 1, "illegal COMMIT and GRID_DATA right after ERROR_CLEAR");
+    if (!status[CLEAR_BUSY] || !status[GRID_BUSY]) fail($sformatf("STATUS with the clear held is %h", status));
+
+    // An ERROR_CLEAR during clear_busy clears both
+    send_write(REG_ERROR_CLEAR, 32'h1);
+    queued_status(status);
+    expect_flags(status, flag_after_clear(1), flag_after_clear(1), "ERROR_CLEAR during clear_busy with both flags set");
+    if (!status[CLEAR_BUSY] || !status[GRID_BUSY]) fail($sformatf("STATUS with the clear held is %h", status));
+    send_write(REG_GRID_CMD, address + 1);
+    send_write(REG_COMMIT, 32'h1);
+    queued_status(status);
+    expect_flags(status, 1, 1, "GRID_CMD and COMMIT refused during the held clear");
+    send_write(REG_ERROR_CLEAR, 32'h1);
+    repeat (20) @(negedge ring_clk);
+    queued_status(status);
+    expect_flags(status, flag_after_clear(1), flag_after_clear(1), "second ERROR_CLEAR during the held clear");
+    if (!status[CLEAR_BUSY] || !status[GRID_BUSY]) fail($sformatf("STATUS with the clear held is %h", status));
+
+    // Release the core: the one clear and the grid write complete
+    @(negedge clk);
+    rst_n <= 1;
+    first_cycle = cycle + RESET_SYNC;
+    close_input(first_cycle, first_cycle);
+    output_quiet = 0;
+    note($sformatf("rst_n released at cycle %0d", cycle));
+    wait_status(CLEAR_BUSY, 0, "error clear held by the core reset");
+    status_burst(8, burst);
+    void'(clear_busy_reads(burst, "after the held clear"));
+    expect_flags(burst[0], flag_after_clear(1), flag_after_clear(1), "after the held clear");
+    check_spare_write(address, word, "grid write held by the core reset");
+    expect_status(GRID_VALID, 1, "grid write after the core reset");
+    wait_cycle(first_cycle + INPUT_IDLE_OPEN);
+    commit(third);
+    send_frame(natural_frame("after the held clear", 256, 8, line, 0, 503));
+    wait_status(COMMIT_PENDING, 0, "set after the held clear taken");
+    wait_drain();
+
+    // A ring reset across an ERROR_CLEAR packet with both flags set, at each offset of the pin around the packet
+    note("ERROR_CLEAR packet across ring_rst_n");
+    for (int offset = 1; offset <= 6; offset++) begin
+      address++;
+      word = spare_word(address, 10 + offset);
+      send_write(REG_STRIPE, stripe_word(illegal));
+      send_write(REG_COMMIT, 32'h1);
+      queue_grid_write(address, word);
+      send_write(REG_GRID_DATA0, ~word[31:0]);
+      u_ring.drain();
+      wait_grid_idle($sformatf("grid write before ring reset %0d", offset));
+      grid_model.word[address] = word;
+      grid_model.known[address] = 1;
+      wait_status(CLEAR_BUSY, 0, "clear before the ring reset");
+      queued_status(status);
+      expect_flags(status, 1, 1, $sformatf("flags before ring reset %0d", offset));
+
+      @(posedge ring_clk);
+      send_write(REG_ERROR_CLEAR, 32'h1);
+      repeat (offset) @(negedge ring_clk);
+      ring_rst_n <= 0;
+      repeat (6) @(negedge ring_clk);
+      ring_rst_n <= 1;
+      @(posedge ring_clk);
+      u_ring.queue.delete();
+      repeat (RESET_SYNC - 1) u_ring.send_flit(0, 0, 0);
+      u_ring.expect_read(REG_ID, id_value, '1, $sformatf("ID as the first read after ring reset %0d", offset));
+      queued_status(status);
+      expect_flags(status, 0, 0, $sformatf("STATUS as the second read after ring reset %0d", offset));
+      commit(illegal);
+      expect_status(COMMIT_REFUSED, 1, $sformatf("refused COMMIT after ring reset %0d", offset));
+    end
+    commit(first);
+    send_frame(natural_frame("after the ring resets", 256, 8, line, 0, 504));
+    wait_status(COMMIT_PENDING, 0, "set after the ring resets taken");
+    wait_drain();
+    expect_no_errors("error clear");
+  endtask
+
   // One process a test keeps each one's code apart
   bit test_started = 0;
   bit test_finished = 0;
@@ -2065,8 +2397,16 @@
 
   initial begin
     wait (test_started);
+    if (test_name == "error_clear") begin
+      test_error_clear();
+      test_finished = 1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
     if (!(test_name inside {"sustained", "power_virus", "frames", "fetch", "resets", "ring", "bist", "errors", "narrow",
-                            "narrow_changes", "narrow_resets"})) begin
+                            "narrow_changes", "narrow_resets", "error_clear"})) begin
       fail($sformatf("unknown test %s", test_name));
       test_finished = 1;
     end
diff -ruN a/tb/xtc_tb_pkg.sv b/tb/xtc_tb_pkg.sv
--- a/tb/xtc_tb_pkg.sv
+++ b/tb/xtc_tb_pkg.sv
@@ -19,8 +19,13 @@
   localparam int REG_GRID_DATA0 = 8'h08;
   localparam int REG_GRID_CMD = 8'h10;
 
-  // ID of each build as the interface document gives it, typed out rather than built from fields as the RTL is
-  localparam logic [31:0] ID_VALUE = LANES == 1 ? 32'h5854_4350 : 32'h5854_4390;
+  // ID of each build as the interface document gives it, typed out rather than built from fields as the RTL is.
+  // Release 1.5 gives the one-lane build metal revision 1 and leaves the two-lane build at release 1.4.
+  localparam logic [31:0] ID_VALUE = LANES == 1 ? 32'h5854_4351 : 32'h5854_4390;
+
+  // An ERROR_CLEAR write also clears commit_refused and grid_refused in the one-lane build of release 1.5. In the
+  // two-lane build both flags stay set until the next accepted command.
+  localparam bit CLEAR_REFUSED = LANES == 1;
   localparam logic [31:0] STRIPE_RESET = 32'h0009_6400;
   localparam logic [31:0] GAIN_RESET = 32'h0040_4040;
   localparam logic [31:0] IDCODE_VALUE = 32'h1A7C_0001;
