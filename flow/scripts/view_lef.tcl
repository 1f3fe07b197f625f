read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)

# PORTS, LOADS AND STRAPS
# The abstract is finished from this list: the supply pins take the straps
# on the top layer, and each signal pin the antenna areas of the cell pins
# on its net.
proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

set channel [open $::env(VIEW_PORTS) w]
set die [$block getDieArea]
puts $channel [join [list die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \t]

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel [join [list port $name [$bterm getIoType] [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
    }
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set mterm [$iterm getMTerm]
    puts $channel [join [list load $name [[$mterm getMaster] getName] [$mterm getName] [$mterm getIoType]] \t]
  }
}

set strap_layer $::env(VIEW_STRAP_LAYER)
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} continue
      puts $channel [join [list strap [$net getName] [$net getSigType] $strap_layer \
        [microns [$wire xMin]] [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]]] \t]
    }
  }
}
close $channel
puts "VIEW LEF DONE"
