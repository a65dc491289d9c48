// Corrected stream monitor

module xtc_tb_out_monitor
  import xtc_model_pkg::*;
  import xtc_tb_pkg::*;
(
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

  // Pixels a cycle since the count was cleared, the last beat's slot included
  function automatic real pixels_per_cycle();
    return real'(beat_count * BEAT_SAMPLES) / real'(last_beat - first_beat + BEAT_CYCLES);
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
        beat_count++;
        if (pix_out_sol) begin
          current = new();
          current.sol_cycle = cycle;
          current.eof = 0;
          current.claimed = 0;
          lines.push_back(current);
        end else if (current != null && cycle != last_beat + BEAT_CYCLES) begin
          fail($sformatf("beat %0d cycles after the last of its line, expected %0d", cycle - last_beat, BEAT_CYCLES));
          current = null;
        end else if (current == null) begin
          fail("valid beat outside a line (no SOL before it, or after EOF)");
        end
        last_beat = cycle;
        if (current != null) begin
          for (int lane = 0; lane < BEAT_SAMPLES; lane++)
            current.samples.push_back(int'(pix_out_data[12 * lane +: 12]));
          if (pix_out_eof) begin
            current.eof = 1;
            current = null;
          end
        end
      end else if (current != null && cycle - last_beat >= BEAT_CYCLES) begin
        current = null;
      end
    end else begin
      current = null;
    end
  end

endmodule
