# Each corner is written in a session of its own. With two corners loaded,
# write_timing_model gives the fast view the slow clock-to-output.
source [file join [file dirname [info script]] libraries.tcl]
set mode $::env(VIEWS_MODE)
if {$mode ni {func shift}} {
  utl::error FLW 957 "VIEWS_MODE is '$mode', not func or shift"
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set stage $::env(VIEWS_STAGE)
if {$stage ni {final placed}} {
  utl::error FLW 946 "VIEWS_STAGE is '$stage', not final or placed"
}

# A built tree leaves only its root buffer on each clock port.
set port_sinks 0
foreach port {clk ring_clk} {
  set port_sinks [expr {max($port_sinks, [llength [[[$block findBTerm $port] getNet] getITerms]])}]
}
if {$stage eq "final" && $port_sinks > 2} {
  utl::error FLW 943 "no clock tree in $::env(VIEWS_ODB): $port_sinks pins on a clock port"
}
if {$stage eq "placed" && $port_sinks <= 2} {
  utl::error FLW 944 "$::env(VIEWS_ODB) has a clock tree, so its views need VIEWS_STAGE=final"
}

# The port budgets follow the tree once it is built.
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
# parasitics first, so that the budgets' reference registers are chosen on
# the extracted tree
if {$stage eq "final"} {
  read_spef $::env(VIEWS_SPEF)
}
read_sdc $::env(VIEWS_SDC)
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

report_worst_slack -max
report_worst_slack -min

# one library a mode and corner; the modem top loads the mode that it times
set name sanok_csi_${mode}_[string tolower $corner]
write_timing_model -library_name $name -cell_name sanok_csi $::env(VIEWS_LIB)
