# Reads the database TIMED_ODB with its hierarchy, the functional constraints
# (or the constraints file sdc) with the built tree's clocks, and its
# parasitics: the SPEF that the final report writes beside a routed database
# (or the SPEF file spef), or placement estimates with clock wires on M5
# before routing. Returns what it read. The library views come first
# (flow/libraries.tcl).
proc read_timed_database {odb {sdc constraints/sanok_csi_func.sdc} {spef ""}} {
  global platform
  read_db -hier $odb
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    # The timer never reads what extract_parasitics keeps in the database,
    # so the routed layout is timed with the SPEF that the final report wrote.
    if {$spef eq ""} { set spef [file rootname $odb].spef }
    if {![file exists $spef]} {
      puts "no parasitics: $spef is missing"
      exit 1
    }
    read_spef $spef
    return SPEF
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return "placement estimate"
}
