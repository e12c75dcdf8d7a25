# ============================================================================
# macros.tcl : tile columns and SRAM blocks in the spine
# ============================================================================
# FLOORPLAN_NUMBERS comes from floorplan.mk, with DIE_AREA and CORE_AREA.
if {![namespace exists ::floorplan]} {
  source $::env(FLOORPLAN_NUMBERS)
}

proc instances_of {master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "macros.tcl: the netlist has [llength $found] instances of $master, the floorplan places $count"
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Locked, so that the macro placer and the legalizer leave them. The halo,
# {left bottom right top} in the master's frame, keeps the global placer's
# cells off the macro's sides.
proc place_at {inst place halo} {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
  set_macro_halo -macro_name [$inst getName] -halo $halo
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Tile j goes to site j: the west column north to south, then the east
# column, mirrored so that its pin edge faces the spine too. The pin edge
# keeps 3 um clear for the 423 pins' vias; the other sides need only the
# rows' own halo.
set halo $::floorplan::halo
set tile_halo [list $halo $halo 3.0 $halo]
set sites [dict create]
foreach site $::floorplan::tiles {
  dict set sites [lindex $site 0] [lrange $site 1 3]
}
set tiles [instances_of gsf_tile [dict size $sites]]

# The columns were drawn for one tile outline; another would overlap.
set master [[lindex $tiles 0] getMaster]
set drawn [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
foreach have $drawn want $::floorplan::tile_size {
  if {abs($have - $want) > 0.001} {
    error "macros.tcl: gsf_tile is {$drawn}, the floorplan numbers were derived for {$::floorplan::tile_size}"
  }
}

foreach inst $tiles {
  if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index] || ![dict exists $sites $index]} {
    error "macros.tcl: [$inst getName] has no tile index the floorplan knows"
  }
  place_at $inst [dict get $sites $index] $tile_halo
}

# ----------------------------------------------------------------------------
# Input SRAMs
# ----------------------------------------------------------------------------
# The hit buffers sort by layer, and take their places row by row. Their
# halo is that of the rows, so that hold buffers can stand at the pins.
set sram_halo [list $halo $halo $halo $halo]
place_at [instances_of fakeram_256x64 1] $::floorplan::seed_sram $sram_halo
foreach inst [instances_of fakeram7_256x32 [llength $::floorplan::hit_srams]] place $::floorplan::hit_srams {
  place_at $inst $place $sram_halo
}

# ----------------------------------------------------------------------------
# Result SRAMs
# ----------------------------------------------------------------------------
foreach inst [instances_of fakeram7_128x64 [llength $::floorplan::result_srams]] place $::floorplan::result_srams {
  place_at $inst $place $sram_halo
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The gaps between SRAM rows are the mouths of the middle channel. Soft
# blockages keep them for its wires and for the hold buffers that repair
# adds later.
foreach gap $::floorplan::row_gaps {
  create_blockage -region $gap -soft
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "macro %-44s %-16s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}
