source [file join [file dirname [info script]] clock_common.tcl]
source [file join [file dirname [info script]] clock_route.tcl]

set_thread_count $::env(NUM_CORES)
set block_start [clock seconds]

# SESSIONS
# The ECO runs in up to four sessions, each a fresh openroad, because the
# detailed router of one session starts from the markers of its earlier
# calls (a signal route after the clock route's call began with 32,615 of
# them in run s8).
#   repair       repairs, global route, and the clock nets above the leaves
#                routed alone under windows (eco_clock_routed.odb)
#   clock_check  that clock route judged alone by the router's check
#   signals      the signal route and its antenna rounds around the held
#                clock nets, then the slew rounds (eco_signal_routed.odb)
#   finish       the whole route and its slew rounds when the clock route
#                failed its check or the signal route left violations,
#                then fill (6_1_fill.odb)
set session [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : "repair"}]
if {$session ni {repair clock_check signals finish}} {
  utl::error FLW 947 "ECO_SESSION is $session, not one of repair, clock_check, signals or finish."
}

proc eco_step {name} {
  set now [clock seconds]
  if {[info exists ::eco_step_name]} {
    utl::info FLW 980 [format "ECO step %s took %d s." $::eco_step_name [expr {$now - $::eco_step_start}]]
  }
  set ::eco_step_name $name
  set ::eco_step_start $now
}

# CLOCK ROUTE CHECK
# The clock route passes when no marker of drt::check_drc names a clock
# net together with another net, a supply or a pin, when there are no more
# markers within one clock net than on release 1.0's routed database, and
# when no clock net breaks the stub rule or the antenna rule. On release
# 1.0's routed database (final_eco), which sign-off passes, the check finds
# 75 markers: 36 met3 and met4 spacing markers each within one clock net,
# 39 li1 and met1 markers at cells with no clock net, and none between a
# clock net and anything else.
if {$session eq "clock_check"} {
  read_db $::env(ECO_INPUT_ODB)
  set trunk [ddrc_trunk_nets]
  set release_alone 36
  set counts [ddrc_clock_route_markers $trunk $::env(REPORTS_DIR)/eco_clock_check.rpt]
  set misses {}
  foreach net $trunk {
    if {[$net getWire] eq "NULL" || [ddrc_clock_route_misses $net]} {
      lappend misses [$net getName]
    }
  }
  set antennas [ddrc_clock_antenna_nets $trunk $::env(REPORTS_DIR)/eco_clock_antennas.log]
  utl::info FLW 913 [format "Clock route of %d nets: %d markers; on a clock net with another clock net %d, with a signal net or its pin %d, with a supply %d, with an unnamed shape %d, within one clock net %d (release 1.0: %d); %d elsewhere. %d nets unrouted or with met1 or met2 beyond a pin stub, %d clock nets over the antenna ratio." \
    [llength $trunk] [dict get $counts markers] [dict get $counts clock] [dict get $counts signal] [dict get $counts supply] \
    [dict get $counts unnamed] [dict get $counts alone] $release_alone [dict get $counts elsewhere] [llength $misses] [llength $antennas]]
  foreach example [dict get $counts examples] {
    utl::info FLW 913 "Marker: $example"
  }
  if {[llength $misses]} {
    utl::info FLW 913 "Nets beyond a pin stub: [lrange $misses 0 9]"
  }
  if {[llength $antennas]} {
    utl::info FLW 913 "Clock nets over the antenna ratio: [lrange $antennas 0 9]"
  }
  # No clock net found is a failed check, not an empty pass.
  set failed [expr {![llength $trunk] || [dict get $counts clock] + [dict get $counts signal] + [dict get $counts supply]
    + [dict get $counts unnamed] || [dict get $counts alone] > $release_alone || [llength $misses] || [llength $antennas]}]
  if {$failed} {
    utl::info FLW 915 "The clock route fails its check, so the ECO falls back to the whole route of every net."
  } else {
    utl::info FLW 914 "The clock route passes its check and is held for the signal route."
  }
  utl::info FLW 989 [format "ECO clock check finished in %d s." [expr {[clock seconds] - $block_start}]]
  exit
}

