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
set core_margin        0.54
set target_utilization 0.52
set bank_channel       5.4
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
