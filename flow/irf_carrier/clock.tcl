set clock_port clk_video
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16

# The kit's fanout limit of 8 holds on clock nets too, so no cluster of
# leaves may be larger.
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.2

# The SRAM read path binds (9.5 ns of clock-to-output at the slow corner), so
# the SRAM clock pins may run early but never late against the read-data
# registers. Each pair of SRAMs that share a column gets one buffer on the
# root net, which puts it about 0.7 ns ahead of the registers at the slow
# corner. That also covers most of the SRAMs' own hold time.
set clock_sram_pins */A_CLK
set clock_sram_buffer sg13g2_buf_8
