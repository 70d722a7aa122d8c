# =============================================================================
# power_split.tcl
# Power at the workload split by part and unit
# =============================================================================

# Environment: PS_LIBS, PS_ODB, PS_SPEF, PS_ACTIVITY, PS_PORTS and PS_OUT, as
# scripts/power_split.sh sets them from a sign-off folder.

proc stop_run {message} {
  puts stderr "power_split: ERROR: $message"
  puts "power_split: ERROR: $message"
  exit 2
}

proc note {message} {
  puts "power_split: $message"
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach var {PS_LIBS PS_ODB PS_SPEF PS_ACTIVITY PS_PORTS PS_OUT} {
  if {![info exists ::env($var)] || [string trim $::env($var)] eq ""} {
    stop_run "environment variable $var is not set"
  }
}
set libs     $::env(PS_LIBS)
set odb_file $::env(PS_ODB)
set spef     $::env(PS_SPEF)
set activity $::env(PS_ACTIVITY)
set ports    $::env(PS_PORTS)
set out_file $::env(PS_OUT)
set clock_ports [expr {[info exists ::env(PS_CLOCK_PORTS)] ? $::env(PS_CLOCK_PORTS) : "clk_core scan_clk"}]
set domain_names [expr {[info exists ::env(PS_DOMAINS)] ? $::env(PS_DOMAINS) \
  : "clk_core=clk_core scan_clk=scan_clk u_clkgen.half_q=clk_half u_clkgen.quarter_q=clk_quarter"}]
set inst_file [expr {[info exists ::env(PS_INSTANCES)] ? $::env(PS_INSTANCES) : ""}]
set signoff   [expr {[info exists ::env(PS_SIGNOFF)] ? $::env(PS_SIGNOFF) : ""}]

set inputs [list $odb_file $spef $activity {*}$libs]
if {$ports ne "none"} { lappend inputs $ports }
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    stop_run "input $file is missing or cannot be read"
  }
  if {[file size $file] == 0} {
    stop_run "input $file is empty"
  }
}
if {$signoff ne ""} {
  foreach file [list $signoff/instances.tsv $signoff/clocks.log] {
    if {![file readable $file]} { stop_run "sign-off file $file is missing" }
  }
}
if {![file isdirectory [file dirname [file normalize $out_file]]]} {
  stop_run "folder of $out_file does not exist"
}
foreach pair $domain_names {
  if {![regexp {^([^=]+)=(\S+)$} $pair -> root name]} {
    stop_run "PS_DOMAINS entry '$pair' is not root=name"
  }
  set domain_of_root($root) $name
}

# -----------------------------------------------------------------------------
# Load, as the sign-off power step does
# -----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { stop_run "read_liberty $lib: $message" }
}
if {[catch {read_db $odb_file} message]} { stop_run "read_db $odb_file: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { stop_run "$odb_file holds no block" }

set divider_line [exec grep -m1 DIVIDER $spef]
if {[llength $divider_line] < 2} { stop_run "$spef has no DIVIDER line, so it is not SPEF" }
sta::set_path_divider [lindex $divider_line 1]
if {[catch {read_spef $spef} message]} { stop_run "read_spef $spef: $message" }
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {$ports ne "none"} {
  if {[catch {source $ports} message]} { stop_run "source $ports: $message" }
}
namespace eval ::so {}
if {[catch {source $activity} message]} { stop_run "source $activity: $message" }
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
  stop_run "$activity set no ::so::activity entries"
}
set scene [sta::cmd_scene]

proc plain {object} { string map {\\ {}} [get_full_name $object] }

proc add {var args} {
  upvar $var sum
  if {![info exists sum]} { set sum [lrepeat [llength $args] 0.0] }
  set out {}
  foreach a $sum b $args { lappend out [expr {$a + $b}] }
  set sum $out
}


# Activity of a pin as the power step uses it: {density duty}. The property
# rounds the duty, so the annotation's own figures are taken where they exist.
proc pin_activity {pin} {
  set key [string map {/ .} [plain $pin]]
  if {[info exists ::so::activity($key)]} { return $::so::activity($key) }
  lrange [get_property $pin activity] 0 1
}

# -----------------------------------------------------------------------------
# Liberty facts by cell
# -----------------------------------------------------------------------------

