# =============================================================================
# eco1.tcl
# ECO 1 on release 2.0's final database: error flags of the register port
# =============================================================================
# The logic comes from the patched RTL's synthesized netlist (flow/eco1_cone.tcl
# lists it): each new register with the cells between it and the registers and
# ports that feed it, and the cells that drive the changed ports. Everything is
# found by name in the database: registers and ports, never coordinates.
#
# - Each new register is a scan flop of the master of the register beside which
#   it stands (ECO1_BESIDE: new register, neighbour), on the neighbour's clock
#   net (a leaf of the clk_half tree) and scan enable, and stitched into the
#   neighbour's chain just ahead of it.
# - The cells of its logic start at the centre of the cells they join, each
#   port's new driver (a port buffer, as every output has) beside its port,
#   and the legalizer moves only them (flow/eco_common.tcl).
# - The tie cell that held a changed port low is removed.
# - Nets whose pins changed lose their wires and are routed again, the global
#   routes incrementally and the rest in a detailed route of its own.

set stem    [file rootname $::env(ODB_OUT)]
set started [clock seconds]
source $::env(PROJECT_DIR)/flow/eco_common.tcl

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc fail {message} {
  error "eco1: $message"
}

proc register_cell {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$name\$*" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { fail "[llength $found] cells for the register $name, not one" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin has no net" }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# The cone
# -----------------------------------------------------------------------------

set cells {}; set boundaries {}; set registers {}; set ports {}
set file [open $::env(ECO1_CONE)]
foreach line [split [string trim [read $file]] \n] {
  switch [lindex $line 0] {
    cell     { dict set cells      [lindex $line 1] [lrange $line 2 end] }
    boundary { dict set boundaries [lindex $line 1] [lrange $line 2 end] }
    register { dict set registers  [lindex $line 1] [lrange $line 2 end] }
    port     { dict set ports      [lindex $line 1] [lindex $line 2] }
    default  { fail "unread line in $::env(ECO1_CONE): $line" }
  }
}
if {[dict size $registers] == 0} { fail "no register in $::env(ECO1_CONE)" }
foreach name [dict keys $registers] {
  if {[$block findInst $name] ne "NULL"} { fail "the register $name is in the start database already" }
}

set masters     [cell_masters]
set pins_before [net_pins]

remove_fillers
source $::env(PROJECT_DIR)/flow/route.tcl
global_route -start_incremental

# -----------------------------------------------------------------------------
# Nets: boundaries are the start database's nets, the rest are new
# -----------------------------------------------------------------------------

set new_registers {}
dict for {name value} $registers {
  regsub {\$.*$} $name {} plain
  dict set new_registers $plain $name
}

set nets {}
proc cone_net {id} {
  global nets boundaries block new_registers
  if {[dict exists $nets $id]} { return [dict get $nets $id] }
  if {[dict exists $boundaries $id] && !([lindex [dict get $boundaries $id] 0] eq "register"
      && [dict exists $::registers [lindex [dict get $boundaries $id] 1]])} {
    set where [dict get $boundaries $id]
    if {[lindex $where 0] eq "port"} {
      set bterm [$block findBTerm [lindex $where 1]]
      if {$bterm eq "NULL"} { fail "no port [lindex $where 1]" }
      set net [$bterm getNet]
    } else {
      lassign $where - name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { fail "no register $name in the start database" }
      set net [pin_net $inst $pin]
    }
  } else {
    set net [odb::dbNet_create $block eco1_net_$id]
    if {$net eq "NULL"} { fail "cannot create the net eco1_net_$id" }
  }
  dict set nets $id $net
  return $net
}

set added {}
set joined {}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[[$inst getMaster] getName] has no pin $pin" }
  $iterm connect $net
}

# -----------------------------------------------------------------------------
# Registers, beside their neighbours
# -----------------------------------------------------------------------------

