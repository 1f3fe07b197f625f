read_liberty $::env(DDRC_CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $::env(DDRC_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

# The mode is read as sign-off reads it, and the derates are taken from the
# timer's own copy of the constraints rather than from the file's text.
set sdc $::env(SDC_CHECK_FILE)
unset -nocomplain ::env(DDRC_SDC_MODE)
read_sdc $sdc
set written [file join $::env(SDC_CHECK_DIR) [file rootname [file tail $sdc]]_written.sdc]
write_sdc $written

# DESIGN-WIDE DERATES
# A line without -cell_delay or -net_delay covers both, and one without
# -clock or -data covers both paths.
set derates [dict create]
set channel [open $written]
while {[gets $channel line] >= 0} {
  if {![string match "set_timing_derate *" $line] || [string match {*\[get_*} $line]} continue
  set words [lrange $line 1 end]
  set value [lindex $words end]
  set kinds [lmap kind {cell_delay net_delay} {expr {"-$kind" in $words ? $kind : [continue]}}]
  if {![llength $kinds]} {
    set kinds {cell_delay net_delay}
  }
  set paths [lmap path {clock data} {expr {"-$path" in $words ? $path : [continue]}}]
  if {![llength $paths]} {
    set paths {clock data}
  }
  set sides [lmap side {early late} {expr {"-$side" in $words ? $side : [continue]}}]
  foreach kind $kinds {
    foreach path $paths {
      foreach side $sides {
        dict set derates "$kind $path $side" $value
      }
    }
  }
}
close $channel

set failures 0
foreach {kind side expected reason} {
  cell_delay late  1.092 "5% OCV with the 4% aging derate"
  cell_delay early 0.95  "5% OCV"
  net_delay  late  1.05  "5% OCV"
  net_delay  early 0.95  "5% OCV"
} {
  foreach path {clock data} {
    set key "$kind $path $side"
    set value [expr {[dict exists $derates $key] ? [dict get $derates $key] : "missing"}]
    if {$value eq "missing" || abs($value - $expected) > 1e-4} {
      puts "FAIL  [file tail $sdc]: $side $kind derate on $path paths is $value, not $expected ($reason)"
      incr failures
    } else {
      puts "ok    [file tail $sdc]: $side $kind derate on $path paths is $value"
    }
  }
}

# PAYLOAD EXCEPTION
# The payload flops are counted here by the timer: a probe clock on the
# output of the payload gate and of each copy of it, and the registers that
# this clock reaches. The max-delay and the hold false path from them into
# ctl_clk must each name exactly these flops.
interp create written_sdc
interp eval written_sdc {
  set exceptions {}
  proc get_cells {args} { return [list cells [lindex $args end]] }
  proc get_pins {args} { return [list pins [lindex $args end]] }
  proc get_ports {args} { return [list ports [lindex $args end]] }
  proc get_clocks {args} { return [list clocks [lindex $args end]] }
  proc exception {command words} {
    set from {}
    set to {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      switch -- [lindex $words $index] {
        -from { set from [lindex $words [incr index]] }
        -to { set to [lindex $words [incr index]] }
      }
    }
    if {$to ne {clocks ctl_clk}} return
    set cells {}
    foreach object [expr {[lindex $from 0] eq "cells" ? [list $from] : $from}] {
      if {[lindex $object 0] ne "cells"} return
      lappend cells {*}[lindex $object 1]
    }
    lappend ::exceptions [list $command $words $cells]
  }
  proc set_max_delay {args} { exception set_max_delay $args }
  proc set_false_path {args} { exception set_false_path $args }
}
set channel [open $written]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
foreach line [split $text \n] {
  if {[regexp {^(set_max_delay|set_false_path)\s} $line]} {
    interp eval written_sdc $line
  }
}

set gate_outputs [get_pins -quiet u_ring/u_payload_gate/*/GCLK]
set payload {}
if {[llength $gate_outputs]} {
  create_generated_clock -name payload_probe -source [get_ports ring_clk] -divide_by 1 $gate_outputs
  set payload [lsort -unique [lmap cell [all_registers -clock payload_probe -cells] {get_full_name $cell}]]
}
if {![llength $payload]} {
  puts "FAIL  [file tail $sdc]: no register is clocked through u_ring/u_payload_gate ([llength $gate_outputs] gate outputs)"
  incr failures
}

foreach {command flag purpose} {
  set_max_delay -ignore_clock_latency "12.5 ns max-delay"
  set_false_path -hold "hold false path"
} {
  set cells {}
  foreach exception [interp eval written_sdc {set exceptions}] {
    lassign $exception name words from
    if {$name eq $command && $flag in $words && [llength $from]} {
      set cells $from
    }
  }
  set missing [lmap cell $payload {expr {$cell in $cells ? [continue] : $cell}}]
  set extra [lmap cell $cells {expr {$cell in $payload ? [continue] : $cell}}]
  if {![llength $payload]} continue
  if {[llength $missing] || [llength $extra]} {
    puts "FAIL  [file tail $sdc]: payload $purpose into ctl_clk covers [expr {[llength $payload] - [llength $missing]}] of [llength $payload] payload flops and [llength $extra] other cells"
    foreach cell [lrange $missing 0 4] {
      puts "      left out: $cell"
    }
    foreach cell [lrange $extra 0 4] {
      puts "      not payload: $cell"
    }
    incr failures
  } else {
    puts "ok    [file tail $sdc]: payload $purpose into ctl_clk covers all [llength $payload] payload flops and nothing else"
  }
}

if {$failures} {
  puts "SDC CHECK FAIL ([file tail $sdc], $failures)"
  exit 1
}
puts "SDC CHECK PASS ([file tail $sdc])"