proc cell_facts {lib_cell} {
  set name [get_name $lib_cell]
  if {[info exists ::facts($name)]} { return $::facts($name) }
  set reg_clocks {}
  set clocks {}
  set iter [$lib_cell liberty_port_iterator]
  while {[$iter has_next]} {
    set port [$iter next]
    if {[get_property $port is_register_clock]} { lappend reg_clocks [get_name $port] }
    if {[get_property $port is_clock]} { lappend clocks [get_name $port] }
  }
  $iter finish
  set ::facts($name) [list $reg_clocks $clocks]
  return $::facts($name)
}

proc inst_pins {inst} {
  set pins {}
  set iter [$inst pin_iterator]
  while {[$iter has_next]} {
    set pin [$iter next]
    if {[$pin is_pwr_gnd]} continue
    lappend pins $pin
  }
  $iter finish
  return $pins
}

proc net_pins {net} {
  set pins {}
  set iter [$net connected_pin_iterator]
  while {[$iter has_next]} { lappend pins [$iter next] }
  $iter finish
  return $pins
}

# -----------------------------------------------------------------------------
# Classify: macros, flops, physical cells
# -----------------------------------------------------------------------------

foreach dbi [$block getInsts] {
  if {[[$dbi getMaster] isBlock]} { set is_block([$dbi getName]) 1 }
}

set leaves [sta::network_leaf_instances]
set sinks {}
set no_liberty {}
foreach inst $leaves {
  set name [plain $inst]
  set inst_name($inst) $name
  set lib_cell [$inst liberty_cell]
  if {$lib_cell eq "NULL"} {
    set connected 0
    foreach pin [inst_pins $inst] { if {[$pin net] ne "NULL"} { incr connected } }
    if {$connected} { lappend no_liberty $name } else { set class($inst) physical }
    continue
  }
  lassign [cell_facts $lib_cell] reg_clocks clocks
  if {[info exists is_block($name)]} {
    set class($inst) macro
    set clock_ports_of_cell $clocks
  } elseif {[llength $reg_clocks]} {
    set class($inst) flop
    set clock_ports_of_cell $reg_clocks
  } else {
    continue
  }
  foreach pin [inst_pins $inst] {
    if {[get_name [$pin port]] in $clock_ports_of_cell && [$pin net] ne "NULL"} {
      lappend sinks $pin
      set is_sink($pin) 1
    }
  }
}
if {[llength $no_liberty]} {
  stop_run "[llength $no_liberty] connected instances have no Liberty, so their power is not known: [lrange $no_liberty 0 4]"
}
if {[llength $sinks] == 0} { stop_run "no register or macro clock pin was found" }

# -----------------------------------------------------------------------------
# Clock network: back from every clock pin, then forward from the roots
# -----------------------------------------------------------------------------

proc driver_of {net} {
  set drivers {}
  foreach pin [net_pins $net] { if {[$pin is_driver]} { lappend drivers $pin } }
  if {[llength $drivers] != 1} {
    stop_run "net [plain $net] on a clock path has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# Backward: every cell met is a candidate, every flop met is a divider. An
# integrated clock gate is followed through its clock input alone: its enable
# and test enable come from logic.
proc is_clock_gate {inst} {
  set cell [$inst liberty_cell]
  return [expr {$cell ne "NULL" && [string match ICG* [get_name $cell]]}]
}
set queue {}
foreach pin $sinks { lappend queue [$pin net] }
set candidates {}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lreplace $queue end end]
  if {[info exists seen_net($net)]} continue
  set seen_net($net) 1
  set driver [driver_of $net]
  set driver_of_net($net) $driver
  if {[$driver is_top_level_port]} {
    set root_ports([plain $driver]) $net
    continue
  }
  set inst [$driver instance]
  if {[info exists class($inst)]} {
    switch -- $class($inst) {
      flop - divider { set class($inst) divider; continue }
      macro { stop_run "a macro output, [plain $driver], drives a clock pin" }
    }
  }
  if {[info exists is_candidate($inst)]} continue
  set is_candidate($inst) 1
  lappend candidates $inst
  set gate [is_clock_gate $inst]
  foreach pin [inst_pins $inst] {
    if {$gate && [get_name [$pin port]] ne "CLK"} continue
    if {[$pin is_load] && [$pin net] ne "NULL"} { lappend queue [$pin net] }
  }
}
foreach port $clock_ports {
  if {![info exists root_ports($port)]} {
    stop_run "clock port $port does not reach any register clock pin"
  }
}