set chains_add {}
foreach {plain neighbour_name} $::env(ECO1_BESIDE) {
  if {![dict exists $new_registers $plain]} { fail "ECO1_BESIDE names $plain, which is no new register" }
  set name      [dict get $new_registers $plain]
  set neighbour [register_cell $neighbour_name]
  set master    [$neighbour getMaster]
  if {![regexp {^SDFH} [$master getName]]} { fail "[$neighbour getName] is a [$master getName], not a scan flop" }
  set inst [odb::dbInst_create $block $master $name]
  lassign [dict get $registers $name] - pins
  foreach {pin id} $pins {
    if {$pin eq "CLK"} {
      connect $inst CLK [pin_net $neighbour CLK]
    } else {
      connect $inst $pin [cone_net $id]
    }
  }
  # Scan: the neighbour's scan input now comes from the new register
  set scan_in_net [pin_net $neighbour SI]
  connect $inst SE [pin_net $neighbour SE]
  connect $inst SI $scan_in_net
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect [pin_net $inst QN]
  dict set chains_add [$neighbour getName] [$inst getName]
  lassign [centre $neighbour] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set added [$inst getName] 1
  lappend joined [$inst getName] [$neighbour getName]
  puts "ECO1 register [$inst getName] ([$master getName]) beside [$neighbour getName], clock net [[pin_net $neighbour CLK] getName], chain ahead of it"
}
if {[dict size $chains_add] != [dict size $registers]} { fail "ECO1_BESIDE places [dict size $chains_add] of [dict size $registers] registers" }

# -----------------------------------------------------------------------------
# Ports: the tie cell goes, a port buffer drives the port
# -----------------------------------------------------------------------------

set removed {}
dict for {port id} $ports {
  set bterm [$block findBTerm $port]
  set net   [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
      fail "the port $port is driven by [$inst getName] ([[$inst getMaster] getName]), not a tie cell"
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco1_output_[regsub -all {\W} $port _]]
  connect $buffer A [cone_net $id]
  connect $buffer Y $net
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  dict set added [$buffer getName] 1
}

# -----------------------------------------------------------------------------
# Cells of the logic, at the centre of the cells they join
# -----------------------------------------------------------------------------

dict for {name value} $cells {
  lassign $value master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { fail "no master $master_name" }
  set inst [odb::dbInst_create $block $master eco1_[regsub -all {\W} $name _]]
  foreach {pin id} $pins { connect $inst $pin [cone_net $id] }
  dict set added [$inst getName] 1
}
# Each cell goes to the mean of the placed cells that it joins, in a few
# sweeps: on a new net every cell, on a net of the start database its driver
# only (a reset net has loads all over the block)
for {set sweep 0} {$sweep < 4} {incr sweep} {
  dict for {name value} $cells {
    set inst [$block findInst eco1_[regsub -all {\W} $name _]]
    set xs {}; set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set new_net [string match eco1_net_* [$net getName]]
      foreach other [$net getITerms] {
        set o [$other getInst]
        if {$o eq $inst || [$o getPlacementStatus] eq "NONE"} continue
        if {!$new_net && ![$other isOutputSignal]} continue
        lassign [centre $o] x y
        lappend xs $x; lappend ys $y
      }
    }
    if {[llength $xs] == 0} continue
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "NONE"} {
    fail "[$inst getName] has no placed neighbour"
  }
}
global_connect

puts "ECO1 cells added [dict size $added]: [lsort [dict keys $added]]"
puts "ECO1 cells removed [llength $removed]: $removed"

# -----------------------------------------------------------------------------
# Legalization and routing of the changed nets (flow/eco_common.tcl)
# -----------------------------------------------------------------------------

legalize_cells $added {} "ECO1"
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "ECO1 placed %-40s %-24s at %.3f %.3f" $name [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
set rerouted [destroy_changed_wires $pins_before]
puts "ECO1 nets routed again $rerouted"
if {[route_changed_nets $stem $::env(ODB_OUT) "ECO1"] == 0} {
  fail "the router stopped"
}

# -----------------------------------------------------------------------------
# Scan chains: each new register ahead of its neighbour
# -----------------------------------------------------------------------------

# The chain list gives each chain as "chain N IN OUT", its registers in shift
# order, and "end COUNT".
set in    [open $::env(ECO1_CHAINS_IN)]
set lines [split [string trimright [read $in] \n] \n]
close $in
set out      [open $::env(ECO1_CHAINS_OUT) w]
set inserted 0
set count    0
foreach line $lines {
  if {[regexp {^chain } $line]} {
    set count 0
  } elseif {[regexp {^end (\d+)$} $line -> listed]} {
    set line "end $count"
  } else {
    if {[dict exists $chains_add $line]} {
      puts $out [dict get $chains_add $line]
      incr inserted
      incr count
    }
    incr count
  }
  puts $out $line
}
close $out
if {$inserted != [dict size $chains_add]} { fail "$inserted of [dict size $chains_add] neighbours found in $::env(ECO1_CHAINS_IN)" }
puts "ECO1 chain list $::env(ECO1_CHAINS_OUT): $inserted registers stitched"

extract $::env(ODB_OUT) $stem.after.spef
puts "ECO1 finished after [expr {[clock seconds] - $started}] s"
