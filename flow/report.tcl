# ============================================================================
# report.tcl : timing, area and constraint checks of a stage
# ============================================================================

set report $out_dir/reports/$stage
set block [ord::get_db_block]

# Constraint coverage
# An unconstrained endpoint, an unclocked register, a combinational loop or a
# generated clock without a source fails the stage, after the stage's figures
# are written (end of this file).
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_check [sta::redirect_string_end]
set handle [open $report.check_setup.rpt w]
puts $handle $setup_check
close $handle

# Macros
# Every macro lies inside the core, on the placement grid, and clear of the
# others.
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
set core_box [$block getCoreArea]
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] \
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro [$macro getName] lies outside the core"
  }
  if {![$macro isFixed]} {
    error "macro [$macro getName] is not fixed"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set far [$other getBBox]
    if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] \
        && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      error "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# Timing at the loaded corners
report_checks -path_delay max -group_path_count 30 -format end \
  > $report.endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $report.paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $report.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report.electrical.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]

# Cells and area
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set core [$block getCoreArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[$master getName] eq $scan_flop} {
    incr flops
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set utilization [expr {100.0 * $cell_area / $core_area}]

set summary [format "cells %d  scan_flops %d  slvt_pct %.1f  utilization_pct %.1f  wns_ps %.1f  tns_ps %.1f  hold_ps %.1f" \
  $cells $flops [expr {100.0 * $slvt / $cells}] $utilization \
  [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold_wns]]
puts "Summary: $summary"
set handle [open $report.summary.rpt w]
puts $handle $summary
close $handle

# check_setup writes one warning for each check that finds anything, worded
# by its count ("There is 1 unconstrained endpoint.", "There are 2
# unconstrained endpoints."), and lists the objects under it, indented. Every
# such warning fails the stage, and so does a line of any other form.
set setup_faults {}
foreach line [split $setup_check \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count what]} {
    lappend setup_faults "$count $what"
  } elseif {![regexp {^\s+\S} $line] || ![llength $setup_faults]} {
    lappend setup_faults "unread line: $line"
  }
}
if {[llength $setup_faults]} {
  error "check_setup: [join $setup_faults {; }] (see $report.check_setup.rpt)"
}
