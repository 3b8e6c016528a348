source [file join [file dirname [info script]] setup.tcl]

# Spread a group of ports evenly along one edge, in name order, between two
# coordinates along that edge. Pins sit on the routing tracks of their layer.
proc spread_pins {names edge from to} {
  lassign [sanok::die] x0 y0 x1 y1
  set count [llength $names]
  if {$count == 0} { return }
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list $x0 $along] -pin_size {0.096 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $x1 $along] -pin_size {0.096 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $along $y0] -pin_size {0.024 0.096} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $along $y1] -pin_size {0.024 0.096} -force_to_die_boundary }
    }
    incr index
  }
}

lassign [sanok::core] core_x0 core_y0 core_x1 core_y1
lassign [sanok::band] band_low band_high
set width [expr {$core_x1 - $core_x0}]

# LLR bus, bit for bit at the same height on both edges
set margin 1.0
spread_pins [sanok::ports {llr_in_data[*] llr_in_valid}] west [expr {$band_low + $margin}] [expr {$band_high - $margin}]
spread_pins [sanok::ports {llr_out_data[*] llr_out_valid}] east [expr {$band_low + $margin}] [expr {$band_high - $margin}]

# element input below the corridor
spread_pins [sanok::ports {elem_*}] west [expr {$core_y0 + 4.0}] [expr {$band_low - 3.0}]

# report port at the south edge, west of u_rpt and its pin channel
set report_east [expr {$core_x1 - 16.72 - $sanok::pin_channel - 2.0}]
spread_pins [sanok::ports {rpt_*}] south [expr {$report_east - 24.0}] $report_east

# north edge: scan at the west end, clocks and resets at the middle, ring over the memory wall
spread_pins [sanok::ports {scan_in[*] scan_en scan_out[*]}] north [expr {$core_x0 + 0.05 * $width}] [expr {$core_x0 + 0.12 * $width}]
set middle [expr {($core_x0 + $core_x1) / 2.0}]
spread_pins [sanok::ports {rst_n clk}] north [expr {$middle - 1.0}] [expr {$middle + 1.0}]
set wall_x0 [expr {$core_x0 + [sanok::front_share] * $width}]
spread_pins [sanok::ports {ring_rst_n ring_clk ring_in_* ring_out_*}] north [expr {$wall_x0 + 5.0}] [expr {$wall_x0 + 35.0}]

# every port must have been placed above
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![llength [$bterm getBPins]]} { utl::error FLW 902 "port [$bterm getName] has no edge" }
}
