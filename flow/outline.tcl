# Outline of the two-lane build

# The outline is fixed from the routed database of the first full layout, which held 14,635 um2 of cells with the
# clock tree, repair and hold buffers, 176 um2 of taps and 8,411 um2 of RAMs, 23,222 um2 in all. At 54% that
# needs 43,000 um2. A core of 146.88 um (544 rows, on the 2.16 um grid that the rows and the RAMs' M4 pin tracks
# share) by 292.788 um (5,422 sites) gives 43,005 um2 and an aspect of 1.99:1. The taps shrink with the rows to
# about 160 um2, which leaves utilization at 54.0%.
set core_width 292.788
set core_height 146.88

# Pin sides, in um along the core edge from its west or south end
set pin_regions {
    {pix_in_*                 left    4  60}
    {pix_out_*                right  47  95}
    {{ring_* ring_node_id*}   top    36 123}
    {{clk rst_n}              top   140 152}
    {{scan_* test_mode tck trst_n tms tdi tdo} bottom 100 125}
}

# First bump column and row, in um from the core's lower-left corner
set bump_offset_x 25.0
set bump_offset_y 25.0
