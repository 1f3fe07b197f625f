# CLOCK NETS ROUTED FIRST, UNDER WINDOWS
# The detailed router has no layer range per net and leaves its guides
# where that is cheaper: with only the 857 clock nets above the leaf
# buffers left to route on a copy of run final_eco, it still put 458 of
# them on met1 and met2 beyond the 2.86 um pin stub, joining nearby pins
# along a cell row instead of climbing to the rule's met3 and met4.
#
# The ECO therefore routes those nets first and alone, all in one call
# (ddrc_route_clock_nets, mode "together"), while met1 and met2 are
# blocked everywhere except in windows: around each pin of the nets
# (ddrc_pin_window), and over every met1 or met2 shape, via or pin already
# there, 0.2 um around it. The windows are cut into pieces no longer than
# 2.80 um, and the windows of different cells are parted where they meet
# (clock_windows.py pieces), so that a wire inside them stays a stub. The
# windows of one cell's pins stay whole: a clock gate's or buffer's input
# and output pins stand side by side, and parted, they had no legal access
# (23 markers between two nets in run s9). met1 is also blocked over the
# other nets' li1 pins in the windows (ddrc_protect_pins). Every other net
# sets its guides aside for the call.
#
# The router routes again every net that has guides, and around a routed
# net without guides it leaves shorts at via pads that it cannot mend. So
# the routed clock nets are held as special nets for the later calls
# (ddrc_hold_clock_nets), with halos standing in for the rule's spacing
# (ddrc_clock_halos). Mode "rounds" routes nets whose windows overlap in
# different rounds; the clock route probe uses it. The records of the
# clock route probe, the held clock route and the clock nets routed in one
# call in runs/ give the attempts and their figures.

namespace eval ddrc_clock_route {
  variable window_um 1.0
  variable access_um 1.2
  variable shape_um 0.2
  # A repair among routed signal nets blocks only the nets' surroundings.
  variable region_um 20.0
  variable script_dir [file dirname [file normalize [info script]]]
}

# The grid's met3 pads, which stand in every row under each met4 strap,
# by 5 um bucket.
proc ddrc_grid_pads {} {
  set block [ord::get_db_block]
  set bucket [ord::microns_to_dbu 5]
  set pads [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met3"} continue
        set key "[expr {([$sbox xMin] + [$sbox xMax]) / 2 / $bucket}] [expr {([$sbox yMin] + [$sbox yMax]) / 2 / $bucket}]"
        dict lappend pads $key [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $pads
}

# A pin's window: the preferred access points that the last detailed
# route stored, and 1.2 um around them, or the pin and 1.0 um around it
# where none is stored. A window over a whole long pin let the router run
# met1 along a clkbuf_16 output for 3.1 um to a free via site. Where a
# grid pad on met3 lies within 2.0 um across and 1.5 um along the row, the
# rule's spacing leaves no via site to met3 beside the access point, so the
# window runs 2.4 um to the side away from the pad and 0.4 um towards it.
proc ddrc_pin_window {iterm window access pads} {
  set points [$iterm getPrefAccessPoints]
  if {![llength $points]} {
    return [ddrc_box_line [$iterm getBBox] $window]
  }
  set origin [[$iterm getInst] getBBox]
  set xs {}
  set ys {}
  foreach point $points {
    lassign [$point getPoint] x y
    lappend xs [expr {[$origin xMin] + $x}]
    lappend ys [expr {[$origin yMin] + $y}]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set left [expr {$x0 - $access}]
  set right [expr {$x1 + $access}]
  set bucket [ord::microns_to_dbu 5]
  set across [ord::microns_to_dbu 2.0]
  set along [ord::microns_to_dbu 1.5]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set nearest ""
  for {set bx [expr {$x / $bucket - 1}]} {$bx <= $x / $bucket + 1} {incr bx} {
    for {set by [expr {$y / $bucket - 1}]} {$by <= $y / $bucket + 1} {incr by} {
      if {![dict exists $pads "$bx $by"]} continue
      foreach pad [dict get $pads "$bx $by"] {
        lassign $pad px0 py0 px1 py1
        if {$px1 < $x0 - $across || $px0 > $x1 + $across || $py1 < $y0 - $along || $py0 > $y1 + $along} continue
        set centre [expr {($px0 + $px1) / 2}]
        if {$nearest eq "" || abs($centre - $x) < abs($nearest - $x)} {
          set nearest $centre
        }
      }
    }
  }
  if {$nearest ne ""} {
    set near [ord::microns_to_dbu 0.4]
    set far [ord::microns_to_dbu 2.4]
    if {$nearest < $x} {
      set left [expr {$x0 - $near}]
      set right [expr {$x1 + $far}]
    } else {
      set left [expr {$x0 - $far}]
      set right [expr {$x1 + $near}]
    }
  }
  return "$left [expr {$y0 - $access}] $right [expr {$y1 + $access}]"
}

proc ddrc_box_line {box margin} {
  return "[expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}]\
    [expr {[$box yMax] + $margin}]"
}

# The rule of the clock routing report, for the flow's own use: a met1 or
# met2 segment of a clock net above the leaf buffers must be at most the
# stub length and lie within that distance of a pin of the net. Returns the
# number of segments that break it.
proc ddrc_clock_route_misses {net} {
  set reach [ord::microns_to_dbu 2.86]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set misses 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia] || [[$box getTechLayer] getName] ni {met1 met2}} continue
      if {max([$box getDX], [$box getDY]) <= $reach} {
        set near 0
        foreach pin $pins {
          if {[$box xMin] >= [$pin xMin] - $reach && [$box xMax] <= [$pin xMax] + $reach &&
              [$box yMin] >= [$pin yMin] - $reach && [$box yMax] <= [$pin yMax] + $reach} {
            set near 1
            break
          }
        }
        if {$near} continue
      }
      incr misses
    }
  }
  return $misses
}

