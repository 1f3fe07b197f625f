# The buffer of the band quarter 0_0 becomes a clkbuf_1, far too weak for
# the tree below it, so its output slew and the insertion delay there rise.
set tap [[ord::get_db_block] findInst ctl_clk_band_0_0]
$tap swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
