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
# The routed slice's hand-off views, and the GDS that its own run signs off
[[macro]]
name = "mcp_slice"
lef  = "$slice_views/mcp_slice.lef"
gds  = "build/mcp_slice/final.gds"
lib  = { slow = "$slice_views/mcp_slice_slow.lib", typical = "$slice_views/mcp_slice_typ.lib", fast = "$slice_views/mcp_slice_fast.lib" }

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
# at full rate, because the run loads the tables first. Each bump feeds the
# M9 strap under it over its 16 um pad, so its sources are the pad's
# crossings with the M8 straps of its net, on the strap's centre line. The
# points are written by flow/scripts/ir_sources.tcl from the routed top
# (make ir-sources). Each slice draws the power of its own sign-off run.
[power]
corner  = "SS"
from_ns = "peak_from_ns"
to_ns   = "peak_to_ns"
sources.VDD = [
  ["M9", 18.025, 14.280], ["M9", 18.025, 22.280], ["M9", 18.025, 62.280], ["M9", 18.025, 70.280],
  ["M9", 18.025, 110.280], ["M9", 18.025, 118.280], ["M9", 18.025, 166.280], ["M9", 18.025, 174.280],
  ["M9", 18.025, 214.280], ["M9", 18.025, 222.280], ["M9", 18.025, 262.280], ["M9", 18.025, 270.280],
  ["M9", 18.025, 310.280], ["M9", 18.025, 318.280], ["M9", 18.025, 366.280], ["M9", 18.025, 374.280],
  ["M9", 18.025, 414.280], ["M9", 18.025, 422.280], ["M9", 18.025, 462.280], ["M9", 18.025, 470.280],
  ["M9", 18.025, 510.280], ["M9", 18.025, 518.280], ["M9", 18.025, 566.280], ["M9", 18.025, 574.280],
  ["M9", 18.025, 614.280], ["M9", 18.025, 622.280], ["M9", 18.025, 662.280], ["M9", 18.025, 670.280],
  ["M9", 18.025, 710.280], ["M9", 18.025, 718.280], ["M9", 18.025, 766.280], ["M9", 18.025, 774.280],
  ["M9", 118.025, 14.280], ["M9", 118.025, 22.280], ["M9", 118.025, 62.280], ["M9", 118.025, 70.280],
  ["M9", 118.025, 110.280], ["M9", 118.025, 118.280], ["M9", 118.025, 166.280], ["M9", 118.025, 174.280],
  ["M9", 118.025, 214.280], ["M9", 118.025, 222.280], ["M9", 118.025, 262.280], ["M9", 118.025, 270.280],
  ["M9", 118.025, 310.280], ["M9", 118.025, 318.280], ["M9", 118.025, 366.280], ["M9", 118.025, 374.280],
  ["M9", 118.025, 414.280], ["M9", 118.025, 422.280], ["M9", 118.025, 462.280], ["M9", 118.025, 470.280],
  ["M9", 118.025, 510.280], ["M9", 118.025, 518.280], ["M9", 118.025, 566.280], ["M9", 118.025, 574.280],
  ["M9", 118.025, 614.280], ["M9", 118.025, 622.280], ["M9", 118.025, 662.280], ["M9", 118.025, 670.280],
  ["M9", 118.025, 710.280], ["M9", 118.025, 718.280], ["M9", 118.025, 766.280], ["M9", 118.025, 774.280],
  ["M9", 218.025, 14.280], ["M9", 218.025, 22.280], ["M9", 218.025, 62.280], ["M9", 218.025, 70.280],
  ["M9", 218.025, 110.280], ["M9", 218.025, 118.280], ["M9", 218.025, 166.280], ["M9", 218.025, 174.280],
  ["M9", 218.025, 214.280], ["M9", 218.025, 222.280], ["M9", 218.025, 262.280], ["M9", 218.025, 270.280],
  ["M9", 218.025, 310.280], ["M9", 218.025, 318.280], ["M9", 218.025, 366.280], ["M9", 218.025, 374.280],
  ["M9", 218.025, 414.280], ["M9", 218.025, 422.280], ["M9", 218.025, 462.280], ["M9", 218.025, 470.280],
  ["M9", 218.025, 510.280], ["M9", 218.025, 518.280], ["M9", 218.025, 566.280], ["M9", 218.025, 574.280],
  ["M9", 218.025, 614.280], ["M9", 218.025, 622.280], ["M9", 218.025, 662.280], ["M9", 218.025, 670.280],
  ["M9", 218.025, 710.280], ["M9", 218.025, 718.280], ["M9", 218.025, 766.280], ["M9", 218.025, 774.280],
  ["M9", 318.025, 14.280], ["M9", 318.025, 22.280], ["M9", 318.025, 62.280], ["M9", 318.025, 70.280],
  ["M9", 318.025, 110.280], ["M9", 318.025, 118.280], ["M9", 318.025, 166.280], ["M9", 318.025, 174.280],
  ["M9", 318.025, 214.280], ["M9", 318.025, 222.280], ["M9", 318.025, 262.280], ["M9", 318.025, 270.280],
  ["M9", 318.025, 310.280], ["M9", 318.025, 318.280], ["M9", 318.025, 366.280], ["M9", 318.025, 374.280],
  ["M9", 318.025, 414.280], ["M9", 318.025, 422.280], ["M9", 318.025, 462.280], ["M9", 318.025, 470.280],
  ["M9", 318.025, 510.280], ["M9", 318.025, 518.280], ["M9", 318.025, 566.280], ["M9", 318.025, 574.280],
  ["M9", 318.025, 614.280], ["M9", 318.025, 622.280], ["M9", 318.025, 662.280], ["M9", 318.025, 670.280],
  ["M9", 318.025, 710.280], ["M9", 318.025, 718.280], ["M9", 318.025, 766.280], ["M9", 318.025, 774.280],
  ["M9", 418.025, 14.280], ["M9", 418.025, 22.280], ["M9", 418.025, 62.280], ["M9", 418.025, 70.280],
  ["M9", 418.025, 110.280], ["M9", 418.025, 118.280], ["M9", 418.025, 166.280], ["M9", 418.025, 174.280],
  ["M9", 418.025, 214.280], ["M9", 418.025, 222.280], ["M9", 418.025, 262.280], ["M9", 418.025, 270.280],
  ["M9", 418.025, 310.280], ["M9", 418.025, 318.280], ["M9", 418.025, 366.280], ["M9", 418.025, 374.280],
  ["M9", 418.025, 414.280], ["M9", 418.025, 422.280], ["M9", 418.025, 462.280], ["M9", 418.025, 470.280],
  ["M9", 418.025, 510.280], ["M9", 418.025, 518.280], ["M9", 418.025, 566.280], ["M9", 418.025, 574.280],
  ["M9", 418.025, 614.280], ["M9", 418.025, 622.280], ["M9", 418.025, 662.280], ["M9", 418.025, 670.280],
  ["M9", 418.025, 710.280], ["M9", 418.025, 718.280], ["M9", 418.025, 766.280], ["M9", 418.025, 774.280],
]
sources.VSS = [
  ["M9", 68.025, 10.280], ["M9", 68.025, 18.280], ["M9", 68.025, 66.280], ["M9", 68.025, 74.280],
  ["M9", 68.025, 114.280], ["M9", 68.025, 122.280], ["M9", 68.025, 162.280], ["M9", 68.025, 170.280],
  ["M9", 68.025, 210.280], ["M9", 68.025, 218.280], ["M9", 68.025, 266.280], ["M9", 68.025, 274.280],
  ["M9", 68.025, 314.280], ["M9", 68.025, 322.280], ["M9", 68.025, 362.280], ["M9", 68.025, 370.280],
  ["M9", 68.025, 410.280], ["M9", 68.025, 418.280], ["M9", 68.025, 466.280], ["M9", 68.025, 474.280],
  ["M9", 68.025, 514.280], ["M9", 68.025, 522.280], ["M9", 68.025, 562.280], ["M9", 68.025, 570.280],
  ["M9", 68.025, 610.280], ["M9", 68.025, 618.280], ["M9", 68.025, 666.280], ["M9", 68.025, 674.280],
  ["M9", 68.025, 714.280], ["M9", 68.025, 722.280], ["M9", 68.025, 762.280], ["M9", 68.025, 770.280],
  ["M9", 168.025, 10.280], ["M9", 168.025, 18.280], ["M9", 168.025, 66.280], ["M9", 168.025, 74.280],
  ["M9", 168.025, 114.280], ["M9", 168.025, 122.280], ["M9", 168.025, 162.280], ["M9", 168.025, 170.280],
  ["M9", 168.025, 210.280], ["M9", 168.025, 218.280], ["M9", 168.025, 266.280], ["M9", 168.025, 274.280],
  ["M9", 168.025, 314.280], ["M9", 168.025, 322.280], ["M9", 168.025, 362.280], ["M9", 168.025, 370.280],
  ["M9", 168.025, 410.280], ["M9", 168.025, 418.280], ["M9", 168.025, 466.280], ["M9", 168.025, 474.280],
  ["M9", 168.025, 514.280], ["M9", 168.025, 522.280], ["M9", 168.025, 562.280], ["M9", 168.025, 570.280],
  ["M9", 168.025, 610.280], ["M9", 168.025, 618.280], ["M9", 168.025, 666.280], ["M9", 168.025, 674.280],
  ["M9", 168.025, 714.280], ["M9", 168.025, 722.280], ["M9", 168.025, 762.280], ["M9", 168.025, 770.280],
  ["M9", 268.025, 10.280], ["M9", 268.025, 18.280], ["M9", 268.025, 66.280], ["M9", 268.025, 74.280],
  ["M9", 268.025, 114.280], ["M9", 268.025, 122.280], ["M9", 268.025, 162.280], ["M9", 268.025, 170.280],
  ["M9", 268.025, 210.280], ["M9", 268.025, 218.280], ["M9", 268.025, 266.280], ["M9", 268.025, 274.280],
  ["M9", 268.025, 314.280], ["M9", 268.025, 322.280], ["M9", 268.025, 362.280], ["M9", 268.025, 370.280],
  ["M9", 268.025, 410.280], ["M9", 268.025, 418.280], ["M9", 268.025, 466.280], ["M9", 268.025, 474.280],
  ["M9", 268.025, 514.280], ["M9", 268.025, 522.280], ["M9", 268.025, 562.280], ["M9", 268.025, 570.280],
  ["M9", 268.025, 610.280], ["M9", 268.025, 618.280], ["M9", 268.025, 666.280], ["M9", 268.025, 674.280],
  ["M9", 268.025, 714.280], ["M9", 268.025, 722.280], ["M9", 268.025, 762.280], ["M9", 268.025, 770.280],
  ["M9", 368.025, 10.280], ["M9", 368.025, 18.280], ["M9", 368.025, 66.280], ["M9", 368.025, 74.280],
  ["M9", 368.025, 114.280], ["M9", 368.025, 122.280], ["M9", 368.025, 162.280], ["M9", 368.025, 170.280],
  ["M9", 368.025, 210.280], ["M9", 368.025, 218.280], ["M9", 368.025, 266.280], ["M9", 368.025, 274.280],
  ["M9", 368.025, 314.280], ["M9", 368.025, 322.280], ["M9", 368.025, 362.280], ["M9", 368.025, 370.280],
  ["M9", 368.025, 410.280], ["M9", 368.025, 418.280], ["M9", 368.025, 466.280], ["M9", 368.025, 474.280],
  ["M9", 368.025, 514.280], ["M9", 368.025, 522.280], ["M9", 368.025, 562.280], ["M9", 368.025, 570.280],
  ["M9", 368.025, 610.280], ["M9", 368.025, 618.280], ["M9", 368.025, 666.280], ["M9", 368.025, 674.280],
  ["M9", 368.025, 714.280], ["M9", 368.025, 722.280], ["M9", 368.025, 762.280], ["M9", 368.025, 770.280],
]