# CLOCK ROUTE ALONE, BY THE ROUTER'S CHECK
# The clock route's own report counts markers against the windows'
# blockages, so the route is judged by drt::check_drc in a session of its
# own, read from the database after the blockages are gone. Each marker on
# a clock net is sorted by what else it names: another clock net, a signal
# net (in that database only its pins), a supply, or nothing. Markers
# without a clock net lie at pins of unrouted signal nets.
proc ddrc_clock_route_markers {nets report} {
  drt::check_drc -output_file $report
  set clock [dict create]
  foreach net $nets {
    dict set clock [string map {\\ ""} [$net getName]] 1
  }
  set supplies [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      dict set supplies [$net getName] 1
    }
  }
  if {![file exists $report]} {
    utl::error FLW 913 "drt::check_drc wrote no report $report."
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set counts [dict create clock 0 signal 0 supply 0 unnamed 0 alone 0 elsewhere 0]
  set examples {}
  set markers [regexp -all -line {^violation type:} $text]
  set sorted 0
  foreach {entry type sources layer} [regexp -all -inline -line \
      {^violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)$} $text] {
    incr sorted
    set own {}
    set kind alone
    foreach item [regexp -all -inline {\S+} $sources] {
      set name [string map {\\ ""} [string range $item [expr {[string first : $item] + 1}] end]]
      if {![string match net:* $item]} {
        set other unnamed
      } elseif {[dict exists $clock $name]} {
        lappend own $name
        continue
      } elseif {[dict exists $supplies $name]} {
        set other supply
      } else {
        set other signal
      }
      if {$kind eq "alone" || [lsearch {clock signal supply unnamed} $other] < [lsearch {clock signal supply unnamed} $kind]} {
        set kind $other
      }
    }
    set own [lsort -unique $own]
    if {![llength $own]} {
      set kind elsewhere
    } elseif {[llength $own] > 1} {
      set kind clock
    }
    dict incr counts $kind
    if {$kind ni {alone elsewhere} && [llength $examples] < 10} {
      lappend examples "$type on $layer ([string trim $sources])"
    }
  }
  if {$sorted != $markers} {
    utl::error FLW 913 "[expr {$markers - $sorted}] of the $markers markers in $report could not be read."
  }
  dict set counts markers $markers
  dict set counts examples $examples
  return $counts
}

