# Before the global route: layers and the clock tree's routing rule, then the
# tree's balance on the global route's own estimate (flow/clock_balance.tcl).
# The stage's global route that follows routes the whole design again, with
# the balance's delay buffers.
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# The window is set in the estimate's own terms. On the release run's route,
# routed = 0.751 x estimate + 55.2 ps (runs/clock_balance.rst), so a window of
# 56 ps reads as 42 ps routed, and a ceiling of 448 ps as 392 ps, with room
# for the 4.1 ps standard deviation about that line inside the 60 ps skew and
# 400 ps insertion targets.
set clock_balance_width 56.0
set clock_balance_ceiling 448.0
set clock_balance_guard 8.0
set clock_balance_rounds 12

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
proc clock_balance_parasitics {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
clock_balance::run $clock_balance_width $clock_balance_ceiling $clock_balance_guard $clock_balance_rounds clock_balance_parasitics
global_route -end_incremental
# The edits above were made outside the repairs' own incremental mode, so the
# estimator still lists their nets as changed, and the stage's repair_design
# stopped on that list (EST-0104, inconsistent parasitics state). A placement
# estimate clears it; the stage estimates from its own global route next.
estimate_parasitics -placement