# LIBRARIES BY CORNER
# The SRAM views are typical only and are read at every corner, where the
# SDC's instance derates cover them.
eco_step load
set pdk_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $pdk_lib/sky130_fd_sc_hd__${corner}.lib
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# The tree builder escapes the slashes in the names it makes under a kept
# module, and sign-off's parasitics name them plain. Both forms are one
# name to the netlist, so they are written plain here to keep every net
# annotated.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
    incr renamed
  }
}
utl::info FLW 981 "Renamed $renamed objects with escaped slashes."

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# CONSTRAINTS
# The functional constraints as the flow reads them (DDRC_SDC_MODE=flow),
# with scan_en and scan_mode left free, so that hold repair covers the
# shift paths too. Setup then also sees the scan_en paths to the clock
# gates' SCE pins, which sign-off's functional mode holds low.
set ::clock_tree_built 1
source $::env(DDRC_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
set slew_limit 0.75
set slew_judged $slew_limit
# Sign-off's extraction of this very database, one file per corner, when
# its report lists the input's hash. Otherwise the platform's rules give
# one extraction for all corners. The later sessions extract their own
# wires when they judge them.
if {$session ne "repair"} {
  set slew_judged $::env(ECO_SLEW_TARGET)
} elseif {$::env(ECO_SPEF_DIR) ne ""} {
  foreach corner $corners {
    set spef $::env(ECO_SPEF_DIR)/$corner.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
  utl::info FLW 982 "Parasitics from $::env(ECO_SPEF_DIR)."
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORTS_DIR)/eco_input.spef
  foreach corner $corners {
    read_spef -corner $corner $::env(REPORTS_DIR)/eco_input.spef
  }
  utl::info FLW 982 "Parasitics from the platform's extraction rules."

  # The platform's rules are nominal, while sign-off extracts at max RC at
  # ss. On run final's database the antenna diodes that sign-off put at
  # 0.836 ns read 0.731 ns with them, so data slew misses are judged 20%
  # inside the limit (ECO_SLEW_TARGET, 0.60 ns).
  set slew_judged $::env(ECO_SLEW_TARGET)
}

proc eco_slew_misses {} {
  set_max_transition $::slew_judged [current_design]
  set count [sta::max_slew_violation_count]
  set_max_transition $::slew_limit [current_design]
  return $count
}

# Setup is judged and repaired in the functional mode, with scan_en and
# scan_mode held low as sign-off's functional mode holds them: with them
# free, the scan_en paths to the clock gates' SCE pins missed by 0.274 ns
# on run final, which passed sign-off's setup in both modes. Hold is
# judged with them free, so that the shift paths keep their repair.
proc eco_functional {on} {
  set ports [get_ports -quiet {scan_en scan_mode}]
  if {![llength $ports]} {
    return
  }
  if {$on} {
    set_case_analysis 0 $ports
  } else {
    unset_case_analysis $ports
  }
}
proc eco_setup_slack {} {
  eco_functional 1
  set slack [sta::worst_slack_cmd max]
  eco_functional 0
  return $slack
}

proc eco_report {label} {
  utl::info FLW 983 [format "%s: %d slew misses over %.2f ns and %d capacitance violations, functional setup %.3f ns, hold %.3f ns." $label \
    [eco_slew_misses] $::slew_judged [sta::max_capacitance_violation_count] \
    [expr {[eco_setup_slack] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
  foreach corner $::corners {
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3
  }
}

# PLACEMENT RECORD
# Every unchanged cell keeps its place. The new and resized ones are
# legalised around the others, which are LOCKED meanwhile and get their own
# status back after. The pins of every routed net are kept too, so that a
# net that a repair split, merged or extended loses its wires even where
# all its cells kept their places.
proc eco_net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

proc eco_record_placement {} {
  set ::original [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::original [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set ::original_pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set ::original_pins [$net getName] [eco_net_pins $net]
  }
}

proc eco_unchanged {inst} {
  set name [$inst getName]
  if {![dict exists $::original $name]} {
    return 0
  }
  lassign [dict get $::original $name] master location orient status
  expr {$master eq [$inst getMaster] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]}
}

proc eco_legalise {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# SLEW ON THE EXTRACTED WIRES
# repair_design judges a net on its own placement estimate, so a net whose
# extracted slew misses can look clean to it: on run final, 22 antenna
# diodes on one long scan net (0.836 ns at ss) and an output pin 0.8 ns
# behind a buffer far from it. Such a net gets buffers at its loads (at
# the pin for an output port), so that the long wire is their input
# (eco_buffer_at_loads).
proc eco_slew_violators {} {
  set_max_transition $::slew_judged [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set_max_transition $::slew_limit [current_design]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    # The net is the database's flat net at the pin. The timer names a
    # pin's net in the scope of its module (ret_wr_data[41] for a net that
    # the database calls by its top-level name), and in run r11's ECO at
    # 411a050 41 of the 530 nets so named had no database net, so that
    # they were neither resized nor buffered in any round.
    set pin [get_pins -quiet $name]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$pin ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 925 "Slew miss at $name: the pin has no net in the database."
      }
      dict set nets [[$iterm getNet] getName] 1
    } elseif {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      dict set nets [[$bterm getNet] getName] 1
    } else {
      utl::error FLW 925 "Slew miss at $name, which is neither a pin nor a port with a net."
    }
  }
  return [dict keys $nets]
}

# Loads are split into groups whose box is at most ECO_LOAD_SPAN um in
# half-perimeter, by halving the longer side of the box at its median, and
# each group gets a buffer at its middle that drives that group alone. In
# run r11's ECO at 411a050 one buffer at the middle of all loads drove the
# scan-enable nets of the ring's clock gates, whose loads spread over
# 380 by 630 um, and those pins went from 0.71 ns to 1.56 ns. Loads that
# form one group far from the driver get their buffer halfway between the
# driver and the group, so that the driver and the buffer each drive half
# of the long wire; a net whose driver is the strongest of its family and
# drives one buffer far away is split that way round by round. A weak
# driver first gets a strong buffer at its output. These
# buffers are the strongest of their family (ECO_LOAD_BUFFER), since the
# driver that they relieve is the strongest of its own: at 98b1b6e they
# were buf_4, and an output buffer's input behind one, with 20 antenna
# diodes on its net, went from 0.64 ns behind its buf_16 driver to 1.44 ns.
proc eco_load_groups {points span} {
  if {[llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_load_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [eco_load_groups [lrange $sorted $half end] $span]]
}

proc eco_buffer_at_loads {name prefix} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 925 "Net $name has a slew miss but is not in the database."
  }
  set unit [$block getDbUnitsPerMicron]
  # An output port's net gets its buffer at the pin, driving the port.
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    set index [incr ::eco_buffer_count($prefix)]
    insert_buffer -buffer_cell $::env(ECO_DOUT_BUFFER) -net $name -location [list $x $y] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    return 1
  }
  set driver ""
  set strong 0
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set driver $point
      set strong [regexp {__(buf|clkbuf)_(8|12|16)$} [[[$iterm getInst] getMaster] getName]]
    } elseif {[$iterm isInputSignal]} {
      lappend points [concat $point [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  if {![llength $points]} {
    return 0
  }
  set count 0
  # A driver that is not a strong buffer (a register, a gate, a macro pin
  # or an input port, at its family's strongest) gets one at its output
  # that takes every load, and the groups below hang on that buffer's net.
  # At 98b1b6e the registers of the retimer's write data drove the inputs
  # of three to five group buffers over their nets and read up to 1.09 ns
  # there in the fourth round.
  if {!$strong && [llength $driver]} {
    set pins {}
    foreach point $points {
      set pin [get_pins -quiet [lindex $point 2]]
      if {[llength $pin] != 1} {
        utl::error FLW 925 "Load [lindex $point 2] of net $name is not one pin to the timer."
      }
      lappend pins $pin
    }
    set index [incr ::eco_buffer_count($prefix)]
    insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -net $name -load_pins $pins \
      -location [list [expr {[lindex $driver 0] / double($unit)}] [expr {[lindex $driver 1] / double($unit)}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr count
    # The buffer and its net take the driver's module path in their names,
    # so the loads' new net is read from a load.
    set load [$block findITerm [lindex $points 0 2]]
    if {$load eq "NULL" || [$load getNet] eq "NULL" || [[$load getNet] getName] eq $name} {
      utl::error FLW 925 "The buffer at the driver of $name did not take its load [lindex $points 0 2]."
    }
    set name [[$load getNet] getName]
  }
  set span [expr {$::env(ECO_LOAD_SPAN) * $unit}]
  set groups [eco_load_groups $points $span]
  foreach group $groups {
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    if {[llength $groups] == 1 && [llength $driver]} {
      if {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) > $span} {
        set x [expr {($x + [lindex $driver 0]) / 2.0}]
        set y [expr {($y + [lindex $driver 1]) / 2.0}]
      } elseif {$count} {
        # One group near a driver that now has a strong buffer: nothing more.
        break
      }
    }
    set pins {}
    foreach point $group {
      set pin [get_pins -quiet [lindex $point 2]]
      if {[llength $pin] != 1} {
        utl::error FLW 925 "Load [lindex $point 2] of net $name is not one pin to the timer."
      }
      lappend pins $pin
    }
    set index [incr ::eco_buffer_count($prefix)]
    insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -net $name -load_pins $pins \
      -location [list [expr {$x / $unit}] [expr {$y / $unit}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr count
  }
  return $count
}

# The driver of a net takes the strongest cell of its family (same name
# but for the drive number, same pins) that is not barred. Ports, macros,
# untouchable cells and cells on a clock net keep theirs.
proc eco_upsize_driver {name clock_nets} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [dict exists $clock_nets [$other getName]]} {
      return 0
    }
  }
  set master [$driver getMaster]
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family size]} {
    return 0
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  set best_size $size
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" [$candidate getName] -> other]} continue
      if {$other <= $best_size || [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern [$candidate getName]]} {
          set barred 1
        }
      }
      if {$barred} continue
      set best [$candidate getName]
      set best_size $other
    }
  }
  if {$best eq ""} {
    return 0
  }
  replace_cell [$driver getName] $best
  return 1
}

