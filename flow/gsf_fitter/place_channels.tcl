# ============================================================================
# place_channels.tcl : logic out of the tile channels, then setup repair
# ============================================================================
# Sourced before detailed placement (PRE_DETAIL_PLACE_TCL). The gaps between
# tiles hold only the stream ports' buffers. Global placement can draw a port
# register into a gap, out at the die's edge, where the clock tree has no
# leaf near it: in run P17 the hit stream's ready register, clocked 148 ps
# after the port registers' mean, missed its output budget by 22.9 ps after
# routing. Every other cell in a gap is moved to the spine's nearer edge at
# the same height, and the legalization that follows finds it a site.
if {![namespace exists ::floorplan]} {
  source $::env(FLOORPLAN_NUMBERS)
}
lassign $::floorplan::spine spine_west spine_east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inside [expr {round(1.0 * $dbu)}]

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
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
puts "place_channels: $moved cells moved from the tile channels to the spine"

source $::env(PLACE_REPAIR_TCL)
