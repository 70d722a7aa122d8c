# =============================================================================
# gate_vias.tcl
# Router vias beside a cell's own V1 cut, routed again
# =============================================================================

# The clock gates of the kit carry a V1 cut on each finger of the clock
# input, and the detailed router can drop its own VIA12 on the same finger a
# few nanometres from that cut: a V1 spacing error in the layout that the
# router does not count. Run B23 had one (V1.S.2 in sign-off's DRC) and run
# B24 two, each on the clock input of a clock gate copy, and a third such via
# lay on a window that the deck did not check.
#
# This stage writes the routed database as DEF and lists such vias with
# flow/gate_vias.py. A database with none passes on unchanged. Otherwise the
# wires of each net with one are destroyed, each listed cut is covered by a
# V1 obstruction of its own size, and the nets are routed again in a session
# of their own (flow/eco_common.tcl, route_changed_nets). The obstructions
# are then removed, and the stage fails if the router left a violation.
#
# One run of this script is one round. If the script still lists vias in the
# result (the router may take another access point as near), the round ends
# with "GATEVIAS after: n vias remain" and the Makefile starts the next round
# on its result; the stage fails if vias remain after the third round.
# GATEVIAS_CHANGED is 1 when an earlier round changed the database, so that a
# round that finds none still writes the parasitics for the judge.

set stem    [file rootname $::env(ODB_OUT)]
set started [clock seconds]

source $::env(PROJECT_DIR)/flow/eco_common.tcl

set lefs [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)]

# Listed vias of a DEF file, as lists of net, x and y in microns, cell and pin
proc gate_vias {def} {
  set listing [file rootname $def].vias
  set status [catch {
    exec python3 $::env(PROJECT_DIR)/flow/gate_vias.py $def {*}$::lefs > $listing 2>@ stderr
  } message options]
  if {$status} {
    set code [lindex [dict get $options -errorcode] 0]
    set exit [lindex [dict get $options -errorcode] 2]
    if {$code ne "CHILDSTATUS" || $exit != 1} {
      error "gate_vias: the via check did not run on $def: $message"
    }
  }
  set file [open $listing]
  set output [read $file]
  close $file
  set found {}
  set count -1
  foreach line [split $output \n] {
    if {[regexp {^GATE_VIA (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> net x y cell pin]} {
      lappend found [list $net $x $y $cell $pin]
    } elseif {[regexp {^GATE_VIAS (\d+)$} $line -> count]} {
    } elseif {$line ne ""} {
      error "gate_vias: line not read: $line"
    }
  }
  if {$count != [llength $found]} {
    error "gate_vias: the via check counted $count and listed [llength $found] on $def"
  }
  return $found
}

read_db $::env(ODB_IN)
set block [ord::get_db_block]
write_def $stem.before.def
set found [gate_vias $stem.before.def]
foreach item $found {
  puts "GATEVIAS before: [join $item { }]"
}
puts "GATEVIAS before: [llength $found] vias"

if {[llength $found] == 0} {
  puts "GATEVIAS none, database passed on unchanged"
  file copy -force $::env(ODB_IN) $::env(ODB_OUT)
  if {[info exists ::env(GATEVIAS_CHANGED)] && $::env(GATEVIAS_CHANGED)} {
    extract $::env(ODB_OUT) $stem.after.spef
  }
  exit 0
}

# -----------------------------------------------------------------------------
# Obstructions on the listed cuts, and the nets' wires destroyed
# -----------------------------------------------------------------------------

set tech  [ord::get_db_tech]
set layer [$tech findLayer V1]
set units [$block getDbUnitsPerMicron]
# The via's own cut, from the tech LEF's VIA12 definition
set via12 [$tech findVia VIA12]
if {$via12 eq "NULL"} {
  error "gate_vias: no VIA12 in the tech LEF"
}
set cut_box {}
foreach box [$via12 getBoxes] {
  if {[[$box getTechLayer] getName] eq "V1"} {
    set cut_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$cut_box eq ""} {
  error "gate_vias: VIA12 has no V1 cut"
}

# Obstructions that the database holds already stay as they are
set kept [llength [$block getObstructions]]

remove_fillers
source $::env(PROJECT_DIR)/flow/route.tcl
global_route -start_incremental

set nets {}
set boxes {}
foreach item $found {
  lassign $item name x y
  # DEF escapes brackets in names; the database does not
  set name [string map {\\ {}} $name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "gate_vias: no net $name"
  }
  dict set nets $name 1
  set cx [expr {round($x * $units)}]
  set cy [expr {round($y * $units)}]
  lassign $cut_box x1 y1 x2 y2
  set box [list [expr {$cx + $x1}] [expr {$cy + $y1}] [expr {$cx + $x2}] [expr {$cy + $y2}]]
  odb::dbObstruction_create $block $layer {*}$box
  lappend boxes $box
}
foreach name [dict keys $nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "GATEVIAS obstructions [llength $boxes], nets routed again [dict size $nets]"
global_route -end_incremental -resistance_aware

if {[route_changed_nets $stem $::env(ODB_OUT) "GATEVIAS"] == 0} {
  error "gate_vias: the router stopped"
}
set report [open $stem.drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations != 0} {
  error "gate_vias: the router left $violations violations ($stem.drc.rpt)"
}

# -----------------------------------------------------------------------------
# Obstructions removed from the routed result, in a session of its own
# -----------------------------------------------------------------------------

set script [open $stem.clear.tcl w]
puts $script [list read_db $::env(ODB_OUT)]
puts $script "set block \[ord::get_db_block\]"
puts $script [list set boxes $boxes]
puts $script [list set kept $kept]
puts $script {
set removed 0
set left 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$box getTechLayer] getName] eq "V1" && [lsearch -exact $boxes $key] >= 0} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  } else {
    incr left
  }
}
if {$removed != [llength $boxes] || $left != $kept} {
  error "gate_vias: $removed obstructions removed of [llength $boxes] made, $left left of $kept"
}
puts "GATEVIAS obstructions removed $removed, $left kept"
}
puts $script [list write_db $::env(ODB_OUT)]
puts $script [list write_def $stem.after.def]
close $script
exec openroad -no_init -exit -threads 4 $stem.clear.tcl >@ stdout 2>@ stderr

set left [gate_vias $stem.after.def]
foreach item $left {
  puts "GATEVIAS after: [join $item { }]"
}
if {[llength $left] != 0} {
  puts "GATEVIAS after: [llength $left] vias remain"
  exit 0
}
puts "GATEVIAS after: 0 vias; finished after [expr {[clock seconds] - $started}] s"

# Parasitics of the result, for the judge at SS, TT and FF (Makefile)
extract $::env(ODB_OUT) $stem.after.spef
