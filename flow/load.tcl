# ============================================================================
# load.tcl : OpenROAD session setup shared by the stages
# ============================================================================

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL)/config.tcl
set_thread_count 8
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir/reports

suppress_message STA 1212

# Timing views at the slow corner
foreach lib $liberty(ss) {
  read_liberty $lib
}
foreach macro $macro_names {
  read_liberty $library_dir/$macro.lib
}
foreach {block view} $block_views {
  read_liberty [string map {CORNER ss} $view]
}
