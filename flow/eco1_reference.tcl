# =============================================================================
# eco1_reference.tcl
# Reference netlist of ECO 1 for sign-off's equivalence check
# =============================================================================
# Release 2.0's synthesized netlist with the logic of flow/eco1_cone.tcl's list
# grafted in, as flow/eco1.tcl grafts it into the layout: the new registers as
# synthesized (no scan), on the clock net of the register beside which each
# stands, their cells, and each changed port's buffer fed from the new logic
# in place of the tie net. Run in a session of its own.
#
# The patched RTL synthesized afresh maps logic that ECO 1 does not touch
# differently: in run E1 sign-off's equivalence of the ECO's layout with that
# netlist left ten CRC registers of u_pkt_intake and u_sb_builder undecided,
# and it decides every register against this one. The rtl check compares the
# layout with the patched RTL itself.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(ECO1_BASE_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

proc fail {message} {
  error "eco1_reference: $message"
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
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[[$inst getMaster] getName] has no pin $pin" }
  $iterm connect $net
}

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

set nets {}
proc cone_net {id} {
  global nets boundaries registers block
  if {[dict exists $nets $id]} { return [dict get $nets $id] }
  if {[dict exists $boundaries $id] && !([lindex [dict get $boundaries $id] 0] eq "register"
      && [dict exists $registers [lindex [dict get $boundaries $id] 1]])} {
    set where [dict get $boundaries $id]
    if {[lindex $where 0] eq "port"} {
      set net [[$block findBTerm [lindex $where 1]] getNet]
    } else {
      lassign $where - name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { fail "no register $name in the base netlist" }
      set net [pin_net $inst $pin]
    }
  } else {
    set net [odb::dbNet_create $block eco1_net_$id]
  }
  dict set nets $id $net
  return $net
}

set new_registers {}
dict for {name value} $registers {
  regsub {\$.*$} $name {} plain
  dict set new_registers $plain $name
}
foreach {plain neighbour_name} $::env(ECO1_BESIDE) {
  set name      [dict get $new_registers $plain]
  set neighbour [register_cell $neighbour_name]
  lassign [dict get $registers $name] master_name pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  foreach {pin id} $pins {
    if {$pin eq "CLK"} {
      connect $inst CLK [pin_net $neighbour CLK]
    } else {
      connect $inst $pin [cone_net $id]
    }
  }
}
dict for {name value} $cells {
  lassign $value master_name pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] eco1_[regsub -all {\W} $name _]]
  foreach {pin id} $pins { connect $inst $pin [cone_net $id] }
}
# Each changed port's buffer takes the new logic in place of the tie net
dict for {port id} $ports {
  set net [[$block findBTerm $port] getNet]
  set buffer {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || ![regexp {^BUFx} [[$buffer getMaster] getName]]} { fail "the port $port is not driven by a buffer" }
  set tie_net [pin_net $buffer A]
  set tie [lindex [lmap iterm [$tie_net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
  if {$tie eq "" || ![regexp {^TIE(LO|HI)} [[$tie getMaster] getName]]} { fail "the buffer of $port is not fed by a tie cell" }
  [$buffer findITerm A] disconnect
  connect $buffer A [cone_net $id]
}
write_verilog $::env(ECO1_REFERENCE)
puts "eco1_reference: [dict size $registers] registers and [dict size $cells] cells grafted, $::env(ECO1_REFERENCE)"
