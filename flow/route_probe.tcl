# global route of a placed database, ahead of the clock tree, for congestion
# and the LLR corridor's layers
read_db $::env(PROBE_ODB)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
global_route -congestion_report_file $::env(PROBE_DIR)/congestion.rpt -allow_congestion -verbose
write_guides $::env(PROBE_DIR)/route.guide

# nets of the LLR middle leg: from the first stage through any repeaters to the second
set names [open $::env(PROBE_DIR)/llr_nets.txt w]
set front {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "u_llr/stage1_*" [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
}
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    puts $names [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}
close $names