# Forward from the clock ports and the divider outputs, through candidates.
set queue {}
foreach port $clock_ports { lappend queue $root_ports($port) }
foreach inst $leaves {
  if {[info exists class($inst)] && $class($inst) eq "divider"} {
    foreach pin [inst_pins $inst] {
      if {[$pin is_driver] && [$pin net] ne "NULL"} { lappend queue [$pin net] }
    }
  }
}
set clock_nets {}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lreplace $queue end end]
  if {[info exists is_clock_net($net)]} continue
  set is_clock_net($net) 1
  lappend clock_nets $net
  if {![info exists driver_of_net($net)]} { set driver_of_net($net) [driver_of $net] }
  foreach pin [net_pins $net] {
    if {![$pin is_load] || [$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {[info exists is_sink($pin)]} continue
    if {[info exists is_candidate($inst)]} {
      set class($inst) [expr {[is_clock_gate $inst] ? "gate" : "tree"}]
      foreach out [inst_pins $inst] {
        if {[$out is_driver] && [$out net] ne "NULL"} { lappend queue [$out net] }
      }
      continue
    }
    if {[info exists class($inst)] && $class($inst) in {flop divider macro}} {
      stop_run "clock net [plain $net] reaches [plain $pin], a data pin of a register"
    }
    set outputs 0
    foreach out [inst_pins $inst] {
      if {[$out is_driver] && [$out net] ne "NULL"} { incr outputs }
    }
    if {$outputs == 0} {
      set class($inst) dummy
    } else {
      stop_run "clock net [plain $net] reaches [plain $pin], the input of a cell that is on no clock path"
    }
  }
}

# Candidates not carrying a clock: select logic, if all their loads are
# non-clock inputs of tree cells.
foreach inst $candidates {
  if {[info exists class($inst)]} continue
  set only_tree 1
  foreach out [inst_pins $inst] {
    if {![$out is_driver] || [$out net] eq "NULL"} continue
    foreach pin [net_pins [$out net]] {
      if {![$pin is_load]} continue
      if {[$pin is_top_level_port] || ![info exists is_candidate([$pin instance])]} { set only_tree 0 }
    }
  }
  if {!$only_tree} {
    stop_run "[plain $inst] feeds a clock mux and other logic, so it is neither clock network nor logic"
  }
  set class($inst) select
}
foreach inst $leaves {
  if {![info exists class($inst)]} { set class($inst) logic }
}

# -----------------------------------------------------------------------------
# Clock domain of every clock pin: back along the toggling input to a root
# -----------------------------------------------------------------------------

proc density_of {pin} { lindex [pin_activity $pin] 0 }

# Root of a clock net: a clock port or a divider, following at each tree cell
# the clock-carrying input with the highest toggle density (the function
# path, since scan_clk stands still in the workload).
proc root_of {net} {
  if {[info exists ::root_of_net($net)]} { return $::root_of_net($net) }
  set driver $::driver_of_net($net)
  if {[$driver is_top_level_port]} {
    set root [plain $driver]
  } else {
    set inst [$driver instance]
    if {$::class($inst) eq "divider"} {
      regsub {\$.*$} $::inst_name($inst) {} root
    } elseif {$::class($inst) in {tree gate}} {
      set best ""
      set best_density -1
      foreach pin [inst_pins $inst] {
        if {![$pin is_load] || [$pin net] eq "NULL"} continue
        if {![info exists ::is_clock_net([$pin net])]} continue
        set density [density_of $pin]
        if {$density > $best_density} { set best [$pin net]; set best_density $density }
      }
      if {$best eq ""} { stop_run "tree cell $::inst_name($inst) has no clock input" }
      set root [root_of $best]
    } else {
      stop_run "clock net [plain $net] is driven by $::inst_name($inst), a $::class($inst) cell"
    }
  }
  set ::root_of_net($net) $root
  return $root
}

foreach pin $sinks {
  set net [$pin net]
  if {![info exists is_clock_net($net)]} {
    stop_run "clock pin [plain $pin] is on no path from the clock ports $clock_ports"
  }
  set root [root_of $net]
  if {![info exists domain_of_root($root)]} {
    stop_run "clock pin [plain $pin] has the root $root, which PS_DOMAINS does not name"
  }
  set domain_of_sink($pin) $domain_of_root($root)
  lappend sinks_of_root($root) $pin
}
set density_misfits 0
foreach root [array names sinks_of_root] {
  set densities {}
  foreach pin $sinks_of_root($root) { lappend densities [density_of $pin] }
  set densities [lsort -real $densities]
  set typical [lindex $densities [expr {[llength $densities] / 2}]]
  foreach d $densities { if {abs($d - $typical) > 0.01 * $typical} { incr density_misfits } }
  set root_density($root) $typical
}

# -----------------------------------------------------------------------------
# Power as signed off
# -----------------------------------------------------------------------------

set unannotated 0
set annotated 0
foreach inst $leaves {
  if {$class($inst) eq "physical"} {
    set power($inst) {0.0 0.0 0.0 0.0}
    continue
  }
  set power($inst) [sta::instance_power $inst $scene]
}
foreach inst $leaves {
  if {$class($inst) eq "physical"} continue
  foreach pin [inst_pins $inst] {
    if {[$pin net] eq "NULL"} continue
    if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated } else { incr unannotated }
  }
}
if {$annotated == 0} { stop_run "$activity annotated no pin of the design" }

