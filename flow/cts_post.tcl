source [file join [file dirname [info script]] setup.tcl]

# memory clock pins beside the leaf of the nearest register
# Each memory clock pin gets a buffer of its own, driven from the net that
# feeds the leaf buffer of the nearest register that shared its clock net,
# so the memory is clocked with its registers. A pin of 25 fF on a register
# leaf made that leaf the latest of the tree.
set memory_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $::sanok_memory_clocks {
  lassign $entry iterm registers
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach register $registers {
    lassign [[$register findITerm CLK] getAvgXY] found rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  set leaf_buffer ""
  foreach leaf_iterm [$leaf getITerms] {
    if {[$leaf_iterm isOutputSignal]} { set leaf_buffer [$leaf_iterm getInst] }
  }
  set memory [$iterm getInst]
  set name "[$memory getName]_[[$iterm getMTerm] getName]_buffer"
  set buffer [odb::dbInst_create [ord::get_db_block] $memory_buffer_master $name]
  set buffered [odb::dbNet_create [ord::get_db_block] ${name}_y]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $buffered
  $iterm connect $buffered
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 931 "[$memory getName]/[[$iterm getMTerm] getName] on $name, beside [$leaf getName], [sanok::um $best_distance] um from [$best getName]"
}

# leaves whose registers lie far from their buffer
source [file join [file dirname [info script]] leaf_split.tcl]

# the top levels of the tree in the low-threshold flavour
source [file join [file dirname [info script]] clock_trunk.tcl]

# clock gates outside the bulk of the arrivals
source [file join [file dirname [info script]] clock_trim.tcl]

# chains by placement and clock net
source [file join [file dirname [info script]] stitch.tcl]

# ring_clk tree delayed to the register bank's clock arrival
# In scan both clock ports carry the tester clock, so the crossing between
# the ring node and the register bank is timed as an ordinary path. The ring
# tree is a few levels deep and would clock the ring node about 250 ps ahead
# of the register bank, a hold miss at every corner, so buffers at its root
# bring its mean arrival up to the bank's.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ring_pins {}
set bank_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set clock [get_full_name [get_property $pin clocks]]
  if {$clock eq "ring_clk"} {
    lappend ring_pins $pin
  } elseif {$clock eq "clk" && [string match u_regs/* [get_full_name $pin]]} {
    lappend bank_pins $pin
  }
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}
set bank_arrival [mean_arrival $bank_pins]
set block [ord::get_db_block]
set ring_port [$block findBTerm ring_clk]
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_count 0
while {[mean_arrival $ring_pins] < $bank_arrival} {
  if {$delay_count == 20} { utl::error FLW 933 "ring_clk still early after $delay_count delay buffers" }
  set root_net [$ring_port getNet]
  set buffer [odb::dbInst_create $block $delay_master ring_clk_delay_$delay_count]
  set delayed [odb::dbNet_create $block ring_clk_delay_${delay_count}_y]
  $delayed setSigType CLOCK
  foreach iterm [$root_net getITerms] { $iterm connect $delayed }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $delayed
  set pin [$ring_port getBBox]
  $buffer setLocation [$pin xMin] [expr {[[$block getCoreArea] yMax] - [$delay_master getHeight]}]
  $buffer setPlacementStatus PLACED
  incr delay_count
  estimate_parasitics -placement
}
utl::info FLW 932 "$delay_count delay buffers on ring_clk: mean arrival [format %.1f [mean_arrival $ring_pins]] ps at the ring node, [format %.1f $bank_arrival] ps at the register bank"

# The port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper

# Hold buffers gather where the chains change clock net and at the memory
# and port inputs, so legalization may move cells further than its default.
detailed_placement -max_displacement {1000 200}
check_placement
global_connect
