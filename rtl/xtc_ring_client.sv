// Register ring client

module xtc_ring_client
  import xtc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [3:0]           node_id,

  // Ring flits
  input  logic                 in_valid,
  input  logic                 in_sop,
  input  logic [31:0]          in_data,
  output logic                 out_valid,
  output logic                 out_sop,
  output logic [31:0]          out_data,

  // Settings commit to the core
  output logic                 commit_req,
  output settings_t            commit_settings,
  input  logic                 commit_ack,

  // Grid access to the core
  output logic                 grid_req,
  output logic                 grid_write,
  output logic [7:0]           grid_addr,
  output logic [NODE_BITS-1:0] grid_write_data,
  input  logic                 grid_ack,
  input  logic                 grid_core_busy,
  input  logic [NODE_BITS-1:0] grid_read_data,

  // Error clear in the core
  output logic                 clear_req,
  input  logic                 clear_ack,

  // Core status levels
  input  logic                 grid_valid,
  input  logic                 bist_active,
  input  logic                 stream_error,
  input  logic                 fetch_error
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_RESPONSE = 4'd3;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STRIPE = 8'h01;
  localparam logic [7:0] REG_GAIN = 8'h02;
  localparam logic [7:0] REG_COMMIT = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_ERROR_CLEAR = 8'h05;
  localparam logic [7:0] REG_GRID_CMD = 8'h10;
  localparam logic [4:0] REG_GRID_DATA_PAGE = 5'h01;

  // ID: the block identifier in bits 31:8, then the lane count, the all-layer revision that this RTL sets and the
  // metal revision, which the revision bits give and which a metal-only change can advance
  localparam logic [23:0] ID_BLOCK = 24'h58_5443;
  localparam logic [1:0] ID_LANES = 2'(LANES);
  localparam logic [1:0] ID_LAYER_REVISION = 2'd2;
  localparam logic [3:0] ID_METAL_REVISION = 4'd0;

  // Shadow reset: W = 1024, sx = 6, sy = 9, every gain 1.0
  localparam settings_t SHADOW_RESET = '{
    width: 11'd1024,
    sx:    3'd6,
    sy:    4'd9,
    gain3: 8'd64,
    gain2: 8'd64,
    gain1: 8'd64
  };

  logic                  flit_valid;
  logic                  flit_sop;
  logic [31:0]           flit_data;
  logic                  header_hit;
  logic [3:0]            header_op;
  logic                  hit_write;
  logic                  hit_read;
  logic [7:0]            hit_index;
  logic                  write_strobe;
  logic                  read_return;
  logic [31:0]           read_value;
  logic [3:0]            metal_revision;
  logic [31:0]           status;

  logic                  bank_clk;
  logic                  bank_enable;
  settings_t             shadow;
  logic [7:0][31:0]      staging;
  logic [8:0]            grid_cmd;

  logic                  commit_ack_sync;
  logic                  grid_ack_sync;
  logic                  grid_core_busy_sync;
  logic                  clear_ack_sync;
  logic                  grid_valid_sync;
  logic                  bist_active_sync;
  logic                  stream_error_sync;
  logic                  fetch_error_sync;

  logic                  commit_pending;
  logic                  commit_legal;
  logic                  commit_write;
  logic                  commit_accept;
  logic                  commit_refused;
  logic                  grid_busy;
  logic                  grid_cmd_write;
  logic                  staging_write;
  logic                  grid_accept;
  logic                  grid_handshake;
  logic                  read_return_pending;
  logic                  grid_read_done;
  logic                  grid_refused;
  logic                  clear_busy;
  logic                  clear_write;

  // Synchronize the core's levels
  xtc_sync u_sync_commit_ack (
    .clk (clk),
    .d   (commit_ack),
    .q   (commit_ack_sync)
  );

  xtc_sync u_sync_grid_ack (
    .clk (clk),
    .d   (grid_ack),
    .q   (grid_ack_sync)
  );

  xtc_sync u_sync_grid_core_busy (
    .clk (clk),
    .d   (grid_core_busy),
    .q   (grid_core_busy_sync)
  );

  xtc_sync u_sync_clear_ack (
    .clk (clk),
    .d   (clear_ack),
    .q   (clear_ack_sync)
  );

  xtc_sync u_sync_grid_valid (
    .clk (clk),
    .d   (grid_valid),
    .q   (grid_valid_sync)
  );

  xtc_sync u_sync_bist_active (
    .clk (clk),
    .d   (bist_active),
    .q   (bist_active_sync)
  );

  xtc_sync u_sync_stream_error (
    .clk (clk),
    .d   (stream_error),
    .q   (stream_error_sync)
  );

  xtc_sync u_sync_fetch_error (
    .clk (clk),
    .d   (fetch_error),
    .q   (fetch_error_sync)
  );

  // Register the arriving flit, dropped in reset
  always_ff @(posedge clk) begin
    if (reset)
      flit_valid <= 1'b0;
    else
      flit_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    flit_sop <= in_sop;
    flit_data <= in_data;
  end

  // Decode a header for this node
  assign header_hit = flit_valid && flit_sop && flit_data[31:28] == node_id;
  assign header_op = flit_data[27:24];

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_write <= 1'b0;
      hit_read <= 1'b0;
    end
    else begin
      hit_write <= header_hit && header_op == OP_WRITE;
      hit_read <= header_hit && header_op == OP_READ;
    end
  end

  always_ff @(posedge clk) begin
    hit_index <= flit_data[7:0];
  end

  assign write_strobe = flit_valid && !flit_sop && hit_write;
  assign read_return = flit_valid && !flit_sop && hit_read;

  // Forward, consume or answer the flit
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_data <= '0;
    end
    else if ((header_hit && header_op == OP_WRITE) || write_strobe) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_data <= '0;
    end
    else if (header_hit && header_op == OP_READ) begin
      out_valid <= 1'b1;
      out_sop <= 1'b1;
      out_data <= {flit_data[31:28], OP_RESPONSE, flit_data[23:0]};
    end
    else if (read_return) begin
      out_valid <= 1'b1;
      out_sop <= 1'b0;
      out_data <= read_value;
    end
    else begin
      out_valid <= flit_valid;
      out_sop <= flit_valid && flit_sop;
      out_data <= flit_valid ? flit_data : '0;
    end
  end

  // Read the register
  assign status = {
    20'd0,
    fetch_error_sync,
    stream_error_sync,
    bist_active_sync,
    grid_valid_sync,
    3'd0,
    clear_busy,
    grid_refused,
    grid_busy,
    commit_refused,
    commit_pending
  };

  // Metal revision bits, each a tie pair that a metal-only change can flip
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_metal_revision
    xtc_revision_bit #(
      .VALUE (ID_METAL_REVISION[bit_index])
    ) u_bit (
      .value (metal_revision[bit_index])
    );
  end

  always_comb begin
    read_value = '0;
    case (hit_index)
      REG_ID:
        read_value = {ID_BLOCK, ID_LANES, ID_LAYER_REVISION, metal_revision};
      REG_STRIPE:
        read_value = {12'd0, shadow.sy, 1'b0, shadow.sx, 1'b0, shadow.width};
      REG_GAIN:
        read_value = {8'd0, shadow.gain3, shadow.gain2, shadow.gain1};
      REG_COMMIT,
      REG_STATUS:
        read_value = status;
      REG_GRID_CMD:
        read_value = {grid_busy, 22'd0, grid_cmd};
      default: begin
        if (hit_index[7:3] == REG_GRID_DATA_PAGE)
          read_value = staging[hit_index[2:0]];
      end
    endcase
  end

  // Check and commit the shadow. At two lanes an sx of 4 needs a width of 256 or more, so that the node reads
  // of three stages stay within the grid RAM's cycles; one lane has twice the cycles a line.
  assign commit_pending = commit_req || commit_ack_sync;
  assign commit_legal = shadow.width[1:0] == 2'd0
                     && shadow.width >= 11'd64
                     && shadow.width <= 11'd1024
                     && shadow.sx >= 3'd4
                     && shadow.sx <= 3'd6
                     && shadow.sy >= 4'd4
                     && shadow.sy <= 4'd9
                     && (LANES == 1 || shadow.sx != 3'd4 || shadow.width >= 11'd256);
  assign commit_write = write_strobe && hit_index == REG_COMMIT;
  assign commit_accept = commit_write && commit_legal && !commit_pending;

  always_ff @(posedge clk) begin
    if (reset)
      commit_req <= 1'b0;
    else if (commit_accept)
      commit_req <= 1'b1;
    else if (commit_ack_sync)
      commit_req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      commit_refused <= 1'b0;
    else if (commit_write)
      commit_refused <= !commit_accept;
    else if (clear_write)
      commit_refused <= 1'b0;
  end

  // Start and finish grid commands
  assign grid_handshake = grid_req || grid_core_busy_sync || grid_ack_sync;
  assign grid_busy = grid_handshake || read_return_pending;
  assign grid_cmd_write = write_strobe && hit_index == REG_GRID_CMD;
  assign staging_write = write_strobe && hit_index[7:3] == REG_GRID_DATA_PAGE;
  assign grid_accept = grid_cmd_write && !grid_busy;

  // Keep the old staging word until the handshake is idle, then load the read word
  always_ff @(posedge clk) begin
    if (reset)
      read_return_pending <= 1'b0;
    else if (grid_req && grid_ack_sync && !grid_cmd[8])
      read_return_pending <= 1'b1;
    else if (!grid_handshake)
      read_return_pending <= 1'b0;
  end

  assign grid_read_done = read_return_pending && !grid_handshake;

  always_ff @(posedge clk) begin
    if (reset)
      grid_req <= 1'b0;
    else if (grid_accept)
      grid_req <= 1'b1;
    else if (grid_ack_sync)
      grid_req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      grid_refused <= 1'b0;
    else if ((grid_cmd_write || staging_write) && grid_busy)
      grid_refused <= 1'b1;
    else if (grid_accept)
      grid_refused <= 1'b0;
    else if (clear_write)
      grid_refused <= 1'b0;
  end

  assign grid_write = grid_cmd[8];
  assign grid_addr = grid_cmd[7:0];
  assign grid_write_data = staging;

  // Start an error clear
  assign clear_busy = clear_req || clear_ack_sync;
  assign clear_write = write_strobe && hit_index == REG_ERROR_CLEAR;

  always_ff @(posedge clk) begin
    if (reset)
      clear_req <= 1'b0;
    else if (clear_write && !clear_busy)
      clear_req <= 1'b1;
    else if (clear_ack_sync)
      clear_req <= 1'b0;
  end

  // Clock the register banks only when they change
  assign bank_enable = reset || write_strobe || grid_read_done;

  xtc_clock_gate u_bank_gate (
    .clk       (clk),
    .enable    (bank_enable),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (reset)
      shadow <= SHADOW_RESET;
    else if (write_strobe && hit_index == REG_STRIPE) begin
      shadow.width <= flit_data[10:0];
      shadow.sx <= flit_data[14:12];
      shadow.sy <= flit_data[19:16];
    end
    else if (write_strobe && hit_index == REG_GAIN) begin
      shadow.gain1 <= flit_data[7:0];
      shadow.gain2 <= flit_data[15:8];
      shadow.gain3 <= flit_data[23:16];
    end
  end

  // Clear the command one cycle after the reset has dropped grid_req, since the core can still copy it while its
  // synchronized request reads high
  always_ff @(posedge bank_clk) begin
    if (reset && !grid_req)
      grid_cmd <= '0;
    else if (grid_accept && !reset)
      grid_cmd <= flit_data[8:0];
  end

  always_ff @(posedge bank_clk) begin
    if (commit_accept)
      commit_settings <= shadow;
  end

  // Load the staging word from a write or a grid read
  always_ff @(posedge bank_clk) begin
    if (grid_read_done)
      staging <= grid_read_data;
    else if (staging_write && !grid_busy)
      staging[hit_index[2:0]] <= flit_data;
  end

endmodule
