# worst setup slack through the stall decoders and the broadcast registers
source [file join [file dirname [info script]] libraries.tcl]
# Read flat, as its cell patterns need. With the SPEF as flow/extract.tcl
# writes it, a flat reading resolves every name, the gated clock branches'
# buffers too (flow/extract.tcl).
read_db $::env(REPORT_ODB)

# the tree's latencies and extracted parasitics once they exist
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set clocked [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set ::clock_tree_built $clocked
set sdc constraints/sanok_csi_func.sdc
if {[info exists ::env(REPORT_SDC)]} { set sdc $::env(REPORT_SDC) }
read_sdc $sdc
if {$clocked} { set_propagated_clock [all_clocks] }
if {$routed} {
  # The timer never reads what extract_parasitics keeps in the database, so
  # the routed layout is timed with the SPEF that the final report wrote.
  set spef [file rootname $::env(REPORT_ODB)].spef
  if {![file exists $spef]} {
    puts "no parasitics: $spef is missing"
    exit 1
  }
  read_spef $spef
} else {
  source $platform/setRC.tcl
  # the clock wires as the tree step estimates them (flow/cts_pre.tcl)
  if {$clocked} { set_wire_rc -clock -layer M5 }
  estimate_parasitics -placement
}
report_worst_slack -max
report_tns

proc worst_slack {label from to} {
  set options {}
  if {[llength $from] > 0} {
    lappend options -from $from
  }
  if {[llength $to] > 0} {
    lappend options -to $to
  }
  set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "$label: no path"
    exit 1
  }
  set slack [get_property [lindex $paths 0] slack]
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  puts [format "%s worst setup slack %.1f ps at %s" $label $slack $endpoint]
  if {$slack < 0} { set ::negative 1 }
}
set negative 0

# stall: the regional copies feed only their decoders, the clock gates and the memory enables
set stall_copies [get_cells -hierarchical u_stall_*/*]
worst_slack stall $stall_copies {}

# broadcast: pin register, row registers and every lane's input register
set broadcast [concat \
    [get_cells -hierarchical {u_bcast/pin_* u_bcast/row0_* u_bcast/row1_*}] \
    [get_cells -hierarchical {u_lane*/input_*}]]
worst_slack "broadcast (from)" $broadcast {}
worst_slack "broadcast (to)" {} $broadcast
if {$negative} { exit 1 }
