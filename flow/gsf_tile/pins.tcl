# ============================================================================
# pins.tcl : tile pins on the spine edge, clock at its centre
# ============================================================================
# The tile is drawn for the west column, so the spine is to its east; the
# east column holds mirrored copies. This runs just before pin placement,
# after a first global placement of the cells.

set block [ord::get_db_block]
set die [$block getDieArea]
set east   [ord::dbu_to_microns [$die xMax]]
set centre [expr {[ord::dbu_to_microns [expr {[$die yMin] + [$die yMax]}]] / 2.0}]

# Supply straps
# The M6 straps run out to the edge, so pins keep two tracks clear of them,
# and an M6 pin's wire can leave on its own track.
set clearance [expr {2 * 0.064}]
set bands {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} continue
      lappend bands [list [ord::dbu_to_microns [$shape yMin]] [ord::dbu_to_microns [$shape yMax]]]
    }
  }
}
foreach band [lsort -unique $bands] {
  lassign $band low high
  exclude_io_pin_region -region [format "right:%.3f-%.3f" [expr {$low - $clearance}] [expr {$high + $clearance}]]
}

# Clock
place_pin -pin_name core_clk -layer M4 -location [list $east $centre] -force_to_die_boundary

# Signals
# The broadcast bus (228 pins) takes the band just below the clock, the other
# signals the band just above it. In the top, the middle tile of each column
# then meets the collapse at the spine's centre, and the broadcast of the
# north and south tiles leaves the spine beside the SRAM rows only over the
# short distance to the tile's centre. With the broadcast at the tile's north
# end (the pin placer's own choice), the middle tiles' broadcast buffers
# crossed the spine over the south SRAM row and the top's global route
# overflowed there.
set broadcast {}
set others {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND} || [$port getName] eq "core_clk"} continue
  if {[string match "bcast_*" [$port getName]]} {
    lappend broadcast [$port getName]
  } else {
    lappend others [$port getName]
  }
}
set band 21.0
set_io_pin_constraint -pin_names $broadcast \
  -region [format "right:%.3f-%.3f" [expr {$centre - 0.6 - $band}] [expr {$centre - 0.6}]]
set_io_pin_constraint -pin_names $others \
  -region [format "right:%.3f-%.3f" [expr {$centre + 0.9}] [expr {$centre + 0.9 + $band - 0.5}]]
