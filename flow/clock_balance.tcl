# Balance of the clk tree on the global route's parasitics
# The tree is built and trimmed on placement estimates (flow/clock_trim.tcl),
# which foretell the routed clock arrivals poorly on this floorplan. On the
# release run's route (runs/release_run.rst) the registers' arrivals at SS
# spread over 117.4 ps routed, against 50.0 ps on the placement estimate; per
# register, routed against estimate correlate at 0.37 (18.3 ps standard
# deviation about a fitted line). The global route's estimate of the same
# tree correlates at 0.978 with the routed arrivals (routed = 0.751 x global
# route + 55.2 ps, 4.1 ps standard deviation, at most 11 ps off the line),
# since it sees the detours and layers of the congested units
# (runs/clock_balance.rst). So the tree is balanced again on that estimate,
# before the global route's repairs time the data paths against it.
#
# Each round times every clk sink (registers and memory clock pins, as
# flow/clock_report.tcl counts them) at SS on the estimate and picks the
# window of the given width that holds the most sinks and ends at or below
# the ceiling. It then walks the tree from the root. A cell whose sinks all
# lie inside the window is left with everything below it. A cell whose sinks
# are all late, with the guard to spare at the window's early end, goes from
# the LVT to the SLVT flavour. A cell whose sinks are all early, with the
# guard to spare at the late end, goes from SLVT to LVT, or, already LVT, gets
# a delay buffer ahead of it. Any other cell is passed and its children are
# visited. A flavour swap keeps the footprint, the pins and the wires. A cell
# moves in one direction only, and an edit that leaves the cell's sinks
# outside the window on the other side is undone, after which the cell is
# held.

namespace eval clock_balance {
  variable tree_children
  variable tree_sinks
  variable tree_parent
  variable tree_root_cells
  variable delay_master BUFx2_ASAP7_75t_L
  variable delays 0
}

proc clock_balance::output_pin {inst} {
  return [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}
proc clock_balance::input_pin {inst} {
  return [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# children and sinks of every cell of the tree below the clk port
proc clock_balance::build_tree {} {
  variable tree_children
  variable tree_sinks
  variable tree_parent
  variable tree_root_cells
  array unset tree_children
  array unset tree_sinks
  array unset tree_parent
  set block [ord::get_db_block]
  set tree_root_cells {}
  set stack [list [list "" [[$block findBTerm clk] getNet]]]
  set sink_count 0
  while {[llength $stack]} {
    lassign [lindex $stack end] parent net
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV)} $master] || ([regexp {^ICG} $master] && $pin_name eq "CLK")} {
        if {$parent eq ""} { lappend tree_root_cells $name } else { lappend tree_children($parent) $name }
        set tree_children($name) {}
        set tree_sinks($name) {}
        set tree_parent($name) $parent
        set out [output_pin $inst]
        if {[$out getNet] ne "NULL"} { lappend stack [list $name [$out getNet]] }
      } elseif {([regexp {^SDF} $master] && $pin_name eq "CLK") || \
                ([[$inst getMaster] isBlock] && [regexp {^[rw]?clk$} $pin_name])} {
        incr sink_count
        for {set cell $parent} {$cell ne ""} {set cell $tree_parent($cell)} {
          lappend tree_sinks($cell) "$name/$pin_name"
        }
      }
    }
  }
  return $sink_count
}

proc clock_balance::flavour {name} {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  if {[regexp {_SL$} $master]} { return SL }
  if {[regexp {_L$} $master]} { return L }
  return ""
}

proc clock_balance::swap {name to} {
  set cell [get_cells $name]
  regsub {_(SL|L)$} [get_property $cell ref_name] "_$to" new
  replace_cell $cell $new
}

# a delay buffer between a cell and the net that drives it, on the cell's
# place; returns the buffer's name
proc clock_balance::insert_delay {name} {
  variable delay_master
  variable delays
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [input_pin $inst]
  set net [$input getNet]
  set buffer_name clock_balance_$delays
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] $buffer_name]
  set delayed [odb::dbNet_create $block ${buffer_name}_y]
  $delayed setSigType CLOCK
  set rule [$block findNonDefaultRule clock_tree]
  if {$rule ne "NULL"} { $delayed setNonDefaultRule $rule }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $input disconnect
  $input connect $delayed
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr delays
  return $buffer_name
}

