# ============================================================================
# place.tcl : global placement, scan stitching, repair, legalization
# ============================================================================

source flow/load.tcl
read_db $out_dir/pdn.odb
read_constraints constraints/$::env(FLOW_LEVEL)/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1
write_db $out_dir/global_place.odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/stitch.tcl

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# Case analysis holds scan_en at 0, and the resizer leaves a constant net
# alone, so the scan enable of every flop would stay on one unbuffered net.
# The case is lifted for the electrical repair, which builds its tree.
# Every port that switches gets a buffer of its own beside its pin, scan_en
# too while its case is lifted; the clock port is left to the tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
# A level can give an input port that feeds many loads a stronger buffer
# (port_buffer_cells: port and master).
if {[info exists port_buffer_cells]} {
  foreach {port master} $port_buffer_cells {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
      set name [[$iterm getInst] getName]
      replace_cell $name $master
      puts "Port buffer of $port: $name takes $master"
    }
  }
}
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set stage place
source flow/report.tcl

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db $out_dir/place.odb
