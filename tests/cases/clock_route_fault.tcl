# The trunk's root net is rerouted as a single met2 wire of minimum width,
# which breaks both the layer and the width rule.
set block [ord::get_db_block]
set net [$block findNet ctl_clk_root]
set wire [$net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
set points {}
foreach iterm [$net getITerms] {
  set box [[$iterm getInst] getBBox]
  lappend points [$box xMin] [$box yMin]
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer met2] ROUTED
$encoder addPoint [lindex $points 0] [lindex $points 1]
$encoder addPoint [lindex $points 2] [lindex $points 1]
$encoder end
