# The column 0 tap buffer becomes a clkbuf_1, far too weak for the tree
# below it, so its output slew and the insertion delay of column 0 rise.
set tap [[ord::get_db_block] findInst ctl_clk_tap_buffer_0]
$tap swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
