# Outline of the one-lane build

# The one-lane synthesis of release 1.2 gave 57,746 standard cells of 8,766 um2. Grown by the clock tree, repair
# and hold buffers as in the build's first routed layout (1.164 times), that is 10,204 um2, and with 8,411 um2 of
# RAMs and the taps that grow with the core, 54% needs 34,735 um2. A core of 131.76 um (488 rows, on the 2.16 um
# grid that the rows and the RAMs' M4 pin tracks share) by 263.628 um (4,882 sites) gives 34,736 um2 at 2.00:1, and
# a die of 36,462 um2. make outline-estimate BUILD_NAME=xtc_one_lane repeats this from the build's netlist.
set core_width 263.628
set core_height 131.76

# Pin sides, in um along the core edge from its west or south end. The pixel input stays under the grid RAM,
# whose south edge is at 47.76 um, the output between the two east RAMs (42 to 89.76 um), the ring and clock pins
# east of the grid RAM, and the test pins between the RAM pairs of stages 1 and 2 (110.04 to 133.40 um).
set pin_regions {
    {pix_in_*                 left    4  44}
    {pix_out_*                right  46  86}
    {{ring_* ring_node_id*}   top    36 116}
    {{clk rst_n}              top   124 136}
    {{scan_* test_mode tck trst_n tms tdi tdo} bottom 112 130}
}

# First bump column and row, in um from the core's lower-left corner: six columns and three rows of bumps
# centred on the die
set bump_offset_x 6.81
set bump_offset_y 15.88