# -----------------------------------------------------------------------------
# Clock nets: switching split by capacitance
# -----------------------------------------------------------------------------

# For each clock net, the switching power is that of its driver (OpenSTA:
# 0.5 C V^2 times the driver pin's toggle density, C the load capacitance of
# the net from the parasitics). It is split in the ratio of the net's wire
# capacitance to its pin capacitance, and the pin part in the ratio of the
# Liberty capacitances of the pins on it.
foreach part {wire flop_pins macro_pins tree_pins} { set net_sw($part) 0.0 }
set port_nets_sw 0.0
set port_nets {}
set sw_check 0.0
set volt_samples {}
foreach net $clock_nets {
  set driver $driver_of_net($net)
  set pin_cap  [$net pin_capacitance $scene max]
  set wire_cap [$net wire_capacitance $scene max]
  set total_cap [expr {$pin_cap + $wire_cap}]
  set density [density_of $driver]
  if {[$driver is_top_level_port]} {
    lappend port_nets [list $net $density $total_cap]
    continue
  }
  set inst [$driver instance]
  set sw [lindex $power($inst) 1]
  set sw_check [expr {$sw_check + $sw}]
  set net_domain $domain_of_root([root_of $net])
  add tree_by_domain($net_domain) 0.0 $sw
  if {$total_cap <= 0.0} continue
  if {$density > 0 && $sw > 0} { lappend volt_samples [expr {sqrt($sw / (0.5 * $total_cap * $density))}] }
  set caps {}
  set cap_sum 0.0
  foreach pin [net_pins $net] {
    if {![$pin is_load] || [$pin is_top_level_port]} continue
    set lport [$pin liberty_port]
    set cap [expr {$lport eq "NULL" ? 0.0 : [$lport capacitance $scene max]}]
    set cap_sum [expr {$cap_sum + $cap}]
    lappend caps $pin $cap
  }
  set scale [expr {$cap_sum > 0 ? $pin_cap / $cap_sum : 0.0}]
  set net_sw(wire) [expr {$net_sw(wire) + $sw * $wire_cap / $total_cap}]
  foreach {pin cap} $caps {
    set share [expr {$sw * $cap * $scale / $total_cap}]
    set kind $class([$pin instance])
    if {[info exists is_sink($pin)]} {
      set part [expr {$kind eq "macro" ? "macro_pins" : "flop_pins"}]
      set pin_charge($pin) $share
    } else {
      set part tree_pins
    }
    set net_sw($part) [expr {$net_sw($part) + $share}]
  }
}
if {[llength $volt_samples] == 0} { stop_run "no clock net toggles in $activity" }
set volt_samples [lsort -real $volt_samples]
set volt [lindex $volt_samples [expr {[llength $volt_samples] / 2}]]
set volt_min [lindex $volt_samples 0]
set volt_max [lindex $volt_samples end]
foreach item $port_nets {
  lassign $item net density cap
  set port_nets_sw [expr {$port_nets_sw + 0.5 * $cap * $volt * $volt * $density}]
}

