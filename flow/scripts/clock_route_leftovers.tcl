source [file join [file dirname [info script]] clock_common.tcl]
source [file join [file dirname [info script]] clock_route.tcl]

set script_dir [file dirname [file normalize [info script]]]
set work $::env(LEFTOVERS_DIR)
file mkdir $work
set_thread_count [expr {[info exists ::env(LEFTOVERS_THREADS)] ? $::env(LEFTOVERS_THREADS) : 2}]
read_db $::env(LEFTOVERS_ODB)
set block [ord::get_db_block]

# "all": clock_route.tcl in mode together parts every window from every
# other. "cell": the windows of one cell's pins stay unparted.
set parting [expr {[info exists ::env(LEFTOVERS_PARTING)] ? $::env(LEFTOVERS_PARTING) : "all"}]
if {$parting ni {all cell}} {
  utl::error FLW 922 "LEFTOVERS_PARTING must be all or cell, not $parting."
}
proc env_or_empty {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# MARKERS AND ANTENNAS
set antenna_report [env_or_empty LEFTOVERS_ANTENNA]
if {$antenna_report eq ""} {
  set antenna_report $work/antenna.rpt
  check_antennas -report_file $antenna_report
}
set arguments [list --antenna $antenna_report --output $work/markers.txt]
if {[env_or_empty LEFTOVERS_ROUTER] ne ""} {
  lappend arguments --router {*}$::env(LEFTOVERS_ROUTER)
}
if {[env_or_empty LEFTOVERS_ROUTING] ne ""} {
  lappend arguments --routing $::env(LEFTOVERS_ROUTING)
}
if {[env_or_empty LEFTOVERS_SIGNOFF_JSON] ne ""} {
  lappend arguments --signoff-json $::env(LEFTOVERS_SIGNOFF_JSON)
}
puts [exec python3 [file join $script_dir clock_route_leftovers.py] {*}$arguments]

# WINDOWS
# Recomputed as ddrc_route_clock_nets computes them, from the preferred
# access points that a database holds. Give the database that the clock
# route read or wrote (LEFTOVERS_WINDOWS_ODB) where the routed one differs:
# a later route stores other access points, and a database written after
# the ECO's last session holds none, so every window would fall back to
# the pin and 1.0 um around it.
set trunk [ddrc_trunk_nets]
set by_name [dict create]
foreach net $trunk {
  dict set by_name [string map {\\ ""} [$net getName]] $net
}
set source_block $block
if {[env_or_empty LEFTOVERS_WINDOWS_ODB] ne ""} {
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $::env(LEFTOVERS_WINDOWS_ODB)
  set source_block [[$source_db getChip] getBlock]
}
set pads [ddrc_grid_pads]
set window [ord::microns_to_dbu $::ddrc_clock_route::window_um]
set access [ord::microns_to_dbu $::ddrc_clock_route::access_um]
set gap [ord::microns_to_dbu 0.1]
set site [ord::microns_to_dbu 0.46]
set windows {}
set window_grid [dict create]
set pin_grid [dict create]
set fallback 0
set moved 0
foreach net $trunk {
  set source_net [$source_block findNet [$net getName]]
  if {$source_net eq "NULL"} {
    utl::error FLW 926 "Clock net [$net getName] is not in the windows' database."
  }
  foreach source_iterm [$source_net getITerms] {
    set box [ddrc_pin_window $source_iterm $window $access $pads]
    set shape plain
    if {![llength [$source_iterm getPrefAccessPoints]]} {
      set shape "no access point"
      incr fallback
    } else {
      set xs {}
      set origin [[$source_iterm getInst] getBBox]
      foreach point [$source_iterm getPrefAccessPoints] {
        lappend xs [expr {[$origin xMin] + [lindex [$point getPoint] 0]}]
      }
      if {[tcl::mathfunc::min {*}$xs] - [lindex $box 0] != $access || [lindex $box 2] - [tcl::mathfunc::max {*}$xs] != $access} {
        set shape "pad-shifted"
      }
    }
    set inst [$block findInst [[$source_iterm getInst] getName]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [[$source_iterm getMTerm] getName]]}]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      utl::error FLW 927 "Pin [[$source_iterm getInst] getName]/[[$source_iterm getMTerm] getName] of [$net getName] differs between the databases."
    }
    set pin [$iterm getBBox]
    set source_pin [$source_iterm getBBox]
    if {[$pin xMin] != [$source_pin xMin] || [$pin yMin] != [$source_pin yMin]} {
      incr moved
    }
    set index [llength $windows]
    lappend windows [list $box $iterm $net $shape]
    ddrc_bucket_add window_grid $box $index
    ddrc_bucket_add pin_grid [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] $index
  }
  foreach bterm [$net getBTerms] {
    set box [ddrc_box_line [$bterm getBBox] $window]
    lappend windows [list $box $bterm $net port]
  }
}
if {$moved} {
  utl::error FLW 928 "$moved clock pins lie elsewhere in the windows' database."
}
puts "Windows: [llength $windows] recomputed, $fallback pins without a preferred access point"