# Clock nets over the antenna ratio, from check_antennas' report.
proc ddrc_clock_antenna_nets {nets report} {
  set count [check_antennas -report_file $report]
  set clock [dict create]
  foreach net $nets {
    dict set clock [$net getName] 1
  }
  set found {}
  set violated 0
  if {[file exists $report]} {
    set channel [open $report]
    set net ""
    while {[gets $channel line] >= 0} {
      regexp {^Net: (\S+)} $line -> net
      if {[string match *VIOLATED* $line]} {
        if {$net eq ""} {
          utl::error FLW 916 "Antenna report line without a net: $line"
        }
        incr violated
        if {[dict exists $clock $net]} {
          lappend found $net
        }
      }
    }
    close $channel
  }
  if {[string is integer -strict $count] && $count > 0 && !$violated} {
    utl::error FLW 916 "check_antennas found $count violations, but $report names none."
  }
  return [lsort -unique $found]
}

# Indices of the regions that a box, grown by margin, meets.
proc ddrc_in_regions {box margin regions} {
  set found {}
  set index 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {[$box xMax] + $margin > $x0 && [$box xMin] - $margin < $x1 &&
        [$box yMax] + $margin > $y0 && [$box yMin] - $margin < $y1} {
      lappend found $index
    }
    incr index
  }
  return $found
}

# met1 and met2 shapes and every via of the routed nets, and every signal
# pin that lies on met1 or met2 (the flops' RESET_B, SET_B and SCE, the
# clkinv_16 input, the clock gates' CLK and a few others), as windows on
# their own layers, within the regions given (a list of {x0 y0 x1 y1}). A
# routed net's shape or pin under a blockage is a short to the detailed
# router. A via opens both layers. channels maps "region,layer" to files.
proc ddrc_routed_windows {channels regions margin} {
  set block [ord::get_db_block]
  set count 0
  set lower_pins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $lower_pins $master]} {
      set pins {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in {met1 met2}} {
              lappend layers [$layer getName]
            }
          }
        }
        if {[llength $layers]} {
          lappend pins [list [$mterm getName] [lsort -unique $layers]]
        }
      }
      dict set lower_pins $master $pins
    }
    foreach pin [dict get $lower_pins $master] {
      lassign $pin name layers
      set box [[$inst findITerm $name] getBBox]
      foreach index [ddrc_in_regions $box $margin $regions] {
        foreach layer $layers {
          puts [dict get $channels $index,$layer] [ddrc_box_line $box $margin]
        }
        incr count
      }
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
          incr count [ddrc_window_box [$shape cget -shape] $channels $regions $margin]
        }
      }
    }
    # Held clock nets (ddrc_hold_clock_nets) as special wiring.
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          incr count [ddrc_window_box $box $channels $regions $margin]
        }
      }
    }
  }
  return $count
}

proc ddrc_window_box {box channels regions margin} {
  if {[$box isVia]} {
    set layers {met1 met2}
  } else {
    set layers [[$box getTechLayer] getName]
    if {$layers ni {met1 met2}} {
      return 0
    }
  }
  set count 0
  foreach index [ddrc_in_regions $box $margin $regions] {
    foreach layer $layers {
      puts [dict get $channels $index,$layer] [ddrc_box_line $box $margin]
    }
    incr count
  }
  return $count
}

