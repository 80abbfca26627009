# ============================================================================
# flat_timing.tcl : lifter timed flat with its four partitions
# ============================================================================

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || ![file readable $path]} {
    fail "$name names $path, which is not a readable file"
  }
  return $path
}

# A figure from the timer must be a finite number.
proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e12} {
    fail "$what has no value from the timer ($value)"
  }
  return $value
}

proc ps {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  return [format %.1f [expr {abs($value) < 0.05 ? 0.0 : $value}]]
}

# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------
# The platform file is read first, because its loop over the corners leaves
# its own value in the variable corner.
source flow/platform.tcl

set report_path [setting FLAT_REPORT]
file delete -force $report_path

set top_netlist       [input_file FLAT_TOP_NETLIST]
set partition_netlist [input_file FLAT_PARTITION_NETLIST]
set partition_spef    [input_file FLAT_PARTITION_SPEF]

# A placed top has no routing, so its wires can only be left unannotated when
# this is asked for by name. Such a run is an estimate and never passes.
set estimate [expr {[setting FLAT_TOP_SPEF] eq "none"}]
set top_spef [expr {$estimate ? "none" : [input_file FLAT_TOP_SPEF]}]

set corner [setting FLAT_CORNER]
set mode   [setting FLAT_MODE]
switch $corner {
  ss      { set side max; set check setup }
  ff      { set side min; set check hold }
  default { fail "FLAT_CORNER is $corner, not ss or ff" }
}
if {$mode ni {func shift}} {
  fail "FLAT_MODE is $mode, not func or shift"
}

set design     ocl_lifter
set partition  ocl_sampler
set instances  {u_sampler0 u_sampler1 u_sampler2 u_sampler3}
set macros     {fakeram_256x128 fakeram7_256x32}
set top_sdc    constraints/$design/$mode.sdc
set budget_sdc constraints/$partition/$mode.sdc
foreach path [list $top_sdc $budget_sdc] {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
}

set report {}
proc line {args} {
  lappend ::report [join $args ""]
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
# The partition is read from its own netlist, so its timing view stays out.
# The banks have only the typical view, which serves every corner.
set libraries $liberty($corner)
foreach macro $macros {
  lappend libraries $library_dir/$macro.lib
}
foreach library $libraries {
  if {![file isfile $library]} {
    fail "Liberty file $library is missing"
  }
  read_liberty $library
}
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  fail "the session time unit is not 1 ps"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
read_verilog $partition_netlist
read_verilog $top_netlist
link_design $design

foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $partition
      || ![get_property $cell is_hierarchical]} {
    fail "$instance is not a linked instance of $partition"
  }
}

# Black boxes are left only for fill and taps, which have no pins.
set sample_cells [dict create]
foreach cell [get_cells -hierarchical *] {
  dict set sample_cells [get_property $cell ref_name] $cell
}
dict for {reference cell} $sample_cells {
  if {[llength [get_lib_cells -quiet */$reference]] || [get_property $cell is_hierarchical]} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    fail "$reference has pins and no timing view (for example [get_full_name $cell])"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top is read first. Each partition net that leaves through a port is
# then joined to the top's network of the same wire.
if {!$estimate} {
  read_spef $top_spef
}
foreach instance $instances {
  read_spef -path $instance $partition_spef
}

proc owner {name} {
  if {[regexp {^(u_sampler\d)/} [string map {\\ {}} $name] -> instance]} {
    return $instance
  }
  return top
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set unannotated {}
set partial {}
set section ""
foreach text [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $text -> listed(full)]} {
    set section full
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $text -> listed(partial)]} {
    set section partial
  } elseif {[regexp {^  (\S+)$} $text -> name] && $section eq "partial" && [llength $partial]} {
    lset partial end 1 [concat [lindex $partial end 1] [list $name]]
  } elseif {[regexp {^ (\S+)$} $text -> name] && $section eq "full"} {
    lappend unannotated $name
  } elseif {[regexp {^ (\S+)$} $text -> name] && $section eq "partial"} {
    lappend partial [list $name {}]
  } elseif {[string trim $text] ne ""} {
    fail "unparsed line from report_parasitic_annotation: $text"
  }
}
if {![info exists listed(full)] || ![info exists listed(partial)]
    || $listed(full) != [llength $unannotated] || $listed(partial) != [llength $partial]} {
  fail "report_parasitic_annotation could not be read"
}

