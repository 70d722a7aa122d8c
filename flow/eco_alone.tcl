# =============================================================================
# eco_alone.tcl
# Hold repair at one corner read alone, after the repair passes
# =============================================================================

# The FF pass of the repair after routing (flow/eco.tcl) reads the slow corner
# too, so that its hold buffers respect setup at SS. With both corners loaded,
# the port constraints take as reference the register nearest the mean clock
# arrival over both corners; the passes' judge and sign-off, one corner a
# session, take the one nearest at that corner alone. In run B17 the judge
# found shift-mode input hold at FF of -2.9 ps (cli_ctrl[0] to
# u_cli_intake.char_ctrl[0]) after an FF pass that read +9.6 ps as its worst.
# This step reads one corner alone, as the judge does, repairs the hold that
# is short there by up to a small margin, and routes the changed nets again.
# A database with no hold miss at that corner passes unchanged.

set corner  $::env(ECO_CORNER)
set stem    [file rootname $::env(ODB_OUT)]
set started [clock seconds]

read_db $::env(ODB_IN)
set block [ord::get_db_block]

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
source $::env(PLATFORM_DIR)/setRC.tcl

# Extraction runs on a written database in a session of its own (see
# flow/eco.tcl).
proc extract {odb spef} {
  set script [open $spef.tcl w]
  puts $script [list read_db $odb]
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
  puts $script [list write_spef $spef]
  close $script
  exec openroad -no_init -exit -threads 4 $spef.tcl >@ stdout 2>@ stderr
}

proc report_figures {stage} {
  puts [format "ALONE %-7s %s setup %8.1f ps  hold %8.1f ps  slew misses %5d" $stage $::corner \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
      [sta::max_slew_violation_count]]
}

# The pins of every net with their cells' footprints and places (flow/eco.tcl)
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
      lappend terms "[$inst getName] [[$iterm getMTerm] getName] $footprint [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

extract $::env(ODB_IN) $stem.before.spef
read_spef $stem.before.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_figures before

if {[sta::worst_slack_cmd min] >= 0} {
  puts "ALONE $corner no hold miss, database passed on unchanged"
  file copy -force $::env(ODB_IN) $::env(ODB_OUT)
  file copy -force $stem.before.spef $stem.after.spef
  exit 0
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers
source $::env(PROJECT_DIR)/flow/route.tcl
global_route -start_incremental
estimate_parasitics -placement
read_spef $stem.before.spef

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# A margin of 5 ps, since the new nets are timed on estimates until routed;
# setup at this corner is kept, setup at SS is judged after the route.
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
report_figures hold

# -----------------------------------------------------------------------------
# Legalization and routing of the changed nets (as in flow/eco.tcl)
# -----------------------------------------------------------------------------

set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set added $name 1
  }
}
puts "ALONE $corner cells added or resized [dict size $added]"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $added [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set new_cells [get_cells -quiet [dict keys $added]]
if {[llength $new_cells] > 0} {
  set_placement_padding -instances $new_cells -left 1 -right 1
}
if {[catch {detailed_placement} message]} {
  puts "ALONE $corner legalized again without padding: $message"
  if {[llength $new_cells] > 0} {
    set_placement_padding -instances $new_cells -left 0 -right 0
  }
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set destroyed 0
dict for {name terms} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr destroyed
}
puts "ALONE $corner nets routed again $destroyed"
global_route -end_incremental -resistance_aware
write_db $stem.unrouted.odb

# The route runs in a session of its own; when it stops on a pin without an
# access point, that cell's nets lose their wires too and it starts again, up
# to three times (flow/eco.tcl).
proc signal_nets {inst_names} {
  set nets {}
  foreach name $inst_names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "eco_alone: no cell $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

set extra {}
for {set attempt 1} {1} {incr attempt} {
  set list [open $stem.nets w]
  puts $list [join $extra \n]
  close $list
  set log $stem.route_$attempt.log
  file delete -force $::env(ODB_OUT)
  set status [catch {
    exec env ODB_IN=$stem.unrouted.odb NETS_FILE=$stem.nets ODB_OUT=$::env(ODB_OUT) \
        DRC_REPORT=$stem.drc.rpt openroad -no_init -exit -threads $::env(NUM_CORES) \
        $::env(PROJECT_DIR)/flow/eco_route.tcl > $log 2>@ stderr
  }]
  if {!$status && [file exists $::env(ODB_OUT)]} break
  set file [open $log]
  set lines [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [read $file]]]
  close $file
  set cells {}
  foreach line $lines {
    regexp {Pin (\S+) does not} $line -> pin
    lappend cells [string range $pin 0 [expr {[string last / $pin] - 1}]]
  }
  puts "ALONE $corner route attempt $attempt stopped: [join $lines {; }]"
  if {$attempt >= 3 || [llength $cells] == 0} {
    error "eco_alone: the router stopped (log $log)"
  }
  set extra [lsort -unique [concat $extra [signal_nets $cells]]]
}
set report [open $stem.drc.rpt]
puts "ALONE $corner routing violations [regexp -all -line {^violation type} [read $report]] after $attempt attempts"
close $report

extract $::env(ODB_OUT) $stem.after.spef
read_spef $stem.after.spef
report_figures after
puts "ALONE finished after [expr {[clock seconds] - $started}] s"
