source [file join [file dirname [info script]] scan_common.tcl]

# CELL CLASSES
# Port buffers are told by the resizer's names, clock cells by the nets
# they drive, and the rest by their master.
proc area_clock_cells {block} {
  set found {}
  set pending {}
  foreach port {ctl_clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
      dict set found [$bterm getNet] 1
    }
  }
  set cells {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *dlclkp* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
      } elseif {![ddrc_is_buffer $inst]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {![dict exists $found [$output getNet]]} {
          dict set found [$output getNet] 1
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $cells
}

proc area_class {name master clock_cells} {
  set cell [regsub {^sky130_fd_sc_hd__} [$master getName] {}]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match tapvpwrvgnd* $cell]} {
    return tap
  }
  if {[string match diode* $cell]} {
    return diode
  }
  if {[regexp {^(input|output|eco_port_)[0-9]+$} [area_leaf $name]]} {
    return port_buffer
  }
  if {[dict exists $clock_cells $name] || [string match *dlclkp* $cell]} {
    return clock
  }
  if {[string match sedf* $cell]} {
    return flop_scan_enable
  }
  if {[string match sdf* $cell]} {
    return flop_scan
  }
  if {[string match edf* $cell]} {
    return flop_enable
  }
  if {[string match df* $cell]} {
    return flop
  }
  if {[regexp {^dl[rx]} $cell]} {
    return latch
  }
  if {[regexp {^(dlygate|dlymetal|clkdlybuf)} $cell]} {
    return hold_delay
  }
  if {[regexp {^(clk)?(buf|inv|invlp|bufbuf|bufinv)_[0-9]+$} $cell]} {
    return buffer
  }
  return logic
}

# NAME PATTERNS
# The tree builder escapes slashes in names under kept modules and the ECO
# writes them plain, so names are compared plain. The pattern is the last
# level of the name with its numbers taken out.
proc area_plain {name} {
  return [regsub -all {\\/} $name /]
}

proc area_leaf {name} {
  return [lindex [split $name /] end]
}

proc area_pattern {name} {
  set leaf [area_leaf $name]
  if {[regexp {^_[0-9]+_$} $leaf] || [string match {*$*} $leaf]} {
    return netlist
  }
  set pattern [regsub -all {[0-9]+} $leaf {}]
  set pattern [regsub -all {_+} $pattern _]
  set pattern [regsub {[_\[\]\.\\]+$} $pattern {}]
  if {$pattern eq ""} {
    return numbered
  }
  return $pattern
}

proc area_add {table key area} {
  upvar $table sums
  if {![info exists sums($key)]} {
    set sums($key) [list 0 0.0]
  }
  lassign $sums($key) count total
  set sums($key) [list [incr count] [expr {$total + $area}]]
}

proc area_print {tag stage table} {
  upvar $table sums
  foreach key [lsort [array names sums]] {
    lassign $sums($key) count total
    puts [format "%-8s %-20s %-44s %7d %12.1f" $tag $stage $key $count $total]
  }
}

set classes {macro tap flop flop_enable flop_scan flop_scan_enable latch logic buffer clock hold_delay diode port_buffer}

