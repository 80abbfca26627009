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
  // Command register, G+1
  // --------------------------------------------------------------------------

  wire address_clk;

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
      weight_valid         <= 2'b0;
    end else begin
      command_bank_enable  <= grant_bank_enable;
      command_bank_write   <= grant_bank_write;
      command_sample_valid <= grant_valid;
      weight_valid         <= sample_valid;
    end
  end

  always @(posedge address_clk)
    command_bank_address <= grant_bank_address;

  wire [7:0] bank_read = command_bank_enable & ~command_bank_write;

  // --------------------------------------------------------------------------
  // Lane records through G+2
  // --------------------------------------------------------------------------

  reg  [1:0]  sample_valid;
  wire [9:0]  bin_low;
  wire [79:0] select_bins;

  always @(posedge clk)
    if (reset)
      sample_valid <= 2'b0;
    else
      sample_valid <= command_sample_valid;

  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_record
      wire [REC_WIDTH-1:0] record = lane ? grant_record1 : grant_record0;

      wire grant_clk;
      wire command_clk;

      ocl_clock_gate u_grant_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (grant_valid[lane]),
        .scan_en   (scan_en),
        .gated_clk (grant_clk)
      );

      ocl_clock_gate u_command_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (command_sample_valid[lane]),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
      );

      // G+1
      reg [2:0] corner_base;
      reg [4:0] bin;
      reg [3:0] bin_fraction;
      reg [5:0] column_fraction;
      reg [5:0] row_fraction;
      reg [1:0] shift;

      always @(posedge grant_clk) begin
        corner_base     <= record[REC_BANK_LSB  +: 3];
        bin             <= record[REC_BIN_LSB   +: 5];
        bin_fraction    <= record[REC_FZ_LSB    +: 4];
        column_fraction <= record[REC_FX_LSB    +: 6];
        row_fraction    <= record[REC_FY_LSB    +: 6];
        shift           <= record[REC_SHIFT_LSB +: 2];
      end

      // G+2
      reg [2:0] read_base;
      reg [3:0] read_fraction;
      reg [5:0] read_column;
      reg [5:0] read_row;
      reg [1:0] read_shift;

      always @(posedge command_clk) begin
        read_base     <= corner_base;
        read_fraction <= bin_fraction;
        read_column   <= column_fraction;
        read_row      <= row_fraction;
        read_shift    <= shift;
      end

      assign command_sample_corner[3*lane +: 3] = corner_base;
      assign bin_low[5*lane +: 5]               = bin;

      assign select_bins[40*lane      +: 3]  = read_base;
      assign select_bins[40*lane + 3  +: 4]  = read_fraction;
      assign select_bins[40*lane + 7  +: 6]  = read_column;
      assign select_bins[40*lane + 13 +: 6]  = read_row;
      assign select_bins[40*lane + 19 +: 2]  = read_shift;
      assign select_bins[40*lane + 21 +: 19] = 19'b0;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Bin-pair selects, G+1
  // --------------------------------------------------------------------------

  // Each select register sits in its bank's pin channel, so only 16 bits a
  // bank cross the channel instead of the 128-bit word.
  wire [255:0] pair;

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_select
      wire select_clk;

      ocl_clock_gate u_select_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (bank_read[bank]),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
      );

      reg [15:0] select;

      always @(posedge select_clk) begin
        select[7:0]  <= read_data[128*bank + 4*bin_low[4:0] +: 8];
        select[15:8] <= read_data[128*bank + 4*bin_low[9:5] +: 8];
      end

      assign pair[16*bank      +: 8] = select[7:0];
      assign pair[16*bank + 8  +: 8] = select[15:8];
      assign pair[128 + 16*bank      +: 16] = 16'b0;
    end
  endgenerate

endmodule
