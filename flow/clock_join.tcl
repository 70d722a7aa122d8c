# =============================================================================
# clock_join.tcl
# Divider and register file clocks joined, trees balanced
# =============================================================================

source /opt/signoff/sdc.tcl

proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Clock input and output of a tree buffer or a clock gate
proc clock_input {inst} {
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}

proc clock_output {inst} {
  return [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]]
}

# A clock gate stands at the leaf level of the tree, so a buffer that drives
# gates beside leaf buffers is a branch buffer, and a gate's registers are
# never a leaf buffer's.
proc drives_registers {inst} {
  if {[is_clock_gate $inst]} {
    return 1
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_tree_buffer $load] && ![is_clock_gate $load]} {
      return 1
    }
  }
  return 0
}

# Buffers of the tree below a root net whose outputs reach registers, with
# the clock gates beside them if asked for
proc leaf_buffers {root_net {with_gates 0}} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        if {$with_gates} {
          lappend leaves $inst
        }
        continue
      }
      if {![is_tree_buffer $inst]} continue
      set below [[$inst findITerm Y] getNet]
      if {$below eq "NULL"} continue
      if {[drives_registers $inst]} {
        lappend leaves $inst
      }
      lappend nets $below
    }
  }
  return $leaves
}

# Delay buffers between a root net and all its loads but the ones named, one
# at a time, until the clock's mean arrival at the slow corner reaches target.
# A buffer goes in while the shortfall exceeds half the last buffer's step.
# On run B22's placement, three buffers left clk_core 4.4 ps short of its
# target with 466 cross-ratio pairs over 80 ps and the latest register at
# 345.7 ps at the tree stage, and a fourth gave none over 80 ps but 360.9 ps,
# which routing kept (run B23: 361.8 ps). The core registers that exchange
# data with clk_quarter, which bind the pairs, are brought later on their own
# below (probe G19), so the root stops short rather than overshoot.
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
# Gate outputs
# -----------------------------------------------------------------------------

# Given -clk_nets, the builder builds nothing behind a clock gate, and the
# gated registers must stay on their copy's own net. A tree cell found there
# means that the builder has changed.
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set load [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [$load getName]]} {
      utl::error FLW 941 "The tree builder put [[$iterm getInst] getName] below clock gate [$inst getName]."
    }
  }
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# The builder took each gate copy as one sink of its region's tree, so the
# gated registers stand one stage below the free ones beside them. Each copy
# moves from its leaf buffer's output to that buffer's input net, and a leaf
# buffer left with the builder's dummy loads only is removed with them. A copy
# on a tap net, in a region too small for a tree, stays there.
set lifted  0
set kept    {}
set drivers {}

# Copies taken off their tap nets before the tree join the input net of the
# nearest leaf buffer of their region, or the tap net where the region has
# none.
# The builder's leaves lie at two or three depths below a tap, and a copy
# joined beside a shallow leaf came out a stage early (trial G5: clk_core
# gated registers from 275.9 ps, 106.4 ps of skew). Only the tap's deepest
# leaves, which hold most free registers, take copies.
proc deepest_leaves {tap} {
  set depth  {}
  set level  [list $tap]
  set stage  0
  while {[llength $level] > 0} {
    incr stage
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_tree_buffer $inst]} continue
        set below [[$inst findITerm Y] getNet]
        if {$below eq "NULL"} continue
        if {[drives_registers $inst]} {
          dict set depth $inst $stage
        }
        lappend next $below
      }
    }
    set level $next
  }
  if {[dict size $depth] == 0} {
    return {}
  }
  set most [tcl::mathfunc::max {*}[dict values $depth]]
  return [dict keys [dict filter $depth value $most]]
}

set deepest {}
set joined {}
foreach entry $::gate_joins {
  lassign $entry inst_name tap_name
  set inst   [$block findInst $inst_name]
  set tap    [$block findNet $tap_name]
  lassign [$inst getLocation] x y
  if {![dict exists $deepest $tap_name]} {
    dict set deepest $tap_name [deepest_leaves $tap]
  }
  set nearest  ""
  set distance inf
  foreach leaf [dict get $deepest $tap_name] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest  $leaf
    }
  }
  set feed [expr {$nearest eq "" ? $tap : [[$nearest findITerm A] getNet]}]
  [$inst findITerm CLK] connect $feed
  dict set joined $inst_name 1
}
puts "Clock gates: [dict size $joined] joined to the input net of their nearest leaf buffer."
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || [dict exists $joined [$inst getName]]} continue
  set clock  [$inst findITerm CLK]
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
    utl::error FLW 940 "Clock gate [$inst getName] is not driven by a tree buffer."
  }
  set leaf [$driver getInst]
  if {![string match clkbuf_* [$leaf getName]]} {
    lappend kept [$inst getName]
    continue
  }
  $clock disconnect
  $clock connect [[$leaf findITerm A] getNet]
  dict set drivers [$leaf getName] $leaf
  incr lifted
}

