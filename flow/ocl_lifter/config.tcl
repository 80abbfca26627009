# ============================================================================
# config.tcl : ocl_lifter settings by stage
# ============================================================================

set design          ocl_lifter
set macro_names     {fakeram_256x128}
set block_views     {ocl_sampler build/ocl_sampler/views/ocl_sampler_CORNER.lib}
set block_lefs(ocl_sampler) build/ocl_sampler/views/ocl_sampler.lef
# Twelve threads: the top's detailed route took 2 h 12 min at eight in
# top_route_5, and no other run shares the machine by then.
set thread_count    12

# Synthesis
set black_boxes     {ocl_sampler}
set keep_modules    {ocl_load_unit ocl_tile_manager ocl_tile_fold ocl_walker ocl_projection
                     ocl_sample_queue ocl_arbiter ocl_weight_unit ocl_broadcast}
set synth_period_ps 909

# Floorplan
set die_height      135.0
set strip_aspect    4.0
set edge_margin     2.0
set core_margin     0.54
set pair_channel    10.0
set bank_channel    10.0
set centre_fill     0.60
set mouth           5.4
set row_halo        1.08
set row_halo_y      0.54
set min_row_width   2.0
set min_layer       M2
set max_layer       M7

# Power grid
set strap_width     0.216
set strap_spacing   1.134
set strap_pitch     2.7
set strap_offset    1.35
# The M8 and M9 mesh has a strap of each net every 5.4 um: at 10 um the
# drop from the bumps to the partitions' centres read 2.6% (limit 2.2%).
# Straps of 1.6 um keep the 1 um spacing that wide M8 and M9 need (M8.S.8).
set mesh_width      1.6
set mesh_pitch      5.4
set mesh_offset     2.0
set stack_cut_pitch 0.078
set stack_max_cuts  7
set mesh_cut_pitch  0.114
# The rows beside the partitions' long edges get a pair of M6 straps each.
# Rows and grids keep a halo of row_halo_y above and below every macro, so
# that four rows remain below the partitions and two above them.
set band_strap_width   0.16
set band_strap_spacing 0.128
set band_strap_inset   0.1
# The macro grids' halo above and below the partitions and above the banks
# (flow/ocl_lifter/pdn.tcl).
set grid_halo_y        0.27

# Port buffers
# rst_n feeds the partitions and every register that takes the raw reset;
# the placement's BUFx2 drove it at 108 ps of slew at global route of
# clean_build_5 (the flow of clean_build_4), on the worst setup paths (rst_n
# to u_arbiter/acc_voxel) and on the partitions' reset budget.
set port_buffer_cells {rst_n BUFx12_ASAP7_75t_L}

# Scan and placement
set scan_chains     8
set place_density   0.55

# Clock tree
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_wire_layer   M5
set bank_gate_cell     ICGx4_ASAP7_75t_L
# The builder's own choice put the clock gates in clusters of four over up to
# 262 um, and their long leaf nets took chains of slew buffers. Clusters of
# at most four gates and twelve registers, each within 30 um, and no dummy
# loads gave 1,597 tree cells in place of 2,568 and 483 ps of mean insertion
# in place of 534 at the tree stage of clean_build_3's placement, with a
# wider spread (198 ps against 145) for hold repair to take
# (runs/clock_tree_1.rst).
set clock_tree_options {-macro_clustering_size 4 -macro_clustering_max_diameter 30
                        -sink_clustering_size 12 -sink_clustering_max_diameter 30
                        -dont_use_dummy_load}
# The builder's delay buffers come out before the branch balance
# (flow/ocl_lifter/cts_post.tcl, runs/clock_tree_2.rst).
set remove_delay_buffers 1

# Repair, in ps
set setup_margin       20
set hold_margin        10
# Repair aims 30% below the slew limit: on the routed top of top_route_5 the
# broadcast nets' slews read up to 1.33 times those of the global route.
set slew_margin        30
# The depth banks' inputs lost 20 ps of hold from global route to the routed
# top of top_route_5 (-10.0 ps at 5 endpoints), so repair gives their clock
# pins 28 ps of hold uncertainty, the constraints' 8 ps and those 20.
set macro_hold_uncertainty_ps 28
# The partitions' inputs met the timing views' hold at the routed top of
# clean_build_4 but missed the budgets' hold in flat timing by up to 10.1 ps
# (u_sampler3 bank_* and scan_in*, u_sampler0 scan_in*), so repair gives the
# partitions' clock pins 20 ps of hold uncertainty, the constraints' 8 ps
# and 12 more.
set block_hold_uncertainty_ps 20
set hold_cells         {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Hold buffers near the partition pins find their nearest free rows in the
# channels, further away than the legalizer's default reach, in um.
set legalize_displacement {100 20}

# Routing. The pin layers M2 and M3 keep more room for the cells' pin access,
# and the clock nets start at M4, so that the partition feed lines keep the
# M5 wire estimate of the clock tree stage (runs/top_grt_2.rst).
set layer_adjustments  {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.15 M7 0.15}
set route_iterations   12
set clock_min_layer    M4

# Fill
set fill_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Partition clock feed and branch balance, in ps
# The partitions' registers lead the top's mean clock arrival by
# partition_lead_ps, the lead from which their port budgets were set
# (doc/budget_record.rst). The tree stage aims at it on the placement's
# estimates, and the ECO mends a lead of the routed top that misses it by
# more than lead_tolerance_ps.
set partition_lead_ps    50.0
set lead_tolerance_ps    5.0
set feed_buffer          BUFx12_ASAP7_75t_L
set balance_buffer       BUFx2_ASAP7_75t_L
set balance_unit_ps      20.0
set balance_tolerance_ps 10.0
# Clock sinks over clock_slew_ps at SS on the tree stage's estimate get a
# buffer of their own: at 60 ps, two pins of the routed top of top_route_5
# read 60.3 ps at TT (limit 60).
set clock_slew_ps        50.0
set clock_slew_buffer    BUFx8_ASAP7_75t_L
# Far sinks within this reach of each other, in um, share one such buffer.
set clock_slew_reach_um  25.0
