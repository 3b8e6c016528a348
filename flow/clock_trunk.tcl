# The trunk of the clock tree in the low-threshold flavour
# Every register's clock passes one cell of each of the tree's top levels
# below the clk port: the root buffers of the gate tree and of the register
# tree, and the builder's delay buffers beside them. These cells are moved to
# the low-threshold flavour, which shifts every register's arrival alike and
# leaves the skew as it was. On the tree's database with the leaf split (SS,
# placement parasitics) four levels, 15 cells, took the arrivals from 358.5 to
# 409.5 ps to 337.1 to 387.1 ps with the skew at 50.0 ps; a fifth level
# reaches some branches and not others, and the skew rose to 53.5 ps
# (runs/tree_plan.rst). The insertion target is 400 ps at SS.
# A level is moved only if the registers below its cells add up to all the
# registers below the level above it, so no branch is passed by.
set trunk_levels 4
set block [ord::get_db_block]

proc trunk_registers {inst} {
  set count 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DLL)} [$master getName]]} {
        incr count
      } elseif {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
        incr count [trunk_registers $load]
      }
    }
  }
  return $count
}

set front [list [[$block findBTerm clk] getNet]]
set expected -1
set swapped {}
for {set level 0} {$level < $trunk_levels} {incr level} {
  set cells {}
  set count 0
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      if {![regexp {^BUF.*_L$} [[$cell getMaster] getName]]} continue
      lappend cells $cell
      incr count [trunk_registers $cell]
    }
  }
  if {$expected < 0} { set expected $count }
  if {[llength $cells] == 0 || $count != $expected} {
    utl::warn FLW 927 "clock trunk level $level: its cells reach $count of $expected clock sinks, so the trunk ends above it"
    break
  }
  set front {}
  foreach cell $cells {
    regsub {_L$} [[$cell getMaster] getName] {_SL} fast
    replace_cell [get_cells [$cell getName]] $fast
    lappend swapped [$cell getName]
    lappend front [[$cell findITerm Y] getNet]
  }
}
utl::info FLW 926 "clock trunk: [llength $swapped] cells of $level levels in the low-threshold flavour ($expected clock sinks below them)"
