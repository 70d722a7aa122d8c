# =============================================================================
# eco1_paths.tcl
# Setup and hold of the paths that ECO 1 added, at one mode and corner
# =============================================================================
#
# MODE=func|shift CORNER=SS|FF ODB_FILE=... SPEF_FILE=... REPORT_DIR=...
#   openroad -no_init -exit scripts/eco1_paths.tcl
#
# The paths are those into the new registers' D and SI pins and those from
# the new registers (to the ports and to the next flop of the chain), read
# with the mode's SDC, the corner's Liberty and sign-off's parasitics, as
# scripts/clock_report.tcl reads them. Paths from or to a port are listed but
# not judged here: the SDC's port delays are not sign-off's port budgets,
# which sign-off itself judges. Writes REPORT_DIR/eco1_paths_MODE_CORNER.txt,
# one line a path, and a last line with the worst slack each way. Exits 1 if a
# slack is negative, 2 if it cannot run or finds no path.

proc stop_run {message} {
  puts "eco1_paths: ERROR: $message"
  exit 2
}
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set mode   [env_or MODE ""]
set corner [env_or CORNER ""]
if {$mode ni {func shift}} { stop_run "MODE must be func or shift (got '$mode')" }
if {$corner ni {SS TT FF}} { stop_run "CORNER must be SS, TT or FF (got '$corner')" }
set odb_file   [env_or ODB_FILE build/flow/results/asap7/gfpm/eco1/6_final.odb]
set sdc_file   [env_or SDC_FILE constraints/gfpm_$mode.sdc]
set spef_file  [env_or SPEF_FILE build/signoff/gfpm_eco1/parasitics/$corner.spef]
set report_dir [env_or REPORT_DIR build/reports/eco1]
set registers  [env_or ECO1_REGISTERS "u_regs.write_error u_regs.read_error"]
foreach file [list $odb_file $sdc_file $spef_file] {
  if {![file readable $file]} { stop_run "cannot read $file" }
}
file mkdir $report_dir

suppress_message STA 1212
read_db $odb_file
set lib_dir [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
read_spef $spef_file
set_cmd_units -time ps

set cells {}
foreach name $registers {
  set found [get_cells -quiet "$name\$*"]
  if {[llength $found] != 1} { stop_run "[llength $found] cells for the register $name, not one" }
  lappend cells $found
}
set into {}
set from {}
foreach cell $cells {
  lappend into [get_pins -of_objects $cell -filter "name == D"] [get_pins -of_objects $cell -filter "name == SI"]
  lappend from [get_pins -of_objects $cell -filter "name == CLK"]
}

set out    [open $report_dir/eco1_paths_${mode}_$corner.txt w]
set worst  [dict create max {} min {}]
set counts [dict create max 0 min 0]
puts $out "# ECO 1 paths, mode $mode, corner $corner, $odb_file, $spef_file"
puts $out [format "%-5s %-9s %-55s %-55s %9s" check kind startpoint endpoint "slack ps"]
foreach delay {max min} {
  foreach {kind where} [list into [list -to $into] from [list -from $from]] {
    foreach path [find_timing_paths {*}$where -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end   [get_full_name [get_property $path endpoint]]
      set value $slack
      # A port end is timed with the SDC's port delays, not sign-off's port
      # budgets, so it is listed and left out of the worst figures
      set port [expr {[llength [get_ports -quiet $start]] + [llength [get_ports -quiet $end]] > 0}]
      puts $out [format "%-5s %-9s %-55s %-55s %9.1f" [expr {$delay eq "max" ? "setup" : "hold"}] \
          [expr {$port ? "port" : $kind}] $start $end $value]
      if {$port} continue
      dict incr counts $delay
      if {[dict get $worst $delay] eq "" || $value < [dict get $worst $delay]} { dict set worst $delay $value }
    }
  }
}
foreach delay {max min} {
  if {[dict get $counts $delay] == 0} { close $out; stop_run "no $delay path found through the new registers" }
}
set line [format "eco1_paths: %s %s setup %.1f ps (%d paths) hold %.1f ps (%d paths)" $mode $corner \
    [dict get $worst max] [dict get $counts max] [dict get $worst min] [dict get $counts min]]
puts $out $line
close $out
puts $line
if {[dict get $worst max] < 0 || [dict get $worst min] < 0} {
  puts "eco1_paths: $mode $corner FAIL"
  exit 1
}
puts "eco1_paths: $mode $corner PASS"
