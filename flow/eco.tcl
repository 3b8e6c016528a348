# ECO round on the routed database. The flow's density-fill step has just
# copied 5_route to 6_1_fill; this hook rewrites 6_1_fill.

# Cells added by the repairs after global routing join their supplies here.
# The database is written before any extraction, because extract_parasitics
# drops the detailed router's patch wires (the first full pass lost 25 M2
# shapes and left V1 enclosures open in the GDS that way).
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
# the timer gives slack in seconds
utl::info FLW 940 "routed: worst setup slack [format %.1f [expr {$setup_slack * 1e12}]] ps, worst hold slack [format %.1f [expr {$hold_slack * 1e12}]] ps"
report_tns
if {$setup_slack >= 0 && $hold_slack >= 0} {
  utl::info FLW 941 "no violation, the routed database stands"
  return
}

if {$::env(ECO_REPAIR) == 0} {
  utl::warn FLW 944 "ECO repair is off (ECO_REPAIR = 0 in flow/route.mk): the routed database stands with the slack above"
  return
}

# each net's pins and their places, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

remove_fillers
set before [net_pins]
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental
repair_timing_helper
detailed_placement
check_placement

set changed 0
dict for {name members} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
utl::info FLW 942 "$changed nets rerouted"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
utl::info FLW 943 "after the ECO: worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
# Not yet run: the repair above works on a database whose patch wires the
# first extraction dropped, on every net.
