// ============================================================================
// ocl_lifter.v : feature lifter top, depth banks and four partitions
// ============================================================================
// The partitions are instantiated without a parameter override, as hardened
// blocks are, so CHANNELS must equal ocl_sampler's own default.
module ocl_lifter #(
  parameter CHANNELS = 4
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     load_valid,
  input  wire                     load_config,
  input  wire [64*CHANNELS+255:0] load_data,
  output wire                     load_ready,
  output wire [1:0]               acc_valid,
  output wire [39:0]              acc_voxel,
  output wire [128*CHANNELS-1:0]  res_data,
  input  wire                     scan_en,
  input  wire [23:0]              scan_in,
  output wire [23:0]              scan_out
);

`include "ocl_defs.vh"

  localparam PIXEL  = 32 * CHANNELS + 128;
  localparam SLICE  = 8 * CHANNELS;
  localparam RESULT = 16 * CHANNELS;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  reg reset;

  always @(posedge clk)
    reset <= ~rst_n;

  // --------------------------------------------------------------------------
  // Load unit and tile manager
  // --------------------------------------------------------------------------

  // The top logic reads only the two depth fields of a beat, so they are
  // placed where a four-channel beat carries them.
  wire [511:0] load_depth_view = {load_data[PIXEL+32*CHANNELS +: 128], 128'b0,
                                  load_data[32*CHANNELS +: 128], 128'b0};

  wire         origin_accept;
  wire         tile_close;
  wire         load_buffer;
  wire         tile_open_next;
  wire         tile_last_next;
  wire         load_buffer_next;
  wire [383:0] stage_matrix;
  wire [39:0]  stage_box;
  wire [41:0]  stage_mapping;
  wire [23:0]  stage_origin;
  wire [7:0]   write_mask;
  wire [7:0]   write_address;
  wire [255:0] write_depth;

  ocl_load_unit u_load_unit (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .load_valid       (load_valid),
    .load_config      (load_config),
    .load_data        (load_depth_view),
    .load_ready       (load_ready),
    .origin_accept    (origin_accept),
    .tile_close       (tile_close),
    .load_buffer      (load_buffer),
    .tile_open_next   (tile_open_next),
    .tile_last_next   (tile_last_next),
    .load_buffer_next (load_buffer_next),
    .stage_matrix     (stage_matrix),
    .stage_box        (stage_box),
    .stage_mapping    (stage_mapping),
    .stage_origin     (stage_origin),
    .write_mask       (write_mask),
    .write_address    (write_address),
    .write_depth      (write_depth)
  );

  wire         mark_taken;
  wire         mark_buffer;
  wire         walker_idle;
  wire         stall;
  wire         tile_start;
  wire         tile_buffer;
  wire [39:0]  tile_box;
  wire [1:0]   tile_shift;

  ocl_tile_manager u_tile_manager (
    .clk              (clk),
    .reset            (reset),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .load_valid       (load_valid),
    .load_config      (load_config),
    .origin_accept    (origin_accept),
    .tile_close       (tile_close),
    .load_buffer      (load_buffer),
    .tile_open_next   (tile_open_next),
    .tile_last_next   (tile_last_next),
    .load_buffer_next (load_buffer_next),
    .stage_box        (stage_box),
    .stage_shift      (stage_mapping[41:40]),
    .mark_taken       (mark_taken),
    .mark_buffer      (mark_buffer),
    .walker_idle      (walker_idle),
    .stall            (stall),
    .load_ready       (load_ready),
    .tile_start       (tile_start),
    .tile_buffer      (tile_buffer),
    .tile_box         (tile_box),
    .tile_shift       (tile_shift)
  );

  wire [168:0] fold_step_i;
  wire [168:0] fold_step_j;
  wire [168:0] fold_step_k;
  wire [168:0] fold_point;
  wire [168:0] fold_pair;

  ocl_tile_fold u_tile_fold (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .origin_accept (origin_accept),
    .stage_matrix  (stage_matrix),
    .stage_box     (stage_box[35:0]),
    .stage_origin  (stage_origin),
    .stage_mapping (stage_mapping[39:0]),
    .fold_step_i   (fold_step_i),
    .fold_step_j   (fold_step_j),
    .fold_step_k   (fold_step_k),
    .fold_point    (fold_point),
    .fold_pair     (fold_pair)
  );

  // --------------------------------------------------------------------------
  // Walker and projection
  // --------------------------------------------------------------------------

  wire [1:0]   walk_valid;
  wire         walk_mark;
  wire         walk_buffer;
  wire [19:0]  walk_voxel;
  wire [151:0] walk_lane0;
  wire [151:0] walk_lane1;
  wire [3:0]   walk_shift;

  ocl_walker u_walker (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .stall        (stall),
    .tile_start   (tile_start),
    .tile_buffer  (tile_buffer),
    .tile_box     (tile_box),
    .tile_shift   (tile_shift),
    .fold_step_i  (fold_step_i),
    .fold_step_j  (fold_step_j),
    .fold_step_k  (fold_step_k),
    .fold_point   (fold_point),
    .fold_pair    (fold_pair),
    .walker_idle  (walker_idle),
    .walk_valid   (walk_valid),
    .walk_mark    (walk_mark),
    .walk_buffer  (walk_buffer),
    .walk_voxel   (walk_voxel),
    .walk_lane0   (walk_lane0),
    .walk_lane1   (walk_lane1),
    .walk_shift   (walk_shift)
  );

  wire [1:0]           slot_valid;
  wire                 slot_mark;
  wire [REC_WIDTH-1:0] slot_record0;
  wire [REC_WIDTH-1:0] slot_record1;

  ocl_projection u_projection (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .stall        (stall),
    .walk_valid   (walk_valid),
    .walk_mark    (walk_mark),
    .walk_buffer  (walk_buffer),
    .walk_voxel   (walk_voxel),
    .walk_lane0   (walk_lane0),
    .walk_lane1   (walk_lane1),
    .walk_shift   (walk_shift),
    .slot_valid   (slot_valid),
    .slot_mark    (slot_mark),
    .slot_record0 (slot_record0),
    .slot_record1 (slot_record1)
  );

  // --------------------------------------------------------------------------
  // Sample queue and conflict arbiter
  // --------------------------------------------------------------------------

  wire                 issue0;
  wire                 issue1;
  wire                 head0_valid;
  wire                 head0_mark;
  wire [REC_WIDTH-1:0] head0_record;
  wire [7:0]           head0_banks;
  wire [63:0]          head0_address;
  wire                 head1_valid;
  wire                 head1_mark;
  wire [REC_WIDTH-1:0] head1_record;
  wire [7:0]           head1_banks;
  wire [63:0]          head1_address;

  ocl_sample_queue u_sample_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .slot_valid    (slot_valid),
    .slot_mark     (slot_mark),
    .slot_record0  (slot_record0),
    .slot_record1  (slot_record1),
    .issue0        (issue0),
    .issue1        (issue1),
    .mark_taken    (mark_taken),
    .stall         (stall),
    .head0_valid   (head0_valid),
    .head0_mark    (head0_mark),
    .head0_record  (head0_record),
    .head0_banks   (head0_banks),
    .head0_address (head0_address),
    .head1_valid   (head1_valid),
    .head1_mark    (head1_mark),
    .head1_record  (head1_record),
    .head1_banks   (head1_banks),
    .head1_address (head1_address)
  );

  wire [7:0]             grant_bank_enable;
  wire [7:0]             grant_bank_write;
  wire [63:0]            grant_bank_address;
  wire [1:0]             grant_valid;
  wire [GRANT_WIDTH-1:0] grant_record0;
  wire [GRANT_WIDTH-1:0] grant_record1;
  wire [255:0]           grant_write_depth;

  ocl_arbiter u_arbiter (
    .clk                (clk),
    .reset              (reset),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .head0_valid        (head0_valid),
    .head0_mark         (head0_mark),
    .head0_record       (head0_record),
    .head0_banks        (head0_banks),
    .head0_address      (head0_address),
    .head1_valid        (head1_valid),
    .head1_mark         (head1_mark),
    .head1_record       (head1_record),
    .head1_banks        (head1_banks),
    .head1_address      (head1_address),
    .write_mask         (write_mask),
    .write_address      (write_address),
    .write_depth        (write_depth),
    .issue0             (issue0),
    .issue1             (issue1),
    .mark_taken         (mark_taken),
    .mark_buffer        (mark_buffer),
    .grant_bank_enable  (grant_bank_enable),
    .grant_bank_write   (grant_bank_write),
    .grant_bank_address (grant_bank_address),
    .grant_valid        (grant_valid),
    .grant_record0      (grant_record0),
    .grant_record1      (grant_record1),
    .grant_write_depth  (grant_write_depth),
    .acc_valid          (acc_valid),
    .acc_voxel          (acc_voxel)
  );

  // --------------------------------------------------------------------------
  // Weight unit and broadcast
  // --------------------------------------------------------------------------

  wire [7:0]  command_bank_enable;
  wire [7:0]  command_bank_write;
  wire [63:0] command_bank_address;
  wire [1:0]  command_sample_valid;
  wire [5:0]  command_sample_corner;
  wire [1:0]  weight_valid;
  wire [63:0] weight;

  ocl_weight_unit u_weight_unit (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .grant_bank_enable     (grant_bank_enable),
    .grant_bank_write      (grant_bank_write),
    .grant_bank_address    (grant_bank_address),
    .grant_valid           (grant_valid),
    .grant_record0         (grant_record0),
    .grant_record1         (grant_record1),
    .grant_write_depth     (grant_write_depth),
    .command_bank_enable   (command_bank_enable),
    .command_bank_write    (command_bank_write),
    .command_bank_address  (command_bank_address),
    .command_sample_valid  (command_sample_valid),
    .command_sample_corner (command_sample_corner),
    .weight_valid          (weight_valid),
    .weight                (weight)
  );

  wire [7:0]  west_bank_enable;
  wire [7:0]  west_bank_write;
  wire [63:0] west_bank_address;
  wire [1:0]  west_sample_valid;
  wire [5:0]  west_sample_corner;
  wire [63:0] west_sample_weight;
  wire [7:0]  east_bank_enable;
  wire [7:0]  east_bank_write;
  wire [63:0] east_bank_address;
  wire [1:0]  east_sample_valid;
  wire [5:0]  east_sample_corner;
  wire [63:0] east_sample_weight;

  ocl_broadcast u_broadcast (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .command_bank_enable   (command_bank_enable),
    .command_bank_write    (command_bank_write),
    .command_bank_address  (command_bank_address),
    .command_sample_valid  (command_sample_valid),
    .command_sample_corner (command_sample_corner),
    .weight_valid          (weight_valid),
    .weight                (weight),
    .west_bank_enable      (west_bank_enable),
    .west_bank_write       (west_bank_write),
    .west_bank_address     (west_bank_address),
    .west_sample_valid     (west_sample_valid),
    .west_sample_corner    (west_sample_corner),
    .west_sample_weight    (west_sample_weight),
    .east_bank_enable      (east_bank_enable),
    .east_bank_write       (east_bank_write),
    .east_bank_address     (east_bank_address),
    .east_sample_valid     (east_sample_valid),
    .east_sample_corner    (east_sample_corner),
    .east_sample_weight    (east_sample_weight)
  );

  // --------------------------------------------------------------------------
  // Sampler partitions
  // --------------------------------------------------------------------------

  // Top chains 0 to 7 are stitched after placement; partition p owns block
  // chains 8 + 4p to 11 + 4p.
  assign scan_out[7:0] = 8'b0;

  ocl_sampler u_sampler0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .bank_enable   (west_bank_enable),
    .bank_write    (west_bank_write),
    .bank_address  (west_bank_address),
    .sample_valid  (west_sample_valid),
    .sample_corner (west_sample_corner),
    .sample_weight (west_sample_weight),
    .feature_data  ({load_data[PIXEL+0*SLICE +: SLICE], load_data[0*SLICE +: SLICE]}),
    .result_data   ({res_data[4*RESULT+0*RESULT +: RESULT], res_data[0*RESULT +: RESULT]})
  );

  ocl_sampler u_sampler1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .bank_enable   (west_bank_enable),
    .bank_write    (west_bank_write),
    .bank_address  (west_bank_address),
    .sample_valid  (west_sample_valid),
    .sample_corner (west_sample_corner),
    .sample_weight (west_sample_weight),
    .feature_data  ({load_data[PIXEL+1*SLICE +: SLICE], load_data[1*SLICE +: SLICE]}),
    .result_data   ({res_data[4*RESULT+1*RESULT +: RESULT], res_data[1*RESULT +: RESULT]})
  );

  ocl_sampler u_sampler2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .bank_enable   (east_bank_enable),
    .bank_write    (east_bank_write),
    .bank_address  (east_bank_address),
    .sample_valid  (east_sample_valid),
    .sample_corner (east_sample_corner),
    .sample_weight (east_sample_weight),
    .feature_data  ({load_data[PIXEL+2*SLICE +: SLICE], load_data[2*SLICE +: SLICE]}),
    .result_data   ({res_data[4*RESULT+2*RESULT +: RESULT], res_data[2*RESULT +: RESULT]})
  );

  ocl_sampler u_sampler3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .bank_enable   (east_bank_enable),
    .bank_write    (east_bank_write),
    .bank_address  (east_bank_address),
    .sample_valid  (east_sample_valid),
    .sample_corner (east_sample_corner),
    .sample_weight (east_sample_weight),
    .feature_data  ({load_data[PIXEL+3*SLICE +: SLICE], load_data[3*SLICE +: SLICE]}),
    .result_data   ({res_data[4*RESULT+3*RESULT +: RESULT], res_data[3*RESULT +: RESULT]})
  );

endmodule
