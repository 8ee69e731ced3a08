# global and detailed routing
# With the tracks on the cells' grid, one adjustment of 0.3 on every layer converged: the layered
# adjustments of the placement estimate left rip-up rounds running over the profile strip. With the
# macros a halo apart, the channel at the strip's west end lacked one to three vertical tracks per
# tile at 0.3 and global route ended with 41 overflows. At 0.2 on the vertical layers it converges
# in under two minutes.
set groute_adjustment {Metal2 0.2 Metal3 0.3 Metal4 0.2 Metal5 0.3}

# Fill cells only: the decap cells break the Metal1 rules next to some cells once routed.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