set removed 0
foreach leaf [dict values $drivers] {
  set net     [[$leaf findITerm Y] getNet]
  set dummies {}
  set loads   0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  foreach dummy $dummies {
    odb::dbInst_destroy $dummy
  }
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $net
  incr removed
}
puts "Clock gates: $lifted moved beside their leaf buffers, $removed leaf buffers left without loads removed."
if {[llength $kept] > 0} {
  puts "Clock gates left on their tap nets: [join $kept {, }]"
}

# -----------------------------------------------------------------------------
# Branch nets behind the gates
# -----------------------------------------------------------------------------

# The builder takes each copy for one sink among the twenty of a leaf
# cluster, and where copies stand close together a whole cluster of them
# moves up onto one branch net: in the first trial with the framer's channel
# state gated, clkbuf_4_2__f_clk_core_root_tap_north drove 128 copies and
# 9 leaf buffers (524 fF) with 340 ps of slew at SS. A tree buffer that drives
# copies and more pin load than 16 leaf buffer inputs, about what the
# builder's own leaf-parent nets hold, is split into copies of itself at the
# same level, each driving one cluster of its loads, so that every register
# keeps its number of stages. A split adds load to the net above, which is
# checked in turn. A limit of 12 or 20 leaf buffer inputs gave more skew at SS
# in the trials (record C7).
proc pin_load {key} {
  if {![info exists ::pin_loads($key)]} {
    set pins [get_lib_pins -quiet $key]
    if {[llength $pins] == 0} {
      utl::error FLW 942 "No Liberty pin $key."
    }
    set ::pin_loads($key) [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin capacitance}]]
  }
  return $::pin_loads($key)
}

# Clusters of loads {iterm x y load} within the limit. The loads are cut into
# as few clusters as the limit allows, each bisection along the longer side of
# their box at the point that gives each side its share of the pin load. A cut
# at the median count left one cluster with the copies (5.9 fF each) and the
# other with leaf buffers (2.3 fF): in the tree stage of run B22
# clkbuf_1_0_0_clk_core_root_tap_north_split_2_2 drove 40.0 fF in 50.7 ps and
# its sibling 29.1 fF in 30.8 ps, which spread clk_core by 20 ps.
proc load_sum {loads} {
  return [tcl::mathop::+ {*}[lmap load $loads {lindex $load 3}]]
}

