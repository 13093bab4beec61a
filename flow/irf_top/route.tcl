# Signals stay off Metal1, which holds the cell pins and rails. TopMetal2 is
# closed to them over the partitions by the floorplan's obstructions.
set route_signal_layers Metal2-TopMetal2

# Clocks keep to Metal4 and above but for the way into a pin. The estimates
# take Metal2 and Metal3 at three to five times their extracted resistance,
# so with clocks there the west trunk read 0.3 ns slow at global route, and
# the partitions, balanced on that, came out 0.2 ns late once extracted.
# TopMetal2 is the trunk's alone. The trunk's nets are known by their rule
# at every stage.
set route_clock_layers Metal4-TopMetal1
set trunk_rule clock_trunk
set trunk_layers TopMetal1-TopMetal2
set route_layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.1 TopMetal2 0.1}

# The placement is spread once more ahead of the tree at the placement's own
# density.
set spread_density 0.65
set spread_rc_target 0.8
set spread_inflation 3

# antennas
set route_diode sg13g2_antennanp
set route_diode_pin A
set route_antenna_margin 10
set route_block_diodes $partition_cell
set route_block_diode_offset 12.0

# hold on the extracted routed wires
# With the gated groups in stripes, detailed routing takes up to 20 ps of
# hold (the worst endpoint goes from 0.100 to 0.082 ns), and sign-off reads
# hold at most 39 ps below this stage's own extraction on the endpoints under
# 0.3 ns (run 8, make hold-compare). The routed repair aims at the tree's and
# global route's 0.1 ns, which keeps the 0.05 ns that the block must leave at
# sign-off.
set route_hold_margin 0.1

set route_fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