# A tree diode abuts the cell whose input it protects and shares that
# cell's group, so that the two pins of one net join on met1 inside one
# window. Parted, they were joined over met3 with short turns of the
# double-width wire, which left spacing markers within the net.
proc ddrc_window_group {iterm} {
  set inst [$iterm getInst]
  if {![string match clock_diode_* [$inst getName]]} {
    return [$inst getId]
  }
  set box [$inst getBBox]
  foreach other [[$iterm getNet] getITerms] {
    set cell [$other getInst]
    if {$cell eq $inst || [string match clock_diode_* [$cell getName]]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] == [$box xMax] && [$cell_box yMin] == [$box yMin]} {
      return [$cell getId]
    }
  }
  return [$inst getId]
}

# Routes the given clock nets, which have guides and no wires, under the
# windows. Every other net keeps its wires, and its guides are set aside
# for the calls of the detailed router. With hold set, each round's nets
# are held (ddrc_hold_clock_nets) before the next round, and the state of
# all held nets is returned.
# mode "rounds": nets whose windows overlap go to different rounds, and
# the windows of one net are parted where they meet. Mode "together": every
# net in one call, the windows of all nets parted where they meet, and met1
# blocked over the other nets' li1 pins in the windows
# (ddrc_protect_pins).
proc ddrc_route_clock_nets {nets route_args tag {hold 0} {mode rounds}} {
  variable ::ddrc_clock_route::window_um
  variable ::ddrc_clock_route::access_um
  variable ::ddrc_clock_route::shape_um
  variable ::ddrc_clock_route::region_um
  variable ::ddrc_clock_route::script_dir
  if {![llength $nets]} {
    return
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set start [clock seconds]
  set window [ord::microns_to_dbu $window_um]
  set access [ord::microns_to_dbu $access_um]
  set pads [ddrc_grid_pads]
  set shape_margin [ord::microns_to_dbu $shape_um]
  set work $::env(RESULTS_DIR)/clock_route_$tag
  file mkdir $work

  set state [dict create nets [dict create] untouched {} misses {}]
  set targets [dict create]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 966 "Clock net [$net getName] is routed already and cannot be routed under windows."
    }
    if {![llength [$net getGuides]]} {
      utl::error FLW 971 "Clock net [$net getName] has no guides."
    }
    dict set targets $net 1
  }

  # Every other net keeps its guides aside, routed or not.
  set others {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $targets $net]} {
      lappend others $net
    }
  }
  set hidden [ddrc_hide_guides $others]

  # Regions: the die while no other net but clock nets is routed, else
  # each net's pins' extent and 20 um around it.
  set die [$block getDieArea]
  set trunk [dict create]
  foreach net [ddrc_trunk_nets] {
    dict set trunk $net 1
  }
  set signals_routed 0
  foreach net $others {
    if {[$net getWire] ne "NULL" && ![dict exists $trunk $net]} {
      set signals_routed 1
      break
    }
  }
  if {!$signals_routed} {
    set regions [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  } else {
    set regions {}
    set reach [ord::microns_to_dbu $region_um]
    foreach net $nets {
      set boxes {}
      foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
      }
      foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
      }
      lappend regions [list \
        [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $reach)}] \
        [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $reach)}] \
        [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $reach)}] \
        [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $reach)}]]
    }
  }

  # ROUNDS
  # Two nets whose pin windows overlap or touch are routed in different
  # rounds (clock_windows.py rounds).
  # The pins' windows, as routed below.
  # Each window's group is its cell, or its port.
  set net_windows [dict create]
  set net_groups [dict create]
  foreach net $nets {
    set boxes {}
    set groups {}
    foreach iterm [$net getITerms] {
      lappend boxes [ddrc_pin_window $iterm $window $access $pads]
      lappend groups [ddrc_window_group $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [ddrc_box_line [$bterm getBBox] $window]
      lappend groups [expr {-1 - [$bterm getId]}]
    }
    dict set net_windows $net $boxes
    dict set net_groups $net $groups
  }
  set index 0
  set by_index [dict create]
  set conflict [ord::microns_to_dbu 0.1]
  set channel [open $work/net_windows.txt w]
  foreach net $nets {
    dict set by_index $index $net
    foreach box [dict get $net_windows $net] {
      lassign $box x0 y0 x1 y1
      puts $channel "$index [expr {$x0 - $conflict}] [expr {$y0 - $conflict}] [expr {$x1 + $conflict}] [expr {$y1 + $conflict}]"
    }
    incr index
  }
  close $channel
  if {$mode eq "together"} {
    set rounds [dict create 0 $nets]
    utl::info FLW 968 "[llength $nets] nets in 1 round, with the windows of all nets parted"
  } else {
    utl::info FLW 968 [exec python3 [file join $script_dir clock_windows.py] rounds $work/net_windows.txt $work/rounds.txt]
    set rounds [dict create]
    set channel [open $work/rounds.txt]
    while {[gets $channel line] >= 0} {
      lassign $line index round
      dict lappend rounds $round [dict get $by_index $index]
    }
    close $channel
  }

  foreach round [lsort -integer [dict keys $rounds]] {
    set members [dict get $rounds $round]
    # The other rounds' nets wait with their guides aside too.
    set later {}
    dict for {other others} $rounds {
      if {$other != $round} {
        lappend later {*}$others
      }
    }
    set waiting [ddrc_hide_guides $later]

    # The pins' windows, cut into pieces no longer than the stub. Together,
    # all windows count as one net's, so that clock_windows.py parts the
    # windows of different cells, whatever their nets, and leaves those of
    # one cell's pins whole.
    set channel [open $work/pins_$round.txt w]
    set index 0
    foreach net $members {
      foreach box [dict get $net_windows $net] group [dict get $net_groups $net] {
        if {$mode eq "together"} {
          puts $channel "0 $box $group"
        } else {
          puts $channel "$index $box"
        }
      }
      incr index
    }
    close $channel
    exec python3 [file join $script_dir clock_windows.py] pieces $work/pins_$round.txt $work/pieces_$round.txt
    set channel [open $work/pieces_$round.txt]
    set pieces [split [string trim [read $channel]] \n]
    close $channel

    # One file of windows for each region and layer.
    set channels [dict create]
    for {set index 0} {$index < [llength $regions]} {incr index} {
      foreach layer {met1 met2} {
        dict set channels $index,$layer [open $work/windows_${round}_${index}_$layer.txt w]
      }
    }
    foreach piece $pieces {
      set box [odb::new_Rect {*}$piece]
      foreach index [ddrc_in_regions $box 0 $regions] {
        foreach layer {met1 met2} {
          puts [dict get $channels $index,$layer] $piece
        }
      }
    }
    set shapes [ddrc_routed_windows $channels $regions $shape_margin]
    dict for {key channel} $channels {
      close $channel
    }

    set obstructions {}
    set index 0
    foreach region $regions {
      foreach layer {met1 met2} {
        set cover $work/cover_${round}_${index}_$layer.txt
        exec python3 [file join $script_dir clock_windows.py] cover {*}$region \
          $work/windows_${round}_${index}_$layer.txt $cover
        set channel [open $cover]
        while {[gets $channel line] >= 0} {
          lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$line]
        }
        close $channel
      }
      incr index
    }
    if {$mode eq "together"} {
      set protected [ddrc_protect_pins $pieces $targets]
      utl::info FLW 955 "Clock route $tag: [llength $protected] met1 blockages over other nets' li1 pins in the windows."
      lappend obstructions {*}$protected
    }
    utl::info FLW 972 "Clock route $tag, round $round: [llength $members] nets, $shapes routed shapes and met1 or met2 pins kept open,\
      [llength $obstructions] blockages on met1 and met2 in [llength $regions] regions."

    set arguments [list -output_drc $work/route_drc_$round.rpt]
    foreach {key value} $route_args {
      if {$key ne "-output_drc"} {
        lappend arguments $key $value
      }
    }
    set failed [catch {detailed_route {*}$arguments} message options]

    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    ddrc_restore_guides $waiting
    if {$failed} {
      ddrc_restore_guides $hidden
      return -options $options $message
    }
    set unrouted 0
    set misses 0
    foreach net $members {
      if {[$net getWire] eq "NULL"} {
        incr unrouted
      } elseif {[ddrc_clock_route_misses $net]} {
        incr misses
        dict lappend state misses $net
      }
    }
    utl::info FLW 973 "Clock route $tag, round $round: $unrouted nets unrouted, $misses nets with met1 or met2\
      beyond a pin stub."
    if {[info exists ::env(DDRC_CLOCK_ROUTE_DEBUG)]} {
      write_db $work/round_$round.odb
    }
    if {$hold} {
      set state [ddrc_merge_held $state [ddrc_hold_clock_nets $members]]
    }
  }
  ddrc_restore_guides $hidden

  utl::info FLW 974 "Clock route $tag took [expr {[clock seconds] - $start}] s."
  return $state
}