# -----------------------------------------------------------------------------
# Second evaluation: flops with only their clock toggling
# -----------------------------------------------------------------------------

# Every flop pin other than its clock keeps its duty (the state the clock
# pin's internal-power conditions are weighed by) and gets no toggles. The
# flop's internal power is then that of its clock pin alone.
set flops {}
foreach inst $leaves {
  if {$class($inst) ni {flop divider}} continue
  lappend flops $inst
  foreach pin [inst_pins $inst] {
    if {[$pin net] eq "NULL" || [info exists is_sink($pin)]} continue
    lassign [pin_activity $pin] density duty
    sta::set_power_pin_activity $pin 0 $duty
  }
}
foreach inst $flops {
  set clock_only($inst) [sta::instance_power $inst $scene]
  if {abs([lindex $clock_only($inst) 2] - [lindex $power($inst) 2]) > 1e-6 * max(1e-12, [lindex $power($inst) 2])} {
    stop_run "the leakage of $inst_name($inst) moved in the clock-only evaluation"
  }
  if {[lindex $clock_only($inst) 0] > [lindex $power($inst) 0] * (1 + 1e-6)} {
    stop_run "the clock-only internal power of $inst_name($inst) exceeds its full internal power"
  }
}
# The second evaluation must leave every other cell as it was.
set moved 0
foreach inst $leaves {
  if {$class($inst) in {flop divider physical}} continue
  if {[incr checked] % 97 != 0} continue
  set again [sta::instance_power $inst $scene]
  if {abs([lindex $again 3] - [lindex $power($inst) 3]) > 1e-9 * max(1e-12, [lindex $power($inst) 3])} { incr moved }
}
if {$moved} { stop_run "$moved cells other than flops changed power in the clock-only evaluation" }

# -----------------------------------------------------------------------------
# Sums
# -----------------------------------------------------------------------------

foreach inst $leaves {
  lassign $power($inst) int sw leak tot
  add all $int $sw $leak $tot
  add by_class($class($inst)) $int $sw $leak $tot
  incr count($class($inst))
}

# Tree cells and dummy loads by domain: the net a tree cell drives, the net a
# dummy load hangs on.
foreach inst $leaves {
  if {$class($inst) ni {tree gate dummy}} continue
  set net ""
  foreach pin [inst_pins $inst] {
    if {[$pin net] eq "NULL"} continue
    if {($class($inst) in {tree gate} && [$pin is_driver]) || ($class($inst) eq "dummy" && [info exists is_clock_net([$pin net])])} { set net [$pin net] }
  }
  set domain $domain_of_root([root_of $net])
  add tree_by_domain($domain) [expr {[lindex $power($inst) 0] + [lindex $power($inst) 2]}] 0.0
  incr tree_count($domain)
}

