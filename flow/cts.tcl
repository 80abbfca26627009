# ============================================================================
# cts.tcl : clock tree, propagated budgets, setup and hold repair
# ============================================================================

set corners {ss ff}
source flow/load.tcl
source flow/stage.tcl
read_db $out_dir/place.odb
read_constraints constraints/$::env(FLOW_LEVEL)/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer \
  -clock [expr {[info exists clock_min_layer] ? $clock_min_layer : $min_layer}]-$max_layer

# The platform's clock wire estimate (51 ohm/um) lies far above the routed
# layers' resistance, so the tree is built and timed with M5's (19 ohm/um).
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Each bank is clocked through its own gate, so the tree builder takes the
# gate as a macro sink and balances the bank against the registers. The bank
# pins stay on their gates for the build. The gates are sized up first,
# because an ICGx1 drives the 25 fF bank clock pin at over 250 ps of slew.
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] ni $macro_names} continue
  set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  replace_cell [get_full_name $gate] $bank_gate_cell
}

level_hook cts_pre
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -repair_clock_nets \
  {*}$clock_tree_options

level_hook cts_post

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement

set stage cts
source flow/clock_report.tcl

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------
# Inputs count from the mean arrival with the minimum delays of their
# budgets, and the banks need 50 ps of hold, so most hold buffers sit at the
# bank pins.
repair_all $setup_margin $hold_margin
legalize
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source flow/report.tcl

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db $out_dir/cts.odb
