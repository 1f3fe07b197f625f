# The SDC runs in a child interpreter whose SDC commands only record their
# words, so its procedures, variables and mode test run as in the timer.
lassign $argv source_sdc output
set options [lrange $argv 2 end]

set reference_file ""
set transitions_file ""
set drop_drivers 0
set drop_derates 0
set ports_only 0
set drop_exceptions 0
for {set index 0} {$index < [llength $options]} {incr index} {
  switch -- [lindex $options $index] {
    --reference { set reference_file [lindex $options [incr index]] }
    --transitions { set transitions_file [lindex $options [incr index]] }
    --drop-drivers { set drop_drivers 1 }
    --drop-derates { set drop_derates 1 }
    --ports-only { set ports_only 1 }
    --drop-exceptions { set drop_exceptions 1 }
    default { error "view_sdc: unknown option [lindex $options $index]" }
  }
}

# CLOCK REFERENCES
# Lines of the form: reference CLOCK PIN, deviation CLOCK CORNER PIN_NS MEAN_NS,
# registers GATES CELL
set references [dict create]
set deviations [dict create]
set gated [dict create]
if {$reference_file ne ""} {
  set channel [open $reference_file]
  while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
      reference { dict set references [lindex $line 1] [lindex $line 2] }
      deviation {
        lassign $line - clock corner pin_time mean_time
        dict lappend deviations $clock [expr {abs($pin_time - $mean_time)}]
      }
      registers { dict lappend gated [lindex $line 1] [lindex $line 2] }
    }
  }
  close $channel
}

set channel [open $source_sdc]
set source_lines [split [read $channel] \n]
close $channel

