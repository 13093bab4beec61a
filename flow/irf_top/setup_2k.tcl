# short-range derivative (release 1.6)
# The die is as tall as the shorter partition and the south strip, so the
# alignment array's 136 stripes stand in two columns of the product's
# width, and the west top grows to hold them side by side.
set partition_cell irf_carrier_2k
set west_width 1465.0
set array_columns 2
set array_column_gap 20.0
