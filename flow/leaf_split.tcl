# Leaf nets whose registers lie far from their buffer, split after the build
# The builder clusters the sinks of a gate's subtree by the buffer's load
# alone, so a leaf can take registers from two places far apart: on the
# trimmed tree, two leaves under the estimator's gates each drove three
# registers beside the buffer and four 95 um away, with 97.1 and 81.1 ps of
# clock slew at TT against the target of 54 ps (runs/tree_plan.rst). Every
# other register leaf had its farthest clock pin within 62 um of its buffer.
#
# A leaf whose farthest register is more than split_distance from its buffer
# is split in two around the nearest and the farthest register. The far group
# gets a buffer of the leaf's master at its centre, driven from the net at the
# same level of the same subtree whose buffers lie nearest to the group, so
# the group keeps the depth of the tree and its new wire is short. The trim
# that follows measures the arrivals with these buffers in place.
set split_distance 70.0
set block [ord::get_db_block]

proc split_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [sanok::um $x] [sanok::um $y]]
}
proc split_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc split_is_buffer {inst} {
  return [expr {$inst ne "" && [regexp {^BUF} [[$inst getMaster] getName]]}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![split_is_buffer $inst]} continue
  set input [[$inst findITerm A] getNet]
  set net [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $net eq "NULL" || [$input getSigType] ne "CLOCK"} continue
  lassign [split_xy [$inst findITerm Y]] dx dy
  set far 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [split_xy $iterm] x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  if {$far > $split_distance} { lappend leaves [list $inst $far] }
}

set split_count 0
foreach entry $leaves {
  lassign $entry leaf far
  set net [[$leaf findITerm Y] getNet]
  lassign [split_xy [$leaf findITerm Y]] dx dy
  # the registers, nearest and farthest first, and two groups around them
  set registers {}
  foreach iterm [$net getITerms] {
    if {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      lassign [split_xy $iterm] x y
      lappend registers [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
  }
  set registers [lsort -real -index 3 $registers]
  lassign [lindex $registers 0] -> nx ny
  lassign [lindex $registers end] -> fx fy
  set far_group {}
  foreach register $registers {
    lassign $register iterm x y
    if {abs($x - $fx) + abs($y - $fy) < abs($x - $nx) + abs($y - $ny)} {
      lappend far_group $register
    }
  }
  set cx 0.0
  set cy 0.0
  foreach register $far_group {
    set cx [expr {$cx + [lindex $register 1] / [llength $far_group]}]
    set cy [expr {$cy + [lindex $register 2] / [llength $far_group]}]
  }
  # nets at the leaf's level of the same subtree: the leaf's own input net,
  # and the nets that the buffers beside the leaf's parent drive
  set input [[$leaf findITerm A] getNet]
  set candidates [list $input]
  set parent [split_driver $input]
  if {[split_is_buffer $parent]} {
    foreach iterm [[[$parent findITerm A] getNet] getITerms] {
      set uncle [$iterm getInst]
      if {[$iterm isOutputSignal] || $uncle eq $parent || ![split_is_buffer $uncle]} continue
      set uncle_net [[$uncle findITerm Y] getNet]
      if {$uncle_net ne "NULL"} { lappend candidates $uncle_net }
    }
  }
  set source ""
  set source_distance 0.0
  foreach candidate $candidates {
    foreach iterm [$candidate getITerms] {
      set sibling [$iterm getInst]
      if {[$iterm isOutputSignal] || ![split_is_buffer $sibling]} continue
      lassign [split_xy $iterm] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$source eq "" || $distance < $source_distance} {
        set source $candidate
        set source_distance $distance
      }
    }
  }
  set name "[$leaf getName]_split"
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set split_net [odb::dbNet_create $block ${name}_y]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $split_net
  foreach register $far_group {
    set iterm [lindex $register 0]
    $iterm disconnect
    $iterm connect $split_net
  }
  $buffer setLocation [sanok::dbu $cx] [sanok::dbu $cy]
  $buffer setPlacementStatus PLACED
  incr split_count
  utl::info FLW 937 [format "leaf %s split: %d of %d registers up to %.1f um away on %s at (%.1f, %.1f), driven from %s" \
    [$net getName] [llength $far_group] [llength $registers] $far $name $cx $cy [$source getName]]
}
utl::info FLW 938 "$split_count leaf nets split (registers more than $split_distance um from their buffer)"
