// Four-state reset bench

`timescale 1ns / 1ps

module reset_check_tb;

  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime SLOW_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  // Stay idle past the 4,096 cycles after which the pixel input opens
  localparam int IDLE_CYCLES = 4400;
  localparam logic [3:0] NODE = 4'h5;

  // Stripe of 64 pixels at sx = 5, sy = 4, four lines with 32 beat slots of blanking. An input beat is a pixel pair,
  // which comes every cycle at two lanes and every second cycle at one lane, where two beats in a row break the
  // stream rules and the line comes short.
`ifdef XTC_ONE_LANE
  localparam int BEAT_CYCLES = 2;
`else
  localparam int BEAT_CYCLES = 1;
`endif
  localparam logic [31:0] STRIPE = 32'h0004_5040;
  localparam int WIDTH = 64;
  localparam int LINES = 4;
  localparam int LINE_PERIOD = 64 * BEAT_CYCLES;

  logic clk = 0;
  logic ring_clk = 0;
  logic tck = 0;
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
  logic ring_in_valid = 0;
  logic ring_in_sop = 0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [31:0] ring_out_data;
  logic [9:0] scan_out;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #1.3;
    forever #(SLOW_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Leave tck stopped with +tck_stopped, as in normal operation, so that the TAP is never reset
  initial begin
    if (!$test$plusargs("tck_stopped")) begin
      #3.7;
      forever #(SLOW_PERIOD / 2.0) tck = ~tck;
    end
  end

  xtc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_in_valid   (pix_in_valid),
    .pix_in_sol     (pix_in_sol),
    .pix_in_eof     (pix_in_eof),
    .pix_in_data    (pix_in_data),
    .pix_out_valid  (pix_out_valid),
    .pix_out_sol    (pix_out_sol),
    .pix_out_eof    (pix_out_eof),
    .pix_out_data   (pix_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (NODE),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'h0),
    .scan_out       (scan_out),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo)
  );

  // Unknown control outputs, counted per port once the resets have acted
  bit armed = 0;
  string phase = "reset";
  int unknown [string];
  int beats_out = 0;

  function automatic void note_unknown(string port, logic [31:0] value, bit is_unknown);
    if (!is_unknown) return;
    if (!unknown.exists(port)) begin
      unknown[port] = 0;
      $display("reset: %0t ps: %s is %0h, first unknown (%s)", $time, port, value, phase);
    end
    unknown[port]++;
  endfunction

  always @(negedge clk) begin
    if (armed) begin
      note_unknown("pix_out_valid", pix_out_valid, $isunknown(pix_out_valid));
      note_unknown("pix_out_sol", pix_out_sol, $isunknown(pix_out_sol));
      note_unknown("pix_out_eof", pix_out_eof, $isunknown(pix_out_eof));
      note_unknown("scan_out", scan_out, $isunknown(scan_out) || scan_out !== '0);
      if (pix_out_valid === 1'b1) beats_out++;
    end
  end

  always @(negedge ring_clk) begin
    if (armed) begin
      note_unknown("ring_out_valid", ring_out_valid, $isunknown(ring_out_valid));
      note_unknown("ring_out_sop", ring_out_sop, $isunknown(ring_out_sop));
    end
  end

  always @(negedge tck) begin
    if (armed) note_unknown("tdo", tdo, $isunknown(tdo));
  end

  // Ring write: header and data flit on consecutive ring_clk cycles
  task automatic ring_write(logic [7:0] index, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_sop = 1;
    ring_in_data = {NODE, 4'd1, 16'd0, index};
    @(negedge ring_clk);
    ring_in_sop = 0;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = '0;
  endtask

  // TAP: one tck cycle with tms and tdi, then an IDCODE read from Run-Test/Idle
  task automatic tap_step(logic mode, logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  task automatic tap_read_idcode();
    tap_step(0, 0);
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (int n = 0; n < 32; n++) tap_step(n == 31, 0);
    tap_step(1, 0);
    tap_step(0, 0);
  endtask

  // One frame at the stripe above, both lanes
  task automatic send_frame();
    for (int line = 0; line < LINES; line++) begin
      for (int slot = 0; slot < LINE_PERIOD; slot++) begin
        int beat = slot / BEAT_CYCLES;
        @(negedge clk);
        pix_in_valid = slot % BEAT_CYCLES == 0 && beat < WIDTH / 2;
        pix_in_sol = pix_in_valid && beat == 0;
        pix_in_eof = pix_in_valid && line == LINES - 1 && beat == WIDTH / 2 - 1;
        pix_in_data = {12'(line * 97 + beat * 13), 12'(line * 31 + beat * 7)};
      end
    end
    @(negedge clk);
    pix_in_valid = 0;
    pix_in_sol = 0;
    pix_in_eof = 0;
  endtask

  initial begin
    int total;
    bit release_together;
    bit tck_stopped;
    bit trst_released;

    // Hold every reset for four cycles of its own clock, each released on its own, rst_n last, or all at the end
    // of the slowest one's four cycles
    release_together = $test$plusargs("together");
    tck_stopped = $test$plusargs("tck_stopped");
    trst_released = $test$plusargs("trst_released");

    // Keep tck stopped and trst_n low, as in normal operation. +trst_released releases trst_n anyway, against the
    // rule that tck must first run four cycles with it low, so the TAP's unknown run level reaches the core.
    if (tck_stopped) begin
      $display("reset: holding rst_n and ring_rst_n for %0d cycles of their clocks, rst_n last, with tck stopped and trst_n %s",
               RESET_CYCLES, trst_released ? "released with ring_rst_n" : "low");
      repeat (RESET_CYCLES) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1;
      if (trst_released) trst_n = 1;
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1;
    end
    else begin
      $display("reset: holding rst_n, ring_rst_n and trst_n for %0d cycles of their clocks, released %s",
               RESET_CYCLES, release_together ? "together" : "each on its own, rst_n last");
      fork
        begin repeat (RESET_CYCLES) @(posedge clk); end
        begin repeat (RESET_CYCLES) @(posedge ring_clk); end
        begin repeat (RESET_CYCLES) @(posedge tck); end
        begin
          if (!release_together) begin
            fork
              begin
                wait (ring_rst_n && trst_n);
                repeat (RESET_CYCLES) @(posedge clk);
                @(negedge clk);
                rst_n = 1;
              end
              begin repeat (RESET_CYCLES) @(posedge ring_clk); @(negedge ring_clk); ring_rst_n = 1; end
              begin repeat (RESET_CYCLES) @(posedge tck); @(negedge tck); trst_n = 1; end
            join
          end
        end
      join
      rst_n = 1;
      ring_rst_n = 1;
      trst_n = 1;
    end
    @(negedge clk);
    armed = 1;
    $display("reset: resets released at %0t ps, checking the control outputs", $time);

    // Pixel input idle, ring and TAP idle
    phase = "idle";
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("reset: %0d idle cycles", IDLE_CYCLES);

    // Settings through the ring, an IDCODE read through the TAP, then a frame
    phase = "settings";
    fork
      begin
        ring_write(8'h01, STRIPE);
        ring_write(8'h03, 32'h1);
      end
      if (!tck_stopped) tap_read_idcode();
    join
    repeat (200) @(negedge clk);
    phase = "frame";
    $display("reset: streaming %0d lines of %0d pixels", LINES, WIDTH);
    send_frame();

    // Drain: three line times and the virtual lines, then some more
    phase = "drain";
    repeat (6 * LINE_PERIOD + 200) @(negedge clk);
    $display("reset: %0d output beats", beats_out);

    total = 0;
    foreach (unknown[port]) begin
      $display("reset: %s unknown in %0d samples", port, unknown[port]);
      total += unknown[port];
    end
    $display("reset: done, %0d unknown samples", total);
    $finish;
  end

endmodule