proc clock_balance::remove_delay {name buffer_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set buffer [$block findInst $buffer_name]
  set net [[$buffer findITerm A] getNet]
  set delayed [[$buffer findITerm Y] getNet]
  set input [input_pin $inst]
  $input disconnect
  $input connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delayed
}

# A late cell under a buffer of the tree can be moved to the net that drives
# that buffer, which takes the buffer's stage out of its path; a buffer left
# without loads is taken out. bypass_gain gives the stage's delay, from the
# buffer's input to the cell's input, or nothing where there is no such
# buffer.
proc clock_balance::bypass_gain {name} {
  variable tree_parent
  set parent $tree_parent($name)
  if {$parent eq ""} { return "" }
  set parent_inst [[ord::get_db_block] findInst $parent]
  if {![regexp {^BUF} [[$parent_inst getMaster] getName]]} { return "" }
  set inst [[ord::get_db_block] findInst $name]
  set from [get_property [get_pins $parent/A] arrival_max_rise]
  set to [get_property [get_pins $name/[[[input_pin $inst] getMTerm] getName]] arrival_max_rise]
  return [expr {$to - $from}]
}
proc clock_balance::bypass {name} {
  variable tree_children
  variable tree_parent
  variable tree_sinks
  variable tree_root_cells
  set block [ord::get_db_block]
  set parent $tree_parent($name)
  set parent_inst [$block findInst $parent]
  set input [input_pin [$block findInst $name]]
  set net [[$parent_inst findITerm A] getNet]
  $input disconnect
  $input connect $net
  set grand $tree_parent($parent)
  set tree_parent($name) $grand
  set index [lsearch -exact $tree_children($parent) $name]
  set tree_children($parent) [lreplace $tree_children($parent) $index $index]
  if {$grand ne ""} { lappend tree_children($grand) $name } else { lappend tree_root_cells $name }
  set moved {}
  foreach pin $tree_sinks($name) { dict set moved $pin 1 }
  set kept {}
  foreach pin $tree_sinks($parent) { if {![dict exists $moved $pin]} { lappend kept $pin } }
  set tree_sinks($parent) $kept
  set removed 0
  set out [[$parent_inst findITerm Y] getNet]
  set loads 0
  foreach iterm [$out getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  if {$loads == 0} {
    odb::dbInst_destroy $parent_inst
    odb::dbNet_destroy $out
    if {$grand ne ""} {
      set index [lsearch -exact $tree_children($grand) $parent]
      set tree_children($grand) [lreplace $tree_children($grand) $index $index]
    } else {
      set index [lsearch -exact $tree_root_cells $parent]
      set tree_root_cells [lreplace $tree_root_cells $index $index]
    }
    set removed 1
  }
  return $removed
}

proc clock_balance::window {values width ceiling} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set best_low [expr {$ceiling - $width}]
  set best_inside -1
  set j 0
  for {set i 0} {$i < $count} {incr i} {
    set low [lindex $sorted $i]
    if {$low + $width > $ceiling} break
    while {$j < $count && [lindex $sorted $j] <= $low + $width} { incr j }
    if {$j - $i > $best_inside} {
      set best_inside [expr {$j - $i}]
      set best_low $low
    }
  }
  return [list $best_low [expr {$best_low + $width}]]
}

proc clock_balance::range {name arrival_name} {
  variable tree_sinks
  upvar $arrival_name arrival
  set low 1e9
  set high -1e9
  foreach pin $tree_sinks($name) {
    set value $arrival($pin)
    if {$value < $low} { set low $value }
    if {$value > $high} { set high $value }
  }
  return [list $low $high]
}

proc clock_balance::arrivals {arrival_name} {
  variable tree_sinks
  variable tree_root_cells
  upvar $arrival_name arrival
  array unset arrival
  foreach root $tree_root_cells {
    foreach pin $tree_sinks($root) {
      if {![info exists arrival($pin)]} {
        set arrival($pin) [get_property [get_pins $pin] arrival_max_rise]
      }
    }
  }
  set values {}
  foreach pin [array names arrival] { lappend values $arrival($pin) }
  return $values
}