# PINS OF OTHER NETS
# A clock wire on met1 in a window can lie over a neighbouring cell's li1
# pin, whose net then finds no room for its via pad (the signal route
# around the held clock nets of run s8 ended with 37 such shorts and
# spacing violations). In mode "together" met1 is blocked over every li1
# pin of another net that meets a window, grown by the via pad's overhang
# and the met1 spacing (0.2 um), or not grown where that would meet a pin
# of the nets being routed, and left open where even the pin itself is
# within 0.1 um of one.
namespace eval ddrc_clock_route {
  variable protect_um 0.2
}

proc ddrc_bucket_add {grid_name box tag} {
  upvar $grid_name grid
  lassign $box x0 y0 x1 y1
  for {set gx [expr {$x0 / 10000}]} {$gx <= $x1 / 10000} {incr gx} {
    for {set gy [expr {$y0 / 10000}]} {$gy <= $y1 / 10000} {incr gy} {
      dict lappend grid $gx,$gy [list {*}$box $tag]
    }
  }
}

proc ddrc_bucket_hits {grid box margin} {
  lassign $box x0 y0 x1 y1
  set found {}
  for {set gx [expr {($x0 - $margin) / 10000}]} {$gx <= ($x1 + $margin) / 10000} {incr gx} {
    for {set gy [expr {($y0 - $margin) / 10000}]} {$gy <= ($y1 + $margin) / 10000} {incr gy} {
      if {![dict exists $grid $gx,$gy]} continue
      foreach item [dict get $grid $gx,$gy] {
        lassign $item a0 b0 a1 b1
        if {$a0 < $x1 + $margin && $x0 - $margin < $a1 && $b0 < $y1 + $margin && $y0 - $margin < $b1} {
          lappend found $item
        }
      }
    }
  }
  return $found
}

