# Every flop becomes its scan twin of the same drive (dfrtp_1 to sdfrtp_1,
# edfxtp_1 to sedfxtp_1). odb cannot swap masters with other pins, so each
# flop is made again under its own name. SCD and SCE stay open until the
# chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped [dict create]

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $name -> prefix cell]} continue
  set twin [$db findMaster "${prefix}s${cell}"]
  if {$twin eq "NULL"} {
    utl::error FLW 930 "No scan flop matches $name."
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  dict incr swapped "${prefix}s${cell}"
}

dict for {name count} $swapped {
  utl::info FLW 931 "Scan flops: $count $name."
}

# OpenSTA widens an exception whose objects are deleted: a -to list that
# loses its pins is left empty and then covers every path from the clock.
# The constraints written after synthesis name the new flops just as well,
# so they go on to the next stage unchanged, and the flow's own write of the
# database and constraints is skipped.
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
file copy -force $::env(RESULTS_DIR)/1_synth.sdc $::env(RESULTS_DIR)/2_1_floorplan.sdc
set ::env(WRITE_ODB_AND_SDC_EACH_STAGE) 0
