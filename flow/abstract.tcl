# ============================================================================
# abstract.tcl : partition LEF and timing view of one corner
# ============================================================================

source flow/load.tcl
read_db $out_dir/place.odb

# The timing views are written without a driver on the clock port.
set ::timing_model_session 1
read_constraints constraints/$::env(FLOW_LEVEL)/func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

file mkdir $out_dir/views
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $out_dir/views/${design}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$design.lef
}
