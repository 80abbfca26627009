# ============================================================================
# scan_cut_chain.tcl : partition database with one chain cut
# ============================================================================

# The SI pin of the 200th flop of the chain from scan_in[2] is disconnected,
# so that chain ends there and its rest reaches scan_out[2] from nothing.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set net [[$block findBTerm {scan_in[2]}] getNet]
for {set step 1} {$step <= 200} {incr step} {
  set flop ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq ""} {
    error "scan_in[2] has no flop at step $step"
  }
  set net [[$flop findITerm QN] getNet]
}
puts "cutting SI of [$flop getName]"
[$flop findITerm SI] disconnect

write_db $::env(CHECK_BAD)
