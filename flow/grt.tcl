# ============================================================================
# grt.tcl : global route and repair on routed estimates
# ============================================================================

set corners {ss ff}
source flow/load.tcl
read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_constraints constraints/$::env(FLOW_LEVEL)/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
pin_access
global_route -congestion_report_file $out_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on the routed estimates
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cells
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair.rpt

estimate_parasitics -global_routing
set stage grt
source flow/clock_report.tcl
source flow/report.tcl

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db $out_dir/grt.odb