proc split_even {loads count} {
  if {$count <= 1 || [llength $loads] == 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set first  [expr {$count / 2}]
  set share  [expr {[load_sum $loads] * $first / double($count)}]
  set sum    0.0
  set cut    1
  set best   inf
  for {set i 0} {$i < [llength $sorted] - 1} {incr i} {
    set sum [expr {$sum + [lindex $sorted $i 3]}]
    if {abs($sum - $share) < $best} {
      set best [expr {abs($sum - $share)}]
      set cut  [expr {$i + 1}]
    }
  }
  return [concat [split_even [lrange $sorted 0 $cut-1] $first] \
                 [split_even [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc split_loads {loads limit} {
  set total [load_sum $loads]
  if {$total <= $limit || [llength $loads] == 1} {
    return [list $loads]
  }
  return [split_even $loads [expr {int(ceil($total / $limit))}]]
}

proc centre {group} {
  return [list [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}] \
               [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]]
}

set branch_limit [expr {16 * [pin_load $::env(CTS_BUFFERS)/A]}]
set candidates {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  dict set candidates [[$driver getInst] getName] [$driver getInst]
}

set splits 0
for {set round 1} {$round <= 4 && [dict size $candidates] > 0} {incr round} {
  set parents {}
  foreach inst [dict values $candidates] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net   [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
      lassign [$iterm getAvgXY] -> x y
      set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
      lappend loads [list $iterm $x $y [pin_load $key]]
    }
    set groups [split_loads $loads $branch_limit]
    if {[llength $groups] < 2} continue

    # The buffer keeps the cluster nearest to it
    lassign [$inst getLocation] inst_x inst_y
    set kept     0
    set distance inf
    set index    0
    foreach group $groups {
      lassign [centre $group] x y
      set d [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
      if {$d < $distance} {
        set distance $d
        set kept     $index
      }
      incr index
    }
    set index 0
    foreach group $groups {
      incr index
      if {$index - 1 == $kept} continue
      # Midway between the buffer and its cluster: at the cluster's centre
      # the wires from a level-1 buffer to its split copies took 30 to 32 ps
      # and spread clk_core to 41.3 ps of skew in run B23; midway gave 34.8 ps
      # on B23's placement (probe G12) and 32.8 ps on the fixed outline (G14).
      lassign [centre $group] x y
      set x [expr {($x + $inst_x) / 2}]
      set y [expr {($y + $inst_y) / 2}]
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split_${round}_$index]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      set copy_net [odb::dbNet_create $block [$net getName]_split_${round}_$index]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    incr splits [expr {[llength $groups] - 1}]
    set parent [[[$inst findITerm A] getNet] getFirstOutput]
    if {$parent ne "NULL" && [is_tree_buffer [$parent getInst]]} {
      dict set parents [[$parent getInst] getName] [$parent getInst]
    }
    puts [format "Branch %-44s %4d loads, %6.1f fF, in %d clusters" [$inst getName] [llength $loads] \
        [tcl::mathop::+ {*}[lmap load $loads {lindex $load 3}]] [llength $groups]]
  }
  set candidates $parents
}
puts [format "Branch buffers: %d copies added at the level of the buffers they split (limit %.1f fF)." \
    $splits $branch_limit]
global_connect

# -----------------------------------------------------------------------------
# Branch buffers
# -----------------------------------------------------------------------------

# The builder places each buffer above the leaf level at its H-tree branch
# point, and with the clk_quarter sinks split between the read side and the
# macro band some stood 60 to 100 um from all their loads. Each such buffer
# drove a long wire with its whole load at the far end, and its leaves came out
# 80 to 150 ps late. It is moved to the middle of its loads, with the builder's
# dummy loads, so that only its own input net is long.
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
    } elseif {[is_clock_gate $load] || ([is_tree_buffer $load] && [drives_registers $load])} {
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
# Far registers
# -----------------------------------------------------------------------------

# The builder can leave a register on a buffer above the leaf level: in run
# B13 u_rst_quarter.sync_first, at the north edge, hung on a clk_quarter
# branch buffer 84 um away and its clock pin saw 60.6 ps of slew at TT
# against 60 ps. A register whose clock driver stands more than 40 um away
# goes to the nearest leaf buffer of its own region's tree. Clock gates and
# the registers behind them stay where they are.
set far_distance [ord::microns_to_dbu 40.0]
set far_moved 0
foreach tap $::region_taps {
  set name    [lindex $tap 2]
  set tap_leaves [leaf_buffers [$block findNet $name]]
  foreach leaf [concat $tap_leaves [list [$block findInst ${name}_buffer]]] {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm Y] ne "NULL" || [is_clock_gate $inst]} continue
      if {[string match clkload* [$inst getName]]} continue
      lassign [$iterm getAvgXY] -> x y
      lassign [$leaf getLocation] dx dy
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance <= $far_distance} continue
      set nearest  ""
      set best     $distance
      foreach other $tap_leaves {
        lassign [$other getLocation] ox oy
        set d [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$d < $best} {
          set best    $d
          set nearest $other
        }
      }
      if {$nearest eq "" || 2 * $best > $distance} continue
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      incr far_moved
      puts [format "Far register %s: %.1f um from %s, now %.1f um from %s" [$inst getName] \
          [ord::dbu_to_microns $distance] [$leaf getName] [ord::dbu_to_microns $best] [$nearest getName]]
    }
  }
}
puts "Moved $far_moved far registers to a nearer leaf buffer."
# The moves were made on the database, behind the estimator's back
estimate_parasitics -placement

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
# Root distribution
# -----------------------------------------------------------------------------

