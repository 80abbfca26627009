# ============================================================================
# vt_swap_slvt.tcl : partition database with every third LVT cell as SLVT
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

set seen    0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL" || [incr seen] % 3} continue
  $inst swapMaster $master
  incr swapped
}
puts "swapped $swapped LVT cells for SLVT"

write_db $::env(CHECK_BAD)
