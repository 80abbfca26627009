// ============================================================================
// ocl_walker.v : voxel box walk over folded projection sums
// ============================================================================
module ocl_walker (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         stall,
  input  wire         tile_start,
  input  wire         tile_buffer,
  input  wire [39:0]  tile_box,
  input  wire [1:0]   tile_shift,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [168:0] fold_step_i,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [168:0] fold_step_j,
  input  wire [168:0] fold_step_k,
  input  wire [168:0] fold_point,
  input  wire [168:0] fold_pair,
  output wire         walker_idle,
  output reg  [1:0]   walk_valid,
  output reg          walk_mark,
  output reg          walk_buffer,
  output wire [19:0]  walk_voxel,
  output wire [151:0] walk_lane0,
  output wire [151:0] walk_lane1,
  output wire [3:0]   walk_shift
);

  // ==========================================================================
  // Walk rows
  // ==========================================================================
  //
  // Row 0 walks q_x = p0 - origin_x * p2 and row 1 q_y = p1 - origin_y * p2,
  // both modulo 2^43. Row 2 walks p2 exactly in 42 bits. Row 3 walks the bin
  // numerator n = depth_scale * (p2 - depth_offset) modulo 2^41. The reduced
  // widths are exact wherever the projection uses the value, because it keeps
  // only 0 < p2 < 2^24, and there |q_x|, |q_y| < 2^42 and |n| < 2^40.
  //
  // Every row holds three step constants and two running sums. The point sum
  // (lane 0) and the pair sum (lane 1, one column further) both add 2 * step_i
  // along a row, step_j at a row end and step_k at a plane end, where
  //   step_i = F0,  step_j = F1 - 2h * F0,  step_k = F2 - w * F1 - 2h * F0
  // with F the row's folded matrix row, 2h the lane 0 span of a row and w the
  // row span of a plane. Each sum is a low half of 21 bits and a high half
  // with the low half's carry kept apart, {high, low} + carry * 2^21.

  localparam WIDTH0 = 43;
  localparam WIDTH1 = 43;
  localparam WIDTH2 = 42;
  localparam WIDTH3 = 41;
  localparam LOW    = 21;

  localparam [43:0] ALTERNATE = {22{2'b10}};

  function integer row_width;
    input integer row;
    row_width = (row == 0) ? WIDTH0 : (row == 1) ? WIDTH1 : (row == 2) ? WIDTH2 : WIDTH3;
  endfunction

  // Lane field offsets, a row being {carry, high, low}. Row 3 sends no low
  // half, since only its carry reaches the bin.
  function integer lane_offset;
    input integer row;
    integer index;
    begin
      lane_offset = 0;
      for (index = 0; index < row; index = index + 1)
        lane_offset = lane_offset + row_width(index) + 1;
    end
  endfunction


  // Fold set field offsets, a row being its WIDTH bits
  function integer fold_offset;
    input integer row;
    integer index;
    begin
      fold_offset = 0;
      for (index = 0; index < row; index = index + 1)
        fold_offset = fold_offset + row_width(index);
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  //
  // The tile is folded when its tile-origin packet is accepted, so
  // tile_start loads the step registers and start sums from the fold set at
  // once. START decodes the latched box, and the first slot follows two
  // cycles after tile_start.

  localparam IDLE  = 2'd0;
  localparam START = 2'd1;
  localparam WALK  = 2'd2;
  localparam MARK  = 2'd3;

  reg  [1:0] state;
  reg  [1:0] state_next;
  reg        empty;
  reg        idle;

  wire run        = ~stall;
  wire in_start   = (state == START);
  wire in_walk    = (state == WALK);
  wire start_done = in_start & ~empty;

  // Box and walk position
  reg  [7:0] i_min;
  reg  [7:0] i_max;
  reg  [7:0] j_min;
  reg  [7:0] j_max;
  reg  [3:0] k_min;
  reg  [3:0] k_max;
  reg  [7:0] index_i_held;
  reg  [7:0] index_j_held;
  reg  [3:0] index_k_held;
  reg        row_end;
  reg        plane_end;
  reg        tile_end;

  // The position drives a port and is held inverted, see the sums below
  wire [7:0] index_i = ~index_i_held;
  wire [7:0] index_j = ~index_j_held;
  wire [3:0] index_k = ~index_k_held;

  assign walk_voxel = {index_k, index_j, index_i};

  wire box_empty = (tile_box[7:0] > tile_box[15:8]) |
                   (tile_box[23:16] > tile_box[31:24]) |
                   (tile_box[35:32] > tile_box[39:36]);

  // Slot position flags at the start of a row, a plane and the tile
  wire first_row_end   = ({1'b0, i_min} + 9'd2) > {1'b0, i_max};
  wire first_pair      = (i_min < i_max);
  wire first_plane_end = (j_min == j_max);
  wire first_tile_end  = (k_min == k_max);

  // Next slot, taken when the current one is not the last of the tile
  wire last_slot = row_end & plane_end & tile_end;

  wire [7:0] next_i        = row_end ? i_min : index_i + 8'd2;
  wire [7:0] next_j        = ~row_end ? index_j : (plane_end ? j_min : index_j + 8'd1);
  wire [3:0] next_k        = (row_end & plane_end) ? index_k + 4'd1 : index_k;
  wire       next_row_end  = row_end ? first_row_end : (({1'b0, index_i} + 9'd4) > {1'b0, i_max});
  wire       next_pair     = row_end ? first_pair : (({1'b0, index_i} + 9'd2) < {1'b0, i_max});
  wire       next_plane    = ~row_end ? plane_end :
                             (plane_end ? first_plane_end : ((index_j + 8'd1) == j_max));
  wire       next_tile_end = (row_end & plane_end) ? ((index_k + 4'd1) == k_max) : tile_end;

  always @* begin
    case (state)
      IDLE:    state_next = tile_start ? START : IDLE;
      START:   state_next = empty ? MARK : WALK;
      WALK:    state_next = last_slot ? MARK : WALK;
      default: state_next = tile_start ? START : IDLE;
    endcase
  end

  wire idle_next = (state_next == IDLE) | (state_next == MARK);

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  wire advance = run & in_walk & ~last_slot;

  wire control_clk;
  wire tile_clk;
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

  // The idle flag is a register so that the tile manager's start does not
  // depend on this unit's state decode.
  always @(posedge control_clk) begin
    if (reset) begin
      state <= IDLE;
      idle  <= 1'b0;
    end else begin
      state <= state_next;
      idle  <= idle_next;
    end
  end

  // A new tile may start while the mark of the last one is being sent
  assign walker_idle = idle;

  // Output slot flags
  always @(posedge control_clk) begin
    if (reset) begin
      walk_valid <= 2'b00;
      walk_mark  <= 1'b0;
    end else begin
      walk_valid <= start_done ? {first_pair, 1'b1} :
                    (in_walk & ~last_slot) ? {next_pair, 1'b1} : 2'b00;
      walk_mark  <= (in_walk & last_slot) | (in_start & empty);
    end
  end

  // Walk position, loaded with the first slot when START ends
  always @(posedge control_clk) begin
    if (start_done) begin
      index_i_held <= ~i_min;
      index_j_held <= ~j_min;
      index_k_held <= ~k_min;
      row_end      <= first_row_end;
      plane_end    <= first_plane_end;
      tile_end     <= first_tile_end;
    end else if (in_walk) begin
      index_i_held <= ~next_i;
      index_j_held <= ~next_j;
      index_k_held <= ~next_k;
      row_end      <= next_row_end;
      plane_end    <= next_plane;
      tile_end     <= next_tile_end;
    end
  end

  // ==========================================================================
  // Tile settings
  // ==========================================================================

  always @(posedge tile_clk) begin
    walk_buffer <= tile_buffer;
    empty       <= box_empty;
    i_min       <= tile_box[7:0];
    i_max       <= tile_box[15:8];
    j_min       <= tile_box[23:16];
    j_max       <= tile_box[31:24];
    k_min       <= tile_box[35:32];
    k_max       <= tile_box[39:36];
  end

  // The weight shift is kept per buffer, because a buffer restarts only after
  // its mark has left the queue, so no older slot of that buffer is in flight.
  reg  [1:0] shift0;
  reg  [1:0] shift1;

  always @(posedge buffer0_clk)
    shift0 <= tile_shift;

  always @(posedge buffer1_clk)
    shift1 <= tile_shift;

  assign walk_shift = {shift1, shift0};

  // ==========================================================================
  // Step registers and running sums
  // ==========================================================================

  genvar row;
  genvar group;
  generate
    for (row = 0; row < 4; row = row + 1) begin : rows
      localparam WIDTH = row_width(row);
      localparam HIGH  = WIDTH - LOW;
      localparam BASE  = lane_offset(row);
      localparam FOLD  = fold_offset(row);

      wire sum_clk;

      ocl_clock_gate u_sum_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (tile_start | advance),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
      );

      // The step registers keep the fold set's coding, odd bits inverted.
      // The top bit of step_i is dropped, since only 2 * step_i is added.
      localparam [WIDTH-1:0] ODD = ALTERNATE[WIDTH-1:0];

      reg  [WIDTH-2:0] step_i_held;
      reg  [WIDTH-1:0] step_j_held;
      reg  [WIDTH-1:0] step_k_held;

      wire [WIDTH-2:0] step_i = step_i_held ^ ODD[WIDTH-2:0];
      wire [WIDTH-1:0] step_j = step_j_held ^ ODD;
      wire [WIDTH-1:0] step_k = step_k_held ^ ODD;

      always @(posedge tile_clk) begin
        step_i_held <= fold_step_i[FOLD+WIDTH-2:FOLD];
        step_j_held <= fold_step_j[FOLD+WIDTH-1:FOLD];
        step_k_held <= fold_step_k[FOLD+WIDTH-1:FOLD];
      end

      // Operand of the next step. The select is kept once for each group of
      // eleven bits so that no select register drives more than that; the
      // copies are kept since synthesis would otherwise merge them.
      wire [2:0] first_select = {first_row_end & first_plane_end, first_row_end & ~first_plane_end,
                                 ~first_row_end};
      wire [2:0] next_select  = {next_row_end & next_plane, next_row_end & ~next_plane, ~next_row_end};

      wire [WIDTH-1:0] step_double = {step_i, 1'b0};
      wire [WIDTH-1:0] operand;

      for (group = 0; group < 4; group = group + 1) begin : operand_groups
        localparam BOTTOM = 11 * group;
        localparam TOP    = (group == 3) ? WIDTH - 1 : 11 * group + 10;

        reg  [2:0] select;

        (* keep *)
        always @(posedge control_clk)
          if (start_done | in_walk)
            select <= start_done ? first_select : next_select;

        assign operand[TOP:BOTTOM] = ({(TOP-BOTTOM+1){select[0]}} & step_double[TOP:BOTTOM]) |
                                     ({(TOP-BOTTOM+1){select[1]}} & step_j[TOP:BOTTOM]) |
                                     ({(TOP-BOTTOM+1){select[2]}} & step_k[TOP:BOTTOM]);
      end

      wire [LOW-1:0]  operand_low  = operand[LOW-1:0];
      wire [HIGH-1:0] operand_high = operand[WIDTH-1:LOW];

      // Point and pair sums
      // The sums drive the lane ports and are held inverted, because the
      // library flop has an inverting output only and a straight port would
      // need an inverter on every bit.
      reg  [LOW-1:0]  point_low_held;
      reg  [HIGH-1:0] point_high_held;
      reg             point_carry_held;
      reg  [LOW-1:0]  pair_low_held;
      reg  [HIGH-1:0] pair_high_held;
      reg             pair_carry_held;

      wire [LOW-1:0]  point_low   = ~point_low_held;
      wire [HIGH-1:0] point_high  = ~point_high_held;
      wire            point_carry = ~point_carry_held;
      wire [LOW-1:0]  pair_low    = ~pair_low_held;
      wire [HIGH-1:0] pair_high   = ~pair_high_held;
      wire            pair_carry  = ~pair_carry_held;

      wire [LOW:0]    point_low_sum  = {1'b0, point_low} + {1'b0, operand_low};
      wire [HIGH-1:0] point_high_sum = point_high + operand_high + {{(HIGH-1){1'b0}}, point_carry};
      wire [LOW:0]    pair_low_sum   = {1'b0, pair_low} + {1'b0, operand_low};
      wire [HIGH-1:0] pair_high_sum  = pair_high + operand_high + {{(HIGH-1){1'b0}}, pair_carry};

      wire [WIDTH-1:0] point_start = fold_point[FOLD+WIDTH-1:FOLD];
      wire [WIDTH-1:0] pair_start  = fold_pair[FOLD+WIDTH-1:FOLD];

      // Start select
      // The sums are clocked only at tile start or on a walk step, and a tile
      // starts only outside WALK, so a registered copy of that state selects
      // the start sums without tile_start reaching any data input. It is
      // kept once for each half of each sum, since it drives every sum bit.
      wire fill_next = (state_next != WALK);

      reg  point_low_fill;
      reg  point_high_fill;
      reg  pair_low_fill;
      reg  pair_high_fill;

      (* keep *)
      always @(posedge control_clk)
        point_low_fill <= reset | fill_next;

      (* keep *)
      always @(posedge control_clk)
        point_high_fill <= reset | fill_next;

      (* keep *)
      always @(posedge control_clk)
        pair_low_fill <= reset | fill_next;

      (* keep *)
      always @(posedge control_clk)
        pair_high_fill <= reset | fill_next;

      always @(posedge sum_clk) begin
        point_low_held   <= ~(point_low_fill ? point_start[LOW-1:0] : point_low_sum[LOW-1:0]);
        point_high_held  <= ~(point_high_fill ? point_start[WIDTH-1:LOW] : point_high_sum);
        point_carry_held <= point_low_fill | ~point_low_sum[LOW];
        pair_low_held    <= ~(pair_low_fill ? pair_start[LOW-1:0] : pair_low_sum[LOW-1:0]);
        pair_high_held   <= ~(pair_high_fill ? pair_start[WIDTH-1:LOW] : pair_high_sum);
        pair_carry_held  <= pair_low_fill | ~pair_low_sum[LOW];
      end

      if (row < 3) begin : full
        assign walk_lane0[BASE+WIDTH:BASE] = {point_carry, point_high, point_low};
        assign walk_lane1[BASE+WIDTH:BASE] = {pair_carry, pair_high, pair_low};
      end else begin : upper
        assign walk_lane0[BASE+HIGH:BASE] = {point_carry, point_high};
        assign walk_lane1[BASE+HIGH:BASE] = {pair_carry, pair_high};
      end
    end
  endgenerate

endmodule
