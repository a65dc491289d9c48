// Memory BIST engine

module xtc_mbist
  import xtc_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Run level and mask from the TAP, done and fail bits back
  input  logic                        run,
  input  logic                        tap_reset_n,
  input  logic [RAM_COUNT-1:0]        mask,
  output logic                        done,
  output logic [RAM_COUNT-1:0]        fail,

  // RAMs held by BIST
  output logic                        active,
  output bist_port_t [RAM_COUNT-1:0]  ram_bist,
  input  logic [RAM_COUNT-1:0]        ram_fail
);

  // Cycles from the last read until every wrapper's fail flag has settled
  localparam logic [7:0] DRAIN_CYCLES = 8'd7;

  // Active and done are state bits of their own, since each feeds a synchronizer in another domain
  typedef enum logic [2:0] {
    BIST_IDLE  = 3'b000,
    BIST_MARCH = 3'b001,
    BIST_DRAIN = 3'b011,
    BIST_DONE  = 3'b100
  } bist_state_t;

  logic                 run_sync;
  logic                 tap_ready;
  logic                 run_level;
  bist_state_t          state;
  logic                 start;
  logic                 march_clk;
  logic                 march_enable;
  logic [RAM_COUNT-1:0] mask_q;
  logic [2:0]           element;
  logic [7:0]           address;
  logic                 phase;
  logic                 check_q;
  logic                 expect_q;
  logic                 two_ops;
  logic                 descending;
  logic                 next_descending;
  logic                 element_end;
  logic                 march_end;
  logic                 drain_end;
  logic                 op_enable;
  logic                 op_write;
  logic                 op_data;
  logic                 op_expect;

  xtc_sync u_sync_run (
    .clk (clk),
    .d   (run),
    .q   (run_sync)
  );

  // Ignore the run level while trst_n is low, because the TAP resets only on tck and may hold a run level from
  // power up while tck is stopped
  xtc_sync u_sync_tap_reset (
    .clk (clk),
    .d   (tap_reset_n),
    .q   (tap_ready)
  );

  assign run_level = run_sync && tap_ready;

  // Run control: a falling run aborts
  assign start = state == BIST_IDLE && run_level;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= BIST_IDLE;
    end
    else begin
      case (state)
        BIST_IDLE: begin
          if (run_level)
            state <= BIST_MARCH;
        end
        BIST_MARCH: begin
          if (!run_level)
            state <= BIST_IDLE;
          else if (march_end)
            state <= BIST_DRAIN;
        end
        BIST_DRAIN: begin
          if (!run_level)
            state <= BIST_IDLE;
          else if (drain_end)
            state <= BIST_DONE;
        end
        default: begin
          if (!run_level)
            state <= BIST_IDLE;
        end
      endcase
    end
  end

  assign active = state[0];
  assign done = state[2];

  // Load the fail bits only as done rises, and keep them over a core reset and the next start. The TAP takes them
  // while its synchronized done is high, which lags done by two tck cycles, so they must not change as done falls.
  always_ff @(posedge clk) begin
    if (state == BIST_DRAIN && drain_end && run_level)
      fail <= ram_fail & mask_q;
  end

  // Sequencer clock runs only for a run
  assign march_enable = reset || start || active;

  xtc_clock_gate u_march_gate (
    .clk       (clk),
    .enable    (march_enable),
    .scan_en   (scan_en),
    .gated_clk (march_clk)
  );

  // March C-: w0; up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); r0
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign element_end = (descending ? address == 8'd0 : address == 8'd255) && (!two_ops || phase);
  assign march_end = element == 3'd5 && element_end;
  assign drain_end = address == DRAIN_CYCLES;

  assign op_enable = state == BIST_MARCH;
  assign op_write = element == 3'd0 || (two_ops && phase);
  assign op_data = element == 3'd1 || element == 3'd3;
  assign op_expect = element == 3'd2 || element == 3'd4;

  always_ff @(posedge march_clk) begin
    if (reset || start) begin
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
    end
    else if (state == BIST_DRAIN) begin
      address <= address + 8'd1;
    end
    else if (element_end) begin
      element <= element + 3'd1;
      address <= next_descending ? 8'd255 : 8'd0;
      phase <= 1'b0;
    end
    else if (two_ops && !phase) begin
      phase <= 1'b1;
    end
    else begin
      address <= descending ? address - 8'd1 : address + 8'd1;
      phase <= 1'b0;
    end
  end

  // Compare one cycle after each read
  always_ff @(posedge march_clk) begin
    if (reset)
      check_q <= 1'b0;
    else
      check_q <= op_enable && !op_write;
  end

  always_ff @(posedge march_clk) begin
    expect_q <= op_expect;
  end

  always_ff @(posedge march_clk) begin
    if (start)
      mask_q <= mask;
  end

  // Drive every RAM's port, idle outside the mask
  always_comb begin
    for (int ram = 0; ram < RAM_COUNT; ram++) begin
      ram_bist[ram].active = active;
      ram_bist[ram].clear = op_enable && element == 3'd0;
      ram_bist[ram].enable = op_enable && mask_q[ram];
      ram_bist[ram].write = op_write;
      ram_bist[ram].addr = address;
      ram_bist[ram].data = op_data;
      ram_bist[ram].check = active && check_q && mask_q[ram];
      ram_bist[ram].expect_one = expect_q;
    end
  end

endmodule
