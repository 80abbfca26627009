# ============================================================================
# stage.tcl : session setup and repair shared by the stages after placement
# ============================================================================

source scripts/case_after_read.tcl

# ----------------------------------------------------------------------------
# open_stage db ?margins? ?spef?
# ----------------------------------------------------------------------------
# Reads a database of a built tree with the constraints counted from the
# registers' mean arrival and, unless margins is 0, the flow's margins, the
# platform's wire estimates, the cells kept out of repair, the routing
# layers and the global-route adjustments. Clock nets start at
# clock_min_layer where a level sets it, else at min_layer. With a SPEF,
# the parasitics are read before the constraints and again after them, as
# sign-off reads them, since the constraints choose the budgets' reference
# register when they are read.
proc open_stage {db {margins 1} {spef ""}} {
  global platform_dir dont_use_cells min_layer max_layer layer_adjustments
  read_db $db
  if {$spef ne ""} {
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  }
  set ::clock_tree_built 1
  set ::stage_margins $margins
  read_mode func
  if {$spef ne ""} {
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set clock_min [expr {[info exists ::clock_min_layer] ? $::clock_min_layer : $min_layer}]
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min-$max_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# ----------------------------------------------------------------------------
# repair_all setup_margin hold_margin
# ----------------------------------------------------------------------------
# Electrical repair, then setup and hold repair at the loaded corners.
# Case analysis holds scan_en at 0, and the resizer leaves a constant net
# alone, so the case is lifted for the electrical repair, which then buffers
# the scan enable of every flop. A level sets slew_margin, in percent, where
# routed slews came out above the estimates. The HB delay cells serve hold
# repair only.
proc repair_all {setup_margin hold_margin} {
  repair_electrical
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_hold $hold_margin
}

proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin [expr {[info exists ::slew_margin] ? $::slew_margin : 0}]
  set_case_analysis 0 [get_ports scan_en]
}

proc repair_hold {hold_margin} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -verbose
  read_mode shift
  puts [format "Shift hold: %d endpoints timed, worst %.1f ps" \
    [timed_endpoints] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  repair_timing -hold -hold_margin $hold_margin -verbose
  read_mode func
  set_dont_use $hold_cells
}

# ----------------------------------------------------------------------------
# read_mode mode
# ----------------------------------------------------------------------------
# Reads a mode's constraints over the session's, with their case analysis
# applied after the reading, as in the hand-off's SDC: the budgets' reference
# register is then chosen among every register, those behind the clock gates
# included. Each mode's file sets every command that the other sets, so the
# session then times that mode alone. Hold is repaired in shift as well,
# since the scan ports' budgets differ there.
set stage_margins 1

proc read_mode {mode} {
  set cases [read_with_case_after [list read_constraints constraints/$::env(FLOW_LEVEL)/$mode.sdc]]
  foreach case $cases {
    set_case_analysis {*}$case
  }
  if {$::stage_margins} {
    flow_margins
  }
}

# Endpoints with a hold check
proc timed_endpoints {} {
  llength [sta::find_timing_paths -path_delay min -group_path_count 100000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
}

# ----------------------------------------------------------------------------
# flow_margins
# ----------------------------------------------------------------------------
# Margins of the flow's own on top of the constraints. Where a level sets
# macro_hold_uncertainty_ps, the macros' clock pins take that hold
# uncertainty in place of the clock's, so that repair leaves their inputs
# more hold than other endpoints.
proc flow_margins {} {
  if {[info exists ::macro_hold_uncertainty_ps]} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
      if {[get_property [$pin instance] ref_name] in $::macro_names} {
        lappend pins $pin
      }
    }
    set_clock_uncertainty -hold $::macro_hold_uncertainty_ps $pins
  }
  # The same for the hardened blocks' clock pins, where a level sets
  # block_hold_uncertainty_ps
  if {[info exists ::block_hold_uncertainty_ps]} {
    set pins {}
    foreach {block view} $::block_views {
      foreach inst [get_cells -hierarchical -filter "ref_name == $block"] {
        lappend pins [get_pins [get_full_name $inst]/clk]
      }
    }
    if {[llength $pins]} {
      set_clock_uncertainty -hold $::block_hold_uncertainty_ps $pins
    }
  }
}

# ----------------------------------------------------------------------------
# legalize
# ----------------------------------------------------------------------------
# A level can widen the legalizer's reach with legalize_displacement.
proc legalize {} {
  global_connect
  if {[info exists ::legalize_displacement]} {
    detailed_placement -max_displacement $::legalize_displacement
  } else {
    detailed_placement
  }
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# level_hook name
# ----------------------------------------------------------------------------
# Sources flow/LEVEL/NAME.tcl at global level where a level has one.
proc level_hook {name} {
  set file flow/$::env(FLOW_LEVEL)/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}
