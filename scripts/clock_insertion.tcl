# ============================================================================
# clock_insertion.tcl : core_clk insertion delay and skew, flat
# ============================================================================
# Each sink's arrival is taken midway between its early and late arrival,
# as sign-off takes clock latency, so the 5% derates cancel.

set flat_report_paths 0
source [file join [file dirname [info script]] flat_timing.tcl]

set insertion_limit 650.0
set skew_limit      120.0

# ============================================================================
# Sinks
# ============================================================================
# Every rising-edge flop on core_clk and every SRAM clock pin. Clock gates
# pass the clock on and are no sinks.
set sinks {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {![string match ICG* $master] && ![string match fakeram* $master]} {
    lappend sinks $pin
  }
}
set sram_count 0
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend sinks [get_pins -of_objects $sram -filter "name == clk"]
  incr sram_count
}

# ============================================================================
# Arrivals
# ============================================================================
# Groups: the top's own flops, each tile's flops, and the SRAMs
set tile_names [lmap tile $tiles {get_full_name $tile}]
set groups [dict create]
set unclocked 0
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    incr unclocked
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  set name [get_full_name $pin]
  set group top
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    set group sram
  } else {
    foreach tile $tile_names {
      if {[string first "$tile/" $name] == 0} {
        set group $tile
        break
      }
    }
  }
  dict lappend groups $group [list $arrival $late $name]
  dict lappend groups all [list $arrival $late $name]
}

set output [open [file join $::env(FLAT_REPORTS) clock_${corner}.tsv] w]
puts $output "group\tsinks\tmin_ps\tmax_ps\tskew_ps\tlate_max_ps\tearliest\tlatest"
puts [format "%-18s %6s %8s %8s %8s %9s" Group Sinks Min Max Skew "Late max"]
foreach group [list top sram {*}$tile_names all] {
  if {![dict exists $groups $group]} {
    lappend failures "no core_clk sinks in $group"
    continue
  }
  set ranked [lsort -real -index 0 [dict get $groups $group]]
  set first [lindex $ranked 0]
  set last [lindex $ranked end]
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  set late_max [tcl::mathfunc::max {*}[lmap entry $ranked {lindex $entry 1}]]
  puts $output [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s" $group [llength $ranked] \
    [lindex $first 0] [lindex $last 0] $skew $late_max [lindex $first 2] [lindex $last 2]]
  puts [format "%-18s %6d %8.1f %8.1f %8.1f %9.1f" $group [llength $ranked] \
    [lindex $first 0] [lindex $last 0] $skew $late_max]
}
close $output

# ============================================================================
# Limits
# ============================================================================
if {$unclocked} {
  lappend failures "$unclocked sinks have no core_clk arrival"
}
if {$sram_count != 13} {
  lappend failures "$sram_count SRAMs found, not 13"
}
if {[dict exists $groups all]} {
  set ranked [lsort -real -index 0 [dict get $groups all]]
  set insertion [lindex $ranked end 0]
  set skew [expr {$insertion - [lindex $ranked 0 0]}]
  puts [format "Insertion %.1f ps (limit %.0f) at %s" $insertion $insertion_limit [lindex $ranked end 2]]
  puts [format "Skew %.1f ps (limit %.0f), earliest %s" $skew $skew_limit [lindex $ranked 0 2]]
  if {$insertion > $insertion_limit} {
    lappend failures [format "insertion delay %.1f ps over %.0f ps" $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "CLOCK INSERTION $mode $corner [expr {[llength $failures] ? "FAIL" : "PASS"}]"
if {[llength $failures]} {
  exit 1
}
