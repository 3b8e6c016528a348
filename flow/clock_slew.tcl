# Clock slew at the register and memory clock pins of a routed database, at
# one corner: the sign-off holds it to 60 ps at TT in each mode. Reads
# CLOCK_ODB with its extracted SPEF (the file beside it, or CLOCK_SLEW_SPEF),
# the constraints CLOCK_SLEW_SDC (the functional ones unless given), and
# LIBRARY_CORNER's views. Every pin over CLOCK_SLEW_LIMIT ps (60 unless
# given) is listed with its leaf net and the net's driver.
#
# As a check (make clock-slew), the run fails when any pin is over the limit.
# As the ECO round's probe, CLOCK_SLEW_LIST names a file that takes one Tcl
# list a pin over the limit: slew, register, clock pin, leaf net, and the
# driver's cell and pin, in the database's own names; the run then passes
# whatever it finds. Either way it fails when the parasitics are placement
# estimates, when no sink is found, or when a sink has no slew.
set flow_dir [file dirname [file normalize [info script]]]
cd [file dirname $flow_dir]
source [file join $flow_dir libraries.tcl]
source [file join $flow_dir timed_database.tcl]
set sdc constraints/sanok_csi_func.sdc
if {[info exists ::env(CLOCK_SLEW_SDC)]} { set sdc $::env(CLOCK_SLEW_SDC) }
set spef ""
if {[info exists ::env(CLOCK_SLEW_SPEF)]} { set spef $::env(CLOCK_SLEW_SPEF) }
set limit 60.0
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} { set limit $::env(CLOCK_SLEW_LIMIT) }
set source [read_timed_database $::env(CLOCK_ODB) $sdc $spef]
if {$source ne "SPEF"} {
  puts "clock slew: $::env(CLOCK_ODB) is not routed ($source), so its clock slew is not judged"
  exit 1
}

# the sinks: register clock pins and the memories' clock pins
set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend sinks $pin }
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_name $pin] in {clk rclk wclk}} { lappend sinks $pin }
  }
}
if {[llength $sinks] == 0} {
  puts "clock slew: no sinks found"
  exit 1
}

set worst 0.0
set worst_pin ""
set over {}
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    puts "clock slew: no slew at [get_full_name $pin] ($slew)"
    exit 1
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $pin
  }
  if {$slew > $limit} { lappend over [list $slew $pin] }
}
set over [lsort -real -decreasing -index 0 $over]

set lines {}
foreach entry $over {
  lassign $entry slew pin
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver ""
  foreach member [$net getITerms] {
    if {[$member isOutputSignal]} { set driver $member }
  }
  if {$driver eq ""} {
    puts "clock slew: the net [$net getName] of [get_full_name $pin] has no driver"
    exit 1
  }
  lappend lines [list [format %.3f $slew] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$net getName] [[$driver getInst] getName] [[$driver getMTerm] getName]]
}

set worst_iterm [sta::sta_to_db_pin $worst_pin]
set worst_name [[$worst_iterm getInst] getName]/[[$worst_iterm getMTerm] getName]
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts [format "%s clock slew, %s: %d sinks, worst %.1f ps at %s, %d over %.1f ps %s" \
  $::env(LIBRARY_CORNER) [file tail $sdc] [llength $sinks] $worst $worst_name [llength $over] $limit $verdict]
foreach line [lrange $lines 0 19] { puts "  $line" }
if {[info exists ::env(CLOCK_SLEW_LIST)]} {
  set fh [open $::env(CLOCK_SLEW_LIST) w]
  foreach line $lines { puts $fh $line }
  close $fh
  exit 0
}
if {[llength $over]} { exit 1 }
