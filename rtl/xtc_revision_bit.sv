// Metal-programmable revision bit

module xtc_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic tie_high;
  logic tie_low;

  // Keep both ties and drive the bit from the one that VALUE names. The other's output stays open, so a metal-only
  // change can move the bit's net onto it. Synthesis and layout hold the cells and the net as dont_touch, which
  // keeps the constant out of the logic that reads the bit.
  TIEHIx1_ASAP7_75t_R u_high (
    .H (tie_high)
  );

  TIELOx1_ASAP7_75t_R u_low (
    .L (tie_low)
  );

  assign value = VALUE ? tie_high : tie_low;

endmodule
