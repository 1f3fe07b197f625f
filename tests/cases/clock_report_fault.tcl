# The first column-stage inverter of the ctl_clk trunk becomes a clkinv_1,
# far too weak for the group buffers that it drives, so the slew at their
# inputs and the insertion delay below them rise.
set stage [[ord::get_db_block] findInst ctl_clk_column_0_0]
if {$stage eq "NULL"} {
  error "clock report fault: no ctl_clk_column_0_0 in the database"
}
# The tree keeps its cells under dont_touch, which a swap refuses.
$stage setDoNotTouch 0
$stage swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_1]
