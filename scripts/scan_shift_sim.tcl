# ============================================================================
# scan_shift_sim.tcl : netlist and traced scan chains of a database
# ============================================================================

read_db $::env(CHECK_DB)
set block  [ord::get_db_block]
set design [$block getName]
set out    $::env(CHECK_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
write_verilog $out/netlist.v

# Taps, fill and decaps have no signal pins and get empty modules. Every
# library's cells are listed, so that this one file also serves the netlists
# of the blocks below.
set handle [open $out/physical.v w]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} continue
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
    }]
    if {![llength $signals]} {
      puts $handle "module [$master getName];\nendmodule\n"
    }
  }
}
close $handle
if {[info exists ::env(CHECK_NETLIST_ONLY)]} {
  exit 0
}

# ----------------------------------------------------------------------------
# Chains of hardened blocks
# ----------------------------------------------------------------------------
# A block's own chains were traced on its database. Each line gives master,
# chain input pin, chain output pin, length and inversion.
set through [dict create]
if {[info exists ::env(CHECK_BLOCK_CHAINS)]} {
  foreach file $::env(CHECK_BLOCK_CHAINS) {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[string trim $line] eq ""} continue
      if {[llength $line] != 5} {
        puts "FAIL  unparsed line in $file: $line"
        exit 1
      }
      lassign $line master input output length inverted
      dict set through $master $input [list $output $length $inverted]
    }
    close $handle
  }
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# One step searches the buffer tree of a net for the scan loads on it: an SI
# pin, a block's chain input or a scan output port. Functional loads of the
# same net are passed over.
proc scan_loads {start} {
  global through
  set found {}
  set queue [list [list $start 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[dict exists $through $master $pin]} {
        lappend found [list block $iterm $inverted]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list untraced $iterm $inverted]
      } elseif {[output_net $inst] eq "NULL"} {
        continue
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [output_net $inst] $inverted]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [list [output_net $inst] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [[$iterm getMTerm] getName]
    }
  }
  return ""
}

proc port_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

set failures 0
proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}

set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set outputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_out* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {![llength $inputs] || [llength $inputs] != [llength $outputs]} {
  fail "$design has [llength $inputs] scan inputs and [llength $outputs] scan outputs"
}

set chains {}
set on_chain [dict create]
set reached  [dict create]
foreach input $inputs {
  set net      [[$block findBTerm $input] getNet]
  set length   0
  set own      0
  set inverted 0
  set blocks   {}
  set ending   ""
  while {$ending eq ""} {
    if {$net eq "NULL"} {
      set ending "unconnected net after $length flops"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {
        lassign $load kind object
        expr {$kind eq "port" ? [$object getName] : ($kind eq "flop" ? [$object getName] : "[[$object getInst] getName]/[[$object getMTerm] getName]")}
      }]
      set ending [expr {[llength $loads] ? "forks into [join $names {, }]" : "ends at net [$net getName]"}]
      append ending " after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object parity
    set inverted [expr {$inverted ^ $parity}]
    switch $kind {
      port {
        set ending [$object getName]
      }
      flop {
        if {[dict exists $on_chain [$object getName]]} {
          set ending "loops at [$object getName] after $length flops"
          break
        }
        dict set on_chain [$object getName] $input
        incr length
        incr own
        set net [output_net $object]
        set inverted [expr {$inverted ^ [string match *N [output_pin $object]]}]
      }
      block {
        set inst [$object getInst]
        set pin  [[$object getMTerm] getName]
        lassign [dict get $through [[$inst getMaster] getName] $pin] leaving count flip
        incr length $count
        set inverted [expr {$inverted ^ $flip}]
        lappend blocks "[$inst getName]/$pin"
        set net [[$inst findITerm $leaving] getNet]
      }
      untraced {
        set ending "reaches [[$object getInst] getName]/[[$object getMTerm] getName], a block with no traced chains"
      }
    }
  }
  if {![string match scan_out* $ending]} {
    fail "$input $ending"
    continue
  }
  if {[dict exists $reached $ending]} {
    fail "$input and [dict get $reached $ending] both reach $ending"
  }
  dict set reached $ending $input
  lappend chains [list $input $ending $length $inverted $own $blocks]
}

foreach output $outputs {
  if {![dict exists $reached $output]} {
    fail "$output is reached by no chain"
  }
}
set stitched [dict size $on_chain]
if {$stitched != $scan_flops} {
  fail "[expr {$scan_flops - $stitched}] of $scan_flops scan flops of $design lie on no chain"
}

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------
# chains.txt serves a level above; chains.hex gives the testbench, for each
# scan input, the output index, the inversion and the length.
set text  [open $out/chains.txt w]
set table [open $out/chains.hex w]
foreach chain [lsort -dictionary -index 0 $chains] {
  lassign $chain input output length inverted own blocks
  puts $text [list $design $input $output $length $inverted]
  puts $table [format "@%x %02x%x%05x" [port_index $input] [port_index $output] $inverted $length]
  set through_text [expr {[llength $blocks] ? ", through [join $blocks {, }]" : ""}]
  puts [format "chain %-12s to %-13s %5d flops (%d own%s), %s" $input $output $length \
    $own $through_text [expr {$inverted ? "inverted" : "not inverted"}]]
}
close $text
close $table
puts "Scan trace of $design: [llength $chains] chains, $stitched of $scan_flops own scan flops on them"

if {$failures} {
  puts "Scan trace of $design: $failures failed"
  exit 1
}
