# The worst setup and hold slack at each signal port, in the func mode at one
# corner, timed in one of two ways:
#   VIEWS_SIDE=flat     the extracted block (database and SPEF) with the
#                       views' constraints, as the sign-off times it;
#   VIEWS_SIDE=wrapper  a wrapper netlist that holds the block as its
#                       Liberty cell, with the same port budgets.
# The flat side runs first: it writes the wrapper netlist and the clocks' mean
# register arrivals, which the wrapper side needs to place the budgets.
source [file join [file dirname [info script]] libraries.tcl]
set side $::env(VIEWS_SIDE)
set work $::env(VIEWS_WORK)
set wrapper_netlist $work/sanok_csi_wrapper.v
set arrivals_file $work/port_timing_arrivals_$corner.txt
set ::clock_tree_built 1
# clk and ring_clk have no common period; their crossings are max-delay paths
suppress_message STA 1010

proc worst {kind args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

if {$side eq "flat"} {
  read_db $::env(VIEWS_ODB)
  # parasitics first, so that the budgets' reference registers are chosen on
  # the extracted tree
  read_spef $::env(VIEWS_SPEF)
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]

  # The port budgets refer to a register at the clock's mean arrival
  # (at_mean_arrival), early for a hold check and late for a setup check.
  set output [open $arrivals_file w]
  foreach clock {clk ring_clk} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
      utl::error FLW 959 "the constraints refer $clock's budgets to [llength $chosen] registers, not one"
    }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    puts $output "$clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
  close $output

  # the wrapper: the block's ports, buses whole, passed straight through
  set buses {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      if {[dict exists $buses $base]} {
        lassign [dict get $buses $base] direction low high
        dict set buses $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
      } else {
        dict set buses $base [list $direction $bit $bit]
      }
    } else {
      dict set buses $name [list $direction {} {}]
    }
  }
  set output [open $wrapper_netlist w]
  puts $output "// made by flow/views/port_timing.tcl: the block's Liberty cell inside a wrapper"
  puts $output "module sanok_csi_wrapper ([join [dict keys $buses] {, }]);"
  set connections {}
  dict for {name spec} $buses {
    lassign $spec direction low high
    set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
    puts $output "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  puts $output "  sanok_csi u_block ([join $connections {, }]);"
  puts $output "endmodule"
  close $output
} elseif {$side eq "wrapper"} {
  read_liberty $::env(VIEWS_LIB)
  # the database needs the technology and the block's abstract; the cell
  # libraries are read for the constraints only and have no masters here
  suppress_message ORD 2056
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(VIEWS_LEF)
  read_verilog $wrapper_netlist
  link_design sanok_csi_wrapper

  # In the flat block a budget counts from the clock's arrival at a register
  # near the mean (at_mean_arrival): an input's maximum and an output's minimum
  # delay from its late arrival, the others from its early one. The wrapper's
  # clock reaches the block's clock pin at time 0, and the Liberty cell's arcs
  # hold the tree inside it, so each budget moves by that arrival.
  set input [open $arrivals_file]
  foreach {clock early late} [read $input] {
    set ::arrival_of($clock,early) [sta::time_ui_sta $early]
    set ::arrival_of($clock,late) [sta::time_ui_sta $late]
  }
  close $input
  # {sign, arrival for the maximum, arrival for the minimum}
  foreach {command sign max_when min_when} {set_input_delay_cmd 1 late early set_output_delay_cmd -1 early late} {
    rename ::sta::$command ::sta::flat_$command
    proc ::sta::$command {pin rf clk clk_rf ref_pin source network min_max add delay} [string map \
      [list COMMAND $command SIGN $sign MAX_WHEN $max_when MIN_WHEN $min_when] {
      set name [expr {$clk eq "NULL" ? "" : [sta::get_name $clk]}]
      if {![info exists ::arrival_of($name,early)]} {
        ::sta::flat_COMMAND $pin $rf $clk $clk_rf $ref_pin $source $network $min_max $add $delay
        return
      }
      set sides [expr {$min_max eq "min_max" ? "min max" : $min_max}]
      foreach side $sides {
        set when [expr {$side eq "max" ? "MAX_WHEN" : "MIN_WHEN"}]
        ::sta::flat_COMMAND $pin $rf $clk $clk_rf $ref_pin $source $network $side $add \
          [expr {$delay + SIGN * $::arrival_of($name,$when)}]
      }
    }]
  }
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  # The constraints' on-chip derates apply to the block's delay arcs as to any
  # cell. write_timing_model leaves them out of every arc, and the check arcs
  # (setup and hold at the inputs) take no cell delay derate at the top.
} else {
  utl::error FLW 958 "VIEWS_SIDE is '$side', not flat or wrapper"
}

# one row for each signal port bit
set output [open $work/port_timing_${side}_$corner.csv w]
puts $output "port,direction,setup_ps,hold_ps"
set rows 0
set ports {}
foreach port [get_ports *] { dict set ports [get_full_name $port] $port }
foreach name [lsort [dict keys $ports]] {
  if {$name in {clk ring_clk VDD VSS}} continue
  set port [dict get $ports $name]
  set direction [get_property $port direction]
  set where [expr {$direction eq "input" ? "-from" : "-to"}]
  puts $output "$name,$direction,[worst max $where $port],[worst min $where $port]"
  incr rows
}
close $output
puts "$rows ports timed on the $side side at $corner"
