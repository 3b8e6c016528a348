# clock insertion delay and skew at the registers, at one corner
source [file join [file dirname [info script]] libraries.tcl]
# Read with the hierarchy and the SPEF as flow/extract.tcl writes it. A flat
# reading of that SPEF gives the same arrivals; a copy with "|" as divider,
# read flat before, lost the gated branches' buffers' parasitics (STA-1648),
# and the skew at SS of the closure build after its ECO round read 119.6 ps
# where it is 123.4 ps (runs/closure_eco.rst).
source [file join [file dirname [info script]] timed_database.tcl]
read_timed_database $::env(CLOCK_ODB)

# Registers and memory clock pins are the sinks. Clock gates are left out,
# since they stand inside the tree.
set limits {clk {400 60} ring_clk {400 60}}
if {[info exists ::env(CLOCK_LIMITS)]} { set limits $::env(CLOCK_LIMITS) }
set failed 0
foreach clock {clk ring_clk} {
  set latencies {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match SDF* $cell]} continue
    if {[get_property $pin clocks] ne $clock && [get_full_name [get_property $pin clocks]] ne $clock} continue
    lappend latencies [get_property $pin arrival_max_rise]
  }
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_name $pin] ni {clk rclk wclk}} continue
      if {[get_full_name [get_property $pin clocks]] ne $clock} continue
      lappend latencies [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $latencies] == 0} {
    puts "$clock: no sinks found"
    exit 1
  }
  set latencies [lsort -real $latencies]
  set low [lindex $latencies 0]
  set high [lindex $latencies end]
  set sum 0.0
  foreach value $latencies { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $latencies]}]
  lassign [dict get $limits $clock] insertion_limit skew_limit
  set skew [expr {$high - $low}]
  set verdict PASS
  if {$high > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%s %s: %d sinks, insertion %.1f to %.1f ps (mean %.1f, limit %d), skew %.1f ps (limit %d) %s" \
    $::env(LIBRARY_CORNER) $clock [llength $latencies] $low $high $mean $insertion_limit $skew $skew_limit $verdict]
}
report_clock_skew -setup
report_clock_skew -hold
if {$failed} { exit 1 }
