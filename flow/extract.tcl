# Parasitic extraction of a routed database file, run as a process of its own
# by flow/eco.tcl and flow/final_pre.tcl. extract_parasitics drops the detailed
# router's patch wires from the database in memory, and its result reaches the
# timer only through a SPEF, so the sessions that time and repair never call it.
read_db $::env(EXTRACT_ODB)

# The technology LEF gives the cuts no resistance. These are the sign-off's
# values in ohms per cut.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# one rule set serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)

# write_spef keeps "/" as the hierarchy divider and escapes the "/" inside
# the flat names that the tree builder gives the 1,905 buffers of the gated
# clock branches and their nets (clkbuf_0_u_chest\/g_read...). A session that
# reads the database with its hierarchy (the flow's own, read_db -hier) finds
# every name in that form. A flat session (the own reports, the hand-off
# views, the sign-off) finds none of those cells (STA-1648) and times their
# wires without parasitics: on the closure build it read the clock slew at
# u_chest/g_read[2] under 55 ps at TT, where the sign-off reads 78.1 ps. With
# EXTRACT_FLAT_SPEF set, a copy for flat sessions is written there too, with
# "|" as divider and the names unescaped (flow/read_spef.tcl reads it).
if {[info exists ::env(EXTRACT_FLAT_SPEF)]} {
  source [file join [file dirname [info script]] read_spef.tcl]
  flat_spef $::env(EXTRACT_SPEF) $::env(EXTRACT_FLAT_SPEF)
}
