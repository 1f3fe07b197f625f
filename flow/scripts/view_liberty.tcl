source [file join [file dirname [info script]] view_load.tcl]

# The model is written without derates, because write_timing_model leaves
# them off the clock network and mixes early and late in the rest.
# view_liberty.py then sets each arc from the block's derated timing.
read_sdc $::env(VIEW_MODEL_SDC)

set corner [lindex $corners 0]
write_timing_model -library_name ddrc_$corner -cell_name ddrc $::env(VIEW_LIBERTY)
puts "VIEW LIBERTY DONE"
