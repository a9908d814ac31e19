# ----------------------------------------------------------------------------
# eco.tcl  Top settings of the routed-layout ECO
# ----------------------------------------------------------------------------
# Margins in ps, as in the slice
set hold_margin  3
set setup_margin 6

# Hold that a faster hold buffer may take from the late one of the
# registers that it feeds, to be paid back on that register's branch
set hold_loan    15

set buffer_cell  BUFx2_ASAP7_75t_R
set min_layer    M2
set max_layer    M7
set min_clock_layer M4
