// ============================================================================
// ocl_weight_unit.v : depth banks, bin-pair selects and corner weights
// ============================================================================
module ocl_weight_unit (
  clk,
  reset,
  scan_en,
  grant_bank_enable,
  grant_bank_write,
  grant_bank_address,
  grant_valid,
  grant_record0,
  grant_record1,
  grant_write_depth,
  command_bank_enable,
  command_bank_write,
  command_bank_address,
  command_sample_valid,
  command_sample_corner,
  weight_valid,
  weight
);

  `include "ocl_defs.vh"

  input  wire                 clk;
  input  wire                 reset;
  input  wire                 scan_en;
  input  wire [7:0]           grant_bank_enable;
  input  wire [7:0]           grant_bank_write;
  input  wire [63:0]          grant_bank_address;
  input  wire [1:0]           grant_valid;
  input  wire [REC_WIDTH-1:0] grant_record0;
  input  wire [REC_WIDTH-1:0] grant_record1;
  input  wire [255:0]         grant_write_depth;
  output reg  [7:0]           command_bank_enable;
  output reg  [7:0]           command_bank_write;
  output reg  [63:0]          command_bank_address;
  output reg  [1:0]           command_sample_valid;
  output wire [5:0]           command_sample_corner;
  output reg  [1:0]           weight_valid;
  output wire [63:0]          weight;

  // --------------------------------------------------------------------------
  // Depth banks, accessed in G
  // --------------------------------------------------------------------------

  wire [1023:0] read_data;

  genvar bank;
  genvar lane;
  genvar corner;
  genvar facing;

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      ocl_sram_depth #(
        .WIDTH (128)
      ) u_bank (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .enable     (grant_bank_enable[bank]),
        .write      (grant_bank_write[bank]),
        .address    (grant_bank_address[8*bank +: 8]),
        .write_data (grant_write_depth[128*(bank/4) +: 128]),
        .read_data  (read_data[128*bank +: 128])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Command and valid registers
  // --------------------------------------------------------------------------

  reg  [1:0] lane_valid;
  wire       address_clk;

  ocl_clock_gate u_address_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (|grant_bank_enable),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always @(posedge clk) begin
    if (reset) begin
      command_bank_enable  <= 8'b0;
      command_bank_write   <= 8'b0;
      command_sample_valid <= 2'b0;
      lane_valid           <= 2'b0;
      weight_valid         <= 2'b0;
    end else begin
      command_bank_enable  <= grant_bank_enable;
      command_bank_write   <= grant_bank_write;
      command_sample_valid <= grant_valid;
      lane_valid           <= command_sample_valid;
      weight_valid         <= lane_valid;
    end
  end

  always @(posedge address_clk)
    command_bank_address <= grant_bank_address;

  // --------------------------------------------------------------------------
  // Bin-pair selects
  // --------------------------------------------------------------------------

  wire [2*REC_WIDTH-1:0] lane_record = {grant_record1, grant_record0};
  wire [1:0]             record_clk;

  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_record_gate
      ocl_clock_gate u_record_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (grant_valid[lane]),
        .scan_en   (scan_en),
        .gated_clk (record_clk[lane])
      );
    end
  endgenerate

  // Each facing pair of banks gets its own copy of both lanes' bins, and each
  // select register sits in its bank's pin channel, so only the 16 select bits
  // of a bank cross the channel. The keep attribute stops synthesis from
  // merging the four copies, which have the same inputs.
  wire [39:0]  pair_bin;
  wire [7:0]   bank_read = command_bank_enable & ~command_bank_write;
  wire [127:0] bank_pair;

  generate
    for (facing = 0; facing < 4; facing = facing + 1) begin : g_facing
      for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
        reg [4:0] bin;

        (* keep *)
        always @(posedge record_clk[lane])
          bin <= lane_record[REC_WIDTH*lane + REC_BIN_LSB +: 5];

        assign pair_bin[10*facing + 5*lane +: 5] = bin;
      end
    end

    for (bank = 0; bank < 8; bank = bank + 1) begin : g_select
      wire select_clk;

      ocl_clock_gate u_select_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (bank_read[bank]),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
      );

      for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
        reg  [7:0] select;
        wire [4:0] bin = pair_bin[10*(bank/2) + 5*lane +: 5];

        always @(posedge select_clk)
          select <= read_data[128*bank + 4*bin +: 8];

        assign bank_pair[16*bank + 8*lane +: 8] = select;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Lane weights
  // --------------------------------------------------------------------------

  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
      wire area_clk;
      wire weight_clk;

      ocl_clock_gate u_area_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (command_sample_valid[lane]),
        .scan_en   (scan_en),
        .gated_clk (area_clk)
      );

      ocl_clock_gate u_weight_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (lane_valid[lane]),
        .scan_en   (scan_en),
        .gated_clk (weight_clk)
      );

      // Record fields, G+1
      reg [2:0] record_base;
      reg [3:0] record_bin_fraction;
      reg [5:0] record_column_fraction;
      reg [5:0] record_row_fraction;
      reg [1:0] record_shift;

      always @(posedge record_clk[lane]) begin
        record_base            <= lane_record[REC_WIDTH*lane + REC_BANK_LSB  +: 3];
        record_bin_fraction    <= lane_record[REC_WIDTH*lane + REC_FZ_LSB    +: 4];
        record_column_fraction <= lane_record[REC_WIDTH*lane + REC_FX_LSB    +: 6];
        record_row_fraction    <= lane_record[REC_WIDTH*lane + REC_FY_LSB    +: 6];
        record_shift           <= lane_record[REC_WIDTH*lane + REC_SHIFT_LSB +: 2];
      end

      assign command_sample_corner[3*lane +: 3] = record_base;

      // Corner banks, bin weights and bilinear weights, G+1
      reg [11:0] corner_bank;
      reg [4:0]  near_fraction;
      reg [3:0]  far_fraction;
      reg [63:0] area;

      always @(posedge area_clk) begin
        near_fraction <= 5'd16 - {1'b0, record_bin_fraction};
        far_fraction  <= record_bin_fraction;
      end

      for (corner = 0; corner < 4; corner = corner + 1) begin : g_area
        wire [1:0]  column        = record_base[1:0] + corner[0];
        wire        row           = record_base[2] ^ corner[1];
        wire [6:0]  column_weight = corner[0] ? {1'b0, record_column_fraction} : 7'd64 - {1'b0, record_column_fraction};
        wire [6:0]  row_weight    = corner[1] ? {1'b0, record_row_fraction}    : 7'd64 - {1'b0, record_row_fraction};
        wire [12:0] product       = column_weight * row_weight;

        // The weight shift is applied here, ahead of the depth product, so
        // that the weight rounds and saturates at one fixed bit position.
        always @(posedge area_clk) begin
          corner_bank[3*corner +: 3] <= {row, column};
          area[16*corner +: 16]      <= {3'b000, product} << record_shift;
        end
      end

      // Depth crossbar and interpolation, G+2
      reg [31:0] depth;
      reg [63:0] bilinear;

      for (corner = 0; corner < 4; corner = corner + 1) begin : g_corner
        wire [2:0] bank_index = corner_bank[3*corner +: 3];
        wire [7:0] bin_pair   = bank_pair[16*bank_index + 8*lane +: 8];

        always @(posedge weight_clk) begin
          depth[8*corner +: 8]      <= bin_pair[3:0] * near_fraction + bin_pair[7:4] * far_fraction;
          bilinear[16*corner +: 16] <= area[16*corner +: 16];
        end

        // Weight, G+3
        wire [22:0] product = bilinear[16*corner +: 16] * depth[8*corner +: 8] + 23'd2048;

        assign weight[32*lane + 8*corner +: 8] = (product[22:20] != 3'b000) ? 8'hff : product[19:12];
      end
    end
  endgenerate

endmodule
