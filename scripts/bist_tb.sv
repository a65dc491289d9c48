// Memory BIST bench

`timescale 1ns / 1ps

module bist_tb;

  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime SLOW_PERIOD = 10.0;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [8:0] ALL_RAMS = 9'h1FF;
  localparam int POLLS = 100;

  logic clk = 0;
  logic ring_clk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic trst_n = 0;
  logic pix_out_valid;
  logic pix_out_sol;
  logic pix_out_eof;
  logic [23:0] pix_out_data;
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

  initial begin
    #3.7;
    forever #(SLOW_PERIOD / 2.0) tck = ~tck;
  end

  xtc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_in_valid   (1'b0),
    .pix_in_sol     (1'b0),
    .pix_in_eof     (1'b0),
    .pix_in_data    (24'h0),
    .pix_out_valid  (pix_out_valid),
    .pix_out_sol    (pix_out_sol),
    .pix_out_eof    (pix_out_eof),
    .pix_out_data   (pix_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_in_data   (32'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (4'h3),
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

  // One tck cycle: read tdo as the coming rising edge would, then drive tms and tdi for that edge
  task automatic step(logic mode, logic data, output logic sampled);
    @(negedge tck);
    sampled = tdo;
    tms = mode;
    tdi = data;
  endtask

  // From Run-Test/Idle through an IR or DR scan and back, shifting LSB first
  task automatic scan_ir(logic [3:0] instruction);
    logic ignored;
    step(1, 0, ignored);
    step(1, 0, ignored);
    step(0, 0, ignored);
    step(0, 0, ignored);
    for (int n = 0; n < 4; n++) step(n == 3, instruction[n], ignored);
    step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  task automatic scan_dr(logic [9:0] value, output logic [9:0] captured);
    logic ignored;
    step(1, 0, ignored);
    step(0, 0, ignored);
    step(0, 0, ignored);
    for (int n = 0; n < 10; n++) step(n == 9, value[n], captured[n]);
    step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  initial begin
    logic ignored;
    logic [9:0] captured;
    int poll;

    // Resets for four cycles of the slowest clock, then the TAP to Run-Test/Idle
    $display("bist: resets");
    repeat (4) @(posedge tck);
    @(negedge tck);
    rst_n = 1;
    ring_rst_n = 1;
    trst_n = 1;
    repeat (5) step(1, 0, ignored);
    step(0, 0, ignored);
    repeat (20) @(posedge clk);

    // MBIST instruction, then run with every RAM in the mask
    scan_ir(IR_MBIST);
    $display("bist: run started at %0t ps, mask %b", $time, ALL_RAMS);
    scan_dr({ALL_RAMS, 1'b1}, captured);

    // Poll done, keeping run and the mask
    for (poll = 0; poll < POLLS; poll++) begin
      #500;
      scan_dr({ALL_RAMS, 1'b1}, captured);
      if (captured[0] === 1'b1) break;
    end
    $display("bist: done %b fail %b after %0d polls, at %0t ps", captured[0], captured[9:1], poll, $time);

    // End the handshake: done must fall
    scan_dr(10'h0, captured);
    #500;
    scan_dr(10'h0, captured);
    $display("bist: after run 0: done %b", captured[0]);
    $display("bist: finished");
    $finish;
  end

endmodule
