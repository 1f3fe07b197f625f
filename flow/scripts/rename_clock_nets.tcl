# The trunk script named each trunk net after its driver, and Yosys cannot
# read a netlist in which a wire and a cell share a name. Such nets of the
# routed database take the suffix _out, which changes no shape, and the
# netlist, DEF and parasitics are written again.
foreach lib $::env(RENAME_LIBS) {
  read_liberty $lib
}
read_db $::env(RENAME_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  $net rename ${name}_out
  incr renamed
}
utl::info FLW 970 "Renamed $renamed nets that shared a name with an instance."

write_db $::env(RENAME_ODB)
write_def $::env(RENAME_DEF)
# As the flow's final netlist: without taps, fill, decap, diodes and other
# cells that have no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set kind [$master getType]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {[regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} $kind]
        || (![llength [get_lib_cells -quiet */[$master getName]]] && !$signals)} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(RENAME_VERILOG) -remove_cells $physical

# PARASITICS
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $::env(RENAME_SPEF)
