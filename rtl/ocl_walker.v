// ============================================================================
// ocl_walker.v : voxel box walk with exact running projections
// ============================================================================
module ocl_walker (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         stall,
  input  wire         tile_start,
  input  wire         tile_buffer,
  input  wire [383:0] tile_matrix,
  input  wire [39:0]  tile_box,
  input  wire [23:0]  tile_origin,
  input  wire [41:0]  tile_mapping,
  output wire         walker_idle,
  output reg  [1:0]   walk_valid,
  output reg          walk_mark,
  output reg          walk_buffer,
  output reg  [19:0]  walk_voxel,
  output reg  [128:0] walk_sum0,
  output reg  [128:0] walk_sum1,
  output wire [47:0]  walk_origin,
  output wire [83:0]  walk_mapping
);

  // ==========================================================================
  // Sequence
  // ==========================================================================
  //
  // A tile first builds its start sums. SETUP adds m0 * i_min, m1 * j_min
  // and m2 * k_min bit by bit, most significant bit first, into the point,
  // row and plane sums (the plane sum starts at m3). COMBINE adds the point
  // into the row sum and LOAD adds the row into the plane sum and copies the
  // result to all three. The first walk cycle is 11 cycles after tile_start.

  localparam IDLE    = 3'd0;
  localparam SETUP   = 3'd1;
  localparam COMBINE = 3'd2;
  localparam LOAD    = 3'd3;
  localparam WALK    = 3'd4;
  localparam MARK    = 3'd5;

  reg  [2:0] state;
  reg  [2:0] step;
  reg        buffer;
  reg  [7:0] i_min;
  reg  [7:0] i_max;
  reg  [7:0] j_min;
  reg  [7:0] j_max;
  reg  [3:0] k_min;
  reg  [3:0] k_max;
  reg  [7:0] index_i;
  reg  [7:0] index_j;
  reg  [3:0] index_k;

  wire box_empty = (tile_box[7:0] > tile_box[15:8]) |
                   (tile_box[23:16] > tile_box[31:24]) |
                   (tile_box[35:32] > tile_box[39:36]);

  wire in_idle    = (state == IDLE);
  wire in_setup   = (state == SETUP);
  wire in_combine = (state == COMBINE);
  wire in_load    = (state == LOAD);
  wire in_walk    = (state == WALK);
  wire in_mark    = (state == MARK);

  wire row_end   = ({1'b0, index_i} + 9'd2) > {1'b0, i_max};
  wire plane_end = (index_j == j_max);
  wire tile_end  = (index_k == k_max);
  wire pair_full = (index_i < i_max);

  wire step_i = i_min[step];
  wire step_j = j_min[step];
  wire step_k = ~step[2] & k_min[step[1:0]];

  // Next row start and next plane start in the walk
  wire walk_row   = in_walk & row_end & ~plane_end;
  wire walk_plane = in_walk & row_end & plane_end & ~tile_end;

  // A new tile may start while the mark of the last one is being sent
  assign walker_idle = in_idle | in_mark;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  wire run = ~stall;

  wire point_enable  = run & (tile_start | (in_setup & step_i) | in_load | in_walk);
  wire row_enable    = run & (tile_start | (in_setup & step_j) | in_combine | in_load |
                              walk_row | walk_plane);
  wire plane_enable  = run & (tile_start | (in_setup & step_k) | in_load | walk_plane);
  wire shift_enable  = run & (tile_start | (in_setup & (step != 3'd0)));
  wire narrow_enable = run & (tile_start | (in_setup & ~step[2] & (step != 3'd0)));
  wire slot_enable   = run & in_walk;

  wire control_clk;
  wire tile_clk;
  wire point_clk;
  wire row_clk;
  wire plane_clk;
  wire column_clk;
  wire narrow_clk;
  wire slot_clk;
  wire buffer0_clk;
  wire buffer1_clk;

  ocl_clock_gate u_control_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (run),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  ocl_clock_gate u_tile_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (tile_start),
    .scan_en   (scan_en),
    .gated_clk (tile_clk)
  );

  ocl_clock_gate u_point_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (point_enable),
    .scan_en   (scan_en),
    .gated_clk (point_clk)
  );

  ocl_clock_gate u_row_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (row_enable),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  ocl_clock_gate u_plane_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (plane_enable),
    .scan_en   (scan_en),
    .gated_clk (plane_clk)
  );

  ocl_clock_gate u_column_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (shift_enable),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  ocl_clock_gate u_narrow_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (narrow_enable),
    .scan_en   (scan_en),
    .gated_clk (narrow_clk)
  );

  ocl_clock_gate u_slot_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (slot_enable),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  ocl_clock_gate u_buffer0_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (tile_start & ~tile_buffer),
    .scan_en   (scan_en),
    .gated_clk (buffer0_clk)
  );

  ocl_clock_gate u_buffer1_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (tile_start & tile_buffer),
    .scan_en   (scan_en),
    .gated_clk (buffer1_clk)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  always @(posedge control_clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (tile_start) state <= box_empty ? MARK : SETUP;
        SETUP:   if (step == 3'd0) state <= COMBINE;
        COMBINE: state <= LOAD;
        LOAD:    state <= WALK;
        WALK:    if (row_end & plane_end & tile_end) state <= MARK;
        MARK:    state <= tile_start ? (box_empty ? MARK : SETUP) : IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  always @(posedge control_clk) begin
    if (in_setup)
      step <= step - 3'd1;
    else
      step <= 3'd7;
  end

  // Voxel counters, at the box minimum until the walk moves them
  always @(posedge control_clk) begin
    if (~in_walk) begin
      index_i <= i_min;
      index_j <= j_min;
      index_k <= k_min;
    end else if (~row_end) begin
      index_i <= index_i + 8'd2;
    end else begin
      index_i <= i_min;
      if (~plane_end) begin
        index_j <= index_j + 8'd1;
      end else begin
        index_j <= j_min;
        index_k <= index_k + 4'd1;
      end
    end
  end

  always @(posedge tile_clk) begin
    buffer <= tile_buffer;
    i_min  <= tile_box[7:0];
    i_max  <= tile_box[15:8];
    j_min  <= tile_box[23:16];
    j_max  <= tile_box[31:24];
    k_min  <= tile_box[35:32];
    k_max  <= tile_box[39:36];
  end

  // Settings are kept per buffer, because a buffer restarts only after its
  // mark has left the queue, so no older slot of that buffer is in flight.
  reg  [23:0] origin0;
  reg  [23:0] origin1;
  reg  [41:0] mapping0;
  reg  [41:0] mapping1;

  always @(posedge buffer0_clk) begin
    origin0  <= tile_origin;
    mapping0 <= tile_mapping;
  end

  always @(posedge buffer1_clk) begin
    origin1  <= tile_origin;
    mapping1 <= tile_mapping;
  end

  assign walk_origin  = {origin1, origin0};
  assign walk_mapping = {mapping1, mapping0};

  // ==========================================================================
  // Output slot
  // ==========================================================================

  always @(posedge control_clk) begin
    if (reset) begin
      walk_valid <= 2'b00;
      walk_mark  <= 1'b0;
    end else begin
      walk_valid <= {in_walk & pair_full, in_walk};
      walk_mark  <= in_mark;
    end
    walk_buffer <= buffer;
  end

  always @(posedge slot_clk) begin
    walk_voxel <= {index_k, index_j, index_i};
  end

  // ==========================================================================
  // Running sums, one row of the matrix each
  // ==========================================================================
  //
  // Every sum is held as a high and a low half of 21 bits with the low
  // half's carry kept apart, so that no adder is wider than 21 bits. The
  // value is {high, low} + carry * 2^21, modulo 2^42.

  genvar row;
  generate
    for (row = 0; row < 3; row = row + 1) begin : sums

      wire [31:0] m0 = tile_matrix[128*row+31:128*row];
      wire [31:0] m1 = tile_matrix[128*row+63:128*row+32];
      wire [31:0] m2 = tile_matrix[128*row+95:128*row+64];
      wire [31:0] m3 = tile_matrix[128*row+127:128*row+96];

      // Columns are loaded shifted left and come back to their value as the
      // setup steps down the bits of the box minimum.
      reg  [38:0] column0;
      reg  [38:0] column1;
      reg  [34:0] column2;

      always @(posedge column_clk) begin
        if (tile_start) begin
          column0 <= {m0, 7'd0};
          column1 <= {m1, 7'd0};
        end else begin
          column0 <= {column0[38], column0[38:1]};
          column1 <= {column1[38], column1[38:1]};
        end
      end

      always @(posedge narrow_clk) begin
        if (tile_start)
          column2 <= {m2, 3'd0};
        else
          column2 <= {column2[34], column2[34:1]};
      end

      wire [41:0] column0_full = {{3{column0[38]}}, column0};
      wire [41:0] column0_pair = {{2{column0[38]}}, column0, 1'b0};
      wire [41:0] column1_full = {{3{column1[38]}}, column1};
      wire [41:0] column2_full = {{7{column2[34]}}, column2};

      // Lane 0 point, row start and plane start
      reg  [20:0] point_low;
      reg  [20:0] point_high;
      reg         point_carry;
      reg  [20:0] row_low;
      reg  [20:0] row_high;
      reg         row_carry;
      reg  [20:0] plane_low;
      reg  [20:0] plane_high;
      reg         plane_carry;

      // Adders
      wire [41:0] row_operand   = in_combine ? {point_high, point_low} : column1_full;
      wire [41:0] plane_operand = in_load ? {row_high, row_low} : column2_full;
      wire        row_extra     = in_combine & point_carry;
      wire        plane_extra   = in_load & row_carry;

      wire [21:0] pair_low    = {1'b0, point_low} + {1'b0, column0_full[20:0]};
      wire [20:0] pair_high   = point_high + column0_full[41:21] + {20'd0, point_carry};
      wire [21:0] step_low    = {1'b0, point_low} + {1'b0, column0_pair[20:0]};
      wire [20:0] step_high   = point_high + column0_pair[41:21] + {20'd0, point_carry};
      wire [21:0] row_low_sum = {1'b0, row_low} + {1'b0, row_operand[20:0]};
      wire [20:0] row_high_sum = row_high + row_operand[41:21] +
                                 {19'd0, {1'b0, row_carry} + {1'b0, row_extra}};
      wire [21:0] plane_low_sum = {1'b0, plane_low} + {1'b0, plane_operand[20:0]};
      wire [20:0] plane_high_sum = plane_high + plane_operand[41:21] +
                                   {19'd0, {1'b0, plane_carry} + {1'b0, plane_extra}};

      // Point sources
      always @(posedge point_clk) begin
        if (tile_start) begin
          point_low   <= 21'd0;
          point_high  <= 21'd0;
          point_carry <= 1'b0;
        end else if (in_setup) begin
          point_low   <= pair_low[20:0];
          point_high  <= pair_high;
          point_carry <= pair_low[21];
        end else if (in_walk & ~row_end) begin
          point_low   <= step_low[20:0];
          point_high  <= step_high;
          point_carry <= step_low[21];
        end else if (in_walk & ~plane_end) begin
          point_low   <= row_low_sum[20:0];
          point_high  <= row_high_sum;
          point_carry <= row_low_sum[21];
        end else begin
          point_low   <= plane_low_sum[20:0];
          point_high  <= plane_high_sum;
          point_carry <= plane_low_sum[21];
        end
      end

      always @(posedge row_clk) begin
        if (tile_start) begin
          row_low   <= 21'd0;
          row_high  <= 21'd0;
          row_carry <= 1'b0;
        end else if (in_setup | in_combine | walk_row) begin
          row_low   <= row_low_sum[20:0];
          row_high  <= row_high_sum;
          row_carry <= row_low_sum[21];
        end else begin
          row_low   <= plane_low_sum[20:0];
          row_high  <= plane_high_sum;
          row_carry <= plane_low_sum[21];
        end
      end

      always @(posedge plane_clk) begin
        if (tile_start) begin
          plane_low   <= m3[20:0];
          plane_high  <= {{10{m3[31]}}, m3[31:21]};
          plane_carry <= 1'b0;
        end else begin
          plane_low   <= plane_low_sum[20:0];
          plane_high  <= plane_high_sum;
          plane_carry <= plane_low_sum[21];
        end
      end

      // Lane 0 is the point and lane 1 the point plus column 0
      always @(posedge slot_clk) begin
        walk_sum0[43*row+42:43*row] <= {point_carry, point_high, point_low};
        walk_sum1[43*row+42:43*row] <= {pair_low[21], pair_high, pair_low[20:0]};
      end

    end
  endgenerate

endmodule
