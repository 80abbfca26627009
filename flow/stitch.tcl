# ============================================================================
# stitch.tcl : scan chains ordered by placement
# ============================================================================

# The scan flops are ordered along a serpentine of horizontal bands and cut
# into scan_chains chains of equal length, so that each chain stays local.
set block  [ord::get_db_block]
set scan   [[ord::get_db] findMaster $scan_flop]
set band   [expr {round(5.4 * [$block getDbUnitsPerMicron])}]

set ranked {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend ranked [list $row $along $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
  lindex $entry 2
}]
set flop_count [llength $flops]
if {!$flop_count} {
  error "no scan flops to stitch"
}

# Edits go through the timer's netlist commands, so that the timing graph
# follows them.
proc pin_net {path} {
  set net [get_nets -quiet -of_objects [sta::find_pin $path]]
  if {$net eq ""} {
    set net [make_net "scan_[string map {/ _} $path]"]
    connect_pin $net $path
  }
  return [get_full_name $net]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]

  # Chain input
  set net [[[$block findBTerm "scan_in\[$chain\]"] getNet] getName]
  foreach inst [lrange $flops $first $last] {
    connect_pin $net [$inst getName]/SI
    set net [pin_net [$inst getName]/QN]
  }

  # Chain output
  # The port's buffer is taken off its tie cell and driven by the chain.
  set port_net [get_nets [[[$block findBTerm "scan_out\[$chain\]"] getNet] getName]]
  set driver [get_pins -of_objects $port_net -filter "direction == output"]
  set buffer [get_full_name [get_cells -of_objects $driver]]
  set feed [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]
  if {[llength $feed] != 1} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set tie_net [get_nets -of_objects $feed]
  disconnect_pin [get_full_name $tie_net] [get_full_name $feed]
  connect_pin $net [get_full_name $feed]
  if {[llength [get_pins -of_objects $tie_net -filter "direction == input"]] == 0} {
    set tie [get_cells -of_objects [get_pins -of_objects $tie_net]]
    delete_instance [get_full_name $tie]
    delete_net [get_full_name $tie_net]
  }
  puts "Scan chain $chain: [expr {$last - $first + 1}] flops"
}
