# =============================================================================
# gate_tree.tcl
# Gated against free registers in the clock trees
# =============================================================================

proc stop_run {message} {
  puts "gate_tree: ERROR: $message"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# -----------------------------------------------------------------------------
# Corner and inputs
# -----------------------------------------------------------------------------

set corner [env_or CORNER ""]
if {$corner ni {SS FF}} {
  stop_run "CORNER must be SS or FF (got '$corner')"
}
set odb_file   [env_or ODB_FILE build/flow/results/asap7/gfpm/base/4_cts.odb]
set sdc_file   [env_or SDC_FILE constraints/gfpm_func.sdc]
set spef_file  [env_or SPEF_FILE ""]
set report_dir [env_or REPORT_DIR build/reports]

foreach file [concat [list $odb_file $sdc_file] [expr {$spef_file eq "" ? {} : [list $spef_file]}]] {
  if {![file readable $file]} {
    stop_run "cannot read $file"
  }
}
file mkdir $report_dir

suppress_message STA 1212

read_db $odb_file
set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict set used $vt 1
  }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt [dict keys $used] {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Without extracted parasitics the tree is timed on the flow's placement
# estimate, with clock wires on M5 as the tree step sizes them.
if {$spef_file eq ""} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
} else {
  read_spef $spef_file
  set parasitics $spef_file
}
set_cmd_units -time ps

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Net at the head of a chain of buffers, or NULL for an open input
proc buffered_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![is_tree_buffer $inst]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc cell_pin {cell name} {
  return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}

# Each gate's enable must come from logic or a port, and be timed against the
# gate's clock. A tied enable has no arrival, so its check has no slack.
set scan_en [[$block findBTerm scan_en] getNet]
set gates   [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set faults  {}
foreach cell $gates {
  set inst   [sta::sta_to_db_inst $cell]
  set name   [$inst getName]
  set enable [buffered_source [[$inst findITerm ENA] getNet]]
  set driver [expr {$enable eq "NULL" ? "NULL" : [$enable getFirstOutput]}]
  if {$enable eq "NULL" || [$enable getSigType] in {POWER GROUND}} {
    lappend faults "$name: enable unconnected or on a supply net"
  } elseif {$driver eq "NULL" && [llength [$enable getBTerms]] == 0} {
    lappend faults "$name: enable net [$enable getName] has no driver"
  } elseif {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    lappend faults "$name: enable tied by [[$driver getInst] getName]"
  }
  if {[buffered_source [[$inst findITerm SE] getNet]] ne $scan_en} {
    lappend faults "$name: test enable not from scan_en"
  }
  set slack [get_property [cell_pin $cell ENA] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend faults "$name: enable has no timed check"
  } else {
    set enable_slack($name) $slack
  }
}
if {[llength $gates] == 0} {
  puts "gate_tree: $corner no clock gate in $odb_file, free registers only"
}

# -----------------------------------------------------------------------------
# Registers below the region taps
# -----------------------------------------------------------------------------

# Each register clock pin is walked up to its region tap. Its stages are the
# buffers and gates between the tap and the pin. The flow's delay buffers
# ahead of a publish gate copy or on the clock net of core registers that
# exchange data with clk_quarter (flow/clock_join.tcl, *_delay_buffer* and
# *_exchange_buffer*) set those registers' arrival on purpose and are counted
# apart as delays, not as stages.
set registers  {}
set delayed    0
set dead_gates {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  if {[$inst isBlock]} continue
  set net    [$iterm getNet]
  set stages 0
  set delays 0
  set gated  0
  set gate   ""
  set tap    ""
  while {$net ne "NULL" && $stages + $delays < 64} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match *_tap_*_buffer [$cell getName]]} {
      set tap [string range [$cell getName] 0 end-7]
      break
    }
    if {[is_clock_gate $cell]} {
      set gated 1
      set gate  [$cell getName]
      set net   [[$cell findITerm CLK] getNet]
    } elseif {[is_tree_buffer $cell]} {
      set net [[$cell findITerm A] getNet]
      if {[string match *_delay_buffer* [$cell getName]] || [string match *_exchange_buffer* [$cell getName]]} {
        incr delays
        continue
      }
    } else {
      break
    }
    incr stages
  }
  if {$tap eq ""} continue
  if {$delays > 0} {
    incr delayed
  }

  # A gate whose enable or test enable is held at 1 passes no rising edge in
  # OpenSTA, so its registers have no arrival.
  set timed [string is double -strict [get_property $pin arrival_max_rise]]
  set path  [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$gated && (!$timed || $path eq "NULL")} {
    dict set dead_gates $gate 1
    continue
  }
  if {!$timed} {
    stop_run "no clock arrival at [get_full_name $pin]"
  }
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock edge] || $edge ne "^"} {
    stop_run "cannot read a rising clock arrival at [get_full_name $pin] ([expr {$path eq "NULL" ? "no path" : [$path tag]}])"
  }
  set edge_time [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set arrival   [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]
  lappend registers [list [get_full_name $pin] $tap $clock $gated $stages $arrival]
}
if {[llength $registers] == 0} {
  stop_run "no register below a region tap in $odb_file"
}
foreach name [dict keys $dead_gates] {
  lappend faults "$name: passes no rising clock edge to its registers"
}

# -----------------------------------------------------------------------------
# Insertion and stages, gated against free
# -----------------------------------------------------------------------------

