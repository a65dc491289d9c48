// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int PATTERN_BITS = 64;
  localparam logic [PATTERN_BITS-1:0] PATTERN = 64'hB38F_0D52_C6E1_7A94;
  localparam realtime HALF_PERIOD = 5.0;

  // Longest chain that the search allows for, and the zeros shifted ahead of the pattern
  int max_length = 4096;
  int flush_cycles;
  int window_cycles;

  logic clk = 0;
  logic ring_clk = 0;
  logic tck = 0;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;
  logic pix_out_valid;
  logic pix_out_sol;
  logic pix_out_eof;
  logic [23:0] pix_out_data;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [31:0] ring_out_data;
  logic tdo;

  xtc_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pix_in_valid   (1'b0),
    .pix_in_sol     (1'b0),
    .pix_in_eof     (1'b0),
    .pix_in_data    (24'h0),
    .pix_out_valid  (pix_out_valid),
    .pix_out_sol    (pix_out_sol),
    .pix_out_eof    (pix_out_eof),
    .pix_out_data   (pix_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_in_data   (32'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (4'h3),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tck            (tck),
    .trst_n         (1'b1),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo)
  );

  int errors = 0;
  int length_of [CHAINS];

  // One shift cycle on the chosen clocks: rising edge, then falling edge
  task automatic shift(input bit [2:0] clocks);
    #HALF_PERIOD;
    if (clocks[0]) clk = 1;
    if (clocks[1]) ring_clk = 1;
    if (clocks[2]) tck = 1;
    #HALF_PERIOD;
    clk = 0;
    ring_clk = 0;
    tck = 0;
  endtask

  // Bit that a chain's scan_in carries in shift cycle t of a measurement. Each chain gets the pattern rotated by
  // its own amount, so that crossed chains show.
  function automatic logic stimulus(int chain, int t);
    if (t >= flush_cycles && t < flush_cycles + PATTERN_BITS)
      return PATTERN[(t - flush_cycles + 5 * chain) % PATTERN_BITS];
    return 1'b0;
  endfunction

  // Shift zeros, the pattern and zeros again on some clocks alone, and find the shift at which each chain
  // gives the pattern back. A chain on a clock that stays still must not move at all.
  task automatic measure(input string clock_name, input bit [2:0] clocks);
    logic [CHAINS-1:0] seen [];
    int total;
    total = flush_cycles + PATTERN_BITS + window_cycles;
    seen = new[total];
    $display("scan: shifting %0d cycles on %s", total, clock_name);
    for (int t = 0; t < total; t++) begin
      seen[t] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus(chain, t);
      shift(clocks);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_change = -1;
      int first_one;
      int length;
      bit unknown = 0;
      bit match = 1;
      for (int t = flush_cycles; t < total; t++) begin
        if ($isunknown(seen[t][chain])) unknown = 1;
        if (first_change < 0 && seen[t][chain] !== seen[flush_cycles][chain]) first_change = t;
      end

      // The first change marks the pattern's first one, and the whole window must then match at that length
      for (first_one = 0; !stimulus(chain, flush_cycles + first_one); first_one++) ;
      length = first_change - flush_cycles - first_one;
      if (!unknown && first_change >= 0 && length > 0) begin
        for (int t = flush_cycles; t < total && match; t++) begin
          if (seen[t][chain] !== (stimulus(chain, t - length) ^ length[0])) match = 0;
        end
      end

      if (unknown)
        $display("scan: chain %0d on %s: unknown at scan_out", chain, clock_name);
      else if (first_change < 0)
        $display("scan: chain %0d on %s: still", chain, clock_name);
      else if (length > 0 && match) begin
        $display("scan: chain %0d on %s: length %0d %s", chain, clock_name, length, length % 2 ? "inverted" : "true");
        length_of[chain] = length;
      end
      else
        $display("scan: chain %0d on %s: the pattern does not come back whole", chain, clock_name);
    end
  endtask

  initial begin
    if ($value$plusargs("max_length=%d", max_length)) ;
    flush_cycles = max_length + 16;
    window_cycles = max_length + 16;
    foreach (length_of[chain]) length_of[chain] = 0;
    $display("scan: chains up to %0d flops, pattern %0d bits", max_length, PATTERN_BITS);

    // Zeros through every chain on all clocks, then each clock alone with the others held low
    for (int t = 0; t < flush_cycles; t++) shift(3'b111);
    measure("clk", 3'b001);
    measure("ring_clk", 3'b010);
    measure("tck", 3'b100);

    // Load every chain so that its output would be high, then check it in and out of test mode. A chain of
    // odd length inverts, so it is filled from a zero.
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = !length_of[chain][0];
    for (int t = 0; t < flush_cycles; t++) shift(3'b111);
    #1;
    $display("scan: test mode, chains full of ones: scan_out %b", scan_out);
    test_mode = 0;
    #1;
    $display("scan: test_mode 0, scan_en 1: scan_out %b", scan_out);
    scan_en = 0;
    for (int t = 0; t < 64; t++) begin
      shift(3'b111);
      if (scan_out !== '0) begin
        $display("scan: function mode cycle %0d: scan_out %b", t, scan_out);
        errors++;
      end
    end
    $display("scan: function mode, 64 cycles: scan_out %b", scan_out);
    $display("scan: done, %0d errors", errors);
    $finish;
  end

endmodule