# ROUTING OF CHANGED NETS
# The changed nets lose their wires and guides and get new guides from one
# call of the global router, which routes only the nets without wires and
# leaves the guides of every routed net as they are, so that the detailed
# router meets the same plan as in the run that made the input. On a copy
# of run r11's routed database with 615 nets unrouted, the call guided all
# of them in 4 s and left 667 of 670 sampled routed nets with the same
# guides (the other 3 were among the 615). The incremental mode that this
# replaces took 20 minutes on run r11's ECO and left 72 changed nets
# without a guide, up to 1 mm long, and their boxes of met1 and met2 over
# SRAMs kept 114 shorts through the whole route and stopped the stage. On
# run final_eco, a whole new global route of every net sent four long nets
# (three scan nets) over 1.1 mm of met1 and met2 around the SRAMs, with up
# to 21 antenna diodes each, and sign-off found 75 pins over the slew
# limit (worst 1.164 ns), against one net in run final.
# The router reads the layer ranges and adjustments of the flow's own
# global route stage once the repairs are done: with the resizer at work
# inside an incremental session, it stopped on a negative edge usage
# (GRT-0228).
set eco_script_dir [file dirname [file normalize [info script]]]
proc eco_gcell_floor {value} {
  set pitch [ord::microns_to_dbu 6.9]
  expr {($value / $pitch) * $pitch}
}

