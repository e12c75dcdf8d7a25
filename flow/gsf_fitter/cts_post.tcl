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
# Gated clocks far from their gate
# ----------------------------------------------------------------------------
# The tree builder leaves the net of a clock gate with few registers without
# a buffer. Where the placer set a gate far from some of its registers (48 um
# in run P15, with 73 ps of clock slew at SS), the gate moves to the middle
# of its registers, which adds no stage to their clock. A register still
# more than 45 um away then gets a buffer beside it. A gate whose net the
# tree builder buffered is left alone.
proc gate_sinks {block net} {
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return {}
    }
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    lappend sinks [list $pin $x $y]
  }
  return $sinks
}

proc far_sinks {sinks x y reach} {
  set far {}
  foreach sink $sinks {
    lassign $sink pin sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) > $reach} {
      lappend far $sink
    }
  }
  return $far
}

set reach [ord::microns_to_dbu 40]
set gates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  set sinks [gate_sinks $block $net]
  lassign [$driver getAvgXY] found gate_x gate_y
  if {[llength [far_sinks $sinks $gate_x $gate_y $reach]] == 0} continue
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set gate [$driver getInst]
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend gates $net
  puts [format "Gated clock %s: gate %s moved to %.1f %.1f, the middle of %d registers" [$net getName] \
    [$gate getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $sinks]]
}
detailed_placement
puts "Clock gates moved: [llength $gates]"

set reach [ord::microns_to_dbu 45]
foreach net $gates {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found gate_x gate_y
  set far [far_sinks [gate_sinks $block $net] $gate_x $gate_y $reach]
  if {[llength $far] == 0} continue
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach sink $far {
    lappend pins [lindex $sink 0]
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name clkbuf_gate -net_name clknet_gate]
  [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  puts [format "Gated clock %s: a buffer at %.1f %.1f for %d far registers" [$net getName] $x $y [llength $far]]
}

# ----------------------------------------------------------------------------
# Port registers near their mean arrival
# ----------------------------------------------------------------------------
# The stream ports' budgets count from the mean clock arrival of the
# registers at those ports, and sign-off holds each of them within 5% of the
# period (35.45 ps) of that mean. The trunk from the north clock pin turns
# at the spine's middle, so registers near the pin can come late. A port
# register on a free-running leaf that lies more than 12 ps from the mean
# moves to the nearest leaf within 8 ps of it. These are estimates on
# placement wires, on which the spread is about half of sign-off's (run S8).
set port_registers [dict create]
foreach port [get_ports -quiet {s_seed_* s_hit_* m_res_*}] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin direction] eq "input"} {
      dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
  }
}
estimate_parasitics -placement
set leaf_nets [dict create]
foreach leaf $timed {
  dict set leaf_nets [[lindex $leaf 0] getName] 1
}
set arrivals {}
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} continue
  lappend arrivals [list $inst $clock_net $name]
}
proc clock_arrival {name clock_net} {
  foreach pin [get_pins -of_objects [get_nets [$clock_net getName]]] {
    if {[get_full_name [get_property $pin instance]] eq $name && [get_property $pin lib_pin_name] eq "CLK"} {
      return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
  }
  return ""
}
set times {}
set port_timed {}
foreach pair $arrivals {
  lassign $pair inst clock_net name
  set arrival [clock_arrival $name $clock_net]
  if {$arrival eq ""} continue
  lappend times $arrival
  lappend port_timed [list $inst $clock_net $arrival]
}
if {[llength $times] == 0} {
  error "cts_post.tcl: no port register has a clock arrival"
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "Port registers: %d, arrivals %.1f to %.1f ps, mean %.1f ps" [llength $times] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
set moved 0
foreach entry $port_timed {
  lassign $entry inst clock_net arrival
  if {abs($arrival - $mean) <= 12.0 || ![dict exists $leaf_nets [$clock_net getName]]} continue
  lassign [[$inst findITerm CLK] getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $timed {
    lassign $leaf net x y registers leaf_arrival
    if {abs($leaf_arrival - $mean) > 8.0 || $net eq $clock_net} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance $leaf_arrival]
    }
  }
  if {$best eq ""} continue
  lassign $best net distance leaf_arrival
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $net
  incr moved
  puts [format "Port register %s: %.1f ps, moved to %s at %.1f ps, %.1f um away" [$inst getName] $arrival \
    [$net getName] $leaf_arrival [ord::dbu_to_microns $distance]]
}
puts "Port registers moved: $moved"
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
