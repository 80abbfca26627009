# ============================================================================
# pdn.tcl : supply connections and power grid
# ============================================================================

source flow/load.tcl
read_db $out_dir/scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid of this level
# ----------------------------------------------------------------------------
source flow/$::env(FLOW_LEVEL)/pdn.tcl
pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every instance must sit on both supplies, and both nets must reach their pins.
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
check_power_grid -net VDD -floorplanning -error_file $out_dir/reports/pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $out_dir/reports/pdn_vss.rpt

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db $out_dir/pdn.odb
