# The abstract must read cleanly beside the kit's technology LEF.
read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster ddrc]
if {$master eq "NULL"} {
  puts "Error: no macro ddrc in $::env(VIEW_LEF)"
  exit 1
}
set pins 0
foreach mterm [$master getMTerms] {
  incr pins
}
puts "VIEWS LEF READ [$master getType] [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, $pins pins"