# Prose above a source line or a test of the environment describes how the
# flow reads the file and is left out. Section labels stay.
set dropped {}
for {set line 0} {$line < [llength $source_lines]} {incr line} {
  set text [string trim [lindex $source_lines $line]]
  if {![regexp {^source\s} $text] && ![string match {*::env(*} $text]} continue
  for {set above [expr {$line - 1}]} {$above >= 0} {incr above -1} {
    set comment [string trim [lindex $source_lines $above]]
    if {![string match "#*" $comment] || [regexp {^# [A-Z0-9][A-Z0-9 ,.%]*$} $comment]} break
    lappend dropped $above
  }
}

# RECORDING
set objects [dict create]
set records {}
set clock_line -1
set propagated 0

proc word {value} {
  if {[dict exists $::objects $value]} {
    return [lindex [dict get $::objects $value] 1]
  }
  if {[regexp {^[-A-Za-z0-9_.*/:+]+$} $value]} {
    return $value
  }
  if {[info complete "{$value}"] && ![string match {*@object*} $value]} {
    return "{$value}"
  }
  error "view_sdc: cannot write the word '$value'"
}

proc object {kind args} {
  set token "@object[dict size $::objects]@"
  dict set ::objects $token [list $kind "\[[join [concat $kind [lmap arg $args {word $arg}]]]\]"]
  return $token
}

# The line of the SDC that the command comes from: the innermost frame in
# the file outside a procedure body, so a procedure's commands take the line
# of its call.
proc source_line {} {
  set line -1
  set depth [sdc eval {info frame}]
  for {set level 1} {$level <= $depth} {incr level} {
    set frame [sdc eval [list info frame $level]]
    if {[dict exists $frame proc]} break
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq [file normalize $::source_sdc]} {
      set line [expr {[dict get $frame line] - 1}]
    }
  }
  return $line
}

proc internal {words} {
  foreach value $words {
    if {[dict exists $::objects $value] && [lindex [dict get $::objects $value] 0] in {get_pins get_cells get_nets get_lib_cells unresolved}} {
      return 1
    }
  }
  return 0
}

proc record {command args} {
  set line [source_line]
  if {$command in {create_clock set_clock_uncertainty}} {
    set ::clock_line $line
  } elseif {!$::propagated && $::clock_line >= 0} {
    lappend ::records [list $::clock_line comment "The clocks are propagated through the built tree."]
    lappend ::records [list $::clock_line command "set_propagated_clock \[all_clocks\]"]
    set ::propagated 1
  }

  if {$command eq "set_driving_cell" && $::drop_drivers} {
    lappend ::records [list $line comment "The port driver is left out, so that no arc of the model counts it. Its slew at each data input is kept."]
    if {$::transitions_file ne ""} {
      set channel [open $::transitions_file]
      foreach text [split [string trim [read $channel]] \n] {
        lappend ::records [list $line command $text]
      }
      close $channel
    }
    return
  }
  if {$command eq "set_timing_derate" && $::drop_derates} return
  if {$command in {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing}
      && $::drop_exceptions} return
  if {$::ports_only && [internal $args]} return
  foreach value $args {
    if {[dict exists $::objects $value] && [lindex [dict get $::objects $value] 0] eq "unresolved"} {
      error "view_sdc: no reference file names the registers under [lindex [dict get $::objects $value] 1]"
    }
  }

  lappend ::records [list $line command [join [concat $command [lmap arg $args {word $arg}]]]]
}

proc reference {clock} {
  set line [source_line]
  if {$::reference_file eq ""} {
    return [list -clock $clock]
  }
  if {![dict exists $::references $clock]} {
    error "view_sdc: [file tail $::reference_file] gives no reference register for $clock"
  }
  set pin [dict get $::references $clock]
  set worst [format %.1f [expr {1000 * [tcl::mathfunc::max {*}[dict get $::deviations $clock]]}]]
  lappend ::records [list $line comment "$clock budgets count from the clock arrival at $pin, the register nearest the mean arrival at every corner (within $worst ps)."]
  return [list -clock $clock -reference_pin [object get_pins $pin]]
}

# The SDC walks the clock tree for the registers under a gate, which the
# hand-off SDC cannot do, so it names the registers that the reference
# session found on the final netlist.
proc gated {gates} {
  set token "@object[dict size $::objects]@"
  if {$::reference_file eq ""} {
    dict set ::objects $token [list unresolved $gates]
    return $token
  }
  if {![dict exists $::gated $gates]} {
    error "view_sdc: [file tail $::reference_file] names no registers under $gates"
  }
  set names [join [dict get $::gated $gates] "\n  "]
  dict set ::objects $token [list get_cells "\[get_cells {\n  $names\n}\]"]
  return $token
}

proc define {name arguments body} {
  if {$name ne "ddrc_gated_registers"} {
    sdc eval [list tcl_proc $name $arguments $body]
  }
}

proc helper {path} {
  if {[file tail $path] ne "sdc.tcl" || [file tail [file dirname $path]] ne "signoff"} {
    error "view_sdc: the SDC sources $path, which the hand-off cannot carry"
  }
}

# CHILD INTERPRETER
interp create sdc
unset -nocomplain ::env(DDRC_SDC_MODE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
    all_clocks all_registers current_design} {
  interp alias sdc $command {} object $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_case_analysis set_timing_derate
    set_max_transition set_max_capacitance set_max_fanout set_driving_cell set_input_transition
    set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_clock_gating_check set_sense group_path} {
  interp alias sdc $command {} record $command
}
interp alias sdc at_mean_arrival {} reference
interp alias sdc ddrc_gated_registers {} gated
sdc eval {rename proc tcl_proc}
interp alias sdc proc {} define
sdc eval {rename source tcl_source}
interp alias sdc source {} helper
sdc eval [list tcl_source $source_sdc]

# WRITING
set lines {}
lappend lines "# Generated by flow/scripts/view_sdc.tcl from [file tail $source_sdc]."
set written -1
proc flush_comments {until} {
  for {set line [expr {$::written + 1}]} {$line < $until} {incr line} {
    set text [string trim [lindex $::source_lines $line]]
    if {$line in $::dropped} continue
    if {[string match "#*" $text]} {
      lappend ::lines $text
    } elseif {$text eq "" && [lindex $::lines end] ne ""} {
      lappend ::lines ""
    }
  }
  if {$until - 1 > $::written} {
    set ::written [expr {$until - 1}]
  }
}

foreach entry $records {
  lassign $entry line kind text
  flush_comments $line
  if {$kind eq "comment"} {
    lappend lines "# $text"
  } else {
    lappend lines $text
  }
  if {$line > $written} {
    set written $line
  }
}
flush_comments [llength $source_lines]
while {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}

set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "view_sdc: [llength $records] lines from [file tail $source_sdc] to [file tail $output]"
