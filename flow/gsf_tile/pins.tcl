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
set signals {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND} || [$port getName] eq "core_clk"} continue
  lappend signals [$port getName]
}
set_io_pin_constraint -pin_names $signals -region right:*
