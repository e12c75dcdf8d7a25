# ============================================================================
# route_eco.tcl : setup ECO on the routed top, then the router ECO
# ============================================================================
# Sourced at the end of the detailed routing step, after the routed repair.
set block [ord::get_db_block]
set hold_floor [expr {$::env(ROUTED_HOLD_MARGIN) + 15.0}]

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Hold padding on the west stream inputs
# ----------------------------------------------------------------------------
# The hold repair after the clock tree, on placement wires, padded each west
# input with seven to nine buffers. Routed, these paths missed setup by up
# to 9 ps and kept 42 to 50 ps of hold at the fast corner (run N5). One padding buffer comes out of each failing input path
# whose fast hold slack exceeds the margin by 15 ps, about one buffer's fast
# delay.
set trimmed {}
set touched [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -sort_by_slack] {
  if {![get_property [get_property $path startpoint] is_port]} continue
  set endpoint [get_property $path endpoint]
  set hold [get_property [lindex [find_timing_paths -to $endpoint -path_delay min -corner fast] 0] slack]
  if {$hold < $hold_floor} continue
  set padding {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_property $pin instance]
    if {[get_property [get_property $cell liberty_cell] is_buffer]} {
      lappend padding [get_full_name $cell]
    }
  }
  if {[llength $padding] < 2} continue
  set name [lindex $padding end]
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      dict set touched [[$other getInst] getName] 1
    }
  }
  lappend trimmed $name
  puts [format "route_eco: %s from %s (setup %.2f, fast hold %.2f ps)" $name [get_full_name $endpoint] \
    [get_property $path slack] $hold]
}

# ----------------------------------------------------------------------------
# Edits and the routes of the nets they touch
# ----------------------------------------------------------------------------
# The remaining misses are sized on the extracted parasitics. Every cell
# that the removal, the sizing or legalization changes or moves has the
# wires of its nets redone.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
if {[llength $trimmed] > 0} {
  remove_buffers {*}$trimmed
}
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
detailed_route -verbose 0

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "route_eco: [llength $trimmed] padding buffers removed"
report_worst_slack -max
report_worst_slack -min
report_tns

source [file join [file dirname [info script]] .. common route_eco.tcl]
