// ============================================================================
// ocl_tile_manager.v : tile buffer states, configuration slots, load_ready
// ============================================================================
module ocl_tile_manager (
  clk,
  reset,
  rst_n,
  scan_en,
  load_valid,
  load_config,
  origin_accept,
  tile_close,
  load_buffer,
  tile_open_next,
  tile_last_next,
  load_buffer_next,
  stage_box,
  stage_shift,
  mark_taken,
  mark_buffer,
  walker_idle,
  stall,
  load_ready,
  tile_start,
  tile_buffer,
  tile_box,
  tile_shift
);

  localparam EMPTY    = 2'd0;
  localparam LOADING  = 2'd1;
  localparam READY    = 2'd2;
  localparam SAMPLING = 2'd3;

  input  wire         clk;
  input  wire         reset;
  input  wire         rst_n;
  input  wire         scan_en;

  input  wire         load_valid;
  input  wire         load_config;

  input  wire         origin_accept;
  input  wire         tile_close;
  input  wire         load_buffer;
  input  wire         tile_open_next;
  input  wire         tile_last_next;
  input  wire         load_buffer_next;
  input  wire [39:0]  stage_box;
  input  wire [1:0]   stage_shift;

  input  wire         mark_taken;
  input  wire         mark_buffer;
  input  wire         walker_idle;
  input  wire         stall;

  output reg          load_ready;
  output wire         tile_start;
  output wire         tile_buffer;
  output wire [39:0]  tile_box;
  output wire [1:0]   tile_shift;

  // --------------------------------------------------------------------------
  // Buffer states
  // --------------------------------------------------------------------------

  reg  [1:0] state0;
  reg  [1:0] state1;
  reg        walk_buffer;
  reg  [1:0] state0_next;
  reg  [1:0] state1_next;

  wire [1:0] walk_state = walk_buffer ? state1 : state0;

  assign tile_start  = ~reset & walker_idle & ~stall & (walk_state == READY);
  assign tile_buffer = walk_buffer;

  // One buffer sees at most one event in a cycle, since each event needs
  // its own state.
  always @* begin
    state0_next = state0;
    if (origin_accept & ~load_buffer)
      state0_next = LOADING;
    else if (tile_close & ~load_buffer)
      state0_next = READY;
    else if (tile_start & ~walk_buffer)
      state0_next = SAMPLING;
    else if (mark_taken & ~mark_buffer)
      state0_next = EMPTY;
  end

  always @* begin
    state1_next = state1;
    if (origin_accept & load_buffer)
      state1_next = LOADING;
    else if (tile_close & load_buffer)
      state1_next = READY;
    else if (tile_start & walk_buffer)
      state1_next = SAMPLING;
    else if (mark_taken & mark_buffer)
      state1_next = EMPTY;
  end

  always @(posedge clk) begin
    if (reset) begin
      state0      <= EMPTY;
      state1      <= EMPTY;
      walk_buffer <= 1'b0;
    end else begin
      state0      <= state0_next;
      state1      <= state1_next;
      walk_buffer <= walk_buffer ^ tile_start;
    end
  end

  // --------------------------------------------------------------------------
  // Load ready
  // --------------------------------------------------------------------------

  // The load unit works one cycle behind the pins, so its next state gives
  // the tile state of this cycle. A pixel beat on the pins that completes the
  // tile is taken from the pins directly, so that load_ready falls in the
  // next cycle when the other buffer is still busy.
  wire empty0_next = state0_next == EMPTY;
  wire empty1_next = state1_next == EMPTY;

  wire next_empty  = load_buffer_next ? empty1_next : empty0_next;
  wire other_empty = load_buffer_next ? empty0_next : empty1_next;
  wire closing     = tile_last_next & load_valid & ~load_config;

  wire ready_next = tile_open_next ? (~closing | other_empty) : next_empty;

  always @(posedge clk)
    load_ready <= rst_n & (reset | ready_next);

  // --------------------------------------------------------------------------
  // Configuration slots
  // --------------------------------------------------------------------------

  // A slot keeps the box and the weight shift. The matrix, origin and bin
  // mapping are folded into the walker's rows as the tile opens.
  localparam SLOT = 40 + 2;

  wire [SLOT-1:0] slot_next = {stage_box, stage_shift};
  reg  [SLOT-1:0] slot0;
  reg  [SLOT-1:0] slot1;

  wire slot0_clk;
  wire slot1_clk;

  ocl_clock_gate u_slot0_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (origin_accept & ~load_buffer),
    .scan_en   (scan_en),
    .gated_clk (slot0_clk)
  );

  ocl_clock_gate u_slot1_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (origin_accept & load_buffer),
    .scan_en   (scan_en),
    .gated_clk (slot1_clk)
  );

  always @(posedge slot0_clk)
    slot0 <= slot_next;

  always @(posedge slot1_clk)
    slot1 <= slot_next;

  wire [SLOT-1:0] walk_slot = walk_buffer ? slot1 : slot0;

  assign tile_box   = walk_slot[41:2];
  assign tile_shift = walk_slot[1:0];

endmodule
