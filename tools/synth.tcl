# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
# Run through the layout flow's environment (tools.mk), so that the level's
# settings, libraries and folders come from its config.mk.

set top     $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The slow corner only. LVT comes first, so that it sets the units and is
# preferred; SLVT follows, and macro views come last.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] {
  read_lef $lef
}
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Flops map to DFFHQN, whose scan twin SDFH takes the same place after the
# floorplan. DFFHQx4 has no scan twin, and scan flops are kept for that swap.
set clock_gate $::env(SYNTH_CLOCK_GATE_CELLS)
set_dont_use [concat $::env(DONT_USE_CELLS) {SDF* ICG*}]
unset_dont_use $clock_gate

set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# One path a line, relative to the list; +incdir+ lines name include folders.
proc read_file_list {list_file} {
  set folder [file dirname [file normalize $list_file]]
  set files {}
  set includes {}
  set stream [open $list_file r]
  foreach line [split [read $stream] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} continue
    if {[string match "+incdir+*" $line]} {
      lappend includes [file join $folder [string range $line 8 end]]
    } else {
      lappend files [file join $folder $line]
    }
  }
  close $stream
  return [list $files $includes]
}

lassign [read_file_list $::env(RTL_FILE_LIST)] rtl_files include_dirs
set read_options [list -top $top]
foreach folder $include_dirs {
  lappend read_options -include $folder
}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  lappend read_options -blackbox $box
}
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : {}}] {
  lappend read_options -define $define
}
read_rtl {*}$read_options {*}$rtl_files

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------
# Registers keep their names and never hold the complement, so that the RTL
# check and the equivalence check pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $clock_gate

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

set stages $results/1_2_stages
file delete -force $stages $results/1_2_hints
synthesize -stages $stages
write_hints $results/1_2_hints
write_netlist $results/1_2_yosys.v

# The layout flow copies its SDC beside the netlist; a pointer keeps the
# mode file's own folder, where the common constraints are found.
set pointer [open $results/1_2_yosys.sdc w]
puts $pointer "source [file normalize $::env(SDC_FILE)]"
close $pointer

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt

# SLVT share of the cells, held to at most 35% at the end of the flow
set cells [get_cells *]
set slvt [get_cells * -filter "ref_name =~ *_SL"]
set area 0.0
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
}
set share [expr {100.0 * [llength $slvt] / max(1, [llength $cells])}]
set summary [format "cells %d  area %.1f  slvt_cells %d  slvt_share_pct %.1f" \
  [llength $cells] $area [llength $slvt] $share]
puts $summary
set stream [open $reports/synth_vt.txt w]
puts $stream $summary
close $stream
