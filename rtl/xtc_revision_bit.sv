// Metal-programmable revision bit
//
// A tie-high and a tie-low cell side by side; the bit's net is driven by one of them and the other's output is
// left open. A metal-only change moves the net to the other cell, which changes the bit and nothing else. VALUE
// is the bit of the all-layer tapeout that this RTL describes. Synthesis and every layout stage keep both cells
// and the net as they are (dont_touch), so that the net is never folded into the logic that reads it.

module xtc_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic tie_high;
  logic tie_low;

  TIEHIx1_ASAP7_75t_R u_high (
    .H (tie_high)
  );

  TIELOx1_ASAP7_75t_R u_low (
    .L (tie_low)
  );

  assign value = VALUE ? tie_high : tie_low;

endmodule
