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
# 5.4 um along each pin, so those crossings are the sources and not the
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
  ["M6", 5.100, 6.664], ["M6", 10.500, 6.664], ["M6", 15.900, 6.664], ["M6", 21.300, 6.664],
  ["M6", 26.700, 6.664], ["M6", 32.100, 6.664], ["M6", 37.500, 6.664], ["M6", 42.900, 6.664],
  ["M6", 48.300, 6.664], ["M6", 53.700, 6.664], ["M6", 59.100, 6.664], ["M6", 64.500, 6.664],
  ["M6", 69.900, 6.664], ["M6", 75.300, 6.664], ["M6", 80.700, 6.664], ["M6", 86.100, 6.664],
  ["M6", 91.500, 6.664], ["M6", 96.900, 6.664], ["M6", 102.300, 6.664], ["M6", 107.700, 6.664],
  ["M6", 113.100, 6.664], ["M6", 118.500, 6.664], ["M6", 123.900, 6.664], ["M6", 129.300, 6.664],
  ["M6", 134.700, 6.664], ["M6", 140.100, 6.664], ["M6", 145.500, 6.664], ["M6", 150.900, 6.664],
  ["M6", 156.300, 6.664], ["M6", 161.700, 6.664], ["M6", 167.100, 6.664], ["M6", 172.500, 6.664],
  ["M6", 177.900, 6.664], ["M6", 183.300, 6.664], ["M6", 188.700, 6.664], ["M6", 194.100, 6.664],
  ["M6", 199.500, 6.664], ["M6", 204.900, 6.664], ["M6", 210.300, 6.664], ["M6", 215.700, 6.664],
  ["M6", 221.100, 6.664], ["M6", 226.500, 6.664], ["M6", 231.900, 6.664], ["M6", 237.300, 6.664],
  ["M6", 242.700, 6.664], ["M6", 248.100, 6.664], ["M6", 253.500, 6.664], ["M6", 258.900, 6.664],
  ["M6", 264.300, 6.664], ["M6", 269.700, 6.664], ["M6", 275.100, 6.664], ["M6", 280.500, 6.664],
  ["M6", 285.900, 6.664], ["M6", 291.300, 6.664], ["M6", 296.700, 6.664], ["M6", 302.100, 6.664],
  ["M6", 307.500, 6.664], ["M6", 312.900, 6.664], ["M6", 318.300, 6.664], ["M6", 323.700, 6.664],
  ["M6", 329.100, 6.664], ["M6", 334.500, 6.664], ["M6", 339.860, 6.664], ["M6", 5.100, 17.464],
  ["M6", 10.500, 17.464], ["M6", 15.900, 17.464], ["M6", 21.300, 17.464], ["M6", 26.700, 17.464],
  ["M6", 32.100, 17.464], ["M6", 37.500, 17.464], ["M6", 42.900, 17.464], ["M6", 48.300, 17.464],
  ["M6", 53.700, 17.464], ["M6", 59.100, 17.464], ["M6", 64.500, 17.464], ["M6", 69.900, 17.464],
  ["M6", 75.300, 17.464], ["M6", 80.700, 17.464], ["M6", 86.100, 17.464], ["M6", 91.500, 17.464],
  ["M6", 96.900, 17.464], ["M6", 102.300, 17.464], ["M6", 107.700, 17.464], ["M6", 113.100, 17.464],
  ["M6", 118.500, 17.464], ["M6", 123.900, 17.464], ["M6", 129.300, 17.464], ["M6", 134.700, 17.464],
  ["M6", 140.100, 17.464], ["M6", 145.500, 17.464], ["M6", 150.900, 17.464], ["M6", 156.300, 17.464],
  ["M6", 161.700, 17.464], ["M6", 167.100, 17.464], ["M6", 172.500, 17.464], ["M6", 177.900, 17.464],
  ["M6", 183.300, 17.464], ["M6", 188.700, 17.464], ["M6", 194.100, 17.464], ["M6", 199.500, 17.464],
  ["M6", 204.900, 17.464], ["M6", 210.300, 17.464], ["M6", 215.700, 17.464], ["M6", 221.100, 17.464],
  ["M6", 226.500, 17.464], ["M6", 231.900, 17.464], ["M6", 237.300, 17.464], ["M6", 242.700, 17.464],
  ["M6", 248.100, 17.464], ["M6", 253.500, 17.464], ["M6", 258.900, 17.464], ["M6", 264.300, 17.464],
  ["M6", 269.700, 17.464], ["M6", 275.100, 17.464], ["M6", 280.500, 17.464], ["M6", 285.900, 17.464],
  ["M6", 291.300, 17.464], ["M6", 296.700, 17.464], ["M6", 302.100, 17.464], ["M6", 307.500, 17.464],
  ["M6", 312.900, 17.464], ["M6", 318.300, 17.464], ["M6", 323.700, 17.464], ["M6", 329.100, 17.464],
  ["M6", 334.500, 17.464], ["M6", 339.860, 17.464], ["M6", 5.100, 28.264], ["M6", 10.500, 28.264],
  ["M6", 15.900, 28.264], ["M6", 21.300, 28.264], ["M6", 26.700, 28.264], ["M6", 32.100, 28.264],
  ["M6", 37.500, 28.264], ["M6", 42.900, 28.264], ["M6", 48.300, 28.264], ["M6", 53.700, 28.264],
  ["M6", 59.100, 28.264], ["M6", 64.500, 28.264], ["M6", 69.900, 28.264], ["M6", 75.300, 28.264],
  ["M6", 80.700, 28.264], ["M6", 86.100, 28.264], ["M6", 91.500, 28.264], ["M6", 96.900, 28.264],
  ["M6", 102.300, 28.264], ["M6", 107.700, 28.264], ["M6", 113.100, 28.264], ["M6", 118.500, 28.264],
  ["M6", 123.900, 28.264], ["M6", 129.300, 28.264], ["M6", 134.700, 28.264], ["M6", 140.100, 28.264],
  ["M6", 145.500, 28.264], ["M6", 150.900, 28.264], ["M6", 156.300, 28.264], ["M6", 161.700, 28.264],
  ["M6", 167.100, 28.264], ["M6", 172.500, 28.264], ["M6", 177.900, 28.264], ["M6", 183.300, 28.264],
  ["M6", 188.700, 28.264], ["M6", 194.100, 28.264], ["M6", 199.500, 28.264], ["M6", 204.900, 28.264],
  ["M6", 210.300, 28.264], ["M6", 215.700, 28.264], ["M6", 221.100, 28.264], ["M6", 226.500, 28.264],
  ["M6", 231.900, 28.264], ["M6", 237.300, 28.264], ["M6", 242.700, 28.264], ["M6", 248.100, 28.264],
  ["M6", 253.500, 28.264], ["M6", 258.900, 28.264], ["M6", 264.300, 28.264], ["M6", 269.700, 28.264],
  ["M6", 275.100, 28.264], ["M6", 280.500, 28.264], ["M6", 285.900, 28.264], ["M6", 291.300, 28.264],
  ["M6", 296.700, 28.264], ["M6", 302.100, 28.264], ["M6", 307.500, 28.264], ["M6", 312.900, 28.264],
  ["M6", 318.300, 28.264], ["M6", 323.700, 28.264], ["M6", 329.100, 28.264], ["M6", 334.500, 28.264],
  ["M6", 339.860, 28.264], ["M6", 5.100, 39.064], ["M6", 10.500, 39.064], ["M6", 15.900, 39.064],
  ["M6", 21.300, 39.064], ["M6", 26.700, 39.064], ["M6", 32.100, 39.064], ["M6", 37.500, 39.064],
  ["M6", 42.900, 39.064], ["M6", 48.300, 39.064], ["M6", 53.700, 39.064], ["M6", 59.100, 39.064],
  ["M6", 64.500, 39.064], ["M6", 69.900, 39.064], ["M6", 75.300, 39.064], ["M6", 80.700, 39.064],
  ["M6", 86.100, 39.064], ["M6", 91.500, 39.064], ["M6", 96.900, 39.064], ["M6", 102.300, 39.064],
  ["M6", 107.700, 39.064], ["M6", 113.100, 39.064], ["M6", 118.500, 39.064], ["M6", 123.900, 39.064],
  ["M6", 129.300, 39.064], ["M6", 134.700, 39.064], ["M6", 140.100, 39.064], ["M6", 145.500, 39.064],
  ["M6", 150.900, 39.064], ["M6", 156.300, 39.064], ["M6", 161.700, 39.064], ["M6", 167.100, 39.064],
  ["M6", 172.500, 39.064], ["M6", 177.900, 39.064], ["M6", 183.300, 39.064], ["M6", 188.700, 39.064],
  ["M6", 194.100, 39.064], ["M6", 199.500, 39.064], ["M6", 204.900, 39.064], ["M6", 210.300, 39.064],
  ["M6", 215.700, 39.064], ["M6", 221.100, 39.064], ["M6", 226.500, 39.064], ["M6", 231.900, 39.064],
  ["M6", 237.300, 39.064], ["M6", 242.700, 39.064], ["M6", 248.100, 39.064], ["M6", 253.500, 39.064],
  ["M6", 258.900, 39.064], ["M6", 264.300, 39.064], ["M6", 269.700, 39.064], ["M6", 275.100, 39.064],
  ["M6", 280.500, 39.064], ["M6", 285.900, 39.064], ["M6", 291.300, 39.064], ["M6", 296.700, 39.064],
  ["M6", 302.100, 39.064], ["M6", 307.500, 39.064], ["M6", 312.900, 39.064], ["M6", 318.300, 39.064],
  ["M6", 323.700, 39.064], ["M6", 329.100, 39.064], ["M6", 334.500, 39.064], ["M6", 339.860, 39.064],
  ["M6", 5.100, 49.864], ["M6", 10.500, 49.864], ["M6", 15.900, 49.864], ["M6", 21.300, 49.864],
  ["M6", 26.700, 49.864], ["M6", 32.100, 49.864], ["M6", 37.500, 49.864], ["M6", 42.900, 49.864],
  ["M6", 48.300, 49.864], ["M6", 53.700, 49.864], ["M6", 59.100, 49.864], ["M6", 64.500, 49.864],
  ["M6", 69.900, 49.864], ["M6", 75.300, 49.864], ["M6", 80.700, 49.864], ["M6", 86.100, 49.864],
  ["M6", 91.500, 49.864], ["M6", 96.900, 49.864], ["M6", 102.300, 49.864], ["M6", 107.700, 49.864],
  ["M6", 113.100, 49.864], ["M6", 118.500, 49.864], ["M6", 123.900, 49.864], ["M6", 129.300, 49.864],
  ["M6", 134.700, 49.864], ["M6", 140.100, 49.864], ["M6", 145.500, 49.864], ["M6", 150.900, 49.864],
  ["M6", 156.300, 49.864], ["M6", 161.700, 49.864], ["M6", 167.100, 49.864], ["M6", 172.500, 49.864],
  ["M6", 177.900, 49.864], ["M6", 183.300, 49.864], ["M6", 188.700, 49.864], ["M6", 194.100, 49.864],
  ["M6", 199.500, 49.864], ["M6", 204.900, 49.864], ["M6", 210.300, 49.864], ["M6", 215.700, 49.864],
  ["M6", 221.100, 49.864], ["M6", 226.500, 49.864], ["M6", 231.900, 49.864], ["M6", 237.300, 49.864],
  ["M6", 242.700, 49.864], ["M6", 248.100, 49.864], ["M6", 253.500, 49.864], ["M6", 258.900, 49.864],
  ["M6", 264.300, 49.864], ["M6", 269.700, 49.864], ["M6", 275.100, 49.864], ["M6", 280.500, 49.864],
  ["M6", 285.900, 49.864], ["M6", 291.300, 49.864], ["M6", 296.700, 49.864], ["M6", 302.100, 49.864],
  ["M6", 307.500, 49.864], ["M6", 312.900, 49.864], ["M6", 318.300, 49.864], ["M6", 323.700, 49.864],
  ["M6", 329.100, 49.864], ["M6", 334.500, 49.864], ["M6", 339.860, 49.864], ["M6", 5.100, 60.664],
  ["M6", 10.500, 60.664], ["M6", 15.900, 60.664], ["M6", 21.300, 60.664], ["M6", 26.700, 60.664],
  ["M6", 32.100, 60.664], ["M6", 37.500, 60.664], ["M6", 42.900, 60.664], ["M6", 48.300, 60.664],
  ["M6", 53.700, 60.664], ["M6", 59.100, 60.664], ["M6", 64.500, 60.664], ["M6", 69.900, 60.664],
  ["M6", 75.300, 60.664], ["M6", 80.700, 60.664], ["M6", 86.100, 60.664], ["M6", 91.500, 60.664],
  ["M6", 96.900, 60.664], ["M6", 102.300, 60.664], ["M6", 107.700, 60.664], ["M6", 113.100, 60.664],
  ["M6", 118.500, 60.664], ["M6", 123.900, 60.664], ["M6", 129.300, 60.664], ["M6", 134.700, 60.664],
  ["M6", 140.100, 60.664], ["M6", 145.500, 60.664], ["M6", 150.900, 60.664], ["M6", 156.300, 60.664],
  ["M6", 161.700, 60.664], ["M6", 167.100, 60.664], ["M6", 172.500, 60.664], ["M6", 177.900, 60.664],
  ["M6", 183.300, 60.664], ["M6", 188.700, 60.664], ["M6", 194.100, 60.664], ["M6", 199.500, 60.664],
  ["M6", 204.900, 60.664], ["M6", 210.300, 60.664], ["M6", 215.700, 60.664], ["M6", 221.100, 60.664],
  ["M6", 226.500, 60.664], ["M6", 231.900, 60.664], ["M6", 237.300, 60.664], ["M6", 242.700, 60.664],
  ["M6", 248.100, 60.664], ["M6", 253.500, 60.664], ["M6", 258.900, 60.664], ["M6", 264.300, 60.664],
  ["M6", 269.700, 60.664], ["M6", 275.100, 60.664], ["M6", 280.500, 60.664], ["M6", 285.900, 60.664],
  ["M6", 291.300, 60.664], ["M6", 296.700, 60.664], ["M6", 302.100, 60.664], ["M6", 307.500, 60.664],
  ["M6", 312.900, 60.664], ["M6", 318.300, 60.664], ["M6", 323.700, 60.664], ["M6", 329.100, 60.664],
  ["M6", 334.500, 60.664], ["M6", 339.860, 60.664], ["M6", 5.100, 71.464], ["M6", 10.500, 71.464],
  ["M6", 15.900, 71.464], ["M6", 21.300, 71.464], ["M6", 26.700, 71.464], ["M6", 32.100, 71.464],
  ["M6", 37.500, 71.464], ["M6", 42.900, 71.464], ["M6", 48.300, 71.464], ["M6", 53.700, 71.464],
  ["M6", 59.100, 71.464], ["M6", 64.500, 71.464], ["M6", 69.900, 71.464], ["M6", 75.300, 71.464],
  ["M6", 80.700, 71.464], ["M6", 86.100, 71.464], ["M6", 91.500, 71.464], ["M6", 96.900, 71.464],
  ["M6", 102.300, 71.464], ["M6", 107.700, 71.464], ["M6", 113.100, 71.464], ["M6", 118.500, 71.464],
  ["M6", 123.900, 71.464], ["M6", 129.300, 71.464], ["M6", 134.700, 71.464], ["M6", 140.100, 71.464],
  ["M6", 145.500, 71.464], ["M6", 150.900, 71.464], ["M6", 156.300, 71.464], ["M6", 161.700, 71.464],
  ["M6", 167.100, 71.464], ["M6", 172.500, 71.464], ["M6", 177.900, 71.464], ["M6", 183.300, 71.464],
  ["M6", 188.700, 71.464], ["M6", 194.100, 71.464], ["M6", 199.500, 71.464], ["M6", 204.900, 71.464],
  ["M6", 210.300, 71.464], ["M6", 215.700, 71.464], ["M6", 221.100, 71.464], ["M6", 226.500, 71.464],
  ["M6", 231.900, 71.464], ["M6", 237.300, 71.464], ["M6", 242.700, 71.464], ["M6", 248.100, 71.464],
  ["M6", 253.500, 71.464], ["M6", 258.900, 71.464], ["M6", 264.300, 71.464], ["M6", 269.700, 71.464],
  ["M6", 275.100, 71.464], ["M6", 280.500, 71.464], ["M6", 285.900, 71.464], ["M6", 291.300, 71.464],
  ["M6", 296.700, 71.464], ["M6", 302.100, 71.464], ["M6", 307.500, 71.464], ["M6", 312.900, 71.464],
  ["M6", 318.300, 71.464], ["M6", 323.700, 71.464], ["M6", 329.100, 71.464], ["M6", 334.500, 71.464],
  ["M6", 339.860, 71.464], ["M6", 5.100, 82.264], ["M6", 10.500, 82.264], ["M6", 15.900, 82.264],
  ["M6", 21.300, 82.264], ["M6", 26.700, 82.264], ["M6", 32.100, 82.264], ["M6", 37.500, 82.264],
  ["M6", 42.900, 82.264], ["M6", 48.300, 82.264], ["M6", 53.700, 82.264], ["M6", 59.100, 82.264],
  ["M6", 64.500, 82.264], ["M6", 69.900, 82.264], ["M6", 75.300, 82.264], ["M6", 80.700, 82.264],
  ["M6", 86.100, 82.264], ["M6", 91.500, 82.264], ["M6", 96.900, 82.264], ["M6", 102.300, 82.264],
  ["M6", 107.700, 82.264], ["M6", 113.100, 82.264], ["M6", 118.500, 82.264], ["M6", 123.900, 82.264],
  ["M6", 129.300, 82.264], ["M6", 134.700, 82.264], ["M6", 140.100, 82.264], ["M6", 145.500, 82.264],
  ["M6", 150.900, 82.264], ["M6", 156.300, 82.264], ["M6", 161.700, 82.264], ["M6", 167.100, 82.264],
  ["M6", 172.500, 82.264], ["M6", 177.900, 82.264], ["M6", 183.300, 82.264], ["M6", 188.700, 82.264],
  ["M6", 194.100, 82.264], ["M6", 199.500, 82.264], ["M6", 204.900, 82.264], ["M6", 210.300, 82.264],
  ["M6", 215.700, 82.264], ["M6", 221.100, 82.264], ["M6", 226.500, 82.264], ["M6", 231.900, 82.264],
  ["M6", 237.300, 82.264], ["M6", 242.700, 82.264], ["M6", 248.100, 82.264], ["M6", 253.500, 82.264],
  ["M6", 258.900, 82.264], ["M6", 264.300, 82.264], ["M6", 269.700, 82.264], ["M6", 275.100, 82.264],
  ["M6", 280.500, 82.264], ["M6", 285.900, 82.264], ["M6", 291.300, 82.264], ["M6", 296.700, 82.264],
  ["M6", 302.100, 82.264], ["M6", 307.500, 82.264], ["M6", 312.900, 82.264], ["M6", 318.300, 82.264],
  ["M6", 323.700, 82.264], ["M6", 329.100, 82.264], ["M6", 334.500, 82.264], ["M6", 339.860, 82.264],
  ["M6", 5.100, 93.064], ["M6", 10.500, 93.064], ["M6", 15.900, 93.064], ["M6", 21.300, 93.064],
  ["M6", 26.700, 93.064], ["M6", 32.100, 93.064], ["M6", 37.500, 93.064], ["M6", 42.900, 93.064],
  ["M6", 48.300, 93.064], ["M6", 53.700, 93.064], ["M6", 59.100, 93.064], ["M6", 64.500, 93.064],
  ["M6", 69.900, 93.064], ["M6", 75.300, 93.064], ["M6", 80.700, 93.064], ["M6", 86.100, 93.064],
  ["M6", 91.500, 93.064], ["M6", 96.900, 93.064], ["M6", 102.300, 93.064], ["M6", 107.700, 93.064],
  ["M6", 113.100, 93.064], ["M6", 118.500, 93.064], ["M6", 123.900, 93.064], ["M6", 129.300, 93.064],
  ["M6", 134.700, 93.064], ["M6", 140.100, 93.064], ["M6", 145.500, 93.064], ["M6", 150.900, 93.064],
  ["M6", 156.300, 93.064], ["M6", 161.700, 93.064], ["M6", 167.100, 93.064], ["M6", 172.500, 93.064],
  ["M6", 177.900, 93.064], ["M6", 183.300, 93.064], ["M6", 188.700, 93.064], ["M6", 194.100, 93.064],
  ["M6", 199.500, 93.064], ["M6", 204.900, 93.064], ["M6", 210.300, 93.064], ["M6", 215.700, 93.064],
  ["M6", 221.100, 93.064], ["M6", 226.500, 93.064], ["M6", 231.900, 93.064], ["M6", 237.300, 93.064],
  ["M6", 242.700, 93.064], ["M6", 248.100, 93.064], ["M6", 253.500, 93.064], ["M6", 258.900, 93.064],
  ["M6", 264.300, 93.064], ["M6", 269.700, 93.064], ["M6", 275.100, 93.064], ["M6", 280.500, 93.064],
  ["M6", 285.900, 93.064], ["M6", 291.300, 93.064], ["M6", 296.700, 93.064], ["M6", 302.100, 93.064],
  ["M6", 307.500, 93.064], ["M6", 312.900, 93.064], ["M6", 318.300, 93.064], ["M6", 323.700, 93.064],
  ["M6", 329.100, 93.064], ["M6", 334.500, 93.064], ["M6", 339.860, 93.064], ["M6", 5.100, 103.864],
  ["M6", 10.500, 103.864], ["M6", 15.900, 103.864], ["M6", 21.300, 103.864], ["M6", 26.700, 103.864],
  ["M6", 32.100, 103.864], ["M6", 37.500, 103.864], ["M6", 42.900, 103.864], ["M6", 48.300, 103.864],
  ["M6", 53.700, 103.864], ["M6", 59.100, 103.864], ["M6", 64.500, 103.864], ["M6", 69.900, 103.864],
  ["M6", 75.300, 103.864], ["M6", 80.700, 103.864], ["M6", 86.100, 103.864], ["M6", 91.500, 103.864],
  ["M6", 96.900, 103.864], ["M6", 102.300, 103.864], ["M6", 107.700, 103.864], ["M6", 113.100, 103.864],
  ["M6", 118.500, 103.864], ["M6", 123.900, 103.864], ["M6", 129.300, 103.864], ["M6", 134.700, 103.864],
  ["M6", 140.100, 103.864], ["M6", 145.500, 103.864], ["M6", 150.900, 103.864], ["M6", 156.300, 103.864],
  ["M6", 161.700, 103.864], ["M6", 167.100, 103.864], ["M6", 172.500, 103.864], ["M6", 177.900, 103.864],
  ["M6", 183.300, 103.864], ["M6", 188.700, 103.864], ["M6", 194.100, 103.864], ["M6", 199.500, 103.864],
  ["M6", 204.900, 103.864], ["M6", 210.300, 103.864], ["M6", 215.700, 103.864], ["M6", 221.100, 103.864],
  ["M6", 226.500, 103.864], ["M6", 231.900, 103.864], ["M6", 237.300, 103.864], ["M6", 242.700, 103.864],
  ["M6", 248.100, 103.864], ["M6", 253.500, 103.864], ["M6", 258.900, 103.864], ["M6", 264.300, 103.864],
  ["M6", 269.700, 103.864], ["M6", 275.100, 103.864], ["M6", 280.500, 103.864], ["M6", 285.900, 103.864],
  ["M6", 291.300, 103.864], ["M6", 296.700, 103.864], ["M6", 302.100, 103.864], ["M6", 307.500, 103.864],
  ["M6", 312.900, 103.864], ["M6", 318.300, 103.864], ["M6", 323.700, 103.864], ["M6", 329.100, 103.864],
  ["M6", 334.500, 103.864], ["M6", 339.860, 103.864], ["M6", 5.100, 114.664], ["M6", 10.500, 114.664],
  ["M6", 15.900, 114.664], ["M6", 21.300, 114.664], ["M6", 26.700, 114.664], ["M6", 32.100, 114.664],
  ["M6", 37.500, 114.664], ["M6", 42.900, 114.664], ["M6", 48.300, 114.664], ["M6", 53.700, 114.664],
  ["M6", 59.100, 114.664], ["M6", 64.500, 114.664], ["M6", 69.900, 114.664], ["M6", 75.300, 114.664],
  ["M6", 80.700, 114.664], ["M6", 86.100, 114.664], ["M6", 91.500, 114.664], ["M6", 96.900, 114.664],
  ["M6", 102.300, 114.664], ["M6", 107.700, 114.664], ["M6", 113.100, 114.664], ["M6", 118.500, 114.664],
  ["M6", 123.900, 114.664], ["M6", 129.300, 114.664], ["M6", 134.700, 114.664], ["M6", 140.100, 114.664],
  ["M6", 145.500, 114.664], ["M6", 150.900, 114.664], ["M6", 156.300, 114.664], ["M6", 161.700, 114.664],
  ["M6", 167.100, 114.664], ["M6", 172.500, 114.664], ["M6", 177.900, 114.664], ["M6", 183.300, 114.664],
  ["M6", 188.700, 114.664], ["M6", 194.100, 114.664], ["M6", 199.500, 114.664], ["M6", 204.900, 114.664],
  ["M6", 210.300, 114.664], ["M6", 215.700, 114.664], ["M6", 221.100, 114.664], ["M6", 226.500, 114.664],
  ["M6", 231.900, 114.664], ["M6", 237.300, 114.664], ["M6", 242.700, 114.664], ["M6", 248.100, 114.664],
  ["M6", 253.500, 114.664], ["M6", 258.900, 114.664], ["M6", 264.300, 114.664], ["M6", 269.700, 114.664],
  ["M6", 275.100, 114.664], ["M6", 280.500, 114.664], ["M6", 285.900, 114.664], ["M6", 291.300, 114.664],
  ["M6", 296.700, 114.664], ["M6", 302.100, 114.664], ["M6", 307.500, 114.664], ["M6", 312.900, 114.664],
  ["M6", 318.300, 114.664], ["M6", 323.700, 114.664], ["M6", 329.100, 114.664], ["M6", 334.500, 114.664],
  ["M6", 339.860, 114.664],
]
sources.VSS = [
  ["M6", 2.400, 6.280], ["M6", 7.800, 6.280], ["M6", 13.200, 6.280], ["M6", 18.600, 6.280],
  ["M6", 24.000, 6.280], ["M6", 29.400, 6.280], ["M6", 34.800, 6.280], ["M6", 40.200, 6.280],
  ["M6", 45.600, 6.280], ["M6", 51.000, 6.280], ["M6", 56.400, 6.280], ["M6", 61.800, 6.280],
  ["M6", 67.200, 6.280], ["M6", 72.600, 6.280], ["M6", 78.000, 6.280], ["M6", 83.400, 6.280],
  ["M6", 88.800, 6.280], ["M6", 94.200, 6.280], ["M6", 99.600, 6.280], ["M6", 105.000, 6.280],
  ["M6", 110.400, 6.280], ["M6", 115.800, 6.280], ["M6", 121.200, 6.280], ["M6", 126.600, 6.280],
  ["M6", 132.000, 6.280], ["M6", 137.400, 6.280], ["M6", 142.800, 6.280], ["M6", 148.200, 6.280],
  ["M6", 153.600, 6.280], ["M6", 159.000, 6.280], ["M6", 164.400, 6.280], ["M6", 169.800, 6.280],
  ["M6", 175.200, 6.280], ["M6", 180.600, 6.280], ["M6", 186.000, 6.280], ["M6", 191.400, 6.280],
  ["M6", 196.800, 6.280], ["M6", 202.200, 6.280], ["M6", 207.600, 6.280], ["M6", 213.000, 6.280],
  ["M6", 218.400, 6.280], ["M6", 223.800, 6.280], ["M6", 229.200, 6.280], ["M6", 234.600, 6.280],
  ["M6", 240.000, 6.280], ["M6", 245.400, 6.280], ["M6", 250.800, 6.280], ["M6", 256.200, 6.280],
  ["M6", 261.600, 6.280], ["M6", 267.000, 6.280], ["M6", 272.400, 6.280], ["M6", 277.800, 6.280],
  ["M6", 283.200, 6.280], ["M6", 288.600, 6.280], ["M6", 294.000, 6.280], ["M6", 299.400, 6.280],
  ["M6", 304.800, 6.280], ["M6", 310.200, 6.280], ["M6", 315.600, 6.280], ["M6", 321.000, 6.280],
  ["M6", 326.400, 6.280], ["M6", 331.800, 6.280], ["M6", 337.200, 6.280], ["M6", 2.400, 17.080],
  ["M6", 7.800, 17.080], ["M6", 13.200, 17.080], ["M6", 18.600, 17.080], ["M6", 24.000, 17.080],
  ["M6", 29.400, 17.080], ["M6", 34.800, 17.080], ["M6", 40.200, 17.080], ["M6", 45.600, 17.080],
  ["M6", 51.000, 17.080], ["M6", 56.400, 17.080], ["M6", 61.800, 17.080], ["M6", 67.200, 17.080],
  ["M6", 72.600, 17.080], ["M6", 78.000, 17.080], ["M6", 83.400, 17.080], ["M6", 88.800, 17.080],
  ["M6", 94.200, 17.080], ["M6", 99.600, 17.080], ["M6", 105.000, 17.080], ["M6", 110.400, 17.080],
  ["M6", 115.800, 17.080], ["M6", 121.200, 17.080], ["M6", 126.600, 17.080], ["M6", 132.000, 17.080],
  ["M6", 137.400, 17.080], ["M6", 142.800, 17.080], ["M6", 148.200, 17.080], ["M6", 153.600, 17.080],
  ["M6", 159.000, 17.080], ["M6", 164.400, 17.080], ["M6", 169.800, 17.080], ["M6", 175.200, 17.080],
  ["M6", 180.600, 17.080], ["M6", 186.000, 17.080], ["M6", 191.400, 17.080], ["M6", 196.800, 17.080],
  ["M6", 202.200, 17.080], ["M6", 207.600, 17.080], ["M6", 213.000, 17.080], ["M6", 218.400, 17.080],
  ["M6", 223.800, 17.080], ["M6", 229.200, 17.080], ["M6", 234.600, 17.080], ["M6", 240.000, 17.080],
  ["M6", 245.400, 17.080], ["M6", 250.800, 17.080], ["M6", 256.200, 17.080], ["M6", 261.600, 17.080],
  ["M6", 267.000, 17.080], ["M6", 272.400, 17.080], ["M6", 277.800, 17.080], ["M6", 283.200, 17.080],
  ["M6", 288.600, 17.080], ["M6", 294.000, 17.080], ["M6", 299.400, 17.080], ["M6", 304.800, 17.080],
  ["M6", 310.200, 17.080], ["M6", 315.600, 17.080], ["M6", 321.000, 17.080], ["M6", 326.400, 17.080],
  ["M6", 331.800, 17.080], ["M6", 337.200, 17.080], ["M6", 2.400, 27.880], ["M6", 7.800, 27.880],
  ["M6", 13.200, 27.880], ["M6", 18.600, 27.880], ["M6", 24.000, 27.880], ["M6", 29.400, 27.880],
  ["M6", 34.800, 27.880], ["M6", 40.200, 27.880], ["M6", 45.600, 27.880], ["M6", 51.000, 27.880],
  ["M6", 56.400, 27.880], ["M6", 61.800, 27.880], ["M6", 67.200, 27.880], ["M6", 72.600, 27.880],
  ["M6", 78.000, 27.880], ["M6", 83.400, 27.880], ["M6", 88.800, 27.880], ["M6", 94.200, 27.880],
  ["M6", 99.600, 27.880], ["M6", 105.000, 27.880], ["M6", 110.400, 27.880], ["M6", 115.800, 27.880],
  ["M6", 121.200, 27.880], ["M6", 126.600, 27.880], ["M6", 132.000, 27.880], ["M6", 137.400, 27.880],
  ["M6", 142.800, 27.880], ["M6", 148.200, 27.880], ["M6", 153.600, 27.880], ["M6", 159.000, 27.880],
  ["M6", 164.400, 27.880], ["M6", 169.800, 27.880], ["M6", 175.200, 27.880], ["M6", 180.600, 27.880],
  ["M6", 186.000, 27.880], ["M6", 191.400, 27.880], ["M6", 196.800, 27.880], ["M6", 202.200, 27.880],
  ["M6", 207.600, 27.880], ["M6", 213.000, 27.880], ["M6", 218.400, 27.880], ["M6", 223.800, 27.880],
  ["M6", 229.200, 27.880], ["M6", 234.600, 27.880], ["M6", 240.000, 27.880], ["M6", 245.400, 27.880],
  ["M6", 250.800, 27.880], ["M6", 256.200, 27.880], ["M6", 261.600, 27.880], ["M6", 267.000, 27.880],
  ["M6", 272.400, 27.880], ["M6", 277.800, 27.880], ["M6", 283.200, 27.880], ["M6", 288.600, 27.880],
  ["M6", 294.000, 27.880], ["M6", 299.400, 27.880], ["M6", 304.800, 27.880], ["M6", 310.200, 27.880],
  ["M6", 315.600, 27.880], ["M6", 321.000, 27.880], ["M6", 326.400, 27.880], ["M6", 331.800, 27.880],
  ["M6", 337.200, 27.880], ["M6", 2.400, 38.680], ["M6", 7.800, 38.680], ["M6", 13.200, 38.680],
  ["M6", 18.600, 38.680], ["M6", 24.000, 38.680], ["M6", 29.400, 38.680], ["M6", 34.800, 38.680],
  ["M6", 40.200, 38.680], ["M6", 45.600, 38.680], ["M6", 51.000, 38.680], ["M6", 56.400, 38.680],
  ["M6", 61.800, 38.680], ["M6", 67.200, 38.680], ["M6", 72.600, 38.680], ["M6", 78.000, 38.680],
  ["M6", 83.400, 38.680], ["M6", 88.800, 38.680], ["M6", 94.200, 38.680], ["M6", 99.600, 38.680],
  ["M6", 105.000, 38.680], ["M6", 110.400, 38.680], ["M6", 115.800, 38.680], ["M6", 121.200, 38.680],
  ["M6", 126.600, 38.680], ["M6", 132.000, 38.680], ["M6", 137.400, 38.680], ["M6", 142.800, 38.680],
  ["M6", 148.200, 38.680], ["M6", 153.600, 38.680], ["M6", 159.000, 38.680], ["M6", 164.400, 38.680],
  ["M6", 169.800, 38.680], ["M6", 175.200, 38.680], ["M6", 180.600, 38.680], ["M6", 186.000, 38.680],
  ["M6", 191.400, 38.680], ["M6", 196.800, 38.680], ["M6", 202.200, 38.680], ["M6", 207.600, 38.680],
  ["M6", 213.000, 38.680], ["M6", 218.400, 38.680], ["M6", 223.800, 38.680], ["M6", 229.200, 38.680],
  ["M6", 234.600, 38.680], ["M6", 240.000, 38.680], ["M6", 245.400, 38.680], ["M6", 250.800, 38.680],
  ["M6", 256.200, 38.680], ["M6", 261.600, 38.680], ["M6", 267.000, 38.680], ["M6", 272.400, 38.680],
  ["M6", 277.800, 38.680], ["M6", 283.200, 38.680], ["M6", 288.600, 38.680], ["M6", 294.000, 38.680],
  ["M6", 299.400, 38.680], ["M6", 304.800, 38.680], ["M6", 310.200, 38.680], ["M6", 315.600, 38.680],
  ["M6", 321.000, 38.680], ["M6", 326.400, 38.680], ["M6", 331.800, 38.680], ["M6", 337.200, 38.680],
  ["M6", 2.400, 49.480], ["M6", 7.800, 49.480], ["M6", 13.200, 49.480], ["M6", 18.600, 49.480],
  ["M6", 24.000, 49.480], ["M6", 29.400, 49.480], ["M6", 34.800, 49.480], ["M6", 40.200, 49.480],
  ["M6", 45.600, 49.480], ["M6", 51.000, 49.480], ["M6", 56.400, 49.480], ["M6", 61.800, 49.480],
  ["M6", 67.200, 49.480], ["M6", 72.600, 49.480], ["M6", 78.000, 49.480], ["M6", 83.400, 49.480],
  ["M6", 88.800, 49.480], ["M6", 94.200, 49.480], ["M6", 99.600, 49.480], ["M6", 105.000, 49.480],
  ["M6", 110.400, 49.480], ["M6", 115.800, 49.480], ["M6", 121.200, 49.480], ["M6", 126.600, 49.480],
  ["M6", 132.000, 49.480], ["M6", 137.400, 49.480], ["M6", 142.800, 49.480], ["M6", 148.200, 49.480],
  ["M6", 153.600, 49.480], ["M6", 159.000, 49.480], ["M6", 164.400, 49.480], ["M6", 169.800, 49.480],
  ["M6", 175.200, 49.480], ["M6", 180.600, 49.480], ["M6", 186.000, 49.480], ["M6", 191.400, 49.480],
  ["M6", 196.800, 49.480], ["M6", 202.200, 49.480], ["M6", 207.600, 49.480], ["M6", 213.000, 49.480],
  ["M6", 218.400, 49.480], ["M6", 223.800, 49.480], ["M6", 229.200, 49.480], ["M6", 234.600, 49.480],
  ["M6", 240.000, 49.480], ["M6", 245.400, 49.480], ["M6", 250.800, 49.480], ["M6", 256.200, 49.480],
  ["M6", 261.600, 49.480], ["M6", 267.000, 49.480], ["M6", 272.400, 49.480], ["M6", 277.800, 49.480],
  ["M6", 283.200, 49.480], ["M6", 288.600, 49.480], ["M6", 294.000, 49.480], ["M6", 299.400, 49.480],
  ["M6", 304.800, 49.480], ["M6", 310.200, 49.480], ["M6", 315.600, 49.480], ["M6", 321.000, 49.480],
  ["M6", 326.400, 49.480], ["M6", 331.800, 49.480], ["M6", 337.200, 49.480], ["M6", 2.400, 60.280],
  ["M6", 7.800, 60.280], ["M6", 13.200, 60.280], ["M6", 18.600, 60.280], ["M6", 24.000, 60.280],
  ["M6", 29.400, 60.280], ["M6", 34.800, 60.280], ["M6", 40.200, 60.280], ["M6", 45.600, 60.280],
  ["M6", 51.000, 60.280], ["M6", 56.400, 60.280], ["M6", 61.800, 60.280], ["M6", 67.200, 60.280],
  ["M6", 72.600, 60.280], ["M6", 78.000, 60.280], ["M6", 83.400, 60.280], ["M6", 88.800, 60.280],
  ["M6", 94.200, 60.280], ["M6", 99.600, 60.280], ["M6", 105.000, 60.280], ["M6", 110.400, 60.280],
  ["M6", 115.800, 60.280], ["M6", 121.200, 60.280], ["M6", 126.600, 60.280], ["M6", 132.000, 60.280],
  ["M6", 137.400, 60.280], ["M6", 142.800, 60.280], ["M6", 148.200, 60.280], ["M6", 153.600, 60.280],
  ["M6", 159.000, 60.280], ["M6", 164.400, 60.280], ["M6", 169.800, 60.280], ["M6", 175.200, 60.280],
  ["M6", 180.600, 60.280], ["M6", 186.000, 60.280], ["M6", 191.400, 60.280], ["M6", 196.800, 60.280],
  ["M6", 202.200, 60.280], ["M6", 207.600, 60.280], ["M6", 213.000, 60.280], ["M6", 218.400, 60.280],
  ["M6", 223.800, 60.280], ["M6", 229.200, 60.280], ["M6", 234.600, 60.280], ["M6", 240.000, 60.280],
  ["M6", 245.400, 60.280], ["M6", 250.800, 60.280], ["M6", 256.200, 60.280], ["M6", 261.600, 60.280],
  ["M6", 267.000, 60.280], ["M6", 272.400, 60.280], ["M6", 277.800, 60.280], ["M6", 283.200, 60.280],
  ["M6", 288.600, 60.280], ["M6", 294.000, 60.280], ["M6", 299.400, 60.280], ["M6", 304.800, 60.280],
  ["M6", 310.200, 60.280], ["M6", 315.600, 60.280], ["M6", 321.000, 60.280], ["M6", 326.400, 60.280],
  ["M6", 331.800, 60.280], ["M6", 337.200, 60.280], ["M6", 2.400, 71.080], ["M6", 7.800, 71.080],
  ["M6", 13.200, 71.080], ["M6", 18.600, 71.080], ["M6", 24.000, 71.080], ["M6", 29.400, 71.080],
  ["M6", 34.800, 71.080], ["M6", 40.200, 71.080], ["M6", 45.600, 71.080], ["M6", 51.000, 71.080],
  ["M6", 56.400, 71.080], ["M6", 61.800, 71.080], ["M6", 67.200, 71.080], ["M6", 72.600, 71.080],
  ["M6", 78.000, 71.080], ["M6", 83.400, 71.080], ["M6", 88.800, 71.080], ["M6", 94.200, 71.080],
  ["M6", 99.600, 71.080], ["M6", 105.000, 71.080], ["M6", 110.400, 71.080], ["M6", 115.800, 71.080],
  ["M6", 121.200, 71.080], ["M6", 126.600, 71.080], ["M6", 132.000, 71.080], ["M6", 137.400, 71.080],
  ["M6", 142.800, 71.080], ["M6", 148.200, 71.080], ["M6", 153.600, 71.080], ["M6", 159.000, 71.080],
  ["M6", 164.400, 71.080], ["M6", 169.800, 71.080], ["M6", 175.200, 71.080], ["M6", 180.600, 71.080],
  ["M6", 186.000, 71.080], ["M6", 191.400, 71.080], ["M6", 196.800, 71.080], ["M6", 202.200, 71.080],
  ["M6", 207.600, 71.080], ["M6", 213.000, 71.080], ["M6", 218.400, 71.080], ["M6", 223.800, 71.080],
  ["M6", 229.200, 71.080], ["M6", 234.600, 71.080], ["M6", 240.000, 71.080], ["M6", 245.400, 71.080],
  ["M6", 250.800, 71.080], ["M6", 256.200, 71.080], ["M6", 261.600, 71.080], ["M6", 267.000, 71.080],
  ["M6", 272.400, 71.080], ["M6", 277.800, 71.080], ["M6", 283.200, 71.080], ["M6", 288.600, 71.080],
  ["M6", 294.000, 71.080], ["M6", 299.400, 71.080], ["M6", 304.800, 71.080], ["M6", 310.200, 71.080],
  ["M6", 315.600, 71.080], ["M6", 321.000, 71.080], ["M6", 326.400, 71.080], ["M6", 331.800, 71.080],
  ["M6", 337.200, 71.080], ["M6", 2.400, 81.880], ["M6", 7.800, 81.880], ["M6", 13.200, 81.880],
  ["M6", 18.600, 81.880], ["M6", 24.000, 81.880], ["M6", 29.400, 81.880], ["M6", 34.800, 81.880],
  ["M6", 40.200, 81.880], ["M6", 45.600, 81.880], ["M6", 51.000, 81.880], ["M6", 56.400, 81.880],
  ["M6", 61.800, 81.880], ["M6", 67.200, 81.880], ["M6", 72.600, 81.880], ["M6", 78.000, 81.880],
  ["M6", 83.400, 81.880], ["M6", 88.800, 81.880], ["M6", 94.200, 81.880], ["M6", 99.600, 81.880],
  ["M6", 105.000, 81.880], ["M6", 110.400, 81.880], ["M6", 115.800, 81.880], ["M6", 121.200, 81.880],
  ["M6", 126.600, 81.880], ["M6", 132.000, 81.880], ["M6", 137.400, 81.880], ["M6", 142.800, 81.880],
  ["M6", 148.200, 81.880], ["M6", 153.600, 81.880], ["M6", 159.000, 81.880], ["M6", 164.400, 81.880],
  ["M6", 169.800, 81.880], ["M6", 175.200, 81.880], ["M6", 180.600, 81.880], ["M6", 186.000, 81.880],
  ["M6", 191.400, 81.880], ["M6", 196.800, 81.880], ["M6", 202.200, 81.880], ["M6", 207.600, 81.880],
  ["M6", 213.000, 81.880], ["M6", 218.400, 81.880], ["M6", 223.800, 81.880], ["M6", 229.200, 81.880],
  ["M6", 234.600, 81.880], ["M6", 240.000, 81.880], ["M6", 245.400, 81.880], ["M6", 250.800, 81.880],
  ["M6", 256.200, 81.880], ["M6", 261.600, 81.880], ["M6", 267.000, 81.880], ["M6", 272.400, 81.880],
  ["M6", 277.800, 81.880], ["M6", 283.200, 81.880], ["M6", 288.600, 81.880], ["M6", 294.000, 81.880],
  ["M6", 299.400, 81.880], ["M6", 304.800, 81.880], ["M6", 310.200, 81.880], ["M6", 315.600, 81.880],
  ["M6", 321.000, 81.880], ["M6", 326.400, 81.880], ["M6", 331.800, 81.880], ["M6", 337.200, 81.880],
  ["M6", 2.400, 92.680], ["M6", 7.800, 92.680], ["M6", 13.200, 92.680], ["M6", 18.600, 92.680],
  ["M6", 24.000, 92.680], ["M6", 29.400, 92.680], ["M6", 34.800, 92.680], ["M6", 40.200, 92.680],
  ["M6", 45.600, 92.680], ["M6", 51.000, 92.680], ["M6", 56.400, 92.680], ["M6", 61.800, 92.680],
  ["M6", 67.200, 92.680], ["M6", 72.600, 92.680], ["M6", 78.000, 92.680], ["M6", 83.400, 92.680],
  ["M6", 88.800, 92.680], ["M6", 94.200, 92.680], ["M6", 99.600, 92.680], ["M6", 105.000, 92.680],
  ["M6", 110.400, 92.680], ["M6", 115.800, 92.680], ["M6", 121.200, 92.680], ["M6", 126.600, 92.680],
  ["M6", 132.000, 92.680], ["M6", 137.400, 92.680], ["M6", 142.800, 92.680], ["M6", 148.200, 92.680],
  ["M6", 153.600, 92.680], ["M6", 159.000, 92.680], ["M6", 164.400, 92.680], ["M6", 169.800, 92.680],
  ["M6", 175.200, 92.680], ["M6", 180.600, 92.680], ["M6", 186.000, 92.680], ["M6", 191.400, 92.680],
  ["M6", 196.800, 92.680], ["M6", 202.200, 92.680], ["M6", 207.600, 92.680], ["M6", 213.000, 92.680],
  ["M6", 218.400, 92.680], ["M6", 223.800, 92.680], ["M6", 229.200, 92.680], ["M6", 234.600, 92.680],
  ["M6", 240.000, 92.680], ["M6", 245.400, 92.680], ["M6", 250.800, 92.680], ["M6", 256.200, 92.680],
  ["M6", 261.600, 92.680], ["M6", 267.000, 92.680], ["M6", 272.400, 92.680], ["M6", 277.800, 92.680],
  ["M6", 283.200, 92.680], ["M6", 288.600, 92.680], ["M6", 294.000, 92.680], ["M6", 299.400, 92.680],
  ["M6", 304.800, 92.680], ["M6", 310.200, 92.680], ["M6", 315.600, 92.680], ["M6", 321.000, 92.680],
  ["M6", 326.400, 92.680], ["M6", 331.800, 92.680], ["M6", 337.200, 92.680], ["M6", 2.400, 103.480],
  ["M6", 7.800, 103.480], ["M6", 13.200, 103.480], ["M6", 18.600, 103.480], ["M6", 24.000, 103.480],
  ["M6", 29.400, 103.480], ["M6", 34.800, 103.480], ["M6", 40.200, 103.480], ["M6", 45.600, 103.480],
  ["M6", 51.000, 103.480], ["M6", 56.400, 103.480], ["M6", 61.800, 103.480], ["M6", 67.200, 103.480],
  ["M6", 72.600, 103.480], ["M6", 78.000, 103.480], ["M6", 83.400, 103.480], ["M6", 88.800, 103.480],
  ["M6", 94.200, 103.480], ["M6", 99.600, 103.480], ["M6", 105.000, 103.480], ["M6", 110.400, 103.480],
  ["M6", 115.800, 103.480], ["M6", 121.200, 103.480], ["M6", 126.600, 103.480], ["M6", 132.000, 103.480],
  ["M6", 137.400, 103.480], ["M6", 142.800, 103.480], ["M6", 148.200, 103.480], ["M6", 153.600, 103.480],
  ["M6", 159.000, 103.480], ["M6", 164.400, 103.480], ["M6", 169.800, 103.480], ["M6", 175.200, 103.480],
  ["M6", 180.600, 103.480], ["M6", 186.000, 103.480], ["M6", 191.400, 103.480], ["M6", 196.800, 103.480],
  ["M6", 202.200, 103.480], ["M6", 207.600, 103.480], ["M6", 213.000, 103.480], ["M6", 218.400, 103.480],
  ["M6", 223.800, 103.480], ["M6", 229.200, 103.480], ["M6", 234.600, 103.480], ["M6", 240.000, 103.480],
  ["M6", 245.400, 103.480], ["M6", 250.800, 103.480], ["M6", 256.200, 103.480], ["M6", 261.600, 103.480],
  ["M6", 267.000, 103.480], ["M6", 272.400, 103.480], ["M6", 277.800, 103.480], ["M6", 283.200, 103.480],
  ["M6", 288.600, 103.480], ["M6", 294.000, 103.480], ["M6", 299.400, 103.480], ["M6", 304.800, 103.480],
  ["M6", 310.200, 103.480], ["M6", 315.600, 103.480], ["M6", 321.000, 103.480], ["M6", 326.400, 103.480],
  ["M6", 331.800, 103.480], ["M6", 337.200, 103.480], ["M6", 2.400, 114.280], ["M6", 7.800, 114.280],
  ["M6", 13.200, 114.280], ["M6", 18.600, 114.280], ["M6", 24.000, 114.280], ["M6", 29.400, 114.280],
  ["M6", 34.800, 114.280], ["M6", 40.200, 114.280], ["M6", 45.600, 114.280], ["M6", 51.000, 114.280],
  ["M6", 56.400, 114.280], ["M6", 61.800, 114.280], ["M6", 67.200, 114.280], ["M6", 72.600, 114.280],
  ["M6", 78.000, 114.280], ["M6", 83.400, 114.280], ["M6", 88.800, 114.280], ["M6", 94.200, 114.280],
  ["M6", 99.600, 114.280], ["M6", 105.000, 114.280], ["M6", 110.400, 114.280], ["M6", 115.800, 114.280],
  ["M6", 121.200, 114.280], ["M6", 126.600, 114.280], ["M6", 132.000, 114.280], ["M6", 137.400, 114.280],
  ["M6", 142.800, 114.280], ["M6", 148.200, 114.280], ["M6", 153.600, 114.280], ["M6", 159.000, 114.280],
  ["M6", 164.400, 114.280], ["M6", 169.800, 114.280], ["M6", 175.200, 114.280], ["M6", 180.600, 114.280],
  ["M6", 186.000, 114.280], ["M6", 191.400, 114.280], ["M6", 196.800, 114.280], ["M6", 202.200, 114.280],
  ["M6", 207.600, 114.280], ["M6", 213.000, 114.280], ["M6", 218.400, 114.280], ["M6", 223.800, 114.280],
  ["M6", 229.200, 114.280], ["M6", 234.600, 114.280], ["M6", 240.000, 114.280], ["M6", 245.400, 114.280],
  ["M6", 250.800, 114.280], ["M6", 256.200, 114.280], ["M6", 261.600, 114.280], ["M6", 267.000, 114.280],
  ["M6", 272.400, 114.280], ["M6", 277.800, 114.280], ["M6", 283.200, 114.280], ["M6", 288.600, 114.280],
  ["M6", 294.000, 114.280], ["M6", 299.400, 114.280], ["M6", 304.800, 114.280], ["M6", 310.200, 114.280],
  ["M6", 315.600, 114.280], ["M6", 321.000, 114.280], ["M6", 326.400, 114.280], ["M6", 331.800, 114.280],
  ["M6", 337.200, 114.280],
]