# Dummy clock loads drive no wire, so nothing is missing there.
set floating 0
set counted 0
set top_side 0
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [llength [get_fanout -from $pin -pin_levels 1 -flat]] == 1} {
    incr floating
  } elseif {$estimate && [owner $name] eq "top"} {
    incr top_side
  } else {
    puts "unannotated driver $name"
    incr counted
  }
}
foreach entry $partial {
  lassign $entry driver loads
  set inside 0
  foreach load $loads {
    if {!$estimate || ([owner $load] ne "top" && [owner $load] eq [owner $driver])} {
      incr inside
    }
  }
  if {$inside} {
    puts "partially unannotated driver $driver ($inside loads)"
    incr counted
  } else {
    incr top_side
  }
}
if {$counted} {
  fail "$counted nets are unannotated"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A constraint that matches nothing stops the run, as in the flow. The case
# analysis is applied after the reading (scripts/case_after_read.tcl), so that
# the port budgets' reference register is chosen with the registers behind the
# clock gates clocked, as in the sign-off session.
source scripts/case_after_read.tcl
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_with_case_after {read_sdc $top_sdc}} cases]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  fail "$top_sdc: $cases"
}
set unmatched [regexp -all -line {^Warning \d+: .*(not found|no valid objects)} $messages]
if {$unmatched} {
  fail "$unmatched constraints of $top_sdc match nothing"
}

foreach case $cases {
  set_case_analysis {*}$case
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift the scan enable is left free and the clock reaches every register.
# The functional paths into the scan flops are then timed as well, which can
# only add paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  fail "$top_sdc defines [llength $clocks] clocks, one expected"
}
set clock      [lindex $clocks 0]
set clock_name [get_property $clock name]
set period     [number [get_property $clock period] "clock period"]

# Partition budgets
# The partition's own constraints are evaluated apart from the session, with
# every command but the delays, uncertainties and bank derates left idle.
set sandbox [interp create]
$sandbox eval {
  set delays {}
  set uncertainty {}
  set derates {}

  proc unknown {args} {
    return {}
  }
  proc source {args} {}
  proc get_ports {patterns} {
    return [list ports $patterns]
  }
  proc get_lib_cells {patterns} {
    return [list lib_cells $patterns]
  }

  # Flags and positional words of one command
  proc words {arguments valued} {
    set flags {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word in $valued} {
        incr index
      } elseif {[string match -* $word] && ![string is double -strict $word]} {
        lappend flags $word
      } else {
        lappend positional $word
      }
    }
    return [list $flags $positional]
  }

  proc port_delay {direction arguments} {
    lassign [words $arguments {-clock -reference_pin}] flags positional
    lassign $positional value objects
    if {[lindex $objects 0] ne "ports"} {
      error "set_${direction}put_delay on objects other than ports: $arguments"
    }
    if {"-rise" in $flags || "-fall" in $flags} {
      error "set_${direction}put_delay by edge is not handled: $arguments"
    }
    set sides [lmap side {max min} {expr {"-$side" in $flags ? $side : [continue]}}]
    if {![llength $sides]} {
      set sides {max min}
    }
    foreach side $sides {
      lappend ::delays [list $direction $side $value [lindex $objects 1]]
    }
  }
  proc set_input_delay {args} {
    port_delay in $args
  }
  proc set_output_delay {args} {
    port_delay out $args
  }

  proc set_clock_uncertainty {args} {
    lassign [words $args {}] flags positional
    foreach check {setup hold} {
      if {"-$check" in $flags || (![string match *-setup* $flags] && ![string match *-hold* $flags])} {
        dict set ::uncertainty $check [lindex $positional 0]
      }
    }
  }

  proc set_timing_derate {args} {
    lassign [words $args {}] flags positional
    lassign $positional value objects
    if {[lindex $objects 0] eq "lib_cells"} {
      lappend ::derates [list $flags $value [lindex $objects 1]]
    }
  }
}
set channel [open $budget_sdc]
set budget_text [read $channel]
close $channel
if {[catch {$sandbox eval $budget_text} message]} {
  fail "$budget_sdc could not be evaluated for its budgets: $message"
}
set budget_delays [$sandbox eval {set delays}]
set uncertainty   [$sandbox eval {set uncertainty}]
set bank_derates  [$sandbox eval {set derates}]
interp delete $sandbox
if {![dict exists $uncertainty $check]} {
  fail "$budget_sdc gives no $check uncertainty"
}
set partition_uncertainty [number [dict get $uncertainty $check] "$check uncertainty of $budget_sdc"]

