source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(CHECK_ODB)
source $platform/setRC.tcl
set mode $::env(CHECK_MODE)
set block [ord::get_db_block]

set failures 0
proc failed {message} {
  incr ::failures
  puts "FAIL $message"
}

# Each query in the constraints must find something. The commands are
# wrapped in this session only, so the constraints stay plain SDC.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
read_sdc constraints/sanok_csi_$mode.sdc
foreach query $unmatched { failed "$mode constraints: '$query' matches nothing" }

# Unconstrained endpoints, unclocked registers, ports without delays and
# loops. In shift, an ICG whose SE is held at 1 passes no clock edge in
# OpenSTA, so its registers read as unclocked and only func is judged here.
if {$mode eq "func" && ![check_setup -verbose]} {
  failed "check_setup is not clean"
}

# slack at placement, for the run record
if {$mode eq "func"} {
  estimate_parasitics -placement
  report_wns
  report_tns
  report_worst_slack -min
}

if {$mode eq "func"} {
  # memories: fixed, inside the core, clear of each other
  set core [$block getCoreArea]
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories $inst }
  }
  foreach inst $memories {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { failed "[$inst getName] is not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { failed "[$inst getName] is in [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      failed "[$inst getName] lies outside the core"
    }
    foreach other $memories {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        failed "[$inst getName] overlaps [$other getName]"
      }
    }
  }

  # Legal placement of every cell, once the detailed placer has run.
  if {$::env(CHECK_LEGAL)} {
    if {[catch {check_placement -verbose} message]} { failed "check_placement: $message" }
  }

  # supply pins: each on a net of its kind, and each net a connected grid
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {!$open} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        incr open
      }
    }
  }
  if {$open} { failed "$open supply pins are not connected" }

  # M8 and M9 carry no resistance in the platform, so the grid check gets the
  # extraction rules' values to avoid PSM-0021.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  # Before legalization no cell sits on a rail, so only the grid itself is judged.
  set scope [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$scope -error_file $::env(CHECK_DIR)/$net.grid.rpt} message]} {
      failed "check_power_grid $net: $message"
    }
  }
}

if {$failures} { utl::error FLW 930 "$failures checks failed in $mode mode" }
puts "checks pass in $mode mode"