proc clock_balance::report {tag values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted { set sum [expr {$sum + $value}] }
  utl::info FLW 903 [format "clock balance, %s: %d clk sinks at %.1f to %.1f ps (mean %.1f), spread %.1f ps" \
    $tag [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $sorted]}] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# the cells placed before the round stay where they are while the delay
# buffers are legalised
proc clock_balance::legalise {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_balance_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# parasitics: the command that estimates them after each round
# wiring: 1 to allow the edits that change nets (delay buffers, moves above a
# buffer), 0 for flavour swaps alone, which keep every wire of a routed
# database
proc clock_balance::run {width ceiling guard rounds parasitics {wiring 1}} {
  variable tree_children
  variable tree_root_cells
  set sinks [build_tree]
  utl::info FLW 904 "clock balance: $sinks clk sinks under [array size tree_children] tree cells, window $width ps, ceiling $ceiling ps"
  array set direction {}
  array set held {}
  array set delay_count {}
  set swaps 0
  set inserted 0
  set removed 0
  set bypassed 0
  set values [arrivals arrival]
  report "before" $values
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [window $values $width $ceiling] low high
    set changes {}
    set stack $tree_root_cells
    while {[llength $stack]} {
      set name [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      lassign [range $name arrival] first last
      if {$first > 1e8} continue
      if {$first >= $low && $last <= $high} continue
      if {![info exists held($name)]} {
        set kind [flavour $name]
        set way ""
        if {[info exists direction($name)]} { set way $direction($name) }
        if {$first < $low && $last + $guard <= $high && $way ne "fast" && ($kind eq "SL" || $wiring)} {
          if {$kind eq "SL"} {
            swap $name L
            lappend changes [list $name slow swap]
          } else {
            if {![info exists delay_count($name)]} { set delay_count($name) 0 }
            if {$delay_count($name) < 3} {
              lappend changes [list $name slow [insert_delay $name]]
              incr delay_count($name)
            }
          }
          set direction($name) slow
          continue
        }
        if {$last > $high && $first - $guard >= $low && $way ne "slow" && $kind eq "L"} {
          swap $name SL
          set direction($name) fast
          lappend changes [list $name fast swap]
          continue
        }
        if {$last > $high && $way ne "slow" && $wiring} {
          set gain [bypass_gain $name]
          if {$gain ne "" && $first - $gain >= $low} {
            set edit [expr {[bypass $name] ? "removed" : "bypass"}]
            set direction($name) fast
            lappend changes [list $name fast $edit]
            continue
          }
        }
      }
      lappend stack {*}$tree_children($name)
    }
    if {[llength $changes] == 0} break
    set buffers 0
    foreach change $changes {
      if {[lindex $change 2] ni {swap removed bypass}} { incr buffers }
    }
    if {$buffers} { legalise }
    eval $parasitics
    set values [arrivals arrival]
    # an edit that overshot is undone
    set undone 0
    foreach change $changes {
      lassign $change name way edit
      lassign [range $name arrival] first last
      if {$edit in {removed bypass}} {
        incr [expr {$edit eq "removed" ? "removed" : "bypassed"}]
      } elseif {($way eq "slow" && $last > $high) || ($way eq "fast" && $first < $low)} {
        if {$edit eq "swap"} {
          swap $name [expr {$way eq "slow" ? "SL" : "L"}]
        } else {
          remove_delay $name $edit
        }
        set held($name) 1
        incr undone
      } elseif {$edit eq "swap"} {
        incr swaps
      } else {
        incr inserted
      }
    }
    if {$undone} {
      eval $parasitics
      set values [arrivals arrival]
    }
    utl::info FLW 905 [format "clock balance round %d: window %.1f to %.1f ps, %d edits (%d delay buffers), %d undone" \
      $round $low $high [llength $changes] $buffers $undone]
    report "round $round" $values
  }
  utl::info FLW 906 "clock balance: $swaps flavour swaps, $inserted delay buffers kept, $bypassed cells moved above their buffer, $removed buffers so left without loads taken out"
  return [list $swaps $inserted $bypassed $removed]
}
