source [file join [file dirname [info script]] clock_common.tcl]
set odb $::env(STUDY_ODB)
set spef_dir $::env(STUDY_SPEF)
set slack_floor $::env(STUDY_SLACK)
set slew_cap $::env(STUDY_SLEW)
set pdk_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $pdk_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $::env(STUDY_MACRO_LIBS) { read_liberty $lib }
read_db $odb
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}
read_sdc $::env(STUDY_SDC)
set_propagated_clock [all_clocks]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_dir/ss_100C_1v60.spef] 1]
read_spef $spef_dir/ss_100C_1v60.spef
sta::set_path_divider /
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_max_transition 0.75 [current_design]
proc area {m} { expr {[$m getWidth] * [$m getHeight] / 1e6} }
proc total_area {} {
  set t 0
  foreach inst [[ord::get_db_block] getInsts] {
    set n [[$inst getMaster] getName]
    if {[string match *fill* $n] || [string match *decap* $n]} continue
    set t [expr {$t + [area [$inst getMaster]]}]
  }
  return $t
}
set core $::env(STUDY_CORE)
set before [total_area]
puts [format "before: %.0f um2 (%.3f%%), setup %.3f ns, slew misses %d" $before [expr {100*$before/$core}] [expr {[sta::worst_slack_cmd max]*1e9}] [sta::max_slew_violation_count]]

set clock_nets [dict create]
foreach port {ctl_clk ring_clk} {
  dict for {net parent} [ddrc_clock_nets $port] { dict set clock_nets [$net getName] 1 }
}
# DRIVE LADDERS
set ladder [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach m [$lib getMasters] {
    if {[regexp {^(sky130_fd_sc_hd__.*)_([0-9]+)$} [$m getName] -> fam n]} {
      dict lappend ladder $fam [list $n [$m getName] [area $m]]
    }
  }
}
dict for {fam list} $ladder { dict set ladder $fam [lsort -integer -index 0 $list] }
set dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_bleeder_1 sky130_fd_sc_hd__lpflow_clkbufkapwr_1 sky130_fd_sc_hd__lpflow_clkinvkapwr_1 sky130_fd_sc_hd__lpflow_decapkapwr_12 sky130_fd_sc_hd__lpflow_inputiso0n_1 sky130_fd_sc_hd__lpflow_inputiso0p_1 sky130_fd_sc_hd__lpflow_inputiso1n_1 sky130_fd_sc_hd__lpflow_inputiso1p_1 sky130_fd_sc_hd__lpflow_inputisolatch_1 sky130_fd_sc_hd__lpflow_isobufsrc_1 sky130_fd_sc_hd__lpflow_isobufsrckapwr_16}
if {[info exists ::env(DONT_USE_CELLS)]} { set dont_use $::env(DONT_USE_CELLS) }
proc barred {name} { foreach p $::dont_use { if {[string match $p $name]} {return 1} }; return 0 }

# CANDIDATES
# Clock cells, port drivers, macros and physical cells keep their size.
set candidates {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock] || [$inst isDoNotTouch]} continue
  if {![regexp {^(sky130_fd_sc_hd__.*)_([0-9]+)$} [$m getName] -> fam n]} continue
  if {[string match *tap* $fam] || [string match *diode* $fam] || [string match *fill* $fam] || [string match *decap* $fam] || [string match *conb* $fam]} continue
  set skip 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $clock_nets [$net getName]] || [llength [$net getBTerms]]} { set skip 1; break }
  }
  if {$skip} continue
  set smaller {}
  foreach e [dict get $ladder $fam] {
    lassign $e k name a
    if {$k < $n && ![barred $name]} { lappend smaller $e }
  }
  if {![llength $smaller]} continue
  lappend candidates [list $inst [lreverse $smaller]]
}
puts "candidates [llength $candidates]"
# ONE STEP DOWN AT A TIME
# A step is kept while every output keeps STUDY_SLACK of setup slack and no
# pin of the cell's nets goes over STUDY_SLEW. sta::worst_slack_cmd read
# -55 ns after the changes while report_checks found every group met, so
# the result is read from report_checks.
set saved 0; set changed 0; set tried 0
set t0 [clock seconds]
foreach c $candidates {
  lassign $c inst smaller
  set outs {}
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { lappend outs [sta::find_pin [$iterm getName]] } }
  if {![llength $outs]} continue
  set worst 1e9
  foreach p $outs { set s [get_property $p slack_max]; if {$s ne "INF" && $s < $worst} { set worst $s } }
  if {$worst < $slack_floor + 0.2} continue
  set original [[$inst getMaster] getName]
  set oa [area [$inst getMaster]]
  set kept $original
  foreach e $smaller {
    lassign $e k name a
    incr tried
    replace_cell [$inst getName] $name
    set ok 1
    foreach p $outs {
      set s [get_property $p slack_max]
      if {$s ne "INF" && $s < $slack_floor} { set ok 0 }
      set net [get_nets -of_objects $p]
      foreach lp [get_pins -of_objects $net] {
        if {[get_property $lp slew_max] > $slew_cap} { set ok 0 }
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[get_property [sta::find_pin [$iterm getName]] slew_max] > $slew_cap} { set ok 0 }
    }
    if {!$ok} { replace_cell [$inst getName] $kept; break }
    set kept $name
  }
  if {$kept ne $original} {
    incr changed
    set saved [expr {$saved + $oa - [area [[ord::get_db] findMaster $kept]]}]
  }
}
set after [total_area]
puts [format "downsized %d cells (%d tries, %d s), saved %.0f um2; after: %.0f um2 (%.3f%%), setup %.3f ns, slew misses %d" $changed $tried [expr {[clock seconds]-$t0}] $saved $after [expr {100*$after/$core}] [expr {[sta::worst_slack_cmd max]*1e9}] [sta::max_slew_violation_count]]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -format full -digits 3
set_max_transition 0.6 [current_design]
puts "pins over 0.6 ns: [sta::max_slew_violation_count]"