# A pin's li1 shapes in the block's coordinates.
proc ddrc_li1_pin_boxes {iterm} {
  set inst [$iterm getInst]
  set origin [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "li1"} continue
      set x0 [$geometry xMin]
      set x1 [$geometry xMax]
      set y0 [$geometry yMin]
      set y1 [$geometry yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      if {$orient ni {R0 MX MY R180}} {
        utl::error FLW 939 "Cell [$inst getName] has orientation $orient."
      }
      lappend boxes [list [expr {$x0 + [$origin xMin]}] [expr {$y0 + [$origin yMin]}] \
        [expr {$x1 + [$origin xMin]}] [expr {$y1 + [$origin yMin]}]]
    }
  }
  return $boxes
}

proc ddrc_protect_pins {pieces targets} {
  variable ::ddrc_clock_route::protect_um
  set block [ord::get_db_block]
  set met1 [[[ord::get_db] getTech] findLayer met1]
  set margin [ord::microns_to_dbu $protect_um]
  set near [ord::microns_to_dbu 0.1]
  set windows [dict create]
  foreach piece $pieces {
    ddrc_bucket_add windows $piece piece
  }
  set own [dict create]
  dict for {net _} $targets {
    foreach iterm [$net getITerms] {
      foreach box [ddrc_li1_pin_boxes $iterm] {
        ddrc_bucket_add own $box own
      }
    }
  }
  set obstructions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    if {![llength [ddrc_bucket_hits $windows [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] 0]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $targets $net] || [$iterm getSigType] in {POWER GROUND}} continue
      foreach box [ddrc_li1_pin_boxes $iterm] {
        if {![llength [ddrc_bucket_hits $windows $box $margin]]} continue
        lassign $box x0 y0 x1 y1
        set grown [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        if {[llength [ddrc_bucket_hits $own $grown $near]]} {
          set grown $box
          if {[llength [ddrc_bucket_hits $own $grown $near]]} continue
        }
        lappend obstructions [odb::dbObstruction_create $block $met1 {*}$grown]
      }
    }
  }
  return $obstructions
}

