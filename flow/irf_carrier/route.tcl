# Signals stay off Metal1, which holds the cell pins and rails, and off
# TopMetal1, which holds the supply straps that the top joins.
set route_signal_layers Metal2-Metal5
set route_clock_layers Metal2-Metal5

# Global-route capacity is cut hardest on the crowded lower layers, which
# keeps the detailed router from stalling on Metal2.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# The middle of the band, where both SRAM columns meet the rank filter, is
# short of horizontal tracks. Ahead of the tree the placement is spread
# there until the global routes nearly fit.
set spread_density 0.55
set spread_rc_target 0.8
set spread_inflation 3

# antennas
# A diode on every input net guards the cells behind the block's own pins
# against the top's long wires.
set route_diode sg13g2_antennanp
set route_diode_pin A
set route_antenna_margin 10

set route_fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
