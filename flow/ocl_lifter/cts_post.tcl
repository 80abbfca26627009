# ============================================================================
# cts_post.tcl : ocl_lifter clock feed, branch balance, scan chains
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Builder's delay buffers
# ----------------------------------------------------------------------------
# The tree builder delays its tree of clock gates and its tree of free
# registers against each other with chains of delay buffers (delaybuf_*),
# from its own estimate. The branch balance below delays every branch to the
# latest one anyway, from the timer's arrivals, so the chains only lengthen
# the latest branches: without them the tree stage of clean_build_5's
# placement read 488 ps of mean insertion in place of 496, and 113 ps of
# spread over the registers in place of 183. Each chain's loads move to its
# input net.
if {[info exists remove_delay_buffers] && $remove_delay_buffers} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $in_net
    }
    foreach bterm [$out_net getBTerms] {
      error "delay buffer [$inst getName] drives port [$bterm getName]"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }
  puts "Clock delay buffers removed: $removed"
}

# ----------------------------------------------------------------------------
# Partition clock feed
# ----------------------------------------------------------------------------
# The partition clock pins were taken off the clock net ahead of the tree, so
# that the tree builder neither balances the top against the partitions'
# insertion delay nor puts them on its macro tree. Each pin gets a line of
# buffers of its own from the clock port instead, one every 60 um. No new net
# takes its driver's name, since a SPEF reader would take the net's nodes
# (NAME:n) for pins of that instance and drop them.
set feed_master [[ord::get_db] findMaster $feed_buffer]
set port_net    [[$block findBTerm clk] getNet]
set port_box    [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x     [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y     [expr {[$port_box yMax] + 3 * $micron}]
set step        [expr {60 * $micron}]

foreach iterm $partition_clock_pins {
  set name   [[$iterm getInst] getName]
  set box    [$iterm getBBox]
  set end_x  [expr {([$box xMin] + [$box xMax]) / 2}]
  set end_y  [expr {([$box yMin] + [$box yMax]) / 2}]
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set count  [expr {max(1, int(ceil(double($length) / $step)))}]

  set previous $port_net
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set buffer [odb::dbInst_create $block $feed_master clk_feed_${name}_$index]
    set net    [odb::dbNet_create $block clk_feed_${name}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($start_x + ($end_x - $start_x) * $fraction)}] \
      [expr {int($start_y + ($end_y - $start_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  $iterm connect $previous
  puts "Clock feed of $name: $count buffers over [expr {$length / $micron}] um"
}
global_connect

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_partition {inst} {
  expr {[[$inst getMaster] getName] in [dict keys $::block_views]}
}

proc is_clock_buffer {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![is_gate $inst] && [llength [lmap term [$master getMTerms] {
    expr {[$term getSigType] eq "SIGNAL" ? $term : [continue]}
  }]] == 2 && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Nets of the tree below a net, through buffers and gates
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst] || [is_clock_buffer $inst]} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        set nets [concat $nets [tree_nets $below]]
      }
    }
  }
  return $nets
}

# Chain of buffers between a net and some of its loads, the cells placed at
# the points given in microns, one point a cell, the first cell nearest the
# net. Returns the number of cells made.
set chain_count 0
proc buffer_loads {iterms master points} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set previous [[lindex $iterms 0] getNet]
  foreach point $points {
    lassign $point x y
    set name clk_chain_[incr ::chain_count]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x * $micron)}] [expr {int($y * $micron)}]
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $previous
  }
  return [llength $points]
}

# Centre of a pin, or of the first pin of a port, in microns
proc pin_centre {object} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc manhattan_um {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# Some tree buffers drive sinks up to 130 um apart, and the far sinks see up
# to 180 ps of slew. Those sinks get buffers of their own, for up to four
# rounds, since a new buffer can again drive far sinks. The far sinks of a
# net are taken in groups, each within clock_slew_reach_um of its first
# sink, and each group gets a buffer at its centre, led there from the
# net's driver by one more buffer every feed step: one buffer at the centre
# of all far sinks of a net had left a lone register 127 um from its buffer
# (95.1 ps at TT in top_signoff_6). The feed lines are left as they are.
set ::clock_tree_built 1
read_constraints constraints/$::env(FLOW_LEVEL)/func.sdc
estimate_parasitics -placement

proc net_driver_centre {db_net} {
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_centre $iterm]
    }
  }
  return [pin_centre [lindex [$db_net getBTerms] 0]]
}

