# SLEW ON THE ROUTED WIRES
# The routed result is judged on its own wires with the platform's
# extraction rules, at ECO_SLEW_TARGET, as for an input without sign-off's
# parasitics. The drivers of the nets with pins over it take their
# family's strongest cell, or, where they have it already, the net gets
# buffers at its loads. The changed nets are routed again and judged
# again, up to ECO_SLEW_ROUNDS rounds. Each repair can move a miss to the
# net before it (a larger driver loads its input) or to the buffer's input:
# in run r11's ECO at 411a050 the rounds found 4,794, 1,248 and 408 pins
# (530, 186 and 102 nets), and five rounds leave room for that chain.
# Clock nets are not repaired here; their pins over the target are named.
# Hold is judged on the same wires in each round, since the repairs before
# routing are judged on estimates for the nets that they change: in run
# r11's ECO the reset pins of the return buffer's first slice met removal
# at +0.020 ns after hold repair and read -0.256 ns after legalisation and
# the incremental global route. A hold miss gets the resizer's hold repair
# at ECO_REPAIR_HOLD_MARGIN, and its nets are routed again in the round.
# Setup is judged on the same wires in the functional mode. Each round's
# buffers lengthen some paths: at 98b1b6e, setup on the functional mode
# fell from +0.535 ns on the whole route to -0.079 ns before the fifth
# round's route. Where it is under ECO_SETUP_MARGIN, the resizer's setup
# repair runs in the round to that margin. The margin is the gap between
# the platform's extraction and sign-off's on one routed database: run
# r15's finished route read -0.22 ns on the first and -0.429 ns on the
# second. That repair sizes cells and swaps pins, and inserts no buffer:
# on a routed design the resizer builds its buffer trees on the global
# router's state, and on the gcd test copy its first buffer move stopped
# the session with a segmentation fault there (grt getPinGridPositions).
# What the rounds leave (pins over the target, hold or setup under their
# margins, gate pins over the antenna rule) is named with its figures
# (FLW-0918) and the stage writes its database, so that the sign-off
# command judges slew, timing and antennas on its own parasitics and lists
# any miss.
# SETTINGS
# The rounds' settings are read when the session starts, so that a missing
# one stops it at once rather than after its route (flow/eco.mk passes
# them).
foreach setting {ECO_SLEW_TARGET ECO_SLEW_ROUNDS ECO_SETUP_MARGIN ECO_UNLOCK_SPAN ECO_REPAIR_HOLD_MARGIN
    ECO_ANTENNA_BUFFER ECO_LOAD_SPAN ECO_LOAD_BUFFER} {
  if {![info exists ::env($setting)] || ![string length $::env($setting)]} {
    utl::error FLW 947 "$setting is not set; the slew rounds need it (flow/eco.mk)."
  }
}
# READ-BACK ROUTE
# A session that resumes from the kept whole route (ECO_RESUME=1) reads
# it from the database. Read back, the detailed router refuses a path that
# starts at a point with an extension, reading it as a diagonal piece
# (DRT-1010): in run r12's first resumed session it stopped eight times on
# 229 nets, 96 to 2 a call, every one of them among the 2,517 nets whose
# wires hold such a point. Those nets are routed again in the first slew
# round: they lose their wires after the round has judged them and before
# its repairs. The resizer takes the parasitics of a design whose every
# net is routed from the global router's incremental state, which a
# resumed session has not built: on a routed copy of the platform's gcd
# example, a resumed round whose repairs added no net stopped with a
# segmentation fault in the global router when the setup repair resized
# its first cell. On that copy the resumed round's detailed route then
# stopped with seven nets broken (DRT-0206, "pin not visited"), so a
# resumed session is not known to finish; the ECO from its start routes
# and runs its rounds in one session.
set eco_readback_nets {}
if {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) eq "1"} {
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        lappend eco_readback_nets [$net getName]
        break
      }
    }
  }
  utl::info FLW 927 "[llength $eco_readback_nets] read-back nets have paths that start at an extended point; the first slew round routes them again."
}

