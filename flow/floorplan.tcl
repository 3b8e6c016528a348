source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
lassign [sanok::core] core_x0 core_y0 core_x1 core_y1
lassign [sanok::band] band_low band_high
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set channel $sanok::pin_channel

proc on_rows {y} {
  lassign [sanok::core] x0 y0
  return [expr {$y0 + round(($y - $y0) / 0.27) * 0.27}]
}

proc on_sites {x} {
  lassign [sanok::core] x0 y0
  return [expr {$x0 + round(($x - $x0) / 0.054) * 0.054}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [sanok::um [$master getWidth]] [sanok::um [$master getHeight]]]
}

# the wall of 256x128 memories
set wall {u_est_lo u_est_hi u_cov}
set wall_height [lindex [macro_size [sanok::macro u_est_lo]] 1]
if {$height < $wall_height + $sanok::north_band_min} {
  utl::error FLW 920 "core height $height um leaves no north band above the $wall_height um memory wall"
}

# Every macro's pins face west except u_gram's, with a pin channel in front.
# The channels hold no rows (MACRO_ROWS_HALO_X), so no cell is placed there.
# A placement blockage would do the same, but the global placer counts every
# blockage inside each fence region and then diverges (GPL-0305).
# The wall stands where the front end's share of the cell area ends, so the
# extractor, estimator, covariance accumulator and former fit west of it.
set front_share [sanok::front_share]
set wall_width [expr {4 * $channel}]
foreach wrapper [concat $wall u_gram] {
  set wall_width [expr {$wall_width + [lindex [macro_size [sanok::macro $wrapper]] 0]}]
}
utl::info FLW 924 [format "front end holds %.1f%% of the cell area" [expr {100.0 * $front_share}]]
set x [on_sites [expr {$core_x0 + $front_share * ($width - $wall_width) + $channel}]]
foreach wrapper $wall {
  set inst [sanok::macro $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation R0
  set x [on_sites [expr {$x + [lindex [macro_size $inst] 0] + $channel}]]
}

# Gram matrix file at mid-height, pins facing the lanes to the east
set gram [sanok::macro u_gram]
lassign [macro_size $gram] gram_width gram_height
set gram_y [on_rows [expr {($core_y0 + $core_y1 - $gram_height) / 2.0}]]
place_macro -macro_name [$gram getName] -location [list $x $gram_y] -orientation MY
set lanes_x0 [expr {$x + $gram_width + $channel}]

# report memory in the south-east corner
set report [sanok::macro u_rpt]
lassign [macro_size $report] report_width report_height
set report_x [on_sites [expr {$core_x1 - $report_width}]]
if {$report_x - $channel < $lanes_x0} {
  utl::error FLW 921 "no room for the lane field between u_gram and u_rpt"
}
place_macro -macro_name [$report getName] -location [list $report_x $core_y0] -orientation R0

# LLR fences, closed to every other cell
proc fence {name stage x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [sanok::dbu $x0] [sanok::dbu $y0] [sanok::dbu $x1] [sanok::dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members [sanok::llr_stage $stage]
  foreach inst $members { $group addInst $inst }
  utl::info FLW 922 "$name holds [llength $members] registers"
  if {[llength $members] == 0} { utl::error FLW 923 "no u_llr stage $stage registers" }
}

# The fences end on whole sites, so that no register can straddle a fence
# edge. With 15 um edges, detailed placement left 48 registers outside.
set halo_y 2.0
set depth [expr {floor($sanok::fence_depth / 0.054) * 0.054}]
set east_fence_low [expr {max($band_low, $core_y0 + $report_height + $halo_y)}]
fence llr_stage1 1 $core_x0 [on_rows $band_low] [expr {$core_x0 + $depth}] [on_rows $band_high]
fence llr_stage2 2 [expr {$core_x1 - $depth}] [on_rows $east_fence_low] $core_x1 [on_rows $band_high]
