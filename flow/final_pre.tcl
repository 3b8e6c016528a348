# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The final report prints no timing (SKIP_REPORT_METRICS), and it reads its
# own SPEF once for all corners, which gives the fast corner the slow corner's
# pin capacitances. The routed timing is reported here instead, from the
# database file extracted in a process of its own by flow/extract.tcl and the
# SPEF read for each corner, as the sign-off reads it. This session must not
# call extract_parasitics before 6_final.odb is written.
set_propagated_clock [all_clocks]
set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
set ::env(EXTRACT_SPEF) $::env(OBJECTS_DIR)/6_report.spef
file delete $::env(EXTRACT_SPEF)
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
  -exit [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_tns > $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 4 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 4 >> $report
utl::info FLW 960 "final: worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
