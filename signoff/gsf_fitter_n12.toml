# ============================================================================
# gsf_fitter_n12.toml : sign-off of the twelve-component top
# ============================================================================
# The bump feed points come from the floorplan script, which derives them
# with the die; without them the drop would be read from the whole M9 straps.
include  = ["signoff/gsf_fitter_n12.limits.toml", "build/gsf_fitter_n12/power_sources.toml"]
design   = "designs/gsf_fitter_n12.json"
patience = 3

[files]
synth = "build/gsf_fitter_n12/results/asap7/gsf_fitter_n12/base/1_2_yosys.v"
def   = "build/gsf_fitter_n12/results/asap7/gsf_fitter_n12/base/6_final.def"
gds   = "build/gsf_fitter_n12/results/asap7/gsf_fitter_n12/base/6_final.gds"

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

# The derivative's own tile, judged by its own run
[[macro]]
name   = "gsf_tile"
lef    = "build/gsf_tile_n12/views/gsf_tile.lef"
gds    = "build/gsf_tile_n12/results/asap7/gsf_tile_n12/base/6_final.gds"
lib    = { slow = "build/gsf_tile_n12/views/gsf_tile_slow.lib", typical = "build/gsf_tile_n12/views/gsf_tile_typical.lib", fast = "build/gsf_tile_n12/views/gsf_tile_fast.lib" }
report = "build/signoff/gsf_tile_n12/report.json"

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

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register holds more than 18 bits, so the upper write data bits are not stored; NONSEQ and SEQ transfers are handled alike, so htrans[0] is not read"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.release_chain"]
reason = "the core reset pin, asserted asynchronously and released through the synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_fab_reset_sync.release_chain"]
reason = "the register bus reset pin, asserted asynchronously and released through the synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_bus.u_ahb_slave.request", "u_register_bus.u_csr.acknowledge", "u_register_bus.u_csr.core_ready"]
reason = "request, acknowledge and core status of the four-phase register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_register_bus.u_ahb_slave.request_address", "u_register_bus.u_ahb_slave.request_write", "u_register_bus.u_ahb_slave.request_word", "u_register_bus.u_ahb_slave.request_data"]
reason = "held stable while the request is high; the core captures them only under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_bus.u_csr.response_error", "u_register_bus.u_csr.response_data"]
reason = "held stable while the acknowledge is high; the slave reads them only under the synchronized acknowledge"
