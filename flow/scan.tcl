# ============================================================================
# scan.tcl : swap every plain flop for its scan twin
# ============================================================================

source flow/load.tcl
read_db $out_dir/floorplan.odb

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# scan_replace fails on ASAP7, so each DFFHQNx1 is rebuilt as SDFHx1 under the
# same name. Both drive QN, so the logic is unchanged. SE joins scan_en here;
# SI is joined when the chains are stitched after global placement.
set block       [ord::get_db_block]
set plain       [[ord::get_db] findMaster $plain_flop]
set scan        [[ord::get_db] findMaster $scan_flop]
set enable_net  [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $plain} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status   [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $scan $name]
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  dict for {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enable_net
  incr swapped
}

set left [llength [lmap inst [$block getInsts] {
  expr {[$inst getMaster] eq $plain ? 1 : [continue]}
}]]
puts "Flops swapped for $scan_flop: $swapped, plain flops left: $left"
if {$left} {
  error "plain flops remain after the scan swap"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db $out_dir/scan.odb
