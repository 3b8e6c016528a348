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
# of flow/clock_trim.tcl take their place; the clock splits below
# (eco_clock_splits) follow what the round measures, not a list of names.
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

# The fast corner's spread of the same sinks
# The balance above reads arrival_max_rise, which in this session, with both
# corners loaded, is the slow corner's late arrival. The project's clock
# report holds the same 60 ps at FF too, where it reads the late arrival in a
# session of that corner alone, and the clean run at 234700f read 56.0 ps at
# SS but 63.8 ps at FF after the slow corner's balance (runs/eco_route.rst): a
# flavour swap moves a branch by a different share of its delay at each
# corner. So after the slow corner's balance a second one balances the fast
# corner's late arrivals (report_arrival -scene fast, whose max field is the
# figure that the clock report reads; arrival_min_rise is the early one, on
# other slews and derates) to the same window width, again by flavour alone.
# Each of its calls is one round of flow/clock_balance.tcl; its swaps are
# logged, and when the slow corner's spread then exceeds its limit or its
# latest sink the ceiling, the swaps are taken back one at a time, the last
# first, until the slow corner holds; a call that leaves the fast spread no
# smaller is taken back whole, and the pass stops there.
set ::eco_fast_calls 6
set ::eco_slow_limit 58.0
set ::eco_arrival_property arrival_max_rise
# late rising arrival of a clock pin at the fast corner
proc eco_fast_arrival {pin} {
  # with_output_to_variable runs its body at the top level
  set ::eco_report_pin $pin
  with_output_to_variable text { report_arrival -scene fast $::eco_report_pin }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> value]} {
    utl::error FLW 918 "no rising clk arrival at the fast corner for [get_full_name $pin]: $text"
  }
  return $value
}
proc eco_arrival {pin} {
  if {$::eco_arrival_property eq "fast"} { return [eco_fast_arrival $pin] }
  return [get_property $pin $::eco_arrival_property]
}
proc clock_balance::arrivals {arrival_name} {
  variable tree_sinks
  variable tree_root_cells
  upvar $arrival_name arrival
  array unset arrival
  foreach root $tree_root_cells {
    foreach pin $tree_sinks($root) {
      if {![info exists arrival($pin)]} {
        set arrival($pin) [eco_arrival [get_pins $pin]]
      }
    }
  }
  set values {}
  foreach pin [array names arrival] { lappend values $arrival($pin) }
  return $values
}
if {[info commands clock_balance::swap_unlogged] eq ""} {
  rename clock_balance::swap clock_balance::swap_unlogged
}
proc clock_balance::swap {name to} {
  if {[info exists ::eco_swap_log]} {
    lappend ::eco_swap_log [list $name [get_property [get_cells $name] ref_name]]
  }
  clock_balance::swap_unlogged $name $to
}
# first and last arrival of the clk sinks, slow and fast
proc eco_spans {} {
  clock_balance::build_tree
  set slow {}
  set fast {}
  foreach root $::clock_balance::tree_root_cells {
    foreach name $::clock_balance::tree_sinks($root) {
      if {[info exists seen($name)]} continue
      set seen($name) 1
      set pin [get_pins $name]
      lappend slow [get_property $pin arrival_max_rise]
      lappend fast [eco_fast_arrival $pin]
    }
  }
  set slow [lsort -real $slow]
  set fast [lsort -real $fast]
  return [list [lindex $slow 0] [lindex $slow end] [lindex $fast 0] [lindex $fast end]]
}
# the slow corner holds when its spread is within the limit, or no wider than
# before the call, and its latest sink within the ceiling
proc eco_slow_holds {spans allowed} {
  lassign $spans slow_low slow_high
  return [expr {$slow_high - $slow_low <= $allowed && $slow_high <= $::eco_balance_ceiling}]
}
proc eco_take_back {log} {
  # the log holds each swap with the master before it, in order
  foreach entry [lreverse $log] {
    lassign $entry name master
    replace_cell [get_cells $name] $master
  }
}
proc eco_balance_fast {} {
  set spans [eco_spans]
  lassign $spans slow_low slow_high fast_low fast_high
  utl::info FLW 909 [format "fast corner before its balance: clk sinks at %.1f to %.1f ps (%.1f ps); slow corner %.1f to %.1f ps (%.1f ps)" \
    $fast_low $fast_high [expr {$fast_high - $fast_low}] $slow_low $slow_high [expr {$slow_high - $slow_low}]]
  for {set call 0} {$call < $::eco_fast_calls} {incr call} {
    set fast_spread [expr {$fast_high - $fast_low}]
    if {$fast_spread <= $::eco_balance_width} break
    set allowed [expr {max($::eco_slow_limit, $slow_high - $slow_low)}]
    set ::eco_swap_log {}
    set ::eco_arrival_property fast
    clock_balance::run $::eco_balance_width 1e6 $::eco_balance_guard 1 eco_balance_parasitics 0
    set ::eco_arrival_property arrival_max_rise
    set log $::eco_swap_log
    unset ::eco_swap_log
    if {[llength $log] == 0} break
    set spans [eco_spans]
    set kept [llength $log]
    while {![eco_slow_holds $spans $allowed] && $kept > 0} {
      incr kept -1
      eco_take_back [list [lindex $log $kept]]
      set spans [eco_spans]
    }
    lassign $spans slow_low slow_high new_low new_high
    if {$kept == 0 || $new_high - $new_low >= $fast_spread} {
      eco_take_back [lrange $log 0 [expr {$kept - 1}]]
      utl::info FLW 912 [format "fast corner balance call %d: its %d swaps taken back (fast spread %.1f ps after them, slow corner %.1f ps)" \
        $call [llength $log] [expr {$new_high - $new_low}] [expr {$slow_high - $slow_low}]]
      break
    }
    set fast_low $new_low
    set fast_high $new_high
    utl::info FLW 913 [format "fast corner balance call %d: %d of %d swaps kept; fast corner %.1f to %.1f ps (%.1f ps), slow corner %.1f to %.1f ps (%.1f ps)" \
      $call $kept [llength $log] $fast_low $fast_high [expr {$fast_high - $fast_low}] \
      $slow_low $slow_high [expr {$slow_high - $slow_low}]]
  }
  set spans [eco_spans]
  lassign $spans slow_low slow_high fast_low fast_high
  utl::info FLW 914 [format "fast corner after its balance: clk sinks at %.1f to %.1f ps (%.1f ps); slow corner %.1f to %.1f ps (%.1f ps)" \
    $fast_low $fast_high [expr {$fast_high - $fast_low}] $slow_low $slow_high [expr {$slow_high - $slow_low}]]
}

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

