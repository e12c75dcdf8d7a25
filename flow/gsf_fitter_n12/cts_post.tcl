# ============================================================================
# cts_post.tcl : released clock hooks, then late port registers' branch
# ============================================================================
# ----------------------------------------------------------------------------
# Stream port cells held
# ----------------------------------------------------------------------------
# The port cells at the channels' outer ends are held in place through this
# stage. Otherwise a legalization in the released hooks pushed the packed
# rows 120 um east into the spine, and the repair after the tree moved
# their clock gates 65 to 100 um toward the logic that drives the enables
# (run N9), so that each gate drove its registers over the whole channel.
if {![namespace exists ::floorplan]} {
  source $::env(FLOORPLAN_NUMBERS)
}
source [file join [file dirname [info script]] port_cells.tcl]

# A gate with a register more than 40 um away is left free: the released
# hook moves such a gate to the middle of its registers, and a held one
# stopped the stage (run N18).
proc gate_reaches {gate reach} {
  lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
      return 0
    }
  }
  return 1
}

set block [ord::get_db_block]
set held_ports {}
set free_gates {}
set found [stream_cells]
foreach side {west east} {
  set registers [dict keys [dict get $found $side registers]]
  set gates {}
  foreach name [gates_of $block $registers] {
    if {[gate_reaches [$block findInst $name] [ord::microns_to_dbu 40]]} {
      lappend gates $name
    } else {
      lappend free_gates $name
    }
  }
  foreach name [concat $registers [dict keys [dict get $found $side logic]] $gates] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held_ports $inst
    }
  }
}
puts "Stream port cells held in place: [llength $held_ports]; gates left to the released hook: [llength $free_gates]"

source [file join [file dirname [info script]] .. gsf_fitter cts_post.tcl]

# ----------------------------------------------------------------------------
# SRAM clock buffers beside their pins
# ----------------------------------------------------------------------------
# The channels of the input SRAM block carry soft keep-outs, which the
# legalizer also heeds, so the clock buffers of the block's lower row went
# 46 um down from their pins, and those SRAMs were clocked 80 ps after the
# others (run N11). Such a buffer is put on the free row site nearest its
# pin, which lies in a channel, and held there. Its feed is then chosen again
# from the feeds of the eight register leaves nearest to it, by the arrival
# that it gives at the SRAM, against the median register leaf: the feed of
# the leaf nearest the pin had come 110 um from across the block (run N12).
set site_rows {}
foreach row [$block getRows] {
  lappend site_rows [list [$row getBBox] [[$row getSite] getWidth] [$row getOrient]]
}

proc free_at {boxes x y width height} {
  foreach box $boxes {
    if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
      return 0
    }
  }
  return 1
}

