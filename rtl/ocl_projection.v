// ============================================================================
// ocl_projection.v : keep rule, image division, depth bin and record
// ============================================================================
module ocl_projection (
  clk,
  reset,
  scan_en,
  stall,
  walk_valid,
  walk_mark,
  walk_buffer,
  walk_voxel,
  walk_sum0,
  walk_sum1,
  walk_origin,
  walk_mapping,
  slot_valid,
  slot_mark,
  slot_record0,
  slot_record1
);

`include "ocl_defs.vh"

  input  wire                 clk;
  input  wire                 reset;
  input  wire                 scan_en;
  input  wire                 stall;
  input  wire [1:0]           walk_valid;
  input  wire                 walk_mark;
  input  wire                 walk_buffer;
  input  wire [19:0]          walk_voxel;
  input  wire [128:0]         walk_sum0;
  input  wire [128:0]         walk_sum1;
  input  wire [47:0]          walk_origin;
  input  wire [83:0]          walk_mapping;
  output reg  [1:0]           slot_valid;
  output reg                  slot_mark;
  output reg  [REC_WIDTH-1:0] slot_record0;
  output reg  [REC_WIDTH-1:0] slot_record1;

  // ==========================================================================
  // Arithmetic functions
  // ==========================================================================

  // Carry-save adders from three packed rows to {carry, sum}, 38 bits for
  // the origin products and 40 for the bin. Sums are modulo the row width.
  function [75:0] compress38;
    input [113:0] rows;
    reg   [37:0]  first;
    reg   [37:0]  second;
    reg   [37:0]  third;
    begin
      first      = rows[37:0];
      second     = rows[75:38];
      third      = rows[113:76];
      compress38 = {((first & second) | (first & third) | (second & third)) << 1,
                    first ^ second ^ third};
    end
  endfunction

  function [79:0] compress40;
    input [119:0] rows;
    reg   [39:0]  first;
    reg   [39:0]  second;
    reg   [39:0]  third;
    begin
      first      = rows[39:0];
      second     = rows[79:40];
      third      = rows[119:80];
      compress40 = {((first & second) | (first & third) | (second & third)) << 1,
                    first ^ second ^ third};
    end
  endfunction

  // Twelve rows to two, each level a packed list of rows
  function [75:0] reduce_twelve;
    input [455:0] rows;
    reg   [303:0] level1;
    reg   [227:0] level2;
    reg   [151:0] level3;
    reg   [113:0] level4;
    integer       group;
    begin
      for (group = 0; group < 4; group = group + 1)
        level1[76*group+:76] = compress38(rows[114*group+:114]);
      for (group = 0; group < 2; group = group + 1)
        level2[76*group+:76] = compress38(level1[114*group+:114]);
      level2[227:152] = level1[303:228];
      for (group = 0; group < 2; group = group + 1)
        level3[76*group+:76] = compress38(level2[114*group+:114]);
      level4[75:0]   = compress38(level3[113:0]);
      level4[113:76] = level3[151:114];
      reduce_twelve  = compress38(level4);
    end
  endfunction

  // Sixteen rows to two
  function [79:0] reduce_sixteen;
    input [639:0] rows;
    reg   [439:0] level1;
    reg   [319:0] level2;
    reg   [239:0] level3;
    reg   [159:0] level4;
    reg   [119:0] level5;
    integer       group;
    begin
      for (group = 0; group < 5; group = group + 1)
        level1[80*group+:80] = compress40(rows[120*group+:120]);
      level1[439:400] = rows[639:600];
      for (group = 0; group < 3; group = group + 1)
        level2[80*group+:80] = compress40(level1[120*group+:120]);
      level2[319:240] = level1[439:360];
      for (group = 0; group < 2; group = group + 1)
        level3[80*group+:80] = compress40(level2[120*group+:120]);
      level3[239:160] = level2[319:240];
      for (group = 0; group < 2; group = group + 1)
        level4[80*group+:80] = compress40(level3[120*group+:120]);
      level5[79:0]    = compress40(level4[119:0]);
      level5[119:80]  = level4[159:120];
      reduce_sixteen  = compress40(level5);
    end
  endfunction

  // One restoring division step: {quotient bit, remainder}. A remainder with
  // its top bit set always fits, so the trial needs only 25 bits.
  function [24:0] divide_step;
    input [23:0] remainder;
    input        next;
    input [23:0] divisor;
    reg   [24:0] trial;
    begin
      trial = {remainder, next} - {1'b0, divisor};
      if (remainder[23] | ~trial[24])
        divide_step = {1'b1, trial[23:0]};
      else
        divide_step = {1'b0, remainder[22:0], next};
    end
  endfunction

  // The last step needs only its quotient bit
  function divide_bit;
    input [23:0] remainder;
    input        next;
    input [23:0] divisor;
    divide_bit = remainder[23] | ({remainder[22:0], next} >= divisor);
  endfunction

  // ==========================================================================
  // Clock gates and slot control
  // ==========================================================================
  //
  // Stage s holds a slot s cycles after the walker's output. Each lane's data
  // registers of a stage are clocked only when that lane is still alive.

  localparam LAST = 15;

  wire run = ~stall;
  wire control_clk;

  ocl_clock_gate u_control_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (run),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  reg  [LAST:1]     mark;
  wire [LAST-1:0]   mark_in = {mark[LAST-1:1], walk_mark};
  wire [2*LAST-1:0] alive_in;

  always @(posedge control_clk) begin
    if (reset)
      mark <= {LAST{1'b0}};
    else
      mark <= mark_in;
  end

  // Voxel index and buffer of the slot
  wire [20*(LAST+1)-1:0] voxel_chain;
  wire [LAST:0]          buffer_chain;

  assign voxel_chain[19:0] = walk_voxel;
  assign buffer_chain[0]   = walk_buffer;

  genvar stage;
  generate
    for (stage = 1; stage <= LAST; stage = stage + 1) begin : slots
      wire slot_clk;
      reg  [19:0] voxel;
      reg         buffer;

      ocl_clock_gate u_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (run & (alive_in[stage-1] | alive_in[LAST+stage-1] | mark_in[stage-1])),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always @(posedge slot_clk) begin
        voxel  <= voxel_chain[20*stage-1-:20];
        buffer <= buffer_chain[stage-1];
      end

      assign voxel_chain[20*stage+19-:20] = voxel;
      assign buffer_chain[stage]          = buffer;
    end
  endgenerate

  // ==========================================================================
  // Lanes
  // ==========================================================================

  wire [1:0]             keep;
  wire [2*REC_WIDTH-1:0] records;

  genvar lane;
  genvar step;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : lanes

      wire [128:0]    sum = lane ? walk_sum1 : walk_sum0;
      reg  [LAST:1]   alive;
      wire [LAST-1:0] alive_from = {alive[LAST-1:1], walk_valid[lane]};
      wire [LAST:1]   data_clk;

      assign alive_in[LAST*lane+LAST-1-:LAST] = alive_from;

      for (stage = 1; stage <= LAST; stage = stage + 1) begin : gates
        ocl_clock_gate u_gate (
          .clk       (clk),
          .reset     (reset),
          .enable    (run & alive_from[stage-1]),
          .scan_en   (scan_en),
          .gated_clk (data_clk[stage])
        );
      end

      // --------------------------------------------------------------------
      // Stage 1, origin products
      // --------------------------------------------------------------------

      wire [20:0] high0 = sum[41:21] + {20'd0, sum[42]};
      wire [20:0] high1 = sum[84:64] + {20'd0, sum[85]};
      wire [20:0] high2 = sum[127:107] + {20'd0, sum[128]};
      wire [37:0] point0 = {high0[16:0], sum[20:0]};
      wire [37:0] point1 = {high1[16:0], sum[63:43]};
      wire [23:0] depth = {high2[2:0], sum[106:86]};

      // Outside these ranges the numerators cannot reach the tile
      wire depth_ok  = (high2[20:3] == 18'd0) & (depth != 24'd0);
      wire x_near    = (high0[20:16] == 5'd0);
      wire y_near    = (high1[20:16] == 5'd0);

      wire [11:0] origin_x = walk_buffer ? walk_origin[35:24] : walk_origin[11:0];
      wire [11:0] origin_y = walk_buffer ? walk_origin[47:36] : walk_origin[23:12];

      wire [455:0] x_rows;
      wire [455:0] y_rows;

      for (step = 0; step < 12; step = step + 1) begin : products
        assign x_rows[38*step+37:38*step] = {38{origin_x[step]}} & ({14'd0, depth} << step);
        assign y_rows[38*step+37:38*step] = {38{origin_y[step]}} & ({14'd0, depth} << step);
      end

      wire [75:0] x_product = reduce_twelve(x_rows);
      wire [75:0] y_product = reduce_twelve(y_rows);

      // Numerator = point + ~sum + ~carry + 2 modulo 2^38. One of the two
      // is added in the free lowest carry bit and the other in stage 2.
      wire [75:0] x_numerator_rows = compress38({~x_product, point0});
      wire [75:0] y_numerator_rows = compress38({~y_product, point1});

      reg  [37:0] x_sum;
      reg  [37:0] x_carry;
      reg  [37:0] y_sum;
      reg  [37:0] y_carry;
      reg  [23:0] divisor1;

      always @(posedge data_clk[1]) begin
        x_sum    <= x_numerator_rows[37:0];
        x_carry  <= x_numerator_rows[75:38] | 38'd1;
        y_sum    <= y_numerator_rows[37:0];
        y_carry  <= y_numerator_rows[75:38] | 38'd1;
        divisor1 <= depth;
      end

      // --------------------------------------------------------------------
      // Stage 2, numerators with a duplicated high half
      // --------------------------------------------------------------------

      wire [19:0] x_low       = {1'b0, x_sum[18:0]} + {1'b0, x_carry[18:0]} + 20'd1;
      wire [18:0] x_high      = x_sum[37:19] + x_carry[37:19];
      wire [18:0] x_high_next = x_sum[37:19] + x_carry[37:19] + 19'd1;
      wire [37:0] x_numerator = {x_low[19] ? x_high_next : x_high, x_low[18:0]};
      wire [19:0] y_low       = {1'b0, y_sum[18:0]} + {1'b0, y_carry[18:0]} + 20'd1;
      wire [18:0] y_high      = y_sum[37:19] + y_carry[37:19];
      wire [18:0] y_high_next = y_sum[37:19] + y_carry[37:19] + 19'd1;
      wire [37:0] y_numerator = {y_low[19] ? y_high_next : y_high, y_low[18:0]};

      wire x_fits = (x_numerator[37:30] == 8'd0);
      wire y_fits = (y_numerator[37:28] == 10'd0);

      reg  [29:0] x_value;
      reg  [27:0] y_value;
      reg  [23:0] divisor2;

      always @(posedge data_clk[2]) begin
        x_value  <= x_numerator[29:0];
        y_value  <= y_numerator[27:0];
        divisor2 <= divisor1;
      end

      // --------------------------------------------------------------------
      // Stage 3, quotient range for 12 and 10 bits
      // --------------------------------------------------------------------

      wire x_room = (x_value[29:6] < divisor2);
      wire y_room = (y_value[27:4] < divisor2);

      // Chains hold stage 3 in their lowest field
      wire [24*12-1:0] x_remainder_chain;
      wire [12*13-1:0] x_bits_chain;
      wire [24*10-1:0] y_remainder_chain;
      wire [10*13-1:0] y_bits_chain;
      wire [24*12-1:0] divisor_chain;

      reg  [23:0] x_remainder3;
      reg  [11:0] x_bits3;
      reg  [23:0] y_remainder3;
      reg  [9:0]  y_bits3;
      reg  [23:0] divisor3;

      always @(posedge data_clk[3]) begin
        x_remainder3 <= x_value[29:6];
        x_bits3      <= {x_value[5:0], 6'd0};
        y_remainder3 <= y_value[27:4];
        y_bits3      <= {y_value[3:0], 6'd0};
        divisor3     <= divisor2;
      end

      assign x_remainder_chain[23:0] = x_remainder3;
      assign x_bits_chain[11:0]      = x_bits3;
      assign y_remainder_chain[23:0] = y_remainder3;
      assign y_bits_chain[9:0]       = y_bits3;
      assign divisor_chain[23:0]     = divisor3;

      // --------------------------------------------------------------------
      // Stages 4 to 15, one bit of u and of v each
      // --------------------------------------------------------------------
      //
      // The bit register shifts the numerator's low bits out and the quotient
      // bits in. The last step of each divider keeps no remainder.

      for (step = 4; step <= LAST; step = step + 1) begin : steps
        wire [23:0] divisor_from = divisor_chain[24*(step-3)-1-:24];
        wire [23:0] x_from       = x_remainder_chain[24*(step-3)-1-:24];
        wire [11:0] x_bits_from  = x_bits_chain[12*(step-3)-1-:12];
        reg  [11:0] x_bits;

        assign x_bits_chain[12*(step-3)+11-:12] = x_bits;

        if (step < LAST) begin : x_keep
          wire [24:0] x_result = divide_step(x_from, x_bits_from[11], divisor_from);
          reg  [23:0] x_remainder;
          reg  [23:0] divisor;

          always @(posedge data_clk[step]) begin
            x_bits      <= {x_bits_from[10:0], x_result[24]};
            x_remainder <= x_result[23:0];
            divisor     <= divisor_from;
          end

          assign x_remainder_chain[24*(step-3)+23-:24] = x_remainder;
          assign divisor_chain[24*(step-3)+23-:24]     = divisor;
        end else begin : x_last
          always @(posedge data_clk[step]) begin
            x_bits <= {x_bits_from[10:0], divide_bit(x_from, x_bits_from[11], divisor_from)};
          end
        end

        if (step <= 13) begin : y_divide
          wire [23:0] y_from      = y_remainder_chain[24*(step-3)-1-:24];
          wire [9:0]  y_bits_from = y_bits_chain[10*(step-3)-1-:10];
          reg  [9:0]  y_bits;

          assign y_bits_chain[10*(step-3)+9-:10] = y_bits;

          if (step < 13) begin : y_keep
            wire [24:0] y_result = divide_step(y_from, y_bits_from[9], divisor_from);
            reg  [23:0] y_remainder;

            always @(posedge data_clk[step]) begin
              y_bits      <= {y_bits_from[8:0], y_result[24]};
              y_remainder <= y_result[23:0];
            end

            assign y_remainder_chain[24*(step-3)+23-:24] = y_remainder;
          end else begin : y_last
            always @(posedge data_clk[step]) begin
              y_bits <= {y_bits_from[8:0], divide_bit(y_from, y_bits_from[9], divisor_from)};
            end
          end
        end else begin : y_hold
          reg [9:0] y_bits;

          always @(posedge data_clk[step]) begin
            y_bits <= y_bits_chain[10*(step-3)-1-:10];
          end

          assign y_bits_chain[10*(step-3)+9-:10] = y_bits;
        end
      end

      // --------------------------------------------------------------------
      // Stages 12 to 15, depth bin
      // --------------------------------------------------------------------

      wire [23:0] depth_offset = buffer_chain[11] ? walk_mapping[65:42] : walk_mapping[23:0];
      wire [15:0] depth_scale  = buffer_chain[12] ? walk_mapping[81:66] : walk_mapping[39:24];
      wire [1:0]  weight_shift = buffer_chain[LAST] ? walk_mapping[83:82] : walk_mapping[41:40];

      wire [24:0] difference = {1'b0, divisor_chain[24*8+23-:24]} - {1'b0, depth_offset};

      reg  [23:0] depth_difference;
      reg         depth_below12;

      always @(posedge data_clk[12]) begin
        depth_difference <= difference[23:0];
        depth_below12    <= difference[24];
      end

      wire [639:0] z_rows;

      for (step = 0; step < 16; step = step + 1) begin : scale_rows
        assign z_rows[40*step+39:40*step] = {40{depth_scale[step]}} & ({16'd0, depth_difference} << step);
      end

      wire [79:0] z_product = reduce_sixteen(z_rows);

      reg  [39:0] z_sum;
      reg  [39:0] z_carry;
      reg         depth_below13;

      // A negative difference is kept only at a zero scale, where z is 0
      always @(posedge data_clk[13]) begin
        z_sum         <= z_product[39:0];
        z_carry       <= z_product[79:40];
        depth_below13 <= depth_below12 & (depth_scale != 16'd0);
      end

      // Carry out of the low half, as sum > 2^24 - 1 - carry
      wire z_low_next = (z_sum[23:0] > ~z_carry[23:0]);

      reg  [15:0] z_high_sum;
      reg  [15:0] z_high_carry;
      reg         z_low_carry;
      reg         depth_below14;

      always @(posedge data_clk[14]) begin
        z_high_sum    <= z_sum[39:24];
        z_high_carry  <= z_carry[39:24];
        z_low_carry   <= z_low_next;
        depth_below14 <= depth_below13;
      end

      wire [15:0] z_value = z_high_sum + z_high_carry + {15'd0, z_low_carry};

      reg  [8:0]  z;
      reg         z_fits;

      always @(posedge data_clk[15]) begin
        z      <= z_value[8:0];
        z_fits <= ~depth_below14 & (z_value[15:9] == 7'd0) & (z_value[8:4] != 5'd31);
      end

      // --------------------------------------------------------------------
      // Lane state and record
      // --------------------------------------------------------------------

      always @(posedge control_clk) begin
        if (reset) begin
          alive <= {LAST{1'b0}};
        end else begin
          alive[1]      <= walk_valid[lane] & depth_ok & x_near & y_near;
          alive[2]      <= alive[1] & x_fits & y_fits;
          alive[3]      <= alive[2] & x_room & y_room;
          alive[LAST:4] <= alive[LAST-1:3];
        end
      end

      wire [11:0] u = x_bits_chain[12*12+11-:12];
      wire [9:0]  v = y_bits_chain[10*12+9-:10];

      assign keep[lane] = alive[LAST] & (u[11:6] != 6'd63) & (v[9:6] != 4'd15) & z_fits;

      wire [19:0] voxel_last = voxel_chain[20*LAST+19-:20];
      wire        buffer     = buffer_chain[LAST];
      wire [5:0]  x_base     = u[11:6];
      wire [3:0]  x_next     = x_base[5:2] + {3'd0, &x_base[1:0]};
      wire [3:0]  y_base     = v[9:6];
      wire [2:0]  y_next     = y_base[3:1] + {2'd0, y_base[0]};

      reg  [REC_WIDTH-1:0] record;

      always @* begin
        record = {REC_WIDTH{1'b0}};
        record[REC_VOXEL_LSB+19:REC_VOXEL_LSB] = {voxel_last[19:8], voxel_last[7:0] + (lane ? 8'd1 : 8'd0)};
        record[REC_BUFFER]                     = buffer;
        record[REC_BANK_LSB+2:REC_BANK_LSB]    = {y_base[0], x_base[1:0]};
        record[REC_ADDR_LSB+7:REC_ADDR_LSB]    = {buffer, y_base[3:1], x_base[5:2]};
        record[REC_ADDR_LSB+15:REC_ADDR_LSB+8] = {buffer, y_base[3:1], x_next};
        record[REC_ADDR_LSB+23:REC_ADDR_LSB+16] = {buffer, y_next, x_base[5:2]};
        record[REC_ADDR_LSB+31:REC_ADDR_LSB+24] = {buffer, y_next, x_next};
        record[REC_FX_LSB+5:REC_FX_LSB]        = u[5:0];
        record[REC_FY_LSB+5:REC_FY_LSB]        = v[5:0];
        record[REC_BIN_LSB+4:REC_BIN_LSB]      = z[8:4];
        record[REC_FZ_LSB+3:REC_FZ_LSB]        = z[3:0];
        record[REC_SHIFT_LSB+1:REC_SHIFT_LSB]  = weight_shift;
      end

      assign records[REC_WIDTH*lane+REC_WIDTH-1-:REC_WIDTH] = record;

    end
  endgenerate

  // ==========================================================================
  // Output slot
  // ==========================================================================
  //
  // Fields of a lane that is not kept are forced to zero, so that the record
  // never carries unknown values from a lane that was dropped.

  wire [REC_WIDTH-1:0] mark_field = {{(REC_WIDTH-REC_BUFFER-1){1'b0}}, mark[LAST] & buffer_chain[LAST],
                                     {REC_BUFFER{1'b0}}};

  always @(posedge control_clk) begin
    if (reset) begin
      slot_valid   <= 2'b00;
      slot_mark    <= 1'b0;
      slot_record0 <= {REC_WIDTH{1'b0}};
      slot_record1 <= {REC_WIDTH{1'b0}};
    end else begin
      slot_valid   <= keep;
      slot_mark    <= mark[LAST];
      slot_record0 <= ({REC_WIDTH{keep[0]}} & records[REC_WIDTH-1:0]) | mark_field;
      slot_record1 <= {REC_WIDTH{keep[1]}} & records[2*REC_WIDTH-1:REC_WIDTH];
    end
  end

endmodule
