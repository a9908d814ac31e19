# ----------------------------------------------------------------------------
# eco.tcl  Top settings of the routed-layout ECO
# ----------------------------------------------------------------------------
# Margins in ps, as in the slice
set hold_margin  3
set setup_margin 6

# No setup pass at the top. The flow's own report times the outbound ports
# from the reference register's early clock, so their misses there are not
# real (sign-off gives them over 70 ps), and speeding up hold buffers for
# them only took hold from the inbound ports.
set setup_pass   0
set hold_loan    0

# Repeaters on the spine runs to the far slices are sized up on setup misses.
set setup_sizing 1

set buffer_cell  BUFx2_ASAP7_75t_R
set min_layer    M2
set max_layer    M7
set min_clock_layer M4
