# LIBRARIES
# One session loads one corner, or several for the clock reference, each
# under its own name.
set corners $::env(VIEW_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$scene $::env(VIEW_CELL_LIB)/sky130_fd_sc_hd__$corner.lib
  foreach lib $::env(VIEW_MACRO_LIBS) {
    read_liberty {*}$scene $lib
  }
}

# NETLIST AND PARASITICS
read_verilog $::env(VIEW_NETLIST)
link_design ddrc
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_spef {*}$scene [file join $::env(VIEW_SPEF_DIR) ddrc_$corner.spef]
}
