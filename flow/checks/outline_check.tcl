read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_FAULT_TCL)] && $::env(CHECK_FAULT_TCL) ne ""} {
  source $::env(CHECK_FAULT_TCL)
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]

# Fill and decap are left out of the used area, as in sign-off's figure.
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap)_[0-9]+$} [$master getName]]} continue
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
}
set utilization [expr {100.0 * $used / ($width * $height)}]
set ratio [expr {$width / $height}]

set target $::env(OUTLINE_UTILIZATION)
set tolerance $::env(OUTLINE_UTILIZATION_TOLERANCE)
set aspect $::env(OUTLINE_ASPECT_RATIO)
puts [format "core %.1f x %.1f um, aspect ratio %.3f, %d instances over %.0f um2, utilization %.1f%%" \
  $width $height $ratio $cells $used $utilization]

set failures 0
if {abs($utilization - $target) > $tolerance} {
  puts [format "FAIL  utilization %.1f%% is not within %s +- %s%%" $utilization $target $tolerance]
  incr failures
}
if {abs($ratio - $aspect) > 0.05} {
  puts [format "FAIL  aspect ratio %.3f is not %s" $ratio $aspect]
  incr failures
}
if {$failures} {
  puts "OUTLINE CHECK FAIL ($failures)"
  exit 1
}
puts "OUTLINE CHECK PASS"
