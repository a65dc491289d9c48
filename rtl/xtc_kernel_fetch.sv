// Kernel fetch and grid RAM port

module xtc_kernel_fetch
  import xtc_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       bist_active,

  // Node reads of the three stages
  input  logic [2:0]                 node_req,
  input  logic [2:0][7:0]            node_addr,
  output logic [2:0]                 node_gnt,
  output logic [2:0]                 node_valid,
  output logic [NODE_BITS-1:0]       node_data,

  // Grid access from the ring domain, held while grid_req is high
  input  logic                       grid_req,
  input  logic                       grid_write,
  input  logic [7:0]                 grid_addr,
  input  logic [NODE_BITS-1:0]       grid_write_data,
  output logic                       grid_ack,
  output logic                       grid_busy,
  output logic [NODE_BITS-1:0]       grid_word,
  output logic                       grid_valid,

  input  bist_port_t                 bist,
  output logic                       bist_fail
);

  localparam int REQUESTERS = 4;
  localparam int RING = 3;

  // Busy and done are state bits of their own, since each feeds a synchronizer in the ring domain
  typedef enum logic [1:0] {
    GRID_IDLE   = 2'b00,
    GRID_ACCESS = 2'b01,
    GRID_DONE   = 2'b11
  } grid_state_t;

  logic                                     grid_req_sync;
  grid_state_t                              grid_state;
  logic                                     grid_copy_write;
  logic [7:0]                               grid_copy_address;
  logic                                     ring_waiting;
  logic                                     ring_request;
  logic                                     ring_return;
  logic                                     grid_read_held;
  logic [REQUESTERS-1:0]                    request;
  logic [REQUESTERS-1:0]                    grant;
  logic [1:0]                               grant_index;
  logic [1:0]                               last_grant;
  logic [1:0]                               candidate;
  logic [7:0]                               grant_address;
  logic                                     grant_write;
  logic                                     ram_enable;
  logic                                     ram_write;
  logic [7:0]                               ram_address;
  logic [NODE_BITS-1:0]                     ram_read_data;
  logic [FETCH_LATENCY-1:0][REQUESTERS-1:0] read_pipe;

  xtc_sync u_sync_grid_req (
    .clk (clk),
    .d   (grid_req),
    .q   (grid_req_sync)
  );

  // Ring access handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      grid_state <= GRID_IDLE;
    end
    else begin
      case (grid_state)
        GRID_IDLE: begin
          if (grid_req_sync)
            grid_state <= GRID_ACCESS;
        end
        GRID_ACCESS: begin
          if ((grant[RING] && grid_copy_write) || ring_return)
            grid_state <= GRID_DONE;
        end
        default: begin
          if (!grid_req_sync)
            grid_state <= GRID_IDLE;
        end
      endcase
    end
  end

  assign grid_ack = grid_state[1];
  assign grid_busy = grid_state[0];

  // Copy the held request so that a ring reset cannot change it
  always_ff @(posedge clk) begin
    if (grid_state == GRID_IDLE && grid_req_sync) begin
      grid_copy_write <= grid_write;
      grid_copy_address <= grid_addr;
    end
  end

  // Note a read word that waits for the ring, over a core reset too. A core reset in the acknowledge phase of a read
  // leaves the state idle with the falling request still in the synchronizer, and grid_word must then keep the read
  // word that the ring loads. The enable stays on core registers, so that synthesis can gate the bank.
  always_ff @(posedge clk) begin
    if (!grid_req_sync)
      grid_read_held <= 1'b0;
    else if (ring_return)
      grid_read_held <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (grid_state == GRID_IDLE && grid_req_sync && !grid_read_held)
      grid_word <= grid_write_data;
    else if (ring_return)
      grid_word <= node_data;
  end

  // Hold the ring's read request while its data is on the way
  always_ff @(posedge clk) begin
    if (reset || grid_state != GRID_ACCESS)
      ring_waiting <= 1'b0;
    else if (grant[RING])
      ring_waiting <= 1'b1;
  end

  assign ring_request = grid_state == GRID_ACCESS && !ring_waiting;

  // Grid valid until a core reset or BIST run
  always_ff @(posedge clk) begin
    if (reset || bist_active)
      grid_valid <= 1'b0;
    else if (grant[RING] && grid_copy_write)
      grid_valid <= 1'b1;
  end

  // Round robin over stage 1, stage 2, stage 3 and the ring, none while BIST holds the RAM
  assign request = bist_active ? '0 : {ring_request, node_req};

  always_comb begin
    grant = '0;
    grant_index = last_grant;
    for (int offset = 1; offset <= REQUESTERS; offset++) begin
      candidate = last_grant + 2'(offset);
      if (request[candidate] && grant == '0) begin
        grant[candidate] = 1'b1;
        grant_index = candidate;
      end
    end
  end

  assign node_gnt = grant[2:0];

  always_comb begin
    grant_address = grid_copy_address;
    for (int stage = 0; stage < 3; stage++) begin
      if (grant[stage])
        grant_address = node_addr[stage];
    end
  end

  assign grant_write = grant[RING] && grid_copy_write;

  // Register the RAM access
  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= 2'd3;
      ram_enable <= 1'b0;
      read_pipe <= '0;
    end
    else begin
      last_grant <= grant_index;
      ram_enable <= |grant;
      read_pipe <= {read_pipe[FETCH_LATENCY-2:0], grant & {REQUESTERS{!grant_write}}};
    end
  end

  always_ff @(posedge clk) begin
    ram_write <= grant_write;
    ram_address <= grant_address;
  end

  xtc_grid_ram u_grid (
    .clk        (clk),
    .reset      (reset),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (grid_word),
    .read_data  (ram_read_data),
    .bist       (bist),
    .bist_fail  (bist_fail)
  );

  // Register the read word on the shared node bus
  always_ff @(posedge clk) begin
    if (|read_pipe[FETCH_LATENCY-2])
      node_data <= ram_read_data;
  end

  assign node_valid = read_pipe[FETCH_LATENCY-1][2:0];
  assign ring_return = read_pipe[FETCH_LATENCY-1][RING];

endmodule