proc eco_global_route_changed {label {whole_on_overflow 0}} {
  set block [ord::get_db_block]
  if {![info exists ::eco_global_route_set]} {
    source [file join $::eco_script_dir fastroute.tcl]
    source [file join $::eco_script_dir global_route_setup.tcl]
    set ::eco_global_route_set 1
  }
  eco_legalise

  # The tie cells' padding holds for legalisation only. The antenna rounds'
  # diodes may abut a tie cell (run r11's first slew round stopped on one,
  # DPL-0033 at a conb_1 between two diodes), as fill does in the flow's
  # own stage, and sign-off's DRC judges those sites.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  source [file join $::eco_script_dir tie_padding.tcl]

  set added 0
  set changed {}
  foreach inst [$block getInsts] {
    if {![dict exists $::original [$inst getName]]} {
      incr added
    }
    if {[eco_unchanged $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed $net 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed $net]} continue
    set name [$net getName]
    if {![dict exists $::original_pins $name] || [dict get $::original_pins $name] ne [eco_net_pins $net]} {
      dict set changed $net 1
    }
  }
  utl::info FLW 988 "$label: $added cells added, [dict size $changed] nets changed."
  eco_report "$label, before routing"

  foreach net [dict keys $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  file delete -force $::env(REPORTS_DIR)/eco_congestion.rpt
  global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

  # OVERFLOW OF THE CHANGED NETS
  # The call above can move no routed net, so a changed net that finds no
  # room beside the kept wires is guided through full gcells. In run r13's
  # ECO it left 1,140 overflow markers, 1,042 of them on gcells of no
  # capacity over the second return-buffer SRAM: 40 changed nets in the
  # rows between the die's south edge and that SRAM were guided across it
  # on met1 to met3, and the whole detailed route, which follows the
  # guides, ended at 665 violations, 638 of them shorts with the SRAM
  # (eco_route_drc.rpt). The repair session removes every wire after this
  # call in any case (FLW-0979), so where the call leaves overflow every
  # net loses its wires and guides and gets a whole global route with the
  # flow's own global-route stage's 100 congestion rounds and no overflow
  # allowed, which stops the stage if overflow remains (GRT-0116). The
  # slew rounds route their own changed nets only and keep this call.
  set overflow 0
  if {[file exists $::env(REPORTS_DIR)/eco_congestion.rpt]} {
    set channel [open $::env(REPORTS_DIR)/eco_congestion.rpt]
    set overflow [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  if {$overflow} {
    if {!$whole_on_overflow} {
      utl::warn FLW 929 "$label: the global route of the changed nets left $overflow overflow markers (eco_congestion.rpt)."
    } else {
      utl::warn FLW 929 "$label: the global route of the changed nets left $overflow overflow markers (eco_congestion.rpt), so every net is routed globally again."
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
      }
      set whole_start [clock seconds]
      global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_whole.rpt
      utl::info FLW 929 [format "$label: the whole global route took %d s and left no overflow." [expr {[clock seconds] - $whole_start}]]
    }
  }

  # A new net whose pins all lie in one gcell can be left without a guide:
  # on a test copy of run final two new hold buffer nets had none, the
  # detailed router left them unrouted, and sign-off found them open. Such
  # a net gets the guides that the whole global route gives a local net: li1
  # and met1 over its gcell. A longer net without a guide stops the stage
  # below (FLW-0976), since a box over its pins can cross an SRAM.
  set tech [[ord::get_db] getTech]
  set guided 0
  foreach net [dict keys $changed] {
    if {[llength [$net getGuides]]} continue
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] < 2} continue
    set pitch [ord::microns_to_dbu 6.9]
    set x0 [eco_gcell_floor [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]]
    set y0 [eco_gcell_floor [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]]
    set x1 [expr {[eco_gcell_floor [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] + $pitch}]
    set y1 [expr {[eco_gcell_floor [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]] + $pitch}]
    if {$x1 - $x0 > $pitch || $y1 - $y0 > $pitch} continue
    set li1 [$tech findLayer li1]
    set met1 [$tech findLayer met1]
    set guide [odb::dbGuide_create $net $li1 $met1 [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $guide setIsConnectedToTerm 1
    odb::dbGuide_create $net $met1 $li1 [odb::new_Rect $x0 $y0 $x1 $y1] 0
    incr guided
  }
  utl::info FLW 977 "$label: $guided changed nets in one gcell with no guide from the global route get guides over it."
  eco_report "$label, after global routing"

  set unguided {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getGuides]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    utl::error FLW 976 "[llength $unguided] nets have no guides: [lrange $unguided 0 9]"
  }
  return $changed
}

# DETAILED ROUTE
# The detailed router stops with DRT-1231 on a pin that pin access left
# without an access point while its net keeps old wires (four pins in the
# first full pass, two in run final's ECO), and refused kept wires of a few
# nets as non-orthogonal (DRT-1010) in earlier ECOs. Such nets lose their
# wires, keep their guides, and the router starts again. The messages name
# the pins and nets only in the log.
# A route that ends with violations stops the stage, unless judge is 0,
# when the count is returned. A held clock net's via or stub on its own
# pin, which is disconnected for the call, is a short, spacing or area
# marker with that net as its only net, and the pin as its only other
# source if any. Such markers are counted apart, since the pin is the
# net's own once it is connected again.
set eco_held_names [dict create]
set eco_held_pins [dict create]
proc eco_route_violations {judge} {
  set file [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set text [read $file]
  close $file
  set count 0
  set own 0
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set nets {}
    set others 0
    foreach item [regexp -all -inline {\S+} $sources] {
      set name [string map {\\ ""} [string range $item [expr {[string first : $item] + 1}] end]]
      if {[string match net:* $item]} {
        lappend nets $name
      } elseif {![string match iterm:* $item] || ![dict exists $::eco_held_pins $name]} {
        incr others
      }
    }
    if {[llength $nets] == 1 && !$others && [dict exists $::eco_held_names [lindex $nets 0]]} {
      incr own
    } else {
      incr count
    }
  }
  if {$count + $own != [regexp -all -line {^violation type:} $text]} {
    utl::error FLW 995 "eco_route_drc.rpt has violations without sources."
  }
  if {$own} {
    utl::info FLW 995 "$own violations between held clock nets and their own pins are left aside."
  }
  if {$count && $judge} {
    utl::error FLW 998 "Detailed routing left $count violations (eco_route_drc.rpt)."
  }
  return $count
}

proc eco_detailed_route {arguments {judge 1}} {
  set block [ord::get_db_block]
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    if {![catch {detailed_route {*}$arguments} message]} {
      return [eco_route_violations $judge]
    }
    if {![string match *DRT-1231* $message] && ![string match *DRT-1010* $message]} {
      error $message
    }
    set file [open $log]
    set text [read $file]
    close $file
    set stranded {}
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
      # The database keeps the escapes of the names' brackets.
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [file dirname [string map {\\ ""} $pin]]]
      }
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [file tail $pin]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        lappend stranded [$iterm getNet]
      }
    }
    foreach {line name} [regexp -all -inline -line {DRT-1010\] Unsupported non-orthogonal wire .* on net (\S+)$} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend stranded $net
      }
    }
    set stranded [lsort -unique $stranded]
    if {![llength $stranded]} {
      error $message
    }
    utl::warn FLW 990 "[llength $stranded] nets on pins without an access point or with non-orthogonal wires lose their wires."
    foreach net $stranded {
      odb::dbWire_destroy [$net getWire]
    }
  }
  error "detailed routing stopped eight times on pins without access points or on non-orthogonal wires"
}

