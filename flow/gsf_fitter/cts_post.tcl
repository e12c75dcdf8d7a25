# ============================================================================
# cts_post.tcl : SRAM clocks onto register leaves, top repairs
# ============================================================================
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register leaves
# ----------------------------------------------------------------------------
# A leaf is a tree buffer that drives register clock pins and reaches the
# clock port through buffers alone, so that it carries the free-running clock
# that the SRAMs had in the netlist.
proc free_running {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getName] eq "core_clk"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master isSequential] || ![string match {BUF*} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers == 0 || ![free_running $net]} continue
  lassign [$driver getAvgXY] found x y
  lappend leaves [list $net $x $y $registers]
}
if {[llength $leaves] == 0} {
  error "cts_post.tcl: no free-running register leaf on core_clk"
}

# ----------------------------------------------------------------------------
# Leaf arrivals
# ----------------------------------------------------------------------------
# A few leaves run far ahead of the rest: an SRAM on one of them was clocked
# 108 ps after the pin, against about 350 ps for the registers. A leaf
# qualifies only if its registers are clocked within 15 ps of the median
# register leaf.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc leaf_arrival {net} {
  set times {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set master [get_property [$pin instance] ref_name]
    if {![string match {SDF*} $master] && ![string match {DFF*} $master]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e9} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set timed {}
foreach leaf $leaves {
  set arrival [leaf_arrival [lindex $leaf 0]]
  if {$arrival ne ""} {
    lappend timed [list {*}$leaf $arrival]
  }
}
set ranked [lsort -real -index 4 $timed]
set median [lindex $ranked [expr {[llength $ranked] / 2}] 4]
set window 15.0
puts [format "Register leaves: %d, arrivals %.1f to %.1f ps, median %.1f ps" [llength $ranked] \
  [lindex $ranked 0 4] [lindex $ranked end 4] $median]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest qualifying leaf, so that it sits at the leaves'
# level. Hung on the leaves directly, the SRAM pins slowed them, and the
# skew across both levels rose to 146 ps.
if {![info exists ::sram_clock_pins] || [llength $::sram_clock_pins] == 0} {
  error "cts_post.tcl: no SRAM clock pins were taken off before the tree"
}
foreach name $::sram_clock_pins {
  set sram [$block findInst $name]
  set iterm [$sram findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    error "cts_post.tcl: the clock pin of $name has no shape"
  }
  set best ""
  foreach leaf $timed {
    lassign $leaf net x y registers arrival
    if {abs($arrival - $median) > $window} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance $arrival]
    }
  }
  if {$best eq ""} {
    error "cts_post.tcl: no register leaf within $window ps of the median for $name"
  }
  lassign $best leaf_net distance arrival
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]

  # Beside the pin, outside the SRAM; legalized below
  set box [$sram getBBox]
  set step [ord::microns_to_dbu 2.5]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $step}]
  } else {
    set x [expr {[$box xMax] + $step}]
  }
  # One size above the leaf's buffer, since the SRAM pin is the heavier load
  set sizes [lreverse $::env(CTS_BUF_LIST)]
  set size [lsearch $sizes [[$leaf_buffer getMaster] getName]]
  set master [[ord::get_db] findMaster [lindex $sizes [expr {min($size + 1, [llength $sizes] - 1)}]]]

  regsub -all {[^A-Za-z0-9]+} $name _ plain_name
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$plain_name]
  set clock_net [odb::dbNet_create $block clknet_sram_$plain_name]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock: %-44s by %s from %s, beside %s at %.1f ps" \
    $name [$master getName] [$feed getName] [$leaf_net getName] $arrival]
}
detailed_placement

# ----------------------------------------------------------------------------
# Limits on placement wires
# ----------------------------------------------------------------------------
# Slew and load are checked on the built tree, with the SRAM buffers in
# place, before the timing repair below sizes cells.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------------
# Port budgets and timing repair
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common cts_post.tcl]

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
# The tiles' own latency counts, so that their registers are compared with
# the top's registers and the SRAMs.
report_clock_latency -include_internal_latency -clock core_clk
report_clock_skew -include_internal_latency -clock core_clk
report_clock_skew -hold -include_internal_latency -clock core_clk
puts "Limits: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout"
