# A net of the trunk's root stage gets an extra met2 segment of 10 um that
# starts on one of its pins, so it touches the pin but is longer than a
# stub.
set block [ord::get_db_block]
set net [$block findNet ctl_clk_root_0]
if {$net eq "NULL"} {
  error "clock route fault: no ctl_clk_root_0 in the database"
}
set box [[lindex [$net getITerms] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

set scratch [odb::dbNet_create $block ctl_clk_root_fault]
set wire [odb::dbWire_create $scratch]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer met2] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + [ord::microns_to_dbu 10]}]
$encoder end

if {[$net getWire] eq "NULL"} {
  odb::dbWire_create $net
}
[$net getWire] append $wire
odb::dbNet_destroy $scratch