# Bank derate
# The top's constraints derate only its own typical-only banks.
set derate_text {}
foreach derate $bank_derates {
  lassign $derate flags value patterns
  set cells [get_lib_cells -quiet $patterns]
  if {![llength $cells]} {
    fail "bank derate of $budget_sdc matches no library cell ($patterns)"
  }
  set_timing_derate {*}$flags $value $cells
  lappend derate_text "$patterns [string map {- {}} $flags] $value"
}
if {![llength $derate_text]} {
  fail "$budget_sdc gives no derate for its banks"
}

# Budget of each partition port
# The last delay that names a port sets it, as in the constraint file. A
# port's group is the pattern list of the command that set its budget.
proc budget_of {port} {
  set found {}
  foreach delay $::budget_delays {
    lassign $delay direction side value patterns
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        dict set found $side [list $direction $value $patterns]
      }
    }
  }
  return $found
}

set ports {}
set unbudgeted {}
foreach pin [get_pins [lindex $instances 0]/*] {
  set port [string range [get_full_name $pin] [string length [lindex $instances 0]/] end]
  set budget [budget_of $port]
  if {![dict exists $budget $side]} {
    lappend unbudgeted $port
    continue
  }
  lassign [dict get $budget $side] direction value patterns
  set pin_direction [get_property $pin direction]
  if {($direction eq "in") != ($pin_direction eq "input")} {
    fail "$port is an $pin_direction with an ${direction}put delay in $budget_sdc"
  }
  dict set ports $port [list $direction [number $value "budget of $port"] $patterns]
}
if {![dict size $ports]} {
  fail "$budget_sdc budgets no port of $partition"
}

# Estimated clock
# The placed top has no clock tree, and its clock net reaches every register
# and partition root straight from the port, so the clock is made ideal.
if {$estimate} {
  unset_propagated_clock $clock
}

# ----------------------------------------------------------------------------
# Clock arrival at registers
# ----------------------------------------------------------------------------
# The arrival at a register's clock pin is the midpoint of its early and late
# rising arrival, as the budgets take it. Banks are left out of the means.
# Pin properties are read only after a full update, because the timer crashes
# on them before it.
worst_slack -max

# A register that sees no rising clock edge is counted as unclocked and left
# out of the mean. A register clocked through an odd number of inversions
# stops the run. The timer's arrival at an ideal clock pin still counts the
# wire and cells before it, so with an ideal clock every register is taken at
# zero.
set arrivals [dict create]
set unclocked [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
  set level [owner $name]
  set late [get_property $pin arrival_max_rise]
  if {$late eq "-INF"} {
    dict incr unclocked $level
    continue
  }
  if {$estimate} {
    dict lappend arrivals $level 0.0
    continue
  }
  set late  [number $late "late clock arrival at $name"]
  set early [number [get_property $pin arrival_min_rise] "early clock arrival at $name"]
  set fall  [number [get_property $pin arrival_max_fall] "late falling clock arrival at $name"]
  if {$fall < $late} {
    fail "$name is clocked by the falling edge of $clock_name"
  }
  dict lappend arrivals $level [expr {($late + $early) / 2.0}]
}

foreach level [concat top $instances] {
  if {![dict exists $arrivals $level]} {
    fail "no register of $level is reached by a rising edge of $clock_name"
  }
  set values [dict get $arrivals $level]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set clock_statistics($level) [list [llength $values] \
    [expr {[dict exists $unclocked $level] ? [dict get $unclocked $level] : 0}] \
    $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set top_mean [lindex $clock_statistics(top) 2]
dict for {level count} $unclocked {
  puts "$level: $count registers see no rising edge of $clock_name"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set worst_slack [number [worst_slack -$side] "worst $check slack"]
set total_slack [number [total_negative_slack -$side] "total negative $check slack"]
set worst_end   [find_timing_paths -path_delay $side -group_path_count 1]
if {![llength $worst_end]} {
  fail "no constrained $check path was found"
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# Input: the arrival is the worst data arrival at the partition-side pins of
# the port's net, less the instance's mean clock arrival. Output: the outside
# time is the time from the pin to the capturing registers' required time,
# counted from the instance's mean clock arrival and less the partition's
# uncertainty. Either includes the partition's short wire from the port to its
# first or last cell, so both are slightly pessimistic.
proc extreme {values} {
  return [expr {$::side eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

proc leaf_pins {net instance} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [owner [get_full_name $pin]] eq $instance} {
      lappend pins $pin
    }
  }
  return $pins
}

# Arrival and slack of an input port, with the pins they were taken at
proc input_figures {instance port} {
  set net [get_nets -quiet $instance/$port]
  set loads [leaf_pins $net $instance]
  if {![llength $loads]} {
    fail "$instance/$port has no load inside the partition"
  }
  set arrivals {}
  set slacks {}
  foreach pin $loads {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${::side}_$edge]
      set slack   [get_property $pin slack_${::side}_$edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e12} {
        lappend arrivals $arrival
      }
      if {[string is double -strict $slack] && abs($slack) < 1e12} {
        lappend slacks $slack
      }
    }
  }
  if {![llength $arrivals] || ![llength $slacks]} {
    return [list $loads {}]
  }
  return [list $loads [list [extreme $arrivals] [tcl::mathfunc::min {*}$slacks]]]
}

# Required time and slack of an output port at its partition-side driver
# For a setup check the latest time the data may leave is the driver arrival
# plus the least slack over the loads outside, per edge; for hold the earliest
# is the driver arrival less that slack.
proc output_figures {instance port} {
  set net [get_nets -quiet $instance/$port]
  set drivers {}
  foreach pin [leaf_pins $net $instance] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  if {[llength $drivers] != 1} {
    fail "$instance/$port has [llength $drivers] drivers inside the partition"
  }
  set driver [lindex $drivers 0]
  set outside {}
  foreach pin [get_fanout -from $driver -pin_levels 1 -flat] {
    if {[owner [get_full_name $pin]] ne $instance} {
      lappend outside $pin
    }
  }
  if {![llength $outside]} {
    fail "$instance/$port has no load outside the partition"
  }
  set required {}
  set slacks {}
  foreach edge {rise fall} {
    set arrival [get_property $driver arrival_${::side}_$edge]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e12} continue
    foreach pin $outside {
      set slack [get_property $pin slack_${::side}_$edge]
      if {![string is double -strict $slack] || abs($slack) >= 1e12} continue
      lappend slacks $slack
      lappend required [expr {$::side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  }
  if {![llength $required]} {
    return [list $driver {}]
  }
  set binding [expr {$::side eq "max" ? [tcl::mathfunc::min {*}$required] : [tcl::mathfunc::max {*}$required]}]
  return [list $driver [list $binding [tcl::mathfunc::min {*}$slacks]]]
}

# A port whose pins are held by case analysis is constant. Any other port
# without a timed path is untimed, and a group with no timed port stops the
# run.
proc constant {pins} {
  foreach pin $pins {
    sta::redirect_string_begin
    report_constant $pin
    set text [sta::redirect_string_end]
    if {![regexp -line {^\S+ ([01XZ])\s*$} $text -> value]} {
      fail "report_constant of [get_full_name $pin] could not be read"
    }
    if {$value ni {0 1}} {
      return 0
    }
  }
  return 1
}

set group_rows {}
set untimed [dict create]
set empty {}
foreach instance $instances {
  set mean [lindex $clock_statistics($instance) 2]
  set figures [dict create]
  dict for {port budget} $ports {
    lassign $budget direction value patterns
    set group [list $patterns $direction $value]
    dict lappend figures $group {}
    if {$direction eq "in"} {
      lassign [input_figures $instance $port] pins found
    } else {
      lassign [output_figures $instance $port] pins found
    }
    if {![llength $found]} {
      dict lappend untimed $instance,$group [expr {[constant $pins] ? "constant" : $port}]
      continue
    }
    if {$direction eq "in"} {
      set time [expr {[lindex $found 0] - $mean}]
    } elseif {$side eq "max"} {
      set time [expr {$period + $mean - $partition_uncertainty - [lindex $found 0]}]
    } else {
      set time [expr {$mean + $partition_uncertainty - [lindex $found 0]}]
    }
    set margin [expr {$side eq "max" ? $value - $time : $time - $value}]
    dict lappend figures $group [list $time $margin [lindex $found 1] $port]
  }
  dict for {group rows} $figures {
    set rows [lsearch -all -inline -not -exact $rows {}]
    set ports_held [expr {[dict exists $untimed $instance,$group] ? [dict get $untimed $instance,$group] : {}}]
    set held_constant [llength [lsearch -all -exact $ports_held constant]]
    set held_untimed  [expr {[llength $ports_held] - $held_constant}]
    set count [expr {[llength $rows] + [llength $ports_held]}]
    if {![llength $rows]} {
      if {$held_untimed} {
        lappend empty "$instance [lindex $group 0] ($held_untimed ports)"
        continue
      }
      lappend group_rows [list $instance {*}$group $count $held_constant 0 - - - -]
      continue
    }
    lassign [lindex [lsort -real -index 1 $rows] 0] time margin slack port
    set slack [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
    lappend group_rows [list $instance {*}$group $count $held_constant $held_untimed \
      $time $margin $slack $port]
  }
}

if {[llength $empty]} {
  fail "no $check path passes [join $empty {, }]"
}

# ----------------------------------------------------------------------------
# Paths inside each partition
# ----------------------------------------------------------------------------
# The banks count among the registers here.
set inside_rows {}
foreach instance $instances {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[owner [get_full_name $cell]] eq $instance} {
      lappend cells $cell
    }
  }
  set found {}
  foreach end [find_timing_paths -path_delay $side -from $cells -to $cells \
                 -group_path_count 20 -endpoint_path_count 1] {
    set outside 0
    foreach point [get_property $end points] {
      if {[owner [get_full_name [get_property $point pin]]] ne $instance} {
        incr outside
      }
    }
    if {!$outside} {
      set found $end
      break
    }
  }
  if {$found eq ""} {
    fail "no $check path wholly inside $instance was found"
  }
  lappend inside_rows [list $instance [number [get_property $found slack] "slack inside $instance"] \
    [get_full_name [get_property $found endpoint]]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set title "Flat timing of $design, $corner $mode"
line $title
line [string repeat = [string length $title]]
line
if {$estimate} {
  line "top wires unannotated (estimate)"
  line
}

line "Run"
foreach {label value} [list \
    corner                  $corner \
    mode                    $mode \
    check                   $check \
    "top netlist"           $top_netlist \
    "top parasitics"        $top_spef \
    "partition netlist"     $partition_netlist \
    "partition parasitics"  $partition_spef \
    "top constraints"       $top_sdc \
    "partition budgets"     $budget_sdc \
    "clock period"          "[ps $period] ps" \
    "partition uncertainty" "[ps $partition_uncertainty] ps ($check)" \
    "bank derate"           [join $derate_text ", "] \
    "unbudgeted ports"      [join $unbudgeted " "] \
    "scan enable"           [expr {$mode eq "shift" ? "free, so that the clock passes the clock gates" : "held at 0"}]] {
  line [format "  %-22s %s" $label $value]
}
line

line "Parasitics"
line [format "  %-22s %d" "unannotated nets" $counted]
line [format "  %-22s %d" "floating driver pins" $floating]
if {$estimate} {
  line [format "  %-22s %d" "top nets, estimated" $top_side]
}
line

line "Design"
line [format "  %-22s %10s ps" "worst slack" [ps $worst_slack]]
line [format "  %-22s %10s ps" "total negative slack" [ps $total_slack]]
line

line "Clock arrival at registers"
line [format "  %-12s %9s %9s %9s %9s %9s %9s %9s" \
  level registers unclocked mean min max spread offset]
foreach level [concat top $instances] {
  lassign $clock_statistics($level) count unclocked_count mean minimum maximum
  line [format "  %-12s %9d %9d %9s %9s %9s %9s %9s" $level $count $unclocked_count [ps $mean] \
    [ps $minimum] [ps $maximum] [ps [expr {$maximum - $minimum}]] [ps [expr {$mean - $top_mean}]]]
}
line

line "Port groups"
line [format "  %-12s %-18s %-4s %6s %9s %8s %9s %9s %9s %9s  %s" \
  instance group dir ports constant untimed budget arrival margin slack "worst port"]
foreach row $group_rows {
  lassign $row instance patterns direction value count constant_count untimed_count \
    time margin slack port
  line [format "  %-12s %-18s %-4s %6d %9d %8d %9s %9s %9s %9s  %s" $instance $patterns \
    $direction $count $constant_count $untimed_count [ps $value] [ps $time] [ps $margin] \
    [ps $slack] $port]
}
line

line "Paths inside each partition"
line [format "  %-12s %9s  %s" instance slack endpoint]
foreach row $inside_rows {
  lassign $row instance slack endpoint
  line [format "  %-12s %9s  %s" $instance [ps $slack] $endpoint]
}
line

line "Method"
line "  Times are in ps from the launching clock edge. Clock arrival at a register"
line "  is the midpoint of its early and late arrival at the clock pin, and the"
line "  mean is taken over every edge-triggered register of the level, with the"
line "  banks left out. A register that sees no rising clock edge is counted as"
line "  unclocked and left out as well. The offset is a level's mean less the"
line "  mean of the top's own registers."
if {$side eq "max"} {
  line "  Input arrival is the latest data arrival at the partition-side pins of"
  line "  the port's net, less the instance's mean, and its margin is the budget"
  line "  less that arrival. Output arrival is the time that the outside path uses,"
  line "  the period plus the instance's mean less the partition uncertainty less"
  line "  the latest time the data may leave the driver for the capturing"
  line "  registers outside. Its margin is the budget less that time."
} else {
  line "  Input arrival is the earliest data arrival at the partition-side pins of"
  line "  the port's net, less the instance's mean, and its margin is that arrival"
  line "  less the budget. Output arrival is the time that the outside path uses,"
  line "  the instance's mean plus the partition uncertainty less the earliest time"
  line "  the data may leave the driver for the capturing registers outside. Its"
  line "  margin is that time less the budget."
}
line "  Both figures include the partition's short wire between the port and its"
line "  first or last cell, so both read slightly pessimistic."
line "  Slack is the worst $check slack of the paths through the group's pins."
line "  A constant port is held by case analysis, and an untimed port has no"
line "  $check path through it."
line "  Paths inside a partition start and end at its registers or banks and pass"
line "  no cell outside it."
if {$estimate} {
  line "  The clock is ideal at both levels, because the placed top has no clock"
  line "  tree, so every register is counted at zero."
}
line

line "Worst path"
sta::redirect_string_begin
report_checks -path_delay $side -format full_clock_expanded -digits 1
line [sta::redirect_string_end]

line "Flat timing complete"
set channel [open $report_path.partial w]
puts $channel [join $report "\n"]
close $channel
file rename -force $report_path.partial $report_path
puts "flat timing: $report_path"
