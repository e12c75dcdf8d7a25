# ============================================================================
# route_eco.tcl : placement ECO for the router's last violations
# ============================================================================
# Sourced at the end of the detailed routing step, after the routed repair.
# Where the router has given up on a spot, usually a pin hemmed in by its
# neighbours and the supply rails, one cell under the violation is moved
# along its row to the nearest free sites, the wires of its nets are taken
# out, and global and detailed routing run again on those nets alone. Each
# spot gets up to ECO_TRIES moves; what is left stays in the step's
# violation report for the flow gate.
set eco_report $::env(REPORTS_DIR)/5_route_eco.rpt
set eco_tries [expr {[info exists ::env(ECO_TRIES)] ? $::env(ECO_TRIES) : 4}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Violations of the routed design, as {bbox instances} from a DRC report.
proc eco_markers {report} {
  set markers {}
  set sources {}
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> list]} {
      set sources {}
      foreach item $list {
        if {[string match inst:* $item]} {
          lappend sources [string range $item 5 end]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list [list $x0 $y0 $x1 $y1] $sources]
    }
  }
  close $stream
  return $markers
}

proc eco_check {report} {
  drt::check_drc -output_file $report
  return [eco_markers $report]
}

# Standard cells under a marker, the report's own first.
proc eco_cells {marker} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $marker box names
  lassign $box x0 y0 x1 y1
  set cells {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  set margin [expr {round(0.1 * $dbu)}]
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMax] < round($x0 * $dbu) - $margin || [$bbox xMin] > round($x1 * $dbu) + $margin} continue
    if {[$bbox yMax] < round($y0 * $dbu) - $margin || [$bbox yMin] > round($y1 * $dbu) + $margin} continue
    if {$inst ni $cells} {
      lappend cells $inst
    }
  }
  set movable {}
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
    lappend movable $inst
  }
  return $movable
}

# The nearest free place along the row, at least `step' sites away.
proc eco_free_place {inst step} {
  set block [ord::get_db_block]
  set site [[$inst getMaster] getSite]
  set width [$site getWidth]
  lassign [$inst getLocation] x y
  set bbox [$inst getBBox]
  set w [expr {[$bbox xMax] - [$bbox xMin]}]
  set h [expr {[$bbox yMax] - [$bbox yMin]}]
  set row_box ""
  foreach row [$block getRows] {
    set rb [$row getBBox]
    if {[$rb yMin] == $y && [$rb xMin] <= $x && [$rb xMax] >= $x + $w} {
      set row_box $rb
    }
  }
  if {$row_box eq ""} {
    return ""
  }
  foreach offset [list $step [expr {-$step}]] {
    set nx [expr {$x + $offset * $width}]
    if {$nx < [$row_box xMin] || $nx + $w > [$row_box xMax]} continue
    set clear 1
    foreach other [$block getInsts] {
      if {$other eq $inst} continue
      set ob [$other getBBox]
      if {[$ob xMax] <= $nx || [$ob xMin] >= $nx + $w || [$ob yMax] <= $y || [$ob yMin] >= $y + $h} continue
      set clear 0
      break
    }
    if {$clear} {
      return [list $nx $y]
    }
  }
  return ""
}

proc eco_move {inst place} {
  global_route -start_incremental
  $inst setLocation {*}$place
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -verbose 0
}

set markers [eco_check $eco_report]
set before [llength $markers]
set moves {}
for {set try 1} {$try <= $eco_tries && [llength $markers] > 0} {incr try} {
  set marker [lindex $markers 0]
  set moved 0
  foreach inst [eco_cells $marker] {
    set place [eco_free_place $inst $try]
    if {$place eq ""} continue
    lappend moves "[$inst getName] to ([expr {[lindex $place 0] / double($dbu)}], [expr {[lindex $place 1] / double($dbu)}]) um"
    eco_move $inst $place
    set moved 1
    break
  }
  if {!$moved} {
    puts "route_eco: no free place for a cell under the violation at [lindex $marker 0]"
  }
  set markers [eco_check $eco_report]
}
foreach move $moves {
  puts "route_eco: moved $move"
}
puts "route_eco: $before violations before, [llength $markers] after [llength $moves] moves"
