set clock_port clk_video
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16

# The kit's fanout limit of 8 holds on clock nets too, so no cluster of
# leaves may be larger.
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.1

# partition branches
# Each partition gate at the root drives one branch up to its partition's
# clock pin. The tree builder takes that pin as a sink whose insertion delay
# is the partition view's clock tree path, so the top's registers are
# balanced against the partitions' registers and not against their pins.
# The registers that face a partition (the crossbar, the configuration and
# the combiner's capture stage) are reported against it at every stage.
set clock_partition_pins {u_carrier*/clk_video}
set clock_boundary_registers {u_crossbar.* u_config_registers.* u_standby_timer.* u_combiner.value_captured* u_combiner.valid_captured*}
