namespace eval sanok {
  # floorplan sizes in um
  variable band_height 40.0
  variable fence_depth 15.0
  variable pin_channel 10.0
  variable north_band_min 20.0

  proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }

  proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
  }

  proc core {} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  proc die {} {
    set box [[ord::get_db_block] getDieArea]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  # front end's share of the standard-cell area
  proc front_share {} {
    set front_area 0.0
    set total_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      set total_area [expr {$total_area + $area}]
      if {[regexp {^(u_extract|u_chest|u_cov_acc|u_former)[./]} [$inst getName]]} {
        set front_area [expr {$front_area + $area}]
      }
    }
    return [expr {$front_area / $total_area}]
  }

  # the LLR corridor, centred on the core
  proc band {} {
    variable band_height
    lassign [core] x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2.0}]
    return [list [expr {$middle - $band_height / 2}] [expr {$middle + $band_height / 2}]]
  }

  # the memory inside a wrapper, found by the wrapper's instance name
  proc macro {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      if {[regexp "^${wrapper}\[./\]" [$inst getName]]} { return $inst }
    }
    utl::error FLW 901 "no memory found under $wrapper"
  }

  # registers of one LLR stage, by name
  proc llr_stage {stage} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp "^u_llr\[./\]stage${stage}_" [$inst getName]]} { lappend found $inst }
    }
    return $found
  }

  proc ports {patterns} {
    set found {}
    foreach pattern $patterns {
      set pattern [string map {[ \\[ ] \\]} $pattern]
      foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
      }
    }
    return [lsort -dictionary -unique $found]
  }
}
