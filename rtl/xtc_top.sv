// Ophiuroid-XTC top level

module xtc_top
  import xtc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Raw input, west edge
  input  logic        pix_in_valid,
  input  logic        pix_in_sol,
  input  logic        pix_in_eof,
  input  logic [23:0] pix_in_data,

  // Corrected output, east edge
  output logic        pix_out_valid,
  output logic        pix_out_sol,
  output logic        pix_out_eof,
  output logic [23:0] pix_out_data,

  // Register ring, north edge
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [31:0] ring_out_data,
  input  logic [3:0]  ring_node_id,

  // Test, south edge
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo
);

  localparam int OUT_BITS = 12;

  // A frame that keeps the rules is never idle for 4,096 cycles, so a longer idle run lies between frames
  localparam logic [11:0] QUIET_LAST = 12'd4095;

  logic                          reset;
  logic                          ring_reset;
  logic                          tap_reset;

  logic                          in_open;
  logic [11:0]                   in_quiet;
  logic                          in_valid;
  logic                          in_sol;
  logic                          in_eof;
  logic [LANES*RAW_BITS-1:0]     in_raw;
  logic                          unpack_error;

  settings_t                     stage1_settings;
  logic                          stage1_frame_start;
  logic                          stage1_valid;
  logic                          stage1_sol;
  logic                          stage1_eof;
  logic [LANES*EST_BITS-1:0]     stage1_est;
  logic [LANES*RAW_BITS-1:0]     stage1_raw;
  settings_t                     stage1_out_settings;
  logic [11:0]                   stage1_period;
  logic                          stage2_valid;
  logic                          stage2_sol;
  logic                          stage2_eof;
  logic [LANES*EST_BITS-1:0]     stage2_est;
  logic [LANES*RAW_BITS-1:0]     stage2_raw;
  settings_t                     stage2_out_settings;
  logic [11:0]                   stage2_period;
  logic                          stage3_valid;
  logic                          stage3_sol;
  logic                          stage3_eof;
  logic [LANES*EST_BITS-1:0]     stage3_est;

  logic [2:0]                    node_req;
  logic [2:0][7:0]               node_addr;
  logic [2:0]                    node_gnt;
  logic [2:0]                    node_valid;
  logic [NODE_BITS-1:0]          node_data;
  logic [2:0]                    stream_error_pulse;
  logic [2:0]                    fetch_error_pulse;
  logic [2:0]                    stage1_bist_fail;
  logic [2:0]                    stage2_bist_fail;
  logic [2:0]                    stage3_bist_fail;
  logic                          grid_bist_fail;

  logic                          commit_req;
  logic                          commit_req_sync;
  logic                          commit_ack;
  logic                          commit_take;
  settings_t                     commit_settings;
  settings_t                     taken_settings;
  logic                          grid_req;
  logic                          grid_write;
  logic [7:0]                    grid_addr;
  logic [NODE_BITS-1:0]          grid_write_data;
  logic                          grid_ack;
  logic                          grid_busy;
  logic [NODE_BITS-1:0]          grid_word;
  logic                          grid_valid;
  logic                          clear_req;
  logic                          clear_req_sync;
  logic                          clear_ack;
  logic                          stream_error;
  logic                          fetch_error;

  logic                          bist_run;
  logic [RAM_COUNT-1:0]          bist_mask;
  logic                          bist_done;
  logic [RAM_COUNT-1:0]          bist_fail;
  logic                          bist_active;
  bist_port_t [RAM_COUNT-1:0]    ram_bist;
  logic [RAM_COUNT-1:0]          ram_fail;

  // Reset synchronizers, one a domain
  xtc_reset_sync u_reset_core (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (reset)
  );

  xtc_reset_sync u_reset_ring (
    .clk     (ring_clk),
    .reset_n (ring_rst_n),
    .reset   (ring_reset)
  );

  xtc_reset_sync u_reset_tap (
    .clk     (tck),
    .reset_n (trst_n),
    .reset   (tap_reset)
  );

  // Open the input after a reset or BIST run at an EOF or a long idle run, so that no frame starts mid-frame
  always_ff @(posedge clk) begin
    if (reset || bist_active) begin
      in_quiet <= 12'd0;
      in_open <= 1'b0;
    end
    else if (!in_open) begin
      if (pix_in_valid)
        in_quiet <= 12'd0;
      else if (in_quiet != QUIET_LAST)
        in_quiet <= in_quiet + 12'd1;
      if (pix_in_valid && pix_in_eof)
        in_open <= 1'b1;
      else if (!pix_in_valid && in_quiet == QUIET_LAST)
        in_open <= 1'b1;
    end
  end

  // Input port register, beats dropped in reset, in BIST and until the input opens
  generate
    if (LANES == 1) begin : g_unpack
      logic                  pair_valid;
      logic                  pair_sol;
      logic                  pair_eof;
      logic [2*RAW_BITS-1:0] pair_data;
      logic                  odd_pending;
      logic                  odd_eof;
      logic [RAW_BITS-1:0]   odd_sample;

      always_ff @(posedge clk) begin
        if (reset) begin
          pair_valid <= 1'b0;
          odd_pending <= 1'b0;
        end else begin
          pair_valid <= pix_in_valid && !bist_active && in_open;
          odd_pending <= pair_valid;
        end
      end

      always_ff @(posedge clk) begin
        pair_sol <= pix_in_sol;
        pair_eof <= pix_in_eof;
        pair_data <= pix_in_data;
        odd_eof <= pair_eof;
        odd_sample <= pair_data[RAW_BITS +: RAW_BITS];
      end

      // Give stage 1 the even pixel with the pair's SOL, then the odd pixel with its EOF
      assign in_valid = pair_valid || odd_pending;
      assign in_sol = pair_valid && pair_sol;
      assign in_eof = !pair_valid && odd_pending && odd_eof;
      assign in_raw = pair_valid ? pair_data[0 +: RAW_BITS] : odd_sample;

      // A pair on the cycle after a pair takes the odd pixel's cycle
      assign unpack_error = pair_valid && odd_pending;
    end else begin : g_input
      always_ff @(posedge clk) begin
        if (reset)
          in_valid <= 1'b0;
        else
          in_valid <= pix_in_valid && !bist_active && in_open;
      end

      always_ff @(posedge clk) begin
        in_sol <= pix_in_sol;
        in_eof <= pix_in_eof;
        in_raw <= pix_in_data[LANES*RAW_BITS-1:0];
      end

      assign unpack_error = 1'b0;
    end
  endgenerate

  // Take a pending commit at stage 1's frame start
  xtc_sync u_sync_commit_req (
    .clk (clk),
    .d   (commit_req),
    .q   (commit_req_sync)
  );

  assign stage1_settings = (commit_req_sync && !commit_ack) ? commit_settings : taken_settings;
  assign commit_take = stage1_frame_start && commit_req_sync && !commit_ack;

  always_ff @(posedge clk) begin
    if (reset)
      commit_ack <= 1'b0;
    else if (commit_take)
      commit_ack <= 1'b1;
    else if (!commit_req_sync)
      commit_ack <= 1'b0;
  end

  // Taken settings survive a core reset
  always_ff @(posedge clk) begin
    if (commit_take)
      taken_settings <= commit_settings;
  end

  // Correction stages
  xtc_stage #(
    .STAGE        (1),
    .HAS_RAW_LINE (0)
  ) u_stage1 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .halt         (bist_active),
    .in_valid     (in_valid),
    .in_sol       (in_sol),
    .in_eof       (in_eof),
    .in_est       ('0),
    .in_raw       (in_raw),
    .in_settings  (stage1_settings),
    .in_period    ('0),
    .frame_start  (stage1_frame_start),
    .out_valid    (stage1_valid),
    .out_sol      (stage1_sol),
    .out_eof      (stage1_eof),
    .out_est      (stage1_est),
    .out_raw      (stage1_raw),
    .out_settings (stage1_out_settings),
    .out_period   (stage1_period),
    .node_req     (node_req[0]),
    .node_addr    (node_addr[0]),
    .node_gnt     (node_gnt[0]),
    .node_valid   (node_valid[0]),
    .node_data    (node_data),
    .bist_line0   (ram_bist[0]),
    .bist_line1   (ram_bist[1]),
    .bist_raw     ('0),
    .bist_fail    (stage1_bist_fail),
    .stream_error (stream_error_pulse[0]),
    .fetch_error  (fetch_error_pulse[0])
  );

  xtc_stage #(
    .STAGE        (2),
    .HAS_RAW_LINE (1)
  ) u_stage2 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .halt         (bist_active),
    .in_valid     (stage1_valid),
    .in_sol       (stage1_sol),
    .in_eof       (stage1_eof),
    .in_est       (stage1_est),
    .in_raw       (stage1_raw),
    .in_settings  (stage1_out_settings),
    .in_period    (stage1_period),
    .frame_start  (),
    .out_valid    (stage2_valid),
    .out_sol      (stage2_sol),
    .out_eof      (stage2_eof),
    .out_est      (stage2_est),
    .out_raw      (stage2_raw),
    .out_settings (stage2_out_settings),
    .out_period   (stage2_period),
    .node_req     (node_req[1]),
    .node_addr    (node_addr[1]),
    .node_gnt     (node_gnt[1]),
    .node_valid   (node_valid[1]),
    .node_data    (node_data),
    .bist_line0   (ram_bist[2]),
    .bist_line1   (ram_bist[3]),
    .bist_raw     (ram_bist[6]),
    .bist_fail    (stage2_bist_fail),
    .stream_error (stream_error_pulse[1]),
    .fetch_error  (fetch_error_pulse[1])
  );

  xtc_stage #(
    .STAGE        (3),
    .HAS_RAW_LINE (1)
  ) u_stage3 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .halt         (bist_active),
    .in_valid     (stage2_valid),
    .in_sol       (stage2_sol),
    .in_eof       (stage2_eof),
    .in_est       (stage2_est),
    .in_raw       (stage2_raw),
    .in_settings  (stage2_out_settings),
    .in_period    (stage2_period),
    .frame_start  (),
    .out_valid    (stage3_valid),
    .out_sol      (stage3_sol),
    .out_eof      (stage3_eof),
    .out_est      (stage3_est),
    .out_raw      (),
    .out_settings (),
    .out_period   (),
    .node_req     (node_req[2]),
    .node_addr    (node_addr[2]),
    .node_gnt     (node_gnt[2]),
    .node_valid   (node_valid[2]),
    .node_data    (node_data),
    .bist_line0   (ram_bist[4]),
    .bist_line1   (ram_bist[5]),
    .bist_raw     (ram_bist[7]),
    .bist_fail    (stage3_bist_fail),
    .stream_error (stream_error_pulse[2]),
    .fetch_error  (fetch_error_pulse[2])
  );

  // Output port register with rounding and saturation
  generate
    if (LANES == 1) begin : g_pack
      logic [EST_BITS:0]   rounded;
      logic [OUT_BITS-1:0] count;
      logic                even;
      logic                pack_odd;
      logic                held_sol;
      logic [OUT_BITS-1:0] held_count;

      assign rounded = ({1'b0, stage3_est} + 15'd2) >> 2;
      assign count = rounded[OUT_BITS] ? {OUT_BITS{1'b1}} : rounded[OUT_BITS-1:0];

      // Hold the even pixel and send the pair with the odd one
      assign even = stage3_valid && (stage3_sol || !pack_odd);

      always_ff @(posedge clk) begin
        if (reset) begin
          pack_odd <= 1'b0;
          held_sol <= 1'b0;
          pix_out_valid <= 1'b0;
          pix_out_sol <= 1'b0;
          pix_out_eof <= 1'b0;
        end
        else begin
          if (stage3_valid) begin
            pack_odd <= even;
          end
          if (even) begin
            held_sol <= stage3_sol;
          end
          pix_out_valid <= stage3_valid && !even;
          pix_out_sol <= stage3_valid && !even && held_sol;
          pix_out_eof <= stage3_valid && !even && stage3_eof;
        end
      end

      always_ff @(posedge clk) begin
        if (even) begin
          held_count <= count;
        end
        pix_out_data <= {count, held_count};
      end
    end
    else begin : g_output
      always_ff @(posedge clk) begin
        if (reset) begin
          pix_out_valid <= 1'b0;
          pix_out_sol <= 1'b0;
          pix_out_eof <= 1'b0;
        end
        else begin
          pix_out_valid <= stage3_valid;
          pix_out_sol <= stage3_sol;
          pix_out_eof <= stage3_eof;
        end
      end

      for (genvar lane = 0; lane < 2; lane++) begin : g_out
        logic [EST_BITS:0]   rounded;
        logic [OUT_BITS-1:0] count;

        assign rounded = ({1'b0, stage3_est[lane*EST_BITS +: EST_BITS]} + 15'd2) >> 2;
        assign count = rounded[OUT_BITS] ? {OUT_BITS{1'b1}} : rounded[OUT_BITS-1:0];

        always_ff @(posedge clk) begin
          pix_out_data[lane*OUT_BITS +: OUT_BITS] <= count;
        end
      end
    end
  endgenerate

  // Kernel fetch with the grid RAM
  xtc_kernel_fetch u_fetch (
    .clk             (clk),
    .reset           (reset),
    .bist_active     (bist_active),
    .node_req        (node_req),
    .node_addr       (node_addr),
    .node_gnt        (node_gnt),
    .node_valid      (node_valid),
    .node_data       (node_data),
    .grid_req        (grid_req),
    .grid_write      (grid_write),
    .grid_addr       (grid_addr),
    .grid_write_data (grid_write_data),
    .grid_ack        (grid_ack),
    .grid_busy       (grid_busy),
    .grid_word       (grid_word),
    .grid_valid      (grid_valid),
    .bist            (ram_bist[8]),
    .bist_fail       (grid_bist_fail)
  );

  // Sticky core errors, cleared from the ring
  xtc_sync u_sync_clear_req (
    .clk (clk),
    .d   (clear_req),
    .q   (clear_req_sync)
  );

  always_ff @(posedge clk) begin
    if (reset)
      clear_ack <= 1'b0;
    else
      clear_ack <= clear_req_sync;
  end

  always_ff @(posedge clk) begin
    if (reset || (clear_req_sync && !clear_ack))
      stream_error <= 1'b0;
    else if (|stream_error_pulse || unpack_error)
      stream_error <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset || (clear_req_sync && !clear_ack))
      fetch_error <= 1'b0;
    else if (|fetch_error_pulse)
      fetch_error <= 1'b1;
  end

  // Register ring client
  xtc_ring_client u_ring (
    .clk             (ring_clk),
    .reset           (ring_reset),
    .scan_en         (scan_en),
    .node_id         (ring_node_id),
    .in_valid        (ring_in_valid),
    .in_sop          (ring_in_sop),
    .in_data         (ring_in_data),
    .out_valid       (ring_out_valid),
    .out_sop         (ring_out_sop),
    .out_data        (ring_out_data),
    .commit_req      (commit_req),
    .commit_settings (commit_settings),
    .commit_ack      (commit_ack),
    .grid_req        (grid_req),
    .grid_write      (grid_write),
    .grid_addr       (grid_addr),
    .grid_write_data (grid_write_data),
    .grid_ack        (grid_ack),
    .grid_core_busy  (grid_busy),
    .grid_read_data  (grid_word),
    .clear_req       (clear_req),
    .clear_ack       (clear_ack),
    .grid_valid      (grid_valid),
    .bist_active     (bist_active),
    .stream_error    (stream_error),
    .fetch_error     (fetch_error)
  );

  // Memory BIST and its TAP
  assign ram_fail = {
    grid_bist_fail,
    stage3_bist_fail[2],
    stage2_bist_fail[2],
    stage3_bist_fail[1:0],
    stage2_bist_fail[1:0],
    stage1_bist_fail[1:0]
  };

  xtc_mbist u_mbist (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .run         (bist_run),
    .tap_reset_n (trst_n),
    .mask        (bist_mask),
    .done        (bist_done),
    .fail        (bist_fail),
    .active      (bist_active),
    .ram_bist    (ram_bist),
    .ram_fail    (ram_fail)
  );

  xtc_tap u_tap (
    .tck       (tck),
    .reset     (tap_reset),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .bist_run  (bist_run),
    .bist_mask (bist_mask),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
