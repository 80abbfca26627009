// ============================================================================
// ocl_sampler_lane.v : corner crossbar and weighted sums of one lane
// ============================================================================
module ocl_sampler_lane #(
  parameter CHANNELS = 4
) (
  input  wire                     clk,
  input  wire                     reset,
  input  wire                     scan_en,
  input  wire                     command_valid,
  input  wire [2:0]               command_corner,
  input  wire [64*CHANNELS-1:0]   read_data,
  input  wire [31:0]              weight,
  output reg                      sum_valid,
  output reg  [16*CHANNELS-1:0]   sum
);

  localparam WORD = 8 * CHANNELS;

  // --------------------------------------------------------------------------
  // Bank-to-corner crossbar
  // --------------------------------------------------------------------------

  // Corner c = {dy, dx} lies in bank {base[2] ^ dy, base[1:0] + dx}. The four
  // corner banks are formed one cycle ahead of the read, so each register bit
  // steers only its own corner's multiplexer.
  reg         read_valid;
  reg  [11:0] corner_bank;
  wire        corner_clk;

  ocl_clock_gate u_corner_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (command_valid),
    .scan_en   (scan_en),
    .gated_clk (corner_clk)
  );

  always @(posedge clk)
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= command_valid;

  wire [4*WORD-1:0] corner_data;

  genvar corner;
  genvar channel;

  generate
    for (corner = 0; corner < 4; corner = corner + 1) begin : g_crossbar
      wire [1:0] column = command_corner[1:0] + corner[0];
      wire       row    = command_corner[2] ^ corner[1];

      always @(posedge corner_clk)
        corner_bank[3*corner +: 3] <= {row, column};

      wire [2:0] bank = corner_bank[3*corner +: 3];

      assign corner_data[corner*WORD +: WORD] = read_data[bank*WORD +: WORD];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  reg                    feature_valid;
  reg                    product_valid;
  reg                    pair_valid;

  reg  [4*WORD-1:0]      feature;
  reg  [31:0]            feature_weight;
  reg  [64*CHANNELS-1:0] product;
  reg  [34*CHANNELS-1:0] pair;

  wire feature_clk;
  wire product_clk;
  wire pair_clk;
  wire sum_clk;

  ocl_clock_gate u_feature_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (feature_clk)
  );

  ocl_clock_gate u_product_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (feature_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  ocl_clock_gate u_pair_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  ocl_clock_gate u_sum_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (pair_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // Valid pipeline
  always @(posedge clk) begin
    if (reset) begin
      feature_valid <= 1'b0;
      product_valid <= 1'b0;
      pair_valid    <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      feature_valid <= read_valid;
      product_valid <= feature_valid;
      pair_valid    <= product_valid;
      sum_valid     <= pair_valid;
    end
  end

  // Corner features and weights
  always @(posedge feature_clk) begin
    feature        <= corner_data;
    feature_weight <= weight;
  end

  // --------------------------------------------------------------------------
  // Products, pair sums and saturated sum
  // --------------------------------------------------------------------------

  generate
    for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : g_channel
      for (corner = 0; corner < 4; corner = corner + 1) begin : g_product
        wire signed [7:0]  value  = feature[corner*WORD + 8*channel +: 8];
        wire signed [8:0]  scale  = {1'b0, feature_weight[8*corner +: 8]};
        wire signed [15:0] result = value * scale;

        always @(posedge product_clk)
          product[64*channel + 16*corner +: 16] <= result;
      end

      wire signed [15:0] product0 = product[64*channel      +: 16];
      wire signed [15:0] product1 = product[64*channel + 16 +: 16];
      wire signed [15:0] product2 = product[64*channel + 32 +: 16];
      wire signed [15:0] product3 = product[64*channel + 48 +: 16];

      wire signed [16:0] pair_low  = product0 + product1;
      wire signed [16:0] pair_high = product2 + product3;

      always @(posedge pair_clk) begin
        pair[34*channel      +: 17] <= pair_low;
        pair[34*channel + 17 +: 17] <= pair_high;
      end

      wire signed [16:0] pair0 = pair[34*channel      +: 17];
      wire signed [16:0] pair1 = pair[34*channel + 17 +: 17];
      wire signed [17:0] total = pair0 + pair1;

      // Saturate to 16 bits
      wire positive_overflow = ~total[17] & (total[16] | total[15]);
      wire negative_overflow =  total[17] & ~(total[16] & total[15]);

      always @(posedge sum_clk)
        if (positive_overflow)
          sum[16*channel +: 16] <= 16'h7fff;
        else if (negative_overflow)
          sum[16*channel +: 16] <= 16'h8000;
        else
          sum[16*channel +: 16] <= total[15:0];
    end
  endgenerate

endmodule
