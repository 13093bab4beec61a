set eco_hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set eco_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Hold into the SRAMs needs its own margin at the fast corner.
set eco_hold_margin 0.05
set eco_sram_hold_margin 0.1
