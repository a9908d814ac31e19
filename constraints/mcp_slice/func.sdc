# ----------------------------------------------------------------------------
# func.sdc  Slice timing constraints, functional mode
# ----------------------------------------------------------------------------

# ============================================================================
# core_clk
# ============================================================================
create_clock -name core_clk -period 640 [get_ports core_clk]

set_clock_uncertainty -setup 19.2 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================
# Scan is off in functional operation. The scan flops' shift input keeps its
# setup and hold checks under this value, so the flow repairs shift hold too.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers, loads and variation
# ============================================================================
# The flow sets SDC_VIEWS when it writes the slice's timing views, because a
# driving cell on the clock port would be counted into every arc of them.
if {!([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only. Their delays and their setup and hold
# checks get 10% instead of 5%.
set srams [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late  -cell_delay 1.10 $srams
set_timing_derate -early -cell_check 1.10 $srams
set_timing_derate -late  -cell_check 1.10 $srams

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Each budget covers, with a few ps over, what the routed top gives at the
# slow corner in flat timing, counted from this slice's mean clock arrival.
# The spine arrives by 398 ps and the configuration inputs by 363 ps. The
# link needs the top's 320 ps, 25 ps through the east strip, 35 ps of lag
# from the buffer at each slice's clock pin and 40 ps of OCV on the top's
# 800 ps clock tree, which is 420 ps.

# Spine, from the bank registers
set spine [get_ports spine_*]
set_input_delay {*}$core -max 400 $spine
set_input_delay {*}$core -min 0   $spine

# Configuration and reset, from the bank registers
set config_in [concat [get_ports -filter "direction == input" cfg_*] [get_ports core_rst_n]]
set_input_delay {*}$core -max 370 $config_in
set_input_delay {*}$core -min 0   $config_in

# Configuration responses and events, to the bank registers
set config_out [concat [get_ports -filter "direction == output" cfg_*] [get_ports ev_*]]
set_output_delay {*}$core -max 320 $config_out
set_output_delay {*}$core -min 0   $config_out

# Outbound link
set outbound [get_ports out_*]
set_output_delay {*}$core -max 420 $outbound
set_output_delay {*}$core -min 0   $outbound

# Scan, timed to the west edge like the configuration ports
set_input_delay  {*}$core -max 320 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 320 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
