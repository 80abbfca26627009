# ============================================================================
# power_breakdown.tcl : unit, kind and clock gate of every instance
# ============================================================================
#   POWER_DB          routed database of one level
#   POWER_LIBERTY     standard cell Liberty files
#   POWER_PARTITIONS  masters of the hardened partitions
#   POWER_UNITS       TSV to write

foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
set block      [ord::get_db_block]
set top_module [$block getTopModule]
set partitions $::env(POWER_PARTITIONS)

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# Unit of a cell
# ----------------------------------------------------------------------------
# In the top the first part of a name before a slash is the unit, when it is
# one of the module instances. Cells made after synthesis carry no such part
# and may still sit in a module. The partition is flattened, and its unit is
# the first part of a dotted name (g_lane[1], g_bank[3]).
set module_units {}
foreach module_inst [$block getModInsts] {
  if {[$module_inst getParent] eq $top_module} {
    lappend module_units [plain [$module_inst getName]]
  }
}

proc unit_of {inst} {
  global top_module partitions module_units
  set name [plain [$inst getName]]
  set first [lindex [split $name /] 0]
  if {$first ne $name && $first in $module_units} {
    return $first
  }
  set module [$inst getModule]
  if {$module ne "NULL" && $module ne $top_module} {
    set module_inst [$module getModInst]
    while {[$module_inst getParent] ne $top_module} {
      set module_inst [[$module_inst getParent] getModInst]
    }
    return [plain [$module_inst getName]]
  }
  if {[[$inst getMaster] getName] in $partitions} {
    return $name
  }
  if {[regexp {^([ug]_[A-Za-z0-9_]+(\[[0-9]+\])?)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# ----------------------------------------------------------------------------
# Liberty roles
# ----------------------------------------------------------------------------
set roles [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[dict exists $roles $name]} continue
  if {[$master isBlock]} {
    dict set roles $name [expr {$name in $partitions ? "partition" : "bank"}]
    continue
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq ""} {
    dict set roles $name physical
  } elseif {[$cell is_buffer]} {
    dict set roles $name buffer
  } elseif {[$cell is_inverter]} {
    dict set roles $name inverter
  } elseif {[$master isSequential]} {
    dict set roles $name sequential
  } else {
    dict set roles $name logic
  }
}

proc is_register_clock {master pin} {
  set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
  return [expr {$port ne "" && [get_property $port is_register_clock]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Clock network from the port
# ----------------------------------------------------------------------------
# Buffers, inverters and clock gates carry the clock on. A sequential cell
# reached at a pin that is not a register clock is taken as a clock gate.
set clock_port [$block findBTerm $::env(POWER_CLOCK)]
if {$clock_port eq "NULL"} {
  error "no port $::env(POWER_CLOCK) in [$block getName]"
}

set kind     [dict create]
set gate     [dict create]
set children [dict create]
set parent   [dict create]
set order    {}
set stack    [list [list [$clock_port getNet] none ""]]
set stray    0

while {[llength $stack]} {
  lassign [lindex $stack end] net above driver
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $kind $inst]} continue
    set master [[$inst getMaster] getName]
    set role   [dict get $roles $master]
    if {$driver ne ""} {
      dict lappend children $driver $inst
      dict set parent $inst $driver
    }
    dict set gate $inst $above
    switch $role {
      buffer - inverter {
        dict set kind $inst clock_$role
        lappend order $inst
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend stack [list $next $above $inst]
        }
      }
      bank - partition {
        dict set kind $inst $role
      }
      sequential {
        if {[is_register_clock $master [[$iterm getMTerm] getName]]} {
          dict set kind $inst register
        } else {
          dict set kind $inst clock_gate
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend stack [list $next $inst $inst]
          }
        }
      }
      default {
        puts "power breakdown: clock reaches [plain [$inst getName]] ($master) at [[$iterm getMTerm] getName]"
        dict set kind $inst clock_logic
        incr stray
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Units of the tree cells
# ----------------------------------------------------------------------------
# A buffer or inverter of the tree counts with the unit whose cells it alone
# drives, and with the top when it feeds more than one unit. Dummy loads drive
# nothing and count with the cell that drives them.
set unit [dict create]
foreach inst [$block getInsts] {
  dict set unit $inst [unit_of $inst]
}

set served [dict create]
foreach inst [lreverse $order] {
  set units {}
  if {[dict exists $children $inst]} {
    foreach child [dict get $children $inst] {
      if {[dict exists $served $child]} {
        lappend units {*}[dict get $served $child]
      } else {
        lappend units [dict get $unit $child]
      }
    }
  }
  dict set served $inst [lsort -unique $units]
}

foreach inst $order {
  set units [dict get $served $inst]
  if {[llength $units] == 1} {
    dict set unit $inst [lindex $units 0]
  } elseif {[llength $units] == 0 && [dict exists $parent $inst]} {
    dict set unit $inst [dict get $unit [dict get $parent $inst]]
  } else {
    dict set unit $inst top
  }
}

# ----------------------------------------------------------------------------
# Enable source of each clock gate
# ----------------------------------------------------------------------------
proc enable_source {inst} {
  global roles
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "ENA"} {
      set net [$iterm getNet]
    }
  }
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "port:[plain [$net getName]]"
    }
    set source [$driver getInst]
    if {[dict get $roles [[$source getMaster] getName]] ne "buffer"} {
      return "[plain [$source getName]]/[[$driver getMTerm] getName]"
    }
    set net NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return open
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set table [open $::env(POWER_UNITS) w]
puts $table "instance\tunit\tkind\tgate\tenable"
set counts [dict create]
foreach inst [$block getInsts] {
  set role [dict get $roles [[$inst getMaster] getName]]
  if {[dict exists $kind $inst]} {
    set what [dict get $kind $inst]
  } elseif {$role eq "physical"} {
    set what physical
  } elseif {$role eq "sequential"} {
    set what register
  } elseif {$role in {bank partition}} {
    set what $role
  } else {
    set what logic
  }
  set above "-"
  if {$what ni {logic physical}} {
    set above none
    if {[dict exists $gate $inst] && [dict get $gate $inst] ne "none"} {
      set above [plain [[dict get $gate $inst] getName]]
    }
  }
  set enable [expr {$what eq "clock_gate" ? [enable_source $inst] : "-"}]
  puts $table [join [list [plain [$inst getName]] [dict get $unit $inst] $what $above $enable] \t]
  dict incr counts $what
}
close $table

foreach what [lsort [dict keys $counts]] {
  puts [format "power breakdown: %-15s %7d" $what [dict get $counts $what]]
}
puts "power breakdown: [llength [$block getInsts]] instances written to $::env(POWER_UNITS)"
if {$stray} {
  error "$stray cells other than buffers, inverters and clock gates carry the clock"
}
