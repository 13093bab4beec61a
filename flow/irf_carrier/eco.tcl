set eco_hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set eco_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# hold margins
# The SRAM data inputs ask for about 1 ns of hold at the slow corner and
# 0.4 ns at the fast one, and need a wider margin than the registers.
set eco_hold_margin 0.05
set eco_sram_hold_margin 0.1
set eco_setup_margin 0.1

# During hold repair the SRAM clock pins carry the SDC's hold uncertainty
# (0.05 ns) plus the difference between the two margins.
set eco_sram_hold_uncertainty [expr {0.05 + $eco_sram_hold_margin - $eco_hold_margin}]
