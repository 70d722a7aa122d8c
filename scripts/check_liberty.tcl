# =============================================================================
# check_liberty.tcl
# Timing arcs of the Liberty views by corner
# =============================================================================

proc stop_run {message} {
  puts "check_liberty: ERROR: $message"
  exit 2
}

# Signal ports of the database
set ports {}
set input [open $::env(PORTS_FILE)]
foreach line [split [read $input] "\n"] {
  if {[lindex $line 0] eq "port" && [lindex $line 3] eq "SIGNAL"} {
    dict set ports [lindex $line 1] [lindex $line 2]
  }
}
close $input
if {[dict size $ports] == 0} {
  stop_run "no signal port in $::env(PORTS_FILE)"
}

set report [open $::env(REPORT_FILE) w]
set reference ""
foreach file $::env(LIBERTY_FILES) {
  if {![regexp {gfpm_(SS|TT|FF)\.lib$} $file -> corner]} {
    stop_run "cannot tell the corner of $file"
  }
  read_liberty $file
  set cell [get_lib_cells -quiet gfpm_$corner/gfpm]
  if {[llength $cell] != 1} {
    stop_run "$file holds no cell gfpm in library gfpm_$corner"
  }

  set roles {}
  set arcs {}
  set timed {}
  foreach set [$cell timing_arc_sets] {
    set role [$set role]
    set from [expr {[$set from] eq "NULL" ? "-" : [[$set from] name]}]
    set to [[$set to] name]
    dict incr roles $role
    lappend arcs [list $from $to $role]
    dict set timed $to 1
  }
  if {![dict exists $roles setup] || ![dict exists $roles hold]} {
    stop_run "$file has no setup or no hold arc"
  }
  set arcs [lsort $arcs]
  if {$reference eq ""} {
    set reference $arcs
    set reference_file $file
  } elseif {$arcs ne $reference} {
    stop_run "$file and $reference_file differ in their timing arcs"
  }

  puts $report "$corner  $file"
  dict for {role count} $roles {
    puts $report [format "  %-22s %5d" $role $count]
  }
}
puts $report ""
puts $report "Every corner has the same [llength $reference] timing arcs."

# Ports left without an arc, by name
set bare {}
dict for {port direction} $ports {
  if {![dict exists $timed $port]} {
    regsub {\[[0-9]+\]$} $port "" base
    dict incr bare "$base $direction"
  }
}
set count 0
dict for {key bits} $bare {
  incr count $bits
}
puts $report "$count of [dict size $ports] signal ports have no timing arc:"
foreach key [lsort [dict keys $bare]] {
  puts $report [format "  %-20s %-7s %4d" {*}$key [dict get $bare $key]]
}
close $report
puts "check_liberty: [llength $::env(LIBERTY_FILES)] views with [llength $reference] arcs each, $count ports without an arc"
