# ----------------------------------------------------------------------------
# eco.tcl  Top settings of the routed-layout ECO
# ----------------------------------------------------------------------------
# Margins in ps. Hold keeps 6 ps, 2 ps more than in the slice, because flat
# timing of the whole port read a slice's configuration output 5 ps closer
# to its budget than the top's own views did.
set hold_margin  6
set setup_margin 6

# No setup pass at the top. The flow's own report times the outbound ports
# from the reference register's early clock, so their misses there are not
# real (sign-off gives them over 70 ps), and speeding up hold buffers for
# them only took hold from the inbound ports.
set setup_pass   0
set hold_loan    0

# Repeaters on the spine runs to the far slices are sized up on setup misses.
set setup_sizing 1

# Cells that the buffer at each slice's clock pin may take, from the one that
# the tree placed to faster ones, which clock the slice earlier
set slice_clock_cells {
  BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
  BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L
  BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
}

set buffer_cell  BUFx2_ASAP7_75t_R
set min_layer    M2
set max_layer    M7
set min_clock_layer M4
