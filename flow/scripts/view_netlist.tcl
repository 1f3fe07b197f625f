read_db $::env(VIEW_ODB)

# Taps and fill have neither a signal pin nor a device, so both copies leave
# them out. Antenna diodes stay, because the parasitics name their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
puts "Left out: [lsort $physical]"

write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEW_POWER_NETLIST)
puts "VIEW NETLIST DONE"
