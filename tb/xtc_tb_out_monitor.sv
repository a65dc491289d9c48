// Corrected stream monitor

module xtc_tb_out_monitor
  import xtc_tb_pkg::*;
#(
  parameter int LANES = 2
) (
  input logic clk,
  input longint cycle,
  input logic armed,
  input logic quiet,
  input logic pix_out_valid,
  input logic pix_out_sol,
  input logic pix_out_eof,
  input logic [23:0] pix_out_data
);

  xtc_tb_line lines [$];
  xtc_tb_line current;
  int errors = 0;
  longint first_beat = -1;
  longint last_beat = -1;
  longint beat_count = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL: output at cycle %0d: %s", cycle, message);
  endfunction

  // Restart the throughput count
  function automatic void clear_count();
    first_beat = -1;
    last_beat = -1;
    beat_count = 0;
  endfunction

  initial current = null;

  // Sample in the middle of the cycle, which is the value the next block takes at the rising edge
  always @(negedge clk) begin
    if (armed) begin
      if ($isunknown(pix_out_valid)) fail("pix_out_valid is unknown");
      else if (pix_out_valid && quiet) fail("valid beat while the core is in reset or BIST runs");
      else if (pix_out_valid) begin
        if ($isunknown({pix_out_sol, pix_out_eof, pix_out_data})) fail("unknown framing or data on a valid beat");
        if (first_beat < 0) first_beat = cycle;
        last_beat = cycle;
        beat_count++;
        if (pix_out_sol) begin
          current = new();
          current.sol_cycle = cycle;
          current.eof = 0;
          current.claimed = 0;
          lines.push_back(current);
        end else if (current == null) begin
          fail("valid beat outside a line (no SOL before it, or after EOF)");
        end
        if (current != null) begin
          for (int lane = 0; lane < LANES; lane++) current.samples.push_back(int'(pix_out_data[12 * lane +: 12]));
          if (pix_out_eof) begin
            current.eof = 1;
            current = null;
          end
        end
      end else begin
        current = null;
      end
    end else begin
      current = null;
    end
  end

endmodule