# ANTENNAS
# Rerouted long nets can break the antenna rule again, so repair and
# route again up to five times. Three rounds left one violation on run
# final's ECO (197, 16 and 1 nets), and the flow's own routing took four.
# A whole route that ends with violations gets up to two more calls of the
# router, which start from its wires, while the count falls: in run r11's
# ECO the whole route stood at 198 met1 and met2 shorts after 39 of its 64
# iterations, falling by about a tenth an iteration, while each antenna
# round's call, which also starts from the wires, began at a tenth of a
# fresh route's markers and ended at none. The stage stops on any left.
proc eco_route_until_clean {arguments} {
  set left [eco_detailed_route $arguments 0]
  set again_args [lreplace $arguments [expr {[lsearch $arguments -droute_end_iter] + 1}] \
    [expr {[lsearch $arguments -droute_end_iter] + 1}] 30]
  for {set again 1} {$left && $again <= 2} {incr again} {
    utl::warn FLW 978 "The detailed route left $left violations, so the router runs again from its wires (call $again of 2)."
    set before $left
    set left [eco_detailed_route $again_args 0]
    if {$left >= $before} break
  }
  if {$left} {
    utl::error FLW 998 "Detailed routing left $left violations (eco_route_drc.rpt)."
  }
}

# The antenna repair reroutes its diodes' nets with the global router, and
# without -allow_congestion it marks their guides congested whenever the
# global route of the session ended with overflow; the detailed router then
# refuses every guide (DRT-0352). The global route of a slew round's changed
# nets allows congestion (one overflow in run r11's first slew round, at a
# pin in a gcell without capacity), the detailed route of that round ended
# at 0 violations, and the antenna repair after it stopped the ECO at
# 76109e7 on DRT-0352. The repair therefore allows congestion as the global
# route does; the flow's global-route stage calls it the same way, and the
# detailed route that follows is judged as any other.
proc eco_route_whole {arguments} {
  eco_route_until_clean $arguments
  for {set round 0} {$round < 5} {incr round} {
    set repaired [repair_antennas -iterations 1 -allow_congestion]
    if {!$repaired} break
    eco_route_until_clean $arguments
  }
}

# SIGNAL ROUTE AROUND THE HELD CLOCK NETS
# The clock nets above the leaves are held as special nets
# (ddrc_hold_clock_nets), with halos around their met3 and met4 wires for
# the rule's spacing, while the signal nets are routed, and diodes go on
# the signal nets only, because a held net's pins are disconnected and no
# antenna round sees them. The clock nets' own protection is the tree's
# diodes. Returns the violations left besides those at the held nets' own
# pins, or stops the stage on them when judge is set.
proc eco_route_around_clock {arguments judge} {
  set trunk [ddrc_trunk_nets]
  set held [ddrc_hold_clock_nets $trunk]
  set halos [ddrc_clock_halos $trunk eco_signals]
  dict for {net record} [dict get $held nets] {
    dict set ::eco_held_names [string map {\\ ""} [$net getName]] 1
    foreach iterm [dict get $record iterms] {
      dict set ::eco_held_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
    }
  }
  set left [eco_detailed_route $arguments $judge]
  utl::info FLW 919 "The signal route left $left violations besides those at the held nets' own pins."
  for {set round 0} {$round < 5 && !$left} {incr round} {
    set repaired [repair_antennas -iterations 1 -allow_congestion]
    if {!$repaired} break
    set left [eco_detailed_route $arguments $judge]
    utl::info FLW 919 "Antenna round $round: the route left $left violations besides those at the held nets' own pins."
  }
  set ::eco_held_names [dict create]
  set ::eco_held_pins [dict create]
  foreach halo $halos {
    odb::dbObstruction_destroy $halo
  }
  ddrc_release_clock_nets $held
  return $left
}

