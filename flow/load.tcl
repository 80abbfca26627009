# ============================================================================
# load.tcl : OpenROAD session setup common to the stages
# ============================================================================

source flow/platform.tcl
source flow/$::env(FLOW_LEVEL)/config.tcl

# Sequential views with the clock gates' arc condition removed
# (flow/gate_views.py), as sign-off reads them, so that shift clocks the
# registers behind the gates.
foreach {view_corner tag} $corner_tags {
  set liberty($view_corner) [lmap lib $liberty($view_corner) {
    expr {[string match *_SEQ_* $lib] ? "build/libs/[file tail $lib]" : $lib}
  }]
}
set_thread_count [expr {[info exists thread_count] ? $thread_count : 8}]
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir/reports

suppress_message STA 1212

# Timing views of one corner, the slow one unless named
# A stage that repairs setup and hold names its corners before this file is
# sourced. The banks have only the typical view, which serves every corner.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "ss"}]
if {![info exists corners]} {
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach lib $liberty($view_corner) {
    read_liberty {*}$scope $lib
  }
  foreach macro $macro_names {
    read_liberty {*}$scope $library_dir/$macro.lib
  }
  foreach {block view} $block_views {
    read_liberty {*}$scope [string map [list CORNER $view_corner] $view]
  }
}

# Mean clock arrival at a block's registers behind its clock pin, in ps, at
# one corner, as flow/views.tcl writes it beside the block's timing view
proc block_mean_insertion {view corner} {
  set file [string map [list CORNER $corner .lib .mean] $view]
  set handle [open $file]
  set value [string trim [read $handle]]
  close $handle
  if {![string is double -strict $value]} {
    error "$file: no mean clock arrival"
  }
  return $value
}

# Constraints
# A constraint that matches nothing stops the stage.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $messages]
  if {$unmatched} {
    error "$file: $unmatched constraints match nothing"
  }
}

# Supplies
# Every instance must sit on both supply nets.
proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are unconnected"
  }
}
