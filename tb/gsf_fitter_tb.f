// ============================================================================
// gsf_fitter_tb.f : testbench files after the RTL
// ============================================================================
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_128x64.sv
tb/gsf_stream_monitor.sv
tb/gsf_ahb_monitor.sv
tb/gsf_index_checks.sv
tb/gsf_fitter_tb.sv