# The route's own windows (its pins file), when given, as a set: the order
# of a net's pins can differ between databases.
set used_file [env_or_empty LEFTOVERS_WINDOWS]
set differ {}
if {$used_file ne ""} {
  set channel [open $used_file]
  set used [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    dict set used [lrange $line 1 4] 1
  }
  close $channel
  set index 0
  foreach item $windows {
    if {![dict exists $used [lindex $item 0]]} {
      lappend differ $index
    }
    incr index
  }
  puts "Windows: [expr {[llength $windows] - [llength $differ]}] of [llength $windows] equal to one in $used_file"
}

proc inst_of {object} {
  if {[string match *dbITerm* $object]} {
    return [[$object getInst] getName]
  }
  return "port"
}

proc pin_name {object} {
  if {[string match *dbITerm* $object]} {
    return "[[$object getInst] getName]/[[$object getMTerm] getName] ([[[$object getInst] getMaster] getName])"
  }
  return "port [$object getName]"
}

proc um {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

# Two windows meet where clock_windows.py pieces parts them: overlapping or
# less than the 0.1 um gap apart.
proc windows_meet {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) - max($ax0, $bx0) > -$gap && min($ay1, $by1) - max($ay0, $by0) > -$gap}]
}

# Relation of two cells: same cell, same row or adjacent rows, with the
# gap between their edges along the row (negative where they overlap).
proc cell_relation {a b site} {
  if {$a eq $b} {
    return [list "same cell" 0]
  }
  set ba [$a getBBox]
  set bb [$b getBBox]
  set dx [expr {max([$ba xMin], [$bb xMin]) - min([$ba xMax], [$bb xMax])}]
  set dy [expr {max([$ba yMin], [$bb yMin]) - min([$ba yMax], [$bb yMax])}]
  if {$dy < 0} {
    set where "same row"
  } elseif {$dy == 0} {
    set where "adjacent rows"
  } else {
    set where "rows apart"
  }
  if {$dx <= 0 && $where eq "same row"} {
    return [list "$where, abutting" $dx]
  }
  if {$dx <= 0} {
    return [list "$where, [um [expr {-$dx}]] um overlap along the row" $dx]
  }
  return [list "$where, [um $dx] um ([format %.1f [expr {$dx / double($site)}]] sites) apart" $dx]
}

proc box_distance {box pin} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max(0, max($x0, [$pin xMin]) - min($x1, [$pin xMax]))}]
  set dy [expr {max(0, max($y0, [$pin yMin]) - min($y1, [$pin yMax]))}]
  return [expr {hypot($dx, $dy)}]
}

proc nearest_pad {box pads} {
  lassign $box x0 y0 x1 y1
  set bucket [ord::microns_to_dbu 5]
  set best ""
  for {set bx [expr {$x0 / $bucket - 1}]} {$bx <= $x1 / $bucket + 1} {incr bx} {
    for {set by [expr {$y0 / $bucket - 1}]} {$by <= $y1 / $bucket + 1} {incr by} {
      if {![dict exists $pads "$bx $by"]} continue
      foreach pad [dict get $pads "$bx $by"] {
        lassign $pad px0 py0 px1 py1
        set d [expr {hypot(max(0, max($x0, $px0) - min($x1, $px1)), max(0, max($y0, $py0) - min($y1, $py1)))}]
        if {$best eq "" || $d < $best} {
          set best $d
        }
      }
    }
  }
  return $best
}

# ITEMS
# Exceptions of the clock routing report, one per met1 or met2 segment.
set items {}
set reach [ord::microns_to_dbu 2.86]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net $trunk {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend items [list "not routed" - {0 0 0 0} [list $net] ""]
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia] || [[$box getTechLayer] getName] ni {met1 met2}} continue
      set length [expr {max([$box getDX], [$box getDY])}]
      set near 0
      foreach pin $pins {
        if {[$box xMin] >= [$pin xMin] - $reach && [$box xMax] <= [$pin xMax] + $reach &&
            [$box yMin] >= [$pin yMin] - $reach && [$box yMax] <= [$pin yMax] + $reach} {
          set near 1
          break
        }
      }
      if {$length <= $reach && $near} continue
      lappend items [list exception [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [list $net] \
        "[um $length] um[expr {$near ? "" : ", off the net's pins"}]"]
    }
  }
}
set exceptions [llength $items]

