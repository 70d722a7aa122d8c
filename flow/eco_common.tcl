# =============================================================================
# eco_common.tcl
# Steps shared by the changes on the routed database: views, extraction,
# legalization of changed cells and routing of changed nets
# =============================================================================

# Liberty views of one corner, or of several named corners given as pairs of
# corner name and file suffix (an empty name reads the files without -corner)
proc read_corner_libraries {corners} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach {name suffix} $corners {
    set where [expr {$name eq "" ? {} : [list -corner $name]}]
    foreach vt {R L SL} {
      read_liberty {*}$where $lib_dir/asap7sc7p5t_AO_${vt}VT_${suffix}_nldm_211120.lib.gz
      read_liberty {*}$where $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz
      read_liberty {*}$where $lib_dir/asap7sc7p5t_OA_${vt}VT_${suffix}_nldm_211120.lib.gz
      read_liberty {*}$where $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
      read_liberty {*}$where $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${suffix}_nldm_211120.lib.gz
    }
    read_liberty {*}$where $lib_dir/fakeregfile_128x64.lib
  }
}

# Late rising arrival at a pin, less its clock's rising edge time, as the
# clock report reads it, and the clock; a pin with other than one clock, or
# reached by a falling edge, stops the step.
proc pin_arrival {pin} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "eco_common: [get_full_name $pin] carries the clocks {$clocks}, not one"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock edge]} {
    error "eco_common: cannot read the clock edge that reaches [get_full_name $pin]"
  }
  if {$clock ne [lindex $clocks 0] || $edge ne "^"} {
    error "eco_common: [get_full_name $pin] is reached by edge $edge of $clock"
  }
  set edge_time [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  return [list $clock [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]]
}

# Extraction rewrites the wires of the database it runs on (200,000 wire
# entries became 38,000 on a test), and detailed routing then met about a
# million violations. It runs on the written database in a session of its own.
proc extract {odb spef} {
  set script [open $spef.tcl w]
  puts $script [list read_db $odb]
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
  puts $script [list write_spef $spef]
  close $script
  exec openroad -no_init -exit -threads 4 $spef.tcl >@ stdout 2>@ stderr
}

# Each net's pins with their cells' footprints and places, to find the nets
# that a change and the legalizer touched. The kit's three Vt flavours of a
# cell have the same abstract but for the implant layer, so a Vt swap leaves
# the wires as they are. In run B12's first SS pass 24 of the 31 resized cells
# were Vt swaps, all their nets were routed again, and setup fell from +10.3 ps
# before the route to -29.5 ps after it.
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

# Master of every cell, to find the cells that a change added or resized
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Two dicts of cell names: added since, and resized since, the given masters
proc changed_cells {masters} {
  set added   {}
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      dict set added $name 1
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set resized $name 1
    }
  }
  return [list $added $resized]
}

# Legalization of the added and resized cells. Every other cell is locked, so
# that the legalizer moves only these. New cells keep one site clear on each
# side, so that they do not take the pin access of their neighbours; if the
# legalizer cannot place them so, it runs again without the padding.
proc legalize_cells {added resized tag} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $added $name] || [dict exists $resized $name]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set new_cells [get_cells -quiet [dict keys $added]]
  if {[llength $new_cells] > 0} {
    set_placement_padding -instances $new_cells -left 1 -right 1
  }
  if {[catch {detailed_placement} message]} {
    puts "$tag legalized again without padding: $message"
    set_placement_padding -global -left 0 -right 0
    if {[llength $new_cells] > 0} {
      set_placement_padding -instances $new_cells -left 0 -right 0
    }
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets whose pins changed or moved since the given pins lose their wires and
# get incremental global routes; returns their count. Only these nets are
# routed again. Destroying the nets of every cell beside a new or resized one
# as well (1,275 nets for 119 cells in run B12's first SS pass) did not keep
# the router from stopping with DRT-1231 on a pin that no new cell stood near,
# and setup fell from +10.3 ps at the end of the repair to -37.8 ps after the
# route, on a path of untouched cells whose nets of 27 and 43 loads may have
# been among those rerouted.
proc destroy_changed_wires {pins_before} {
  set block     [ord::get_db_block]
  set destroyed 0
  dict for {name terms} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr destroyed
  }
  global_route -end_incremental -resistance_aware
  return $destroyed
}

# Signal nets of the named cells
proc signal_nets {inst_names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $inst_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_common: no cell $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

proc inaccessible_pins {log} {
  set file [open $log]
  set text [read $file]
  close $file
  return [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $text]]
}

# Detailed routing of the nets without wires, in a session of its own on the
# database written here (stem.unrouted.odb), since a second route in a session
# whose first one stopped kept 729 violations through 64 iterations (run B11).
# When it stops on a pin without an access point, the nets of that pin's cell
# lose their wires too and the route starts again from the written database,
# up to three times. Returns the number of the attempt that routed, or 0 if
# the router stopped each time; the result goes to odb_out.
proc route_changed_nets {stem odb_out tag} {
  write_db $stem.unrouted.odb
  set extra {}
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set list [open $stem.nets w]
    puts $list [join $extra \n]
    close $list
    set log $stem.route_$attempt.log
    file delete -force $odb_out
    set status [catch {
      exec env ODB_IN=$stem.unrouted.odb NETS_FILE=$stem.nets ODB_OUT=$odb_out \
          DRC_REPORT=$stem.drc.rpt openroad -no_init -exit -threads $::env(NUM_CORES) \
          $::env(PROJECT_DIR)/flow/eco_route.tcl > $log 2>@ stderr
    }]
    if {!$status && [file exists $odb_out]} {
      set report [open $stem.drc.rpt]
      set violations [regexp -all -line {^violation type} [read $report]]
      close $report
      puts "$tag routing violations $violations after $attempt attempts"
      return $attempt
    }
    set cells {}
    foreach line [inaccessible_pins $log] {
      # The log names the cell as the database does, brackets escaped
      regexp {Pin (\S+) does not} $line -> pin
      lappend cells [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
    puts "$tag route attempt $attempt stopped: [join [inaccessible_pins $log] {; }]"
    if {[llength $cells] == 0} break
    set extra [lsort -unique [concat $extra [signal_nets $cells]]]
  }
  puts "$tag the router stopped (log $log)"
  return 0
}
