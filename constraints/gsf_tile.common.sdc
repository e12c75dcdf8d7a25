# ============================================================================
# gsf_tile.common.sdc : tile clock, port budgets and derates
# ============================================================================
# Times are in ps and capacitances in fF. The mode file sets sdc_mode to
# func, shift, flow or views before it sources this file.

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
set core_period [expr {$sdc_mode eq "shift" ? 10000 : 709}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
  # Functional mode: scan shift is off and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: scan_en and test_mode stay high for the whole shift.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
# The timing views leave the derates out, because the top derates the tile's
# arcs again when it reads them.
if {$sdc_mode ne "views"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The timing views are written without drivers, or every arc of the model
# would carry the driving cell's delay.
if {$sdc_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on core_clk
# ----------------------------------------------------------------------------
# Every tile port is registered at both ends. The part of a path outside the
# tile is the top's half of a bus hop: about 300 ps of spine wire and
# repeaters at SS, 60 ps for the launching flop or the capturing setup, and
# 90 ps for clock skew between the levels. That gives 450 ps outside, and
# the tile keeps 709 - 450 - 21 = 238 ps for its own pin-to-register and
# register-to-pin paths. An outside path can be as short as the clock's own
# arrival, so the early budgets are 0.
#
# The test controls are static in both modes and are timed at this period
# only so that layout repairs the shift paths. The top takes them from its
# own ports at the clock edge and spreads them over the die, for which they
# are given 300 ps outside.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set broadcast_inputs [get_ports {core_rst_n tile_index* stall_in frame_* bcast_*}]
set gather_outputs   [get_ports gather_*]
set test_controls    [get_ports {scan_en test_mode}]
set scan_inputs      [get_ports scan_in*]
set scan_outputs     [get_ports scan_out*]

# Frame, broadcast and stall from the top's registers
set_input_delay {*}$core_outside -max 450 $broadcast_inputs
set_input_delay {*}$core_outside -min 0   $broadcast_inputs

# Gather to the collapse
set_output_delay {*}$core_outside -max 450 $gather_outputs
set_output_delay {*}$core_outside -min 0   $gather_outputs

# Test controls
set_input_delay {*}$core_outside -max 300 $test_controls
set_input_delay {*}$core_outside -min 0   $test_controls

# Scan chains
set_input_delay  {*}$core_outside -max 450 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 450 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs
