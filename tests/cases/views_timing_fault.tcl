# The late cell derate falls back to the 5% OCV without the 4% aging, as in
# an SDC that lost the mission-profile derate, so slack at ss moves far
# beyond the tolerance.
set_timing_derate -late 1.05 -cell_delay