# Groups of pins {iterm {x y}} by place, in the order of their x
proc place_groups {pins reach} {
  set groups {}
  set pending [lsort -real -index {1 0} $pins]
  while {[llength $pending]} {
    set seed [lindex $pending 0 1]
    set group {}
    set rest {}
    foreach pin $pending {
      if {[manhattan_um $seed [lindex $pin 1]] <= $reach} {
        lappend group $pin
      } else {
        lappend rest $pin
      }
    }
    lappend groups $group
    set pending $rest
  }
  return $groups
}

set slew_master [[ord::get_db] findMaster $clock_slew_buffer]
set step_um [expr {$step / double($micron)}]
for {set round 0} {$round < 4} {incr round} {
  set repaired 0
  foreach db_net [tree_nets $port_net] {
    if {[string match clk_feed_* [$db_net getName]]} continue
    set net [get_nets [$db_net getName]]
    set far {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin slew_max] <= $clock_slew_ps} continue
      set iterm [sta::sta_to_db_pin $pin]
      lappend far [list $iterm [pin_centre $iterm]]
    }
    if {![llength $far]} continue
    set source [net_driver_centre $db_net]
    foreach group [place_groups $far $clock_slew_reach_um] {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $group {
        set sum_x [expr {$sum_x + [lindex $pin 1 0]}]
        set sum_y [expr {$sum_y + [lindex $pin 1 1]}]
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set count [expr {max(1, int(ceil([manhattan_um $source $centre] / $step_um)))}]
      set points {}
      for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / $count}]
        lappend points [list \
          [expr {[lindex $source 0] + ([lindex $centre 0] - [lindex $source 0]) * $fraction}] \
          [expr {[lindex $source 1] + ([lindex $centre 1] - [lindex $source 1]) * $fraction}]]
      }
      buffer_loads [lmap pin $group {lindex $pin 0}] $slew_master $points
      incr repaired
    }
  }
  estimate_parasitics -placement
  puts "Clock slew round $round: $repaired groups buffered"
}

