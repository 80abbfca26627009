# ============================================================================
# floorplan.tcl : ocl_lifter strip, partitions, depth banks and pins
# ============================================================================

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Strip
# ----------------------------------------------------------------------------
# The strip holds two partitions on each side of the centre, with a channel
# between the two of one side. Its width follows the partition abstract.
set partition [[ord::get_db] findMaster ocl_sampler]
set part_width  [expr {[$partition getWidth] / $micron}]
set part_height [expr {[$partition getHeight] / $micron}]
set die_width [expr {ceil((2 * $edge_margin + 4 * $part_width + 2 * $pair_channel \
  + $centre_width) / 0.432) * 0.432}]
puts [format "Strip %.3f x %.3f um, partitions %.3f x %.3f um" \
  $die_width $die_height $part_width $part_height]

# The rows span the partitions' height only. The strips above and below them
# carry pin wires and no cells, which also spares the grid rows too thin for
# its straps.
proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}

set part_y [on_grid [expr {($die_height - $part_height) / 2}] 2.16]
set core_top [expr {$part_y + ceil($part_height / $row_height) * $row_height}]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $part_y [expr {$die_width - $core_margin}] $core_top] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Partitions 0 and 1 are mirrored so that every inner edge faces the centre.
# Each lies on the M5 track grid, so that its pins stay on the top's tracks.
set part_x(0) [on_grid $edge_margin 0.432]
set part_x(1) [on_grid [expr {$part_x(0) + $part_width + $pair_channel}] 0.432]
set centre_left [expr {$part_x(1) + $part_width}]
set part_x(2) [on_grid [expr {$centre_left + $centre_width}] 0.432]
set part_x(3) [on_grid [expr {$part_x(2) + $part_width + $pair_channel}] 0.432]
set centre_right $part_x(2)

foreach index {0 1 2 3} orient {MY MY R0 R0} {
  place_macro -macro_name u_sampler$index -location [list $part_x($index) $part_y] \
    -orientation $orient -exact
}

# ----------------------------------------------------------------------------
# Depth banks
# ----------------------------------------------------------------------------
# The eight banks stand in one row along the north edge of the centre as four
# facing pairs, bank b in slot b, each pair's pins facing its own channel.
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width  [expr {[$bank_master getWidth] / $micron}]
set bank_height [expr {[$bank_master getHeight] / $micron}]
set banks {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $bank_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "expected 8 depth banks, found [llength $banks]"
}

set row_width [expr {8 * $bank_width + 4 * $bank_channel}]
set bank_left [expr {$centre_left + ($centre_right - $centre_left - $row_width) / 2}]
set bank_y [expr {floor(($core_top - $bank_height) / 0.048) * 0.048}]
set x [expr {ceil($bank_left / 0.054 - 1e-6) * 0.054}]
for {set slot 0} {$slot < 8} {incr slot} {
  set slot_x($slot) $x
  set x [expr {$x + $bank_width + ($slot % 2 ? 0 : $bank_channel)}]
  set x [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
}
foreach name $banks {
  regexp {\[(\d+)\\?\]} $name -> index
  place_macro -macro_name $name -location [list $slot_x($index) $bank_y] \
    -orientation [expr {$index % 2 ? "R0" : "MY"}] -exact
}

# ----------------------------------------------------------------------------
# Soft blockages at the channel mouths
# ----------------------------------------------------------------------------
# The bank pin channels and the mouths of the channels between partitions are
# kept free of logic during global placement, for the wires and repeaters.
set mouth 5.4
foreach slot {0 2 4 6} {
  set left [expr {$slot_x($slot) + $bank_width}]
  create_blockage -soft -region [list $left [expr {$bank_y - $mouth}] \
    $slot_x([expr {$slot + 1}]) $core_top]
}
foreach {west east} {0 1 2 3} {
  set left  [expr {$part_x($west) + $part_width}]
  set right $part_x($east)
  create_blockage -soft -region [list $left $part_y $right [expr {$part_y + $mouth}]]
  create_blockage -soft -region [list $left [expr {$core_top - $mouth}] $right $core_top]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Feature fields and result slices sit on the track of the partition pin that
# they join. The depth fields and the handshake spread over the north edge of
# the centre; requests, clock, reset and scan over its south edge.
set pin_size {0.024 0.192}
proc track {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

proc pin_above {port instance pin edge} {
  global block micron pin_size die_height
  set iterm [[$block findInst $instance] findITerm $pin]
  set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $micron}]
  set y [expr {$edge eq "north" ? $die_height : 0}]
  place_pin -pin_name $port -layer M5 -location [list [track $x] $y] \
    -pin_size $pin_size -force_to_die_boundary
}

proc pin_row {ports left right y} {
  global pin_size
  set step [expr {($right - $left) / ([llength $ports] + 1)}]
  set x $left
  foreach port $ports {
    set x [expr {$x + $step}]
    place_pin -pin_name $port -layer M5 -location [list [track $x] $y] \
      -pin_size $pin_size -force_to_die_boundary
  }
}

for {set index 0} {$index < 4} {incr index} {
  for {set bit 0} {$bit < 32} {incr bit} {
    foreach pixel {0 1} {
      pin_above "load_data\[[expr {256 * $pixel + 32 * $index + $bit}]\]" \
        u_sampler$index "feature_data\[[expr {32 * $pixel + $bit}]\]" north
    }
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    foreach lane {0 1} {
      pin_above "res_data\[[expr {256 * $lane + 64 * $index + $bit}]\]" \
        u_sampler$index "result_data\[[expr {64 * $lane + $bit}]\]" south
    }
  }
}

set north_centre {load_valid load_config load_ready}
for {set bit 128} {$bit < 256} {incr bit} {
  lappend north_centre "load_data\[$bit\]" "load_data\[[expr {$bit + 256}]\]"
}
pin_row $north_centre $centre_left $centre_right $die_height

set south_centre {clk rst_n scan_en}
foreach bus {acc_valid acc_voxel scan_in scan_out} width {2 40 24 24} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend south_centre "$bus\[$bit\]"
  }
}
pin_row $south_centre $centre_left $centre_right 0
