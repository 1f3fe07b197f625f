# SLEW ON THE ROUTED WIRES
# The routed result is judged on its own wires with the platform's
# extraction rules, at ECO_SLEW_TARGET, as for an input without sign-off's
# parasitics. The drivers of the nets with pins over it take their
# family's strongest cell, or, where they have it already, the net gets a
# buffers at its loads. The changed nets are routed again and judged
# again, up to ECO_SLEW_ROUNDS rounds, and misses left after them stop the
# stage, so that none reaches sign-off. Each repair can move a miss to the
# net before it (a larger driver loads its input) or to the buffer's input:
# in run r11's ECO at 411a050 the rounds found 4,794, 1,248 and 408 pins
# (530, 186 and 102 nets), a fourth round was due to stop the stage, and
# five rounds leave room for that chain. Clock nets are not repaired here, so a miss on
# one stops the stage at once.
# Hold is judged on the same wires in each round, since the repairs before
# routing are judged on estimates for the nets that they change: in run
# r11's ECO the reset pins of the return buffer's first slice met removal
# at +0.020 ns after hold repair and read -0.256 ns after legalisation and
# the incremental global route. A hold miss gets the resizer's hold repair
# at ECO_REPAIR_HOLD_MARGIN, and its nets are routed again in the round.
# READ-BACK ROUTE
# A session that resumes from the kept whole route (ECO_RESUME=1) reads
# it from the database. Read back, the detailed router refuses a path that
# starts at a point with an extension, reading it as a diagonal piece
# (DRT-1010): in run r12's first resumed session it stopped eight times on
# 229 nets, 96 to 2 a call, every one of them among the 2,517 nets whose
# wires hold such a point. Those nets are routed again in the first slew
# round, after the round has judged their wires.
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

proc eco_slew_rounds {whole_route} {
  eco_step judge
  define_process_corner -ext_model_index 0 X
  set clock_nets [dict create]
  foreach port {ctl_clk ring_clk} {
    dict for {net parent} [ddrc_clock_nets $port] {
      dict set clock_nets [$net getName] 1
    }
  }
  set slew_rounds $::env(ECO_SLEW_ROUNDS)
  for {set round 0} {1} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(REPORTS_DIR)/eco_routed.spef
    foreach corner $::corners {
      read_spef -corner $corner $::env(REPORTS_DIR)/eco_routed.spef
    }
    eco_report "Slew round $round, extracted"
    set misses [eco_slew_violators]
    set hold [sta::worst_slack_cmd min]
    # The rounds' buffers lengthen some paths, and the rounds do not repair
    # setup, so a setup miss on the routed wires stops the stage (at
    # 98b1b6e, setup on the functional mode fell to +0.156 ns before the
    # fourth round's route, from +0.535 ns on the whole route).
    set setup [eco_setup_slack]
    if {$setup < 0} {
      utl::error FLW 918 [format "Functional setup is %.3f ns on the routed wires in slew round %d." [expr {$setup * 1e9}] $round]
    }
    set antenna [eco_antenna_pins $clock_nets]
    if {[dict size $antenna]} {
      utl::info FLW 923 "Slew round $round: [dict size $antenna] gate pins on signal nets over the antenna rule: [lrange [dict keys $antenna] 0 9]"
    }
    if {![llength $misses] && $hold >= 0 && ![dict size $antenna]} break
    set_max_transition $::slew_judged [current_design]
    report_check_types -max_slew -violators -digits 3
    set_max_transition $::slew_limit [current_design]
    set clocked {}
    foreach name $misses {
      if {[dict exists $clock_nets $name]} {
        lappend clocked $name
      }
    }
    if {[llength $clocked]} {
      utl::error FLW 918 "[llength $clocked] clock nets have pins over $::slew_judged ns, which the ECO does not repair: [lrange $clocked 0 9]"
    }
    if {$round == $slew_rounds} {
      utl::error FLW 918 [format "%d nets still have pins over %s ns, hold is at %.3f ns and %d gate pins are over the antenna rule, after %d rounds of repair: %s" \
        [llength $misses] $::slew_judged [expr {$hold * 1e9}] [dict size $antenna] $slew_rounds \
        [lrange [concat $misses [dict keys $antenna]] 0 9]]
    }

    eco_record_placement
    set resized 0
    set buffered 0
    set split 0
    set untouched {}
    foreach name $misses {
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
    utl::info FLW 917 "Slew round $round: [llength $misses] nets over $::slew_judged ns, $resized drivers resized, $buffered buffers at the loads of $split nets, [llength $untouched] nets left as they are: [lrange $untouched 0 9]"
    set antenna_buffers 0
    dict for {pin net} $antenna {
      incr antenna_buffers [eco_buffer_antenna_pin $pin $net eco_antenna_$round]
    }
    if {$antenna_buffers} {
      utl::info FLW 923 "Slew round $round: $antenna_buffers buffers ($::env(ECO_ANTENNA_BUFFER)) at gate pins over the antenna rule."
    }
    if {[llength $misses] && !$resized && !$buffered} {
      utl::error FLW 918 "None of the [llength $misses] nets over $::slew_judged ns can be resized or buffered: [lrange $misses 0 9]"
    }
    if {$hold < 0} {
      est::set_parasitics_src placement
      repair_timing -hold -hold_margin $::env(ECO_REPAIR_HOLD_MARGIN) -skip_buffer_removal
      utl::info FLW 991 [format "Slew round %d: hold was %.3f ns on the routed wires and is %.3f ns after the resizer's hold repair." \
        $round [expr {$hold * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
    }
    eco_legalise_widening "Slew round $round"
    if {[info exists ::eco_readback_nets] && [llength $::eco_readback_nets]} {
      foreach name $::eco_readback_nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      utl::info FLW 927 "Slew round $round: [llength $::eco_readback_nets] read-back nets with extended path starts lose their wires."
      set ::eco_readback_nets {}
    }
    eco_global_route_changed "Slew round $round"
    if {$whole_route} {
      eco_route_whole $::route_args
    } else {
      eco_route_around_clock $::held_args 1
    }
    eco_antenna_check "Slew round $round"
  }
  utl::info FLW 917 "No pin over $::slew_judged ns and no hold miss after $round rounds of slew and hold repair."
}

