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

# Chain ports
# The level's own chains take the scan inputs that load nothing and the scan
# outputs that are tied off; the other scan ports belong to partitions.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [tied [$pin getNet]]} {
        return 1
      }
    }
  }
  return 0
}

set chain_inputs {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[string match scan_in* [$bterm getName]] && ($net eq "NULL" || ![llength [$net getITerms]])} {
    lappend chain_inputs [$bterm getName]
  }
  if {[string match scan_out* [$bterm getName]] && $net ne "NULL" && [tied $net]} {
    lappend chain_outputs [$bterm getName]
  }
}
set chain_inputs  [lsort -dictionary $chain_inputs]
set chain_outputs [lsort -dictionary $chain_outputs]
if {[llength $chain_inputs] != $scan_chains || [llength $chain_outputs] != $scan_chains} {
  error "expected $scan_chains free scan ports each way, found [llength $chain_inputs] and [llength $chain_outputs]"
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]

  # Chain input
  set input [$block findBTerm [lindex $chain_inputs $chain]]
  if {[$input getNet] eq "NULL"} {
    odb::dbNet_create $block "scan_in_$chain"
    $input connect [$block findNet "scan_in_$chain"]
  }
  set net [[$input getNet] getName]
  foreach inst [lrange $flops $first $last] {
    connect_pin $net [$inst getName]/SI
    set net [pin_net [$inst getName]/QN]
  }

  # Chain output
  # The port's buffer is taken off its tie cell and driven by the chain.
  set port_net [get_nets [[[$block findBTerm [lindex $chain_outputs $chain]] getNet] getName]]
  set driver [get_pins -of_objects $port_net -filter "direction == output"]
  set buffer [get_full_name [get_cells -of_objects $driver]]
  set feed [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]
  if {[llength $feed] != 1} {
    error "[lindex $chain_outputs $chain] is not driven by a buffer"
  }
  set tie_net [get_nets -of_objects $feed]
  disconnect_pin [get_full_name $tie_net] [get_full_name $feed]
  connect_pin $net [get_full_name $feed]
  if {[llength [get_pins -of_objects $tie_net -filter "direction == input"]] == 0} {
    set tie [get_cells -of_objects [get_pins -of_objects $tie_net]]
    delete_instance [get_full_name $tie]
    delete_net [get_full_name $tie_net]
  }
  puts "Scan chain $chain: [lindex $chain_inputs $chain] to [lindex $chain_outputs $chain], [expr {$last - $first + 1}] flops"
}
