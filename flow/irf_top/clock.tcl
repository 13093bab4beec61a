set clock_port clk_video
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16

# The kit's fanout limit of 8 holds on clock nets too, so no cluster of
# leaves may be larger.
# A row of the array holds its 49 registers in one stripe, 28 um apart on
# average, so eight of them span about 100 um.
set clock_cluster_size 8
set clock_cluster_diameter 120
set clock_max_skew 0.1

# Double-spaced clock wires below the root's own nets could not cross the
# crowded gcells by the partition pins, and global routing was left one track
# short at eight edges.
set clock_ndr root_only

# partition branches
# Each partition gate at the root drives one branch up to its partition's
# clock pin. The tree builder takes that pin as a sink whose insertion delay
# is the partition view's clock tree path, so the top's registers are
# balanced against the partitions' registers and not against their pins.
# The registers that face a partition (the crossbar, the configuration and
# the combiner's capture stage) are reported against it at every stage.
set clock_partition_pins {u_carrier*/clk_video}
set clock_boundary_registers {u_crossbar.* u_config_registers.* u_standby_timer.* u_combiner.value_captured* u_combiner.valid_captured*}

# A slower slew aim lets each buffer drive longer wires, which takes a level
# off every register and about 100 buffers off the tree.
set clock_tree_options {-load_ratio 1.2}
