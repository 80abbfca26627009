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
  // so the slice passes five registers and the oldest one feeds the banks.
  reg  [5*PIXEL-1:0] feature_delay;
  wire [PIXEL-1:0]   write_beat = feature_delay[4*PIXEL +: PIXEL];

  always @(posedge clk)
    feature_delay <= {feature_delay[4*PIXEL-1:0], feature_data};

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
