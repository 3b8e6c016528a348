# Reads a SPEF written by flow/extract.tcl, whose divider is "|" so that the
# "/" in flat cell names stays part of the name (see flow/extract.tcl).
# Arguments after the file go to read_spef (for example -corner slow).
proc read_flow_spef {spef args} {
  sta::set_path_divider |
  set status [catch {read_spef {*}$args $spef} message]
  sta::set_path_divider /
  if {$status} {
    error $message
  }
}
