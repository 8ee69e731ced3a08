# global and detailed routing
# With the tracks on the cells' grid, one adjustment of 0.3 on every layer converges: the layered
# adjustments of the placement estimate left rip-up rounds running over the profile strip.
set groute_adjustment {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3}

# Fill cells only: the decap cells break the Metal1 rules next to some cells once routed.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
