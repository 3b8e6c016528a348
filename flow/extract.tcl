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

# write_spef gives "/" as the divider and escapes the "/" inside the flat
# names that the tree builder gives the 1,905 buffers of the gated clock
# branches and their nets (clkbuf_0_u_chest\/g_read...). Read in this form,
# every name resolves, flat (read_db) and with the hierarchy (read_db -hier)
# alike: on the closure build's final database both readings left only the
# 1,472 drivers without a load unannotated, gave no STA-1648 and read the same
# register arrivals (runs/closure_eco2.rst). A copy with "|" as divider and
# unescaped names, used for a while by the own reports, lost those buffers in
# a flat reading of the flow's database.
