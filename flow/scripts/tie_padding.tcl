# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks npc.2, so tie cells
# keep one free site on each side at every legalisation.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
