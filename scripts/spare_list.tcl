source [file join [file dirname [info script]] spares.tcl]

set database $::env(SPARE_DB)
set csv $::env(SPARE_CSV)
file delete -force $csv
if {![file readable $database]} {
  puts "FAIL: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set level [$block getName]
if {![info exists spare_plan($level)]} {
  puts "FAIL: $database holds $level, which has no spare plan"
  exit 1
}

# COMPLETE CLUSTERS ONLY
# On a top changed by a metal-only ECO, SPARE_USED names its list of used cells, and each row says
# what its cell is used as.
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
if {[catch {spare_survey $block $level $used_file} survey]} {
  puts "FAIL: $survey"
  puts "spare list: not written"
  exit 1
}
set used {}
if {$used_file ne ""} {
  set used [spare_used_read $used_file]
}
set problems {}
dict for {cluster entry} $survey {
  lappend problems {*}[lindex $entry 3]
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL: $problem"
  }
  puts "spare list: not written, since $database has an incomplete or missing cluster"
  exit 1
}

# LIST
set order [dict keys $spare_roles]
set rows 0
set clocks {}
set file [open $csv.partial w]
puts $file "instance,cell,cluster,clock,x_centre_um,y_centre_um[expr {$used_file ne "" ? ",used" : ""}]"
foreach cluster [lsort [dict keys $survey]] {
  lassign [dict get $survey $cluster] kind clock roles
  dict incr clocks $clock
  set ranked [lmap role [dict keys $roles] {list [expr {[regexp {^tielo_(\d+)$} $role -> n] ? 100 + $n : [lsearch $order $role]}] $role}]
  foreach item [lsort -integer -index 0 $ranked] {
    set inst [dict get $roles [lindex $item 1]]
    lassign [spare_centre $inst] x y
    set row [format "%s,%s,%s,%s,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] $cluster $clock $x $y]
    if {$used_file ne ""} {
      append row , [expr {[dict exists $used [$inst getName]] ? [lindex [dict get $used [$inst getName]] 2] : ""}]
    }
    puts $file $row
    incr rows
  }
}
close $file
file rename -force $csv.partial $csv
puts "spare list: clusters per clock [join [lmap {clock count} $clocks {list $clock $count}] {, }]"
if {$used_file ne ""} {
  puts "spare list: [dict size $used] cells marked as used, from $used_file"
}
puts "spare list: $rows cells in [dict size $survey] clusters written to $csv"
