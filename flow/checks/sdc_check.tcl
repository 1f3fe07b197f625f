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
if {$failures} {
  puts "SDC CHECK FAIL ([file tail $sdc], $failures)"
  exit 1
}
puts "SDC CHECK PASS ([file tail $sdc])"
