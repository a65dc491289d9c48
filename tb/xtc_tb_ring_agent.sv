// Register ring driver and monitor

module xtc_tb_ring_agent
  import xtc_tb_pkg::*;
(
  input logic ring_clk,
  input logic ring_rst_n,
  input logic armed,
  input logic [3:0] node,
  output logic ring_in_valid,
  output logic ring_in_sop,
  output logic [31:0] ring_in_data,
  input logic ring_out_valid,
  input logic ring_out_sop,
  input logic [31:0] ring_out_data
);

  typedef xtc_flit_t flit_t;

  localparam int HISTORY = 64;

  flit_t queue [$];
  flit_t sent [HISTORY];
  bit reset_pin [HISTORY];
  longint edge_count = 0;
  int errors = 0;
  int next_ticket = 1;
  bit [31:0] response [int];
  bit [31:0] response_header [int];
  int unsigned junk = 32'h3C6E_F372;
  longint last_data_edge = -1;
  realtime last_data_time = 0;
  longint flits_checked = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL: ring at edge %0d: %s", edge_count, message);
  endfunction

  initial begin
    ring_in_valid = 0;
    ring_in_sop = 0;
    ring_in_data = '0;
    for (int n = 0; n < HISTORY; n++) begin
      sent[n] = '{valid: 0, sop: 0, data: 0, ticket: 0};
      reset_pin[n] = 0;
    end
  end

  always @(posedge ring_clk) edge_count <= edge_count + 1;

  // Drive one flit a cycle and record what was driven
  always @(negedge ring_clk) begin
    flit_t flit;
    if (queue.size() > 0) flit = queue.pop_front();
    else flit = '{valid: 0, sop: 0, data: 0, ticket: 0};
    ring_in_valid <= flit.valid;
    ring_in_sop <= flit.valid ? flit.sop : 1'b0;
    junk ^= junk << 13;
    junk ^= junk >> 17;
    junk ^= junk << 5;
    ring_in_data <= flit.valid ? flit.data : junk;
    sent[edge_count % HISTORY] <= flit;
    reset_pin[edge_count % HISTORY] <= ring_rst_n;
    if (flit.valid && !flit.sop) begin
      last_data_edge <= edge_count;
      last_data_time <= $realtime;
    end
  end

  function automatic bit for_this_node(flit_t flit, int op);
    return flit.valid && flit.sop && flit.data[31:28] == node && flit.data[27:24] == op;
  endfunction

  // Check every flit against its own input two edges earlier
  always @(negedge ring_clk) begin
    automatic longint m = edge_count;
    if (armed && m >= 8) begin
      automatic flit_t flit = sent[(m - 2) % HISTORY];
      automatic flit_t header = sent[(m - 3) % HISTORY];
      automatic bit all_reset = 1;
      automatic bit any_reset = 0;
      bit expect_valid;
      bit expect_sop;
      bit [31:0] expect_data;
      automatic bit read_data = 0;
      for (longint k = m - 6; k <= m; k++) begin
        automatic bit pin = k == m ? ring_rst_n : reset_pin[k % HISTORY];
        if (!pin) any_reset = 1;
        if (pin && k >= m - 4) all_reset = 0;
      end

      expect_valid = flit.valid;
      expect_sop = flit.valid && flit.sop;
      expect_data = flit.valid ? flit.data : 32'h0;
      if (for_this_node(flit, OP_WRITE)) begin
        expect_valid = 0;
        expect_sop = 0;
        expect_data = 0;
      end else if (for_this_node(flit, OP_READ)) begin
        expect_data[27:24] = OP_RESPONSE;
      end else if (flit.valid && !flit.sop && for_this_node(header, OP_WRITE)) begin
        expect_valid = 0;
        expect_sop = 0;
        expect_data = 0;
      end else if (flit.valid && !flit.sop && for_this_node(header, OP_READ)) begin
        read_data = 1;
      end

      // Collect read responses even across a reset window
      if (read_data && ring_out_valid === 1'b1 && ring_out_sop === 1'b0 && flit.ticket != 0)
        response[flit.ticket] = ring_out_data;
      if (for_this_node(flit, OP_READ) && ring_out_valid === 1'b1 && flit.ticket != 0)
        response_header[flit.ticket] = ring_out_data;

      if ($isunknown({ring_out_valid, ring_out_sop, ring_out_data})) begin
        fail("ring_out is unknown");
      end else if (all_reset) begin
        if (ring_out_valid || ring_out_sop || ring_out_data != 0)
          fail($sformatf("ring_out not idle during ring reset (valid %b sop %b data %h)", ring_out_valid,
                         ring_out_sop, ring_out_data));
      end else if (!any_reset) begin
        flits_checked++;
        if (ring_out_valid != expect_valid || ring_out_sop != expect_sop ||
            (!read_data && ring_out_data != expect_data))
          fail($sformatf("ring_out valid %b sop %b data %h, expected valid %b sop %b data %h (input valid %b sop %b data %h)",
                         ring_out_valid, ring_out_sop, ring_out_data, expect_valid, expect_sop, expect_data,
                         flit.valid, flit.sop, flit.data));
      end
    end
  end

  // Queue one packet, whose ticket names a read's response
  task automatic send_packet(int destination, int op, int index, bit [31:0] data, output int ticket);
    ticket = next_ticket++;
    queue.push_back(make_flit(1, 1, header_word(destination, op, index), ticket));
    queue.push_back(make_flit(1, 0, data, ticket));
  endtask

  task automatic send_flit(bit valid, bit sop, bit [31:0] data);
    queue.push_back(make_flit(valid, sop, data, 0));
  endtask

  task automatic drain();
    while (queue.size() > 0) @(negedge ring_clk);
    @(negedge ring_clk);
  endtask

  task automatic write(int index, bit [31:0] data);
    int ticket;
    send_packet(node, OP_WRITE, index, data, ticket);
    drain();
  endtask

  // Read one register of this node, failing when no response comes back
  task automatic read(int index, output bit [31:0] data, input bit quiet = 0);
    int ticket;
    send_packet(node, OP_READ, index, 32'hA5A5_0000 | index, ticket);
    for (int wait_edges = 0; wait_edges < queue.size() + 8 && !response.exists(ticket); wait_edges++)
      @(negedge ring_clk);
    if (!response.exists(ticket)) begin
      if (!quiet) fail($sformatf("no read response for register 0x%02h", index));
      data = 0;
    end else begin
      data = response[ticket];
      if (response_header.exists(ticket) &&
          response_header[ticket] != header_word(node, OP_RESPONSE, index))
        fail($sformatf("read response header %h for register 0x%02h", response_header[ticket], index));
      response.delete(ticket);
      response_header.delete(ticket);
    end
  endtask

  task automatic expect_read(int index, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] value;
    read(index, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%02h reads %h, expected %h under mask %h", what, index, value, expected, mask));
  endtask

endmodule
