# ECO STAGE 1: NETLIST
set start_db $::env(ECO1_START)
set out_dir $::env(ECO1_BUILD)
read_db $start_db
set block [ord::get_db_block]

# Pins of every net before the change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}

source [file join [file dirname [info script]] netlist.tcl]

# CHANGE LISTS
# A net keeps its route and gains a branch when it only gained pins. One that lost a pin is routed
# again whole, since its old wires still reach that pin.
set renamed_back [dict create]
dict for {new_name old_name} $eco_renamed {
  dict set renamed_back $old_name $new_name
}
proc current_name {pin} {
  global renamed_back
  set inst [file dirname $pin]
  if {[dict exists $renamed_back $inst]} {
    return "[dict get $renamed_back $inst]/[file tail $pin]"
  }
  return $pin
}
set nets_file [open $out_dir/eco_nets.csv w]
set pins_file [open $out_dir/eco_pins.csv w]
puts $nets_file "net,change"
puts $pins_file "net,pin,change"
set counts [dict create new 0 branch 0 rerouted 0]
foreach net [$block getNets] {
  set name [$net getName]
  set now [net_pins $net]
  if {![dict exists $before $name]} {
    set change new
    set old {}
  } else {
    set old [lmap pin [dict get $before $name] {current_name $pin}]
    if {[lsort $old] eq $now} {
      continue
    }
    set change branch
    foreach pin $old {
      if {[lsearch -exact $now $pin] < 0} {
        set change rerouted
        puts $pins_file "$name,$pin,removed"
      }
    }
  }
  foreach pin $now {
    if {[lsearch -exact $old $pin] < 0} {
      puts $pins_file "$name,$pin,added"
    }
  }
  puts $nets_file "$name,$change"
  dict incr counts $change
}
close $nets_file
close $pins_file

set used_file [open $out_dir/eco_used.csv w]
puts $used_file "instance,cell,cluster,role"
dict for {inst_name role} $eco_used {
  set current $inst_name
  if {[dict exists $renamed_back $inst_name]} {
    set current [dict get $renamed_back $inst_name]
  }
  set inst [$block findInst $current]
  regexp {^(spare_[a-z]+_c[0-9]+)_} $inst_name -> cluster
  puts $used_file "$current,[[$inst getMaster] getName],$cluster,$role"
}
close $used_file

puts "spare cells used: [dict size $eco_used]"
puts "nets: [dict get $counts new] new, [dict get $counts branch] with a branch, [dict get $counts rerouted] routed again"
write_db $out_dir/eco_netlist.odb

# The route runs on a scratch copy read from the DEF: drt stops in updateDbAccessPoints on one read
# from the database.
write_def $out_dir/eco_netlist.def
