# ----------------------------------------------------------------------------
# scan_enable.tcl  Slew and load repair of the scan enable's tree
# ----------------------------------------------------------------------------
# The timer of the layout tool takes a net under case analysis as settled and
# checks no slew on it, so the stock repairs leave the scan enable's buffer
# tree as placement built it. Sign-off found 26 of its pins at 0.37 ns
# against the 0.32 ns limit. Its limits are repaired with the enable free,
# with 20% kept in hand for the wires still to come.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $scan_enable
