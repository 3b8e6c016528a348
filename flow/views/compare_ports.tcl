# Port by port, the wrapper's slack (the block as its Liberty cell) against
# the flat block's, at one corner. A port missing on one side, a row that
# does not parse, or a port timed on one side only fails the comparison; the
# differences themselves are a measurement for the integration notes.
set view "wrapper comparison"
source [file join [file dirname [info script]] failures.tcl]
set corner $::env(VIEWS_CORNER)

proc read_rows {file} {
  set rows {}
  set input [open $file]
  gets $input header
  if {$header ne "port,direction,setup_ps,hold_ps"} { failed "$file: header '$header'" }
  while {[gets $input line] >= 0} {
    if {![regexp {^([^,]+),(input|output),(none|-?[0-9.]+),(none|-?[0-9.]+)$} $line -> port direction setup hold]} {
      failed "$file: unparsed row '$line'"
      continue
    }
    dict set rows $port [list $direction $setup $hold]
  }
  close $input
  if {![dict size $rows]} { failed "$file: no rows" }
  return $rows
}
set flat [read_rows $::env(VIEWS_FLAT_CSV)]
set wrapper [read_rows $::env(VIEWS_WRAPPER_CSV)]

# by port group: ports, worst flat and wrapper slack, largest difference and its port
set groups {}
set counts {}
set output [open $::env(VIEWS_COMPARISON) w]
puts $output "# made by flow/views/compare_ports.tcl at $corner: slack in ps, wrapper minus flat"
puts $output "port,direction,setup_flat,setup_wrapper,setup_difference,hold_flat,hold_wrapper,hold_difference"
foreach port [lsort [dict keys $flat]] {
  if {![dict exists $wrapper $port]} { failed "$port is timed flat but missing from the wrapper"; continue }
  lassign [dict get $flat $port] direction flat_setup flat_hold
  lassign [dict get $wrapper $port] -> wrapper_setup wrapper_hold
  regexp {^([a-z]+_)} $port -> group
  set row [list $port $direction]
  foreach check {setup hold} {
    set a [set flat_$check]
    set b [set wrapper_$check]
    if {($a eq "none") != ($b eq "none")} {
      failed "$port $check: flat $a, wrapper $b"
      lappend row $a $b -
      continue
    }
    if {$a eq "none"} { lappend row none none -; continue }
    set difference [expr {$b - $a}]
    lappend row $a $b [format %.1f $difference]
    foreach {key value} [list $check,flat $a $check,wrapper $b] {
      if {![dict exists $groups $group $key] || $value < [dict get $groups $group $key]} { dict set groups $group $key $value }
    }
    if {![dict exists $groups $group $check,difference] || abs($difference) > abs([dict get $groups $group $check,difference])} {
      dict set groups $group $check,difference [format %.1f $difference]
      dict set groups $group $check,port $port
    }
  }
  dict incr counts $group
  puts $output [join $row ,]
}
foreach port [dict keys $wrapper] {
  if {![dict exists $flat $port]} { failed "$port is in the wrapper but not timed flat" }
}
close $output

puts "$corner: group ports, worst setup flat/wrapper, largest setup difference (port), worst hold flat/wrapper, largest hold difference (port)"
dict for {group count} $counts {
  set values [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]
  set line "$corner $group $count"
  foreach check {setup hold} {
    if {[dict exists $values $check,flat]} {
      append line " $check [dict get $values $check,flat]/[dict get $values $check,wrapper] [dict get $values $check,difference] ([dict get $values $check,port])"
    } else {
      append line " $check none"
    }
  }
  puts $line
}
verdict
