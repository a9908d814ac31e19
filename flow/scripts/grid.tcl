# ----------------------------------------------------------------------------
# grid.tcl  Slice power grid: M1 rails, M5 and M6 straps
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
# 100 more for control, so 1,250 east-bound routes. Over the 84 um macro row
# only M6 runs east-west: 1,312 tracks at 0.064 um. Below it the 35 um logic
# strip adds 730 on M4 and 545 on M6, for 2,590 in all. A 0.288 um strap
# closes 6 tracks, so a VDD and VSS pair closes 12 per pitch: 14% of M6 at
# 5.4 um, 7% at 10.8 um. At 10.8 um the straps take 135 tracks and the buses
# need 51% of the 2,455 left.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 at 5.4 um puts three straps of each net over every payload and header
# macro and one over the table, on their M4 supply pins.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Macro grid
# ============================================================================
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
