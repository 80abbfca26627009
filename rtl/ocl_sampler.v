// ============================================================================
// ocl_sampler.v : sampler partition, feature banks and weighted sums
// ============================================================================
module ocl_sampler #(
  parameter CHANNELS = 4
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_en,
  input  wire [3:0]              scan_in,
  output wire [3:0]              scan_out,
  input  wire [7:0]              bank_enable,
  input  wire [7:0]              bank_write,
  input  wire [63:0]             bank_address,
  input  wire [1:0]              sample_valid,
  input  wire [5:0]              sample_corner,
  input  wire [63:0]             sample_weight,
  input  wire [16*CHANNELS-1:0]  feature_data,
  output wire [32*CHANNELS-1:0]  result_data
);

  localparam WORD  = 8 * CHANNELS;
  localparam PIXEL = 2 * WORD;

  // Chains are stitched after placement.
  assign scan_out = 4'b0000;

  // --------------------------------------------------------------------------
  // Reset and command registers
  // --------------------------------------------------------------------------

  reg reset;

  always @(posedge clk)
    reset <= ~rst_n;

  reg [7:0]  command_enable;
  reg [7:0]  command_write;
  reg [63:0] command_address;
  reg [1:0]  command_valid;
  reg [5:0]  command_corner;

  always @(posedge clk) begin
    if (reset) begin
      command_enable <= 8'b0;
      command_write  <= 8'b0;
      command_valid  <= 2'b0;
    end else begin
      command_enable <= bank_enable;
      command_write  <= bank_write;
      command_valid  <= sample_valid;
    end
  end

  always @(posedge clk) begin
    command_address <= bank_address;
    command_corner  <= sample_corner;
  end

  // --------------------------------------------------------------------------
  // Feature write delay
  // --------------------------------------------------------------------------

  // A beat on the pins in cycle t is written with the command held in t + 5,
  // so the slice passes five stage registers and the last one feeds the
  // banks. Stage 0 takes the pins in every cycle. Stage 1 is clocked only
  // when stage 0 differs from it, and each later stage only in the cycle
  // after the stage before it was clocked: a stage that is not clocked
  // already holds what the stage before it holds, so every stage carries
  // the same beat in every cycle as a free shift register would.
  wire [5*PIXEL-1:0] feature_delay;
  wire [PIXEL-1:0]   write_beat = feature_delay[4*PIXEL +: PIXEL];

  reg  [PIXEL-1:0]   feature_stage0;

  always @(posedge clk)
    feature_stage0 <= feature_data;

  assign feature_delay[0 +: PIXEL] = feature_stage0;

  // stage_open[k - 1] enables stage k; stages 2 to 4 follow stage 1 by one
  // to three cycles.
  wire       stage1_open = |(feature_delay[0 +: PIXEL] ^ feature_delay[PIXEL +: PIXEL]);
  reg  [2:0] stage_opened;
  wire [3:0] stage_open = {stage_opened, stage1_open};

  always @(posedge clk)
    if (reset)
      stage_opened <= 3'b111;
    else
      stage_opened <= {stage_opened[1:0], stage1_open};

  genvar stage;

  generate
    for (stage = 1; stage < 5; stage = stage + 1) begin : g_feature_stage
      wire            stage_clk;
      reg [PIXEL-1:0] stage_data;

      ocl_clock_gate u_stage_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (stage_open[stage-1]),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      always @(posedge stage_clk)
        stage_data <= feature_delay[(stage-1)*PIXEL +: PIXEL];

      assign feature_delay[stage*PIXEL +: PIXEL] = stage_data;
    end
  endgenerate

`ifdef OCL_GATE_CHECKS
  // Once a reset has been seen, a closed stage must already hold the beat
  // of the stage before it.
  integer check_stage;
  reg     reset_seen = 1'b0;

  always @(posedge clk)
    if (reset === 1'b1)
      reset_seen <= 1'b1;

  always @(posedge clk)
    if (reset_seen && reset === 1'b0 && !scan_en)
      for (check_stage = 1; check_stage < 5; check_stage = check_stage + 1)
        if (!stage_open[check_stage-1] &&
            feature_delay[check_stage*PIXEL +: PIXEL] !== feature_delay[(check_stage-1)*PIXEL +: PIXEL])
          $error("feature stage %0d closed while it differs from stage %0d", check_stage, check_stage - 1);
`endif

  // --------------------------------------------------------------------------
  // Feature banks
  // --------------------------------------------------------------------------

  wire [8*WORD-1:0] read_data;

  genvar bank;

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      ocl_sram_feature #(
        .WIDTH (WORD)
      ) u_bank (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .enable     (command_enable[bank]),
        .write      (command_write[bank]),
        .address    (command_address[8*bank +: 8]),
        .write_data (write_beat[(bank/4)*WORD +: WORD]),
        .read_data  (read_data[bank*WORD +: WORD])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  wire [1:0]              sum_valid;
  wire [32*CHANNELS-1:0]  sum;

  genvar lane;

  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
      ocl_sampler_lane #(
        .CHANNELS (CHANNELS)
      ) u_lane (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .command_valid  (command_valid[lane]),
        .command_corner (command_corner[3*lane +: 3]),
        .read_data      (read_data),
        .weight         (sample_weight[32*lane +: 32]),
        .sum_valid      (sum_valid[lane]),
        .sum            (sum[16*CHANNELS*lane +: 16*CHANNELS])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Result port registers
  // --------------------------------------------------------------------------

  // A lane's register is clocked when a sum arrives and once more after it,
  // which clears the lane when no sum follows.
  reg [1:0] result_valid;

  always @(posedge clk)
    if (reset)
      result_valid <= 2'b0;
    else
      result_valid <= sum_valid;

  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_result
      wire result_clk;

      ocl_clock_gate u_result_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (sum_valid[lane] | result_valid[lane]),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
      );

      reg  [16*CHANNELS-1:0] result;

      always @(posedge result_clk)
        if (reset | ~sum_valid[lane])
          result <= {16*CHANNELS{1'b0}};
        else
          result <= sum[16*CHANNELS*lane +: 16*CHANNELS];

      assign result_data[16*CHANNELS*lane +: 16*CHANNELS] = result;
    end
  endgenerate

endmodule
