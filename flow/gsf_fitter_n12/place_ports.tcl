# ============================================================================
# place_ports.tcl : port registers to channel ends, stall copies to tiles
# ============================================================================
# Sourced after global placement (POST_GLOBAL_PLACE_TCL), before the
# placement's repair buffers the nets, and then the scan chains are
# stitched on the new places.
if {![namespace exists ::floorplan]} {
  source $::env(FLOORPLAN_NUMBERS)
}
source [file join [file dirname [info script]] port_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan::core core_west core_south core_east core_north
set halo $::floorplan::halo

# ----------------------------------------------------------------------------
# Stream port cells at the outer end of their channel
# ----------------------------------------------------------------------------
# The west streams cross a column 118 um wide, too far for their budgets
# from the spine, so their first registers and the ready registers stand
# at the die's edge, and the internal paths take the distance in a full
# cycle. The east stream's output and ready registers likewise. The cells
# fill the channel's rows in the order of their ports along the edge, each
# port's logic nearest the edge, at half density so that hold buffers fit
# beside them; legalization follows.
set density 0.5

proc fill_channel {block cells side edge low high density} {
  set dbu [$block getDbUnitsPerMicron]
  set row_height 0.270
  set rows [expr {int(($high - $low) / $row_height)}]
  set total 0.0
  foreach name $cells {
    set total [expr {$total + [[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
  }
  set per_row [expr {$total / $rows}]
  set row 0
  set used 0.0
  set longest 0.0
  foreach name $cells {
    set inst [$block findInst $name]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$used + $width / 2 > $per_row && $row < $rows - 1} {
      incr row
      set used 0.0
    }
    set offset [expr {$used / $density}]
    if {$side eq "west"} {
      set x [expr {$edge + $offset}]
    } else {
      set x [expr {$edge - $offset - $width}]
    }
    set y [expr {$low + $row * $row_height}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set used [expr {$used + $width}]
    set longest [expr {max($longest, $used / $density)}]
  }
  return $longest
}

set found [stream_cells]
foreach side {west east} {
  set registers [dict get $found $side registers]
  set logic [dict get $found $side logic]
  set gates [gates_of $block [dict keys $registers]]

  # By port height, each port's logic before its register
  set keyed {}
  dict for {name y} $logic {
    lappend keyed [list $name $y 0]
  }
  dict for {name y} $registers {
    lappend keyed [list $name $y 1]
  }
  set ordered [lmap entry [lsort -real -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
  lappend ordered {*}$gates

  lassign [set ::floorplan::${side}_channel] low high
  set low [expr {$low + $halo}]
  set high [expr {$high - $halo}]
  set edge [expr {$side eq "west" ? $core_west + 0.5 : $core_east - 0.5}]
  set length [fill_channel $block $ordered $side $edge $low $high $density]
  puts [format "Stream ports, %s: %d registers, %d logic cells and %d clock gates within %.1f um of the edge" \
    $side [dict size $registers] [dict size $logic] [llength $gates] $length]
  puts "Stream ports, $side: port reset [lsearch -all -inline -glob [dict keys $registers] u_core_reset_sync.*]"
}

# ----------------------------------------------------------------------------
# Stream channels without their keep-outs
# ----------------------------------------------------------------------------
# The released floorplan puts a soft keep-out over every gap between tiles,
# and the legalizer moves a cell that must move to the nearest site outside
# any soft keep-out. Once the placement's repair had sized up port cells in
# the packed rows, 482 of them went up to 105 um east into the spine
# (run N18). The global placement is done, so the keep-outs over the two
# gaps that the streams cross are taken away; the other gaps keep theirs.
lassign $::floorplan::spine spine_west spine_east
set removed 0
foreach {side west east} [list west $core_west $spine_west east $spine_east $core_east] {
  lassign [set ::floorplan::${side}_channel] low high
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {abs([$box yMin] - round($low * $dbu)) <= 1 && abs([$box yMax] - round($high * $dbu)) <= 1
        && abs([$box xMin] - round($west * $dbu)) <= 1 && abs([$box xMax] - round($east * $dbu)) <= 1} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
}
if {$removed != 2} {
  error "place_ports.tcl: found $removed keep-outs over the stream channels, the floorplan has 2"
}
puts "Stream channels: keep-outs over the west and east channels taken away"

# ----------------------------------------------------------------------------
# Stall copies among their tiles
# ----------------------------------------------------------------------------
# Each stall copy drives the stall pins of one group of tiles. The copy is
# found as the register behind the tiles' stall pins and placed at the
# middle of those pins, a few microns into the spine.
proc stall_driver {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set net [[$inst getFirstInput] getNet]
  }
  return ""
}

set copies [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gsf_tile"} continue
  set iterm [$inst findITerm stall_in]
  set register [stall_driver [$iterm getNet]]
  if {$register eq ""} {
    error "place_ports.tcl: no register drives the stall pin of [$inst getName]"
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend copies [$register getName] [list $x $y]
}
set inside [expr {3.0 * $dbu}]
lassign $::floorplan::spine spine_west spine_east
dict for {name pins} $copies {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    incr sum_x [lindex $pin 0]
    incr sum_y [lindex $pin 1]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  if {$x < ($spine_west + $spine_east) / 2 * $dbu} {
    set x [expr {round($spine_west * $dbu + $inside)}]
  } else {
    set x [expr {round($spine_east * $dbu - $inside)}]
  }
  set inst [$block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "Stall copy %s: %d tiles, placed at %.1f %.1f" $name [llength $pins] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Scan chains on the new places
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
