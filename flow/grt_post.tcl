# After the global route's repairs: the clk arrivals on the route that the
# detailed router follows, and a balance by threshold flavour alone if the
# repairs' incremental routes moved the tree out of the window. Swaps keep
# every wire, so the route stays as written.
source [file join [file dirname [info script]] clock_balance.tcl]

proc clock_balance_parasitics {} {
  estimate_parasitics -global_routing
}
clock_balance::run 56.0 448.0 8.0 4 clock_balance_parasitics 0
