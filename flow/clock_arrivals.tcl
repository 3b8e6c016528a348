# clk register arrivals at SS of one database, one line a register
# (arrival in ps, pin), on the parasitics that CLOCK_PARASITICS names:
# "placement" (the tree's estimate, clock wires on M5), "global_route" (the
# global route's estimate from the guides kept in the database),
# "global_route_rule" (the same with the clock rule's capacitance on M5 to
# M7) or a SPEF file. Used to compare an estimate with the routed tree
# (scripts/clock_fidelity.py, runs/clock_balance.rst).
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc constraints/sanok_csi_func.sdc
set_propagated_clock [all_clocks]
set source $::env(CLOCK_PARASITICS)
if {$source eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$source in {global_route global_route_rule}} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$source eq "global_route_rule"} {
    # M5 to M7 at the clock rule's capacitance, as flow/grt_pre.tcl reads the
    # tree; set_layer_rc needs the resistance again
    set rc [read [set handle [open $platform/setRC.tcl]]]
    close $handle
    foreach {all layer ohms} [regexp -all -inline {set_layer_rc -layer (M[5-7]) -resistance (\S+)} $rc] {
      set_layer_rc -layer $layer -resistance $ohms -capacitance 0.095
    }
  }
  estimate_parasitics -global_routing
} elseif {[file exists $source]} {
  read_spef $source
} else {
  puts "CLOCK_PARASITICS is '$source': not placement, global_route, global_route_rule or a SPEF file"
  exit 1
}
set out [open $::env(CLOCK_ARRIVALS) w]
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[get_full_name [get_property $pin clocks]] ne "clk"} continue
  puts $out "[get_property $pin arrival_max_rise] [get_full_name $pin]"
  incr count
}
close $out
if {$count == 0} {
  puts "no clk registers found"
  exit 1
}
puts "$count clk registers on $source"
