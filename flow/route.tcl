# ============================================================================
# route.tcl : detailed route
# ============================================================================

source flow/load.tcl
read_db $out_dir/grt.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $out_dir/reports/route_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db $out_dir/route.odb
