# Outline of the two-lane build

# The two-lane synthesis of release 1.2 gave 71,190 standard cells of 10,858 um2. Grown by the clock tree, repair
# and hold buffers as in the one-lane build's first routed layout (1.164 times), that is 12,638 um2, and with 8,411
# um2 of RAMs and the taps, 54% needs 39,278 um2. A core of 140.40 um (520 rows, on the 2.16 um grid that the rows
# and the RAMs' M4 pin tracks share) by 279.774 um (5,181 sites) gives 39,280 um2 at 1.99:1, and a die of 41,114
# um2. make outline-estimate repeats this from the build's netlist.
set core_width 279.774
set core_height 140.40

# Pin sides, in um along the core edge from its west or south end
set pin_regions {
    {pix_in_*                 left    4  52}
    {pix_out_*                right  47  94}
    {{ring_* ring_node_id*}   top    36 123}
    {{clk rst_n}              top   140 152}
    {{scan_* test_mode tck trst_n tms tdi tdo} bottom 118 141}
}

# First bump column and row, in um from the core's lower-left corner
set bump_offset_x 14.89
set bump_offset_y 20.20
