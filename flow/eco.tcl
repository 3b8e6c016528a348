# ECO round on the routed database. The flow's density-fill step has just
# copied 5_route to 6_1_fill; this hook rewrites 6_1_fill. When the round
# adds cells, their nets are routed in a process of its own that runs this
# file again with ECO_ROUTE_DB set (the end of this file).
set ::flow_dir [file dirname [info script]]
if {![info exists ::env(ECO_ROUTE_DB)]} {
  # Cells added by the repairs after global routing join their supplies here.
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

# This session never calls extract_parasitics. It would drop the detailed
# router's patch wires from the database that is repaired and written, and it
# leaves the timer without parasitics, which made the routed slack 132 ps
# better than the sign-off's. The written database is extracted by
# flow/extract.tcl in a process of its own, and its SPEF is read for every
# corner, as the sign-off reads it.
# ORFS sources this hook inside a procedure, so what the procedures below
# share is global.
set ::flow_dir [file dirname [info script]]
proc read_routed_parasitics {} {
  set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
  set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/6_1_fill.spef
  file delete $::env(EXTRACT_SPEF)
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
    -exit [file join $::flow_dir extract.tcl] >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(EXTRACT_SPEF)
  }
}

proc report_routed_timing {id when} {
  set setup_slack [sta::worst_slack_cmd max]
  set hold_slack [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  # the timer gives slack in seconds
  utl::info FLW $id "$when: worst setup slack [format %.1f [expr {$setup_slack * 1e12}]] ps,\
    worst hold slack [format %.1f [expr {$hold_slack * 1e12}]] ps, $slews slew and $caps capacitance violations"
  report_tns
  return [expr {$setup_slack < 0 || $hold_slack < 0 || $slews > 0 || $caps > 0}]
}

# markers after the router's last iteration, from its log; empty when the log
# has no count
proc eco_route_markers {log} {
  set fh [open $log]
  set text [read $fh]
  close $fh
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $text]
  if {[llength $counts] == 0} { return "" }
  return [lindex $counts end]
}

# The constraints ask the timer for the mean clock arrival at the registers,
# so they are read once the parasitics are in place, as in the sign-off.
proc read_block_constraints {} {
  set ::clock_tree_built 1
  source $::env(BLOCK_SDC)
  set_propagated_clock [all_clocks]
}

# The end of the round on a routed database: supplies, the database that the
# flow goes on from, and its timing on its own extraction.
proc eco_finish {} {
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  read_routed_parasitics
  report_routed_timing 943 "after the ECO"
}

# The ECO route process. It loads the placed database that the round wrote,
# as the flow's route stage loads its own, routes the nets without wires,
# checks the router's markers, puts the fill back and ends the round. A
# router error ends the process with the error, and the round reads it.
if {[info exists ::env(ECO_ROUTE_DB)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design [file tail $::env(ECO_ROUTE_DB)] 5_route.sdc
  source [file join $::flow_dir route_layers.tcl]
  set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
  set route_log $::env(REPORTS_DIR)/5_eco_route.log
  tee -file $route_log {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1}
  orfs_write_db $::env(RESULTS_DIR)/6_1_eco_routed.odb
  # The router writes its marker report only when markers are left, so the
  # count is read from its own last line of each iteration (DRT-0199) in the
  # round's log. A log without that line fails the round.
  set markers [eco_route_markers $route_log]
  if {$markers eq ""} {
    utl::error FLW 967 "the ECO route's log ($route_log) gives no marker count"
  }
  if {$markers > 0} {
    utl::error FLW 968 "the ECO route left $markers markers ($drc_report)"
  }
  utl::info FLW 969 "ECO route: no marker left"
  filler_placement $::env(ECO_FILL_MASTERS)
  read_block_constraints
  eco_finish
  # This file is the process's own script here, where a return outside a
  # procedure is an error: it failed the release run's route process after
  # that process had written and timed 6_1_fill (runs/eco_route.rst).
  exit 0
}

read_routed_parasitics
read_block_constraints
report_routed_timing 940 routed

if {$::env(ECO_REPAIR) == 0} {
  utl::warn FLW 944 "ECO round off (ECO_REPAIR = 0 in flow/route.mk): the routed database stands with the slack above"
  return
}

# The round makes only the edits that flow/eco_edits.tcl lists, each with its
# reason. An earlier form of this stage ran the repair commands and legalised
# every cell: 481 nets changed, and the router's first iteration took 44 min
# over the whole die, peaked at 47.4 GB and left 3,684 violations on a
# database that had none (runs/closure_route.rst).
#
# Threshold flavour swaps come first, on their own. Made inside the global
# router's incremental mode, with the fill taken out and put back around
# them, they gave a database whose extraction left about 2,000 more drivers
# without parasitics (3,502 against 1,472) and read hold as -16.9 ps
# (runs/closure_eco.rst); which of those steps took the wires was not
# isolated. The rest of the round runs only for new cells, and the count of
# nets with wires must not change under the swaps.
source [file join $::flow_dir eco_edits.tcl]
proc wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}
set wired [wired_nets]
eco_swaps
if {[wired_nets] != $wired} {
  utl::error FLW 965 "the swaps took the wires of [expr {$wired - [wired_nets]}] nets"
}
utl::info FLW 945 "swapped: worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, $wired nets keep their wires"

