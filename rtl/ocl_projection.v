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
  walk_lane0,
  walk_lane1,
  walk_shift,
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
  input  wire [151:0]         walk_lane0;
  input  wire [151:0]         walk_lane1;
  input  wire [3:0]           walk_shift;
  output wire [1:0]           slot_valid;
  output wire                 slot_mark;
  output wire [REC_WIDTH-1:0] slot_record0;
  output wire [REC_WIDTH-1:0] slot_record1;

  // ==========================================================================
  // Stages
  // ==========================================================================
  //
  // Stage 1 resolves the walker's sums, applies the range checks and takes
  // the first step of both divisions. Stages 2 to 11 take one step each of
  // u = floor(64 * q_x / p2) and, up to stage 10, of v = floor(64 * q_y / p2).
  // The output stage takes the last step of u and forms the record.
  //
  // The divisions are non-restoring. A remainder r lies in [-d, d) and is
  // held as its low 24 bits, its sign being the inverse of the quotient bit
  // just found. The next remainder is 2r + b - d after a one and 2r + b + d
  // after a zero, modulo 2^25, and its quotient bit is one when it is not
  // negative. These bits equal those of restoring division.

  localparam LAST = 11;

  // Quotient and numerator bits held after step s: numerator bits not yet
  // used sit above the quotient bits found so far.
  function integer x_width;
    input integer step;
    x_width = (step < 6) ? 6 : step;
  endfunction

  function integer y_width;
    input integer step;
    y_width = (step < 4) ? 4 : (step > 10) ? 10 : step;
  endfunction

  // Quotient bit of a last step, which needs no remainder. After a one the
  // remainder is not negative and the bit is one when 2r + b >= d. After a
  // zero it is negative and the bit is one when 2r + b + d >= 0, which is the
  // carry out of {r, b} + d. Both carries are formed without the old bit,
  // which then only selects between them.
  function step_sign;
    input [23:0] remainder;
    input        next;
    input [23:0] divisor;
    input        one;
    begin
      step_sign = one ? ({remainder, next} >= {1'b0, divisor}) :
                        ({1'b0, remainder, next} + {2'b0, divisor} > 26'h1ffffff);
    end
  endfunction

  // ==========================================================================
  // Clock gates and slot control
  // ==========================================================================
  //
  // The library flop has an inverting output only, so a register that feeds
  // another register or a port straight would need an inverter on every bit.
  // Copies passed from stage to stage are therefore held inverted in every
  // second stage (FLIP), and the output slot is held inverted.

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
      localparam FLIP = (stage % 2 == 0) ? 1'b1 : 1'b0;

      wire slot_clk;
      reg  [19:0] voxel_held;
      reg         buffer_held;

      ocl_clock_gate u_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (run & (alive_in[stage-1] | alive_in[LAST+stage-1] | mark_in[stage-1])),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always @(posedge slot_clk) begin
        voxel_held  <= voxel_chain[20*stage-1-:20] ^ {20{FLIP}};
        buffer_held <= buffer_chain[stage-1] ^ FLIP;
      end

      assign voxel_chain[20*stage+19-:20] = voxel_held ^ {20{FLIP}};
      assign buffer_chain[stage]          = buffer_held ^ FLIP;
    end
  endgenerate

  // ==========================================================================
  // Lanes
  // ==========================================================================

  wire [1:0]             keep;
  wire [2*REC_WIDTH-1:0] records;

  genvar lane;
  genvar copy;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : lanes

      wire [151:0]    sums       = lane ? walk_lane1 : walk_lane0;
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

      // ----------------------------------------------------------------------
      // Stage 1, resolved sums, ranges and first division steps
      // ----------------------------------------------------------------------
      //
      // Each sum is {high, low} + carry * 2^21. Only the lowest bits of each
      // high half are added up in full; the rest is checked for zero after the
      // carry, which is all the range checks need. The bin numerator's low
      // half matters only through its carry, so the walker does not send it.

      wire [20:0] x_low   = sums[20:0];
      wire [21:0] x_high  = sums[42:21];
      wire        x_carry = sums[43];
      wire [20:0] y_low   = sums[64:44];
      wire [21:0] y_high  = sums[86:65];
      wire        y_carry = sums[87];
      wire [20:0] p_low   = sums[108:88];
      wire [20:0] p_high  = sums[129:109];
      wire        p_carry = sums[130];
      wire [19:0] n_high  = sums[150:131];
      wire        n_carry = sums[151];

      wire [9:0]  x_part   = {1'b0, x_high[8:0]} + {9'd0, x_carry};
      wire [7:0]  y_part   = {1'b0, y_high[6:0]} + {7'd0, y_carry};
      wire [3:0]  p_part   = {1'b0, p_high[2:0]} + {3'd0, p_carry};
      wire        n_carry3 = n_carry & (&n_high[2:0]);
      wire [9:0]  n_part   = {1'b0, n_high[11:3]} + {9'd0, n_carry3};

      // The rest of a high half plus the carry out of its low part is zero
      // when the rest is zero without a carry, or all ones with one.
      wire x_near = x_part[9] ? (&x_high[21:9]) : ~(|x_high[21:9]);
      wire y_near = y_part[7] ? (&y_high[21:7]) : ~(|y_high[21:7]);
      wire p_near = p_part[3] ? (&p_high[20:3]) : ~(|p_high[20:3]);
      wire n_near = n_part[9] ? (&n_high[19:12]) : ~(|n_high[19:12]);

      // q_x in [0, 2^30), q_y in [0, 2^28), 0 < p2 < 2^24, 0 <= z < 496
      wire [29:0] x_value = {x_part[8:0], x_low};
      wire [27:0] y_value = {y_part[6:0], y_low};
      wire [23:0] depth   = {p_part[2:0], p_low};
      wire [8:0]  z_value = n_part[8:0];

      wire depth_ok = p_near & (depth != 24'd0);
      wire z_ok     = n_near & (z_value[8:4] != 5'd31);

      // The quotients fit 12 and 10 bits when q_x < 64 * p2 and q_y < 16 * p2
      wire x_room = (x_value[29:6] < depth);
      wire y_room = (y_value[27:4] < depth);

      // First steps from a remainder of q_x >> 6 or q_y >> 4, not negative
      wire [24:0] x_first = {x_value[29:6], x_value[5]} - {1'b0, depth};
      wire [24:0] y_first = {y_value[27:4], y_value[3]} - {1'b0, depth};

      // ----------------------------------------------------------------------
      // Stages 1 to 11
      // ----------------------------------------------------------------------
      //
      // Stage s holds the remainders and bits after step s of each division.

      for (stage = 1; stage <= LAST; stage = stage + 1) begin : stages
        localparam X_WIDTH = x_width(stage);
        localparam Y_WIDTH = y_width(stage);
        localparam FLIP    = (stage % 2 == 0) ? 1'b1 : 1'b0;

        reg  [23:0]        x_remainder;
        reg  [23:0]        divisor_held;
        reg  [X_WIDTH-1:0] x_bits_held;
        reg  [Y_WIDTH-1:0] y_bits_held;
        reg  [8:0]         z_held;

        wire [23:0]        divisor = divisor_held ^ {24{FLIP}};
        wire [X_WIDTH-1:0] x_bits  = x_bits_held ^ {X_WIDTH{FLIP}};
        wire [Y_WIDTH-1:0] y_bits  = y_bits_held ^ {Y_WIDTH{FLIP}};
        wire [8:0]         z       = z_held ^ {9{FLIP}};

        // The newest quotient bit sets the sign of the whole next operand, so
        // three copies of it drive the upper three quarters. The copies and
        // the bit registers are kept, since synthesis would otherwise merge
        // them. The last steps use the bit only to select a carry.
        if (stage == 1) begin : first
          reg [23:0] y_remainder;
          wire [2:0] x_copy;
          wire [2:0] y_copy;

          for (copy = 0; copy < 3; copy = copy + 1) begin : copies
            reg x_bit;
            reg y_bit;

            (* keep *)
            always @(posedge data_clk[1]) begin
              x_bit <= ~x_first[24];
              y_bit <= ~y_first[24];
            end

            assign x_copy[copy] = x_bit;
            assign y_copy[copy] = y_bit;
          end

          (* keep *)
          always @(posedge data_clk[1]) begin
            x_remainder  <= x_first[23:0];
            y_remainder  <= y_first[23:0];
            divisor_held <= depth ^ {24{FLIP}};
            x_bits_held  <= {x_value[4:0], ~x_first[24]} ^ {X_WIDTH{FLIP}};
            y_bits_held  <= {y_value[2:0], ~y_first[24]} ^ {Y_WIDTH{FLIP}};
            z_held       <= z_value ^ {9{FLIP}};
          end
        end else begin : step
          localparam X_FROM = x_width(stage - 1);
          localparam Y_FROM = y_width(stage - 1);

          wire [23:0]       divisor_from = stages[stage-1].divisor;
          wire [X_FROM-1:0] x_bits_from  = stages[stage-1].x_bits;
          wire [Y_FROM-1:0] y_bits_from  = stages[stage-1].y_bits;

          // The next numerator bit is the top held bit while any is left
          wire        x_next = (stage <= 6) ? x_bits_from[X_FROM-1] : 1'b0;
          wire        x_one  = x_bits_from[0];
          wire [2:0]  x_copy_from;

          if (stage == 2) begin : x_after_first
            assign x_copy_from = stages[1].first.x_copy;
          end else begin : x_after_step
            assign x_copy_from = stages[stage-1].step.x_copy_next.x_copy;
          end

          wire [24:0] x_operand = {{7{x_copy_from[2]}}, {6{x_copy_from[1]}}, {6{x_copy_from[0]}},
                                   {6{x_one}}} ^ {1'b0, divisor_from};
          wire [24:0] x_result  = {stages[stage-1].x_remainder, x_next} + x_operand + {24'd0, x_one};

          always @(posedge data_clk[stage]) begin
            x_remainder  <= x_result[23:0];
            divisor_held <= divisor_from ^ {24{FLIP}};
            z_held       <= stages[stage-1].z ^ {9{FLIP}};
          end

          if (stage < LAST) begin : x_copy_next
            wire [2:0] x_copy;

            for (copy = 0; copy < 3; copy = copy + 1) begin : copies
              reg x_bit;

              (* keep *)
              always @(posedge data_clk[stage])
                x_bit <= ~x_result[24];

              assign x_copy[copy] = x_bit;
            end
          end

          if (stage <= 6) begin : x_early
            (* keep *)
            always @(posedge data_clk[stage])
              x_bits_held <= {x_bits_from[X_FROM-2:0], ~x_result[24]} ^ {X_WIDTH{FLIP}};
          end else begin : x_late
            (* keep *)
            always @(posedge data_clk[stage])
              x_bits_held <= {x_bits_from, ~x_result[24]} ^ {X_WIDTH{FLIP}};
          end

          // v takes steps up to 10, the last without a remainder
          if (stage < 10) begin : y_step
            reg  [23:0] y_remainder;
            wire [23:0] y_from;
            wire [2:0]  y_copy_from;

            if (stage == 2) begin : after_first
              assign y_from      = stages[1].first.y_remainder;
              assign y_copy_from = stages[1].first.y_copy;
            end else begin : after_step
              assign y_from      = stages[stage-1].step.y_step.y_remainder;
              assign y_copy_from = stages[stage-1].step.y_step.y_copy_next.y_copy;
            end

            wire        y_next    = (stage <= 4) ? y_bits_from[Y_FROM-1] : 1'b0;
            wire        y_one     = y_bits_from[0];
            wire [24:0] y_operand = {{7{y_copy_from[2]}}, {6{y_copy_from[1]}}, {6{y_copy_from[0]}},
                                     {6{y_one}}} ^ {1'b0, divisor_from};
            wire [24:0] y_result  = {y_from, y_next} + y_operand + {24'd0, y_one};

            always @(posedge data_clk[stage])
              y_remainder <= y_result[23:0];

            if (stage < 9) begin : y_copy_next
              wire [2:0] y_copy;

              for (copy = 0; copy < 3; copy = copy + 1) begin : copies
                reg y_bit;

                (* keep *)
                always @(posedge data_clk[stage])
                  y_bit <= ~y_result[24];

                assign y_copy[copy] = y_bit;
              end
            end

            if (stage <= 4) begin : y_early
              (* keep *)
              always @(posedge data_clk[stage])
                y_bits_held <= {y_bits_from[Y_FROM-2:0], ~y_result[24]} ^ {Y_WIDTH{FLIP}};
            end else begin : y_late
              (* keep *)
              always @(posedge data_clk[stage])
                y_bits_held <= {y_bits_from, ~y_result[24]} ^ {Y_WIDTH{FLIP}};
            end
          end else if (stage == 10) begin : y_last
            wire        y_one  = y_bits_from[0];
            wire [23:0] y_from = stages[stage-1].step.y_step.y_remainder;

            (* keep *)
            always @(posedge data_clk[stage])
              y_bits_held <= {y_bits_from, step_sign(y_from, 1'b0, divisor_from, y_one)} ^ {Y_WIDTH{FLIP}};
          end else begin : y_hold
            always @(posedge data_clk[stage])
              y_bits_held <= y_bits_from ^ {Y_WIDTH{FLIP}};
          end
        end
      end

      // ----------------------------------------------------------------------
      // Output stage, last step of u
      // ----------------------------------------------------------------------

      wire [10:0] x_last_bits = stages[LAST].x_bits;
      wire        x_last_one  = step_sign(stages[LAST].x_remainder, 1'b0, stages[LAST].divisor,
                                          x_last_bits[0]);

      wire [11:0] u = {x_last_bits, x_last_one};
      wire [9:0]  v = stages[LAST].y_bits;
      wire [8:0]  z = stages[LAST].z;

      // ----------------------------------------------------------------------
      // Lane state and record
      // ----------------------------------------------------------------------

      always @(posedge control_clk) begin
        if (reset) begin
          alive <= {LAST{1'b0}};
        end else begin
          alive[1]      <= walk_valid[lane] & depth_ok & x_near & y_near & z_ok & x_room & y_room;
          alive[LAST:2] <= alive[LAST-1:1];
        end
      end

      assign keep[lane] = alive[LAST] & (u[11:6] != 6'd63) & (v[9:6] != 4'd15);

      wire [19:0] voxel_last = voxel_chain[20*LAST+19-:20];
      wire        buffer     = buffer_chain[LAST];
      wire [1:0]  shift      = buffer ? walk_shift[3:2] : walk_shift[1:0];
      wire [5:0]  x_base     = u[11:6];
      wire [3:0]  x_next     = x_base[5:2] + {3'd0, &x_base[1:0]};
      wire [3:0]  y_base     = v[9:6];
      wire [2:0]  y_next     = y_base[3:1] + {2'd0, y_base[0]};

      reg  [REC_WIDTH-1:0] record;

      always @* begin
        record = {REC_WIDTH{1'b0}};
        record[REC_VOXEL_LSB+19:REC_VOXEL_LSB]  = {voxel_last[19:8], voxel_last[7:0] + (lane ? 8'd1 : 8'd0)};
        record[REC_BUFFER]                      = buffer;
        record[REC_BANK_LSB+2:REC_BANK_LSB]     = {y_base[0], x_base[1:0]};
        record[REC_ADDR_LSB+7:REC_ADDR_LSB]     = {buffer, y_base[3:1], x_base[5:2]};
        record[REC_ADDR_LSB+15:REC_ADDR_LSB+8]  = {buffer, y_base[3:1], x_next};
        record[REC_ADDR_LSB+23:REC_ADDR_LSB+16] = {buffer, y_next, x_base[5:2]};
        record[REC_ADDR_LSB+31:REC_ADDR_LSB+24] = {buffer, y_next, x_next};
        record[REC_FX_LSB+5:REC_FX_LSB]         = u[5:0];
        record[REC_FY_LSB+5:REC_FY_LSB]         = v[5:0];
        record[REC_BIN_LSB+4:REC_BIN_LSB]       = z[8:4];
        record[REC_FZ_LSB+3:REC_FZ_LSB]         = z[3:0];
        record[REC_SHIFT_LSB+1:REC_SHIFT_LSB]   = shift;
      end

      assign records[REC_WIDTH*lane+REC_WIDTH-1-:REC_WIDTH] = record;

    end
  endgenerate

  // ==========================================================================
  // Output slot
  // ==========================================================================
  //
  // A record is clocked only for a kept lane or, on lane 0, a mark, and
  // otherwise keeps its last value, which the queue never reads. The slot is
  // held inverted, see above.

  wire [REC_WIDTH-1:0] mark_field = {{(REC_WIDTH-REC_BUFFER-1){1'b0}}, buffer_chain[LAST],
                                     {REC_BUFFER{1'b0}}};

  wire record0_clk;
  wire record1_clk;

  ocl_clock_gate u_record0_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (run & (keep[0] | mark[LAST])),
    .scan_en   (scan_en),
    .gated_clk (record0_clk)
  );

  ocl_clock_gate u_record1_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (run & keep[1]),
    .scan_en   (scan_en),
    .gated_clk (record1_clk)
  );

  reg  [1:0]           valid_held;
  reg                  mark_held;
  reg  [REC_WIDTH-1:0] record0_held;
  reg  [REC_WIDTH-1:0] record1_held;

  always @(posedge control_clk) begin
    if (reset) begin
      valid_held <= 2'b11;
      mark_held  <= 1'b1;
    end else begin
      valid_held <= ~keep;
      mark_held  <= ~mark[LAST];
    end
  end

  always @(posedge record0_clk) begin
    if (reset)
      record0_held <= {REC_WIDTH{1'b1}};
    else if (mark[LAST])
      record0_held <= ~mark_field;
    else
      record0_held <= ~records[REC_WIDTH-1:0];
  end

  always @(posedge record1_clk) begin
    if (reset)
      record1_held <= {REC_WIDTH{1'b1}};
    else
      record1_held <= ~records[2*REC_WIDTH-1:REC_WIDTH];
  end

  assign slot_valid   = ~valid_held;
  assign slot_mark    = ~mark_held;
  assign slot_record0 = ~record0_held;
  assign slot_record1 = ~record1_held;

endmodule
