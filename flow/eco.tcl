# ============================================================================
# eco.tcl : repair on extracted parasitics of the routed database
# ============================================================================

set corners {ss ff}
source flow/load.tcl
source flow/stage.tcl
# The ECO judges and repairs against the constraints alone, without the
# flow's margins of the earlier stages: with the top's slew margin of 30%
# the repair of top_route_6 took 85 nets for one slew miss.
# The SPEF comes from the extraction step, since extraction in this session
# would drop the router's patches ahead of the incremental route.
open_stage $out_dir/route.odb 0 $out_dir/eco/route.spef
set slew_margin 0

proc violations {} {
  set count [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0}]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set electrical [sta::redirect_string_end]
  if {[regexp {VIOLATED} $electrical]} {
    incr count
  }
  return $count
}

puts [format "Before: setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# A level's own repair that needs no new wires (flow/LEVEL/eco_pre.tcl)
# comes first; what it leaves goes to the repair below.
level_hook eco_pre

# ----------------------------------------------------------------------------
# Hold buffers on setup paths
# ----------------------------------------------------------------------------
# Earlier stages repair hold on placement and global route estimates, and
# some hold buffers end with far more hold slack than they need: the routed
# partition of clean_build_6 kept three HB4 cells on a feature input, with
# 56 ps of hold slack left at FF, on the path of its worst setup slack
# (+28.9 ps against the specification's +30.8 ps). Where a level sets
# eco_setup_margin_ps, each hold buffer on a path below that setup slack is
# taken out, worst path first, and put back unless the hold slack at its
# loads stays at least hold_keep_ps in both modes. The nets that it joined
# lose their wires and are routed again below.
proc hold_buffer_loads {inst} {
  set out [[$inst findITerm Y] getNet]
  return [lmap iterm [$out getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
}

proc take_out_buffer {inst} {
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set record [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] $in_net [$out_net getName] \
    [lmap iterm [hold_buffer_loads $inst] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  foreach iterm [hold_buffer_loads $inst] {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $record
}

proc put_back_buffer {record} {
  set block [ord::get_db_block]
  lassign $record name master location orient in_net out_name loads
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set out_net [odb::dbNet_create $block $out_name]
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  foreach load $loads {
    lassign $load load_inst load_pin
    set iterm [[$block findInst $load_inst] findITerm $load_pin]
    $iterm disconnect
    $iterm connect $out_net
  }
}

proc worst_hold_at {records} {
  set block [ord::get_db_block]
  set worst 1e9
  foreach record $records {
    foreach load [lindex $record 6] {
      lassign $load load_inst load_pin
      set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $load_inst]/$load_pin"]
      if {![llength $pin]} continue
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc trim_hold_buffers {} {
  global eco_setup_margin_ps hold_keep_ps
  set trimmed {}
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [$inst getName]]/Y"]
    if {![llength $pin]} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $eco_setup_margin_ps} {
      lappend candidates [list [$inst getName] $slack]
    }
  }
  # No two buffers of one chain are taken out, so that each can be put back
  # on its own.
  set joined_nets {}
  set joined_loads {}
  foreach candidate [lsort -real -index 1 $candidates] {
    set inst [[ord::get_db_block] findInst [lindex $candidate 0]]
    if {[[$inst findITerm Y] getNet] in $joined_nets || [$inst getName] in $joined_loads} continue
    set record [take_out_buffer $inst]
    if {[worst_hold_at [list $record]] < $hold_keep_ps} {
      put_back_buffer $record
    } else {
      lappend trimmed $record
      lappend joined_nets [lindex $record 4]
      foreach load [lindex $record 6] {
        lappend joined_loads [lindex $load 0]
      }
    }
  }
  # The same loads in shift
  read_mode shift
  set kept {}
  foreach record $trimmed {
    if {[worst_hold_at [list $record]] < $hold_keep_ps} {
      put_back_buffer $record
    } else {
      lappend kept $record
    }
  }
  read_mode func
  set trimmed $kept
  puts [format "Hold buffers on paths below %.0f ps of setup: %d, taken out: %d; setup %.1f ps, hold %.1f ps" \
    $eco_setup_margin_ps [llength $candidates] [llength $trimmed] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  foreach record $trimmed {
    set net [lindex $record 4]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [llength $trimmed]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Pins whose nets lose their wires besides those of the changed cells: the
# pins that an earlier attempt found without an access point
set unroute_file $out_dir/eco/unroute.txt
set unroute_pins_named {}
if {[file exists $unroute_file]} {
  set handle [open $unroute_file]
  set unroute_pins_named [lsort -unique [split [string trim [read $handle]] "\n"]]
  close $handle
}

# Signal nets of some pins lose their wires. Returns how many did.
proc unroute_pins {iterms} {
  set count 0
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Only new and resized cells may move. Every other cell is locked for the
# legalization, and the nets of what moved or changed lose their wires, so
# that the incremental routes reach them.
set eco_setup_short [expr {[info exists eco_setup_margin_ps] \
  && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin_ps}]
if {[violations] || $eco_setup_short} {
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  if {$eco_setup_short} {
    trim_hold_buffers
  }

  repair_all 0 2

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      lappend changed $inst
    } elseif {[dict get $placed $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A new or resized cell that abuts another can take the access points of
  # that cell's routed pins, and the router then stops (DRT-1231) on a net
  # that was not touched. New and resized cells keep one site free on each
  # side.
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose

  set rerouted 0
  foreach inst $changed {
    incr rerouted [unroute_pins [$inst getITerms]]
  }
  foreach pin $unroute_pins_named {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL"} {
      error "pin $pin of $unroute_file is not in the database"
    }
    incr rerouted [unroute_pins [list $iterm]]
  }
  # The repair can also replace a net by new ones, which have no wires;
  # the count of signal nets without wires shows all that the router is
  # left to route.
  set unwired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unwired
    }
  }
  puts "ECO cells added or resized: [llength $changed], nets unrouted: $rerouted, signal nets without wires: $unwired"
  global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco.rpt

  # A pin left without an access point (DRT-1231) stops the router, often on
  # a net that the repair did not touch. Its name is added to the list of
  # pins whose nets lose their wires, and the stage stops; the next attempt
  # starts from the routed database in a session of its own (mk/flow.mk).
  utl::teeStringBegin
  set status [catch {
    detailed_route \
      -output_drc $out_dir/reports/eco_drc.rpt \
      -droute_end_iter $route_iterations \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {$status} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[llength $pins]} {
      set handle [open $unroute_file a]
      foreach {match pin} $pins {
        puts $handle $pin
      }
      close $handle
      error "ECO route stopped on [expr {[llength $pins] / 2}] pins without access point, added to $unroute_file"
    }
    error "ECO route: $message"
  }
  puts "ECO route violations: [detailed_route_num_drvs]"
} else {
  puts "No violations left on extracted parasitics; the routed wires are kept."
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db $out_dir/eco.odb
