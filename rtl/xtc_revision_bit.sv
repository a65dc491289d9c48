// Metal-programmable revision bit

module xtc_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic tie_high;
  logic tie_low;
  logic selected;

  // Keep both ties and take the bit from the one that VALUE names, through a buffer beside them. The other tie's
  // output stays open, and the layout draws the buffer's input across both tie outputs, so that a metal-only change
  // moves one via to flip the bit. Synthesis and layout hold the three cells and their nets as dont_touch, which
  // keeps the constant out of the logic that reads the bit.
  TIEHIx1_ASAP7_75t_R u_high (
    .H (tie_high)
  );

  TIELOx1_ASAP7_75t_R u_low (
    .L (tie_low)
  );

  assign selected = VALUE ? tie_high : tie_low;

  BUFx2_ASAP7_75t_R u_buffer (
    .A (selected),
    .Y (value)
  );

endmodule