# The builder's wire repair made each root net a chain of buffers that ran
# across the macro band inside it: in run B13 the clk_quarter root went from
# (119.0, 43.2) to the channel 0 tap at (60.5, 40.0) um, and clk_core's from
# (91.8, 34.0) to the west tap at (23.2, 35.9) um. Over the band the only
# horizontal layer is M6, the router sent these nets round, and the taps
# behind them came out 55 to 90 ps later than at the tree stage while the taps
# reached from above were within 7 ps (record C4). The chains are removed and
# each root net is built again above the band: the root driver drives the
# taps above the band and one spine buffer west and one east of it, just above
# the band's top edge, and each spine buffer drives a drop buffer above each
# of its side's channel taps and above the west or east tap, whose net runs
# straight down to its tap on a vertical layer. Moving those taps up to the
# spine instead (trial rt9) made the tree stage's figures earlier, but after
# routing clk_quarter came out 20 to 40 ps later than with the drop buffers
# (run B15 against run B14, record C4).
proc root_chain {net} {
  set chain {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match *_tap_*_buffer [$inst getName]]} continue
      if {![string match BUF* [[$inst getMaster] getName]]} {
        utl::error FLW 915 "Root net [$net getName] reaches [$inst getName] ahead of its taps."
      }
      lappend chain [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $chain
}

proc place_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

set band [band_geometry]
lassign $band band_left band_right band_top band_channels
set spine_y [expr {$band_top + [ord::microns_to_dbu 2.0]}]
foreach {root mux} {clk_core_root u_core_mux clk_quarter u_quarter_mux} {
  set drive [$block findInst [get_full_name [get_cells ${mux}_drive_buffer*]]]
  set chain [root_chain [[$drive findITerm Y] getNet]]
  if {[llength $chain] > 0} {
    remove_buffers {*}$chain
  }
  set net [[$drive findITerm Y] getNet]
  lassign [$drive getLocation] root_x root_y
  # Taps inside or beside the band, by side of the root driver
  set sides {}
  foreach tap $::region_taps {
    lassign $tap tap_root region name
    if {$tap_root ne $root || [string match north* $region]} continue
    set inst [$block findInst ${name}_buffer]
    lassign [$inst getLocation] x y
    dict lappend sides [expr {$x < $root_x ? "west" : "east"}] [list $name $x]
  }
  dict for {side taps} $sides {
    set sum 0
    foreach tap $taps { incr sum [lindex $tap 1] }
    set side_x   [expr {$sum / [llength $taps]}]
    set side_net [place_buffer $::env(CTS_ROOT_BUFFER) ${root}_spine_$side $side_x $spine_y $net]
    foreach tap $taps {
      lassign $tap name x
      set input [[$block findInst ${name}_buffer] findITerm A]
      $input disconnect
      set drop_net [place_buffer $::env(CTS_BUFFERS) ${name}_drop $x $spine_y $side_net]
      $input connect $drop_net
    }
    puts [format "Root %-14s %-4s spine buffer at %6.1f um, %d drops" $root $side \
        [ord::dbu_to_microns $side_x] [llength $taps]]
  }
  puts "Root $root: removed [llength $chain] wire repair buffers ([join $chain {, }])."
}
global_connect

# -----------------------------------------------------------------------------
# Divider flops and register file clock pins
# -----------------------------------------------------------------------------