set reach [ord::microns_to_dbu 15]
foreach buffer [$block getInsts] {
  if {![string match clkbuf_sram_* [$buffer getName]]} continue
  set net [[$buffer findITerm Y] getNet]
  set pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin $iterm
    }
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$buffer getLocation] x y
  set master [$buffer getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  if {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y) <= [ord::microns_to_dbu 10]} continue

  # Cells near the pin, which a new place must not overlap
  set boxes {}
  foreach inst [$block getInsts] {
    if {$inst eq $buffer || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $pin_x - 2 * $reach || [$box xMin] > $pin_x + 2 * $reach
        || [$box yMax] < $pin_y - 2 * $reach || [$box yMin] > $pin_y + 2 * $reach} continue
    lappend boxes $box
  }

  set spots {}
  foreach entry $site_rows {
    lassign $entry box site_width orient
    if {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) > $reach} continue
    set wanted [expr {$pin_x - $width / 2}]
    set low [$box xMin]
    set high [expr {[$box xMax] - $width}]
    if {$high < $low} continue
    set spot_x [expr {$low + (max($low, min($high, $wanted)) - $low) / $site_width * $site_width}]
    set distance [expr {abs($spot_x + $width / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    lappend spots [list $distance $spot_x [$box yMin] $orient]
  }
  set placed 0
  foreach spot [lsort -integer -index 0 $spots] {
    lassign $spot distance spot_x spot_y orient
    if {[free_at $boxes $spot_x $spot_y $width $height]} {
      $buffer setOrient $orient
      $buffer setLocation $spot_x $spot_y
      $buffer setPlacementStatus FIRM
      set placed 1
      puts [format "SRAM clock buffer %s: %.1f um from its pin, moved to %.1f %.1f um" [$buffer getName] \
        [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] \
        [ord::dbu_to_microns $spot_x] [ord::dbu_to_microns $spot_y]]
      break
    }
  }
  if {!$placed} {
    puts "SRAM clock buffer [$buffer getName]: no free site within 15 um of its pin, left in place"
    continue
  }

  lassign [$buffer getLocation] x y
  set nearest {}
  foreach leaf $timed {
    lassign $leaf leaf_net leaf_x leaf_y registers arrival
    if {abs($arrival - $median) > $window} continue
    lappend nearest [list $leaf_net [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]
  }
  set sram_pin [get_pins "[[$pin getInst] getName]/clk"]
  set input [$buffer findITerm A]
  set best ""
  foreach candidate [lrange [lsort -integer -index 1 $nearest] 0 7] {
    set feed [[[[lindex $candidate 0] getFirstOutput] getInst] findITerm A]
    set feed [$feed getNet]
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    set reached [expr {([get_property $sram_pin arrival_min_rise] + [get_property $sram_pin arrival_max_rise]) / 2.0}]
    if {$best eq "" || abs($reached - $median) < abs([lindex $best 1] - $median)} {
      set best [list $feed $reached]
    }
  }
  lassign $best feed reached
  $input disconnect
  $input connect $feed
  puts [format "SRAM clock buffer %s: fed from %s, %.1f ps against the leaves' median of %.1f ps" \
    [$buffer getName] [$feed getName] $reached $median]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers on a branch of their own
# ----------------------------------------------------------------------------
# The west stream's registers stand at the die's west edge, up to 50 um from
# their clock gate, and the released hook gives those far registers a buffer
# after the gate, which clocked them 70 ps after the mean at SS. Such a
# register gets a copy of its gate in place of that buffer, and the copies of
# one cluster hang on a branch from a tree net chosen by the arrival it gives.
# Arrivals mix both corners, as in the released hook, and the mean is taken
# over every register of core_clk, as sign-off takes it.
set block [ord::get_db_block]
estimate_parasitics -placement

proc pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc clock_pin {inst} {
  get_pins -quiet "[$inst getName]/CLK"
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean over every register of core_clk, as sign-off takes it
proc sink_mean {} {
  set times {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [pin_arrival $pin]
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  mean_of $times
}

# Stream port registers
set port_registers {}
foreach port [get_ports -quiet {s_seed_* s_hit_* m_res_*}] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin direction] ne "input"} continue
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $port_registers $inst] >= 0} continue
    lappend port_registers $inst
  }
}

