# ============================================================================
# scan_enable_tied.tcl : partition database with one scan enable tied low
# ============================================================================

# The 100th flop of the chain from scan_in[1] gets its SE from a tie-low
# cell. Every SI connection stays as it was, so only a simulation sees that
# this flop loads D instead of SI in shift.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set net [[$block findBTerm {scan_in[1]}] getNet]
for {set step 1} {$step <= 100} {incr step} {
  set flop ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq ""} {
    error "scan_in[1] has no flop at step $step"
  }
  set net [[$flop findITerm QN] getNet]
}
puts "tying SE of [$flop getName] low"

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_tie_low]
set low [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low

write_db $::env(CHECK_BAD)