# The divider flops go on the core mux output, ahead of every tree buffer.
# Each register file pin gets a buffer of its own, fed from the same net as the
# leaf buffer or clock gate nearest to it, and placed at the pin, so that the
# long wire, if any, carries one buffer input and not the 25 fF pin (trial
# rt10: u_ram_12's rclk, 36 um from its leaf, came out 20 ps after the other
# rclk pins with the buffer beside the leaf). The pin then sits one lightly
# loaded buffer below the leaf's input, early in its clock's window, which
# eases the 50 ps hold on every macro input. Hung straight on the leaf's input
# net, six 25 fF pins and their wires loaded one upper tree net and slowed its
# leaf buffers to 165 ps at FF.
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

  # The leaf is taken from the pin's own region. Chosen over the whole clock,
  # u_ram_12's rclk pin in channel 3 got the nearest leaf of channel 2, 25 um
  # away across the register file, and came out 50 ps after every other
  # clk_quarter sink in run B14.
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set region [sink_region $pin_x $pin_y $band]
  set key    ${net_name}_tap_$region
  if {![info exists leaves($key)]} {
    set leaves($key) {}
    foreach tap $::region_taps {
      lassign $tap tap_root tap_region tap_name
      if {$tap_root eq $net_name && [string match $region* $tap_region]} {
        lappend leaves($key) {*}[leaf_buffers [$block findNet $tap_name] 1]
      }
    }
    if {[llength $leaves($key)] == 0} {
      set leaves($key) [leaf_buffers [$block findNet $net_name] 1]
    }
  }
  set nearest  ""
  set distance 1e12
  foreach buffer $leaves($key) {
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
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set feed [[clock_input $nearest] getNet]
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "%-28s %-5s %-9s %-36s %6.1f um" $inst_name $pin $region [$feed getName] \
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

# Each region's tree is built on its own, so the regions of one clock differ
# by the depth of their trees. Delay buffers go ahead of the taps of the early
# regions, one a round for every tap whose registers' mean arrival at the slow
# corner lies more than half a buffer ahead of the latest region of its clock.
proc tap_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach tap $::region_taps {
    set name [lindex $tap 2]
    set nets [list [$block findNet $name]]
    while {[llength $nets] > 0} {
      set net  [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [clock_output $inst]
        if {$output ne "NULL"} {
          if {[$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
          continue
        }
        dict set found "[$inst getName]/[[$iterm getMTerm] getName]" $name
      }
    }
  }
  return $found
}

# Each tap's registers are timed by the clock of its root net only. The flow
# constraints leave test_mode free, so the divided trees carry clk_core too,
# through the bypass input of their root muxes.
proc region_means {registers} {
  array set sum {}
  array set count {}
  set clocks {clk_core_root clk_core clk_half clk_half clk_quarter clk_quarter}
  set own {}
  foreach tap $::region_taps {
    dict set own [lindex $tap 2] [dict get $clocks [lindex $tap 0]]
  }
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $registers $key] || ![dict exists $corners slow]} continue
      set tap [dict get $registers $key]
      if {[dict get $own $tap] ne $clock} continue
      set sum($tap)   [expr {[info exists sum($tap)] ? $sum($tap) : 0.0}]
      set sum($tap)   [expr {$sum($tap) + [dict get $corners slow] * 1e12}]
      set count($tap) [expr {[info exists count($tap)] ? $count($tap) + 1 : 1}]
    }
  }
  set means {}
  foreach tap [array names sum] {
    dict set means $tap [expr {$sum($tap) / $count($tap)}]
  }
  return $means
}

proc balance_regions {} {
  set registers [tap_registers]
  estimate_parasitics -placement
  set means [region_means $registers]

  # The target of each clock is its latest region before any delay is added,
  # so that the rounds cannot chase one another.
  set target {}
  foreach tap $::region_taps {
    lassign $tap root region name
    if {![dict exists $means $name]} continue
    set mean [dict get $means $name]
    if {![dict exists $target $root] || $mean > [dict get $target $root]} {
      dict set target $root $mean
    }
  }

  set step  {}
  set added {}
  for {set round 1} {$round <= 8} {incr round} {
    set inserted {}
    foreach tap $::region_taps {
      lassign $tap root region name
      if {![dict exists $means $name]} continue
      set mean [dict get $means $name]
      if {[dict exists $added $name]} {
        dict set step $name [expr {$mean - [dict get $added $name]}]
      }
      set buffer_step [expr {[dict exists $step $name] ? max([dict get $step $name], 5.0) : 15.0}]
      # A buffer goes in only where it leaves the region nearer its target
      # by a clear margin. An overshoot raises the clock's latest registers
      # against an insertion limit with a few ps of room, while a shortfall
      # spends skew, which has tens of ps: in run G6 the north clk_core
      # region, the clock's latest, took a third buffer for a 6.7 ps shortfall
      # at a 13.4 ps step and ended 6.7 ps past its target.
      if {[dict get $target $root] - $mean <= 0.6 * $buffer_step} continue
      set inst [[ord::get_db_block] findInst ${name}_buffer]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $::env(CTS_BUFFERS) -load_pins [get_pins ${name}_buffer/A] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name ${name}_delay_buffer -net_name ${name}_delay
      dict set added $name $mean
      lappend inserted [format "%s %.1f" $name $mean]
    }
    puts "Region round $round: delay added to [llength $inserted] taps ([join $inserted {, }])"
    if {[llength $inserted] == 0} break
    estimate_parasitics -placement
    set means [region_means $registers]
  }
  foreach tap $::region_taps {
    lassign $tap root region name count
    if {![dict exists $means $name]} continue
    puts [format "Region %-30s %5d registers, mean arrival %6.1f ps, target %6.1f ps" $name $count \
        [dict get $means $name] [dict get $target $root]]
  }
}

