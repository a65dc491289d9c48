// Grid RAM wrapper

module xtc_grid_ram
  import xtc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 enable,
  input  logic                 write,
  input  logic [7:0]           address,
  input  logic [NODE_BITS-1:0] write_data,
  output logic [NODE_BITS-1:0] read_data,
  input  bist_port_t           bist,
  output logic                 bist_fail
);

  bist_port_t           bist_q;
  logic                 macro_enable;
  logic                 macro_write;
  logic [7:0]           macro_address;
  logic [NODE_BITS-1:0] macro_data;
  logic                 mismatch;

  // Register the BIST port, control fields with reset
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_q.active <= 1'b0;
      bist_q.clear <= 1'b0;
      bist_q.enable <= 1'b0;
      bist_q.check <= 1'b0;
    end
    else begin
      bist_q.active <= bist.active;
      bist_q.clear <= bist.clear;
      bist_q.enable <= bist.enable;
      bist_q.check <= bist.check;
    end
  end

  always_ff @(posedge clk) begin
    bist_q.write <= bist.write;
    bist_q.addr <= bist.addr;
    bist_q.data <= bist.data;
    bist_q.expect_one <= bist.expect_one;
  end

  // Select BIST or functional access
  assign macro_enable = bist_q.active ? bist_q.enable : enable;
  assign macro_write = bist_q.active ? bist_q.write : write;
  assign macro_address = bist_q.active ? bist_q.addr : address;
  assign macro_data = bist_q.active ? {NODE_BITS{bist_q.data}} : write_data;

  fakeram7_256x256 u_macro (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (macro_write),
    .wd_in   (macro_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

  // Compare the read word with all ones or all zeros
  assign mismatch = bist_q.expect_one ? ~&read_data : |read_data;

  always_ff @(posedge clk) begin
    if (reset || bist_q.clear)
      bist_fail <= 1'b0;
    else if (bist_q.check && mismatch)
      bist_fail <= 1'b1;
  end

endmodule
