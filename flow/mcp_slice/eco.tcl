# ----------------------------------------------------------------------------
# eco.tcl  Slice settings of the routed-layout ECO
# ----------------------------------------------------------------------------
# Margins in ps. Sign-off's extraction and its choice of reference register
# have read the slice's hold up to 4 ps worse than the flow's, and its setup
# on the spine inputs from 5 ps better to 5 ps worse.
set hold_margin  4
set setup_margin 6

# Hold that a faster hold buffer may take from the late one of the
# registers that it feeds, to be paid back on that register's branch
set hold_loan    15
set setup_pass   1

# Repeater sizing on setup misses is left to the routed repair here.
set setup_sizing 0

set buffer_cell  BUFx2_ASAP7_75t_R
set min_layer    M2
set max_layer    M6
set min_clock_layer M4
