# ----------------------------------------------------------------------------
# eco.tcl  Top settings of the routed-layout ECO
# ----------------------------------------------------------------------------
# Margins in ps. Hold keeps 6 ps, 2 ps more than in the slice, because flat
# timing of the whole port read a slice's configuration output 5 ps closer
# to its budget than the top's own views did. Setup keeps 12 ps, because
# sign-off read the register block's read path from the south bank 9.5 ps
# worse than the flow's own timing did.
set hold_margin  6
set setup_margin 12

# The setup pass leaves out paths that end at a port. The flow's own report
# times the outbound ports from the reference register's early clock, so
# their misses there are not real (sign-off gives them over 70 ps), and
# speeding up hold buffers for them only took hold from the inbound ports.
# The spine inputs and the register block's read paths need the pass: with
# the spare cells' placement, sign-off found them up to 6 ps short.
# The inbound ports' hold chains are kept from the routed repair; an end that
# the later capture clock takes under the margin may have its chain made
# longer here (eco_hold.tcl).
set kept_hold_ports in_*

set setup_pass   1
set setup_ports  0
set hold_loan    0

# Repeaters on the spine runs to the far slices, and on the register block's
# read paths, are sized up in three passes while a path has less than 25 ps.
# The routed stage after the ECO took up to 10 ps from the read path of the
# south bank, and sign-off read it 9.5 ps worse again.
set setup_sizing  1
set sizing_passes 3
set sizing_margin 25

# Cells that the buffer at each slice's clock pin may take, from the one that
# the tree placed to faster ones, which clock the slice earlier
set slice_clock_cells {
  BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
  BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L
  BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
}

# Cells that the buffer ahead of the inbound capture registers' part of the
# tree may take. The one that gives the least spread between the link port
# registers' clocks while the margins hold is kept (eco_hold.tcl).
set capture_clock_cells {
  BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx4_ASAP7_75t_R
}

set buffer_cell  BUFx2_ASAP7_75t_R
set min_layer    M2
set max_layer    M7
set min_clock_layer M4
