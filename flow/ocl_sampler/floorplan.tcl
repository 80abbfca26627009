# ============================================================================
# floorplan.tcl : ocl_sampler die, feature banks and pins
# ============================================================================

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set bank_master [[ord::get_db] findMaster fakeram7_256x32]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# The height is fixed by the strip. The width holds cells and macros at the
# target utilization, with every flop counted at its scan twin's size, unless
# the level fixes it (die_width): the outline is part of the interface once
# released, and the utilization then follows the cells.
set flop_growth [expr {[[[ord::get_db] findMaster $scan_flop] getWidth] \
  - [[[ord::get_db] findMaster $plain_flop] getWidth]}]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [$master getWidth]
  if {[$master getName] eq $plain_flop} {
    set width [expr {$width + $flop_growth}]
  }
  set used_area [expr {$used_area + double($width) * [$master getHeight]}]
}
set used_area [expr {$used_area / $micron / $micron}]

set core_height [expr {$die_height - 2 * $core_margin}]
set core_width  [expr {$used_area / $target_utilization / $core_height}]
if {![info exists die_width]} {
  set die_width [expr {ceil(($core_width + 2 * $core_margin) / 0.432) * 0.432}]
}
puts [format "Cell and macro area %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $used_area $die_width $die_height \
  [expr {100.0 * $used_area / (($die_width - 2 * $core_margin) * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
               [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / $micron}]
set core_right  [expr {[$core xMax] / $micron}]
set core_bottom [expr {[$core yMin] / $micron}]
set core_top    [expr {[$core yMax] / $micron}]

# ----------------------------------------------------------------------------
# Feature banks
# ----------------------------------------------------------------------------
# Banks 0 to 3 (even rows) stand at the south edge and banks 4 to 7 (odd rows)
# at the north edge, each row as two facing pairs against the outer (east)
# edge. Bank b takes slot b mod 4 from the inner side; even slots are
# mirrored so that each pair's pins face one shared channel.
#
# The north row stands north_strip below the core edge. No layer of the
# partition crosses a bank, and the address and control pins lie at the top
# of each bank, so the strip carries the nets that reach the north channels
# from the inner side.
set banks {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $bank_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "expected 8 feature banks, found [llength $banks]"
}

set bank_width  [expr {[$bank_master getWidth] / $micron}]
set bank_height [expr {[$bank_master getHeight] / $micron}]
set pitch       0.048

set slot_x(3) [expr {floor(($core_right - $bank_width) / 0.054) * 0.054}]
set slot_x(2) [expr {$slot_x(3) - $bank_channel - $bank_width}]
set slot_x(1) [expr {$slot_x(2) - $bank_width}]
set slot_x(0) [expr {$slot_x(1) - $bank_channel - $bank_width}]
set row_y(0)  [expr {ceil($core_bottom / $pitch) * $pitch}]
set row_y(1)  [expr {floor(($core_top - $bank_height - $north_strip) / $pitch) * $pitch}]

foreach name $banks {
  regexp {g_bank\\?\[(\d+)\\?\]} $name -> index
  set slot [expr {$index % 4}]
  set orient [expr {$slot % 2 ? "R0" : "MY"}]
  place_macro -macro_name $name \
    -location [list $slot_x($slot) $row_y([expr {$index / 4}])] \
    -orientation $orient -exact
}
set bank_left $slot_x(0)

# ----------------------------------------------------------------------------
# Soft blockages over the pin channels and their mouths
# ----------------------------------------------------------------------------
# The placer keeps logic out of the channels and off their mouths, which the
# bank pin wires need. Legalization and repair may still use them for the
# hold buffers in front of the bank pins.
set mouth 2.7
foreach slot {0 2} {
  set left  [expr {$slot_x($slot) + $bank_width}]
  set right [expr {$left + $bank_channel}]
  create_blockage -soft -region [list $left $core_bottom $right \
    [expr {$row_y(0) + $bank_height + $mouth}]]
  create_blockage -soft -region [list $left [expr {$row_y(1) - $mouth}] \
    $right $core_top]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The inner edge holds every pin from the top in its lower pin_band, below the
# depth banks of the centre. Features enter on the north edge and results
# leave on the south edge, both on the inner side of the banks.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

set west_pins  [port_names {scan_in* scan_en rst_n clk bank_enable* bank_write* \
                            sample_valid* sample_corner* bank_address* sample_weight*}]
set north_pins [port_names {feature_data*}]
set south_pins [port_names {result_data* scan_out*}]

set pin_edge [expr {$bank_left - 2.0}]
set_io_pin_constraint -pin_names $west_pins  -region left:2-$pin_band -group -order
set_io_pin_constraint -pin_names $north_pins -region top:2-$pin_edge -group -order
set_io_pin_constraint -pin_names $south_pins -region bottom:2-$pin_edge -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
