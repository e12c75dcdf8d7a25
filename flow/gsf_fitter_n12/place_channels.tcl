# ============================================================================
# place_channels.tcl : logic out of the tile gaps, port cells kept
# ============================================================================
# Sourced before detailed placement (PRE_DETAIL_PLACE_TCL). As in the
# released top, every cell other than a buffer that stands in a gap between
# tiles is moved to the spine's nearer edge at the same height, since a
# register there would hang on a clock leaf far from the others. The stream
# port cells that place_ports.tcl put at the channels' outer ends stay.
if {![namespace exists ::floorplan]} {
  source $::env(FLOORPLAN_NUMBERS)
}
source [file join [file dirname [info script]] port_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan::spine spine_west spine_east
set inside [expr {round(1.0 * $dbu)}]

set kept [dict create]
set found [stream_cells]
foreach side {west east} {
  set registers [dict keys [dict get $found $side registers]]
  foreach name [concat $registers [dict keys [dict get $found $side logic]] [gates_of $block $registers]] {
    dict set kept $name 1
  }
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [dict exists $kept [$inst getName]]} continue
  if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} continue
  lassign [$inst getLocation] x y
  if {$x + [$master getWidth] <= $spine_west * $dbu} {
    $inst setLocation [expr {round($spine_west * $dbu) + $inside}] $y
  } elseif {$x >= $spine_east * $dbu} {
    $inst setLocation [expr {round($spine_east * $dbu) - $inside - [$master getWidth]}] $y
  } else {
    continue
  }
  incr moved
}
puts "place_channels: $moved cells moved from the tile gaps to the spine, [dict size $kept] port cells kept"

source $::env(PLACE_REPAIR_TCL)