# each net's pins and their places, to find the nets that new cells touch
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

# New cells: every placed cell is locked while they are legalised, and only
# the nets whose pins changed lose their wires.
if {$::eco_new_cells} {
  # The fill step's cell list is not given to this step (FILL_CELLS is a
  # variable of the route stage), so the fill goes back with the masters that
  # it had.
  set fill_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] && [$master getName] ni $fill_masters} {
      lappend fill_masters [$master getName]
    }
  }
  remove_fillers
  set before [net_pins]
  source [file join $::flow_dir route_layers.tcl]
  global_route -start_incremental

  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  eco_insertions
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set changed {}
  dict for {name members} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend changed $name
  }
  utl::info FLW 942 "[llength $changed] nets rerouted: [join $changed {, }]"
  # The guides of these nets may overflow, and GRT-0116 would stop the round
  # with every other net's wires kept. The congestion is allowed: the detailed
  # router below resolves what the guides leave over, and the round fails on
  # any marker that it leaves. The incremental route writes no congestion
  # report, so where an overflow lies is not known here.
  global_route -end_incremental -allow_congestion

  # The router keeps every net that has wires as it is in its first three
  # iterations and routes the others. With the tree builder's own rules,
  # which doubled the spacing on every layer, a first iteration with six nets
  # to route left 2,562 markers on wires that the sign-off passes, most of
  # them between the tree's pin vias and the supply rails on M1 to M3
  # (runs/closure_eco.rst), and release 1.0 took the rules off before this
  # route. The clock_tree rule doubles the spacing on M5 to M7 only, where the
  # tree's wires run, and it stays on (make clock-rule).
  # The router runs to its own iteration limit, as in the route stage, and
  # the round fails if it leaves any marker. The routed database is written
  # first, so that a failure can be read.
  # The layers are those of set_routing_layers in flow/route_layers.tcl.
  #
  # The route runs in a process of its own (this file, with ECO_ROUTE_DB
  # set), which loads the placed database as the route stage loads its own.
  # Run inside this process, the router's peak came on top of the timer and
  # the parasitics: 44.3 GB in release 1.0's ECO route and 43.3 GB on the
  # balanced tree's, against 40.4 GB in the route stage; this process holds
  # about 4.4 GB while the route process runs (runs/eco_route.rst).
  # On the trimmed tree's route and on the balanced tree's, the router
  # stopped in its first iteration on an untouched scan-enable pin in the
  # north-west corner (DRT-1231: none of the pin's access points lies in the
  # router's box while its wire meets the pin inside it). Routed again in
  # the same process, the router's first iteration counted the markers of a
  # route from nothing (6,570 at 30% against the route stage's 6,610): the
  # failed route had left the session's database without its wires. So the
  # placed database is written before each attempt; when the route process
  # stops on that error, the net of the pin that it names loses its wires
  # here and the route runs again from the rewritten database, up to three
  # times. The router's error names no pin, so the pin is read from the
  # route's own log (5_eco_route.log).
  set block [ord::get_db_block]
  set route_log $::env(REPORTS_DIR)/5_eco_route.log
  set placed_db $::env(RESULTS_DIR)/6_1_eco_placed.odb
  set ::env(ECO_FILL_MASTERS) $fill_masters
  for {set attempt 1} {1} {incr attempt} {
    orfs_write_db $placed_db
    file delete $route_log
    set ::env(ECO_ROUTE_DB) $placed_db
    # the route process alone runs with jemalloc (ECO_ROUTE_PRELOAD, from
    # the Makefile): this session, which swaps cells and times them, stopped
    # on signal 11 under it at 12 threads (runs/release_run_11.rst)
    if {[info exists ::env(ECO_ROUTE_PRELOAD)]} { set ::env(LD_PRELOAD) $::env(ECO_ROUTE_PRELOAD) }
    set failed [catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
      -exit [file join $::flow_dir eco.tcl] >@ stdout 2>@ stderr} message]
    unset -nocomplain ::env(LD_PRELOAD)
    unset ::env(ECO_ROUTE_DB)
    if {!$failed} break
    set found 0
    if {[file exists $route_log]} {
      set fh [open $route_log]
      set found [regexp {Pin (\S+) does not have access point} [read $fh] -> pin]
      close $fh
    }
    if {$attempt > 3 || !$found} {
      utl::error FLW 972 "the ECO route process failed (attempt $attempt): $message"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    utl::warn FLW 971 "ECO route, attempt $attempt: no access point at $pin, so [$net getName] is routed again"
    global_route -start_incremental
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    global_route -end_incremental -allow_congestion
  }
  # The route process has written 6_1_fill and timed it.
  return
}
eco_finish
