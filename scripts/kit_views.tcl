# The kit's Liberty views at one corner, for the cell flavours and memories that the levels' settings name.
proc setting {level variable} {
  set channel [open flow/$level/setup.tcl]
  set text [read $channel]
  close $channel
  if {![regexp -line "^set $variable \\{(.*)\\}\$" $text -> value]} {
    error "flow/$level/setup.tcl sets no $variable"
  }
  return $value
}

proc read_kit_views {kit_corner levels} {
  global lib_dir
  set flavours {}
  set macros {}
  foreach level $levels {
    lappend flavours {*}[setting $level synth_flavours]
    lappend macros {*}[setting $level kit_macros]
  }
  foreach lib [cell_libs $kit_corner [lsort -unique $flavours]] {
    read_liberty $lib
  }
  foreach macro [lsort -unique $macros] {
    read_liberty $lib_dir/$macro.lib
  }
}

# Drivers of loaded nets that the parasitics leave out; a SPEF read at the wrong path leaves out
# thousands. Dummy loads of the clock tree drive nothing and are not counted.
proc unannotated_drivers {} {
  sta::with_output_to_variable text "report_parasitic_annotation -report_unannotated"
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    error "no parasitic annotation report: [string trim [string range $text 0 200]]"
  }
  set count 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [string match "*:" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] \
        -filter "direction == input"]] || [llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]]} {
      incr count
    }
  }
  return $count
}