# Flops: clock-pin internal, other internal, output switching, leakage.
set units_seen {}
foreach inst $flops {
  lassign $power($inst) int sw leak tot
  set clk_int [lindex $clock_only($inst) 0]
  set clk_pin ""
  foreach pin [inst_pins $inst] { if {[info exists is_sink($pin)]} { set clk_pin $pin } }
  set charge [expr {[info exists pin_charge($clk_pin)] ? $pin_charge($clk_pin) : 0.0}]
  set domain $domain_of_sink($clk_pin)
  set name $inst_name($inst)
  if {$class($inst) eq "divider"} {
    set unit "(tree: dividers)"
  } elseif {[regexp {^([^.]+)\.} $name -> unit]} {
  } else {
    set unit "(top level)"
  }
  if {$class($inst) eq "flop"} {
    add flop_sum $clk_int [expr {$int - $clk_int}] $sw $leak $charge
  } else {
    add divider_sum $clk_int [expr {$int - $clk_int}] $sw $leak $charge
  }
  add by_domain($domain) 1 $clk_int [expr {$int - $clk_int}] $sw $leak $charge
  add by_unit($unit) 1 $clk_int [expr {$int - $clk_int}] $sw $leak $charge
  set flop_domain($inst) $domain
}
foreach pin $sinks {
  set inst [$pin instance]
  if {$class($inst) ne "macro"} continue
  set charge [expr {[info exists pin_charge($pin)] ? $pin_charge($pin) : 0.0}]
  add macro_pins_by_domain($domain_of_sink($pin)) 1 $charge
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set mw 1e3
proc f {watts} { format %9.3f [expr {$watts * 1e3}] }
proc pct {watts total} { format %5.1f%% [expr {100.0 * $watts / $total}] }
set total [lindex $all 3]
set lines {}
proc line {args} { lappend ::lines [join $args ""] }

lassign $by_class(macro) m_int m_sw m_leak m_tot
set tree_parts {}
foreach kind {tree gate divider select dummy} {
  if {![info exists by_class($kind)]} { set by_class($kind) {0.0 0.0 0.0 0.0}; set count($kind) 0 }
}
lassign $flop_sum fl_clk fl_other fl_sw fl_leak fl_charge
lassign $divider_sum dv_clk dv_other dv_sw dv_leak dv_charge
lassign $by_class(logic) lg_int lg_sw lg_leak lg_tot
set clock_internal [expr {[lindex $by_class(tree) 0] + [lindex $by_class(gate) 0] + [lindex $by_class(divider) 0] + [lindex $by_class(select) 0] + [lindex $by_class(dummy) 0]}]
set clock_leak [expr {[lindex $by_class(tree) 2] + [lindex $by_class(gate) 2] + [lindex $by_class(divider) 2] + [lindex $by_class(select) 2] + [lindex $by_class(dummy) 2]}]
set clock_sw [expr {$net_sw(wire) + $net_sw(flop_pins) + $net_sw(macro_pins) + $net_sw(tree_pins)}]
set clock_cells_sw [expr {[lindex $by_class(tree) 1] + [lindex $by_class(gate) 1] + [lindex $by_class(divider) 1] + [lindex $by_class(select) 1] + [lindex $by_class(dummy) 1]}]
set clock_total [expr {$clock_internal + $clock_leak + $clock_sw}]
set other_seq [expr {$fl_other + $fl_sw}]
set comb [expr {$lg_int + $lg_sw}]
set leak6 [expr {$fl_leak + $lg_leak}]
set parts_total [expr {$m_tot + $clock_total + $fl_clk + $other_seq + $comb + $leak6}]

line "Power split of [file tail $odb_file] with [file tail $spef] and [file tail $activity] (mW, at the annotated workload)"
line "instances: $count(macro) macro, [llength $flops] flop ($count(divider) of them dividers), $count(tree) tree, $count(gate) clock gate, $count(select) select, $count(dummy) dummy load, $count(logic) logic, $count(physical) physical"
line "pins annotated by the activity file: $annotated, not: $unannotated"
set text {}
foreach root [lsort [array names sinks_of_root]] {
  lappend text "$domain_of_root($root) (root $root) [llength $sinks_of_root($root)] clock pins at [format %.4g $root_density($root)] toggles/s"
}
line "clock pins by root: [join $text {; }]; pins toggling more than 1 % off their root's median: $density_misfits"
line "supply implied by each clock net's switching and its pin+wire capacitance: [format %.4f $volt_min] to [format %.4f $volt_max] V"
line ""
line [format "%-66s %9s %7s" "part" "mW" "share"]
line [format "%-66s %9s %7s" "(1) register files, $count(macro) macros: internal+switching+leakage" [f $m_tot] [pct $m_tot $total]]
line [format "%-66s %9s" "      internal / output switching / leakage" "[f $m_int] [f $m_sw] [f $m_leak]"]
line [format "%-66s %9s %7s" "(2) clock network" [f $clock_total] [pct $clock_total $total]]
line [format "%-66s %9s" "    tree cells ($count(tree)): internal" [f [lindex $by_class(tree) 0]]]
line [format "%-66s %9s" "    tree cells: leakage" [f [lindex $by_class(tree) 2]]]
line [format "%-66s %9s" "    clock gates ($count(gate)): internal" [f [lindex $by_class(gate) 0]]]
line [format "%-66s %9s" "    clock gates: leakage" [f [lindex $by_class(gate) 2]]]
line [format "%-66s %9s" "    dummy loads ($count(dummy)): internal" [f [lindex $by_class(dummy) 0]]]
line [format "%-66s %9s" "    dummy loads: leakage" [f [lindex $by_class(dummy) 2]]]
line [format "%-66s %9s" "    divider flops ($count(divider)): internal (clock pin [f $dv_clk] mW)" [f [lindex $by_class(divider) 0]]]
line [format "%-66s %9s" "    divider flops: leakage" [f [lindex $by_class(divider) 2]]]
line [format "%-66s %9s" "    mux select drivers ($count(select)): internal+leakage" [f [expr {[lindex $by_class(select) 0] + [lindex $by_class(select) 2]}]]]
line [format "%-66s %9s" "    clock nets ([expr {[llength $clock_nets] - [llength $port_nets]}]) switching, charging wire capacitance" [f $net_sw(wire)]]
line [format "%-66s %9s" "    clock nets switching, charging flop clock pins" [f $net_sw(flop_pins)]]
line [format "%-66s %9s" "    clock nets switching, charging register-file clock pins" [f $net_sw(macro_pins)]]
line [format "%-66s %9s" "    clock nets switching, charging tree-cell and dummy-load inputs" [f $net_sw(tree_pins)]]
line [format "%-66s %9s %7s" "(3) flop clock pins, internal power of the clock alone ([expr {[llength $flops] - $count(divider)}] flops)" [f $fl_clk] [pct $fl_clk $total]]
line [format "%-66s %9s %7s" "(4) other sequential" [f $other_seq] [pct $other_seq $total]]
line [format "%-66s %9s" "    flop internal beyond the clock pin (data and Q toggling)" [f $fl_other]]
line [format "%-66s %9s" "    flop output (QN) net switching" [f $fl_sw]]
line [format "%-66s %9s %7s" "(5) combinational ($count(logic) cells): internal+switching" [f $comb] [pct $comb $total]]
line [format "%-66s %9s" "    internal / switching" "[f $lg_int] [f $lg_sw]"]
line [format "%-66s %9s %7s" "(6) leakage of flops and combinational cells" [f $leak6] [pct $leak6 $total]]
line [format "%-66s %9s" "    flops / combinational" "[f $fl_leak] [f $lg_leak]"]
line [format "%-66s %9s %7s" "sum of the parts" [f $parts_total] [pct $parts_total $total]]
line [format "%-66s %9s" "sum over all instances (internal [f [lindex $all 0]], switching [f [lindex $all 1]], leakage [f [lindex $all 2]])" [f $total]]
line [format "%-66s %9s" "parts minus instances" [format %9.6f [expr {($parts_total - $total) * 1e3}]]]
line [format "%-66s %9s" "clock-net switching by nets minus clock cells' own switching" [format %9.6f [expr {($clock_sw - $clock_cells_sw) * 1e3}]]]
line [format "%-66s %9s" "not in any instance: clock port nets ([llength $port_nets]) charged by the ports" [f $port_nets_sw]]
line ""
line "Flop power by clock domain (mW; clock pin = (3), pin charge = the clock-net switching into those clock pins)"
line [format "%-22s %6s %10s %10s %10s %10s %10s" "domain" "flops" "clock pin" "pin charge" "other int" "QN switch" "leakage"]
foreach domain [lsort [array names by_domain]] {
  lassign $by_domain($domain) n a b c d e
  line [format "%-22s %6d %10s %10s %10s %10s %10s" $domain [expr {int($n)}] [f $a] [f $e] [f $b] [f $c] [f $d]]
}
foreach domain [lsort [array names macro_pins_by_domain]] {
  lassign $macro_pins_by_domain($domain) n charge
  line [format "%-22s %6s %10s %10s" "$domain macro pins" [expr {int($n)}] "-" [f $charge]]
}
line ""
line "Clock network by domain of the net (mW): tree, gate and dummy cells' internal+leakage, clock-net switching"
line [format "%-22s %6s %10s %10s %10s" "domain" "cells" "cells" "nets" "sum"]
foreach domain [lsort [array names tree_by_domain]] {
  lassign $tree_by_domain($domain) a b
  set n [expr {[info exists tree_count($domain)] ? $tree_count($domain) : 0}]
  line [format "%-22s %6d %10s %10s %10s" $domain $n [f $a] [f $b] [f [expr {$a + $b}]]]
}
line "(divider flops and select drivers apart: [f [expr {[lindex $by_class(divider) 0] + [lindex $by_class(divider) 2] + [lindex $by_class(select) 0] + [lindex $by_class(select) 2]}]] mW)"
line ""
line "Flop power by unit (mW; the same columns)"
line [format "%-22s %6s %10s %10s %10s %10s %10s" "unit" "flops" "clock pin" "pin charge" "other int" "QN switch" "leakage"]
set rows {}
foreach unit [array names by_unit] { lappend rows [list $unit {*}$by_unit($unit)] }
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row unit n a b c d e
  line [format "%-22s %6d %10s %10s %10s %10s %10s" $unit [expr {int($n)}] [f $a] [f $e] [f $b] [f $c] [f $d]]
}
set tree_cells_total [expr {$clock_total - [lindex $by_class(divider) 0] - [lindex $by_class(divider) 2]}]
line [format "%-22s %6s %10s %s" "(clock network apart)" [expr {$count(tree) + $count(gate) + $count(dummy) + $count(select)}] [f $tree_cells_total] "tree, gate, dummy and select cells, all clock-net switching"]

