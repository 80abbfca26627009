# ============================================================================
# pdn.tcl : ocl_sampler rails, M5 straps and bank connections
# ============================================================================

# Core grid
# The M5 straps are the partition's supply pins. One of each net crosses every
# feature bank, because the strap pitch is below the bank width. The straps
# end at the core edge, since the north and south signal pins are M5 shapes
# in the margin, which a strap run out to the die edge would meet.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Feature banks
# Their M4 supply rails join the M5 straps that cross them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macro_names \
  -orient {R0 MY} -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_connect -grid banks -layers {M4 M5}
