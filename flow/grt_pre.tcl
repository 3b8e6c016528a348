# Before the global route: layers and the clock tree's routing rule, then the
# tree's balance on the global route's own estimate (flow/clock_balance.tcl).
# The stage goes on from the route that the balance read (end of this file).
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# The estimate takes the kit's capacitance per layer, which is that of the
# kit's spacing. The tree's rule doubles the spacing on M5 to M7, where the
# extraction gives its wires about 0.095 fF/um (the root's net: 27.2 fF on
# 267.5 um, its pins included), and the kit's values overstated the long tree
# nets by up to 25 ps. With 0.095 fF/um on M5 to M7 the estimate of the route
# stopped on the fixed outline foretold its routed clk registers at a
# correlation of 0.992 (routed = 1.080 x estimate - 17.1 ps, 3.5 ps standard
# deviation), against 0.920 with the kit's values (runs/fixed_outline.rst).
# The balance reads only clock arrivals, so the signal wires on those layers
# don't matter here, and the kit's values come back before the repairs.
# set_layer_rc without -resistance clears the resistance, so the kit's
# resistance is given again.
proc clock_balance_layers {capacitance} {
  set kit [read [set handle [open $::env(SET_RC_TCL)]]]
  close $handle
  foreach layer {M5 M6 M7} {
    if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $kit -> resistance kit_capacitance]} {
      utl::error FLW 975 "no resistance and capacitance of $layer in $::env(SET_RC_TCL)"
    }
    if {$capacitance eq "kit"} { set capacitance_now $kit_capacitance } else { set capacitance_now $capacitance }
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance_now
  }
}

# The window and ceiling are in the estimate's terms, and flow/grt_post.tcl
# reads them too: a window of 46 ps reads
# as 49.7 ps routed and a ceiling of 375 ps as 388 ps, which leaves about
# three standard deviations of the fit inside the 60 ps skew and 400 ps
# insertion targets.
set ::clock_balance_width 46.0
set ::clock_balance_ceiling 375.0
set ::clock_balance_guard 8.0
set ::clock_balance_rounds 12

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
clock_balance_layers 0.095
estimate_parasitics -global_routing
proc clock_balance_parasitics {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
clock_balance::run $::clock_balance_width $::clock_balance_ceiling $::clock_balance_guard $::clock_balance_rounds clock_balance_parasitics
global_route -end_incremental
clock_balance_layers kit
# The edits above were made outside the repairs' own incremental mode, so the
# estimator still lists their nets as changed, and the stage's repair_design
# stopped on that list (EST-0104, inconsistent parasitics state). A placement
# estimate clears it; the stage estimates from its own global route next.
estimate_parasitics -placement

# The stage's own pin access and global route would route every net again
# from scratch, and on the fixed outline that route took other paths for the
# clock trunk: the written database's estimate spread the clk registers over
# 392.0 to 522.7 ps where the balance had left 394.4 to 447.2 ps, and the
# detailed route followed it to 332.0 to 443.0 ps (runs/fixed_outline.rst).
# So the stage's next pin access and full global route keep the routes above,
# and its incremental routes run as usual. The stage's last hook,
# flow/grt_post.tcl, reads the tree again on the route as written. It is set
# here, not in flow/backend.mk, so that only the global route's content sum
# covers it.
set ::env(POST_GLOBAL_ROUTE_TCL) [file join [file dirname [info script]] grt_post.tcl]
rename pin_access grt_pin_access
proc pin_access {args} {
  utl::info FLW 973 "pin access of the clock balance's route kept"
  rename pin_access ""
  rename grt_pin_access pin_access
}
rename global_route grt_global_route
proc global_route {args} {
  if {"-start_incremental" in $args || "-end_incremental" in $args} {
    return [grt_global_route {*}$args]
  }
  utl::info FLW 974 "global route of the clock balance kept"
  rename global_route ""
  rename grt_global_route global_route
}
