# ============================================================================
# pdn.tcl : top power grid from M1 rails to the M9 bump straps
# ============================================================================
# FLOORPLAN_NUMBERS comes from floorplan.mk, with DIE_AREA and CORE_AREA.
if {![namespace exists ::floorplan]} {
  source $::env(FLOORPLAN_NUMBERS)
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M5 and M6 straps stop at the tiles, whose own grid ends on M6. M7 runs over
# the spine and the tiles alike, and M8 and M9 carry power only.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [dict get $::floorplan::straps $layer] width spacing pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -starts_with POWER
}

# Vias above M6 take wider cut pitches than pdngen's own, which break the
# V6 spacing rule and the M8 to M9 cut rules of the ASAP7 deck.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch [dict get $::floorplan::cut_pitch {M6 M7}]
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch [dict get $::floorplan::cut_pitch {M7 M8}]
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch [dict get $::floorplan::cut_pitch {M8 M9}]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The M7 straps land on the tiles' M6 supply pins.
define_pdn_grid -macro -name tiles -cells {gsf_tile} -orient {R0 MY} -voltage_domains CORE \
  -halo [list $::floorplan::halo $::floorplan::halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch [dict get $::floorplan::cut_pitch {M6 M7}]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The M5 straps cross each SRAM's M4 supply pins, at least one strap of
# each net even on the narrowest.
define_pdn_grid -macro -name srams -cells {fakeram.*} -orient {R0 MY} -voltage_domains CORE \
  -halo [list $::floorplan::halo $::floorplan::halo]
add_pdn_connect -grid srams -layers {M4 M5}
