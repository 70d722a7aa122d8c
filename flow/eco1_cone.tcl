# =============================================================================
# eco1_cone.tcl
# The logic of ECO 1's new registers in the patched RTL's synthesized netlist
# =============================================================================
# Reads the synthesized netlist of the patched RTL and walks back from the D
# pin of each new register (ECO1_REGISTERS, names without the cell suffix) and
# from each port of ECO1_PORTS to the first register or port on every path.
# Writes one line a cell, a boundary and a register (ECO1_CONE):
#   cell NAME MASTER {PIN NET ...}
#   boundary NET register NAME PIN | port NAME
#   register NAME MASTER {PIN NET ...}
#   port NAME NET
# NET is a number for a net inside the cone. Buffers are passed through, so a
# cell joins the net that the buffer's input is on. Run in a session of its own.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(ECO1_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

proc sequential {inst} {
  return [regexp {^(DFF|SDF|ICG|DHLx|DLLx|fakeregfile)} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { return [list bterm $bterm] }
  }
  return {}
}

set ids      {}
set next_id  0
proc net_id {net} {
  global ids next_id
  set name [$net getName]
  if {![dict exists $ids $name]} {
    dict set ids $name [incr next_id]
  }
  return [dict get $ids $name]
}

set cells      {}
set boundaries {}
set registers  {}
set ports      {}
set queue      {}
set aliases    {}

foreach name $::env(ECO1_REGISTERS) {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "$name\$*" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "eco1_cone: [llength $found] cells for the register $name, not one"
  }
  set inst [lindex $found 0]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend pins [[$iterm getMTerm] getName] [expr {[[$iterm getMTerm] getName] eq "CLK" ? "clock" : [net_id $net]}]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { lappend queue $net }
  }
  dict set registers [$inst getName] [list [[$inst getMaster] getName] $pins]
}
foreach name $::env(ECO1_PORTS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "eco1_cone: no port $name" }
  dict set ports $name [net_id [$bterm getNet]]
  lappend queue [$bterm getNet]
}

set seen {}
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name  [$net getName]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set drive [driver $net]
  if {$drive eq ""} { error "eco1_cone: net $name has no driver" }
  lassign $drive kind term
  if {$kind eq "bterm"} {
    dict set boundaries [net_id $net] [list port [$term getName]]
    continue
  }
  set inst [$term getInst]
  # A buffer of the synthesized netlist stands for its input net: the cells
  # are joined to the net that the database has for that signal
  if {[regexp {^(BUFx|HB\d)} [[$inst getMaster] getName]]} {
    set input [[$inst findITerm A] getNet]
    dict set aliases [net_id $net] [net_id $input]
    lappend queue $input
    continue
  }
  if {[sequential $inst]} {
    dict set boundaries [net_id $net] [list register [$inst getName] [[$term getMTerm] getName]]
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend pins [[$iterm getMTerm] getName] [net_id $pin_net]
    if {[$iterm isInputSignal]} { lappend queue $pin_net }
  }
  dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
}

proc resolve {id} {
  global aliases
  while {[dict exists $aliases $id]} { set id [dict get $aliases $id] }
  return $id
}
proc resolve_pins {pins} {
  set out {}
  foreach {pin id} $pins { lappend out $pin [expr {$id eq "clock" ? $id : [resolve $id]}] }
  return $out
}
dict for {name value} $cells     { dict set cells $name [list [lindex $value 0] [resolve_pins [lindex $value 1]]] }
dict for {name value} $registers { dict set registers $name [list [lindex $value 0] [resolve_pins [lindex $value 1]]] }
dict for {name id} $ports        { dict set ports $name [resolve $id] }

set out [open $::env(ECO1_CONE) w]
dict for {name value} $cells      { puts $out [list cell $name {*}$value] }
dict for {id value} $boundaries   { puts $out [list boundary $id {*}$value] }
dict for {name value} $registers  { puts $out [list register $name {*}$value] }
dict for {name id} $ports         { puts $out [list port $name $id] }
close $out
puts "eco1_cone: [dict size $registers] registers, [dict size $cells] cells, [dict size $boundaries] boundary nets"
