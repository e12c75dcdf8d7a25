# ============================================================================
# pins.tcl : stream pins in the channels, clock north, bus south
# ============================================================================
# FLOORPLAN_NUMBERS comes from floorplan.mk, with DIE_AREA and CORE_AREA.
if {![namespace exists ::floorplan]} {
  source $::env(FLOORPLAN_NUMBERS)
}

# ----------------------------------------------------------------------------
# Track slots
# ----------------------------------------------------------------------------
# Pins keep two tracks clear of the power straps that will run along their
# tracks, so that each pin's wire leaves on its own layer. Strap offsets are
# to the strap's centre, as pdngen takes them.
proc strap_bands {layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign [dict get $::floorplan::straps $layer] width spacing pitch offset
  lassign $::floorplan::core core_west core_south core_east core_north
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set start [expr {$core_west + $offset}]
    set end $core_east
  } else {
    set start [expr {$core_south + $offset}]
    set end $core_north
  }
  set reach [expr {$width / 2 + 2 * [ord::dbu_to_microns [$tech_layer getPitch]]}]
  set bands {}
  for {set centre $start} {$centre < $end} {set centre [expr {$centre + $pitch}]} {
    foreach strap [list $centre [expr {$centre + $width + $spacing}]] {
      lappend bands [list [expr {$strap - $reach}] [expr {$strap + $reach}]]
    }
  }
  return $bands
}

proc free_tracks {layer low high} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set coordinates [$grid getGridX]
  } else {
    set coordinates [$grid getGridY]
  }
  set bands {}
  if {[dict exists $::floorplan::straps $layer]} {
    set bands [strap_bands $layer]
  }
  set tracks {}
  foreach coordinate $coordinates {
    set track [ord::dbu_to_microns $coordinate]
    if {$track < $low || $track > $high} continue
    set blocked 0
    foreach band $bands {
      if {$track >= [lindex $band 0] && $track <= [lindex $band 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend tracks [list $track $layer]
    }
  }
  return $tracks
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [[ord::get_db_block] getBTerms] {
      if {[$port getSigType] in {POWER GROUND}} continue
      if {[string match $pattern [$port getName]]} {
        lappend group [$port getName]
      }
    }
    if {$group eq {}} {
      error "pins.tcl: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spreads the ports evenly over the free tracks of a stretch of one edge, in
# order from the stretch's start.
proc place_ports {ports edge layers low high} {
  set die [[ord::get_db_block] getDieArea]
  set slots {}
  foreach layer $layers {
    lappend slots {*}[free_tracks $layer $low $high]
  }
  set slots [lsort -real -index 0 $slots]
  if {$edge in {left right}} {
    set slots [lreverse $slots]
  }
  set count [llength $ports]
  set room [llength $slots]
  if {$room < $count} {
    error "pins.tcl: $count ports need tracks on the $edge edge from $low to $high um, which has $room"
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int(($index + 0.5) * $room / $count)}]] track layer
    switch $edge {
      left   { set location [list [ord::dbu_to_microns [$die xMin]] $track] }
      right  { set location [list [ord::dbu_to_microns [$die xMax]] $track] }
      bottom { set location [list $track [ord::dbu_to_microns [$die yMin]]] }
      top    { set location [list $track [ord::dbu_to_microns [$die yMax]]] }
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer -location $location -force_to_die_boundary
  }
}

proc nearest_track {layer target} {
  set tracks [free_tracks $layer [expr {$target - 5.0}] [expr {$target + 5.0}]]
  set best [lindex $tracks 0 0]
  foreach slot $tracks {
    if {abs([lindex $slot 0] - $target) < abs($best - $target)} {
      set best [lindex $slot 0]
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# West: seeds and hits, in the channel at the SRAMs' height
# ----------------------------------------------------------------------------
lassign $::floorplan::west_channel low high
place_ports [ports_like {s_seed_* s_hit_*}] left {M4 M6} $low $high

# ----------------------------------------------------------------------------
# East: results, in the channel at the result unit's height
# ----------------------------------------------------------------------------
lassign $::floorplan::east_channel low high
place_ports [ports_like {m_res_*}] right {M4 M6} $low $high

# ----------------------------------------------------------------------------
# North: core clock at the midpoint, with its reset beside it
# ----------------------------------------------------------------------------
set die_north [lindex $::floorplan::die 3]
set clock_x [nearest_track M5 $::floorplan::clock_x]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $die_north] -force_to_die_boundary
set reset_x [nearest_track M5 [expr {$clock_x + 1.0}]]
place_pin -pin_name core_rst_n -layer M5 -location [list $reset_x $die_north] -force_to_die_boundary

# ----------------------------------------------------------------------------
# South: register bus, fab clock and test ports across the spine
# ----------------------------------------------------------------------------
set south [ports_like {
  scan_in* scan_en test_mode
  ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready
  fab_clk fab_rst_n
  ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp
  scan_out*
}]
lassign $::floorplan::south_pins low high
place_ports $south bottom {M5} $low $high

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
set loose {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend loose [$port getName]
  }
}
if {$loose ne {}} {
  error "pins.tcl: [llength $loose] ports have no place in the pin map, such as [lrange $loose 0 9]"
}