proc eco_clock_misses {label} {
  set nets [ddrc_trunk_nets]
  set misses {}
  foreach net $nets {
    if {[ddrc_clock_route_misses $net]} {
      lappend misses [$net getName]
    }
  }
  utl::info FLW 919 "$label: [llength $misses] of [llength $nets] clock nets with met1 or met2 beyond a pin stub: [lrange $misses 0 9]"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
# The markers at the held nets' own pins never clear, so the router runs to
# its last round when there are any.
set held_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 30 -verbose 1]

# A clock net over the antenna ratio after its route is a miss of the
# tree's diodes and is reported, never repaired with a diode here.
proc eco_antenna_check {label} {
  set nets [ddrc_clock_antenna_nets [ddrc_trunk_nets] $::env(REPORTS_DIR)/eco_antennas.log]
  if {[llength $nets]} {
    utl::warn FLW 916 "$label: [llength $nets] clock nets over the antenna ratio, left to the tree's diodes: [lrange $nets 0 9]"
  }
}

# A net with two or more pins and no wire is open, and the detailed router
# does not count it as a violation.
proc eco_open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    utl::error FLW 999 "[llength $open] nets have no wires: [lrange $open 0 9]"
  }
}

# ANTENNA LEFTOVERS
# The antenna repair adds no diode to a net that has diodes and still
# breaks the rule (GRT-0243), and a diode helps only if the route joins it
# to the gate at or below the layer over the ratio. In run r11's ECO at
# 76109e7 the whole route left one such pin after its five antenna rounds:
# u_write_buffer/_21554_/A1 (mux2_1, gate area 0.126 um2), with a met1 side
# area ratio of 824 against 400. Its net runs 132 um on met1, which the
# global route put there, and the detailed router joined both the driver
# and the net's nine diodes, 13 to 18 um from the pin, through met2, so at
# met1 the gate sees the run with no diffusion. A gate pin still over the
# rule after a route gets a buffer of its own at the pin
# (ECO_ANTENNA_BUFFER), whose input gate area (buf_8: 0.7425 um2) takes
# the run at about a sixth of the ratio, and the buffer drives the pin over
# a few microns. The slew rounds do this with their other repairs, and any
# such pin left after the last round is named with them (FLW-0918). Pins on
# clock nets are left to the tree's diodes and reported (FLW-0916).
proc eco_antenna_pins {clock_nets} {
  set report $::env(REPORTS_DIR)/eco_signal_antennas.log
  file delete $report
  set count [check_antennas -report_file $report]
  set pins [dict create]
  set violated 0
  if {[file exists $report]} {
    set channel [open $report]
    set net ""
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^Net: (\S+)} $line -> net]} {
        set pin ""
      }
      regexp {^\s+Pin:\s+(\S+)} $line -> pin
      if {[string match *VIOLATED* $line]} {
        if {$net eq "" || $pin eq ""} {
          utl::error FLW 923 "Antenna report line without a net or pin: $line"
        }
        incr violated
        if {![dict exists $clock_nets [string map {\\ ""} $net]] && ![dict exists $clock_nets $net]} {
          dict set pins $pin $net
        }
      }
    }
    close $channel
  }
  if {![string is integer -strict $count]} {
    utl::error FLW 923 "check_antennas gave no count: '$count'."
  }
  if {$count > 0 && !$violated} {
    utl::error FLW 923 "check_antennas found $count violations, but $report names none."
  }
  return $pins
}

proc eco_buffer_antenna_pin {pin net prefix} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [string map {\\ ""} $pin]]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm $pin]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 923 "Antenna pin $pin is not in the database."
  }
  set box [$iterm getBBox]
  set unit [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  set index [incr ::eco_buffer_count($prefix)]
  insert_buffer -buffer_cell $::env(ECO_ANTENNA_BUFFER) -net [[$iterm getNet] getName] \
    -load_pins [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] \
    -location [list $x $y] -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
  return 1
}

# SLEW ON THE ROUTED WIRES
# The slew rounds and their legalisation are in eco_slew.tcl, which the
# hash of the routed state (eco_routed.odb) leaves out, so that a change
# there starts again from that state (flow/eco.mk).
source [file join $::eco_script_dir eco_slew.tcl]