# LEGALISATION OF A ROUND
# With every unchanged cell locked, the new and resized cells of a round
# need free gaps of their own width nearby. In run r12's ECO the first
# round's 694 cells left 8 unplaced (DPL-0036): buffers of 8 to 16 drive
# from the retimer's write-data registers in the strip under the second
# return-buffer SRAM, where the rows between the die's edge and the macro
# hold 73% of cells and diodes, and no locked gap within the search was
# wide enough. The placer names such cells only in the log (DPL-0035). The
# unchanged cells within ECO_UNLOCK_SPAN um of them are then left free
# too, and the legalisation runs again, with the span doubled each time,
# up to three times. The cells so moved change the nets on their pins,
# which the round routes again. The global route that follows legalises
# once more, which leaves a legal placement where it is.
proc eco_legalise_widening {label} {
  set block [ord::get_db_block]
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set span [ord::microns_to_dbu $::env(ECO_UNLOCK_SPAN)]
  set freed [dict create]
  for {set attempt 0} {1} {incr attempt} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $freed [$inst getName]]} continue
      if {[eco_unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {!$failed} {
      if {$attempt} {
        utl::info FLW 926 "$label: legalised with [dict size $freed] unchanged cells left free near the cells that found no place."
      }
      return
    }
    if {![string match *DPL-0036* $message] || $attempt == 3} {
      error $message
    }
    set file [open $log]
    set text [read $file]
    close $file
    # Only the names after the last DPL-0034 belong to this call.
    set last [string last {DPL-0034} $text]
    set unplaced {}
    foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} [string range $text $last end]] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 926 "$label: the placer named $name, which the database does not hold."
      }
      lappend unplaced $inst
    }
    if {![llength $unplaced]} {
      utl::error FLW 926 "$label: legalisation failed and the log names no cell: $message"
    }
    set before [dict size $freed]
    foreach inst $unplaced {
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $span}]
      set y0 [expr {[$box yMin] - $span}]
      set x1 [expr {[$box xMax] + $span}]
      set y1 [expr {[$box yMax] + $span}]
      foreach other [$block getInsts] {
        if {[$other getPlacementStatus] ne "PLACED" || ![eco_unchanged $other]} continue
        set near [$other getBBox]
        if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
        dict set freed [$other getName] 1
      }
    }
    utl::warn FLW 926 [format "%s: %d cells found no place with the unchanged cells locked; %d unchanged cells within %.0f um of them are left free (attempt %d)." \
      $label [llength $unplaced] [expr {[dict size $freed] - $before}] [ord::dbu_to_microns $span] [expr {$attempt + 1}]]
    set span [expr {$span * 2}]
  }
}

proc eco_rounds_left {rounds misses clocked hold setup antenna} {
  utl::warn FLW 918 [format "After %d rounds of repair: %d nets with %d pins over %s ns (%d of them clock nets), functional setup %.3f ns (margin %s ns), hold %.3f ns, %d gate pins over the antenna rule. The database is written, and sign-off judges these on its own parasitics: %s" \
    $rounds [llength $misses] [eco_slew_misses] $::slew_judged [llength $clocked] [expr {$setup * 1e9}] $::env(ECO_SETUP_MARGIN) \
    [expr {$hold * 1e9}] [dict size $antenna] [join [lrange [concat $misses [dict keys $antenna]] 0 9]]]
}

