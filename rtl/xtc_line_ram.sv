// Line RAM wrapper

module xtc_line_ram
  import xtc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  bist_port_t  bist,
  output logic        bist_fail
);

  bist_port_t  bist_q;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_data;

  // Register the BIST port once
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_q.active <= 1'b0;
      bist_q.clear <= 1'b0;
      bist_q.enable <= 1'b0;
      bist_q.check <= 1'b0;
    end else begin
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

  // Select the RAM's owner
  always_comb begin
    if (bist_q.active) begin
      macro_enable = bist_q.enable;
      macro_write = bist_q.write;
      macro_address = bist_q.addr;
      macro_data = {64{bist_q.data}};
    end else begin
      macro_enable = enable;
      macro_write = write;
      macro_address = address;
      macro_data = write_data;
    end
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data),
    .rd_out  (read_data)
  );

  // Compare the read word with the expected fill
  always_ff @(posedge clk) begin
    if (reset || bist_q.clear) begin
      bist_fail <= 1'b0;
    end else if (bist_q.check && read_data != {64{bist_q.expect_one}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
