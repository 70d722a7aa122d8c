# =============================================================================
# clock_join.tcl
# Divider and register file clocks joined, trees balanced
# =============================================================================

source /opt/signoff/sdc.tcl

# Buffers of the tree below a root net whose outputs reach registers
proc leaf_buffers {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set below [[$inst findITerm Y] getNet]
      if {$below eq "NULL"} continue
      foreach sink [$below getITerms] {
        if {[$sink isInputSignal] && ![string match BUF* [[[$sink getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
      lappend nets $below
    }
  }
  return $leaves
}

# Delay buffers between a root net and all its loads but the ones named, one
# at a time, until the clock's mean arrival at the slow corner reaches target.
proc delay_tree {net clock target keep} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $keep} {
      lappend loads $pin
    }
  }
  set source [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  lassign [[[ord::get_db_block] findInst [get_full_name $source]] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

  set count  0
  set before [mean_clock_arrival $clock slow]
  set step   0
  while {$target - $before > $step / 2 && $count < 16} {
    insert_buffer -buffer_cell $::env(CTS_BUFFERS) -load_pins $loads -location $location \
        -buffer_name ${clock}_delay_buffer -net_name ${clock}_delay
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
    set loads  [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    estimate_parasitics -placement
    set after  [mean_clock_arrival $clock slow]
    set step   [expr {$after - $before}]
    set before $after
    incr count
  }
  puts [format "%-12s %2d delay buffers, mean arrival %.1f ps for %.1f" $clock $count \
      $before $target]
}

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Builder's delay buffers
# -----------------------------------------------------------------------------

# The builder's latency balancing (CTS-0033) puts chains of up to seven
# buffers at tree roots. Its estimate was wrong, and registers behind such a
# chain came out 245 ps late at FF. The chains are removed, and the trees are
# balanced below against measured arrivals.
set delay_buffers [lmap cell [get_cells -quiet delaybuf_*] {get_full_name $cell}]
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
}
puts "Removed [llength $delay_buffers] delay buffers of the tree builder."

# -----------------------------------------------------------------------------
# Branch buffers
# -----------------------------------------------------------------------------

# The builder places each buffer above the leaf level at its H-tree branch
# point, and with the clk_quarter sinks split between the read side and the
# macro band some stood 60 to 100 um from all their loads. Each such buffer
# drove a long wire with its whole load at the far end, and its leaves came out
# 80 to 150 ps late. It is moved to the middle of its loads, with the builder's
# dummy loads, so that only its own input net is long.
proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc drives_registers {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_tree_buffer [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

set branch_distance [ord::microns_to_dbu 15.0]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue

  set loads   {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } elseif {[is_tree_buffer $load] && [drives_registers $load]} {
      lappend loads $load
    } else {
      set loads {}
      break
    }
  }
  if {[llength $loads] == 0} continue

  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle_x [expr {$sum_x / [llength $loads]}]
  set middle_y [expr {$sum_y / [llength $loads]}]
  lassign [$inst getLocation] x y
  if {abs($x - $middle_x) + abs($y - $middle_y) <= $branch_distance} continue

  foreach cell [concat [list $inst] $dummies] {
    $cell setLocation $middle_x $middle_y
  }
  incr moved
}
puts "Moved $moved branch buffers to the middle of their loads."

# -----------------------------------------------------------------------------
# Root drivers
# -----------------------------------------------------------------------------

# Each root mux ends in a NAND2x2, and the builder puts its first buffer at the
# middle of the sinks, up to 40 um away. The NAND then takes 100 ps to drive
# that wire, so a root buffer is placed right at the mux output.
foreach mux {u_core_mux u_half_mux u_quarter_mux} {
  set driver [$block findInst u_clkgen.$mux.u_nand_out]
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) \
      -net [get_nets -of_objects [get_pins u_clkgen.$mux.u_nand_out/Y]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${mux}_drive_buffer -net_name ${mux}_drive
}

# -----------------------------------------------------------------------------
# Divider flops and register file clock pins
# -----------------------------------------------------------------------------

# The divider flops go on the core mux output, ahead of every tree buffer.
# Each register file pin gets a buffer of its own beside the leaf buffer
# nearest to it, fed from the same net as that leaf. The pin then sits one
# lightly loaded buffer below the leaf's input, early in its clock's window,
# which eases the 50 ps hold on every macro input. Hung straight on the leaf's
# input net, six 25 fF pins and their wires loaded one upper tree net and
# slowed its leaf buffers to 165 ps at FF.
set dividers {}
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFERS)]
foreach entry $::tree_joins {
  lassign $entry kind inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {$kind eq "root"} {
    $iterm connect [[[$block findInst u_clkgen.u_core_mux.u_nand_out] findITerm Y] getNet]
    lappend dividers $inst_name
    continue
  }

  lassign [$iterm getAvgXY] -> pin_x pin_y
  if {![info exists leaves($net_name)]} {
    set leaves($net_name) [leaf_buffers [$block findNet $net_name]]
  }
  set nearest  ""
  set distance 1e12
  foreach buffer $leaves($net_name) {
    lassign [$buffer getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest  $buffer
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 911 "No leaf buffer below $net_name for $inst_name/$pin."
  }

  # A Verilog netlist cannot hold an instance and a net of one name
  set name   [string map {. _} $inst_name]_$pin
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  set feed [[$nearest findITerm A] getNet]
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "%-28s %-5s %-36s %6.1f um" $inst_name $pin [$feed getName] \
      [ord::dbu_to_microns $distance]]
}
global_connect

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

# The divided trees start a mux, a divider flop and a buffer later than the
# core tree, and core registers exchange data with both. The core tree is
# delayed at its root to the mean of the two divided clocks.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach clock {clk_core clk_half clk_quarter} {
  set mean($clock) [mean_clock_arrival $clock slow]
  puts [format "%-12s mean arrival %.1f ps before balancing" $clock $mean($clock)]
}

delay_tree [get_nets -of_objects [get_pins u_clkgen.u_core_mux.u_nand_out/Y]] clk_core \
    [expr {($mean(clk_half) + $mean(clk_quarter)) / 2}] $dividers
