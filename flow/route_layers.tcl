# the setup margin of the global route's repair (flow/backend.mk)
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)

# The first detailed route left most of its violations on M2 and M3, with
# M4 to M7 at a third of their tracks or less, so global routing keeps more
# of M2 and M3 free for pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
set_routing_layers -signal M2-M7

# The clock tree was sized for M5 wires.
set_routing_layers -clock M5-M7

# one routing rule for the whole clock tree
# The builder gives each tree its own rule, with double spacing on every
# layer. At M1 to M3 that spacing meets little but the pin vias of the tree's
# cells beside the supply rails, where the detailed router marked it, so this
# rule doubles the spacing only on M5 to M7, where the tree's wires run, and
# keeps the kit's width and spacing on the other layers. A rule without some
# layers crashes the global router's parasitics estimate. Every net that
# drives a buffer, inverter or gate of the tree carries it.
set block [ord::get_db_block]
set tree_rule [$block findNonDefaultRule clock_tree]
if {$tree_rule eq "NULL"} { set tree_rule [odb::dbTechNonDefaultRule_create $block clock_tree] }
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set layer_rule [$tree_rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} { set layer_rule [odb::dbTechLayerRule_create $tree_rule $layer] }
  set spacing [$layer getSpacing]
  if {[$layer getName] in {M5 M6 M7}} { set spacing [expr {2 * $spacing}] }
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing $spacing
}
set tree_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setNonDefaultRule NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|ICG)} $master]} continue
    set output [expr {[regexp {^ICG} $master] ? "GCLK" : "Y"}]
    if {[[[$iterm getInst] findITerm $output] getNet] eq "NULL"} continue
    $net setNonDefaultRule $tree_rule
    incr tree_nets
    break
  }
}
utl::info FLW 934 "clock_tree rule on $tree_nets nets"