# Markers that name a clock net above the leaves. Those against the
# windows' blockages belong to the route's call, not to the result.
set blockage_markers 0
set other_markers 0
set channel [open $work/markers.txt]
set unnamed 0
set antennas {}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    marker {
      lassign $fields - source kind layer coordinates names note
      set box [lmap value $coordinates {ord::microns_to_dbu $value}]
      set nets {}
      set named 0
      foreach name $names {
        if {[dict exists $by_name $name]} {
          lappend nets [dict get $by_name $name]
          incr named
        } else {
          set other [$block findNet $name]
          if {$other eq "NULL"} {
            set other [$block findNet [string map {[ \\[ ] \\]} $name]]
          }
          lappend nets [expr {$other eq "NULL" ? $name : $other}]
        }
      }
      if {!$named} {
        incr other_markers
      } elseif {$note eq "blockage"} {
        incr blockage_markers
      } else {
        lappend items [list "$kind ([file tail $source])" $layer $box $nets $note]
      }
    }
    antenna {
      lappend antennas [lrange $fields 1 end]
    }
    unnamed {
      set unnamed [lindex $fields 2]
    }
    default {
      utl::error FLW 924 "Marker line not understood: $line"
    }
  }
}
close $channel

# CLASSIFICATION
set table [open $::env(LEFTOVERS_TABLE) w]
puts $table [join {row kind layer x_um y_um nets pin_a pin_b pins_apart_um cells windows meeting pad_um note} \t]
set row 0
set margin [ord::microns_to_dbu 0.2]
set cell_gaps {}
foreach item $items {
  lassign $item kind layer box nets note
  incr row
  lassign $box x0 y0 x1 y1
  set grown [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

  # Windows over the item
  set hits {}
  foreach found [ddrc_bucket_hits $window_grid $grown 0] {
    lappend hits [lindex $found 4]
  }
  set hits [lsort -integer -unique $hits]

  # Nearest pin of each named net, then of the windows' owners
  set named {}
  foreach net $nets {
    if {![string match *dbNet* $net] || ![dict exists $by_name [string map {\\ ""} [$net getName]]]} continue
    set best ""
    foreach iterm [$net getITerms] {
      set d [box_distance $box [$iterm getBBox]]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d $iterm]
      }
    }
    if {$best ne ""} {
      lappend named [lindex $best 1]
    }
  }
  set others {}
  foreach index $hits {
    set object [lindex $windows $index 1]
    if {[string match *dbITerm* $object]} {
      lappend others [list [box_distance $box [$object getBBox]] $object]
    }
  }
  foreach found [ddrc_bucket_hits $pin_grid $box [ord::microns_to_dbu 5]] {
    set object [lindex $windows [lindex $found 4] 1]
    lappend others [list [box_distance $box [$object getBBox]] $object]
  }
  set pin_a [lindex $named 0]
  set pin_b [lindex $named 1]
  if {$pin_a eq "" && [llength $others]} {
    set pin_a [lindex [lsort -real -index 0 $others] 0 1]
  }
  if {$pin_b eq ""} {
    foreach candidate [lsort -real -index 0 $others] {
      if {[lindex $candidate 1] ne $pin_a} {
        set pin_b [lindex $candidate 1]
        break
      }
    }
  }
  set a_text [expr {$pin_a eq "" ? "-" : [pin_name $pin_a]}]
  set b_text [expr {$pin_b eq "" ? "-" : [pin_name $pin_b]}]
  set apart "-"
  set cells "-"
  if {$pin_a ne "" && $pin_b ne ""} {
    set pa [$pin_a getBBox]
    set apart [um [expr {round([box_distance [list [$pa xMin] [$pa yMin] [$pa xMax] [$pa yMax]] [$pin_b getBBox]])}]]
    lassign [cell_relation [$pin_a getInst] [$pin_b getInst] $site] cells dx
  }

  # Windows of different cells and of one cell that meet
  set owners {}
  set meeting {}
  foreach index $hits {
    lassign [lindex $windows $index] wbox object wnet wshape
    set label [string map {\\ ""} [expr {[string match *dbITerm* $object] ? "[inst_of $object]/[[$object getMTerm] getName]" : "port"}]]
    if {$wshape ne "plain"} {
      append label " ($wshape)"
    }
    if {$wnet ni $nets} {
      append label " (other net)"
    }
    if {$index in $differ} {
      append label " (not as routed)"
    }
    lappend owners $label
  }
  foreach i $hits {
    foreach j $hits {
      if {$j <= $i} continue
      lassign [lindex $windows $i] ibox iobject
      lassign [lindex $windows $j] jbox jobject
      if {![windows_meet $ibox $jbox $gap]} continue
      set same [expr {[inst_of $iobject] eq [inst_of $jobject]}]
      if {$same} {
        lappend meeting "one cell's [expr {$parting eq "cell" ? "unparted" : "parted"}]"
      } else {
        lappend meeting "two cells' parted"
        if {[string match *dbITerm* $iobject] && [string match *dbITerm* $jobject]} {
          lappend cell_gaps [list $row {*}[cell_relation [$iobject getInst] [$jobject getInst] $site]]
        }
      }
    }
  }
  set meeting [lsort -unique $meeting]
  set pad [nearest_pad $box $pads]
  puts $table [join [list $row $kind $layer [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]] \
    [string map {\\ ""} [join [lmap net $nets {expr {[string match *dbNet* $net] ? [$net getName] : $net}}] " / "]] \
    [string map {\\ ""} $a_text] [string map {\\ ""} $b_text] $apart $cells \
    [expr {[llength $owners] ? [join $owners ", "] : "none"}] \
    [expr {[llength $meeting] ? [join $meeting ", "] : "none meet"}] \
    [expr {$pad eq "" ? "none within 5" : [um [expr {round($pad)}]]}] [expr {$note eq "" ? "-" : $note}]] \t]
}

