# ----------------------------------------------------------------------------
# mcp_slice.toml  Slice partition sign-off configuration
# ----------------------------------------------------------------------------
include = "signoff/mcp_slice.limits.toml"
design  = "designs/mcp_slice.json"

[files]
synth = "build/mcp_slice/synth.v"
def   = "build/mcp_slice/final.def"
gds   = "build/mcp_slice/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/mcp_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcp_slice/shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Drivers and loads at every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The same budgets hold in both modes, but for scan
[[timing.port]]
name     = "spine_*"
input_ns = [0.0, 0.38]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name     = "core_rst_n"
input_ns = [0.0, 0.32]

[[timing.port]]
name      = "ev_*"
output_ns = [0.0, 0.32]

[[timing.port]]
name      = "out_*"
output_ns = [0.0, 0.36]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ============================================================================
# Memories
# ============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched during layout, and the RTL ties scan_out low"
