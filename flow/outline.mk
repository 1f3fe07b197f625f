# The outline was fixed at RTL freeze (e815a71) by flow/scripts/core_size.py
# from that synthesis: cells 419327 um2, scan 71911 um2, macros 1901004 um2,
# growth 0.05, 45% utilization at 3.5:1. Later RTL changes keep it, so that
# the outline never grows to buy timing or routing room.
export CORE_AREA = 10.12 10.88 4451.42 1281.12
export DIE_AREA = 0 0 4461.54 1292.00
