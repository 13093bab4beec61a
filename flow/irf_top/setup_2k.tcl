# short-range derivative (release 1.6)
# The die is as tall as the shorter partition and the south strip, so the
# alignment array's 136 stripes stand in two columns of the product's
# width, and the west top grows to hold them side by side.
set partition_cell irf_carrier_2k
set west_width 1465.0
set array_columns 2
set array_column_gap 20.0

# A tile takes a spare group only with two cells or more within reach. Four
# tiles reach a single cell each (one in the west top, three in channels),
# and their groups would take the spares past 2% of the cells (83 groups,
# 2.03%, run 31).
set spare_min_cells 2