proc eco_slew_rounds {whole_route} {
  eco_step judge
  define_process_corner -ext_model_index 0 X
  # The global router's critical-net mode (on by default) estimates
  # parasitics from the global route when the route meets congestion.
  # Once that estimate is made, the resizer stops on EST-0104
  # ("inconsistent parasitics state") at its first edit after an
  # extraction is read into the timer, as each round does. The rounds'
  # global routes of their changed nets therefore order nets without
  # timing (a probe on run r15's whole route: the next round's edits
  # stopped without this setting and passed with it; runs/r15.rst).
  grt::set_critical_nets_percentage 0
  set clock_nets [dict create]
  foreach port {ctl_clk ring_clk} {
    dict for {net parent} [ddrc_clock_nets $port] {
      dict set clock_nets [$net getName] 1
    }
  }
  set slew_rounds $::env(ECO_SLEW_ROUNDS)
  set setup_margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-9}]
  for {set round 0} {1} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(REPORTS_DIR)/eco_routed.spef
    foreach corner $::corners {
      read_spef -corner $corner $::env(REPORTS_DIR)/eco_routed.spef
    }
    eco_report "Slew round $round, extracted"
    set misses [eco_slew_violators]
    set hold [sta::worst_slack_cmd min]
    set setup [eco_setup_slack]
    set antenna [eco_antenna_pins $clock_nets]
    if {[dict size $antenna]} {
      utl::info FLW 923 "Slew round $round: [dict size $antenna] gate pins on signal nets over the antenna rule: [lrange [dict keys $antenna] 0 9]"
    }
    if {![llength $misses] && $hold >= 0 && $setup >= $setup_margin && ![dict size $antenna]} {
      utl::info FLW 917 [format "No pin over %s ns, hold %.3f ns and functional setup %.3f ns after %d rounds of repair." \
        $::slew_judged [expr {$hold * 1e9}] [expr {$setup * 1e9}] $round]
      return
    }
    set_max_transition $::slew_judged [current_design]
    report_check_types -max_slew -violators -digits 3
    set_max_transition $::slew_limit [current_design]
    set clocked {}
    set repairable {}
    foreach name $misses {
      if {[dict exists $clock_nets $name]} {
        lappend clocked $name
      } else {
        lappend repairable $name
      }
    }
    if {[llength $clocked]} {
      utl::warn FLW 918 "Slew round $round: [llength $clocked] clock nets have pins over $::slew_judged ns, which the ECO does not repair: [lrange $clocked 0 9]"
    }
    if {$round == $slew_rounds} {
      eco_rounds_left $round $misses $clocked $hold $setup $antenna
      return
    }

    set readback [expr {[info exists ::eco_readback_nets] ? [llength $::eco_readback_nets] : 0}]
    if {$readback} {
      foreach name $::eco_readback_nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      utl::info FLW 927 "Slew round $round: [llength $::eco_readback_nets] read-back nets with extended path starts lose their wires."
      set ::eco_readback_nets {}
    }
    eco_record_placement
    set resized 0
    set buffered 0
    set split 0
    set untouched {}
    foreach name $repairable {
      if {[eco_upsize_driver $name $clock_nets]} {
        incr resized
      } else {
        set added [eco_buffer_at_loads $name eco_judge_$round]
        if {$added} {
          incr split
          incr buffered $added
        } else {
          lappend untouched $name
        }
      }
    }
    utl::info FLW 917 "Slew round $round: [llength $repairable] nets over $::slew_judged ns, $resized drivers resized, $buffered buffers at the loads of $split nets, [llength $untouched] nets left as they are: [lrange $untouched 0 9]"
    set antenna_buffers 0
    dict for {pin net} $antenna {
      incr antenna_buffers [eco_buffer_antenna_pin $pin $net eco_antenna_$round]
    }
    if {$antenna_buffers} {
      utl::info FLW 923 "Slew round $round: $antenna_buffers buffers ($::env(ECO_ANTENNA_BUFFER)) at gate pins over the antenna rule."
    }
    if {!$resized && !$buffered && !$antenna_buffers && $hold >= 0 && $setup >= $setup_margin && !$readback} {
      utl::warn FLW 918 "Slew round $round: none of the [llength $repairable] nets over $::slew_judged ns can be resized or buffered, and nothing else is to be repaired."
      eco_rounds_left $round $misses $clocked $hold $setup $antenna
      return
    }
    est::set_parasitics_src placement
    if {$hold < 0} {
      repair_timing -hold -hold_margin $::env(ECO_REPAIR_HOLD_MARGIN) -skip_buffer_removal
      utl::info FLW 991 [format "Slew round %d: hold was %.3f ns on the routed wires and is %.3f ns after the resizer's hold repair." \
        $round [expr {$hold * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
    }
    if {$setup < $setup_margin} {
      eco_functional 1
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal -skip_gate_cloning
      eco_functional 0
      utl::info FLW 918 [format "Slew round %d: functional setup was %.3f ns on the routed wires and is %.3f ns after the resizer's setup repair to a margin of %s ns." \
        $round [expr {$setup * 1e9}] [expr {[eco_setup_slack] * 1e9}] $::env(ECO_SETUP_MARGIN)]
    }
    eco_legalise_widening "Slew round $round"
    eco_global_route_changed "Slew round $round"
    if {$whole_route} {
      eco_route_whole $::route_args
    } else {
      eco_route_around_clock $::held_args 1
    }
    eco_antenna_check "Slew round $round"
  }
}
