# ============================================================================
# floorplan.tcl : top outline check, channel keep-outs and pins
# ============================================================================
# FLOORPLAN_NUMBERS comes from floorplan.mk, with DIE_AREA and CORE_AREA.
if {![namespace exists ::floorplan]} {
  source $::env(FLOORPLAN_NUMBERS)
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline check
# ----------------------------------------------------------------------------
# A stale make include would give another outline than the numbers file, and
# every later hook would then place against the wrong die.
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  set drawn [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                  [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  foreach have $drawn want [set ::floorplan::$name] {
    if {abs($have - $want) > 0.001} {
      error "floorplan.tcl: the $name is {$drawn}, the floorplan numbers give {[set ::floorplan::$name]}"
    }
  }
}

# ----------------------------------------------------------------------------
# Gaps between tiles
# ----------------------------------------------------------------------------
# The streams cross the tile columns in two of these gaps. Soft blockages
# keep the global placer's logic out of every gap, so that the top's logic
# stays in the spine beside its buses, while repair may still put its
# buffers there. A partial blockage would fail the placement check on the
# taps under it.
lassign $::floorplan::core core_west core_south core_east core_north
lassign $::floorplan::spine spine_west spine_east
lassign $::floorplan::tile_size tile_width tile_height
foreach {side west east} [list R0 $core_west $spine_west MY $spine_east $core_east] {
  set rows {}
  foreach tile $::floorplan::tiles {
    lassign $tile index x y orient
    if {$orient eq $side} {
      lappend rows $y
    }
  }
  set rows [lsort -real $rows]
  foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
    create_blockage -region [list $west [expr {$low + $tile_height}] $east $high] -soft
  }
}

# ----------------------------------------------------------------------------
# Broadcast bands
# ----------------------------------------------------------------------------
# The two tiles of a row face each other across the spine, and each of the
# 450 broadcast nets crosses the whole spine between them, within the band
# of their broadcast pins: 12 tracks of every 0.57 um gcell row, which is
# what M4 and M6 hold there after their reserve. The cells' own wires then
# took M2 and the rest, and the first global route overflowed at the M5
# strap columns in the middle tiles' band (run P21). Global placement keeps
# the cells in each band near half density: a partial blockage of 70% under
# the placer's own target of about 0.68 left the bands at 46 to 48% of
# their area, against 58 to 60% before, while a blockage of 50% raised the
# target over the whole spine to 0.73, and the strips beside the SRAM block
# overflowed (runs P23). The blockages are taken out again before
# legalization (place_channels.tcl), since the placement check fails on the
# taps under a partial blockage.
foreach band $::floorplan::broadcast_bands {
  lassign $band band_low band_high
  create_blockage -region [list $spine_west $band_low $spine_east $band_high] -max_density 70
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]
