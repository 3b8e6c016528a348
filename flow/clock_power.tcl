# Power of a database at TT, by group, with the clock network's share.
# The clock network is the timer's "Clock" group: the cells of the clock
# tree (buffers, clock gates, lockup latches' clock buffers) with the
# switching of the nets that they drive. The registers' and memories' own
# clock-pin power stays in their groups. Every clock toggles at its
# frequency and every clock gate is taken as open, and the data take the
# timer's default activity, so the total is no workload figure; the sign-off's
# power check gives that. The figure serves to compare clock trees by one
# method, on databases of the same stage.
set ::env(LIBRARY_CORNER) TT
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timed_database.tcl]
set source [read_timed_database $::env(POWER_ODB)]

report_power -digits 4
# design_power gives internal, switching, leakage and total power for the
# whole design, then sequential, combinational, clock, macro and pad
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] < 24} {
  puts "clock power: the timer gave [llength $power] figures, not 24"
  exit 1
}
set total [lindex $power 3]
set clock [lindex $power 15]
if {$total <= 0} {
  puts "clock power: total power $total W"
  exit 1
}
puts [format "clock power (%s, TT): clock network %.3f mW of %.3f mW (%.1f%%)" \
  $source [expr {$clock * 1e3}] [expr {$total * 1e3}] [expr {100.0 * $clock / $total}]]