set report [open $report_dir/gate_tree_$corner.txt w]
puts $report "Gated and free registers, corner $corner, func mode"
puts $report "Database   $odb_file"
puts $report "Parasitics $parasitics"
puts $report "Arrivals   late rising edge, propagated clocks, SDC derates"
puts $report ""
puts $report [format "%-12s %-5s %6s %9s %9s %9s %8s  %s" clock kind sinks min_ps mean_ps max_ps skew_ps stages]

proc summary {entries} {
  set arrivals [lsort -real [lmap entry $entries {lindex $entry 5}]]
  set stages {}
  foreach entry $entries {
    dict incr stages [lindex $entry 4]
  }
  set text [join [lmap depth [lsort -integer [dict keys $stages]] {
    format "%d:%d" $depth [dict get $stages $depth]
  }] " "]
  return [list [llength $arrivals] [lindex $arrivals 0] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end] $text]
}

foreach clock {clk_core clk_half clk_quarter} {
  foreach {kind flag} {free 0 gated 1 all -1} {
    set entries [lmap entry $registers {
      expr {[lindex $entry 2] eq $clock && ($flag < 0 || [lindex $entry 3] == $flag) ? $entry : [continue]}
    }]
    if {[llength $entries] == 0} continue
    lassign [summary $entries] count earliest mean latest stages
    set line [format "%-12s %-5s %6d %9.1f %9.1f %9.1f %8.1f  %s" $clock $kind $count \
        $earliest $mean $latest [expr {$latest - $earliest}] $stages]
    puts $report $line
    puts "gate_tree: $corner $line"
  }
}

# A gated register must lie as many stages below its tap as the free
# registers of the same tap.
puts $report ""
puts $report [format "%-36s %6s %6s %-12s %-12s" tap free gated free_stages gated_stages]
set taps {}
foreach entry $registers {
  dict lappend taps [lindex $entry 1] $entry
}
foreach tap [lsort [dict keys $taps]] {
  set depths(0) {}
  set depths(1) {}
  foreach entry [dict get $taps $tap] {
    lappend depths([lindex $entry 3]) [lindex $entry 4]
  }
  set free  [lsort -integer -unique $depths(0)]
  set gated [lsort -integer -unique $depths(1)]
  puts $report [format "%-36s %6d %6d %-12s %-12s" $tap [llength $depths(0)] [llength $depths(1)] \
      [join $free ,] [join $gated ,]]
  if {[llength $free] > 0} {
    foreach depth $gated {
      if {$depth < [lindex $free 0] || $depth > [lindex $free end]} {
        lappend faults "$tap: gated registers $depth stages below the tap, free ones [join $free ,]"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Leaf drivers
# -----------------------------------------------------------------------------

# Every gate against every leaf buffer (a tree buffer whose loads are all
# register pins): loads, load capacitance, delay and output slew.
proc driver_figures {cell input output} {
  set in_pin  [cell_pin $cell $input]
  set out_pin [cell_pin $cell $output]
  set net     [get_nets -of_objects $out_pin]
  set loads   [llength [get_pins -of_objects $net -filter "direction == input"]]
  set load    [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
  set delay   [expr {[get_property $out_pin arrival_max_rise] - [get_property $in_pin arrival_max_rise]}]
  set slew    [get_property $out_pin slew_max_rise]
  return [list $loads $load $delay $slew]
}

set leaf_figures {}
foreach cell $gates {
  dict lappend leaf_figures gate [driver_figures $cell CLK GCLK]
}
foreach cell [get_cells -quiet clkbuf_*] {
  set inst [sta::sta_to_db_inst $cell]
  if {![is_tree_buffer $inst]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_tree_buffer $load] || [is_clock_gate $load] || [$load isBlock]} {
      set leaf 0
      break
    }
  }
  if {$leaf} {
    dict lappend leaf_figures buffer [driver_figures $cell A Y]
  }
}

puts $report ""
puts $report [format "%-7s %6s %-17s %-20s %-20s %-20s" driver count "loads min/mean/max" \
    "load fF min/mean/max" "delay ps min/mean/max" "slew ps min/mean/max"]
dict for {kind list} $leaf_figures {
  set columns {}
  foreach index {0 1 2 3} {
    set values [lmap entry $list {lindex $entry $index}]
    lappend columns [format "%.1f/%.1f/%.1f" [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  set line [format "%-7s %6d %-17s %-20s %-20s %-20s" $kind [llength $list] {*}$columns]
  puts $report $line
  puts "gate_tree: $corner leaf $line"
}

set slacks [lsort -real [lmap name [array names enable_slack] {set enable_slack($name)}]]
if {[llength $slacks] > 0} {
  set line [format "enable setup slack %.1f to %.1f ps over %d gates" [lindex $slacks 0] [lindex $slacks end] [llength $slacks]]
  puts $report ""
  puts $report $line
  puts "gate_tree: $corner $line"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

puts $report ""
puts $report "Registers behind a delay buffer of the flow: $delayed"
puts "gate_tree: $corner $delayed registers behind a delay buffer of the flow"
foreach fault $faults {
  puts $report "FAIL $fault"
}
close $report
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "gate_tree: $corner FAIL $fault"
  }
  puts "gate_tree: $corner FAIL, [llength $faults] faults, see $report_dir/gate_tree_$corner.txt"
  exit 1
}
puts "gate_tree: $corner PASS, [llength $gates] gates"
exit 0