if {$session eq "repair"} {
eco_report "Input"

# A database with nothing to repair passes through unchanged, fill and all.
if {[eco_slew_misses] == 0 && [sta::max_capacitance_violation_count] == 0 &&
    [eco_setup_slack] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  utl::info FLW 994 "Nothing to repair: the routed database is kept as it is."
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  eco_step done
  utl::info FLW 989 [format "ECO finished in %d s." [expr {[clock seconds] - $block_start}]]
  exit
}

eco_record_placement
remove_fillers
est::set_parasitics_src placement


# SRAM READ PORT LOADS
# The dout1 wires run from the macros' top edge to the output registers,
# and the longest of them load their pins at up to three times the
# Liberty's limit. Each pin over its limit less the margin gets a buffer
# at the pin.
eco_step dout1
set cap_margin 0.2
set dout_buffer $::env(ECO_DOUT_BUFFER)
set dout_count 0
foreach pin [get_pins */u_macro/dout1*] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  sta::redirect_string_begin
  report_check_types -max_capacitance -net $net -digits 5
  set check [sta::redirect_string_end]
  if {![regexp -line {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $check -> limit load]} continue
  if {$load < $limit * (1.0 - $cap_margin)} continue
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set loads [lmap other [get_pins -of_objects $net -filter "direction == input"] {get_full_name $other}]
  insert_buffer -buffer_cell $dout_buffer -net [get_full_name $net] -load_pins $loads -location [list $x $y] \
    -buffer_name eco_dout_[incr dout_count] -net_name eco_dout_net_$dout_count
}
utl::info FLW 984 "Buffered $dout_count SRAM dout1 pins."

# SLEW AND CAPACITANCE
# The checks read the extracted parasitics, while the resizer's own
# estimate follows the placement. A net that routing sent round an SRAM
# row looks short to that estimate and keeps its slew, so such nets lose
# their wires and are routed afresh. The resizer's global-route estimate
# is not used, because it replaces the extracted parasitics of every net.
eco_step repair_design
set slew_margin 15
repair_design -slew_margin $slew_margin -cap_margin [expr {int($cap_margin * 100)}]
eco_report "After repair_design"

set slew_count 0
foreach name [eco_slew_violators] {
  incr slew_count [eco_buffer_at_loads $name eco_slew]
}
utl::info FLW 996 "Nets over the slew limit on their extracted wires get $slew_count buffers at their loads."

# OUTPUT PINS FAR FROM THEIR DRIVERS
# The placer and the repairs moved some output buffers far into the core
# (778 um from dfi_wrdata_p3[22] in run closing). The wire's resistance
# between driver and pin then adds a delay that grows with the chip's load,
# which the block's Liberty model leaves out, and its slew can miss. An
# output whose only load is its pin and whose driver sits over 100 um away
# gets a buffer at the pin.
set port_count 0
set unit [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {[llength $drivers] != 1 || $loads || [llength [$net getBTerms]] != 1} continue
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set driver [[lindex $drivers 0] getBBox]
  set distance [expr {(abs(([$driver xMin] + [$driver xMax]) / 2 - $px) + abs(([$driver yMin] + [$driver yMax]) / 2 - $py)) / double($unit)}]
  if {$distance <= 100.0} continue
  insert_buffer -buffer_cell $::env(ECO_DOUT_BUFFER) -net [$net getName] \
    -location [list [expr {$px / double($unit)}] [expr {$py / double($unit)}]] \
    -buffer_name eco_port_[incr port_count] -net_name eco_port_net_$port_count
}
utl::info FLW 997 "$port_count output pins over 100 um from their drivers get a buffer at the pin."
eco_report "After slew buffers"

set slew_target [expr {0.75 * (100 - $slew_margin) / 100.0}]
set detoured 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[get_property [sta::find_pin [$iterm getName]] slew_max] > $slew_target} {
      odb::dbWire_destroy [$net getWire]
      incr detoured
      break
    }
  }
}
utl::info FLW 985 "$detoured nets over $slew_target ns lose their wires and are routed again."

# HOLD AT THE SRAM INPUTS
# The SRAM clock pins are reached up to 0.4 ns after the write-buffer
# registers and their view is typical only, so some input pins miss hold
# at every corner. A delay cell goes in at each such pin, one a round,
# until the pin meets the margin. Their setup slack is many nanoseconds.
eco_step hold
set hold_margin $::env(ECO_HOLD_MARGIN)
set delay_cell $::env(ECO_HOLD_CELL)
set delay_count 0
set sram_inputs [get_pins -quiet {*/u_macro/din0* */u_macro/addr0* */u_macro/addr1* */u_macro/wmask0* \
  */u_macro/csb0 */u_macro/csb1 */u_macro/web0}]
