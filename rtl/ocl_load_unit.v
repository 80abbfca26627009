// ============================================================================
// ocl_load_unit.v : load input register, packet decode and beat framing
// ============================================================================
module ocl_load_unit (
  clk,
  reset,
  scan_en,
  load_valid,
  load_config,
  load_data,
  load_ready,
  origin_accept,
  tile_close,
  load_buffer,
  tile_open_next,
  tile_last_next,
  load_buffer_next,
  stage_matrix,
  stage_box,
  stage_mapping,
  stage_origin,
  write_mask,
  write_address,
  write_depth
);

  input  wire         clk;
  input  wire         reset;
  input  wire         scan_en;

  input  wire         load_valid;
  input  wire         load_config;
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [511:0] load_data;
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         load_ready;

  output wire         origin_accept;
  output wire         tile_close;
  output reg          load_buffer;
  output wire         tile_open_next;
  output wire         tile_last_next;
  output wire         load_buffer_next;

  output wire [383:0] stage_matrix;
  output reg  [39:0]  stage_box;
  output reg  [41:0]  stage_mapping;
  output wire [23:0]  stage_origin;

  output wire [7:0]   write_mask;
  output wire [7:0]   write_address;
  output wire [255:0] write_depth;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // Only the two depth fields reach the top. The feature fields go straight
  // from the pins to the partitions.
  reg         beat_valid;
  reg         beat_config;
  reg         beat_ready;
  reg [255:0] beat_depth;

  always @(posedge clk) begin
    beat_valid  <= load_valid;
    beat_config <= load_config;
    beat_ready  <= load_ready;
    beat_depth  <= {load_data[511:384], load_data[255:128]};
  end

  // --------------------------------------------------------------------------
  // Packet decode
  // --------------------------------------------------------------------------

  wire [127:0] word_a      = beat_depth[127:0];
  wire [2:0]   packet_type = beat_depth[130:128];

  // Accept leaves out the internal reset, since every register fed from it
  // has reset priority.
  wire accept        = beat_valid & beat_ready;
  wire config_accept = accept & beat_config;
  wire pixel_accept  = accept & ~beat_config;

  reg       tile_open;
  reg [8:0] beat_count;

  wire beat_write = pixel_accept & tile_open;

  assign origin_accept = config_accept & (packet_type == 3'd6);
  assign tile_close    = beat_write & (beat_count == 9'd511);
  assign stage_origin  = {word_a[27:16], word_a[11:0]};

  // --------------------------------------------------------------------------
  // Staging set
  // --------------------------------------------------------------------------

  reg [127:0] stage_row0;
  reg [127:0] stage_row1;
  reg [127:0] stage_row2;

  wire row0_write    = config_accept & (packet_type == 3'd1);
  wire row1_write    = config_accept & (packet_type == 3'd2);
  wire row2_write    = config_accept & (packet_type == 3'd3);
  wire box_write     = config_accept & (packet_type == 3'd4);
  wire mapping_write = config_accept & (packet_type == 3'd5);

  wire row0_clk;
  wire row1_clk;
  wire row2_clk;
  wire box_clk;
  wire mapping_clk;

  ocl_clock_gate u_row0_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (row0_write),
    .scan_en   (scan_en),
    .gated_clk (row0_clk)
  );

  ocl_clock_gate u_row1_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (row1_write),
    .scan_en   (scan_en),
    .gated_clk (row1_clk)
  );

  ocl_clock_gate u_row2_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (row2_write),
    .scan_en   (scan_en),
    .gated_clk (row2_clk)
  );

  ocl_clock_gate u_box_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (box_write),
    .scan_en   (scan_en),
    .gated_clk (box_clk)
  );

  ocl_clock_gate u_mapping_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (mapping_write),
    .scan_en   (scan_en),
    .gated_clk (mapping_clk)
  );

  always @(posedge row0_clk)
    stage_row0 <= reset ? 128'b0 : word_a;

  always @(posedge row1_clk)
    stage_row1 <= reset ? 128'b0 : word_a;

  always @(posedge row2_clk)
    stage_row2 <= reset ? 128'b0 : word_a;

  always @(posedge box_clk)
    stage_box <= reset ? 40'b0 : word_a[39:0];

  always @(posedge mapping_clk)
    stage_mapping <= reset ? 42'b0 : word_a[41:0];

  assign stage_matrix = {stage_row2, stage_row1, stage_row0};

  // --------------------------------------------------------------------------
  // Beat framing
  // --------------------------------------------------------------------------

  // A tile-origin packet opens its tile in the next buffer to load, or
  // restarts the open tile in the same buffer. Pixel beats with no tile open
  // are dropped.
  wire [8:0] beat_count_next;

  assign tile_open_next   = ~reset & (origin_accept | (tile_open & ~tile_close));
  assign load_buffer_next = ~reset & (load_buffer ^ tile_close);
  assign beat_count_next  = (reset | origin_accept) ? 9'd0 : beat_count + {8'b0, beat_write};
  assign tile_last_next   = tile_open_next & (beat_count_next == 9'd511);

  always @(posedge clk) begin
    tile_open   <= tile_open_next;
    load_buffer <= load_buffer_next;
    beat_count  <= beat_count_next;
  end

  // --------------------------------------------------------------------------
  // Write reservation
  // --------------------------------------------------------------------------

  // Beat k holds column k[5:0] of row pair k[8:6]. Pixel 0 goes to bank
  // {0, x[1:0]} and pixel 1 to bank {1, x[1:0]}, at one address. The open
  // window and the column are registered from the next state, so that each
  // mask bit is one gate from registers at the start of the arbiter's cycle.
  reg       write_window;
  reg [3:0] write_column;

  always @(posedge clk) begin
    write_window <= load_ready & tile_open_next;
    write_column <= 4'b0001 << beat_count_next[1:0];
  end

  wire [3:0] column_bank = {4{beat_valid & ~beat_config & write_window}} & write_column;

  assign write_mask    = {column_bank, column_bank};
  assign write_address = {load_buffer, beat_count[8:6], beat_count[5:2]};
  assign write_depth   = beat_depth;

endmodule
