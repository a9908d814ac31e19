# ----------------------------------------------------------------------------
# grid.tcl  Slice power grid: M1 and M2 rails, M5 and M6 straps
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================
# M6 strap pitch from the tracks. East of the table the write bus and the
# AND-OR read bus (576 bits each) cross every north-south cut, with about
# 100 more for control. Over the 84 um macro row only M6 runs east-west,
# 1,312 tracks at 0.064 um. A VDD and VSS pair is 0.672 um wide and closes
# 12 tracks with its spacing, so pairs every 10.8 um close 96 tracks over
# the row and leave 1,216, of which the routed slice used at most 897 (at
# x = 100 um). Pairs every 5.4 um would leave 1,125 and cut the drop by a
# further 30%, but with them the global router's M6 overflow rose from 812
# to 2,945 edges, the clock nets took detours that spread the tree from 41
# to 72 ps, and hold repair added 2,000 buffers, some on the outbound paths.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 at 2.7 um puts six straps of each net over every payload and header
# macro and three over the table, on their M4 supply pins. It closes about
# 16% of the M5 tracks, where the routed slice used 15%.
set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   2.7

source [file join [file dirname [info script]] strap_offset.tcl]
set m5_offset [strap_offset $m5_pitch $m5_width $m5_spacing]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
foreach extra [edge_strap_offsets $m5_pitch $m5_width $m5_spacing $m5_offset] {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset $extra -number_of_straps 1
}

# The 11 M6 pairs are centred on the core, about 5 um from each edge. With
# the first pair at the south edge, the rows along the north edge and the
# top of the table lay 10 um beyond the last pair and were fed through M5
# alone, which gave the slice its worst drop.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.2

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Macro grid
# ============================================================================
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
