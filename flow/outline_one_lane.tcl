# Outline of the one-lane build

# The one-lane synthesis gave 74,468 standard cells, against 90,164 at two lanes. Scaled by that count, the
# two-lane routed figures give 12,087 um2 of cells with the clock tree and repair, and with 8,411 um2 of RAMs and
# the taps that grow with the core, 54% needs 38,250 um2. A core of 138.24 um (512 rows, on the 2.16 um grid that
# the rows and the RAMs' M4 pin tracks share) by 276.696 um (5,124 sites) gives 38,250 um2 at 2.00:1, and a die of
# 40,062 um2. make outline-estimate BUILD_NAME=xtc_one_lane repeats this from the build's netlist. The first routed
# layout at this outline held 12,139 um2 of cells and taps, 53.7% with the RAMs, so the outline stands.
set core_width 276.696
set core_height 138.24

# Pin sides, in um along the core edge from its west or south end. The pixel input stays under the grid RAM,
# the output between the two east RAMs, the ring and clock pins east of the grid RAM, and the test pins between
# the RAM pairs of stages 1 and 2.
set pin_regions {
    {pix_in_*                 left    4  50}
    {pix_out_*                right  46  90}
    {{ring_* ring_node_id*}   top    36 116}
    {{clk rst_n}              top   124 136}
    {{scan_* test_mode tck trst_n tms tdi tdo} bottom 116 140}
}

# First bump column and row, in um from the core's lower-left corner: six columns and three rows of bumps
# centred on the die
set bump_offset_x 13.35
set bump_offset_y 19.12