set target [sink_mean]
set late_margin 35.0
set late {}
set times {}
foreach inst $port_registers {
  set arrival [pin_arrival [clock_pin $inst]]
  if {$arrival eq ""} continue
  lappend times $arrival
  if {$arrival > $target + $late_margin} {
    lappend late [list $inst $arrival]
  }
}
puts [format "Port registers: %d, arrivals %.1f to %.1f ps, clock mean %.1f ps, %d later than %.1f ps" \
  [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target [llength $late] \
  [expr {$target + $late_margin}]]

# Clock gate above a register, through buffers
proc gate_above {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Clusters of late registers, 20 um across
set reach [ord::microns_to_dbu 20]
set clusters {}
foreach entry [lsort -integer -index 1 [lmap entry $late {
    lassign [[[lindex $entry 0] findITerm CLK] getAvgXY] found x y
    list [lindex $entry 0] $x $y}]] {
  lassign $entry inst x y
  set joined 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [lindex $clusters $index] first_x first_y members
    if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
      lset clusters $index 2 [concat $members [list $inst]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend clusters [list $x $y [list $inst]]
  }
}

# Tree nets that may feed a branch
set feeds {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {![free_running $net]} continue
  set pin [get_pins -quiet "[[$driver getInst] getName]/Y"]
  set arrival [pin_arrival $pin]
  if {$arrival eq ""} continue
  lassign [$driver getAvgXY] found x y
  lappend feeds [list $net $x $y $arrival]
}

proc members_mean {members} {
  mean_of [lmap inst $members {pin_arrival [clock_pin $inst]}]
}

# Worst distance from the mean over the port registers already placed on
# their branch or left on the tree
proc worst_apart {registers target} {
  set worst 0.0
  foreach inst $registers {
    set worst [expr {max($worst, abs([pin_arrival [clock_pin $inst]] - $target))}]
  }
  return $worst
}
set pending {}
foreach cluster $clusters {
  lappend pending {*}[lindex $cluster 2]
}

set sizes [lreverse $::env(CTS_BUF_LIST)]
set added {}
set gate_count 0
set cluster_count 0
foreach cluster $clusters {
  lassign $cluster first_x first_y members
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]

  # Registers by the gate above them
  set groups [dict create]
  foreach inst $members {
    set gate [gate_above [[$inst findITerm CLK] getNet]]
    dict lappend groups [expr {$gate eq "" ? "" : [$gate getName]}] $inst
  }
  set loads [expr {[dict size $groups] + ([dict exists $groups ""] ? [llength [dict get $groups ""]] - 1 : 0)}]
  set size [expr {$loads <= 6 ? 0 : $loads <= 12 ? 1 : 2}]
  set master [[ord::get_db] findMaster [lindex $sizes $size]]

  set buffer [odb::dbInst_create $block $master clkbuf_port_$cluster_count]
  set branch [odb::dbNet_create $block clknet_port_$cluster_count]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer

  # A small buffer at the feed, so that the feed carries one pin and not the
  # branch's wire
  set head [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sizes 0]] clkbuf_port_head_$cluster_count]
  set trunk [odb::dbNet_create $block clknet_port_head_$cluster_count]
  $trunk setSigType CLOCK
  [$head findITerm Y] connect $trunk
  [$buffer findITerm A] connect $trunk
  $head setPlacementStatus PLACED
  lappend added $head

  set emptied {}
  dict for {gate_name registers} $groups {
    if {$gate_name eq ""} {
      set load $branch
    } else {
      set gate [$block findInst $gate_name]
      set copy [odb::dbInst_create $block [$gate getMaster] clkgate_port_$gate_count]
      incr gate_count
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$copy findITerm CLK] connect $branch
      set load [odb::dbNet_create $block clknet_port_gate_[expr {$gate_count - 1}]]
      $load setSigType CLOCK
      [$copy findITerm GCLK] connect $load
      set driver [[[[lindex $registers 0] findITerm CLK] getNet] getFirstOutput]
      lassign [$driver getAvgXY] found group_x group_y
      $copy setLocation $group_x $group_y
      $copy setPlacementStatus PLACED
      lappend added $copy
    }
    foreach inst $registers {
      set iterm [$inst findITerm CLK]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $load
      lappend emptied $old
    }
  }

  # Buffers left with no load
  foreach net [lsort -unique $emptied] {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }

  # Of the eight tree nets nearest the cluster, the feed is the one that
  # leaves the port registers nearest the mean
  set ranked {}
  foreach feed $feeds {
    lassign $feed net feed_x feed_y arrival
    if {$arrival > $target - 30.0 || $arrival < $target - 130.0} continue
    lappend ranked [list $net [expr {abs($feed_x - $x) + abs($feed_y - $y)}] $arrival]
  }
  set pending [lrange $pending [llength $members] end]
  set judged [lmap inst $port_registers {expr {[lsearch -exact $pending $inst] < 0 ? $inst : [continue]}}]
  set best ""
  foreach candidate [lrange [lsort -integer -index 1 $ranked] 0 7] {
    lassign $candidate net distance arrival
    set input [$head findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    lassign [[$net getFirstOutput] getAvgXY] found feed_x feed_y
    $head setLocation $feed_x $feed_y
    estimate_parasitics -placement
    set reached [members_mean $members]
    set worst [worst_apart $judged $target]
    puts [format "  try %s (%.1f ps, %.1f um): %.1f ps, worst %.1f ps" [$net getName] $arrival \
      [ord::dbu_to_microns $distance] $reached $worst]
    if {$best eq "" || $worst < [lindex $best 3] - 0.5
        || ($worst < [lindex $best 3] + 0.5 && abs($reached - $target) < abs([lindex $best 1] - $target))} {
      set best [list $net $reached $arrival $worst]
    }
  }
  lassign $best net reached arrival worst
  [$head findITerm A] disconnect
  [$head findITerm A] connect $net
  lassign [[$net getFirstOutput] getAvgXY] found feed_x feed_y
  $head setLocation $feed_x $feed_y
  puts [format "Port branch %d: %d registers at %.1f %.1f um under %d gates, %s fed from %s (%.1f ps), at %.1f ps against %.1f ps, worst %.1f ps" \
    $cluster_count [llength $members] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [expr {[dict size $groups] - [dict exists $groups ""]}] [$master getName] [$net getName] $arrival $reached $target $worst]
  incr cluster_count
}

# The new cells alone are legalized, with every other cell held, because a
# full legalization pushed the west channel's gates and leaves 50 um east.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
set times [lmap inst $port_registers {pin_arrival [clock_pin $inst]}]
puts [format "Port registers after: arrivals %.1f to %.1f ps, clock mean %.1f ps" \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [sink_mean]]

# ----------------------------------------------------------------------------
# Port budgets and timing repair on the new branches
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common cts_post.tcl]

foreach inst $held_ports {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
report_clock_skew -include_internal_latency -clock core_clk
report_clock_skew -hold -include_internal_latency -clock core_clk
puts "Limits: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout"