balance_regions

foreach clock {clk_core clk_half clk_quarter} {
  set mean($clock) [mean_clock_arrival $clock slow]
  puts [format "%-12s mean arrival %.1f ps before balancing" $clock $mean($clock)]
}

delay_tree [get_nets -of_objects [get_pins u_clkgen.u_core_mux.u_nand_out/Y]] clk_core \
    [expr {($mean(clk_half) + $mean(clk_quarter)) / 2}] $dividers


# -----------------------------------------------------------------------------
# Core registers that exchange data with clk_quarter
# -----------------------------------------------------------------------------

# clk_quarter arrives up to 89 ps after clk_core's earliest registers, and
# the 80 ps cross-ratio limit binds only where a core register exchanges data
# with a late clk_quarter register. On the fixed outline with three core root
# delay buffers (probe G15) the published registers lay at 314 to 338 ps,
# core_reset_q at 322 ps and the latest clk_quarter register at 402 ps, with
# 31 pairs over 80 ps. Each core register in the fan-in or fan-out of a
# clk_quarter register is brought to at least the latest clk_quarter register
# less the limit and a margin of 14 ps (the floor; release 1.2's worst pair
# read 64.6 ps at its tree stage and 78.3 ps when routed), and no later than
# clk_core's latest register outside them (the ceiling), so that the
# insertion limit keeps its room.
#
# The publish gate's copies first take the kit's DC variant of the gate (same
# footprint and clock pin) whose clock output lies latest without passing the
# ceiling. At light load the variants differ by 3 ps only (copy 36, 4
# registers, 310 to 313 ps), so a copy still short of the floor gets a tree
# buffer ahead of its clock pin (17.5 ps at copy 36) and is sized again; where
# every variant then passes the ceiling, the buffer comes out again. Every
# other core register short of the floor gets a buffer on its clock net,
# shared by the registers of that net that need one, and a buffer that takes
# one of them past the ceiling comes out again. In probe G19 this left 56
# release_word registers of three leaf nets at 328 to 331 ps (pairs down to
# -71.6 ps), with clk_core at 309.8 to 346.7 ps and no pair over 80 ps, at the
# tree stage.
#
# Arrivals read after replace_cell without new parasitics were 4 ps off
# (310.1 against 314.1 ps at copy 36), and insert_buffer after replace_cell
# stops with EST-0104 unless the parasitics are estimated again between the
# two. Each master is therefore tried on all copies at once and read after an
# estimate.

proc key_iterm {key} {
  set cut [string last / $key]
  set inst [[ord::get_db_block] findInst [string range $key 0 [expr {$cut - 1}]]]
  return [$inst findITerm [string range $key [expr {$cut + 1}] end]]
}