# STAGES
# Every stage is compared with the one before it in the list. Fill and decap
# are left out, as the outline check leaves them out.
set previous {}
set previous_stage ""
set stages [expr {[info exists ::env(AREA_STAGES)] ? $::env(AREA_STAGES) : ""}]
foreach item $stages {
  lassign [split $item =] stage path
  if {![file exists $path]} {
    puts "FAIL  stage $stage: no database at '$path'"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set core [$block getCoreArea]
  set micron [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  if {$core_area == 0 && [info exists ::env(AREA_CORE)]} {
    set core_area $::env(AREA_CORE)
  }
  set clock_cells [area_clock_cells $block]

  set current {}
  array unset by_class
  foreach class $classes {
    set by_class($class) [list 0 0.0]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap)_[0-9]+$} [$master getName]]} continue
    set name [area_plain [$inst getName]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set class [area_class $name $master $clock_cells]
    dict set current $name [list [$master getName] $area $class]
    area_add by_class $class $area
  }

  set used 0.0
  foreach class $classes {
    set used [expr {$used + [lindex $by_class($class) 1]}]
  }
  puts [format "STAGE    %-20s instances %d area %.1f core %.1f utilization %.2f%%" \
    $stage [dict size $current] $used $core_area [expr {100.0 * $used / $core_area}]]
  foreach class $classes {
    lassign $by_class($class) count total
    puts [format "CLASS    %-20s %-44s %7d %12.1f" $stage $class $count $total]
  }

  # CHANGES AGAINST THE STAGE BEFORE
  if {$previous_stage ne ""} {
    array unset added
    array unset removed
    array unset resized
    dict for {name record} $current {
      lassign $record master area class
      if {![dict exists $previous $name]} {
        area_add added "$class [area_pattern $name]" $area
        area_add added "all $class" $area
        continue
      }
      lassign [dict get $previous $name] old_master old_area
      if {$old_master eq $master} continue
      set direction [expr {$area >= $old_area ? "up" : "down"}]
      area_add resized "$direction $class [area_pattern $name]" [expr {$area - $old_area}]
      area_add resized "$direction all $class" [expr {$area - $old_area}]
    }
    dict for {name record} $previous {
      if {[dict exists $current $name]} continue
      lassign $record master area class
      area_add removed "$class [area_pattern $name]" [expr {-$area}]
      area_add removed "all $class" [expr {-$area}]
    }
    area_print ADDED $stage added
    area_print REMOVED $stage removed
    area_print RESIZED $stage resized
  }

  if {$previous_stage ne ""} {
    odb::dbDatabase_destroy $previous_db
  }
  set previous $current
  set previous_stage $stage
  set previous_db $db
}

# TIMING SESSION
# The two measurements below time one database at ss with the flow's
# constraints (scan paths timed at the functional clock, as the ECO reads
# them). Each needs its own session.
if {[info exists ::env(AREA_TIMING_ODB)]} {
  set timed $::env(AREA_TIMING_ODB)
} elseif {[info exists ::env(AREA_REPAIR_ODB)]} {
  set timed $::env(AREA_REPAIR_ODB)
} else {
  exit 0
}
read_liberty $::env(AREA_CELL_LIB)
foreach lib $::env(AREA_MACRO_LIBS) {
  read_liberty $lib
}
read_db $timed
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(AREA_SET_RC)
set_dont_use $::env(AREA_DONT_USE)
set ::clock_tree_built [info exists ::env(AREA_TIMING_ODB)]
set ::env(DDRC_SDC_MODE) flow
read_sdc $::env(AREA_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

proc area_used {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap)_[0-9]+$} [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set micron [$block getDbUnitsPerMicron]
  return [expr {$used / $micron / $micron}]
}

# REPAIR WITHOUT EARLIER CHANGES
# With AREA_REPAIR_BEFORE given, the buffers named by AREA_REPAIR_PATTERN are
# removed and every cell resized since that database gets its master back.
# repair_design then runs on the result with the slew margin given, and its
# added area is what a repair of that placement needs.
if {[info exists ::env(AREA_REPAIR_ODB)]} {
  puts [format "REPAIR   start %.1f" [area_used $block]]
  if {[info exists ::env(AREA_REPAIR_BEFORE)]} {
    set before [odb::dbDatabase_create]
    odb::read_db $before $::env(AREA_REPAIR_BEFORE)
    set masters {}
    foreach inst [[[$before getChip] getBlock] getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set restored 0
    set buffers {}
    set kept {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $masters $name]} {
        set old [dict get $masters $name]
        if {$old ne [[$inst getMaster] getName]} {
          $inst swapMaster [[ord::get_db] findMaster $old]
          incr restored
        }
      } elseif {[regexp $::env(AREA_REPAIR_PATTERN) [area_leaf $name]]} {
        lappend buffers [sta::find_instance $name]
      } else {
        lappend kept [sta::find_instance $name]
      }
    }

    # remove_buffers also took the port and scan buffers made since the
    # earlier database (8,724 removed for 7,121 named, on run final), so
    # every other new cell is held while it runs. It may leave a few of the
    # named ones, which then stay in the area before the repair.
    set count [llength [$block getInsts]]
    set_dont_touch $kept
    remove_buffers $buffers
    unset_dont_touch $kept
    set removed [expr {$count - [llength [$block getInsts]]}]
    puts "REPAIR   restored $restored masters, removed $removed of [llength $buffers] buffers"
    if {$removed > [llength $buffers]} {
      puts "FAIL  remove_buffers removed $removed cells for [llength $buffers] named"
      exit 1
    }
  }
  set undone [area_used $block]
  puts [format "REPAIR   undone %.1f" $undone]

  # The placement stage's repair keeps footprints and the global-route
  # stage's does not, so the flag follows the stage that is redone.
  set options [list -verbose -slew_margin $::env(AREA_REPAIR_SLEW_MARGIN)]
  if {$::env(AREA_REPAIR_FOOTPRINT)} {
    lappend options -match_cell_footprint
  }
  estimate_parasitics -placement
  repair_design {*}$options
  puts [format "REPAIR   slew margin %s repaired %.1f added %.1f" $::env(AREA_REPAIR_SLEW_MARGIN) \
    [area_used $block] [expr {[area_used $block] - $undone}]]
  exit 0
}

