# ============================================================================
# bank_pin_windows.tcl : partition bank pins and partition placements
# ============================================================================
# With MODE=pins, reads the partition's database (DB) and writes the boxes of
# the bank signal pins on M4 at the height of a bank supply pin and within
# 0.1 um of it in x, where a partition bar's end can come within M4.S.2's
# 40 nm of a wire on the signal pin (runs/sampler_bars_1.rst): "pin BANK PIN x0 y0 x1 y1", in um of the
# partition. With MODE=instances, reads the top's database and writes each
# partition instance: "instance NAME x0 y0 x1 y1 ORIENT", and the die:
# "die x1 y1". scripts/bank_pin_windows.py maps the pins into sign-off's DRC
# windows of the top. Output to OUT.

read_db $::env(DB)
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set handle [open $::env(OUT) w]

proc um {value} {
  return [format %.4f [expr {$value / $::micron}]]
}

if {$::env(MODE) eq "pins"} {
  set near [expr {int(0.1 * $micron)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    # Master to partition coordinates, from the bank's box and orientation
    set box    [$inst getBBox]
    set left   [$box xMin]
    set bottom [$box yMin]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
      error "bank [$inst getName] has orientation $orient"
    }
    set supply {}
    set signal {}
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M4"} continue
          set x0 [$geometry xMin]
          set x1 [$geometry xMax]
          set y0 [$geometry yMin]
          set y1 [$geometry yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          set entry [list [$mterm getName] [expr {$left + $x0}] [expr {$bottom + $y0}] \
            [expr {$left + $x1}] [expr {$bottom + $y1}]]
          if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supply $entry
          } else {
            lappend signal $entry
          }
        }
      }
    }
    foreach pin $signal {
      lassign $pin name x0 y0 x1 y1
      foreach bar $supply {
        lassign $bar - u0 v0 u1 v1
        set dx [expr {max(0, max($u0 - $x1, $x0 - $u1))}]
        set overlap [expr {min($y1, $v1) - max($y0, $v0)}]
        if {$dx <= $near && $overlap > 0} {
          puts $handle "pin [$inst getName] $name [um $x0] [um $y0] [um $x1] [um $y1]"
          incr count
          break
        }
      }
    }
  }
  puts "Bank signal pins beside a supply pin: $count"
  if {!$count} {
    error "no bank signal pin beside a supply pin in $::env(DB)"
  }
} else {
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    puts $handle "instance [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]"
    incr count
  }
  set die [$block getDieArea]
  puts $handle "die [um [$die xMax]] [um [$die yMax]]"
  puts "Partition instances: $count"
}
close $handle
