# =============================================================================
# place_guides.tcl
# Write control held above the macro band in global placement
# =============================================================================

# The write control's registers and the logic that feeds only them go into a
# region between the framer and the top edge of the macro band. Left free,
# the placer spread them over three sides of the band, and the entry select
# fanned out over 170 um. The region holds for global placement only and is
# removed after it, so repair and legalization buffers are not pushed out.

set block [ord::get_db_block]
set core  [$block getCoreArea]

set master       [[ord::get_db] findMaster fakeregfile_128x64]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set core_left    [ord::dbu_to_microns [$core xMin]]
set core_bottom  [ord::dbu_to_microns [$core yMin]]

# Band edges as macros.tcl places them
set band_left  [expr {$core_left + 45.0}]
set band_right [expr {$band_left + 4 * (2 * [ord::dbu_to_microns [$master getWidth]] + 12.0) + 3 * 2.0}]
set band_top   [expr {$core_bottom + 2 * $macro_height}]

# -----------------------------------------------------------------------------
# Members
# -----------------------------------------------------------------------------

# A combinational cell joins when every register that its outputs reach
# belongs to the write control.
proc register_unit {inst} {
  if {[$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
    return ""
  }
  if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
    return $unit
  }
  return top
}

proc reached_units {inst} {
  set name [$inst getName]
  if {[info exists ::reached($name)]} {
    return $::reached($name)
  }
  set ::reached($name) {}
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      lappend units port
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set load [$sink getInst]
      set unit [register_unit $load]
      if {$unit ne ""} {
        lappend units $unit
      } else {
        lappend units {*}[reached_units $load]
      }
    }
  }
  set ::reached($name) [lsort -unique $units]
  return $::reached($name)
}

set members {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
  set unit [register_unit $inst]
  if {$unit eq "u_wr_ctrl" || ($unit eq "" && [reached_units $inst] eq "u_wr_ctrl")} {
    lappend members $inst
  }
}

# -----------------------------------------------------------------------------
# Region
# -----------------------------------------------------------------------------

set area 0.0
foreach inst $members {
  set m [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$m getWidth]] * [ord::dbu_to_microns [$m getHeight]]}]
}

# The write side's wide selects need more routing than its cell area shows.
# Filled to the placement density of 62%, the region left global routing with
# overflow after 22 extra iterations, so it is sized for 50%.
set region_density 0.50
set width  [expr {$band_right - $band_left - 6.0}]
set height [expr {$area / $region_density / $width}]
set x0 [expr {$band_left + 3.0}]
set y0 [expr {$band_top + 2.0}]

set region [odb::dbRegion_create $block write_control]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu [expr {$x0 + $width}]] [ord::microns_to_dbu [expr {$y0 + $height}]]
set group [odb::dbGroup_create $region write_control]
foreach inst $members {
  $group addInst $inst
}
puts [format "Write control guide: %d cells, %.0f um2, region %.1f %.1f %.1f %.1f" \
    [llength $members] $area $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]

# -----------------------------------------------------------------------------
# Room in the channels
# -----------------------------------------------------------------------------

# The clock tree's branch buffers in the macro band can only stand in the
# channels between register file columns. Packed full, the channels pushed
# them up to 40 um from their branch points, and those nets came out three
# times their Steiner length. Each channel is kept below full density.
set channel_density 60
for {set group 0} {$group < 4} {incr group} {
  set x [expr {$band_left + $group * (2 * [ord::dbu_to_microns [$master getWidth]] + 12.0 + 2.0) \
                   + [ord::dbu_to_microns [$master getWidth]] + 2.0}]
  create_blockage -region [list $x $core_bottom [expr {$x + 8.0}] [expr {$band_top - 4.0}]] \
      -max_density $channel_density
}
