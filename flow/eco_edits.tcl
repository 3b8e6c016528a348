# The edits of the ECO round, which flow/eco.tcl sources with every placed
# cell locked. An edit names cells of one routed database, and a name that is
# missing stops the round, so a list can't pass silently on another route.
# Each group says which sign-off item it serves and what the timing of the
# routed database, with its extracted parasitics and the new nets still
# without wires, read before and after.

proc eco_cell {name} {
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    utl::error FLW 962 "ECO edit: cell $name not found once in the routed database"
  }
  return $cells
}
proc eco_swap {name master} {
  set cell [eco_cell $name]
  set from [get_property $cell ref_name]
  # only the threshold flavour changes, so the footprint and pins stay
  if {[regsub {_(L|SL)$} $from {} ] ne [regsub {_(L|SL)$} $master {}]} {
    utl::error FLW 963 "ECO edit: $name is $from, not a flavour of $master"
  }
  replace_cell $cell $master
}
# the loads of a driver pin's net, all or those of the named cells
proc eco_loads {driver {cells {}}} {
  set net [get_nets -of_objects [get_pins $driver]]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {[llength $cells] == 0 || [get_full_name [get_cells -of_objects $pin]] in $cells} {
      lappend loads $pin
    }
  }
  if {[llength $cells] && [llength $loads] != [llength $cells]} {
    utl::error FLW 964 "ECO edit: not every named cell is a load of $driver"
  }
  return [list $net $loads]
}

# Release 1.0's edits (81 threshold-flavour swaps and three clock buffers,
# runs/closure_eco.rst and runs/closure_eco2.rst) named cells of its route and
# served its tree's skew, clock slew and hold. The planned tree and the trim
# of flow/clock_trim.tcl take their place, so no list names cells.
#
# The clk tree's last balance, on the routed parasitics, by threshold flavour
# alone (flow/clock_balance.tcl with its wiring edits off), so no wire
# changes. The tree was balanced on the global route's estimate, which
# foretold the routed arrivals with a residual of -15.1 to +10.4 ps about its
# fitted line; on the route of aff70ea the registers read 303.1 to 365.5 ps
# at SS (62.4 ps against the 60 ps target), and in a scratch session on that
# database and its extraction seven swaps took the clock pins to 303.8 to
# 359.8 ps (55.9 ps) and setup at SS from +2.4 to +7.0 ps
# (runs/clock_balance.rst). The window is the target's 60 ps less 4 ps, with
# 3 ps of guard for a swap's own step. The hold decision below is taken
# after it, on the swapped tree.
set ::eco_balance_width 56.0
set ::eco_balance_ceiling 398.0
set ::eco_balance_guard 3.0
source [file join [file dirname [info script]] clock_balance.tcl]

# Setup at SS to release 1.1's target of +10 ps, by threshold flavour alone.
# On the worst path below the target, every low-threshold cell of the data
# path (the launching register left out) that has a super-low-threshold twin
# takes it; a round that does not better the worst setup slack is taken back,
# and the step stops there. No wire changes, and the hold decision below sees
# the result.
set ::eco_setup_target 10.0
set ::eco_setup_rounds 20
proc eco_setup_swaps {} {
  set swapped 0
  set start [expr {[sta::worst_slack_cmd max] * 1e12}]
  for {set round 0} {$round < $::eco_setup_rounds} {incr round} {
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    if {$worst >= $::eco_setup_target} break
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    # the path end is read before any swap: a swap rebuilds the timing graph
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set points [get_property $path_end points]
    # the path's first point is the launching register's clock pin or a port
    set launch [get_cells -quiet -of_objects [get_property [lindex $points 0] pin]]
    if {[llength $launch]} { set launch [get_full_name $launch] }
    # the cells are chosen from the path before any of them is swapped
    set changed {}
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {$cell eq $launch} continue
      set from [get_property [get_cells $cell] ref_name]
      if {![regexp {^(.*)_L$} $from -> base]} continue
      if {[llength [get_lib_cells -quiet */${base}_SL]] == 0} continue
      lappend changed [list $cell $from ${base}_SL]
    }
    foreach change $changed {
      replace_cell [get_cells [lindex $change 0]] [lindex $change 2]
    }
    set after [expr {[sta::worst_slack_cmd max] * 1e12}]
    if {[llength $changed] == 0 || $after <= $worst} {
      foreach change $changed {
        replace_cell [get_cells [lindex $change 0]] [lindex $change 1]
      }
      break
    }
    incr swapped [llength $changed]
    utl::info FLW 908 [format "setup swaps, round %d: worst setup slack %.1f to %.1f ps at %s, %d cells: %s" \
      $round $worst $after $endpoint [llength $changed] \
      [join [lmap change $changed {lindex $change 0}] {, }]]
  }
  utl::info FLW 907 [format "setup swaps: %d cells to the super-low threshold, worst setup slack %.1f to %.1f ps (target %.1f ps)" \
    $swapped $start [expr {[sta::worst_slack_cmd max] * 1e12}] $::eco_setup_target]
}

proc eco_swaps {} {
  proc eco_balance_parasitics {} {}
  clock_balance::run $::eco_balance_width $::eco_balance_ceiling $::eco_balance_guard 10 eco_balance_parasitics 0
  eco_setup_swaps
  eco_hold_decision
}

# Hold at FF to the block's margin, on the routed parasitics
# A top that times the block flat reads hold inside it 4 to 6 ps worse than
# the block alone; release 1.1's hold target of +6 ps at FF covers that, and
# the round's margin is that target. With 8 ps, a route that read +6.3 ps got
# two hold buffers, and the reroute of their four nets walked the whole die
# in the router's first iteration (30% in 12 min, runs/release_trial.rst),
# about an hour for 1.7 ps above a met target. The repair adds hold buffers
# only where the routed timing misses the margin, and only when it does. It
# runs with every placed cell locked, so the buffers are the only cells that
# move.
set ::eco_hold_margin 6.0

# In the shift mode one tester clock drives clk and ring_clk, so the capture
# paths between the ring node and the register bank have a hold check there.
# The functional constraints bound that crossing by a maximum delay and leave
# its hold out, so no repair of the flow sees it; the ring_clk root delay
# (FLW-0932) balances the two ends on the tree's placement estimate. On the
# routed database of runs/release_run.rst the register bank's clock came
# 51 ps after the ring node's at FF, and the sign-off read hold -9.6 ps in
# shift at FF on 14 such endpoints. This round times those paths for hold
# too: ring_clk's period is nine times clk's, so both clocks have an edge at 0
# and the hold check is the shift mode's (-9.61 ps here, as the sign-off).
# Hold buffers on these paths cost the functional mode nothing, since there
# the crossing is bounded to 900 ps.
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
proc eco_hold_decision {} {
  set ::eco_hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
  set ::eco_new_cells [expr {$::eco_hold_slack < $::eco_hold_margin}]
  utl::info FLW 946 [format "routed hold slack %.1f ps against a margin of %.1f ps: %s" \
    $::eco_hold_slack $::eco_hold_margin [expr {$::eco_new_cells ? "hold repair" : "no new cells"}]]
}

proc eco_insertions {} {
  repair_timing -hold -hold_margin $::eco_hold_margin -verbose
}
