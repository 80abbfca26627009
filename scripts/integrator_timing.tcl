# ============================================================================
# integrator_timing.tcl : top slack from the handed-off views alone
# ============================================================================

proc fail {message} {
  puts "INTEGRATOR TIMING FAIL: $message"
  exit 1
}

proc input_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$path is not a readable file"
  }
  return $path
}

# The platform file is read first, because its loop over the corners leaves
# its own value in the variable corner.
source flow/platform.tcl

set handoff $::env(HANDOFF_DIR)
set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)
set report  $::env(HANDOFF_REPORT)
file delete -force $report

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
set libraries [concat $liberty($corner) \
  [list $library_dir/fakeram_256x128.lib $handoff/ocl_sampler/ocl_sampler_$corner.lib]]
foreach library $libraries {
  read_liberty [input_file $library]
}
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  fail "the session time unit is not 1 ps"
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------
read_verilog [input_file $handoff/ocl_lifter/ocl_lifter.v]
link_design ocl_lifter

foreach instance {u_sampler0 u_sampler1 u_sampler2 u_sampler3} {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "ocl_sampler"} {
    fail "$instance is not an instance of ocl_sampler"
  }
}

read_spef [input_file $handoff/ocl_lifter/ocl_lifter.spef]

# A constraint that matches nothing fails the session.
set constraints [input_file $handoff/ocl_lifter/ocl_lifter_${mode}_$corner.sdc]
sta::redirect_string_begin
read_sdc $constraints
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^Warning.*(not found|no valid objects|does not match)} $messages line]} {
  fail "$constraints: $line"
}

# With the kit's views OpenSTA passes no rising edge through a clock gate
# whose SE is held at 1, so in shift scan_en is left free and the clock
# reaches the registers behind the gates, as in the sign-off session. The
# functional paths into the scan flops are then timed too, as sign-off times
# them in shift.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e12} {
    fail "the timer gave no worst slack ($value)"
  }
}

set handle [open $report w]
puts $handle "Integrator timing of ocl_lifter, $mode at $corner"
puts $handle [format "setup %.3f" $setup]
puts $handle [format "hold %.3f" $hold]
puts $handle "end"
close $handle
puts [format "integrator timing %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
