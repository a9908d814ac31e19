# ----------------------------------------------------------------------------
# mcp_top.toml  Top-level sign-off configuration
# ----------------------------------------------------------------------------
include = "signoff/mcp_top.limits.toml"
design  = "design.json"

[files]
synth = "build/mcp_top/synth.v"
def   = "build/mcp_top/final.def"
gds   = "build/mcp_top/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/mcp_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcp_top/shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Drivers and loads at every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The locked budgets hold in shift mode too
[[timing.port]]
name     = "in_*"
modes    = ["shift"]
input_ns = [0.0, 0.256]

[[timing.port]]
name      = "out*"
modes     = ["shift"]
output_ns = [0.0, 0.32]

[[timing.port]]
name      = "apb_p*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ============================================================================
# Hardened slice and memories
# ============================================================================
# The routed slice's hand-off views, and the GDS that its own run signs off
[[macro]]
name = "mcp_slice"
lef  = "build/mcp_slice/views/mcp_slice.lef"
gds  = "build/mcp_slice/final.gds"
lib  = { slow = "build/mcp_slice/views/mcp_slice_slow.lib", typical = "build/mcp_slice/views/mcp_slice_typ.lib", fast = "build/mcp_slice/views/mcp_slice_fast.lib" }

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
# Clock domain crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
reason = "asynchronous reset ports, each released by its own domain's reset synchronizer and sampled by the other domain's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_crossing.request_toggle*", "u_regs.u_crossing.ack_toggle*"]
reason = "request and acknowledge toggles of the APB crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_crossing.held_*", "u_regs.u_crossing.resp_*"]
reason = "command and response words, held stable from their toggle until the other side has taken them"

[[crossing]]
scheme = "static"
from   = ["scan_in*"]
modes  = ["func"]
reason = "scan_in is read only by the shift input of scan flops, which scan_en = 0 shuts in this mode"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched during layout, and the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where the first top chain passes from its apb_clk registers to its core_clk registers"
