# =============================================================================
# cts.tcl
# Clock wire estimate and pins kept off the tree
# =============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, so its buffers are sized for M5 instead.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::tree_joins {}

# -----------------------------------------------------------------------------
# Clock generator
# -----------------------------------------------------------------------------

# The root muxes and the divider paths hold the kit cells that the RTL wrappers
# chose, in RVT and LVT at x1. Every clock passes them, so they are moved to
# SLVT and a stronger drive.
proc swap_cell {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 912 "No master $master_name for [$inst getName]."
  }
  $inst swapMaster $master
}

foreach mux {u_core_mux u_half_mux u_quarter_mux} {
  foreach gate {u_nand0 u_nand1 u_nand_out} {
    swap_cell [$block findInst u_clkgen.$mux.$gate] NAND2x2_ASAP7_75t_SL
  }
}

# The flops behind the divided clock buffers would otherwise be balanced with
# the core registers, and both divided trees would start a whole core tree
# late. They are taken off here and hung on the root net after the tree.
# Synthesis puts an inverter between each flop's QN and its buffer, so the
# walk goes back through single-input cells until it meets a clock pin.
foreach buffer {u_clkgen.u_half_buf.u_cell u_clkgen.u_quarter_buf.u_cell} {
  set divider [$block findInst $buffer]
  swap_cell $divider BUFx4_ASAP7_75t_SL
  while {[$divider findITerm CLK] eq "NULL"} {
    set divider [[[[$divider findITerm A] getNet] getFirstOutput] getInst]
    if {[string match INV* [[$divider getMaster] getName]]} {
      swap_cell $divider INVx3_ASAP7_75t_SL
    }
  }
  swap_cell $divider DFFHQNx2_ASAP7_75t_SL

  set clock [$divider findITerm CLK]
  lappend ::tree_joins [list root [$divider getName] CLK [[$clock getNet] getName]]
  $clock disconnect
}

