# ============================================================================
# config.tcl : ocl_sampler settings by stage
# ============================================================================

set design          ocl_sampler
set macro_names     {fakeram7_256x32}
set block_views     {}

# Synthesis
set black_boxes     {}
set keep_modules    {}
set synth_period_ps 909

# Floorplan
set die_height         131.0
# The released outline (doc/integration.rst, section 3): 76.896 um held 52% of scan-sized
# cells and macros at Release 1.0; the feature stage gates of 1.1 would
# widen a die sized by target_utilization to 77.328 um.
set die_width          76.896
set core_margin        0.54
set target_utilization 0.52
set bank_channel       5.4
set north_strip        2.7
set row_halo           1.08
set min_row_width      2.0
set pin_band           45.0
set min_layer          M2
set max_layer          M5

# Power grid
set strap_width        0.216
set strap_spacing      2.484
set strap_pitch        5.4
set strap_offset       1.35

# Scan and placement
set scan_chains        4
set place_density      0.62

# Clock tree
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_wire_layer   M5
set bank_gate_cell     ICGx4_ASAP7_75t_L
# Clusters of at most four gates and twelve registers, each within 30 um,
# and no dummy loads: against the builder's own choice (gates in fours over
# 84 um) the tree had 244 cells in place of 465, 280 ps of mean insertion
# in place of 290 and 62 ps of skew in place of 60, at the tree stage of
# clean_build_3's placement (runs/clock_tree_1.rst).
set clock_tree_options {-macro_clustering_size 4 -macro_clustering_max_diameter 30
                        -sink_clustering_size 12 -sink_clustering_max_diameter 30
                        -dont_use_dummy_load}

# Repair, in ps
# The repair aims 25 ps above the setup floor: the flow's 20 left +32.3 ps
# at sign-off with the feature stage gates, against the specification's
# +30.8 (the early sign-off of a8e05e2).
set setup_margin       25
set hold_margin        10
# The ECO takes out hold buffers on paths below eco_setup_margin_ps of setup
# slack where the hold slack at their loads stays at least hold_keep_ps
# (flow/eco.tcl): the earlier stages' hold buffers can stand on the worst
# paths with hold slack to spare.
set eco_setup_margin_ps 40
set hold_keep_ps        12
set hold_cells         {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing. Clock nets start at M4: on M2 and M3 the leaf net of
# feature_delay[291]_reg ran 68 um for a 37 um bounding box and gave its
# pin 61.9 ps of slew at TT (limit 60) in sampler_route_4, against 30.5 ps
# at SS on the tree stage's M5 estimate.
set layer_adjustments  {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
set clock_min_layer    M4

# The router stops after ten passes. From the sixth on, its last dozen
# markers stayed where they were.
set route_iterations   10

# Fill
set fill_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