# Power at TT to release 1.0's figure, by threshold flavour alone.
# The clean run at 234700f read 77.693 mW at TT against release 1.0's
# 77.518 mW (runs/eco_route.rst); its leakage was 1.17 mW, most of it in the
# super-low-threshold cells (20% of the cells). A super-low-threshold data
# cell whose worst setup slack at SS is above the floor below takes its
# low-threshold twin. A slower cell only lengthens the paths through it, so
# hold can only gain. The swaps are then taken back, path by path, from every
# endpoint whose setup slack they took below the round's setup target (or
# below the slack it had before, when that was less), and all of them when
# they add a slew or capacitance violation. Cells of the clock tree, clock
# gates, registers and latches are left as they are.
set ::eco_power_floor 120.0
set ::eco_power_rounds 30
proc eco_power_swaps {} {
  set tree {}
  clock_balance::build_tree
  foreach name [array names ::clock_balance::tree_children] { dict set tree $name 1 }
  set start [expr {[sta::worst_slack_cmd max] * 1e12}]
  set floor [expr {min($start, $::eco_setup_target)}]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set candidates 0
  set swapped {}
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_SL$} $master -> base]} continue
    if {[regexp {^(SDF|DFF|ICG|DLL|DHL|TAP|FILL|DECAP)} $master]} continue
    set name [get_full_name $cell]
    if {[dict exists $tree $name]} continue
    incr candidates
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    if {$worst < $::eco_power_floor} continue
    if {[llength [get_lib_cells -quiet */${base}_L]] == 0} continue
    lappend swapped [list $name $master ${base}_L]
  }
  foreach change $swapped {
    replace_cell [get_cells [lindex $change 0]] [lindex $change 2]
  }
  set kept [dict create]
  foreach change $swapped { dict set kept [lindex $change 0] [lindex $change 1] }
  set first [llength $swapped]
  # setup: the swapped cells of each failing path go back
  for {set round 0} {$round < $::eco_power_rounds} {incr round} {
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    if {$worst >= $floor} break
    set back 0
    set undo {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $floor] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] == 0} continue
        set name [get_full_name $cell]
        if {[dict exists $kept $name]} {
          lappend undo [list $name [dict get $kept $name]]
          dict unset kept $name
          incr back
        }
      }
    }
    foreach entry $undo { replace_cell [get_cells [lindex $entry 0]] [lindex $entry 1] }
    utl::info FLW 915 [format "power swaps, round %d: worst setup slack %.1f ps (floor %.1f ps), %d cells taken back" \
      $round $worst $floor $back]
    if {$back == 0} break
  }
  set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  if {$worst < $floor || [sta::max_slew_violation_count] > $slews || [sta::max_capacitance_violation_count] > $caps} {
    dict for {name master} $kept { replace_cell [get_cells $name] $master }
    utl::info FLW 916 [format "power swaps taken back whole: worst setup slack %.1f ps (floor %.1f ps), %d slew and %d capacitance violations (before: %d and %d)" \
      $worst $floor [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $slews $caps]
    set kept [dict create]
  }
  utl::info FLW 917 [format "power swaps: %d of %d super-low-threshold data cells had %.0f ps of setup slack at SS; %d kept at the low threshold; worst setup slack %.1f to %.1f ps" \
    $first $candidates $::eco_power_floor [dict size $kept] $start [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

proc eco_swaps {} {
  proc eco_balance_parasitics {} {}
  clock_balance::run $::eco_balance_width $::eco_balance_ceiling $::eco_balance_guard 10 eco_balance_parasitics 0
  eco_balance_fast
  eco_setup_swaps
  eco_power_swaps
  eco_clock_slew_probe
  eco_hold_decision
}

# Hold at FF to the block's margin, on the routed parasitics
# A top that times the block flat reads hold inside it 4 to 6 ps worse than
# the block alone; release 1.1's hold target of +6 ps at FF covers that. The
# repair adds hold buffers only where the routed timing misses the margin,
# and only when it does, with every placed cell locked, so the buffers are
# the only cells that move. It times the new nets before they have wires: in
# the clean run at 234700f (runs/eco_route.rst) it placed 14 buffers for the
# 6 ps target, and their routed wires took 4.1 ps back (hold +1.9 ps at FF
# after the reroute). The margin is therefore the target plus 4 ps. (With
# 8 ps on an earlier route that read +6.3 ps, two buffers' reroute walked the
# whole die in the router's first iteration, runs/release_trial.rst; the
# route now runs in its own process and that cost is the route's, not an
# edit's.)
set ::eco_hold_margin 10.0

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
# Clock slew at TT, which the sign-off holds to 60 ps at every register clock
# pin in each mode. The clock tree stage splits a leaf only for registers more
# than 70 um from their buffer (flow/leaf_split.tcl), and this round times SS
# and FF alone. On the final database of runs/mended_release.rst the sign-off
# read 75.7 ps at seven registers of u_cov_acc/g_word[1] (value[0] to
# value[6]), the whole load of one leaf net, 33 to 49 um west of its buffer
# behind one wire; this flow's extraction read the same 75.7 ps there, and
# 57.2 ps at the next worst leaf, as the sign-off did. So the round measures
# the clock slew at TT on its own extraction, after the swaps above (which
# change clock buffers' flavours), in a process of its own (flow/clock_slew.tcl),
# and splits every leaf net that has a register or memory clock pin over the
# threshold below, 2 ps under the limit: a super-low-threshold BUFx12 halfway
# between the leaf's driver and the centre of those pins drives them, and the
# leaf net, which then drives a buffer, takes the clock_tree rule as every
# tree net above the leaves has it (make clock-rule). On the placement
# estimate, a buffer at (115, 89) um made those seven registers 17.5 ps later
# at SS, 21.4 ps inside the latest arrival that the clock report's 60 ps skew
# allows there. The spans of the clk sinks at SS and FF after the splits are
# logged (FLW-0979), with the new nets still without wires.
set ::eco_clock_slew_threshold 58.0
set ::eco_clock_split_master BUFx12_ASAP7_75t_SL
set ::eco_clock_split_count 0
set ::eco_clock_split_pins {}
proc eco_clock_slew_probe {} {
  set odb $::env(RESULTS_DIR)/6_1_eco_swapped.odb
  set list $::env(RESULTS_DIR)/6_1_eco_clock_slew.txt
  write_db $odb
  file delete $list
  set failed [catch {exec env LIBRARY_CORNER=TT CLOCK_ODB=$odb CLOCK_SLEW_SPEF=$::env(RESULTS_DIR)/6_1_fill.spef \
    CLOCK_SLEW_LIMIT=$::eco_clock_slew_threshold CLOCK_SLEW_LIST=$list \
    $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
    -exit [file join $::flow_dir clock_slew.tcl] >@ stdout 2>@ stderr} message]
  file delete $odb
  if {$failed || ![file exists $list]} {
    utl::error FLW 976 "the clock slew probe at TT failed: $message"
  }
  set fh [open $list]
  set ::eco_clock_split_pins [split [string trim [read $fh]] "\n"]
  close $fh
  set nets {}
  foreach line $::eco_clock_split_pins {
    if {[lindex $line 3] ni $nets} { lappend nets [lindex $line 3] }
  }
  set ::eco_clock_split_count [llength $nets]
  utl::info FLW 977 [format "clock slew at TT: %d register or memory clock pins over %.1f ps on %d leaf nets" \
    [llength $::eco_clock_split_pins] $::eco_clock_slew_threshold $::eco_clock_split_count]
}
proc eco_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 961 "ECO edit: no place for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}
proc eco_clock_splits {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::eco_clock_split_master]
  set rule [$block findNonDefaultRule clock_tree]
  if {$master eq "NULL" || $rule eq "NULL"} {
    utl::error FLW 928 "ECO edit: no $::eco_clock_split_master or no clock_tree rule"
  }
  set groups [dict create]
  foreach line $::eco_clock_split_pins {
    lassign $line slew inst_name mterm net_name driver_name driver_mterm
    dict lappend groups $net_name [list $slew $inst_name $mterm $driver_name $driver_mterm]
  }
  set count 0
  dict for {net_name pins} $groups {
    set net [$block findNet $net_name]
    lassign [lindex $pins 0] -> -> -> driver_name driver_mterm
    set driver_inst [$block findInst $driver_name]
    if {$net eq "NULL" || $driver_inst eq "NULL" || [[$driver_inst findITerm $driver_mterm] getNet] ne $net} {
      utl::error FLW 929 "ECO edit: the leaf net $net_name is not driven by $driver_name/$driver_mterm"
    }
    lassign [eco_xy [$driver_inst findITerm $driver_mterm]] dx dy
    set iterms {}
    set cx 0.0
    set cy 0.0
    foreach pin $pins {
      lassign $pin slew inst_name mterm
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [[$inst findITerm $mterm] getNet] ne $net} {
        utl::error FLW 929 "ECO edit: $inst_name/$mterm is not on the leaf net $net_name"
      }
      set iterm [$inst findITerm $mterm]
      lappend iterms $iterm
      lassign [eco_xy $iterm] x y
      set cx [expr {$cx + double($x) / [llength $pins]}]
      set cy [expr {$cy + double($y) / [llength $pins]}]
    }
    set name eco_clk_split_$count
    set buffer [odb::dbInst_create $block $master $name]
    set split_net [odb::dbNet_create $block ${name}_y]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $split_net
    }
    set rule_before [$net getNonDefaultRule]
    $net setNonDefaultRule $rule
    # halfway between the driver and the pins' centre, its origin there; the
    # legaliser below moves it to the nearest free site
    set x [expr {round(($dx + $cx) / 2.0)}]
    set y [expr {round(($dy + $cy) / 2.0)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 978 [format "leaf %s split: %d of %d pins (%.1f to %.1f ps at TT) on %s at (%.1f, %.1f) um, halfway from %s at (%.1f, %.1f) um; the leaf net's rule was %s" \
      $net_name [llength $pins] [expr {[llength $iterms] + [llength [$net getITerms]] - 2}] \
      [lindex [lindex $pins end] 0] [lindex [lindex $pins 0] 0] $name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $driver_name \
      [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] \
      [expr {$rule_before eq "NULL" ? "none" : [$rule_before getName]}]]
    incr count
  }
  if {$count} {
    lassign [eco_spans] slow_low slow_high fast_low fast_high
    utl::info FLW 979 [format "after %d clock splits, new nets without wires: clk sinks at %.1f to %.1f ps (%.1f ps) at SS, %.1f to %.1f ps (%.1f ps) at FF; worst setup slack %.1f ps" \
      $count $slow_low $slow_high [expr {$slow_high - $slow_low}] $fast_low $fast_high [expr {$fast_high - $fast_low}] \
      [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
}

proc eco_hold_decision {} {
  set ::eco_hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
  set ::eco_new_cells [expr {$::eco_hold_slack < $::eco_hold_margin || $::eco_clock_split_count > 0}]
  utl::info FLW 946 [format "routed hold slack %.1f ps against a margin of %.1f ps, %d clock buffers: %s" \
    $::eco_hold_slack $::eco_hold_margin $::eco_clock_split_count \
    [expr {$::eco_new_cells ? "new cells" : "no new cells"}]]
}

proc eco_insertions {} {
  eco_clock_splits
  repair_timing -hold -hold_margin $::eco_hold_margin -verbose
}
