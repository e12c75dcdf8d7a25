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
# Pins
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]
