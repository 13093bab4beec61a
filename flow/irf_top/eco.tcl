set eco_hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set eco_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# margins
# The tree and global-route repairs aim at 0.1 ns of hold, and the routed
# stage repairs again on extracted wires (route.tcl). The long wires across
# the south strip take setup margin for the coupling that the placement
# estimate leaves out.
set eco_hold_margin 0.1
set eco_setup_margin 0.2