# Clock sinks still over the limit on the estimate
set over 0
set worst {0.0 ""}
foreach db_net [tree_nets $port_net] {
  foreach pin [get_pins -quiet -of_objects [get_nets [$db_net getName]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_ps} {
      incr over
    }
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
}
puts [format "Clock slew after the rounds: %d sinks over %.0f ps, worst %.1f ps at %s" \
  $over $clock_slew_ps {*}$worst]

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# The tree builder balances the clock gates' pins but not the trees behind
# them, so the gated branches' registers spread over 130 ps. Every branch
# that holds no further gate (a gate's own tree, a buffer subtree of ungated
# registers, a partition) is delayed at its entry until its mean late arrival
# meets the latest branch's, less a lead for the depth banks and partitions.

# Sinks below a net: register and bank clock pins, gates and partitions
proc sinks_below {net} {
  set registers {}
  set branches 0
  if {$net eq "NULL"} {
    return [list $registers $branches]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    if {[is_gate $inst] || [is_partition $inst]} {
      incr branches
    } elseif {[is_clock_buffer $inst]} {
      lassign [sinks_below [output_net $inst]] below inner
      set registers [concat $registers $below]
      incr branches $inner
    } else {
      lappend registers $iterm
    }
  }
  return [list $registers $branches]
}

# Branches and their entry pins
proc find_branches {net} {
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    if {[is_partition $inst]} {
      lappend branches [list $iterm partition {}]
    } elseif {[is_gate $inst]} {
      lassign [sinks_below [output_net $inst]] registers inner
      if {$inner} {
        set branches [concat $branches [find_branches [output_net $inst]]]
      } elseif {[llength $registers]} {
        lappend branches [list $iterm gate $registers]
      }
    } elseif {[is_clock_buffer $inst]} {
      lassign [sinks_below [output_net $inst]] registers inner
      if {$inner} {
        set branches [concat $branches [find_branches [output_net $inst]]]
      } elseif {[llength $registers]} {
        lappend branches [list $iterm buffer $registers]
      }
    } else {
      lappend branches [list $iterm register [list $iterm]]
    }
  }
  return $branches
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A partition's registers sit behind its pin, on their mean, by its mean
# insertion at SS, from which its port budgets count. The view's latest
# register (max_clock_tree_path), taken here before, stands about 20 ps
# later, so the leads aimed at came out 20 ps longer in flat timing
# (runs/flat_timing_5.rst).
set partition_insertion [block_mean_insertion [dict get $block_views ocl_sampler] ss]

proc branch_arrival {branch} {
  lassign $branch entry kind registers
  if {$kind eq "partition"} {
    return [expr {[get_property [get_pins [pin_name $entry]] arrival_max_rise] + $::partition_insertion}]
  }
  set total 0.0
  foreach iterm $registers {
    set total [expr {$total + [get_property [get_pins [pin_name $iterm]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $registers]}]
}

# The depth banks need 50 ps of hold on their inputs, which come straight
# from registers beside them, so their clock leads the registers' by
# bank_lead_ps in place of a string of hold buffers at every input.
proc bank_branch {registers} {
  if {![llength $registers]} {
    return 0
  }
  foreach iterm $registers {
    if {[[[$iterm getInst] getMaster] getName] ni $::macro_names} {
      return 0
    }
  }
  return 1
}

# Port registers: the first registers behind the block's data inputs and the
# last ahead of its data outputs, reset and scan aside. Sign-off holds their
# clock within 5% of the period of the mean arrival of all registers.
set data_inputs [lmap port [all_inputs -no_clocks] {
  expr {[regexp {^(rst_n|scan_en|scan_in)} [get_full_name $port]] ? [continue] : $port}
}]
set data_outputs [lmap port [all_outputs] {
  expr {[regexp {^scan_out} [get_full_name $port]] ? [continue] : $port}
}]
set port_registers [dict create]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
    [get_fanin -to $data_outputs -startpoints_only -flat]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} continue
  dict set port_registers [[$iterm getInst] getName] 1
}
puts "Port registers: [dict size $port_registers]"

proc port_branch {registers} {
  foreach iterm $registers {
    if {[dict exists $::port_registers [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Mean late arrival of the top's own registers and bank clock pins
proc register_mean {branches} {
  set total 0.0
  set count 0
  foreach branch $branches {
    lassign $branch entry kind registers
    if {$kind eq "partition"} continue
    foreach iterm $registers {
      set total [expr {$total + [get_property [get_pins [pin_name $iterm]] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set branches [find_branches $port_net]
puts "Clock branches: [llength $branches]"

set delays {}
foreach branch $branches {
  lappend delays [branch_arrival $branch]
}
set order [lsort -real -decreasing -indices $delays]
foreach index [lrange $order 0 7] {
  lassign [lindex $branches $index] entry kind registers
  puts [format "Clock branch %-60s %-9s %5d sinks %7.1f ps" [pin_name $entry] $kind \
    [llength $registers] [lindex $delays $index]]
}
set target [tcl::mathfunc::max {*}$delays]
puts [format "Clock branch target %.1f ps, earliest branch %.1f ps" $target [tcl::mathfunc::min {*}$delays]]

# Branches that follow the mean: the partitions, which lead it by
# partition_lead_ps, and the branches with port registers, which meet it.
# On routed tops the mean came out 50 ps below the latest branch in one
# build and near it in the next, so these branches are set only once the
# others are balanced, against the mean measured then.
proc follows_mean {branch} {
  lassign $branch entry kind registers
  expr {$kind eq "partition" || [port_branch $registers]}
}

# Arrival that a branch aims at
proc branch_aim {branch mean} {
  lassign $branch entry kind registers
  if {$kind eq "partition"} {
    return [expr {$mean - $::partition_lead_ps}]
  }
  if {[port_branch $registers]} {
    return $mean
  }
  set aim $::target
  if {[bank_branch $registers]} {
    set aim [expr {$aim - $::bank_lead_ps}]
  }
  return $aim
}

# Rounds 0 and 1 balance the other branches against the latest, the first
# with an assumed delay for each inserted cell, the second with the delay
# each branch showed. Rounds 2 and 3 do the same for the branches that
# follow the mean. Partitions are fed by lines of fast buffers, so their
# first cells are feed buffers and later ones balance buffers.
set balance_master [[ord::get_db] findMaster $balance_buffer]
set unit_delay [dict create]
set last_cell [dict create]
set mean [register_mean $branches]
for {set round 0} {$round < 4} {incr round} {
  set inserted 0
  foreach branch $branches arrival $delays {
    lassign $branch entry kind registers
    if {[follows_mean $branch] != ($round >= 2)} continue
    set deficit [expr {[branch_aim $branch $mean] - $arrival}]
    set key [pin_name $entry]
    set feed [expr {$kind eq "partition" && $round == 2}]
    set unit [expr {$feed ? $feed_unit_ps : $balance_unit_ps}]
    if {$kind ne "partition" && [dict exists $unit_delay $key] \
        && [llength [dict get $unit_delay $key]] == 1} {
      set unit [dict get $unit_delay $key]
    }
    if {$round < 2} {
      set count [expr {int(floor(($deficit - $balance_tolerance_ps / 2) / $unit)) + 1}]
      if {$deficit < $balance_tolerance_ps} continue
    } elseif {$feed} {
      # Feed buffers stay below the aim; balance buffers make up the rest.
      set count [expr {int(floor($deficit / $unit))}]
    } else {
      set count [expr {int(round($deficit / $unit))}]
    }
    if {$count < 1} continue
    set box [$entry getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [expr {$feed ? $feed_master : $balance_master}]
    incr inserted [buffer_loads [list $entry] $master \
      [lrepeat $count [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]]]
    dict set unit_delay $key [list $count $arrival]
    dict set last_cell $key clk_chain_$::chain_count
  }
  estimate_parasitics -placement
  set updated {}
  foreach branch $branches arrival $delays {
    lassign $branch entry
    set now [branch_arrival $branch]
    set key [pin_name $entry]
    if {[dict exists $unit_delay $key] && [llength [dict get $unit_delay $key]] == 2} {
      lassign [dict get $unit_delay $key] count before
      dict set unit_delay $key [expr {max(5.0, ($now - $before) / $count)}]
    }
    lappend updated $now
  }
  set delays $updated
  set mean [register_mean $branches]
  puts [format "Clock balance round %d: %d cells, branches from %.1f to %.1f ps, register mean %.1f ps" \
    $round $inserted [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] $mean]
}

# Trim: the last cell of each branch that follows the mean takes the size
# among trim_cells that brings the branch nearest its aim, in two passes,
# since the port branches move the mean.
for {set pass 0} {$pass < 2} {incr pass} {
  foreach branch $branches {
    if {![follows_mean $branch]} continue
    lassign $branch entry kind registers
    set key [pin_name $entry]
    if {![dict exists $last_cell $key]} continue
    set cell [dict get $last_cell $key]
    set best {}
    foreach master $trim_cells {
      replace_cell $cell $master
      if {[get_property [get_pins $key] slew_max] > $clock_slew_ps} continue
      set error [expr {abs([branch_arrival $branch] - [branch_aim $branch $mean])}]
      if {![llength $best] || $error < [lindex $best 1]} {
        set best [list $master $error]
      }
    }
    replace_cell $cell [lindex $best 0]
  }
  estimate_parasitics -placement
  set mean [register_mean $branches]
}
foreach branch $branches {
  if {![follows_mean $branch]} continue
  lassign $branch entry kind registers
  puts [format "Clock branch following the mean %-46s %-9s %5d sinks %7.1f ps, aim %7.1f ps" \
    [pin_name $entry] $kind [llength $registers] [branch_arrival $branch] [branch_aim $branch $mean]]
}
puts [format "Clock register mean after the balance %.1f ps" $mean]
global_connect

# ----------------------------------------------------------------------------
# Scan chains by clock branch
# ----------------------------------------------------------------------------
# Chains stitched by placement alone hop between clock branches at most
# flops, and every hop sees the derate on the whole tree below the root,
# which left over 2,000 scan inputs short of hold. The top's chains are
# stitched again with the flops of each branch in one run: branches in
# serpentine order of their centres, flops in serpentine order within a
# branch, cut into scan_chains chains of equal length on the same ports.
set scan_master [[ord::get_db] findMaster $scan_flop]
set band [expr {round(5.4 * $micron)}]

proc serpentine {x y} {
  set row [expr {$y / $::band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# Chain ends
# An end is the net that drives a chain's first scan input, or the pin fed
# by its last flop, found through the ports' buffers. The walk back from a
# scan output stops below a buffer whose output also feeds logic, since
# moving that buffer's input would take its other loads along.
proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set chain_starts {}
set chain_ends   {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} continue
  if {[string match scan_in* $name]} {
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {[$inst getMaster] eq $scan_master} {
        lappend chain_starts $net
        break
      }
      if {![is_clock_buffer $inst] || [output_net $inst] eq "NULL"} break
      set net [output_net $inst]
    }
  } elseif {[string match scan_out* $name]} {
    set pin NULL
    while {1} {
      set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {[llength $driver] != 1} break
      set inst [[lindex $driver 0] getInst]
      if {[$inst getMaster] eq $scan_master} {
        lappend chain_ends $pin
        break
      }
      if {![is_clock_buffer $inst]} break
      set sinks [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr sinks
        }
      }
      if {$sinks != 1 && $pin ne "NULL"} {
        lappend chain_ends $pin
        break
      }
      set pin [buffer_input $inst]
      set net [$pin getNet]
    }
  }
}
if {[llength $chain_starts] != $scan_chains || [llength $chain_ends] != $scan_chains} {
  error "found [llength $chain_starts] chain inputs and [llength $chain_ends] chain outputs of the top, $scan_chains expected"
}

# Order
set branch_of [dict create]
set branch_keys {}
foreach branch $branches {
  lassign $branch entry kind registers
  set flops [lmap iterm $registers {
    expr {[[$iterm getInst] getMaster] eq $scan_master ? [$iterm getInst] : [continue]}
  }]
  if {![llength $flops]} continue
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set key [serpentine [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  lappend branch_keys [list {*}$key [llength $branch_keys]]
  foreach inst $flops {
    dict set branch_of [$inst getName] [expr {[llength $branch_keys] - 1}]
  }
}
set rank {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $branch_keys]] {
  dict set rank [lindex $entry 2] [dict size $rank]
}

set ranked {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_master} continue
  if {![dict exists $branch_of [$inst getName]]} {
    error "scan flop [$inst getName] is on no clock branch"
  }
  lassign [$inst getLocation] x y
  lappend ranked [list [dict get $rank [dict get $branch_of [$inst getName]]] {*}[serpentine $x $y] $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $ranked]]] {
  lindex $entry 3
}]

# Stitch
# Edits go through the timer's netlist commands, which keep the module
# hierarchy in step.
proc flop_output {inst} {
  set path [$inst getName]/QN
  set net [get_nets -quiet -of_objects [get_pins $path]]
  if {$net eq ""} {
    set net [make_net "scan_[string map {/ _} [$inst getName]]"]
    connect_pin $net $path
  }
  return [get_full_name $net]
}

proc move_pin {iterm net} {
  set path "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set old [get_nets -quiet -of_objects [get_pins $path]]
  if {$old ne ""} {
    disconnect_pin [get_full_name $old] $path
  }
  connect_pin $net $path
}

set flop_count [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set net [get_full_name [get_nets [[lindex $chain_starts $chain] getName]]]
  foreach inst [lrange $flops $first $last] {
    move_pin [$inst findITerm SI] $net
    set net [flop_output $inst]
  }
  move_pin [lindex $chain_ends $chain] $net
}

# Buffers left without loads
# The floorplan removed the gates that drove nothing, so a count above zero
# here comes from the stitch.
set unloaded 0
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst]} continue
  set net [output_net $inst]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  if {![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    incr unloaded
  }
}
puts "Scan chains stitched again by clock branch: $flop_count flops in [llength $branch_keys] branches, $unloaded buffers left without loads"

