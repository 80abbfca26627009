# ============================================================================
# extract.tcl : parasitics of the routed database
# ============================================================================

source flow/load.tcl
read_db $out_dir/route.odb

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing but the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete $design.totCap
file mkdir $out_dir/eco
write_spef $out_dir/eco/route.spef
