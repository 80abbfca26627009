# ============================================================================
# check_vt_mix.tcl : SLVT share of the standard cells of a database
# ============================================================================

read_db $::env(CHECK_DB)
set block  [ord::get_db_block]
set design [$block getName]
set limit  32.0

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------
# Macros and hardened blocks are counted at their own level. Taps, fill and
# decaps have no signal pins and are left out by that test, not by name.
set count(SL) 0
set count(L)  0
set count(R)  0
set left_out  [dict create]
set unknown   [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    dict incr left_out "$name (block)"
    continue
  }
  set signals [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
  }]
  if {![llength $signals]} {
    dict incr left_out "$name (no signal pins)"
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    dict incr unknown $name
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set cells [expr {$count(SL) + $count(L) + $count(R)}]
puts "Vt mix of $design from $::env(CHECK_DB)"
puts [format "  %-8s %7d" SLVT $count(SL)]
puts [format "  %-8s %7d" LVT $count(L)]
puts [format "  %-8s %7d" RVT $count(R)]
puts [format "  %-8s %7d" total $cells]
dict for {name number} $left_out {
  puts [format "  left out %-40s %6d" $name $number]
}

set failures 0
dict for {name number} $unknown {
  puts "FAIL  $number cells of master $name have no Vt suffix"
  incr failures
}
if {!$cells} {
  puts "FAIL  $design has no standard cells"
  exit 1
}
set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $limit} {
  puts [format "FAIL  SLVT %.1f%% of %d cells, above %.0f%%" $share $cells $limit]
  incr failures
} else {
  puts [format "pass  SLVT %.1f%% of %d cells, at most %.0f%%" $share $cells $limit]
}
if {$failures} {
  exit 1
}
