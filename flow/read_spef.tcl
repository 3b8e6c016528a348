# SPEF files of the flow in flat sessions, which read the database without
# its hierarchy: the own reports and the hand-off views.
#
# write_spef gives "/" as divider and escapes the "/" in the flat names of
# the tree builder's cells (clkbuf_0_u_chest\/g_read...); a flat session
# then finds none of those cells (see flow/extract.tcl). flat_spef writes a
# copy with "|" as divider and the names unescaped, which a flat session
# reads in full.
proc flat_spef {from to} {
  exec sed -e {1,40s/^\*DIVIDER \/$/*DIVIDER |/} -e {s/\\\//\//g} $from > $to
  if {[spef_divider $to] ne "|"} {
    utl::error FLW 961 "$to: the divider was not rewritten"
  }
}

proc spef_divider {spef} {
  if {[catch {exec grep -m1 {^\*DIVIDER} $spef} line]} {
    return /
  }
  return [lindex $line 1]
}

# Arguments after the file go to read_spef (for example -corner slow). A file
# with "/" as divider is read through a flat copy beside it.
proc read_flow_spef {spef args} {
  if {[spef_divider $spef] eq "/"} {
    set flat [file rootname $spef]_flat.spef
    flat_spef $spef $flat
    set spef $flat
  }
  sta::set_path_divider |
  set status [catch {read_spef {*}$args $spef} message]
  sta::set_path_divider /
  if {$status} {
    error $message
  }
}