proc ddrc_merge_held {state more} {
  set misses {}
  if {[dict exists $state misses]} {
    set misses [dict get $state misses]
  }
  if {[dict exists $more misses]} {
    lappend misses {*}[dict get $more misses]
  }
  dict create nets [dict merge [dict get $state nets] [dict get $more nets]] \
    untouched [concat [dict get $state untouched] [dict get $more untouched]] misses $misses
}

# Guides set aside: the detailed router routes every net that has guides
# again, wires or not. On the copy above, a whole route of the signal nets
# with the routed clock nets' guides left in place routed those nets again
# as well, and 420 of them failed the clock routing report.
proc ddrc_hide_guides {nets} {
  set saved [dict create]
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides]} {
      dict set saved $net $guides
      $net clearGuides
    }
  }
  return $saved
}

proc ddrc_restore_guides {saved} {
  dict for {net guides} $saved {
    foreach item $guides {
      lassign $item layer via_layer x0 y0 x1 y1 congested jumper term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      if {$jumper} {
        $guide setIsJumper 1
      }
      if {$term} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
}

# HALOS FOR THE SIGNAL ROUTE
# Around the routed clock nets' met3 and met4 shapes, blockages in a ring
# from 0.30 to 0.35 um, so that signal wires, which the router routes
# around the kept clock wires, keep the rule's 0.6 um spacing from them:
# no wire fits inside the ring, and one outside it is at least 0.3 um
# beyond it. Other nets' pins on those layers and 0.3 um around them stay
# open. On the copy above, a route of the signal nets around the kept
# clock wires with the rule on and no halos stopped converging at about
# 3,400 violations, and one with the rule on and the halos began at
# 158,643 violations, three times a whole route's first round: the router
# holds the kept wires to the rule's spacing from the halos too. So the
# rule is lifted from the kept clock nets for the signal route
# (ddrc_lift_rules), the halos stand in for its spacing, and the rule is
# put back at once after it. Returns the blockages.
proc ddrc_clock_halos {nets tag} {
  variable ::ddrc_clock_route::script_dir
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set work $::env(RESULTS_DIR)/clock_route_$tag
  file mkdir $work
  set layers {met3 met4}
  set channels [dict create]
  foreach layer $layers {
    dict set channels $layer,shapes [open $work/halo_shapes_$layer.txt w]
    dict set channels $layer,keep [open $work/halo_keep_$layer.txt w]
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
          ddrc_halo_box [$shape cget -shape] $channels $layers
        }
      }
    }
    # A held net's wires are its special wiring.
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          ddrc_halo_box $box $channels $layers
        }
      }
    }
  }
  # Pins on met3 and met4: the SRAMs' and the ports'.
  set upper_pins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $upper_pins $master]} {
      set pins {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $layers} {
              lappend pins [$mterm getName]
            }
          }
        }
      }
      dict set upper_pins $master [lsort -unique $pins]
    }
    foreach name [dict get $upper_pins $master] {
      set box [[$inst findITerm $name] getBBox]
      foreach layer $layers {
        puts [dict get $channels $layer,keep] [ddrc_box_line $box 0]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach layer $layers {
      puts [dict get $channels $layer,keep] [ddrc_box_line [$bterm getBBox] 0]
    }
  }
  dict for {key channel} $channels {
    close $channel
  }
  set obstructions {}
  foreach layer $layers {
    exec python3 [file join $script_dir clock_windows.py] halo $work/halo_shapes_$layer.txt $work/halo_keep_$layer.txt \
      [ord::microns_to_dbu 0.30] [ord::microns_to_dbu 0.35] $work/halo_$layer.txt
    set channel [open $work/halo_$layer.txt]
    while {[gets $channel line] >= 0} {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$line]
    }
    close $channel
  }
  utl::info FLW 967 "Route $tag: [llength $obstructions] halo blockages around [llength $nets] routed clock nets."
  return $obstructions
}