# SIZES ABOVE NEED
# Every cell above drive 1 of its kind (or above the smallest size, where
# the kind has no drive 1) is listed by the worst setup slack at its outputs.
# The extraction names plain the slashes that the tree builder escaped, so
# the names are made plain first to keep those nets annotated.
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[area_plain $name] ne $name} {
    $object rename [area_plain $name]
  }
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(AREA_TIMING_SPEF)] 1]
read_spef $::env(AREA_TIMING_SPEF)
sta::set_path_divider /
report_parasitic_annotation
report_worst_slack -max

set reference {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(sky130_fd_sc_hd__.*)_([0-9]+)$} $name -> kind size]} continue
    if {$name in $::env(AREA_DONT_USE) || $size == 0} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {![dict exists $reference $kind] || $size == 1 \
        || ([lindex [dict get $reference $kind] 0] != 1 && $area < [lindex [dict get $reference $kind] 1])} {
      dict set reference $kind [list $size $area]
    }
  }
}

# Where each cell got its size: the first database of AREA_TIMING_HISTORY
# after which its master changed, or the netlist when it never did.
set history {}
foreach item $::env(AREA_TIMING_HISTORY) {
  lassign [split $item =] stage path
  set earlier [odb::dbDatabase_create]
  odb::read_db $earlier $path
  set masters {}
  foreach inst [[[$earlier getChip] getBlock] getInsts] {
    dict set masters [area_plain [$inst getName]] [[$inst getMaster] getName]
  }
  lappend history $stage $masters
  odb::dbDatabase_destroy $earlier
}

set clock_cells [area_clock_cells $block]
set thresholds $::env(AREA_SLACK_THRESHOLDS)
array unset above
set missing 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap)_[0-9]+$} [$master getName]]} continue
  if {![regexp {^(sky130_fd_sc_hd__.*)_([0-9]+)$} [$master getName] -> kind size]} continue
  if {![dict exists $reference $kind]} continue
  set class [area_class [$inst getName] $master $clock_cells]
  if {$class in {macro tap diode clock}} continue
  set excess [expr {([$master getWidth] * [$master getHeight] - [lindex [dict get $reference $kind] 1]) / $micron / $micron}]
  if {$excess <= 0} continue

  # An output that no path times is counted apart.
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} {
      incr missing
      continue
    }
    set value [get_property $pin slack_max]
    if {$value eq "INF" || abs($value) > 1e20} continue
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    area_add above "untimed $class" $excess
    continue
  }
  foreach threshold $thresholds {
    if {$slack > $threshold} {
      area_add above "slack>$threshold $class" $excess
      area_add above "slack>$threshold all" $excess
    }
  }
  area_add above "any $class" $excess
  area_add above "any all" $excess
  if {$slack > $::env(AREA_SLACK_KIND)} {
    area_add above "kind>$::env(AREA_SLACK_KIND) [regsub {^sky130_fd_sc_hd__} $kind {}]" $excess
    set origin netlist
    foreach {stage masters} $history {
      set name [$inst getName]
      if {![dict exists $masters $name] || [dict get $masters $name] ne [$master getName]} {
        set origin "after_$stage"
      }
    }
    area_add above "origin>$::env(AREA_SLACK_KIND) $origin $class" $excess
    area_add above "origin>$::env(AREA_SLACK_KIND) $origin all" $excess
  }
}
if {$missing} {
  puts "FAIL  $missing output pins have no timing pin"
  exit 1
}
area_print SIZED [file tail $timed] above