# A cell swapped in place can overlap its neighbour: in run B22 the divider
# flops u_clkgen.quarter_q and half_q, both DFFHQNx2 after the swap, overlapped,
# and once locked they stayed so until check_placement stopped the hold step.
# The swapped cells are legalized before the lock.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# The tree builder moves each root driver to the middle of its sinks, which
# left the quarter mux's NAND pair 100 um apart. The clock generator cells
# are locked where the placer put them, beside the clock pins.
foreach inst [$block getInsts] {
  if {[string match u_clkgen.* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# -----------------------------------------------------------------------------
# Register file clock pins
# -----------------------------------------------------------------------------

# Left on their nets, the 16 wclk and rclk pins get a macro tree of their own
# that clocks them about 150 ps ahead of the flops, and every macro input then
# needs a long chain of hold buffers. They are taken off here and joined to the
# register tree once it is built.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend ::tree_joins [list leaf [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

puts "Took [llength $::tree_joins] clock pins off the tree."

# -----------------------------------------------------------------------------
# Region taps
# -----------------------------------------------------------------------------

# The register files block M2 to M4, so over the macro band the only
# horizontal layer left is M6, shared with every signal that crosses the band.
# In run B11 the global router sent tree nets whose loads stood in two
# channels of the band around it: clknet_4_8_0_clk_core_root, 83 um of
# half-perimeter, was routed 253 um long over the top of the band and down
# again, its branch to clkbuf_6_35_0 took 118 ps at FF, and the register file
# pins below it came out up to 190 ps after the flops that drive them. Each
# clock's registers are therefore split by region: one region for each channel
# of the band, one west and one east of it, and one above it. Each region gets
# a tap buffer of its own, and the builder works below the taps only, so that
# no tree net has loads on both sides of a register file. The builder moves
# each tap to the middle of its registers (34 to 45 um up the channels in the
# trial trees); the root net reaches the channel taps from above the band and
# the west and east taps round it.
proc band_geometry {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    regexp {u_ram_(\d+)} [$inst getName] -> index
    set box [$inst getBBox]
    dict lappend groups [expr {$index / 4}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set channels {}
  set left 1e12; set right -1e12; set top -1e12
  foreach group [lsort -integer [dict keys $groups]] {
    set boxes [dict get $groups $group]
    set xs {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lappend xs $x0 $x1
      set left  [expr {min($left, $x0)}]
      set right [expr {max($right, $x1)}]
      set top   [expr {max($top, $y1)}]
    }
    # The channel is the gap between the group's two macro columns.
    set xs [lsort -integer -unique $xs]
    if {[llength $xs] != 4} {
      utl::error FLW 913 "Register file group $group does not form two columns."
    }
    lappend channels [list [lindex $xs 1] [lindex $xs 2]]
  }
  return [list $left $right $top $channels]
}

proc sink_region {x y geometry} {
  lassign $geometry left right top channels
  if {$y >= $top} {
    return north
  }
  if {$x < $left} {
    return west
  }
  if {$x > $right} {
    return east
  }
  set nearest ""
  set distance 1e12
  set index 0
  foreach channel $channels {
    lassign $channel x0 x1
    set d [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    if {$d < $distance} {
      set distance $d
      set nearest "channel$index"
    }
    incr index
  }
  return $nearest
}

set geometry   [band_geometry]
set tree_roots {clk_core_root clk_half clk_quarter}

# Clock gates are copied by leaf cluster within each region first, so that
# each copy goes to the tap of the region that holds its registers.
source $::env(PROJECT_DIR)/flow/clock_gates.tcl

set tap_master [[ord::get_db] findMaster $::env(CTS_BUFFERS)]
set ::region_taps {}
foreach root $tree_roots {
  set net [$block findNet $root]
  if {$net eq "NULL"} {
    utl::error FLW 914 "No clock net $root."
  }
  set regions {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst_name [[$iterm getInst] getName]
    if {[dict exists $::gate_regions $inst_name]} {
      dict lappend regions [dict get $::gate_regions $inst_name] $iterm
      continue
    }
    lassign [$iterm getAvgXY] -> x y
    dict lappend regions [sink_region $x $y $geometry] $iterm
  }
  lassign $geometry left right top channels
  dict for {region iterms} $regions {
    if {[string match channel* $region]} {
      lassign [lindex $channels [string range $region 7 end]] x0 x1
      set tap_x [expr {($x0 + $x1) / 2}]
      set tap_y [expr {$top + [ord::microns_to_dbu 1.0]}]
    } else {
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] -> x y
        incr sum_x $x
        incr sum_y $y
      }
      set tap_x [expr {$sum_x / [llength $iterms]}]
      set tap_y [expr {$sum_y / [llength $iterms]}]
    }
    # A Verilog netlist cannot hold an instance and a net of one name
    set name ${root}_tap_$region
    set tap [odb::dbInst_create $block $tap_master ${name}_buffer]
    $tap setLocation $tap_x $tap_y
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block $name]
    $tap_net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tap_net
    }
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    lappend ::region_taps [list $root $region $name [llength $iterms]]
    puts [format "Tap %-28s %5d registers at %6.1f %6.1f um" $name [llength $iterms] \
        [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]]
  }
}
global_connect

# -----------------------------------------------------------------------------
# Gate copies kept off the builder's clusters
# -----------------------------------------------------------------------------

# Taken as sinks, the copies shared the builder's leaf clusters with the free
# registers, which left the free leaf nets sparse and the trees above them
# heavier: clk_quarter's east region came out 17 ps later than in release 1.2
# (record C8). The copies are taken off their tap nets here and joined to
# the input net of the nearest leaf buffer of their region once the tree is
# built. A tap whose loads are all copies keeps them.
set ::gate_joins {}
foreach tap $::region_taps {
  set net    [$block findNet [lindex $tap 2]]
  set copies {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend copies $iterm
    } else {
      incr others
    }
  }
  if {$others == 0} continue
  foreach iterm $copies {
    lappend ::gate_joins [list [[$iterm getInst] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::gate_joins] gate copies off the tap nets."

# -----------------------------------------------------------------------------
# Scan clock port
# -----------------------------------------------------------------------------

# Run on the whole design, the builder rooted a tree on scan_clk and so put a
# buffer between the port and the three root muxes. Below the region taps only
# it leaves scan_clk alone (run B13, sign-off's port_buffers check), so the
# port gets a root buffer of its own beside the muxes.
set scan_net [[$block findBTerm scan_clk] getNet]
set mux_inputs [lmap iterm [$scan_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
set sum_x 0
set sum_y 0
foreach iterm $mux_inputs {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] scan_clk_root_buffer]
$scan_buffer setLocation [expr {$sum_x / [llength $mux_inputs]}] [expr {$sum_y / [llength $mux_inputs]}]
$scan_buffer setPlacementStatus PLACED
set scan_root [odb::dbNet_create $block scan_clk_root]
$scan_root setSigType CLOCK
foreach iterm $mux_inputs {
  $iterm disconnect
  $iterm connect $scan_root
}
[$scan_buffer findITerm A] connect $scan_net
[$scan_buffer findITerm Y] connect $scan_root
global_connect
puts "Root buffer on scan_clk for [llength $mux_inputs] mux inputs."

# The builder works below the taps only; the root nets keep their taps.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[lmap tap $::region_taps {lindex $tap 2}]}"
