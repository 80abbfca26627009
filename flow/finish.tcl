# ============================================================================
# finish.tcl : fill, final database, netlist and extracted timing
# ============================================================================

set corners {ss ff}
source flow/load.tcl
read_db $out_dir/eco.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every gap in the rows is filled, so that the wells and rails run through.
# The taps stay where the floorplan put them. A gap beside an SLVT cell needs
# an SLVT filler, since each flavour has its own implant, so the LVT fill
# cells are joined by their SLVT twins.
set fillers {}
foreach cell $fill_cells {
  lappend fillers $cell [regsub {_L$} $cell _SL]
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
set final_dir $out_dir/final
file mkdir $final_dir
write_db      $final_dir/final.odb
write_def     $final_dir/final.def
write_verilog $final_dir/final.v

# ----------------------------------------------------------------------------
# Extracted timing at both corners
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete $design.totCap
write_spef $final_dir/final.spef
# The constraints are read once the parasitics are, and the parasitics
# again after them, as sign-off reads them: the port budgets count from the
# register nearest the mean arrival, which the constraints choose when they
# are read, and a load that they set is timed wrongly until the SPEF is read
# again. Read ahead of extraction, they chose the register on estimated
# wires, and the report of the top after top_eco_1 read hold -0.0 ps where
# sign-off read +1.0 ps.
foreach view_corner $corners {
  read_spef -corner $view_corner $final_dir/final.spef
}
set ::clock_tree_built 1
read_constraints constraints/$::env(FLOW_LEVEL)/func.sdc
foreach view_corner $corners {
  read_spef -corner $view_corner $final_dir/final.spef
}

set stage final
source flow/clock_report.tcl
source flow/report.tcl
