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
# Stream channels
# ----------------------------------------------------------------------------
# The streams cross the tile columns here. Soft blockages keep the global
# placer's logic out of these channels, while repair may still put its
# buffers there. A partial blockage would fail the placement check on the
# taps under it.
lassign $::floorplan::core core_west core_south core_east core_north
lassign $::floorplan::spine spine_west spine_east
lassign $::floorplan::west_channel low high
create_blockage -region [list $core_west $low $spine_west $high] -soft
lassign $::floorplan::east_channel low high
create_blockage -region [list $spine_east $low $core_east $high] -soft

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]