for {set round 0} {$round < 4} {incr round} {
  set inserted 0
  foreach pin $sram_inputs {
    if {[get_property $pin slack_min] >= $hold_margin} continue
    if {[get_property $pin slack_max] < 2.0} {
      utl::warn FLW 986 "[get_full_name $pin] misses hold with under 2 ns of setup slack and is left."
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set net [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins [get_full_name $pin] -location [list $x $y] \
      -buffer_name eco_hold_[incr delay_count] -net_name eco_hold_net_$delay_count
    incr inserted
  }
  utl::info FLW 987 "Hold round $round: $inserted delay cells at SRAM input pins."
  if {!$inserted} break
}

# Misses elsewhere (scan inputs at ff) go to the resizer, with a smaller
# margin, because those paths keep their extracted wires.
repair_timing -hold -hold_margin $::env(ECO_REPAIR_HOLD_MARGIN) -skip_buffer_removal
eco_report "After hold repair"

# SETUP
eco_step setup
if {[eco_setup_slack] < 0} {
  eco_functional 1
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning
  eco_functional 0
  eco_report "After setup repair"
}

# LEGALISATION AND GLOBAL ROUTE
eco_step legalise
eco_global_route_changed "Repairs" 1

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
utl::info FLW 979 "$unrouted nets lose their wires for the whole detailed route."

# CLOCK NETS FIRST
# The clock nets above the leaf buffers are routed first and alone, all in
# one call, under met1/met2 windows at their pins (clock_route.tcl, mode
# "together"). The windows of different cells are parted where they meet,
# so that no net runs on met1 or met2 from one cell's window into
# another's, while the windows of one cell's pins stay whole, so that a
# clock gate's or buffer's side-by-side input and output keep their
# access. met1 is blocked over the other nets' li1 pins in the windows, so
# that the signal route finds their access free. The route's own report
# counts shorts against the windows' blockages, which are removed after
# the call, so the route is judged in the next session.
eco_step clock_route
ddrc_route_clock_nets [ddrc_trunk_nets] {-droute_end_iter 30 -verbose 1} eco 0 together
write_db $::env(RESULTS_DIR)/eco_clock_routed.odb
eco_step done
utl::info FLW 989 [format "ECO repair session finished in %d s." [expr {[clock seconds] - $block_start}]]
exit
}

if {$session eq "signals"} {
eco_step detailed_route
set left [eco_route_around_clock $held_args 0]
set channel [open $::env(RESULTS_DIR)/eco_signal_route_left.txt w]
puts $channel $left
close $channel

# The slew rounds run in this session, on the route that it made: read
# back in a later session, the router refused the wires of two port nets
# of a test design as non-orthogonal (DRT-1010), and its second call after
# that left every net broken.
if {!$left} {
  eco_clock_misses "Clock route"
  eco_antenna_check "After routing"
  eco_open_nets
  eco_slew_rounds 0
}
write_db $::env(RESULTS_DIR)/eco_signal_routed.odb
eco_step done
utl::info FLW 989 [format "ECO signal session finished in %d s." [expr {[clock seconds] - $block_start}]]
exit
}

# WHOLE ROUTE OR THE HELD ONE
# The route around the held clock nets is kept when it left no violation.
# When the clock route failed its check (ECO_WHOLE_ROUTE=1) or the signal
# route left violations, every wire is removed and the whole route of
# release 1.0's ECO runs instead, with its antenna rounds: the route of
# every net from the held route's wires, with the clock nets connected and
# their rule on, stayed at 4,470 violations in run s8.
set whole_route [expr {[info exists ::env(ECO_WHOLE_ROUTE)] && $::env(ECO_WHOLE_ROUTE) eq "1"}]
if {!$whole_route} {
  set channel [open $::env(RESULTS_DIR)/eco_signal_route_left.txt]
  set left [string trim [read $channel]]
  close $channel
  if {![string is integer -strict $left]} {
    utl::error FLW 947 "eco_signal_route_left.txt holds no count: '$left'."
  }
  if {$left} {
    utl::warn FLW 919 "The signal route left $left violations, so every net is routed again from its guides."
    set whole_route 1
  }
} else {
  utl::info FLW 919 "The clock route failed its check, so every net is routed again from its guides."
}
# The routed state is kept with the hash of every input but eco_slew.tcl
# (ECO_ROUTE_HASH, flow/eco.mk), so that a failure further on can be read,
# and the slew rounds started again, without routing again. With
# ECO_RESUME=1 the session reads that state (ECO_INPUT_ODB) in place of
# the clock route and goes on from the route's own checks.
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) eq "1"}]
if {$whole_route && (![info exists ::env(ECO_ROUTE_HASH)] || ![regexp {^[0-9a-f]{64}$} $::env(ECO_ROUTE_HASH)])} {
  utl::error FLW 947 "ECO_ROUTE_HASH holds no hash for the routed state."
}
if {$resume} {
  if {!$whole_route} {
    utl::error FLW 947 "ECO_RESUME is set for a route that is not the whole route."
  }
  utl::info FLW 919 "The whole route of an earlier session with the same inputs is read back ($::env(ECO_INPUT_ODB))."
} elseif {$whole_route} {
  eco_step detailed_route
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  eco_route_whole $route_args
  eco_clock_misses "Clock route"
  write_db $::env(RESULTS_DIR)/eco_routed.odb
  set channel [open $::env(RESULTS_DIR)/eco_routed.sha256 w]
  puts $channel $::env(ECO_ROUTE_HASH)
  close $channel
}
if {$whole_route} {
  if {$resume} {
    eco_step detailed_route
    eco_clock_misses "Clock route"
  }
  eco_antenna_check "After routing"
  eco_open_nets
  eco_slew_rounds 1
} else {
  utl::info FLW 919 "The route around the held clock nets left no violation and is kept, with its slew rounds."
}

# FILL AND SUPPLIES
eco_step fill
# The tie cells' padding is a rule for legalisation. Fill goes into the free
# sites beside them too, as in the flow's own fill stage, where the padding
# is not set, and the placement check would count those as padding misses.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
eco_step done
utl::info FLW 989 [format "ECO finished in %d s." [expr {[clock seconds] - $block_start}]]
