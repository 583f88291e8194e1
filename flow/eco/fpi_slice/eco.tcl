add_keepouts

# The top keeps the timing it was built on against the base slice's views, so a
# flop that the repair sizes up must not turn slower. Its size-up move took
# wr_ready's flop from SDFHx1 in LVT to SDFHx2 in RVT, 39 ps more clock to
# output, and the top's path from u_slice1/wr_ready missed by 21 ps.
set_dont_use [get_lib_cells SDFH*_ASAP7_75t_R]
