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

  input  wire                   clk;
  input  wire                   reset;
  input  wire                   scan_en;
  input  wire [7:0]             grant_bank_enable;
  input  wire [7:0]             grant_bank_write;
  input  wire [63:0]            grant_bank_address;
  input  wire [1:0]             grant_valid;
  input  wire [GRANT_WIDTH-1:0] grant_record0;
  input  wire [GRANT_WIDTH-1:0] grant_record1;
  input  wire [255:0]           grant_write_depth;
  output reg  [7:0]             command_bank_enable;
  output reg  [7:0]             command_bank_write;
  output reg  [63:0]            command_bank_address;
  output reg  [1:0]             command_sample_valid;
  output wire [5:0]             command_sample_corner;
  output reg  [1:0]             weight_valid;
  output wire [63:0]            weight;

  // --------------------------------------------------------------------------
  // Depth banks, accessed in G
  // --------------------------------------------------------------------------

  wire [1023:0] read_data;

  genvar bank;
  genvar lane;
  genvar corner;
  genvar facing;
  genvar bit_index;
  genvar code;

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

  wire [2*GRANT_WIDTH-1:0] lane_record = {grant_record1, grant_record0};
  wire [1:0]               record_clk;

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

  // Each facing pair of banks gets its own copy of both lanes' bins and their
  // decoded code lines, and each select register sits in its bank's pin
  // channel, so only the 16 select bits of a bank cross the channel. The keep
  // attribute stops synthesis from merging the four copies, which have the
  // same inputs.
  wire [255:0] pair_line;
  wire [7:0]   bank_read = command_bank_enable & ~command_bank_write;
  wire [127:0] bank_pair;

  generate
    for (facing = 0; facing < 4; facing = facing + 1) begin : g_facing
      for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
        reg [4:0] bin;

        (* keep *)
        always @(posedge record_clk[lane])
          bin <= lane_record[GRANT_WIDTH*lane + GRANT_BIN_LSB +: 5];

        // Codes b and b + 1 are one even and one odd code of the word, so
        // each comes from a 16-way select. The pair is put in order after the
        // depth crossbar.
        wire [3:0] odd_index  = bin[4:1];
        wire [3:0] even_index = bin[4:1] + {3'b000, bin[0]};

        for (code = 0; code < 16; code = code + 1) begin : g_line
          assign pair_line[64*facing + 32*lane + code]      = (even_index == code);
          assign pair_line[64*facing + 32*lane + 16 + code] = (odd_index == code);
        end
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

      // Bit planes of the word's even and odd codes
      wire [63:0] even_plane;
      wire [63:0] odd_plane;

      for (code = 0; code < 16; code = code + 1) begin : g_code
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_bit
          assign even_plane[16*bit_index + code] = read_data[128*bank + 8*code + bit_index];
          assign odd_plane[16*bit_index + code]  = read_data[128*bank + 8*code + 4 + bit_index];
        end
      end

      for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
        wire [15:0] even_line = pair_line[64*(bank/2) + 32*lane +: 16];
        wire [15:0] odd_line  = pair_line[64*(bank/2) + 32*lane + 16 +: 16];
        wire [7:0]  codes;
        reg  [7:0]  select;

        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_bit
          assign codes[bit_index]     = |(even_plane[16*bit_index +: 16] & even_line);
          assign codes[4 + bit_index] = |(odd_plane[16*bit_index +: 16] & odd_line);
        end

        always @(posedge select_clk)
          select <= codes;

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

      // Record fields and bilinear weights, G
      // One product fx * fy, kept in carry-save form, gives all four weights
      // with one carry-propagate add each: fx * fy, 64 * fx - fx * fy,
      // 64 * fy - fx * fy and 4096 - 64 * fx - 64 * fy + fx * fy.
      wire [5:0]  column_fraction = lane_record[GRANT_WIDTH*lane + GRANT_FX_LSB +: 6];
      wire [5:0]  row_fraction    = lane_record[GRANT_WIDTH*lane + GRANT_FY_LSB +: 6];
      wire [12:0] column_area     = {1'b0, column_fraction, 6'b000000};
      wire [12:0] row_area        = {1'b0, row_fraction, 6'b000000};
      wire [6:0]  base_count      = 7'd64 - {1'b0, column_fraction} - {1'b0, row_fraction};
      wire [12:0] base_area       = {base_count, 6'b000000};
      wire [77:0] partial;

      for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_partial
        assign partial[13*bit_index +: 13] = {7'b0000000, column_fraction & {6{row_fraction[bit_index]}}} << bit_index;
      end

      wire [12:0] partial_0     = partial[12:0];
      wire [12:0] partial_1     = partial[25:13];
      wire [12:0] partial_2     = partial[38:26];
      wire [12:0] partial_3     = partial[51:39];
      wire [12:0] partial_4     = partial[64:52];
      wire [12:0] partial_5     = partial[77:65];
      wire [12:0] low_sum       = partial_0 ^ partial_1 ^ partial_2;
      wire [12:0] low_carry     = ((partial_0 & partial_1) | (partial_0 & partial_2) | (partial_1 & partial_2)) << 1;
      wire [12:0] high_sum      = partial_3 ^ partial_4 ^ partial_5;
      wire [12:0] high_carry    = ((partial_3 & partial_4) | (partial_3 & partial_5) | (partial_4 & partial_5)) << 1;
      wire [12:0] middle_sum    = low_sum ^ low_carry ^ high_sum;
      wire [12:0] middle_carry  = ((low_sum & low_carry) | (low_sum & high_sum) | (low_carry & high_sum)) << 1;
      wire [12:0] product_sum   = middle_sum ^ middle_carry ^ high_carry;
      wire [12:0] product_carry = ((middle_sum & middle_carry) | (middle_sum & high_carry) | (middle_carry & high_carry)) << 1;

      reg [2:0]  record_base;
      reg        record_odd;
      reg [1:0]  record_shift;
      reg [51:0] bilinear;

      always @(posedge record_clk[lane]) begin
        record_base     <= lane_record[GRANT_WIDTH*lane + GRANT_BANK_LSB +: 3];
        record_odd      <= lane_record[GRANT_WIDTH*lane + GRANT_BIN_LSB];
        record_shift    <= lane_record[GRANT_WIDTH*lane + GRANT_SHIFT_LSB +: 2];
        bilinear[12:0]  <= base_area + product_sum + product_carry;
        bilinear[25:13] <= column_area + ~product_sum + ~product_carry + 13'd2;
        bilinear[38:26] <= row_area + ~product_sum + ~product_carry + 13'd2;
        bilinear[51:39] <= product_sum + product_carry;
      end

      assign command_sample_corner[3*lane +: 3] = record_base;

      // Corner banks and far-bin areas, G+1
      // The area of bin b + 1 is bilinear * fz and that of bin b is
      // bilinear * (16 - fz), which is formed in G+2 from the two.
      reg [1:0]  area_shift;
      reg [63:0] far_area;
      reg [51:0] full_area;
      reg [31:0] corner_line;
      reg [3:0]  corner_odd;

      always @(posedge area_clk)
        area_shift <= record_shift;

      // Radix-4 digits of fz, registered in G: fz = d0 + 4 * d1 + 16 * fz[3]
      // with d0 and d1 in -2 to 2, so that bilinear * fz takes three rows.
      wire [3:0] fraction   = lane_record[GRANT_WIDTH*lane + GRANT_FZ_LSB +: 4];
      wire [5:0] digit_code = {fraction[2] ^ fraction[1],
                               (fraction[3] & ~fraction[2] & ~fraction[1]) | (~fraction[3] & fraction[2] & fraction[1]),
                               fraction[3],
                               fraction[0],
                               fraction[1] & ~fraction[0],
                               fraction[1]};

      for (corner = 0; corner < 4; corner = corner + 1) begin : g_area
        reg [5:0] digit;

        // Each corner gets its own copy of the digits, to keep their fanout
        // low. The keep attribute stops synthesis from merging the copies.
        (* keep *)
        always @(posedge record_clk[lane])
          digit <= digit_code;

        wire        low_negative  = digit[0];
        wire        low_double    = digit[1];
        wire        low_single    = digit[2];
        wire        high_negative = digit[3];
        wire        high_double   = digit[4];
        wire        high_single   = digit[5];
        wire [12:0] area          = bilinear[13*corner +: 13];
        wire [13:0] low_size      = ({14{low_single}} & {1'b0, area}) | ({14{low_double}} & {area, 1'b0});
        wire [13:0] high_size     = ({14{high_single}} & {1'b0, area}) | ({14{high_double}} & {area, 1'b0});
        wire [15:0] low_row       = {{2{low_negative}}, low_size ^ {14{low_negative}}};
        wire [15:0] high_row      = {high_size[13:0] ^ {14{high_negative}}, 1'b0, low_negative};
        wire [15:0] top_row       = {area[11:0] & {12{high_negative}}, 1'b0, high_negative, 2'b00};
        wire [15:0] far           = low_row + high_row + top_row;
        wire [1:0]  column        = record_base[1:0] + corner[0];
        wire        row           = record_base[2] ^ corner[1];

        always @(posedge area_clk) begin
          far_area[16*corner +: 16]  <= far;
          full_area[13*corner +: 13] <= bilinear[13*corner +: 13];
        end

        // Each corner gets its own bank line and bin order bit, so that the
        // depth crossbar is driven by registers of low fanout. The keep
        // attribute stops synthesis from merging the order bits.
        always @(posedge area_clk)
          corner_line[8*corner +: 8] <= 8'b00000001 << {row, column};

        (* keep *)
        always @(posedge area_clk)
          corner_odd[corner] <= record_odd;
      end

      // Depth crossbar and carry-save sum, G+2
      wire [63:0] code_plane;

      for (bank = 0; bank < 8; bank = bank + 1) begin : g_code_plane
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
          assign code_plane[8*bit_index + bank] = bank_pair[16*bank + 8*lane + bit_index];
        end
      end

      reg [79:0] sum_bits;
      reg [75:0] carry_bits;
      reg [15:0] sum_shift;

      for (corner = 0; corner < 4; corner = corner + 1) begin : g_corner
        wire [7:0]  line = corner_line[8*corner +: 8];
        wire [7:0]  codes;

        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_code
          assign codes[bit_index] = |(code_plane[8*bit_index +: 8] & line);
        end

        wire [7:0]  bin_pair   = corner_odd[corner] ? {codes[3:0], codes[7:4]} : codes;
        wire [16:0] full       = {full_area[13*corner +: 13], 4'b0000};
        wire [16:0] far        = {1'b0, far_area[16*corner +: 16]};
        wire [16:0] near       = full - far;
        wire [79:0] term;

        // Code bit i of both bins selects one area, shifted by i
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_term
          wire near_bit = bin_pair[bit_index];
          wire far_bit  = bin_pair[4 + bit_index];
          wire [16:0] area = ({17{near_bit & ~far_bit}} & near)
                           | ({17{far_bit & ~near_bit}} & far)
                           | ({17{near_bit & far_bit}}  & full);

          assign term[20*bit_index +: 20] = {3'b000, area} << bit_index;
        end

        wire [19:0] first_sum    = term[19:0] ^ term[39:20] ^ term[59:40];
        wire [18:0] first_carry  = (term[18:0] & term[38:20]) | (term[18:0] & term[58:40]) | (term[38:20] & term[58:40]);
        wire [19:0] first_shift  = {first_carry, 1'b0};
        wire [19:0] second_sum   = first_sum ^ first_shift ^ term[79:60];
        wire [18:0] second_carry = (first_sum[18:0] & first_shift[18:0]) | (first_sum[18:0] & term[78:60]) | (first_shift[18:0] & term[78:60]);

        always @(posedge weight_clk) begin
          sum_bits[20*corner +: 20]   <= second_sum;
          carry_bits[19*corner +: 19] <= second_carry;
        end

        // Each corner gets its own decoded copy of the weight shift, to keep
        // the fanout of these registers low. The keep attribute stops
        // synthesis from merging the copies.
        (* keep *)
        always @(posedge weight_clk)
          sum_shift[4*corner +: 4] <= 4'b0001 << area_shift;

        // Rounding, weight shift and saturation, G+3
        // The rounding bit 2^(11 - s) is the shift code reversed. The sum is
        // below 2^20, and bits 8:0 only carry once or twice into bit 9.
        wire [3:0]  shift      = sum_shift[4*corner +: 4];
        wire [19:0] sum_word   = sum_bits[20*corner +: 20];
        wire [19:0] carry_word = {carry_bits[19*corner +: 19], 1'b0};
        wire [10:0] low_total  = {2'b00, sum_word[8:0]} + {2'b00, carry_word[8:0]} + {2'b00, shift[3], 8'd0};
        wire        low_once   = low_total >= 11'd512;
        wire        low_twice  = low_total >= 11'd1024;
        wire [10:0] total      = sum_word[19:9] + carry_word[19:9] + {8'd0, shift[0], shift[1], shift[2]}
                               + {10'd0, low_once} + {10'd0, low_twice};
        wire [7:0]  shifted    = ({8{shift[0]}} & total[10:3])
                               | ({8{shift[1]}} & total[9:2])
                               | ({8{shift[2]}} & total[8:1])
                               | ({8{shift[3]}} & total[7:0]);
        wire        overflow   = (total[10] & ~shift[0])
                               | (total[9] & (shift[2] | shift[3]))
                               | (total[8] & shift[3]);

        assign weight[32*lane + 8*corner +: 8] = overflow ? 8'hff : shifted;
      end
    end
  endgenerate

endmodule
