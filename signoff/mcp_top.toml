# ----------------------------------------------------------------------------
# mcp_top.toml  Top-level sign-off configuration
# ----------------------------------------------------------------------------
include = "signoff/mcp_top.limits.toml"
design  = "design.json"

# A routed top and the slice views that it was built on, which a run may
# name with -D when it judges a layout built elsewhere
[vars]
top         = "build/mcp_top"
slice_views = "build/mcp_slice/views"

[files]
synth = "$top/synth.v"
def   = "$top/final.def"
gds   = "$top/final.gds"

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
# The routed slice's abstract and the GDS that its own run signs off. The
# top is timed on the slice's views with each input held to its port budget,
# the views that the top's flow closes on.
[[macro]]
name = "mcp_slice"
lef  = "$slice_views/mcp_slice.lef"
gds  = "build/mcp_slice/final.gds"
lib  = { slow = "$top/slice_budget/mcp_slice_slow.lib", typical = "$top/slice_budget/mcp_slice_typ.lib", fast = "$top/slice_budget/mcp_slice_fast.lib" }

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

# ============================================================================
# Power
# ============================================================================
# The drop is judged at the slow corner, whose 0.63 V supply the timing
# targets also use, over the window in which the workload holds every link
# at full rate, because the run loads the tables first. The bumps form a
# checkerboard of VDD and VSS. Each bump feeds the three M9 segments of its
# net under it over its 16 um pad, so its sources are the pad's crossings
# with the M8 straps of its net, on the segments' centre lines. The points
# are written by flow/scripts/ir_sources.tcl from the routed top (make
# ir-sources). Each slice draws the power of its own sign-off run.
[power]
corner  = "SS"
from_ns = "peak_from_ns"
to_ns   = "peak_to_ns"
sources.VDD = [
  ["M9", 11.025, 11.062], ["M9", 18.025, 11.062], ["M9", 25.025, 11.062], ["M9", 11.025, 16.462],
  ["M9", 18.025, 16.462], ["M9", 25.025, 16.462], ["M9", 11.025, 21.862], ["M9", 18.025, 21.862],
  ["M9", 25.025, 21.862], ["M9", 11.025, 113.662], ["M9", 18.025, 113.662], ["M9", 25.025, 113.662],
  ["M9", 11.025, 119.062], ["M9", 18.025, 119.062], ["M9", 25.025, 119.062], ["M9", 11.025, 124.462],
  ["M9", 18.025, 124.462], ["M9", 25.025, 124.462], ["M9", 11.025, 210.862], ["M9", 18.025, 210.862],
  ["M9", 25.025, 210.862], ["M9", 11.025, 216.262], ["M9", 18.025, 216.262], ["M9", 25.025, 216.262],
  ["M9", 11.025, 221.662], ["M9", 18.025, 221.662], ["M9", 25.025, 221.662], ["M9", 11.025, 313.462],
  ["M9", 18.025, 313.462], ["M9", 25.025, 313.462], ["M9", 11.025, 318.862], ["M9", 18.025, 318.862],
  ["M9", 25.025, 318.862], ["M9", 11.025, 324.262], ["M9", 18.025, 324.262], ["M9", 25.025, 324.262],
  ["M9", 11.025, 410.662], ["M9", 18.025, 410.662], ["M9", 25.025, 410.662], ["M9", 11.025, 416.062],
  ["M9", 18.025, 416.062], ["M9", 25.025, 416.062], ["M9", 11.025, 421.462], ["M9", 18.025, 421.462],
  ["M9", 25.025, 421.462], ["M9", 11.025, 513.262], ["M9", 18.025, 513.262], ["M9", 25.025, 513.262],
  ["M9", 11.025, 518.662], ["M9", 18.025, 518.662], ["M9", 25.025, 518.662], ["M9", 11.025, 524.062],
  ["M9", 18.025, 524.062], ["M9", 25.025, 524.062], ["M9", 11.025, 610.462], ["M9", 18.025, 610.462],
  ["M9", 25.025, 610.462], ["M9", 11.025, 615.862], ["M9", 18.025, 615.862], ["M9", 25.025, 615.862],
  ["M9", 11.025, 621.262], ["M9", 18.025, 621.262], ["M9", 25.025, 621.262], ["M9", 11.025, 713.062],
  ["M9", 18.025, 713.062], ["M9", 25.025, 713.062], ["M9", 11.025, 718.462], ["M9", 18.025, 718.462],
  ["M9", 25.025, 718.462], ["M9", 11.025, 723.862], ["M9", 18.025, 723.862], ["M9", 25.025, 723.862],
  ["M9", 61.025, 65.062], ["M9", 68.025, 65.062], ["M9", 75.025, 65.062], ["M9", 61.025, 70.462],
  ["M9", 68.025, 70.462], ["M9", 75.025, 70.462], ["M9", 61.025, 75.862], ["M9", 68.025, 75.862],
  ["M9", 75.025, 75.862], ["M9", 61.025, 162.262], ["M9", 68.025, 162.262], ["M9", 75.025, 162.262],
  ["M9", 61.025, 167.662], ["M9", 68.025, 167.662], ["M9", 75.025, 167.662], ["M9", 61.025, 173.062],
  ["M9", 68.025, 173.062], ["M9", 75.025, 173.062], ["M9", 61.025, 264.862], ["M9", 68.025, 264.862],
  ["M9", 75.025, 264.862], ["M9", 61.025, 270.262], ["M9", 68.025, 270.262], ["M9", 75.025, 270.262],
  ["M9", 61.025, 275.662], ["M9", 68.025, 275.662], ["M9", 75.025, 275.662], ["M9", 61.025, 362.062],
  ["M9", 68.025, 362.062], ["M9", 75.025, 362.062], ["M9", 61.025, 367.462], ["M9", 68.025, 367.462],
  ["M9", 75.025, 367.462], ["M9", 61.025, 372.862], ["M9", 68.025, 372.862], ["M9", 75.025, 372.862],
  ["M9", 61.025, 464.662], ["M9", 68.025, 464.662], ["M9", 75.025, 464.662], ["M9", 61.025, 470.062],
  ["M9", 68.025, 470.062], ["M9", 75.025, 470.062], ["M9", 61.025, 475.462], ["M9", 68.025, 475.462],
  ["M9", 75.025, 475.462], ["M9", 61.025, 561.862], ["M9", 68.025, 561.862], ["M9", 75.025, 561.862],
  ["M9", 61.025, 567.262], ["M9", 68.025, 567.262], ["M9", 75.025, 567.262], ["M9", 61.025, 572.662],
  ["M9", 68.025, 572.662], ["M9", 75.025, 572.662], ["M9", 61.025, 664.462], ["M9", 68.025, 664.462],
  ["M9", 75.025, 664.462], ["M9", 61.025, 669.862], ["M9", 68.025, 669.862], ["M9", 75.025, 669.862],
  ["M9", 61.025, 675.262], ["M9", 68.025, 675.262], ["M9", 75.025, 675.262], ["M9", 61.025, 761.662],
  ["M9", 68.025, 761.662], ["M9", 75.025, 761.662], ["M9", 61.025, 767.062], ["M9", 68.025, 767.062],
  ["M9", 75.025, 767.062], ["M9", 61.025, 772.462], ["M9", 68.025, 772.462], ["M9", 75.025, 772.462],
  ["M9", 111.025, 11.062], ["M9", 118.025, 11.062], ["M9", 125.025, 11.062], ["M9", 111.025, 16.462],
  ["M9", 118.025, 16.462], ["M9", 125.025, 16.462], ["M9", 111.025, 21.862], ["M9", 118.025, 21.862],
  ["M9", 125.025, 21.862], ["M9", 111.025, 113.662], ["M9", 118.025, 113.662], ["M9", 125.025, 113.662],
  ["M9", 111.025, 119.062], ["M9", 118.025, 119.062], ["M9", 125.025, 119.062], ["M9", 111.025, 124.462],
  ["M9", 118.025, 124.462], ["M9", 125.025, 124.462], ["M9", 111.025, 210.862], ["M9", 118.025, 210.862],
  ["M9", 125.025, 210.862], ["M9", 111.025, 216.262], ["M9", 118.025, 216.262], ["M9", 125.025, 216.262],
  ["M9", 111.025, 221.662], ["M9", 118.025, 221.662], ["M9", 125.025, 221.662], ["M9", 111.025, 313.462],
  ["M9", 118.025, 313.462], ["M9", 125.025, 313.462], ["M9", 111.025, 318.862], ["M9", 118.025, 318.862],
  ["M9", 125.025, 318.862], ["M9", 111.025, 324.262], ["M9", 118.025, 324.262], ["M9", 125.025, 324.262],
  ["M9", 111.025, 410.662], ["M9", 118.025, 410.662], ["M9", 125.025, 410.662], ["M9", 111.025, 416.062],
  ["M9", 118.025, 416.062], ["M9", 125.025, 416.062], ["M9", 111.025, 421.462], ["M9", 118.025, 421.462],
  ["M9", 125.025, 421.462], ["M9", 111.025, 513.262], ["M9", 118.025, 513.262], ["M9", 125.025, 513.262],
  ["M9", 111.025, 518.662], ["M9", 118.025, 518.662], ["M9", 125.025, 518.662], ["M9", 111.025, 524.062],
  ["M9", 118.025, 524.062], ["M9", 125.025, 524.062], ["M9", 111.025, 610.462], ["M9", 118.025, 610.462],
  ["M9", 125.025, 610.462], ["M9", 111.025, 615.862], ["M9", 118.025, 615.862], ["M9", 125.025, 615.862],
  ["M9", 111.025, 621.262], ["M9", 118.025, 621.262], ["M9", 125.025, 621.262], ["M9", 111.025, 713.062],
  ["M9", 118.025, 713.062], ["M9", 125.025, 713.062], ["M9", 111.025, 718.462], ["M9", 118.025, 718.462],
  ["M9", 125.025, 718.462], ["M9", 111.025, 723.862], ["M9", 118.025, 723.862], ["M9", 125.025, 723.862],
  ["M9", 161.025, 65.062], ["M9", 168.025, 65.062], ["M9", 175.025, 65.062], ["M9", 161.025, 70.462],
  ["M9", 168.025, 70.462], ["M9", 175.025, 70.462], ["M9", 161.025, 75.862], ["M9", 168.025, 75.862],
  ["M9", 175.025, 75.862], ["M9", 161.025, 162.262], ["M9", 168.025, 162.262], ["M9", 175.025, 162.262],
  ["M9", 161.025, 167.662], ["M9", 168.025, 167.662], ["M9", 175.025, 167.662], ["M9", 161.025, 173.062],
  ["M9", 168.025, 173.062], ["M9", 175.025, 173.062], ["M9", 161.025, 264.862], ["M9", 168.025, 264.862],
  ["M9", 175.025, 264.862], ["M9", 161.025, 270.262], ["M9", 168.025, 270.262], ["M9", 175.025, 270.262],
  ["M9", 161.025, 275.662], ["M9", 168.025, 275.662], ["M9", 175.025, 275.662], ["M9", 161.025, 362.062],
  ["M9", 168.025, 362.062], ["M9", 175.025, 362.062], ["M9", 161.025, 367.462], ["M9", 168.025, 367.462],
  ["M9", 175.025, 367.462], ["M9", 161.025, 372.862], ["M9", 168.025, 372.862], ["M9", 175.025, 372.862],
  ["M9", 161.025, 464.662], ["M9", 168.025, 464.662], ["M9", 175.025, 464.662], ["M9", 161.025, 470.062],
  ["M9", 168.025, 470.062], ["M9", 175.025, 470.062], ["M9", 161.025, 475.462], ["M9", 168.025, 475.462],
  ["M9", 175.025, 475.462], ["M9", 161.025, 561.862], ["M9", 168.025, 561.862], ["M9", 175.025, 561.862],
  ["M9", 161.025, 567.262], ["M9", 168.025, 567.262], ["M9", 175.025, 567.262], ["M9", 161.025, 572.662],
  ["M9", 168.025, 572.662], ["M9", 175.025, 572.662], ["M9", 161.025, 664.462], ["M9", 168.025, 664.462],
  ["M9", 175.025, 664.462], ["M9", 161.025, 669.862], ["M9", 168.025, 669.862], ["M9", 175.025, 669.862],
  ["M9", 161.025, 675.262], ["M9", 168.025, 675.262], ["M9", 175.025, 675.262], ["M9", 161.025, 761.662],
  ["M9", 168.025, 761.662], ["M9", 175.025, 761.662], ["M9", 161.025, 767.062], ["M9", 168.025, 767.062],
  ["M9", 175.025, 767.062], ["M9", 161.025, 772.462], ["M9", 168.025, 772.462], ["M9", 175.025, 772.462],
  ["M9", 211.025, 11.062], ["M9", 218.025, 11.062], ["M9", 225.025, 11.062], ["M9", 211.025, 16.462],
  ["M9", 218.025, 16.462], ["M9", 225.025, 16.462], ["M9", 211.025, 21.862], ["M9", 218.025, 21.862],
  ["M9", 225.025, 21.862], ["M9", 211.025, 113.662], ["M9", 218.025, 113.662], ["M9", 225.025, 113.662],
  ["M9", 211.025, 119.062], ["M9", 218.025, 119.062], ["M9", 225.025, 119.062], ["M9", 211.025, 124.462],
  ["M9", 218.025, 124.462], ["M9", 225.025, 124.462], ["M9", 211.025, 210.862], ["M9", 218.025, 210.862],
  ["M9", 225.025, 210.862], ["M9", 211.025, 216.262], ["M9", 218.025, 216.262], ["M9", 225.025, 216.262],
  ["M9", 211.025, 221.662], ["M9", 218.025, 221.662], ["M9", 225.025, 221.662], ["M9", 211.025, 313.462],
  ["M9", 218.025, 313.462], ["M9", 225.025, 313.462], ["M9", 211.025, 318.862], ["M9", 218.025, 318.862],
  ["M9", 225.025, 318.862], ["M9", 211.025, 324.262], ["M9", 218.025, 324.262], ["M9", 225.025, 324.262],
  ["M9", 211.025, 410.662], ["M9", 218.025, 410.662], ["M9", 225.025, 410.662], ["M9", 211.025, 416.062],
  ["M9", 218.025, 416.062], ["M9", 225.025, 416.062], ["M9", 211.025, 421.462], ["M9", 218.025, 421.462],
  ["M9", 225.025, 421.462], ["M9", 211.025, 513.262], ["M9", 218.025, 513.262], ["M9", 225.025, 513.262],
  ["M9", 211.025, 518.662], ["M9", 218.025, 518.662], ["M9", 225.025, 518.662], ["M9", 211.025, 524.062],
  ["M9", 218.025, 524.062], ["M9", 225.025, 524.062], ["M9", 211.025, 610.462], ["M9", 218.025, 610.462],
  ["M9", 225.025, 610.462], ["M9", 211.025, 615.862], ["M9", 218.025, 615.862], ["M9", 225.025, 615.862],
  ["M9", 211.025, 621.262], ["M9", 218.025, 621.262], ["M9", 225.025, 621.262], ["M9", 211.025, 713.062],
  ["M9", 218.025, 713.062], ["M9", 225.025, 713.062], ["M9", 211.025, 718.462], ["M9", 218.025, 718.462],
  ["M9", 225.025, 718.462], ["M9", 211.025, 723.862], ["M9", 218.025, 723.862], ["M9", 225.025, 723.862],
  ["M9", 261.025, 65.062], ["M9", 268.025, 65.062], ["M9", 275.025, 65.062], ["M9", 261.025, 70.462],
  ["M9", 268.025, 70.462], ["M9", 275.025, 70.462], ["M9", 261.025, 75.862], ["M9", 268.025, 75.862],
  ["M9", 275.025, 75.862], ["M9", 261.025, 162.262], ["M9", 268.025, 162.262], ["M9", 275.025, 162.262],
  ["M9", 261.025, 167.662], ["M9", 268.025, 167.662], ["M9", 275.025, 167.662], ["M9", 261.025, 173.062],
  ["M9", 268.025, 173.062], ["M9", 275.025, 173.062], ["M9", 261.025, 264.862], ["M9", 268.025, 264.862],
  ["M9", 275.025, 264.862], ["M9", 261.025, 270.262], ["M9", 268.025, 270.262], ["M9", 275.025, 270.262],
  ["M9", 261.025, 275.662], ["M9", 268.025, 275.662], ["M9", 275.025, 275.662], ["M9", 261.025, 362.062],
  ["M9", 268.025, 362.062], ["M9", 275.025, 362.062], ["M9", 261.025, 367.462], ["M9", 268.025, 367.462],
  ["M9", 275.025, 367.462], ["M9", 261.025, 372.862], ["M9", 268.025, 372.862], ["M9", 275.025, 372.862],
  ["M9", 261.025, 464.662], ["M9", 268.025, 464.662], ["M9", 275.025, 464.662], ["M9", 261.025, 470.062],
  ["M9", 268.025, 470.062], ["M9", 275.025, 470.062], ["M9", 261.025, 475.462], ["M9", 268.025, 475.462],
  ["M9", 275.025, 475.462], ["M9", 261.025, 561.862], ["M9", 268.025, 561.862], ["M9", 275.025, 561.862],
  ["M9", 261.025, 567.262], ["M9", 268.025, 567.262], ["M9", 275.025, 567.262], ["M9", 261.025, 572.662],
  ["M9", 268.025, 572.662], ["M9", 275.025, 572.662], ["M9", 261.025, 664.462], ["M9", 268.025, 664.462],
  ["M9", 275.025, 664.462], ["M9", 261.025, 669.862], ["M9", 268.025, 669.862], ["M9", 275.025, 669.862],
  ["M9", 261.025, 675.262], ["M9", 268.025, 675.262], ["M9", 275.025, 675.262], ["M9", 261.025, 761.662],
  ["M9", 268.025, 761.662], ["M9", 275.025, 761.662], ["M9", 261.025, 767.062], ["M9", 268.025, 767.062],
  ["M9", 275.025, 767.062], ["M9", 261.025, 772.462], ["M9", 268.025, 772.462], ["M9", 275.025, 772.462],
  ["M9", 311.025, 11.062], ["M9", 318.025, 11.062], ["M9", 325.025, 11.062], ["M9", 311.025, 16.462],
  ["M9", 318.025, 16.462], ["M9", 325.025, 16.462], ["M9", 311.025, 21.862], ["M9", 318.025, 21.862],
  ["M9", 325.025, 21.862], ["M9", 311.025, 113.662], ["M9", 318.025, 113.662], ["M9", 325.025, 113.662],
  ["M9", 311.025, 119.062], ["M9", 318.025, 119.062], ["M9", 325.025, 119.062], ["M9", 311.025, 124.462],
  ["M9", 318.025, 124.462], ["M9", 325.025, 124.462], ["M9", 311.025, 210.862], ["M9", 318.025, 210.862],
  ["M9", 325.025, 210.862], ["M9", 311.025, 216.262], ["M9", 318.025, 216.262], ["M9", 325.025, 216.262],
  ["M9", 311.025, 221.662], ["M9", 318.025, 221.662], ["M9", 325.025, 221.662], ["M9", 311.025, 313.462],
  ["M9", 318.025, 313.462], ["M9", 325.025, 313.462], ["M9", 311.025, 318.862], ["M9", 318.025, 318.862],
  ["M9", 325.025, 318.862], ["M9", 311.025, 324.262], ["M9", 318.025, 324.262], ["M9", 325.025, 324.262],
  ["M9", 311.025, 410.662], ["M9", 318.025, 410.662], ["M9", 325.025, 410.662], ["M9", 311.025, 416.062],
  ["M9", 318.025, 416.062], ["M9", 325.025, 416.062], ["M9", 311.025, 421.462], ["M9", 318.025, 421.462],
  ["M9", 325.025, 421.462], ["M9", 311.025, 513.262], ["M9", 318.025, 513.262], ["M9", 325.025, 513.262],
  ["M9", 311.025, 518.662], ["M9", 318.025, 518.662], ["M9", 325.025, 518.662], ["M9", 311.025, 524.062],
  ["M9", 318.025, 524.062], ["M9", 325.025, 524.062], ["M9", 311.025, 610.462], ["M9", 318.025, 610.462],
  ["M9", 325.025, 610.462], ["M9", 311.025, 615.862], ["M9", 318.025, 615.862], ["M9", 325.025, 615.862],
  ["M9", 311.025, 621.262], ["M9", 318.025, 621.262], ["M9", 325.025, 621.262], ["M9", 311.025, 713.062],
  ["M9", 318.025, 713.062], ["M9", 325.025, 713.062], ["M9", 311.025, 718.462], ["M9", 318.025, 718.462],
  ["M9", 325.025, 718.462], ["M9", 311.025, 723.862], ["M9", 318.025, 723.862], ["M9", 325.025, 723.862],
  ["M9", 361.025, 65.062], ["M9", 368.025, 65.062], ["M9", 375.025, 65.062], ["M9", 361.025, 70.462],
  ["M9", 368.025, 70.462], ["M9", 375.025, 70.462], ["M9", 361.025, 75.862], ["M9", 368.025, 75.862],
  ["M9", 375.025, 75.862], ["M9", 361.025, 162.262], ["M9", 368.025, 162.262], ["M9", 375.025, 162.262],
  ["M9", 361.025, 167.662], ["M9", 368.025, 167.662], ["M9", 375.025, 167.662], ["M9", 361.025, 173.062],
  ["M9", 368.025, 173.062], ["M9", 375.025, 173.062], ["M9", 361.025, 264.862], ["M9", 368.025, 264.862],
  ["M9", 375.025, 264.862], ["M9", 361.025, 270.262], ["M9", 368.025, 270.262], ["M9", 375.025, 270.262],
  ["M9", 361.025, 275.662], ["M9", 368.025, 275.662], ["M9", 375.025, 275.662], ["M9", 361.025, 362.062],
  ["M9", 368.025, 362.062], ["M9", 375.025, 362.062], ["M9", 361.025, 367.462], ["M9", 368.025, 367.462],
  ["M9", 375.025, 367.462], ["M9", 361.025, 372.862], ["M9", 368.025, 372.862], ["M9", 375.025, 372.862],
  ["M9", 361.025, 464.662], ["M9", 368.025, 464.662], ["M9", 375.025, 464.662], ["M9", 361.025, 470.062],
  ["M9", 368.025, 470.062], ["M9", 375.025, 470.062], ["M9", 361.025, 475.462], ["M9", 368.025, 475.462],
  ["M9", 375.025, 475.462], ["M9", 361.025, 561.862], ["M9", 368.025, 561.862], ["M9", 375.025, 561.862],
  ["M9", 361.025, 567.262], ["M9", 368.025, 567.262], ["M9", 375.025, 567.262], ["M9", 361.025, 572.662],
  ["M9", 368.025, 572.662], ["M9", 375.025, 572.662], ["M9", 361.025, 664.462], ["M9", 368.025, 664.462],
  ["M9", 375.025, 664.462], ["M9", 361.025, 669.862], ["M9", 368.025, 669.862], ["M9", 375.025, 669.862],
  ["M9", 361.025, 675.262], ["M9", 368.025, 675.262], ["M9", 375.025, 675.262], ["M9", 361.025, 761.662],
  ["M9", 368.025, 761.662], ["M9", 375.025, 761.662], ["M9", 361.025, 767.062], ["M9", 368.025, 767.062],
  ["M9", 375.025, 767.062], ["M9", 361.025, 772.462], ["M9", 368.025, 772.462], ["M9", 375.025, 772.462],
  ["M9", 411.025, 11.062], ["M9", 418.025, 11.062], ["M9", 425.025, 11.062], ["M9", 411.025, 16.462],
  ["M9", 418.025, 16.462], ["M9", 425.025, 16.462], ["M9", 411.025, 21.862], ["M9", 418.025, 21.862],
  ["M9", 425.025, 21.862], ["M9", 411.025, 113.662], ["M9", 418.025, 113.662], ["M9", 425.025, 113.662],
  ["M9", 411.025, 119.062], ["M9", 418.025, 119.062], ["M9", 425.025, 119.062], ["M9", 411.025, 124.462],
  ["M9", 418.025, 124.462], ["M9", 425.025, 124.462], ["M9", 411.025, 210.862], ["M9", 418.025, 210.862],
  ["M9", 425.025, 210.862], ["M9", 411.025, 216.262], ["M9", 418.025, 216.262], ["M9", 425.025, 216.262],
  ["M9", 411.025, 221.662], ["M9", 418.025, 221.662], ["M9", 425.025, 221.662], ["M9", 411.025, 313.462],
  ["M9", 418.025, 313.462], ["M9", 425.025, 313.462], ["M9", 411.025, 318.862], ["M9", 418.025, 318.862],
  ["M9", 425.025, 318.862], ["M9", 411.025, 324.262], ["M9", 418.025, 324.262], ["M9", 425.025, 324.262],
  ["M9", 411.025, 410.662], ["M9", 418.025, 410.662], ["M9", 425.025, 410.662], ["M9", 411.025, 416.062],
  ["M9", 418.025, 416.062], ["M9", 425.025, 416.062], ["M9", 411.025, 421.462], ["M9", 418.025, 421.462],
  ["M9", 425.025, 421.462], ["M9", 411.025, 513.262], ["M9", 418.025, 513.262], ["M9", 425.025, 513.262],
  ["M9", 411.025, 518.662], ["M9", 418.025, 518.662], ["M9", 425.025, 518.662], ["M9", 411.025, 524.062],
  ["M9", 418.025, 524.062], ["M9", 425.025, 524.062], ["M9", 411.025, 610.462], ["M9", 418.025, 610.462],
  ["M9", 425.025, 610.462], ["M9", 411.025, 615.862], ["M9", 418.025, 615.862], ["M9", 425.025, 615.862],
  ["M9", 411.025, 621.262], ["M9", 418.025, 621.262], ["M9", 425.025, 621.262], ["M9", 411.025, 713.062],
  ["M9", 418.025, 713.062], ["M9", 425.025, 713.062], ["M9", 411.025, 718.462], ["M9", 418.025, 718.462],
  ["M9", 425.025, 718.462], ["M9", 411.025, 723.862], ["M9", 418.025, 723.862], ["M9", 425.025, 723.862],
]
sources.VSS = [
  ["M9", 11.025, 62.362], ["M9", 18.025, 62.362], ["M9", 25.025, 62.362], ["M9", 11.025, 67.762],
  ["M9", 18.025, 67.762], ["M9", 25.025, 67.762], ["M9", 11.025, 73.162], ["M9", 18.025, 73.162],
  ["M9", 25.025, 73.162], ["M9", 11.025, 164.962], ["M9", 18.025, 164.962], ["M9", 25.025, 164.962],
  ["M9", 11.025, 170.362], ["M9", 18.025, 170.362], ["M9", 25.025, 170.362], ["M9", 11.025, 175.762],
  ["M9", 18.025, 175.762], ["M9", 25.025, 175.762], ["M9", 11.025, 262.162], ["M9", 18.025, 262.162],
  ["M9", 25.025, 262.162], ["M9", 11.025, 267.562], ["M9", 18.025, 267.562], ["M9", 25.025, 267.562],
  ["M9", 11.025, 272.962], ["M9", 18.025, 272.962], ["M9", 25.025, 272.962], ["M9", 11.025, 364.762],
  ["M9", 18.025, 364.762], ["M9", 25.025, 364.762], ["M9", 11.025, 370.162], ["M9", 18.025, 370.162],
  ["M9", 25.025, 370.162], ["M9", 11.025, 375.562], ["M9", 18.025, 375.562], ["M9", 25.025, 375.562],
  ["M9", 11.025, 461.962], ["M9", 18.025, 461.962], ["M9", 25.025, 461.962], ["M9", 11.025, 467.362],
  ["M9", 18.025, 467.362], ["M9", 25.025, 467.362], ["M9", 11.025, 472.762], ["M9", 18.025, 472.762],
  ["M9", 25.025, 472.762], ["M9", 11.025, 564.562], ["M9", 18.025, 564.562], ["M9", 25.025, 564.562],
  ["M9", 11.025, 569.962], ["M9", 18.025, 569.962], ["M9", 25.025, 569.962], ["M9", 11.025, 575.362],
  ["M9", 18.025, 575.362], ["M9", 25.025, 575.362], ["M9", 11.025, 661.762], ["M9", 18.025, 661.762],
  ["M9", 25.025, 661.762], ["M9", 11.025, 667.162], ["M9", 18.025, 667.162], ["M9", 25.025, 667.162],
  ["M9", 11.025, 672.562], ["M9", 18.025, 672.562], ["M9", 25.025, 672.562], ["M9", 11.025, 764.362],
  ["M9", 18.025, 764.362], ["M9", 25.025, 764.362], ["M9", 11.025, 769.762], ["M9", 18.025, 769.762],
  ["M9", 25.025, 769.762], ["M9", 11.025, 775.162], ["M9", 18.025, 775.162], ["M9", 25.025, 775.162],
  ["M9", 61.025, 13.762], ["M9", 68.025, 13.762], ["M9", 75.025, 13.762], ["M9", 61.025, 19.162],
  ["M9", 68.025, 19.162], ["M9", 75.025, 19.162], ["M9", 61.025, 24.562], ["M9", 68.025, 24.562],
  ["M9", 75.025, 24.562], ["M9", 61.025, 110.962], ["M9", 68.025, 110.962], ["M9", 75.025, 110.962],
  ["M9", 61.025, 116.362], ["M9", 68.025, 116.362], ["M9", 75.025, 116.362], ["M9", 61.025, 121.762],
  ["M9", 68.025, 121.762], ["M9", 75.025, 121.762], ["M9", 61.025, 213.562], ["M9", 68.025, 213.562],
  ["M9", 75.025, 213.562], ["M9", 61.025, 218.962], ["M9", 68.025, 218.962], ["M9", 75.025, 218.962],
  ["M9", 61.025, 224.362], ["M9", 68.025, 224.362], ["M9", 75.025, 224.362], ["M9", 61.025, 310.762],
  ["M9", 68.025, 310.762], ["M9", 75.025, 310.762], ["M9", 61.025, 316.162], ["M9", 68.025, 316.162],
  ["M9", 75.025, 316.162], ["M9", 61.025, 321.562], ["M9", 68.025, 321.562], ["M9", 75.025, 321.562],
  ["M9", 61.025, 413.362], ["M9", 68.025, 413.362], ["M9", 75.025, 413.362], ["M9", 61.025, 418.762],
  ["M9", 68.025, 418.762], ["M9", 75.025, 418.762], ["M9", 61.025, 424.162], ["M9", 68.025, 424.162],
  ["M9", 75.025, 424.162], ["M9", 61.025, 510.562], ["M9", 68.025, 510.562], ["M9", 75.025, 510.562],
  ["M9", 61.025, 515.962], ["M9", 68.025, 515.962], ["M9", 75.025, 515.962], ["M9", 61.025, 521.362],
  ["M9", 68.025, 521.362], ["M9", 75.025, 521.362], ["M9", 61.025, 613.162], ["M9", 68.025, 613.162],
  ["M9", 75.025, 613.162], ["M9", 61.025, 618.562], ["M9", 68.025, 618.562], ["M9", 75.025, 618.562],
  ["M9", 61.025, 623.962], ["M9", 68.025, 623.962], ["M9", 75.025, 623.962], ["M9", 61.025, 710.362],
  ["M9", 68.025, 710.362], ["M9", 75.025, 710.362], ["M9", 61.025, 715.762], ["M9", 68.025, 715.762],
  ["M9", 75.025, 715.762], ["M9", 61.025, 721.162], ["M9", 68.025, 721.162], ["M9", 75.025, 721.162],
  ["M9", 111.025, 62.362], ["M9", 118.025, 62.362], ["M9", 125.025, 62.362], ["M9", 111.025, 67.762],
  ["M9", 118.025, 67.762], ["M9", 125.025, 67.762], ["M9", 111.025, 73.162], ["M9", 118.025, 73.162],
  ["M9", 125.025, 73.162], ["M9", 111.025, 164.962], ["M9", 118.025, 164.962], ["M9", 125.025, 164.962],
  ["M9", 111.025, 170.362], ["M9", 118.025, 170.362], ["M9", 125.025, 170.362], ["M9", 111.025, 175.762],
  ["M9", 118.025, 175.762], ["M9", 125.025, 175.762], ["M9", 111.025, 262.162], ["M9", 118.025, 262.162],
  ["M9", 125.025, 262.162], ["M9", 111.025, 267.562], ["M9", 118.025, 267.562], ["M9", 125.025, 267.562],
  ["M9", 111.025, 272.962], ["M9", 118.025, 272.962], ["M9", 125.025, 272.962], ["M9", 111.025, 364.762],
  ["M9", 118.025, 364.762], ["M9", 125.025, 364.762], ["M9", 111.025, 370.162], ["M9", 118.025, 370.162],
  ["M9", 125.025, 370.162], ["M9", 111.025, 375.562], ["M9", 118.025, 375.562], ["M9", 125.025, 375.562],
  ["M9", 111.025, 461.962], ["M9", 118.025, 461.962], ["M9", 125.025, 461.962], ["M9", 111.025, 467.362],
  ["M9", 118.025, 467.362], ["M9", 125.025, 467.362], ["M9", 111.025, 472.762], ["M9", 118.025, 472.762],
  ["M9", 125.025, 472.762], ["M9", 111.025, 564.562], ["M9", 118.025, 564.562], ["M9", 125.025, 564.562],
  ["M9", 111.025, 569.962], ["M9", 118.025, 569.962], ["M9", 125.025, 569.962], ["M9", 111.025, 575.362],
  ["M9", 118.025, 575.362], ["M9", 125.025, 575.362], ["M9", 111.025, 661.762], ["M9", 118.025, 661.762],
  ["M9", 125.025, 661.762], ["M9", 111.025, 667.162], ["M9", 118.025, 667.162], ["M9", 125.025, 667.162],
  ["M9", 111.025, 672.562], ["M9", 118.025, 672.562], ["M9", 125.025, 672.562], ["M9", 111.025, 764.362],
  ["M9", 118.025, 764.362], ["M9", 125.025, 764.362], ["M9", 111.025, 769.762], ["M9", 118.025, 769.762],
  ["M9", 125.025, 769.762], ["M9", 111.025, 775.162], ["M9", 118.025, 775.162], ["M9", 125.025, 775.162],
  ["M9", 161.025, 13.762], ["M9", 168.025, 13.762], ["M9", 175.025, 13.762], ["M9", 161.025, 19.162],
  ["M9", 168.025, 19.162], ["M9", 175.025, 19.162], ["M9", 161.025, 24.562], ["M9", 168.025, 24.562],
  ["M9", 175.025, 24.562], ["M9", 161.025, 110.962], ["M9", 168.025, 110.962], ["M9", 175.025, 110.962],
  ["M9", 161.025, 116.362], ["M9", 168.025, 116.362], ["M9", 175.025, 116.362], ["M9", 161.025, 121.762],
  ["M9", 168.025, 121.762], ["M9", 175.025, 121.762], ["M9", 161.025, 213.562], ["M9", 168.025, 213.562],
  ["M9", 175.025, 213.562], ["M9", 161.025, 218.962], ["M9", 168.025, 218.962], ["M9", 175.025, 218.962],
  ["M9", 161.025, 224.362], ["M9", 168.025, 224.362], ["M9", 175.025, 224.362], ["M9", 161.025, 310.762],
  ["M9", 168.025, 310.762], ["M9", 175.025, 310.762], ["M9", 161.025, 316.162], ["M9", 168.025, 316.162],
  ["M9", 175.025, 316.162], ["M9", 161.025, 321.562], ["M9", 168.025, 321.562], ["M9", 175.025, 321.562],
  ["M9", 161.025, 413.362], ["M9", 168.025, 413.362], ["M9", 175.025, 413.362], ["M9", 161.025, 418.762],
  ["M9", 168.025, 418.762], ["M9", 175.025, 418.762], ["M9", 161.025, 424.162], ["M9", 168.025, 424.162],
  ["M9", 175.025, 424.162], ["M9", 161.025, 510.562], ["M9", 168.025, 510.562], ["M9", 175.025, 510.562],
  ["M9", 161.025, 515.962], ["M9", 168.025, 515.962], ["M9", 175.025, 515.962], ["M9", 161.025, 521.362],
  ["M9", 168.025, 521.362], ["M9", 175.025, 521.362], ["M9", 161.025, 613.162], ["M9", 168.025, 613.162],
  ["M9", 175.025, 613.162], ["M9", 161.025, 618.562], ["M9", 168.025, 618.562], ["M9", 175.025, 618.562],
  ["M9", 161.025, 623.962], ["M9", 168.025, 623.962], ["M9", 175.025, 623.962], ["M9", 161.025, 710.362],
  ["M9", 168.025, 710.362], ["M9", 175.025, 710.362], ["M9", 161.025, 715.762], ["M9", 168.025, 715.762],
  ["M9", 175.025, 715.762], ["M9", 161.025, 721.162], ["M9", 168.025, 721.162], ["M9", 175.025, 721.162],
  ["M9", 211.025, 62.362], ["M9", 218.025, 62.362], ["M9", 225.025, 62.362], ["M9", 211.025, 67.762],
  ["M9", 218.025, 67.762], ["M9", 225.025, 67.762], ["M9", 211.025, 73.162], ["M9", 218.025, 73.162],
  ["M9", 225.025, 73.162], ["M9", 211.025, 164.962], ["M9", 218.025, 164.962], ["M9", 225.025, 164.962],
  ["M9", 211.025, 170.362], ["M9", 218.025, 170.362], ["M9", 225.025, 170.362], ["M9", 211.025, 175.762],
  ["M9", 218.025, 175.762], ["M9", 225.025, 175.762], ["M9", 211.025, 262.162], ["M9", 218.025, 262.162],
  ["M9", 225.025, 262.162], ["M9", 211.025, 267.562], ["M9", 218.025, 267.562], ["M9", 225.025, 267.562],
  ["M9", 211.025, 272.962], ["M9", 218.025, 272.962], ["M9", 225.025, 272.962], ["M9", 211.025, 364.762],
  ["M9", 218.025, 364.762], ["M9", 225.025, 364.762], ["M9", 211.025, 370.162], ["M9", 218.025, 370.162],
  ["M9", 225.025, 370.162], ["M9", 211.025, 375.562], ["M9", 218.025, 375.562], ["M9", 225.025, 375.562],
  ["M9", 211.025, 461.962], ["M9", 218.025, 461.962], ["M9", 225.025, 461.962], ["M9", 211.025, 467.362],
  ["M9", 218.025, 467.362], ["M9", 225.025, 467.362], ["M9", 211.025, 472.762], ["M9", 218.025, 472.762],
  ["M9", 225.025, 472.762], ["M9", 211.025, 564.562], ["M9", 218.025, 564.562], ["M9", 225.025, 564.562],
  ["M9", 211.025, 569.962], ["M9", 218.025, 569.962], ["M9", 225.025, 569.962], ["M9", 211.025, 575.362],
  ["M9", 218.025, 575.362], ["M9", 225.025, 575.362], ["M9", 211.025, 661.762], ["M9", 218.025, 661.762],
  ["M9", 225.025, 661.762], ["M9", 211.025, 667.162], ["M9", 218.025, 667.162], ["M9", 225.025, 667.162],
  ["M9", 211.025, 672.562], ["M9", 218.025, 672.562], ["M9", 225.025, 672.562], ["M9", 211.025, 764.362],
  ["M9", 218.025, 764.362], ["M9", 225.025, 764.362], ["M9", 211.025, 769.762], ["M9", 218.025, 769.762],
  ["M9", 225.025, 769.762], ["M9", 211.025, 775.162], ["M9", 218.025, 775.162], ["M9", 225.025, 775.162],
  ["M9", 261.025, 13.762], ["M9", 268.025, 13.762], ["M9", 275.025, 13.762], ["M9", 261.025, 19.162],
  ["M9", 268.025, 19.162], ["M9", 275.025, 19.162], ["M9", 261.025, 24.562], ["M9", 268.025, 24.562],
  ["M9", 275.025, 24.562], ["M9", 261.025, 110.962], ["M9", 268.025, 110.962], ["M9", 275.025, 110.962],
  ["M9", 261.025, 116.362], ["M9", 268.025, 116.362], ["M9", 275.025, 116.362], ["M9", 261.025, 121.762],
  ["M9", 268.025, 121.762], ["M9", 275.025, 121.762], ["M9", 261.025, 213.562], ["M9", 268.025, 213.562],
  ["M9", 275.025, 213.562], ["M9", 261.025, 218.962], ["M9", 268.025, 218.962], ["M9", 275.025, 218.962],
  ["M9", 261.025, 224.362], ["M9", 268.025, 224.362], ["M9", 275.025, 224.362], ["M9", 261.025, 310.762],
  ["M9", 268.025, 310.762], ["M9", 275.025, 310.762], ["M9", 261.025, 316.162], ["M9", 268.025, 316.162],
  ["M9", 275.025, 316.162], ["M9", 261.025, 321.562], ["M9", 268.025, 321.562], ["M9", 275.025, 321.562],
  ["M9", 261.025, 413.362], ["M9", 268.025, 413.362], ["M9", 275.025, 413.362], ["M9", 261.025, 418.762],
  ["M9", 268.025, 418.762], ["M9", 275.025, 418.762], ["M9", 261.025, 424.162], ["M9", 268.025, 424.162],
  ["M9", 275.025, 424.162], ["M9", 261.025, 510.562], ["M9", 268.025, 510.562], ["M9", 275.025, 510.562],
  ["M9", 261.025, 515.962], ["M9", 268.025, 515.962], ["M9", 275.025, 515.962], ["M9", 261.025, 521.362],
  ["M9", 268.025, 521.362], ["M9", 275.025, 521.362], ["M9", 261.025, 613.162], ["M9", 268.025, 613.162],
  ["M9", 275.025, 613.162], ["M9", 261.025, 618.562], ["M9", 268.025, 618.562], ["M9", 275.025, 618.562],
  ["M9", 261.025, 623.962], ["M9", 268.025, 623.962], ["M9", 275.025, 623.962], ["M9", 261.025, 710.362],
  ["M9", 268.025, 710.362], ["M9", 275.025, 710.362], ["M9", 261.025, 715.762], ["M9", 268.025, 715.762],
  ["M9", 275.025, 715.762], ["M9", 261.025, 721.162], ["M9", 268.025, 721.162], ["M9", 275.025, 721.162],
  ["M9", 311.025, 62.362], ["M9", 318.025, 62.362], ["M9", 325.025, 62.362], ["M9", 311.025, 67.762],
  ["M9", 318.025, 67.762], ["M9", 325.025, 67.762], ["M9", 311.025, 73.162], ["M9", 318.025, 73.162],
  ["M9", 325.025, 73.162], ["M9", 311.025, 164.962], ["M9", 318.025, 164.962], ["M9", 325.025, 164.962],
  ["M9", 311.025, 170.362], ["M9", 318.025, 170.362], ["M9", 325.025, 170.362], ["M9", 311.025, 175.762],
  ["M9", 318.025, 175.762], ["M9", 325.025, 175.762], ["M9", 311.025, 262.162], ["M9", 318.025, 262.162],
  ["M9", 325.025, 262.162], ["M9", 311.025, 267.562], ["M9", 318.025, 267.562], ["M9", 325.025, 267.562],
  ["M9", 311.025, 272.962], ["M9", 318.025, 272.962], ["M9", 325.025, 272.962], ["M9", 311.025, 364.762],
  ["M9", 318.025, 364.762], ["M9", 325.025, 364.762], ["M9", 311.025, 370.162], ["M9", 318.025, 370.162],
  ["M9", 325.025, 370.162], ["M9", 311.025, 375.562], ["M9", 318.025, 375.562], ["M9", 325.025, 375.562],
  ["M9", 311.025, 461.962], ["M9", 318.025, 461.962], ["M9", 325.025, 461.962], ["M9", 311.025, 467.362],
  ["M9", 318.025, 467.362], ["M9", 325.025, 467.362], ["M9", 311.025, 472.762], ["M9", 318.025, 472.762],
  ["M9", 325.025, 472.762], ["M9", 311.025, 564.562], ["M9", 318.025, 564.562], ["M9", 325.025, 564.562],
  ["M9", 311.025, 569.962], ["M9", 318.025, 569.962], ["M9", 325.025, 569.962], ["M9", 311.025, 575.362],
  ["M9", 318.025, 575.362], ["M9", 325.025, 575.362], ["M9", 311.025, 661.762], ["M9", 318.025, 661.762],
  ["M9", 325.025, 661.762], ["M9", 311.025, 667.162], ["M9", 318.025, 667.162], ["M9", 325.025, 667.162],
  ["M9", 311.025, 672.562], ["M9", 318.025, 672.562], ["M9", 325.025, 672.562], ["M9", 311.025, 764.362],
  ["M9", 318.025, 764.362], ["M9", 325.025, 764.362], ["M9", 311.025, 769.762], ["M9", 318.025, 769.762],
  ["M9", 325.025, 769.762], ["M9", 311.025, 775.162], ["M9", 318.025, 775.162], ["M9", 325.025, 775.162],
  ["M9", 361.025, 13.762], ["M9", 368.025, 13.762], ["M9", 375.025, 13.762], ["M9", 361.025, 19.162],
  ["M9", 368.025, 19.162], ["M9", 375.025, 19.162], ["M9", 361.025, 24.562], ["M9", 368.025, 24.562],
  ["M9", 375.025, 24.562], ["M9", 361.025, 110.962], ["M9", 368.025, 110.962], ["M9", 375.025, 110.962],
  ["M9", 361.025, 116.362], ["M9", 368.025, 116.362], ["M9", 375.025, 116.362], ["M9", 361.025, 121.762],
  ["M9", 368.025, 121.762], ["M9", 375.025, 121.762], ["M9", 361.025, 213.562], ["M9", 368.025, 213.562],
  ["M9", 375.025, 213.562], ["M9", 361.025, 218.962], ["M9", 368.025, 218.962], ["M9", 375.025, 218.962],
  ["M9", 361.025, 224.362], ["M9", 368.025, 224.362], ["M9", 375.025, 224.362], ["M9", 361.025, 310.762],
  ["M9", 368.025, 310.762], ["M9", 375.025, 310.762], ["M9", 361.025, 316.162], ["M9", 368.025, 316.162],
  ["M9", 375.025, 316.162], ["M9", 361.025, 321.562], ["M9", 368.025, 321.562], ["M9", 375.025, 321.562],
  ["M9", 361.025, 413.362], ["M9", 368.025, 413.362], ["M9", 375.025, 413.362], ["M9", 361.025, 418.762],
  ["M9", 368.025, 418.762], ["M9", 375.025, 418.762], ["M9", 361.025, 424.162], ["M9", 368.025, 424.162],
  ["M9", 375.025, 424.162], ["M9", 361.025, 510.562], ["M9", 368.025, 510.562], ["M9", 375.025, 510.562],
  ["M9", 361.025, 515.962], ["M9", 368.025, 515.962], ["M9", 375.025, 515.962], ["M9", 361.025, 521.362],
  ["M9", 368.025, 521.362], ["M9", 375.025, 521.362], ["M9", 361.025, 613.162], ["M9", 368.025, 613.162],
  ["M9", 375.025, 613.162], ["M9", 361.025, 618.562], ["M9", 368.025, 618.562], ["M9", 375.025, 618.562],
  ["M9", 361.025, 623.962], ["M9", 368.025, 623.962], ["M9", 375.025, 623.962], ["M9", 361.025, 710.362],
  ["M9", 368.025, 710.362], ["M9", 375.025, 710.362], ["M9", 361.025, 715.762], ["M9", 368.025, 715.762],
  ["M9", 375.025, 715.762], ["M9", 361.025, 721.162], ["M9", 368.025, 721.162], ["M9", 375.025, 721.162],
  ["M9", 411.025, 62.362], ["M9", 418.025, 62.362], ["M9", 425.025, 62.362], ["M9", 411.025, 67.762],
  ["M9", 418.025, 67.762], ["M9", 425.025, 67.762], ["M9", 411.025, 73.162], ["M9", 418.025, 73.162],
  ["M9", 425.025, 73.162], ["M9", 411.025, 164.962], ["M9", 418.025, 164.962], ["M9", 425.025, 164.962],
  ["M9", 411.025, 170.362], ["M9", 418.025, 170.362], ["M9", 425.025, 170.362], ["M9", 411.025, 175.762],
  ["M9", 418.025, 175.762], ["M9", 425.025, 175.762], ["M9", 411.025, 262.162], ["M9", 418.025, 262.162],
  ["M9", 425.025, 262.162], ["M9", 411.025, 267.562], ["M9", 418.025, 267.562], ["M9", 425.025, 267.562],
  ["M9", 411.025, 272.962], ["M9", 418.025, 272.962], ["M9", 425.025, 272.962], ["M9", 411.025, 364.762],
  ["M9", 418.025, 364.762], ["M9", 425.025, 364.762], ["M9", 411.025, 370.162], ["M9", 418.025, 370.162],
  ["M9", 425.025, 370.162], ["M9", 411.025, 375.562], ["M9", 418.025, 375.562], ["M9", 425.025, 375.562],
  ["M9", 411.025, 461.962], ["M9", 418.025, 461.962], ["M9", 425.025, 461.962], ["M9", 411.025, 467.362],
  ["M9", 418.025, 467.362], ["M9", 425.025, 467.362], ["M9", 411.025, 472.762], ["M9", 418.025, 472.762],
  ["M9", 425.025, 472.762], ["M9", 411.025, 564.562], ["M9", 418.025, 564.562], ["M9", 425.025, 564.562],
  ["M9", 411.025, 569.962], ["M9", 418.025, 569.962], ["M9", 425.025, 569.962], ["M9", 411.025, 575.362],
  ["M9", 418.025, 575.362], ["M9", 425.025, 575.362], ["M9", 411.025, 661.762], ["M9", 418.025, 661.762],
  ["M9", 425.025, 661.762], ["M9", 411.025, 667.162], ["M9", 418.025, 667.162], ["M9", 425.025, 667.162],
  ["M9", 411.025, 672.562], ["M9", 418.025, 672.562], ["M9", 425.025, 672.562], ["M9", 411.025, 764.362],
  ["M9", 418.025, 764.362], ["M9", 425.025, 764.362], ["M9", 411.025, 769.762], ["M9", 418.025, 769.762],
  ["M9", 425.025, 769.762], ["M9", 411.025, 775.162], ["M9", 418.025, 775.162], ["M9", 425.025, 775.162],
]
