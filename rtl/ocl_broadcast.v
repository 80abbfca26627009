// ============================================================================
// ocl_broadcast.v : command and weight launch registers for each side
// ============================================================================
module ocl_broadcast (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire [7:0]  command_bank_enable,
  input  wire [7:0]  command_bank_write,
  input  wire [63:0] command_bank_address,
  input  wire [1:0]  command_sample_valid,
  input  wire [5:0]  command_sample_corner,
  input  wire [1:0]  weight_valid,
  input  wire [63:0] weight,
  output wire [7:0]  west_bank_enable,
  output wire [7:0]  west_bank_write,
  output wire [63:0] west_bank_address,
  output wire [1:0]  west_sample_valid,
  output wire [5:0]  west_sample_corner,
  output wire [63:0] west_sample_weight,
  output wire [7:0]  east_bank_enable,
  output wire [7:0]  east_bank_write,
  output wire [63:0] east_bank_address,
  output wire [1:0]  east_sample_valid,
  output wire [5:0]  east_sample_corner,
  output wire [63:0] east_sample_weight
);

  // --------------------------------------------------------------------------
  // Launch values
  // --------------------------------------------------------------------------

  // Idle fields are launched as zero, so the partitions see no stale address,
  // corner or weight.
  wire [63:0] address;
  wire [5:0]  corner;
  wire [63:0] lane_weight;

  genvar bank;
  genvar lane;
  genvar side;

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_address
      assign address[8*bank +: 8] = command_bank_enable[bank] ? command_bank_address[8*bank +: 8] : 8'b0;
    end

    for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
      assign corner[3*lane +: 3]       = command_sample_valid[lane] ? command_sample_corner[3*lane +: 3] : 3'b0;
      assign lane_weight[32*lane +: 32] = weight_valid[lane] ? weight[32*lane +: 32] : 32'b0;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // One register copy for each side
  // --------------------------------------------------------------------------

  // Side 0 drives partitions 0 and 1, side 1 partitions 2 and 3. The two
  // copies have the same inputs, so their register processes carry the keep
  // attribute to stop synthesis from merging them into one.
  wire [15:0]  side_enable;
  wire [15:0]  side_write;
  wire [127:0] side_address;
  wire [3:0]   side_valid;
  wire [11:0]  side_corner;
  wire [127:0] side_weight;

  generate
    for (side = 0; side < 2; side = side + 1) begin : g_side
      reg [7:0]  launch_enable;
      reg [7:0]  launch_write;
      reg [63:0] launch_address;
      reg [1:0]  launch_valid;
      reg [5:0]  launch_corner;
      reg [1:0]  weight_held;

      wire address_clk;

      ocl_clock_gate u_address_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    ((|command_bank_enable) | (|launch_enable)),
        .scan_en   (scan_en),
        .gated_clk (address_clk)
      );

      (* keep *)
      always @(posedge clk) begin
        if (reset) begin
          launch_enable <= 8'b0;
          launch_write  <= 8'b0;
          launch_valid  <= 2'b0;
          launch_corner <= 6'b0;
          weight_held   <= 2'b0;
        end else begin
          launch_enable <= command_bank_enable;
          launch_write  <= command_bank_enable & command_bank_write;
          launch_valid  <= command_sample_valid;
          launch_corner <= corner;
          weight_held   <= weight_valid;
        end
      end

      (* keep *)
      always @(posedge address_clk)
        if (reset)
          launch_address <= 64'b0;
        else
          launch_address <= address;

      // Weights, launched in G+4
      for (lane = 0; lane < 2; lane = lane + 1) begin : g_weight
        reg [31:0] launch_weight;

        wire weight_clk;

        ocl_clock_gate u_weight_gate (
          .clk       (clk),
          .reset     (reset),
          .enable    (weight_valid[lane] | weight_held[lane]),
          .scan_en   (scan_en),
          .gated_clk (weight_clk)
        );

        (* keep *)
        always @(posedge weight_clk)
          if (reset)
            launch_weight <= 32'b0;
          else
            launch_weight <= lane_weight[32*lane +: 32];

        assign side_weight[64*side + 32*lane +: 32] = launch_weight;
      end

      assign side_enable[8*side +: 8]    = launch_enable;
      assign side_write[8*side +: 8]     = launch_write;
      assign side_address[64*side +: 64] = launch_address;
      assign side_valid[2*side +: 2]     = launch_valid;
      assign side_corner[6*side +: 6]    = launch_corner;
    end
  endgenerate

  assign west_bank_enable   = side_enable[7:0];
  assign west_bank_write    = side_write[7:0];
  assign west_bank_address  = side_address[63:0];
  assign west_sample_valid  = side_valid[1:0];
  assign west_sample_corner = side_corner[5:0];
  assign west_sample_weight = side_weight[63:0];

  assign east_bank_enable   = side_enable[15:8];
  assign east_bank_write    = side_write[15:8];
  assign east_bank_address  = side_address[127:64];
  assign east_sample_valid  = side_valid[3:2];
  assign east_sample_corner = side_corner[11:6];
  assign east_sample_weight = side_weight[127:64];

endmodule
