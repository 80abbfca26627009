# ============================================================================
# case_after_read.tcl : read constraints with their case analysis held back
# ============================================================================
#
# The kit's views condition the clock arc of the clock gate ICGx1 on
# ENA + SE, and OpenSTA passes no rising edge through a gate whose SE is held
# at 1 by case analysis. With scan_en = 1 (shift) set while the constraints
# are read, the registers behind the clock gates are left out of the mean
# clock arrival from which the port budgets' reference register is chosen,
# and a register some 1 to 3 ps from the signed-off session's one is chosen.
# The sign-off session clocks those registers in shift.
#
# read_with_case_after runs a command that reads constraints, with every
# set_case_analysis of the constraints held back, and returns the held-back
# argument lists. The caller applies them with set_case_analysis once the
# constraints are read, or leaves some out where it says why. Works in
# openroad and sta.

proc read_with_case_after {command} {
  if {[info procs ::set_case_analysis] eq "" || [info commands ::case_after_read_set] ne ""} {
    error "read_with_case_after: set_case_analysis is not the timer's own procedure"
  }
  rename ::set_case_analysis ::case_after_read_set
  set ::case_after_read {}
  proc ::set_case_analysis {args} {
    lappend ::case_after_read $args
  }
  set code [catch {uplevel 1 $command} result options]
  rename ::set_case_analysis {}
  rename ::case_after_read_set ::set_case_analysis
  if {$code} {
    return -options $options $result
  }
  return $::case_after_read
}
