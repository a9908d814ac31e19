# ----------------------------------------------------------------------------
# func.sdc  Top-level timing constraints, functional mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period 640   [get_ports core_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 19.2 [get_clocks core_clk]
set_clock_uncertainty -setup 300  [get_clocks apb_clk]
set_clock_uncertainty -hold  8.0  [get_clocks {core_clk apb_clk}]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only. They are seen here only when both
# levels are timed flat, and then get 10% like in the slice.
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams] > 0} {
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late  -cell_delay 1.10 $srams
    set_timing_derate -early -cell_check 1.10 $srams
    set_timing_derate -late  -cell_check 1.10 $srams
}

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb  [at_mean_arrival apb_clk]

# Inbound link, west edge
set inbound [get_ports in_*]
set_input_delay {*}$core -max 256 $inbound
set_input_delay {*}$core -min 0   $inbound

# Outbound links, east edge
set outbound [get_ports out*]
set_output_delay {*}$core -max 320 $outbound
set_output_delay {*}$core -min 0   $outbound

# APB
set apb_in  [get_ports -filter "direction == input" apb_p*]
set apb_out [get_ports -filter "direction == output" apb_p*]
set_input_delay  {*}$apb -max 5000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# ============================================================================
# Resets
# ============================================================================
set resets [get_ports {core_rst_n apb_rst_n}]

# Both reset ports are asynchronous and reach only synchronizers. Their paths
# are held to one core_clk period.
set_max_delay -ignore_clock_latency 640 -from $resets
# Hold and removal are left out, because the release is resynchronized.
set_false_path -hold -from $resets

# ============================================================================
# Scan ports
# ============================================================================
set scan_in  [get_ports scan_in*]
set scan_out [get_ports scan_out*]

# scan_in keeps the input delay of shift mode, so that hold repair in the
# flow, which reads this mode alone, reaches the first flop of each chain.
set_input_delay {*}$core -max 4000 $scan_in
set_input_delay {*}$core -min 0    $scan_in

# Scan ports are static in this mode, because only the shift input of a scan
# flop reads scan_in and only the tester reads scan_out. Both are held to the
# shift period, which shift mode times properly.
set_max_delay -ignore_clock_latency 10000 -from $scan_in
# Held to the shift period, like scan_in.
set_max_delay -ignore_clock_latency 10000 -to $scan_out
# No hold check, because nothing outside samples scan_out in this mode.
set_false_path -hold -to $scan_out

# The lockup latch joins an apb_clk part of a chain to a core_clk part. It
# exists only once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups] > 0} {
    # The latch feeds only a shift input, which is static in this mode, so it
    # is held to the shift period like scan_in.
    set_max_delay -ignore_clock_latency 10000 -from $lockups -to [get_clocks core_clk]
    # No hold check, because the shift input captures nothing in this mode.
    set_false_path -hold -from $lockups -to [get_clocks core_clk]
}

# ============================================================================
# core_clk and apb_clk crossing
# ============================================================================
set request_toggle [get_cells u_regs.u_crossing.request_toggle*]
set request_sync   [get_pins u_regs.u_crossing.u_request_sync.meta*/D]
set ack_toggle     [get_cells u_regs.u_crossing.ack_toggle*]
set ack_sync       [get_pins u_regs.u_crossing.u_ack_sync.meta*/D]

# The request toggle enters core_clk through a two-flop synchronizer. Its
# first stage is bounded by one core_clk period, the shorter of the two.
set_max_delay -ignore_clock_latency 640 -from $request_toggle -to $request_sync
# No hold check, because the first stage captures asynchronously.
set_false_path -hold -from $request_toggle -to $request_sync

# The acknowledge toggle enters apb_clk the same way, with the same bound.
set_max_delay -ignore_clock_latency 640 -from $ack_toggle -to $ack_sync
# No hold check, because the first stage captures asynchronously.
set_false_path -hold -from $ack_toggle -to $ack_sync

set command  [get_cells u_regs.u_crossing.held_*]
set response [get_cells u_regs.u_crossing.resp_*]

# The command is held from its request toggle until the core has taken it,
# two core_clk cycles after the synchronizer. Its bound is that of the toggle.
set_max_delay -ignore_clock_latency 640 -from $command -to [get_clocks core_clk]
# No hold check, because the command stays stable around its capture.
set_false_path -hold -from $command -to [get_clocks core_clk]

# The response is held from its acknowledge toggle until the next access,
# and read three apb_clk cycles after the synchronizer. Same bound.
set_max_delay -ignore_clock_latency 640 -from $response -to [get_clocks apb_clk]
# No hold check, because the response stays stable around its capture.
set_false_path -hold -from $response -to [get_clocks apb_clk]
