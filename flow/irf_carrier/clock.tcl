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

# read schedule
# At 108 MHz the SRAM read path needs the read-data registers clocked at
# least 1.30 ns after the SRAM clock pins at the slow corner (early against
# late), which leaves about +0.3 ns of setup slack on the read. A chain of
# delay cells after each bank's read gate gives the lead. The 86.4 MHz grade
# has 0.49 ns of lead and +1.74 ns of slack without one.
if {[info exists ::env(IRF_GRADE)] && $::env(IRF_GRADE) eq "108"} {
  set clock_schedule clock_schedule.tcl
  set clock_read_lead 1.30
  set clock_read_driver sg13g2_buf_8
  set clock_read_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
  set clock_read_coarse 0.5
  set clock_read_max_steps 6
  set clock_balance_cells {*_read_driver* *_read_delay_*}
}
