# the flow's own extraction, with the sign-off's cut resistances; the ASAP7
# rules hold a single process corner, so one SPEF serves SS and FF alike
set ::env(EXTRACT_ODB) $::env(VIEWS_ODB)
set ::env(EXTRACT_SPEF) $::env(VIEWS_SPEF)
set ::env(RCX_RULES) $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
source [file join [file dirname [info script]] .. extract.tcl]

# write_spef only logs a note when there is nothing to write
if {![file exists $::env(VIEWS_SPEF)] || [file size $::env(VIEWS_SPEF)] == 0} {
  utl::error FLW 949 "no SPEF written: $::env(VIEWS_ODB) has no routed wires"
}