# -----------------------------------------------------------------------------
# Against the sign-off's own figures
# -----------------------------------------------------------------------------

if {$signoff ne ""} {
  set tsv [open $signoff/instances.tsv]
  gets $tsv
  set n 0
  set worst 0.0
  set signoff_total 0.0
  while {[gets $tsv row] >= 0} {
    lassign [split $row \t] name cell i s l t
    set signoff_power($name) $t
    set signoff_total [expr {$signoff_total + $t}]
  }
  close $tsv
  set missing 0
  foreach inst $leaves {
    set name $inst_name($inst)
    if {![info exists signoff_power($name)]} { incr missing; continue }
    set worst [expr {max($worst, abs($signoff_power($name) - [lindex $power($inst) 3]))}]
    incr n
  }
  set log [open $signoff/clocks.log]
  set groups {}
  while {[gets $log row] >= 0} {
    if {[regexp {^GROUP (\w+) (\S+)$} $row -> group name]} { set signoff_group($name) $group }
  }
  close $log
  foreach inst $leaves {
    set group [expr {[info exists signoff_group($inst_name($inst))] ? $signoff_group($inst_name($inst)) : "combinational"}]
    if {$class($inst) eq "macro"} { set group macro }
    set key "$group,$class($inst)"
    add cross($key) [lindex $power($inst) 3]
    add signoff_sum($group) [lindex $power($inst) 3]
    incr cross_n($key)
  }
  line ""
  line "Against sign-off ($signoff)"
  line [format "sign-off instances.tsv total %.3f mW over [array size signoff_power] instances; this run %.3f mW; %d matched, %d not in sign-off, worst instance difference %.3g mW" \
    [expr {$signoff_total * 1e3}] [expr {$total * 1e3}] $n $missing [expr {$worst * 1e3}]]
  if {[file readable [file dirname $signoff]/report.json]} {
    set json [read [open [file dirname $signoff]/report.json]]
    foreach key {power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw} {
      if {[regexp "\"$key\": (\[0-9.eE+-\]+)" $json -> value]} { lappend figures "$key [format %.3f $value]" }
    }
    line "report.json: [join $figures {, }]"
  }
  line "sign-off groups recomputed from this run's instance powers, and what they hold in this split (mW):"
  foreach group {macro clock sequential combinational} {
    if {![info exists signoff_sum($group)]} continue
    set held {}
    foreach key [lsort [array names cross $group,*]] {
      lappend held "[lindex [split $key ,] 1] $cross_n($key) [format %.3f [expr {[lindex $cross($key) 0] * 1e3}]]"
    }
    line [format "  %-14s %9s  = %s" $group [f [lindex $signoff_sum($group) 0]] [join $held {; }]]
  }
}

set out [open $out_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

if {$inst_file ne ""} {
  set out [open $inst_file w]
  puts $out "instance\tclass\tdomain\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_only_internal_w"
  foreach inst $leaves {
    set domain [expr {[info exists flop_domain($inst)] ? $flop_domain($inst) : ""}]
    set clk [expr {[info exists clock_only($inst)] ? [lindex $clock_only($inst) 0] : ""}]
    puts $out [join [list $inst_name($inst) $class($inst) $domain {*}$power($inst) $clk] \t]
  }
  close $out
}
puts "power_split: done, table in $out_file"
