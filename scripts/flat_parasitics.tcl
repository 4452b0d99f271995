# PARASITICS OF BOTH LEVELS
# Shared by the flat timing and flat skew checks. Each SPEF is read through a copy whose names match
# the Verilog netlists (scripts/spef_escape.py), and every net that drives a load must then carry
# parasitics: a net left without them would be timed with no wire at all.
set spef_escape [file join [file dirname [file normalize [info script]]] spef_escape.py]

proc read_parasitics {file copy args} {
  if {![file exists $file]} {
    error "missing $file"
  }
  if {![info exists ::spef_copied($copy)] || $::spef_copied($copy) ne $file} {
    file mkdir [file dirname $copy]
    puts [exec python3 $::spef_escape $file $copy]
    set ::spef_copied($copy) $file
  }
  read_spef {*}$args $copy
}

proc annotation_report {args} {
  sta::redirect_string_begin
  report_parasitic_annotation {*}$args
  return [sta::redirect_string_end]
}

# Drivers whose net has no load (dummy clock loads, unused outputs) carry no parasitics, as in sign-off,
# which asks for every loaded net.
proc require_annotation {} {
  set text [annotation_report -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "cannot read report_parasitic_annotation:\n[string range $text 0 2000]"
  }
  set loaded {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} {
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    error "[llength $loaded] loaded drivers have no parasitics: [lrange $loaded 0 19]"
  }
  puts "parasitics: every loaded driver annotated ($unannotated drivers without loads left out)"
}