# Antenna violations on clock nets
set antenna_rows 0
foreach miss $antennas {
  lassign $miss name pin master layer ratio required rule
  if {![dict exists $by_name $name]} continue
  incr row
  incr antenna_rows
  set net [dict get $by_name $name]
  set iterm ""
  foreach candidate [$net getITerms] {
    if {[string map {\\ ""} "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]"] eq $pin} {
      set iterm $candidate
    }
  }
  if {$iterm eq ""} {
    utl::error FLW 925 "Antenna report names $pin on $name, which the database does not hold."
  }
  set pb [$iterm getBBox]
  puts $table [join [list $row antenna $layer [um [expr {([$pb xMin] + [$pb xMax]) / 2}]] [um [expr {([$pb yMin] + [$pb yMax]) / 2}]] \
    $name "$pin ($master)" - - - - - - "ratio $ratio against $required ($rule)"] \t]
}
close $table

# SPACING OF CLOCK CELLS WHOSE WINDOWS MEET
# Over every pair of windows of different cells in the database.
set pairs [dict create]
set index 0
foreach item $windows {
  lassign $item box object
  if {[string match *dbITerm* $object]} {
    foreach found [ddrc_bucket_hits $window_grid $box $gap] {
      set other [lindex $found 4]
      if {$other <= $index} continue
      lassign [lindex $windows $other] obox oobject
      if {![string match *dbITerm* $oobject] || [$object getInst] eq [$oobject getInst]} continue
      if {![windows_meet $box $obox $gap]} continue
      lassign [cell_relation [$object getInst] [$oobject getInst] $site] where dx
      regsub {,.*} $where "" where
      dict set pairs [lsort [list [[$object getInst] getName] [[$oobject getInst] getName]]] [list $where $dx]
    }
  }
  incr index
}
set summary [dict create]
dict for {key value} $pairs {
  lassign $value where dx
  if {![dict exists $summary $where]} {
    dict set summary $where [list 0 $dx]
  }
  lassign [dict get $summary $where] count widest
  dict set summary $where [list [incr count] [expr {max($widest, $dx)}]]
}

puts "Items: $exceptions exception segments, [expr {$row - $exceptions - $antenna_rows}] markers naming a clock net above the leaves,\
  $antenna_rows antenna violations on those nets"
puts "Not listed: $blockage_markers markers against the windows' blockages, $other_markers markers naming no clock net above the leaves,\
  $unnamed LVS shorts that the report does not name"
foreach entry $cell_gaps {
  lassign $entry at where dx
  puts "Row $at: windows of two cells meet, $where"
}
set spread [dict create]
dict for {key value} $pairs {
  lassign $value where dx
  set sites [expr {$dx <= 0 ? "overlapping or abutting" : "[expr {int(ceil($dx / double($site)))}] sites"}]
  dict incr spread "$where, $sites"
}
dict for {where value} $summary {
  lassign $value count widest
  puts "Cells whose windows meet, $where: $count pairs, widest gap [um $widest] um ([format %.1f [expr {$widest / double($site)}]] sites)"
}
foreach key [lsort [dict keys $spread]] {
  puts "  $key: [dict get $spread $key] pairs"
}
puts "LEFTOVERS DONE"
