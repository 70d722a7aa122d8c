# =============================================================================
# sdc_timing.tcl
# Slack by clock group and port sample of one SDC
# =============================================================================

# Sourced once the design, parasitics and constraints are read, by
# flow/write_sdc.tcl on the sources and by scripts/check_sdc.tcl on the
# written file. All times are in ps.

proc clock_label {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

proc path_kind {path} {
  foreach kind {path_delay output_delay gated_clock data_check latch_check check} {
    if {[$path is_$kind]} {
      return $kind
    }
  }
  return other
}

proc ps {time} {
  return [format %.4f [sta::time_sta_ui $time]]
}

set timing [open $::env(TIMING_FILE) w]
puts $timing "# constraints $::env(TIMING_SDC)"
puts $timing "# corner $corner, parasitics $::env(SPEF_FILE)"

# -----------------------------------------------------------------------------
# Clock groups
# -----------------------------------------------------------------------------

# One path per endpoint and group, so the count is the endpoints of the group.
# Every endpoint's slack follows its group's line.
foreach check {max min} {
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  set worst {}
  set endpoints {}
  foreach path [find_timing_paths -path_delay $check -group_path_count 100000000 -endpoint_path_count 1] {
    set key "[clock_label [$path target_clk]] [path_kind $path]"
    set slack [sta::time_sta_ui [$path slack]]
    dict lappend endpoints $key [format "%s %.4f" [get_full_name [$path pin]] $slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  foreach key [lsort [dict keys $endpoints]] {
    puts $timing [format "group %s %s %d %.4f" $label $key \
        [llength [dict get $endpoints $key]] [dict get $worst $key]]
    foreach endpoint [lsort [dict get $endpoints $key]] {
      puts $timing "endpoint $label $key $endpoint"
    }
  }
}

# -----------------------------------------------------------------------------
# Port sample
# -----------------------------------------------------------------------------

# First and last bit of every port name, clock sources left out
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] 1
  }
}
set names {}
foreach port [get_ports *] {
  lappend names [get_full_name $port]
}
set sample {}
foreach port [lsort -dictionary $names] {
  regsub {\[[0-9]+\]$} $port "" base
  dict lappend bits $base $port
}
foreach base [lsort [dict keys $bits]] {
  foreach port [lsort -unique [list [lindex [dict get $bits $base] 0] [lindex [dict get $bits $base] end]]] {
    if {![dict exists $clock_sources $port]} {
      lappend sample $port
    }
  }
}

foreach port $sample {
  set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  foreach check {max min} {
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths $side [get_ports $port] -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts $timing "port $label $port none"
      continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[$path slack] < [$worst slack]} {
        set worst $path
      }
    }
    puts $timing [format "port %s %s %s %s %s %s %s %s %s" $label $port \
        [clock_label [get_property $worst startpoint_clock]] [clock_label [$worst target_clk]] \
        [ps [$worst slack]] [ps [$worst data_arrival_time]] [ps [$worst data_required_time]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
close $timing