# Late rising arrival of one clock at a pin, at the slow corner, in ps. The
# flow's constraints carry scan_clk on the same trees, and a pin's arrival
# property takes the latest of them (core_reset_q read 371.9 ps by it against
# 339.7 ps of clk_core on probe G18's database).
proc late_arrival {key {clock clk_core}} {
  set pins [get_pins -quiet $key]
  if {[llength $pins] != 1} {
    utl::error FLW 947 "No single pin $key."
  }
  sta::worst_slack_cmd max
  set late ""
  dict for {tag time} [::clock_arrival::edges [lindex [[lindex $pins 0] vertices] 0] rise max] {
    lassign $tag name corner
    if {$name ne $clock} continue
    if {$corner ne "slow" && [info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} continue
    if {$late eq "" || $time > $late} {
      set late $time
    }
  }
  if {$late eq ""} {
    utl::error FLW 948 "No $clock arrival at $key."
  }
  return [expr {$late * 1e12}]
}

# remove_buffers with a name that matches nothing strips every buffer of the
# design (4,485 in a probe, since insert_buffer adds a number to the name it
# is given), so the buffer is found as its load's driver and checked first.
proc remove_delay_buffer {load_key} {
  set net [[key_iterm $load_key] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 949 "No delay buffer drives $load_key."
  }
  set name [[$driver getInst] getName]
  if {[llength [get_cells -quiet $name]] != 1} {
    utl::error FLW 949 "Delay buffer $name of $load_key not found by the timer."
  }
  remove_buffers $name
  if {[llength [get_cells -quiet $name]] != 0} {
    utl::error FLW 949 "Delay buffer $name of $load_key was not removed."
  }
}

# Database name of a pin that the timer names
proc pin_key {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return ""
  }
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set cross_limit  80.0
set cross_margin 14.0

# Registers of each tree, by their clock pins
set tree_of {}
set tap_root {}
foreach tap $::region_taps {
  dict set tap_root [lindex $tap 2] [lindex $tap 0]
}
dict for {key tap} [tap_registers] {
  if {[[[[key_iterm $key] getInst] getMaster] isBlock]} continue
  dict set tree_of $key [dict get $tap_root $tap]
}
set quarter_pins {}
set core_pins {}
dict for {key root} $tree_of {
  if {$root eq "clk_quarter"} { lappend quarter_pins $key }
  if {$root eq "clk_core_root"} { lappend core_pins $key }
}
if {[llength $quarter_pins] == 0 || [llength $core_pins] == 0} {
  utl::error FLW 945 "No clk_quarter or clk_core registers found below the taps."
}

# Core registers in the fan-in or the fan-out of a clk_quarter register
estimate_parasitics -placement
set quarter_outputs {}
set quarter_data {}
foreach key $quarter_pins {
  set cell [get_cells [[[key_iterm $key] getInst] getName]]
  lappend quarter_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
  lappend quarter_data {*}[get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
}
set exchange {}
foreach start [get_fanin -to $quarter_data -flat -startpoints_only -trace_arcs enabled] {
  set key [pin_key $start]
  if {[dict exists $tree_of $key] && [dict get $tree_of $key] eq "clk_core_root"} {
    dict set exchange $key 1
  }
}
foreach end [get_fanout -from $quarter_outputs -flat -endpoints_only -trace_arcs enabled] {
  set key [pin_key $end]
  if {$key eq ""} continue
  set inst [[sta::sta_to_db_pin $end] getInst]
  if {[$inst findITerm CLK] eq "NULL"} continue
  set key "[$inst getName]/CLK"
  if {[dict exists $tree_of $key] && [dict get $tree_of $key] eq "clk_core_root"} {
    dict set exchange $key 1
  }
}
if {[dict size $exchange] == 0} {
  utl::error FLW 946 "No clk_core register exchanges data with clk_quarter."
}

set quarter_latest [tcl::mathfunc::max {*}[lmap key $quarter_pins {late_arrival $key clk_quarter}]]
set core_floor     [expr {$quarter_latest - $cross_limit + $cross_margin}]
set core_ceiling   [tcl::mathfunc::max {*}[lmap key $core_pins {
  expr {[dict exists $exchange $key] ? 0.0 : [late_arrival $key]}
}]]
puts [format "Quarter exchange: %d core registers, clk_quarter latest %.1f ps, floor %.1f ps, ceiling %.1f ps" \
    [dict size $exchange] $quarter_latest $core_floor $core_ceiling]

# Publish gate copies
set publish_masters {ICGx8DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL
                     ICGx4DC_ASAP7_75t_SL ICGx2p67DC_ASAP7_75t_SL}
set publish_copies {}
foreach inst [$block getInsts] {
  if {[string match {u_wr_ctrl.u_publish_gate.u_cell*} [$inst getName]] && [is_clock_gate $inst]} {
    lappend publish_copies [$inst getName]
  }
}
if {[llength $publish_copies] == 0} {
  utl::error FLW 943 "No copy of u_wr_ctrl.u_publish_gate was found."
}

proc size_copies {copies masters ceiling} {
  set table {}
  foreach master $masters {
    foreach name $copies {
      replace_cell [get_cells $name] $master
    }
    estimate_parasitics -placement
    foreach name $copies {
      dict set table $name $master [late_arrival $name/GCLK]
    }
  }
  set chosen {}
  foreach name $copies {
    set best_master [lindex $masters 0]
    set best_time   -1.0
    dict for {master time} [dict get $table $name] {
      if {$time <= $ceiling && $time > $best_time} {
        set best_time   $time
        set best_master $master
      }
    }
    dict set chosen $name $best_master
  }
  dict for {name master} $chosen {
    replace_cell [get_cells $name] $master
  }
  estimate_parasitics -placement
  return $chosen
}

set chosen [size_copies $publish_copies $publish_masters $core_ceiling]
set short_copies {}
foreach name $publish_copies {
  if {[late_arrival $name/GCLK] < $core_floor} {
    lappend short_copies $name
  }
}
foreach name $short_copies {
  lassign [[$block findInst $name] getLocation] x y
  insert_buffer -buffer_cell $::env(CTS_BUFFERS) -load_pins [get_pins $name/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_delay_buffer -net_name ${name}_delay
}
if {[llength $short_copies] > 0} {
  estimate_parasitics -placement
  set chosen [dict merge $chosen [size_copies $short_copies $publish_masters $core_ceiling]]
}
# A copy that every master takes past the ceiling with its buffer loses it
set unbuffered {}
foreach name $short_copies {
  if {[late_arrival $name/GCLK] > $core_ceiling} {
    remove_delay_buffer $name/CLK
    lappend unbuffered $name
  }
}
if {[llength $unbuffered] > 0} {
  estimate_parasitics -placement
  set chosen [dict merge $chosen [size_copies $unbuffered $publish_masters $core_ceiling]]
}
set counts {}
dict for {name master} $chosen {
  dict incr counts $master
}
puts "Publish gate copies: [join [lmap {master count} $counts {format "%d %s" $count $master}] {, }];\
    delay buffers ahead of [expr {[llength $short_copies] - [llength $unbuffered]}]\
    ([llength $unbuffered] taken out again past the ceiling)"

# Other core registers short of the floor, one delay buffer a clock net
set short_nets {}
dict for {key -} $exchange {
  if {[late_arrival $key] >= $core_floor} continue
  set iterm [key_iterm $key]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
    if {![string match {u_wr_ctrl.u_publish_gate.u_cell*} [[$driver getInst] getName]]} {
      puts [format "Quarter exchange: %s at %.1f ps is short of the floor behind gate %s, left there" \
          $key [late_arrival $key] [[$driver getInst] getName]]
    }
    continue
  }
  dict lappend short_nets [[$iterm getNet] getName] $key
}
set delayed {}
dict for {net_name keys} $short_nets {
  set xs 0
  set ys 0
  foreach key $keys {
    lassign [[key_iterm $key] getAvgXY] -> x y
    incr xs $x
    incr ys $y
  }
  set n [llength $keys]
  set buffer_name [string map {. _ [ _ ] _ $ _ / _ \\ _} [lindex $keys 0]]_exchange
  insert_buffer -buffer_cell $::env(CTS_BUFFERS) -load_pins [lmap key $keys {get_pins $key}] \
      -location [list [ord::dbu_to_microns [expr {$xs / $n}]] [ord::dbu_to_microns [expr {$ys / $n}]]] \
      -buffer_name ${buffer_name}_buffer -net_name $buffer_name
  lappend delayed [format "%s (%d)" $net_name $n]
}
if {[llength $delayed] > 0} {
  estimate_parasitics -placement
}
# A net's buffer that takes one of its registers past the ceiling comes out
set removed_nets {}
dict for {net_name keys} $short_nets {
  set latest [tcl::mathfunc::max {*}[lmap key $keys {late_arrival $key}]]
  if {$latest > $core_ceiling} {
    remove_delay_buffer [lindex $keys 0]
    lappend removed_nets [format "%s (%.1f ps)" $net_name $latest]
  }
}
if {[llength $removed_nets] > 0} {
  estimate_parasitics -placement
}
puts "Exchange delay buffers on [expr {[llength $delayed] - [llength $removed_nets]}] clock nets:\
    [join $delayed {, }]; taken out again past the ceiling: [join $removed_nets {, }]"

set early {}
dict for {key -} $exchange {
  set time [late_arrival $key]
  lappend early [list $time $key]
}
set early [lsort -real -index 0 $early]
puts [format "Quarter exchange after: core registers from %.1f ps (%s) to %.1f ps (%s), floor %.1f, ceiling %.1f ps" \
    {*}[lindex $early 0] {*}[lindex $early end] $core_floor $core_ceiling]
