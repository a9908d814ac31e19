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
input_ns = [0.0, 0.40]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.37]
output_ns = [0.0, 0.32]

[[timing.port]]
name     = "core_rst_n"
input_ns = [0.0, 0.37]

[[timing.port]]
name      = "ev_*"
output_ns = [0.0, 0.32]

[[timing.port]]
name      = "out_*"
output_ns = [0.0, 0.42]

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

# ============================================================================
# Power
# ============================================================================
# The drop is judged at the slow corner, whose 0.63 V supply the timing
# targets also use, over the window in which the workload holds every link
# at full rate, because the run loads the tables first. The top feeds the
# slice only where its M7 straps cross the slice's M6 supply pins, every
# 10.8 um along each pin, so those crossings are the sources and not the
# whole pins. The points are written by flow/scripts/ir_sources.tcl from
# the routed top (make ir-sources). No macro_mw is set, because it would
# add to the SRAMs' Liberty power. That gives a macro 4.2 mW when it is
# clocked in every cycle and 0.13 mW when idle, above the specification's
# 3.0 mW accessed and 0.1 mW idle.
[power]
corner  = "SS"
from_ns = "peak_from_ns"
to_ns   = "peak_to_ns"
sources.VDD = [
  ["M6", 5.424, 1.977], ["M6", 16.224, 1.977], ["M6", 27.024, 1.977], ["M6", 37.824, 1.977],
  ["M6", 48.624, 1.977], ["M6", 59.424, 1.977], ["M6", 70.224, 1.977], ["M6", 81.024, 1.977],
  ["M6", 91.824, 1.977], ["M6", 102.624, 1.977], ["M6", 113.424, 1.977], ["M6", 124.224, 1.977],
  ["M6", 135.024, 1.977], ["M6", 145.824, 1.977], ["M6", 156.624, 1.977], ["M6", 167.424, 1.977],
  ["M6", 178.224, 1.977], ["M6", 189.024, 1.977], ["M6", 199.824, 1.977], ["M6", 210.624, 1.977],
  ["M6", 221.424, 1.977], ["M6", 232.224, 1.977], ["M6", 243.024, 1.977], ["M6", 253.824, 1.977],
  ["M6", 264.624, 1.977], ["M6", 275.424, 1.977], ["M6", 286.224, 1.977], ["M6", 297.024, 1.977],
  ["M6", 307.824, 1.977], ["M6", 318.624, 1.977], ["M6", 329.424, 1.977], ["M6", 340.022, 1.977],
  ["M6", 5.424, 12.777], ["M6", 16.224, 12.777], ["M6", 27.024, 12.777], ["M6", 37.824, 12.777],
  ["M6", 48.624, 12.777], ["M6", 59.424, 12.777], ["M6", 70.224, 12.777], ["M6", 81.024, 12.777],
  ["M6", 91.824, 12.777], ["M6", 102.624, 12.777], ["M6", 113.424, 12.777], ["M6", 124.224, 12.777],
  ["M6", 135.024, 12.777], ["M6", 145.824, 12.777], ["M6", 156.624, 12.777], ["M6", 167.424, 12.777],
  ["M6", 178.224, 12.777], ["M6", 189.024, 12.777], ["M6", 199.824, 12.777], ["M6", 210.624, 12.777],
  ["M6", 221.424, 12.777], ["M6", 232.224, 12.777], ["M6", 243.024, 12.777], ["M6", 253.824, 12.777],
  ["M6", 264.624, 12.777], ["M6", 275.424, 12.777], ["M6", 286.224, 12.777], ["M6", 297.024, 12.777],
  ["M6", 307.824, 12.777], ["M6", 318.624, 12.777], ["M6", 329.424, 12.777], ["M6", 340.022, 12.777],
  ["M6", 5.424, 23.577], ["M6", 16.224, 23.577], ["M6", 27.024, 23.577], ["M6", 37.824, 23.577],
  ["M6", 48.624, 23.577], ["M6", 59.424, 23.577], ["M6", 70.224, 23.577], ["M6", 81.024, 23.577],
  ["M6", 91.824, 23.577], ["M6", 102.624, 23.577], ["M6", 113.424, 23.577], ["M6", 124.224, 23.577],
  ["M6", 135.024, 23.577], ["M6", 145.824, 23.577], ["M6", 156.624, 23.577], ["M6", 167.424, 23.577],
  ["M6", 178.224, 23.577], ["M6", 189.024, 23.577], ["M6", 199.824, 23.577], ["M6", 210.624, 23.577],
  ["M6", 221.424, 23.577], ["M6", 232.224, 23.577], ["M6", 243.024, 23.577], ["M6", 253.824, 23.577],
  ["M6", 264.624, 23.577], ["M6", 275.424, 23.577], ["M6", 286.224, 23.577], ["M6", 297.024, 23.577],
  ["M6", 307.824, 23.577], ["M6", 318.624, 23.577], ["M6", 329.424, 23.577], ["M6", 340.022, 23.577],
  ["M6", 5.424, 34.377], ["M6", 16.224, 34.377], ["M6", 27.024, 34.377], ["M6", 37.824, 34.377],
  ["M6", 48.624, 34.377], ["M6", 59.424, 34.377], ["M6", 70.224, 34.377], ["M6", 81.024, 34.377],
  ["M6", 91.824, 34.377], ["M6", 102.624, 34.377], ["M6", 113.424, 34.377], ["M6", 124.224, 34.377],
  ["M6", 135.024, 34.377], ["M6", 145.824, 34.377], ["M6", 156.624, 34.377], ["M6", 167.424, 34.377],
  ["M6", 178.224, 34.377], ["M6", 189.024, 34.377], ["M6", 199.824, 34.377], ["M6", 210.624, 34.377],
  ["M6", 221.424, 34.377], ["M6", 232.224, 34.377], ["M6", 243.024, 34.377], ["M6", 253.824, 34.377],
  ["M6", 264.624, 34.377], ["M6", 275.424, 34.377], ["M6", 286.224, 34.377], ["M6", 297.024, 34.377],
  ["M6", 307.824, 34.377], ["M6", 318.624, 34.377], ["M6", 329.424, 34.377], ["M6", 340.022, 34.377],
  ["M6", 5.424, 45.177], ["M6", 16.224, 45.177], ["M6", 27.024, 45.177], ["M6", 37.824, 45.177],
  ["M6", 48.624, 45.177], ["M6", 59.424, 45.177], ["M6", 70.224, 45.177], ["M6", 81.024, 45.177],
  ["M6", 91.824, 45.177], ["M6", 102.624, 45.177], ["M6", 113.424, 45.177], ["M6", 124.224, 45.177],
  ["M6", 135.024, 45.177], ["M6", 145.824, 45.177], ["M6", 156.624, 45.177], ["M6", 167.424, 45.177],
  ["M6", 178.224, 45.177], ["M6", 189.024, 45.177], ["M6", 199.824, 45.177], ["M6", 210.624, 45.177],
  ["M6", 221.424, 45.177], ["M6", 232.224, 45.177], ["M6", 243.024, 45.177], ["M6", 253.824, 45.177],
  ["M6", 264.624, 45.177], ["M6", 275.424, 45.177], ["M6", 286.224, 45.177], ["M6", 297.024, 45.177],
  ["M6", 307.824, 45.177], ["M6", 318.624, 45.177], ["M6", 329.424, 45.177], ["M6", 340.022, 45.177],
  ["M6", 5.424, 55.977], ["M6", 16.224, 55.977], ["M6", 27.024, 55.977], ["M6", 37.824, 55.977],
  ["M6", 48.624, 55.977], ["M6", 59.424, 55.977], ["M6", 70.224, 55.977], ["M6", 81.024, 55.977],
  ["M6", 91.824, 55.977], ["M6", 102.624, 55.977], ["M6", 113.424, 55.977], ["M6", 124.224, 55.977],
  ["M6", 135.024, 55.977], ["M6", 145.824, 55.977], ["M6", 156.624, 55.977], ["M6", 167.424, 55.977],
  ["M6", 178.224, 55.977], ["M6", 189.024, 55.977], ["M6", 199.824, 55.977], ["M6", 210.624, 55.977],
  ["M6", 221.424, 55.977], ["M6", 232.224, 55.977], ["M6", 243.024, 55.977], ["M6", 253.824, 55.977],
  ["M6", 264.624, 55.977], ["M6", 275.424, 55.977], ["M6", 286.224, 55.977], ["M6", 297.024, 55.977],
  ["M6", 307.824, 55.977], ["M6", 318.624, 55.977], ["M6", 329.424, 55.977], ["M6", 340.022, 55.977],
  ["M6", 5.424, 66.777], ["M6", 16.224, 66.777], ["M6", 27.024, 66.777], ["M6", 37.824, 66.777],
  ["M6", 48.624, 66.777], ["M6", 59.424, 66.777], ["M6", 70.224, 66.777], ["M6", 81.024, 66.777],
  ["M6", 91.824, 66.777], ["M6", 102.624, 66.777], ["M6", 113.424, 66.777], ["M6", 124.224, 66.777],
  ["M6", 135.024, 66.777], ["M6", 145.824, 66.777], ["M6", 156.624, 66.777], ["M6", 167.424, 66.777],
  ["M6", 178.224, 66.777], ["M6", 189.024, 66.777], ["M6", 199.824, 66.777], ["M6", 210.624, 66.777],
  ["M6", 221.424, 66.777], ["M6", 232.224, 66.777], ["M6", 243.024, 66.777], ["M6", 253.824, 66.777],
  ["M6", 264.624, 66.777], ["M6", 275.424, 66.777], ["M6", 286.224, 66.777], ["M6", 297.024, 66.777],
  ["M6", 307.824, 66.777], ["M6", 318.624, 66.777], ["M6", 329.424, 66.777], ["M6", 340.022, 66.777],
  ["M6", 5.424, 77.577], ["M6", 16.224, 77.577], ["M6", 27.024, 77.577], ["M6", 37.824, 77.577],
  ["M6", 48.624, 77.577], ["M6", 59.424, 77.577], ["M6", 70.224, 77.577], ["M6", 81.024, 77.577],
  ["M6", 91.824, 77.577], ["M6", 102.624, 77.577], ["M6", 113.424, 77.577], ["M6", 124.224, 77.577],
  ["M6", 135.024, 77.577], ["M6", 145.824, 77.577], ["M6", 156.624, 77.577], ["M6", 167.424, 77.577],
  ["M6", 178.224, 77.577], ["M6", 189.024, 77.577], ["M6", 199.824, 77.577], ["M6", 210.624, 77.577],
  ["M6", 221.424, 77.577], ["M6", 232.224, 77.577], ["M6", 243.024, 77.577], ["M6", 253.824, 77.577],
  ["M6", 264.624, 77.577], ["M6", 275.424, 77.577], ["M6", 286.224, 77.577], ["M6", 297.024, 77.577],
  ["M6", 307.824, 77.577], ["M6", 318.624, 77.577], ["M6", 329.424, 77.577], ["M6", 340.022, 77.577],
  ["M6", 5.424, 88.377], ["M6", 16.224, 88.377], ["M6", 27.024, 88.377], ["M6", 37.824, 88.377],
  ["M6", 48.624, 88.377], ["M6", 59.424, 88.377], ["M6", 70.224, 88.377], ["M6", 81.024, 88.377],
  ["M6", 91.824, 88.377], ["M6", 102.624, 88.377], ["M6", 113.424, 88.377], ["M6", 124.224, 88.377],
  ["M6", 135.024, 88.377], ["M6", 145.824, 88.377], ["M6", 156.624, 88.377], ["M6", 167.424, 88.377],
  ["M6", 178.224, 88.377], ["M6", 189.024, 88.377], ["M6", 199.824, 88.377], ["M6", 210.624, 88.377],
  ["M6", 221.424, 88.377], ["M6", 232.224, 88.377], ["M6", 243.024, 88.377], ["M6", 253.824, 88.377],
  ["M6", 264.624, 88.377], ["M6", 275.424, 88.377], ["M6", 286.224, 88.377], ["M6", 297.024, 88.377],
  ["M6", 307.824, 88.377], ["M6", 318.624, 88.377], ["M6", 329.424, 88.377], ["M6", 340.022, 88.377],
  ["M6", 5.424, 99.177], ["M6", 16.224, 99.177], ["M6", 27.024, 99.177], ["M6", 37.824, 99.177],
  ["M6", 48.624, 99.177], ["M6", 59.424, 99.177], ["M6", 70.224, 99.177], ["M6", 81.024, 99.177],
  ["M6", 91.824, 99.177], ["M6", 102.624, 99.177], ["M6", 113.424, 99.177], ["M6", 124.224, 99.177],
  ["M6", 135.024, 99.177], ["M6", 145.824, 99.177], ["M6", 156.624, 99.177], ["M6", 167.424, 99.177],
  ["M6", 178.224, 99.177], ["M6", 189.024, 99.177], ["M6", 199.824, 99.177], ["M6", 210.624, 99.177],
  ["M6", 221.424, 99.177], ["M6", 232.224, 99.177], ["M6", 243.024, 99.177], ["M6", 253.824, 99.177],
  ["M6", 264.624, 99.177], ["M6", 275.424, 99.177], ["M6", 286.224, 99.177], ["M6", 297.024, 99.177],
  ["M6", 307.824, 99.177], ["M6", 318.624, 99.177], ["M6", 329.424, 99.177], ["M6", 340.022, 99.177],
  ["M6", 5.424, 109.977], ["M6", 16.224, 109.977], ["M6", 27.024, 109.977], ["M6", 37.824, 109.977],
  ["M6", 48.624, 109.977], ["M6", 59.424, 109.977], ["M6", 70.224, 109.977], ["M6", 81.024, 109.977],
  ["M6", 91.824, 109.977], ["M6", 102.624, 109.977], ["M6", 113.424, 109.977], ["M6", 124.224, 109.977],
  ["M6", 135.024, 109.977], ["M6", 145.824, 109.977], ["M6", 156.624, 109.977], ["M6", 167.424, 109.977],
  ["M6", 178.224, 109.977], ["M6", 189.024, 109.977], ["M6", 199.824, 109.977], ["M6", 210.624, 109.977],
  ["M6", 221.424, 109.977], ["M6", 232.224, 109.977], ["M6", 243.024, 109.977], ["M6", 253.824, 109.977],
  ["M6", 264.624, 109.977], ["M6", 275.424, 109.977], ["M6", 286.224, 109.977], ["M6", 297.024, 109.977],
  ["M6", 307.824, 109.977], ["M6", 318.624, 109.977], ["M6", 329.424, 109.977], ["M6", 340.022, 109.977],
]
sources.VSS = [
  ["M6", 10.824, 1.593], ["M6", 21.624, 1.593], ["M6", 32.424, 1.593], ["M6", 43.224, 1.593],
  ["M6", 54.024, 1.593], ["M6", 64.824, 1.593], ["M6", 75.624, 1.593], ["M6", 86.424, 1.593],
  ["M6", 97.224, 1.593], ["M6", 108.024, 1.593], ["M6", 118.824, 1.593], ["M6", 129.624, 1.593],
  ["M6", 140.424, 1.593], ["M6", 151.224, 1.593], ["M6", 162.024, 1.593], ["M6", 172.824, 1.593],
  ["M6", 183.624, 1.593], ["M6", 194.424, 1.593], ["M6", 205.224, 1.593], ["M6", 216.024, 1.593],
  ["M6", 226.824, 1.593], ["M6", 237.624, 1.593], ["M6", 248.424, 1.593], ["M6", 259.224, 1.593],
  ["M6", 270.024, 1.593], ["M6", 280.824, 1.593], ["M6", 291.624, 1.593], ["M6", 302.424, 1.593],
  ["M6", 313.224, 1.593], ["M6", 324.024, 1.593], ["M6", 334.824, 1.593], ["M6", 10.824, 12.393],
  ["M6", 21.624, 12.393], ["M6", 32.424, 12.393], ["M6", 43.224, 12.393], ["M6", 54.024, 12.393],
  ["M6", 64.824, 12.393], ["M6", 75.624, 12.393], ["M6", 86.424, 12.393], ["M6", 97.224, 12.393],
  ["M6", 108.024, 12.393], ["M6", 118.824, 12.393], ["M6", 129.624, 12.393], ["M6", 140.424, 12.393],
  ["M6", 151.224, 12.393], ["M6", 162.024, 12.393], ["M6", 172.824, 12.393], ["M6", 183.624, 12.393],
  ["M6", 194.424, 12.393], ["M6", 205.224, 12.393], ["M6", 216.024, 12.393], ["M6", 226.824, 12.393],
  ["M6", 237.624, 12.393], ["M6", 248.424, 12.393], ["M6", 259.224, 12.393], ["M6", 270.024, 12.393],
  ["M6", 280.824, 12.393], ["M6", 291.624, 12.393], ["M6", 302.424, 12.393], ["M6", 313.224, 12.393],
  ["M6", 324.024, 12.393], ["M6", 334.824, 12.393], ["M6", 10.824, 23.193], ["M6", 21.624, 23.193],
  ["M6", 32.424, 23.193], ["M6", 43.224, 23.193], ["M6", 54.024, 23.193], ["M6", 64.824, 23.193],
  ["M6", 75.624, 23.193], ["M6", 86.424, 23.193], ["M6", 97.224, 23.193], ["M6", 108.024, 23.193],
  ["M6", 118.824, 23.193], ["M6", 129.624, 23.193], ["M6", 140.424, 23.193], ["M6", 151.224, 23.193],
  ["M6", 162.024, 23.193], ["M6", 172.824, 23.193], ["M6", 183.624, 23.193], ["M6", 194.424, 23.193],
  ["M6", 205.224, 23.193], ["M6", 216.024, 23.193], ["M6", 226.824, 23.193], ["M6", 237.624, 23.193],
  ["M6", 248.424, 23.193], ["M6", 259.224, 23.193], ["M6", 270.024, 23.193], ["M6", 280.824, 23.193],
  ["M6", 291.624, 23.193], ["M6", 302.424, 23.193], ["M6", 313.224, 23.193], ["M6", 324.024, 23.193],
  ["M6", 334.824, 23.193], ["M6", 10.824, 33.993], ["M6", 21.624, 33.993], ["M6", 32.424, 33.993],
  ["M6", 43.224, 33.993], ["M6", 54.024, 33.993], ["M6", 64.824, 33.993], ["M6", 75.624, 33.993],
  ["M6", 86.424, 33.993], ["M6", 97.224, 33.993], ["M6", 108.024, 33.993], ["M6", 118.824, 33.993],
  ["M6", 129.624, 33.993], ["M6", 140.424, 33.993], ["M6", 151.224, 33.993], ["M6", 162.024, 33.993],
  ["M6", 172.824, 33.993], ["M6", 183.624, 33.993], ["M6", 194.424, 33.993], ["M6", 205.224, 33.993],
  ["M6", 216.024, 33.993], ["M6", 226.824, 33.993], ["M6", 237.624, 33.993], ["M6", 248.424, 33.993],
  ["M6", 259.224, 33.993], ["M6", 270.024, 33.993], ["M6", 280.824, 33.993], ["M6", 291.624, 33.993],
  ["M6", 302.424, 33.993], ["M6", 313.224, 33.993], ["M6", 324.024, 33.993], ["M6", 334.824, 33.993],
  ["M6", 10.824, 44.793], ["M6", 21.624, 44.793], ["M6", 32.424, 44.793], ["M6", 43.224, 44.793],
  ["M6", 54.024, 44.793], ["M6", 64.824, 44.793], ["M6", 75.624, 44.793], ["M6", 86.424, 44.793],
  ["M6", 97.224, 44.793], ["M6", 108.024, 44.793], ["M6", 118.824, 44.793], ["M6", 129.624, 44.793],
  ["M6", 140.424, 44.793], ["M6", 151.224, 44.793], ["M6", 162.024, 44.793], ["M6", 172.824, 44.793],
  ["M6", 183.624, 44.793], ["M6", 194.424, 44.793], ["M6", 205.224, 44.793], ["M6", 216.024, 44.793],
  ["M6", 226.824, 44.793], ["M6", 237.624, 44.793], ["M6", 248.424, 44.793], ["M6", 259.224, 44.793],
  ["M6", 270.024, 44.793], ["M6", 280.824, 44.793], ["M6", 291.624, 44.793], ["M6", 302.424, 44.793],
  ["M6", 313.224, 44.793], ["M6", 324.024, 44.793], ["M6", 334.824, 44.793], ["M6", 10.824, 55.593],
  ["M6", 21.624, 55.593], ["M6", 32.424, 55.593], ["M6", 43.224, 55.593], ["M6", 54.024, 55.593],
  ["M6", 64.824, 55.593], ["M6", 75.624, 55.593], ["M6", 86.424, 55.593], ["M6", 97.224, 55.593],
  ["M6", 108.024, 55.593], ["M6", 118.824, 55.593], ["M6", 129.624, 55.593], ["M6", 140.424, 55.593],
  ["M6", 151.224, 55.593], ["M6", 162.024, 55.593], ["M6", 172.824, 55.593], ["M6", 183.624, 55.593],
  ["M6", 194.424, 55.593], ["M6", 205.224, 55.593], ["M6", 216.024, 55.593], ["M6", 226.824, 55.593],
  ["M6", 237.624, 55.593], ["M6", 248.424, 55.593], ["M6", 259.224, 55.593], ["M6", 270.024, 55.593],
  ["M6", 280.824, 55.593], ["M6", 291.624, 55.593], ["M6", 302.424, 55.593], ["M6", 313.224, 55.593],
  ["M6", 324.024, 55.593], ["M6", 334.824, 55.593], ["M6", 10.824, 66.393], ["M6", 21.624, 66.393],
  ["M6", 32.424, 66.393], ["M6", 43.224, 66.393], ["M6", 54.024, 66.393], ["M6", 64.824, 66.393],
  ["M6", 75.624, 66.393], ["M6", 86.424, 66.393], ["M6", 97.224, 66.393], ["M6", 108.024, 66.393],
  ["M6", 118.824, 66.393], ["M6", 129.624, 66.393], ["M6", 140.424, 66.393], ["M6", 151.224, 66.393],
  ["M6", 162.024, 66.393], ["M6", 172.824, 66.393], ["M6", 183.624, 66.393], ["M6", 194.424, 66.393],
  ["M6", 205.224, 66.393], ["M6", 216.024, 66.393], ["M6", 226.824, 66.393], ["M6", 237.624, 66.393],
  ["M6", 248.424, 66.393], ["M6", 259.224, 66.393], ["M6", 270.024, 66.393], ["M6", 280.824, 66.393],
  ["M6", 291.624, 66.393], ["M6", 302.424, 66.393], ["M6", 313.224, 66.393], ["M6", 324.024, 66.393],
  ["M6", 334.824, 66.393], ["M6", 10.824, 77.193], ["M6", 21.624, 77.193], ["M6", 32.424, 77.193],
  ["M6", 43.224, 77.193], ["M6", 54.024, 77.193], ["M6", 64.824, 77.193], ["M6", 75.624, 77.193],
  ["M6", 86.424, 77.193], ["M6", 97.224, 77.193], ["M6", 108.024, 77.193], ["M6", 118.824, 77.193],
  ["M6", 129.624, 77.193], ["M6", 140.424, 77.193], ["M6", 151.224, 77.193], ["M6", 162.024, 77.193],
  ["M6", 172.824, 77.193], ["M6", 183.624, 77.193], ["M6", 194.424, 77.193], ["M6", 205.224, 77.193],
  ["M6", 216.024, 77.193], ["M6", 226.824, 77.193], ["M6", 237.624, 77.193], ["M6", 248.424, 77.193],
  ["M6", 259.224, 77.193], ["M6", 270.024, 77.193], ["M6", 280.824, 77.193], ["M6", 291.624, 77.193],
  ["M6", 302.424, 77.193], ["M6", 313.224, 77.193], ["M6", 324.024, 77.193], ["M6", 334.824, 77.193],
  ["M6", 10.824, 87.993], ["M6", 21.624, 87.993], ["M6", 32.424, 87.993], ["M6", 43.224, 87.993],
  ["M6", 54.024, 87.993], ["M6", 64.824, 87.993], ["M6", 75.624, 87.993], ["M6", 86.424, 87.993],
  ["M6", 97.224, 87.993], ["M6", 108.024, 87.993], ["M6", 118.824, 87.993], ["M6", 129.624, 87.993],
  ["M6", 140.424, 87.993], ["M6", 151.224, 87.993], ["M6", 162.024, 87.993], ["M6", 172.824, 87.993],
  ["M6", 183.624, 87.993], ["M6", 194.424, 87.993], ["M6", 205.224, 87.993], ["M6", 216.024, 87.993],
  ["M6", 226.824, 87.993], ["M6", 237.624, 87.993], ["M6", 248.424, 87.993], ["M6", 259.224, 87.993],
  ["M6", 270.024, 87.993], ["M6", 280.824, 87.993], ["M6", 291.624, 87.993], ["M6", 302.424, 87.993],
  ["M6", 313.224, 87.993], ["M6", 324.024, 87.993], ["M6", 334.824, 87.993], ["M6", 10.824, 98.793],
  ["M6", 21.624, 98.793], ["M6", 32.424, 98.793], ["M6", 43.224, 98.793], ["M6", 54.024, 98.793],
  ["M6", 64.824, 98.793], ["M6", 75.624, 98.793], ["M6", 86.424, 98.793], ["M6", 97.224, 98.793],
  ["M6", 108.024, 98.793], ["M6", 118.824, 98.793], ["M6", 129.624, 98.793], ["M6", 140.424, 98.793],
  ["M6", 151.224, 98.793], ["M6", 162.024, 98.793], ["M6", 172.824, 98.793], ["M6", 183.624, 98.793],
  ["M6", 194.424, 98.793], ["M6", 205.224, 98.793], ["M6", 216.024, 98.793], ["M6", 226.824, 98.793],
  ["M6", 237.624, 98.793], ["M6", 248.424, 98.793], ["M6", 259.224, 98.793], ["M6", 270.024, 98.793],
  ["M6", 280.824, 98.793], ["M6", 291.624, 98.793], ["M6", 302.424, 98.793], ["M6", 313.224, 98.793],
  ["M6", 324.024, 98.793], ["M6", 334.824, 98.793], ["M6", 10.824, 109.593], ["M6", 21.624, 109.593],
  ["M6", 32.424, 109.593], ["M6", 43.224, 109.593], ["M6", 54.024, 109.593], ["M6", 64.824, 109.593],
  ["M6", 75.624, 109.593], ["M6", 86.424, 109.593], ["M6", 97.224, 109.593], ["M6", 108.024, 109.593],
  ["M6", 118.824, 109.593], ["M6", 129.624, 109.593], ["M6", 140.424, 109.593], ["M6", 151.224, 109.593],
  ["M6", 162.024, 109.593], ["M6", 172.824, 109.593], ["M6", 183.624, 109.593], ["M6", 194.424, 109.593],
  ["M6", 205.224, 109.593], ["M6", 216.024, 109.593], ["M6", 226.824, 109.593], ["M6", 237.624, 109.593],
  ["M6", 248.424, 109.593], ["M6", 259.224, 109.593], ["M6", 270.024, 109.593], ["M6", 280.824, 109.593],
  ["M6", 291.624, 109.593], ["M6", 302.424, 109.593], ["M6", 313.224, 109.593], ["M6", 324.024, 109.593],
  ["M6", 334.824, 109.593],
]
