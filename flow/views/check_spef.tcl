set view spef
source [file join [file dirname [info script]] failures.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

read_spef $::env(VIEWS_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# Every driver with a load must be annotated in full. An output that drives
# nothing has no wire, so the SPEF has nothing for it.
set kind ""
set counts {}
set listed {}
set unloaded 0
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
    dict set listed $kind {}
    continue
  }
  if {[string trim $line] eq ""} continue
  # a partly annotated driver is followed by its pins without parasitics
  if {$kind eq "partially unannotated" && [regexp {^  \S+$} $line]} continue
  if {$kind eq "" || ![regexp {^ (\S+)$} $line -> pin]} {
    utl::error FLW 953 "annotation report line '$line' is not understood"
  }
  set slash [string last / $pin]
  if {$slash < 0} {
    set terminal [$block findBTerm $pin]
  } else {
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set terminal [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
  }
  if {$terminal eq "NULL"} {
    utl::error FLW 954 "driver $pin of the annotation report is not in the database"
  }
  set net [$terminal getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr unloaded
  } else {
    dict lappend listed $kind $pin
  }
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $counts $kind]} {
    utl::error FLW 955 "the annotation report has no count of $kind drivers"
  }
}
set total [expr {[dict get $counts unannotated] + [dict get $counts {partially unannotated}]}]
if {$total != $unloaded + [llength [concat {*}[dict values $listed]]]} {
  utl::error FLW 956 "the annotation report lists other drivers than it counts"
}
puts "$unloaded drivers without a load have no parasitics"
dict for {kind pins} $listed {
  if {[llength $pins]} { failed "[llength $pins] $kind drivers with a load, first [lindex $pins 0]" }
}

verdict
