# ============================================================================
# flat_timing.tcl : timing across the tile and top netlists
# ============================================================================
# One session times one mode at one corner, so that no corner's clock
# latency leaks into another's. The top's parasitics may be given as "none"
# only to try the script on a stand-in netlist, and such a run fails.

set root      [file normalize [file join [file dirname [info script]] ..]]
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set report    [file join $::env(FLAT_REPORTS) flat_${mode}_${corner}]
set failures  {}

if {![info exists flat_report_paths]} {
  set flat_report_paths 1
}

file mkdir $::env(FLAT_REPORTS)

foreach name {FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_TOP_NETLIST} {
  if {![file isfile $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}

# ============================================================================
# Libraries
# ============================================================================
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]
  }
}

# The SRAMs have a typical view only, which both corners read.
foreach sram {fakeram7_256x32 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$sram.lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design gsf_fitter

set tiles [get_cells -hierarchical -filter "ref_name == gsf_tile"]
if {[llength $tiles] == 0} {
  error "the top holds no gsf_tile instance"
}

if {$::env(FLAT_TOP_SPEF) eq "none"} {
  lappend failures "the top's parasitics were not read"
} else {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# ============================================================================
# Constraints
# ============================================================================
# Port budgets count from the mean arrival of the built tree, as in sign-off.
set ::clock_tree_built 1
read_sdc $root/constraints/gsf_fitter.$mode.sdc
set_propagated_clock [all_clocks]

set untimed 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr untimed
  }
}
if {$untimed} {
  lappend failures "$untimed register clock pins have no clock arrival"
}

puts "Flat timing: mode $mode, corner $corner, [llength $tiles] tiles, [llength [all_registers]] registers"

# ============================================================================
# Paths
# ============================================================================
proc tile_pins {tiles direction patterns} {
  set pins {}
  foreach pin [get_pins -of_objects $tiles -filter "direction == $direction"] {
    set name [get_name $pin]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

proc worst_path {section check arguments} {
  upvar results results report report failures failures
  set path_delay [dict get {setup max hold min} $check]
  set paths [find_timing_paths {*}$arguments -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend failures "$section: no $check path"
    puts $results "$section\t$check\tmissing\t\t"
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $results [format "%s\t%s\t%.2f\t%s\t%s" $section $check $slack $start $end]
  puts [format "%-12s %-6s %9.2f ps  %s -> %s" $section $check $slack $start $end]
  if {$slack < 0} {
    lappend failures [format "%s: %s slack %.2f ps" $section $check $slack]
  }
  set handle [open $report.rpt a]
  puts $handle "\n==== $section, $check\n"
  close $handle
  report_checks {*}$arguments -path_delay $path_delay -group_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $report.rpt
}

if {$flat_report_paths} {
  file delete -force $report.rpt $report.tsv
  set results [open $report.tsv.part w]
  puts $results "section\tcheck\tslack_ps\tstartpoint\tendpoint"

  # Frame and re-broadcast buses, top output registers to tile input registers
  set broadcast [tile_pins $tiles input {frame_start frame_data* bcast_*}]

  # Gather, tile output registers to the collapse input register
  set gather [tile_pins $tiles output {gather_*}]

  # Stall, stall_q to each tile's stall register, and on to every tile register
  set stall [tile_pins $tiles input {stall_in}]
  set stall_copies [get_cells -hierarchical -filter "ref_name =~ SDFH*" *stall_in_q*]

  foreach {section arguments} [list \
      broadcast   [list -through $broadcast] \
      gather      [list -through $gather] \
      stall_in    [list -through $stall] \
      stall_tile  [list -from $stall_copies]] {
    set found [llength [lindex $arguments 1]]
    if {$found == 0 || $found % [llength $tiles]} {
      lappend failures "$section: $found pins or registers for [llength $tiles] tiles"
    }
    foreach check {setup hold} {
      worst_path $section $check $arguments
    }
  }

  # Stall copies, where the top builds the decision once for each group of
  # tiles: each copy to the stall registers of its own tiles
  set copies [dict create]
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *stall_copy_q*] {
    if {![regexp {stall_copy_q\\?\[(\d+)\\?\]} [get_full_name $cell] -> index]} {
      lappend failures "stall copy [get_full_name $cell] has no index"
      continue
    }
    dict set copies $index $cell
  }
  foreach index [lsort -integer [dict keys $copies]] {
    foreach check {setup hold} {
      worst_path stall_copy$index $check [list -from [dict get $copies $index]]
    }
  }

  foreach check {setup hold} {
    worst_path overall $check {}
  }
  close $results
  file rename -force $report.tsv.part $report.tsv

  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "FLAT TIMING $mode $corner [expr {[llength $failures] ? "FAIL" : "PASS"}]"
  if {[llength $failures]} {
    exit 1
  }
}
