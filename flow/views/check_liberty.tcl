set view liberty
source [file join [file dirname [info script]] failures.tcl]
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set library_name sanok_csi_${mode}_[string tolower $corner]

read_liberty $::env(VIEWS_LIB)
if {[llength [get_lib_cells -quiet $library_name/sanok_csi]] != 1} {
  utl::error FLW 952 "$::env(VIEWS_LIB) has no cell $library_name/sanok_csi"
}

# the corner's own conditions, as in its cell libraries
set conditions {SS {0.63 100} FF {0.77 0}}
set input [open $::env(VIEWS_LIB)]
set text [read $input]
close $input
lassign [dict get $conditions $corner] volts degrees
if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> found_volts] || $found_volts != $volts} {
  failed "nominal voltage is not $volts V"
}
if {![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> found_degrees] || $found_degrees != $degrees} {
  failed "nominal temperature is not $degrees C"
}

# the arcs of each pin: {pin {related_pin,timing_type ...}}
set arcs {}
set starts [regexp -all -indices -inline {pin\("[^"]+"\)\s*\{} $text]
lappend starts [list [string length $text] [string length $text]]
for {set i 0} {$i < [llength $starts] - 1} {incr i} {
  set from [lindex $starts $i 0]
  set to [lindex $starts [expr {$i + 1}] 0]
  set segment [string range $text $from $to]
  regexp {pin\("([^"]+)"\)} $segment -> pin
  foreach {-> related kind} [regexp -all -inline {related_pin\s*:\s*"([^"]+)";\s*timing_type\s*:\s*(\w+)} $segment] {
    dict lappend arcs $pin $related,$kind
  }
}

# the port timing that the mode must carry: {pin related kinds}
set wanted(func) {
  elem_tdata[0] clk {setup_rising hold_rising}
  llr_in_data[0] clk {setup_rising hold_rising}
  rpt_tready clk {setup_rising hold_rising}
  ring_in_data[0] ring_clk {setup_rising hold_rising}
  elem_tready clk rising_edge
  llr_out_data[0] clk rising_edge
  rpt_tdata[0] clk rising_edge
  ring_out_data[0] ring_clk rising_edge
}
set wanted(shift) {
  scan_in[0] clk {setup_rising hold_rising}
  scan_en clk {setup_rising hold_rising}
  elem_tdata[0] clk {setup_rising hold_rising}
  ring_in_data[0] ring_clk {setup_rising hold_rising}
  scan_out[0] clk rising_edge
  rpt_tdata[0] clk rising_edge
  ring_out_data[0] ring_clk rising_edge
}
foreach {pin related kinds} $wanted($mode) {
  foreach kind $kinds {
    if {![dict exists $arcs $pin] || "$related,$kind" ni [dict get $arcs $pin]} {
      failed "no $kind arc from $pin to $related in the $mode mode"
    }
  }
}
set count 0
dict for {pin kinds} $arcs { incr count [llength $kinds] }
puts "$count arcs on [dict size $arcs] pins"

# The final views carry the built tree's latency.
if {![regexp {pin\("clk"\).*?timing_type\s*:\s*min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> latency]} {
  failed "no clock tree latency on clk"
} else {
  puts "clk latency at least $latency ps"
  if {$::env(VIEWS_STAGE) eq "final" && $latency <= 0} { failed "the clock tree latency on clk is $latency ps" }
}

verdict
