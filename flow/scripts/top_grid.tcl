# ----------------------------------------------------------------------------
# top_grid.tcl  Top power grid: M1 rails, M5 to M9 straps, slices
# ----------------------------------------------------------------------------
source $::env(LEVEL_SETTINGS)

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# The supply pins of the top are its M9 straps, one under each bump column.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and the lower straps serve the strips and channels, as in the slice.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 crosses every slice's M6 supply pins, which repeat every 10.8 um, so
# each M7 strap meets a strap of its own net every 10.8 um. A VDD and VSS
# pair every 10.8 um closes 20 of the 169 M7 tracks there, which leaves 88%
# of M7 to the spine's north-south runs in the west strip.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.4

# M8 and M9 carry no signals. M8 stays under its 2 um width limit and below
# the 1.805 um at which it would need two cuts a via.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 8.0 -offset 1.2

# One 16 um M9 strap under each bump column, as wide as the bump's landing
# pad, so that each bump feeds its strap over the pad and not at a point.
# The offset runs from the core edge to the strap's centre line.
set m9_offset [expr {$bump_x0 - $core_margin}]
add_pdn_stripe -grid core -layer M9 -width $bump_pad -spacing [expr {$bump_pitch - $bump_pad}] \
  -pitch [expr {2 * $bump_pitch}] -offset $m9_offset -starts_with POWER

# Vias above M6 stand at the cut pitches that the kit's spacing rules need,
# since the default arrays put the V6 cuts too close and the V8 cuts off the
# grid that the GDS needs.
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

utl::info FLW 981 [format "grid: %d by %d bumps from (%.3f, %.3f) at %.0f um, VDD on the even columns" \
  $bump_columns $bump_rows $bump_x0 $bump_y0 $bump_pitch]

# ============================================================================
# Slices
# ============================================================================
# Each slice's supply pins are its M6 straps, which the core grid's M7
# straps cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells mcp_slice \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
