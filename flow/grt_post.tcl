# After the global route's repairs: the clk arrivals on the route that the
# detailed router follows, on the estimate and window of flow/grt_pre.tcl, and
# a balance by threshold flavour alone if the repairs' incremental routes
# moved the tree out of the window. Swaps keep every wire, so the route stays
# as written.
source [file join [file dirname [info script]] clock_balance.tcl]

proc clock_balance_parasitics {} {
  estimate_parasitics -global_routing
}
clock_balance_layers 0.095
clock_balance_parasitics
clock_balance::run $::clock_balance_width $::clock_balance_ceiling $::clock_balance_guard 4 clock_balance_parasitics 0
clock_balance_layers kit
estimate_parasitics -global_routing