proc ddrc_halo_box {box channels layers} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    set on [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  } else {
    set on [list [[$box getTechLayer] getName]]
  }
  foreach layer $on {
    if {$layer in $layers} {
      puts [dict get $channels $layer,shapes] [ddrc_box_line $box 0]
    }
  }
}

proc ddrc_lift_rules {nets} {
  set rules [dict create]
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  return $rules
}

proc ddrc_restore_rules {rules} {
  dict for {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}

# HOLDING ROUTED CLOCK NETS
# The detailed router routes again every net that has guides, and around a
# routed net without guides it leaves shorts at via pads that it cannot
# mend (see above). It reads a special net's wiring as fixed shapes and
# never routes such a net. So the routed clock nets are held as special
# nets for each later call of the router: their wires are copied into
# special wiring, the database wires are set aside, the guides are set
# aside and the rule is lifted (the halos stand in for its spacing). Their
# pins are disconnected for the call, because the router fails at the end
# of its run while writing access points for a special net's pins (DRT-0300
# when the database wires were removed, a crash in dbITerm::setAccessPoint
# when they were kept). A disconnected pin is a shape of no net to the
# router, so no other net can touch it. The instances' dont_touch is
# cleared for the call and set again after it.
# Returns what ddrc_release_clock_nets needs to put the nets back.
proc ddrc_hold_clock_nets {nets} {
  set held [dict create]
  set untouched [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      # Left to the next route, with its guides and rule.
      utl::warn FLW 969 "Clock net [$net getName] has no wires to hold."
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set point [$shape cget -point]
          odb::dbSBox_create $swire [$box getTechVia] [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
      }
    }
    set iterms [$net getITerms]
    set record [dict create shapes $shapes rule [$net getNonDefaultRule] wire $wire \
      guides [ddrc_hide_guides [list $net]] iterms $iterms dont_touch [$net isDoNotTouch]]
    # The router rewrites the wires of every net it reads, special ones
    # too, and left the held nets with none; the database wires are
    # detached for the call and attached again afterwards.
    $wire detach
    $net setNonDefaultRule NULL
    $net setDoNotTouch 0
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        dict set untouched $inst 1
        $inst setDoNotTouch 0
      }
      $iterm disconnect
    }
    $net setSpecial
    dict set held $net $record
  }
  return [dict create nets $held untouched [dict keys $untouched]]
}

# Puts held nets back: pins connected, special wiring removed, rule and
# guides restored. A held net whose database wires changed stops the run.
proc ddrc_release_clock_nets {state} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set changed {}
  dict for {net record} [dict get $state nets] {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [dict get $record iterms] {
      $iterm connect $net
    }
    $net setDoNotTouch [dict get $record dont_touch]
    if {[dict get $record rule] ne "NULL"} {
      $net setNonDefaultRule [dict get $record rule]
    }
    ddrc_restore_guides [dict get $record guides]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [dict get $record wire]
    $wire attach $net
    set shapes 0
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
          incr shapes
        }
      }
    }
    if {$shapes != [dict get $record shapes]} {
      lappend changed [$net getName]
    }
  }
  foreach inst [dict get $state untouched] {
    $inst setDoNotTouch 1
  }
  if {[llength $changed]} {
    utl::error FLW 975 "[llength $changed] held clock nets changed their wires: [lrange $changed 0 9]"
  }
}
