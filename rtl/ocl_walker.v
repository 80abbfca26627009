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
  input  wire [383:0] tile_matrix,
  input  wire [39:0]  tile_box,
  input  wire [23:0]  tile_origin,
  input  wire [41:0]  tile_mapping,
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

  // ==========================================================================
  // Sequence
  // ==========================================================================
  //
  // A tile spends 44 cycles in SETUP while the setup engine below streams the
  // captured matrix out of the step registers, one bit a cycle, and the
  // folded constants and start sums back in. The first slot follows. The
  // engine then runs 20 more cycles with zero inputs to flush its product
  // state, and a new tile may start only after that.

  localparam IDLE  = 2'd0;
  localparam SETUP = 2'd1;
  localparam WALK  = 2'd2;
  localparam MARK  = 2'd3;

  localparam LAST_BIT   = 6'd42;
  localparam LAST_SETUP = 6'd43;
  localparam LAST_FLUSH = 6'd63;

  reg  [1:0] state;
  reg  [1:0] state_next;
  reg  [5:0] count;
  reg        engine_on;
  reg        empty;
  reg        idle;

  wire run        = ~stall;
  wire in_setup   = (state == SETUP);
  wire in_walk    = (state == WALK);
  wire setup_done = in_setup & ~empty & (count == LAST_SETUP);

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
      IDLE:    state_next = tile_start ? SETUP : IDLE;
      SETUP:   state_next = empty ? MARK : ((count == LAST_SETUP) ? WALK : SETUP);
      WALK:    state_next = last_slot ? MARK : WALK;
      default: state_next = tile_start ? SETUP : IDLE;
    endcase
  end

  wire engine_next = tile_start | (engine_on & ~(in_setup & empty) & (count != LAST_FLUSH));
  wire idle_next   = ((state_next == IDLE) | (state_next == MARK)) & ~engine_next;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  wire advance      = run & in_walk & ~last_slot;
  wire start        = run & tile_start;
  wire shift_enable = run & in_setup;

  wire control_clk;
  wire tile_clk;
  wire engine_clk;
  wire offset_clk;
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

  ocl_clock_gate u_engine_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (run & engine_on),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  ocl_clock_gate u_offset_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (start | shift_enable),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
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

  // The engine runs a full counter period after reset, which also clears
  // unknown product state in simulation. The idle flag is a register so that
  // the tile manager's start does not depend on this unit's state decode.
  always @(posedge control_clk) begin
    if (reset) begin
      state     <= IDLE;
      count     <= 6'd0;
      engine_on <= 1'b1;
      idle      <= 1'b0;
    end else begin
      state     <= state_next;
      count     <= tile_start ? 6'd0 : count + {5'd0, engine_on};
      engine_on <= engine_next;
      idle      <= idle_next;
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
      walk_valid <= setup_done ? {first_pair, 1'b1} :
                    (in_walk & ~last_slot) ? {next_pair, 1'b1} : 2'b00;
      walk_mark  <= (in_walk & last_slot) | (in_setup & empty);
    end
  end

  // Walk position, loaded with the first slot when SETUP ends
  always @(posedge control_clk) begin
    if (setup_done) begin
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

  reg  [6:0]  half_span;
  reg  [7:0]  plane_span;
  reg  [11:0] origin_x;
  reg  [11:0] origin_y;
  reg  [15:0] depth_scale;

  // Half the i span, floor((i_max - i_min) / 2)
  wire       span_borrow = tile_box[8] < tile_box[0];
  wire [6:0] box_half    = tile_box[15:9] - tile_box[7:1] - {6'd0, span_borrow};
  wire [7:0] box_j_span  = tile_box[31:24] - tile_box[23:16];

  always @(posedge tile_clk) begin
    walk_buffer <= tile_buffer;
    empty       <= box_empty;
    i_min       <= tile_box[7:0];
    i_max       <= tile_box[15:8];
    j_min       <= tile_box[23:16];
    j_max       <= tile_box[31:24];
    k_min       <= tile_box[35:32];
    k_max       <= tile_box[39:36];
    half_span   <= box_half;
    plane_span  <= box_j_span;
    origin_x    <= tile_origin[11:0];
    origin_y    <= tile_origin[23:12];
    depth_scale <= tile_mapping[39:24];
  end

  // The weight shift is kept per buffer, because a buffer restarts only after
  // its mark has left the queue, so no older slot of that buffer is in flight.
  reg  [1:0] shift0;
  reg  [1:0] shift1;

  always @(posedge buffer0_clk)
    shift0 <= tile_mapping[41:40];

  always @(posedge buffer1_clk)
    shift1 <= tile_mapping[41:40];

  assign walk_shift = {shift1, shift0};

  // Capture selects
  // A tile starts only while the walker is idle, and the captured registers
  // are clocked only at tile start or while shifting in SETUP, so the idle
  // flag selects the capture. Copies of it are kept for each register group
  // so that the tile manager's start drives clock enables only.
  reg  offset_load;

  (* keep *)
  always @(posedge control_clk)
    offset_load <= reset | idle_next;

  // Depth offset, shifted out one bit a cycle during SETUP
  reg  [23:0] depth_offset;

  always @(posedge offset_clk)
    depth_offset <= offset_load ? tile_mapping[23:0] : {1'b0, depth_offset[23:1]};

  // ==========================================================================
  // Setup engine
  // ==========================================================================
  //
  // Bit t of every input is handled in the cycle with count = t, least
  // significant first, so every sum and product below is exact modulo
  // 2^(t+1) after that cycle. The matrix is captured into the step registers
  // of the four rows (row 3 takes column 3 of the three matrix rows) and read
  // from their lowest bit as they shift; bits above 31 repeat the captured
  // sign. The results enter the same registers from the top.
  //
  // Per matrix row r the engine forms, with i, j, k the box minimum,
  //   A = m[r][0]                  B = m[r][1] - 2h * m[r][0]
  //   C = m[r][2] - w * m[r][1] - 2h * m[r][0]
  //   S = m[r][3] + i * m[r][0] + j * m[r][1] + k * m[r][2]
  // and then folds row 2 into rows 0, 1 and 3:
  //   row 0: X - origin_x * (row 2 value), row 1 likewise with origin_y,
  //   row 3: depth_scale * (row 2 value), with S - depth_offset for S.
  // The pair start is S + A in every row.

  // The matrix rows are summed in the cycle with count = t and folded one
  // cycle later, so the results of bit t enter the registers at count t + 1.
  reg  feed_raw;

  wire first_bit  = (count == 6'd0);
  wire fold_first = (count == 6'd1);
  wire low_bits   = (count < 6'd31);
  wire feed       = feed_raw & ~empty;

  always @(posedge control_clk)
    feed_raw <= tile_start | (in_setup & (count < LAST_BIT));

  // Serial add with carry in, {carry out, sum}
  function [1:0] add_step;
    input a;
    input b;
    input carry;
    add_step = {(a & b) | (a & carry) | (b & carry), a ^ b ^ carry};
  endfunction

  // Streams of the captured matrix, [4*row+column]
  wire [11:0] matrix_bits;

  // Result streams into the step registers and sums, [5*row+field] with
  // fields A, B, C, S and T = S + A
  wire [19:0] result_bits;

  // --------------------------------------------------------------------------
  // Sums of the three matrix rows
  // --------------------------------------------------------------------------
  //
  // Each product by a constant keeps the pending upper part of the product
  // and puts out the lowest bit of that part plus input times constant. The
  // add is written out bit by bit so that a zero input gives known carries,
  // and the flush also clears unknown state in simulation. Terms 0 to 4 are
  // 2h * m0, w * m1, i * m0, j * m1 and k * m2, 2 * m0 being m0 one bit later.

  function integer term_size;
    input integer term;
    term_size = (term == 0) ? 7 : (term == 4) ? 4 : 8;
  endfunction

  wire [2:0] row_a;
  wire [2:0] row_b;
  wire [2:0] row_c;
  wire [2:0] row_s;

  genvar row;
  genvar term;
  genvar field;
  genvar position;
  genvar group;
  generate
    for (row = 0; row < 3; row = row + 1) begin : matrix_rows
      wire m0 = matrix_bits[4*row];
      wire m1 = matrix_bits[4*row+1];
      wire m2 = matrix_bits[4*row+2];
      wire m3 = matrix_bits[4*row+3];

      reg  m0_late;
      wire m0_double = ~first_bit & m0_late;

      always @(posedge engine_clk)
        m0_late <= m0;

      wire [4:0] term_in = {m2, m1, m0, m1, m0_double};
      wire [4:0] term_bits;

      for (term = 0; term < 5; term = term + 1) begin : terms
        localparam SIZE = term_size(term);

        wire [SIZE-1:0] factor;

        if (term == 0) begin : span
          assign factor = half_span;
        end else if (term == 1) begin : plane
          assign factor = plane_span;
        end else if (term == 2) begin : column
          assign factor = i_min;
        end else if (term == 3) begin : line
          assign factor = j_min;
        end else begin : depth
          assign factor = k_min;
        end

        reg  [SIZE-1:0] partial;
        wire [SIZE-1:0] addend = {SIZE{term_in[term]}} & factor;
        wire [SIZE-1:0] total;
        wire [SIZE:0]   ripple;

        assign ripple[0] = 1'b0;

        for (position = 0; position < SIZE; position = position + 1) begin : adder
          assign total[position]    = partial[position] ^ addend[position] ^ ripple[position];
          assign ripple[position+1] = (partial[position] & addend[position]) |
                                      (ripple[position] & (partial[position] ^ addend[position]));
        end

        always @(posedge engine_clk)
          partial <= {ripple[SIZE], total[SIZE-1:1]};

        assign term_bits[term] = total[0];
      end

      // B = m1 - 2h*m0, C = m2 - w*m1 - 2h*m0, S = m3 + i*m0 + j*m1 + k*m2.
      // Subtractions add the inverse with a carry in of one.
      reg  [5:0] carries;
      wire [5:0] carry_in = first_bit ? 6'b000111 : carries;

      wire [1:0] b_add  = add_step(m1, ~term_bits[0], carry_in[0]);
      wire [1:0] c_add0 = add_step(m2, ~term_bits[1], carry_in[1]);
      wire [1:0] c_add1 = add_step(c_add0[0], ~term_bits[0], carry_in[2]);
      wire [1:0] s_add0 = add_step(m3, term_bits[2], carry_in[3]);
      wire [1:0] s_add1 = add_step(s_add0[0], term_bits[3], carry_in[4]);
      wire [1:0] s_add2 = add_step(s_add1[0], term_bits[4], carry_in[5]);

      always @(posedge engine_clk)
        carries <= {s_add2[1], s_add1[1], s_add0[1], c_add1[1], c_add0[1], b_add[1]};

      assign row_a[row] = m0;
      assign row_b[row] = b_add[0];
      assign row_c[row] = c_add1[0];
      assign row_s[row] = s_add2[0];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Folds of matrix row 2
  // --------------------------------------------------------------------------

  // S - depth_offset of matrix row 2 for row 3
  reg        offset_carry;
  wire [1:0] offset_sub = add_step(row_s[2], ~(feed & depth_offset[0]), first_bit | offset_carry);

  always @(posedge engine_clk)
    offset_carry <= offset_sub[1];

  // Row values registered between the sums and the folds. They are held at
  // zero outside SETUP so that the flush empties the fold product state.
  reg  [2:0] late_a;
  reg  [2:0] late_b;
  reg  [2:0] late_c;
  reg  [2:0] late_s;

  always @(posedge engine_clk) begin
    late_a <= {3{feed}} & row_a;
    late_b <= {3{feed}} & row_b;
    late_c <= {3{feed}} & row_c;
    late_s <= {3{feed}} & row_s;
  end

  // Row 0 and row 1 subtract origin * (row 2 value) from their own values,
  // row 3 takes depth_scale * (row 2 value), and row 2 keeps its own.
  generate
    for (row = 0; row < 4; row = row + 1) begin : folded_rows
      wire [3:0] values;

      if (row == 2) begin : plain
        assign values = {late_s[2], late_c[2], late_b[2], late_a[2]};
      end else begin : folded
        localparam SIZE = (row == 3) ? 16 : 12;

        wire [SIZE-1:0] factor;
        reg  [3:0]      source;

        // Row 2 values drive every bit of the four products, so each folded
        // row keeps its own copy of them.
        (* keep *)
        always @(posedge engine_clk)
          source <= {4{feed}} & {(row == 3) ? offset_sub[0] : row_s[2], row_c[2], row_b[2], row_a[2]};

        if (row == 0) begin : across
          assign factor = origin_x;
        end else if (row == 1) begin : down
          assign factor = origin_y;
        end else begin : scale
          assign factor = depth_scale;
        end

        for (field = 0; field < 4; field = field + 1) begin : fields
          reg  [SIZE-1:0] partial;
          wire [SIZE-1:0] addend = {SIZE{source[field]}} & factor;
          wire [SIZE-1:0] total;
          wire [SIZE:0]   ripple;

          assign ripple[0] = 1'b0;

          for (position = 0; position < SIZE; position = position + 1) begin : adder
            assign total[position]    = partial[position] ^ addend[position] ^ ripple[position];
            assign ripple[position+1] = (partial[position] & addend[position]) |
                                        (ripple[position] & (partial[position] ^ addend[position]));
          end

          always @(posedge engine_clk)
            partial <= {ripple[SIZE], total[SIZE-1:1]};

          if (row == 3) begin : scaled
            assign values[field] = total[0];
          end else begin : moved
            wire       own = (field == 0) ? late_a[row] : (field == 1) ? late_b[row] :
                             (field == 2) ? late_c[row] : late_s[row];
            reg        sub_carry;
            wire [1:0] sub = add_step(own, ~total[0], fold_first | sub_carry);

            always @(posedge engine_clk)
              sub_carry <= sub[1];

            assign values[field] = sub[0];
          end
        end
      end

      reg        pair_carry;
      wire [1:0] pair_add = add_step(values[3], values[0], ~fold_first & pair_carry);

      always @(posedge engine_clk)
        pair_carry <= pair_add[1];

      assign result_bits[5*row+4:5*row] = {pair_add[0], values};
    end
  endgenerate

  // ==========================================================================
  // Step registers and running sums
  // ==========================================================================

  generate
    for (row = 0; row < 4; row = row + 1) begin : rows
      localparam WIDTH = row_width(row);
      localparam HIGH  = WIDTH - LOW;
      localparam BASE  = lane_offset(row);

      // Matrix entries of this row's step registers and their streams
      localparam CAPTURE_A = (row == 3) ? 96 : 128 * row;
      localparam CAPTURE_B = (row == 3) ? 224 : 128 * row + 32;
      localparam CAPTURE_C = (row == 3) ? 352 : 128 * row + 64;
      localparam STREAM_A  = (row == 3) ? 3 : 4 * row;
      localparam STREAM_B  = (row == 3) ? 7 : 4 * row + 1;
      localparam STREAM_C  = (row == 3) ? 11 : 4 * row + 2;

      wire step_clk;
      wire sum_clk;
      wire shifting = shift_enable & (count <= WIDTH[5:0]);

      ocl_clock_gate u_step_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (start | shifting),
        .scan_en   (scan_en),
        .gated_clk (step_clk)
      );

      ocl_clock_gate u_sum_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (shifting | advance),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
      );

      // While shifting, every bit of a step register copies its upper
      // neighbour. Odd bits are held inverted so that the copy needs no
      // inverter with the library's inverting flop.
      localparam [WIDTH-1:0] ODD = ALTERNATE[WIDTH-1:0];

      reg  [WIDTH-1:0] step_i_held;
      reg  [WIDTH-1:0] step_j_held;
      reg  [WIDTH-1:0] step_k_held;
      reg  [2:0]       sign;

      wire [WIDTH-1:0] step_i = step_i_held ^ ODD;
      wire [WIDTH-1:0] step_j = step_j_held ^ ODD;
      wire [WIDTH-1:0] step_k = step_k_held ^ ODD;

      wire [31:0] entry_a = tile_matrix[CAPTURE_A+31:CAPTURE_A];
      wire [31:0] entry_b = tile_matrix[CAPTURE_B+31:CAPTURE_B];
      wire [31:0] entry_c = tile_matrix[CAPTURE_C+31:CAPTURE_C];

      always @(posedge tile_clk)
        sign <= {entry_c[31], entry_b[31], entry_a[31]};

      reg  load_i;
      reg  load_j;
      reg  load_k;

      (* keep *)
      always @(posedge control_clk)
        load_i <= reset | idle_next;

      (* keep *)
      always @(posedge control_clk)
        load_j <= reset | idle_next;

      (* keep *)
      always @(posedge control_clk)
        load_k <= reset | idle_next;

      // Only bits 30 to 0 are captured, which saves a select on the upper
      // part. Bit 31 and above are read from the captured sign.
      always @(posedge step_clk) begin
        step_i_held[WIDTH-1:31] <= {result_bits[5*row], step_i[WIDTH-1:32]} ^ ODD[WIDTH-1:31];
        step_j_held[WIDTH-1:31] <= {result_bits[5*row+1], step_j[WIDTH-1:32]} ^ ODD[WIDTH-1:31];
        step_k_held[WIDTH-1:31] <= {result_bits[5*row+2], step_k[WIDTH-1:32]} ^ ODD[WIDTH-1:31];
        step_i_held[30:0]       <= (load_i ? entry_a[30:0] : step_i[31:1]) ^ ODD[30:0];
        step_j_held[30:0]       <= (load_j ? entry_b[30:0] : step_j[31:1]) ^ ODD[30:0];
        step_k_held[30:0]       <= (load_k ? entry_c[30:0] : step_k[31:1]) ^ ODD[30:0];
      end

      assign matrix_bits[STREAM_A] = feed & (low_bits ? step_i[0] : sign[0]);
      assign matrix_bits[STREAM_B] = feed & (low_bits ? step_j[0] : sign[1]);
      assign matrix_bits[STREAM_C] = feed & (low_bits ? step_k[0] : sign[2]);

      // Operand of the next step. The select is kept once for each group of
      // eleven bits so that no select register drives more than that; the
      // copies are kept since synthesis would otherwise merge them.
      wire [2:0] first_select = {first_row_end & first_plane_end, first_row_end & ~first_plane_end,
                                 ~first_row_end};
      wire [2:0] next_select  = {next_row_end & next_plane, next_row_end & ~next_plane, ~next_row_end};

      wire [WIDTH-1:0] step_double = {step_i[WIDTH-2:0], 1'b0};
      wire [WIDTH-1:0] operand;

      for (group = 0; group < 4; group = group + 1) begin : operand_groups
        localparam BOTTOM = 11 * group;
        localparam TOP    = (group == 3) ? WIDTH - 1 : 11 * group + 10;

        reg  [2:0] select;

        (* keep *)
        always @(posedge control_clk)
          if (setup_done | in_walk)
            select <= setup_done ? first_select : next_select;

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

      // The fill select drives every sum bit, so it is kept once for each
      // half of each sum.
      wire fill_next = tile_start | (in_setup & ~setup_done);

      reg  point_low_fill;
      reg  point_high_fill;
      reg  pair_low_fill;
      reg  pair_high_fill;

      (* keep *)
      always @(posedge control_clk)
        point_low_fill <= fill_next;

      (* keep *)
      always @(posedge control_clk)
        point_high_fill <= fill_next;

      (* keep *)
      always @(posedge control_clk)
        pair_low_fill <= fill_next;

      (* keep *)
      always @(posedge control_clk)
        pair_high_fill <= fill_next;

      // Point and pair sums, shifted in from the top during SETUP
      always @(posedge sum_clk) begin
        point_low_held   <= ~(point_low_fill ? {point_high[0], point_low[LOW-1:1]} : point_low_sum[LOW-1:0]);
        point_high_held  <= ~(point_high_fill ? {result_bits[5*row+3], point_high[HIGH-1:1]} : point_high_sum);
        point_carry_held <= point_low_fill | ~point_low_sum[LOW];
        pair_low_held    <= ~(pair_low_fill ? {pair_high[0], pair_low[LOW-1:1]} : pair_low_sum[LOW-1:0]);
        pair_high_held   <= ~(pair_high_fill ? {result_bits[5*row+4], pair_high[HIGH-1:1]} : pair_high_sum);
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
