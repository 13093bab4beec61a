set clock_port clk_video
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16

# trunk
# Two buffers at the pin drive the trunk west and east on the top two
# layers. The trunk's rule names a width on every layer, since with any
# left out the detailed router took the trunk down to a minimum-width
# Metal5, and it is wide on Metal4 and Metal5 for the way down to a pin.
# A wider spacing on the top layers kept the global router off them, so
# the grid's bands (pdn.tcl) keep TopMetal2 lines 5 um from the straps
# instead (run 21).
set trunk_buffer sg13g2_buf_16
set trunk_row 3.78
set trunk_width {Metal1 0.16 Metal2 0.2 Metal3 0.2 Metal4 1.6 Metal5 1.6 TopMetal1 1.64 TopMetal2 2.0}
set trunk_spacing {Metal4 0.8 Metal5 0.8}
set tap_buffer sg13g2_buf_16
set branch_buffer sg13g2_buf_8

# stripes: a driver beside each array gate and seven leaves of seven
set stripe_driver sg13g2_buf_8
set stripe_leaf sg13g2_buf_4
set stripe_leaf_loads 7

# trees below the taps
# The kit's fanout limit of 8 holds on clock nets too. The tap trees keep
# to 7, so that an ECO can hang a leaf on any of their buffers.
set clock_tree_fanout 7
set clock_cluster_size 7
set clock_cluster_diameter 120
# The builder spends skew on timing unless told otherwise, which left the
# east strip's tree 0.14 ns apart (run 21). No skew on purpose.
set clock_max_skew 0

# schedule
# The insertion delay that every branch is padded to at the slow corner,
# and the partitions' lead. A partition is aimed 20 ps late, since its
# own tree and branch lose less of their delay at the fast corner than the
# top's cells do.
set schedule_target 1.80
set schedule_partition_lead -0.020
set schedule_tolerance 0.020
set schedule_sample 64
set schedule_long_cell sg13g2_dlygate4sd3_1
set schedule_max_cells 4
set schedule_short_cells {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set schedule_trim_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set schedule_leaf_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set schedule_merge_loads 2
set schedule_merge_reach 80.0

# The trunk has its own rule, and the trees below the taps take none.
set clock_ndr none

# partition branches
# The registers that face a partition (the crossbar, the configuration and
# the combiner's capture stage) are reported against it at every stage.
set clock_partition_pins {u_carrier*/clk_video}
set clock_boundary_registers {u_crossbar.* u_config_registers.* u_standby_timer.* u_combiner.value_captured* u_combiner.valid_captured*}

# A slower slew aim lets each buffer drive longer wires, which takes a level
# off every register and about 100 buffers off the tree.
set clock_tree_options {-load_ratio 1.2}
