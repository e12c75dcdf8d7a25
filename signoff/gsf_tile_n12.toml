# ============================================================================
# gsf_tile_n12.toml : sign-off of the twelve-component tile
# ============================================================================
include = "signoff/gsf_tile_n12.limits.toml"
design  = "designs/gsf_tile_n12.json"

[files]
synth = "build/gsf_tile_n12/results/asap7/gsf_tile_n12/base/1_2_yosys.v"
def   = "build/gsf_tile_n12/results/asap7/gsf_tile_n12/base/6_final.def"
gds   = "build/gsf_tile_n12/results/asap7/gsf_tile_n12/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/gsf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gsf_tile.shift.sdc"]

# ============================================================================
# Macros seen by the tile's bench
# ============================================================================
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ============================================================================
# Port budgets
# ============================================================================
# Every tile port is registered at both ends. Inputs come from a top register
# across one hop of the spine, outputs go to one; the budgets are derived in
# the tile's constraints.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 8

[[timing.port]]
name     = ["core_rst_n", "tile_index*", "stall_in", "frame_*", "bcast_*", "scan_in*"]
input_ns = [0.0, 0.450]
