# ============================================================================
# gsf_fitter.common.sdc : top clocks, port budgets, crossings and derates
# ============================================================================
# Times are in ps and capacitances in fF. The mode file sets sdc_mode to
# func, shift, flow or views before it sources this file.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period [expr {$sdc_mode eq "shift" ? 10000 : 709}]
set fab_period  [expr {$sdc_mode eq "shift" ? 10000 : 2000}]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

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
# The SRAM macros have a typical view only, so their arcs take 10% either
# way. The timing views leave all derates to the reader of the model.
if {$sdc_mode ne "views"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay

  set srams [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeram7_128x64}]
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late  1.10 -cell_delay $srams
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
if {$sdc_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]

# West streams on core_clk: the matcher and hit router are across the die, 55%
set west_inputs  [get_ports {s_seed_tvalid s_seed_tdata* s_hit_tvalid s_hit_tdata* s_hit_tlast}]
set west_outputs [get_ports {s_seed_tready s_hit_tready}]
set_input_delay  {*}$core_outside -max 390 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 390 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# East stream on core_clk: the correlator abuts, 40%
set east_inputs  [get_ports m_res_tready]
set east_outputs [get_ports {m_res_tvalid m_res_tdata* m_res_tlast}]
set_input_delay  {*}$core_outside -max 284 $east_inputs
set_input_delay  {*}$core_outside -min 0   $east_inputs
set_output_delay {*}$core_outside -max 284 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# South register bus on fab_clk, 45%
set bus_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$fab_outside -max 900 $bus_inputs
set_input_delay  {*}$fab_outside -min 0   $bus_inputs
set_output_delay {*}$fab_outside -max 900 $bus_outputs
set_output_delay {*}$fab_outside -min 0   $bus_outputs

# Scan ports, driven and read by the tester at 10 ns: chains 0 to 7 run on
# core_clk through the tiles, chain 8 on fab_clk. The controls reach both
# domains. In shift mode the tester takes 30% of the period on each side. In
# functional mode the chains are idle, and the ports keep a nominal 50 ps so
# that layout still buffers them to the first and from the last flop.
if {$sdc_mode eq "shift"} {
  set scan_outside 3000
} else {
  set scan_outside 50
}
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_controls     [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside -max $scan_outside $core_scan_inputs
set_input_delay  {*}$core_outside -min 0             $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_outside $core_scan_outputs
set_output_delay {*}$core_outside -min 0             $core_scan_outputs
set_input_delay  {*}$fab_outside  -max $scan_outside [get_ports {scan_in[8]}]
set_input_delay  {*}$fab_outside  -min 0             [get_ports {scan_in[8]}]
set_output_delay {*}$fab_outside  -max $scan_outside [get_ports {scan_out[8]}]
set_output_delay {*}$fab_outside  -min 0             [get_ports {scan_out[8]}]
set_input_delay  {*}$core_outside 0 $scan_controls
set_input_delay  {*}$fab_outside  0 $scan_controls -add_delay

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside  0 [get_ports fab_rst_n]

# core_rst_n and fab_rst_n assert asynchronously at their reset
# synchronizers, which retime the release to their clocks. The wire from the
# port to the synchronizer is bounded by one period of its clock instead of a
# budget, and has no hold check.
set_max_delay 709 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# ----------------------------------------------------------------------------
# Crossings between core_clk and fab_clk
# ----------------------------------------------------------------------------
# The register bus hands each request to the core, and each answer back,
# through two-flop synchronizers on the request and acknowledge. The words
# beside them stay still until the handshake returns, two or more receiving
# cycles later. A bound of one core_clk period keeps their bits from
# spreading further than that, and the hold checks across are dropped.
set_max_delay 709 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
