# ============================================================================
# gsf_fitter.toml : sign-off configuration of the fitter top
# ============================================================================
include  = "signoff/gsf_fitter.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/gsf_fitter/results/asap7/gsf_fitter/base/1_2_yosys.v"
def   = "build/gsf_fitter/results/asap7/gsf_fitter/base/6_final.def"
gds   = "build/gsf_fitter/results/asap7/gsf_fitter/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/gsf_fitter.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gsf_fitter.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
# The kit's fakeram models OR a write into the old word; these store it.
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "gsf_tile"
lef  = "build/gsf_tile/views/gsf_tile.lef"
gds  = "build/gsf_tile/results/asap7/gsf_tile/base/6_final.gds"
lib  = { slow = "build/gsf_tile/views/gsf_tile_slow.lib", typical = "build/gsf_tile/views/gsf_tile_typical.lib", fast = "build/gsf_tile/views/gsf_tile_fast.lib" }

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ============================================================================
# Ports
# ============================================================================
# The specification's budgets of the streams and the register bus bind first.
# Every other port, and every port in mode shift, is timed from the clock edge
# with the driver and load of the neighbouring blocks.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 8
