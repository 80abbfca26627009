// ============================================================================
// ocl_sample_queue.v : sample queue with registered heads and stall
// ============================================================================
module ocl_sample_queue (
  clk,
  reset,
  scan_en,
  slot_valid,
  slot_mark,
  slot_record0,
  slot_record1,
  issue0,
  issue1,
  mark_taken,
  stall,
  head0_valid,
  head0_mark,
  head0_record,
  head0_banks,
  head0_address,
  head1_valid,
  head1_mark,
  head1_record,
  head1_banks,
  head1_address
);

/* verilator lint_off UNUSEDPARAM */
`include "ocl_defs.vh"
/* verilator lint_on UNUSEDPARAM */

  // Two head registers and a ring of 14 make the 16 entries.
  localparam BODY  = 14;
  localparam ENTRY = REC_WIDTH + 1;

  input  wire                 clk;
  input  wire                 reset;
  input  wire                 scan_en;

  input  wire [1:0]           slot_valid;
  input  wire                 slot_mark;
  input  wire [REC_WIDTH-1:0] slot_record0;
  input  wire [REC_WIDTH-1:0] slot_record1;

  input  wire                 issue0;
  input  wire                 issue1;
  input  wire                 mark_taken;

  output reg                  stall;

  output reg                  head0_valid;
  output reg                  head0_mark;
  output reg  [REC_WIDTH-1:0] head0_record;
  output reg  [7:0]           head0_banks;
  output reg  [63:0]          head0_address;
  output reg                  head1_valid;
  output reg                  head1_mark;
  output reg  [REC_WIDTH-1:0] head1_record;
  output reg  [7:0]           head1_banks;
  output reg  [63:0]          head1_address;

  // --------------------------------------------------------------------------
  // Bank view of a record
  // --------------------------------------------------------------------------

  // Returns {address of each bank, banks used}. Bank {by, bx} holds corner
  // dx = bx - xb, dy = by ^ yb[0], and is used when dx is 0 or 1.
  function [71:0] bank_view;
    input [REC_WIDTH-1:0] record;
    reg   [2:0]           base;
    reg   [2:0]           bank;
    reg   [1:0]           dx;
    reg                   dy;
    reg   [1:0]           corner;
    integer               b;
    begin
      base      = record[REC_BANK_LSB +: 3];
      bank_view = 72'b0;
      for (b = 0; b < 8; b = b + 1) begin
        bank                       = b[2:0];
        dx                         = bank[1:0] - base[1:0];
        dy                         = bank[2] ^ base[2];
        corner                     = {dy, dx[0]};
        bank_view[b]               = ~dx[1];
        bank_view[8 + 8*b +: 8]    = record[REC_ADDR_LSB + 8*corner +: 8];
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Incoming slot
  // --------------------------------------------------------------------------

  // Kept lanes are packed in lane order. A mark is one entry flagged as such.
  wire             take = ~stall;
  wire [1:0]       slot_count;
  wire [ENTRY-1:0] incoming0;
  wire [ENTRY-1:0] incoming1;

  assign slot_count = slot_mark ? 2'd1 : {slot_valid[0] & slot_valid[1], slot_valid[0] ^ slot_valid[1]};
  assign incoming0  = (slot_mark | slot_valid[0]) ? {slot_mark, slot_record0} : {1'b0, slot_record1};
  assign incoming1  = {1'b0, slot_record1};

  wire [1:0] push = take ? slot_count : 2'd0;

  // --------------------------------------------------------------------------
  // Ring
  // --------------------------------------------------------------------------

  reg  [BODY-1:0]       read_point;
  reg  [BODY-1:0]       write_point;
  reg  [3:0]            body_count;
  wire [BODY*ENTRY-1:0] body;

  wire [BODY-1:0] read_point1  = {read_point[BODY-2:0], read_point[BODY-1]};
  wire [BODY-1:0] read_point2  = {read_point[BODY-3:0], read_point[BODY-1:BODY-2]};
  wire [BODY-1:0] write_point1 = {write_point[BODY-2:0], write_point[BODY-1]};
  wire [BODY-1:0] write_point2 = {write_point[BODY-3:0], write_point[BODY-1:BODY-2]};

  genvar slot;
  generate
    for (slot = 0; slot < BODY; slot = slot + 1) begin : g_body
      wire             entry_clk;
      reg  [ENTRY-1:0] entry;

      wire write_first  = write_point[slot] & (push != 2'd0);
      wire write_second = write_point1[slot] & (push == 2'd2);

      ocl_clock_gate u_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (write_first | write_second),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk)
        entry <= write_point[slot] ? incoming0 : incoming1;

      assign body[ENTRY*slot +: ENTRY] = entry;
    end
  endgenerate

  // The two oldest ring entries, read through one-hot pointers
  reg [ENTRY-1:0] body_first;
  reg [ENTRY-1:0] body_second;
  integer         i;

  always @* begin
    body_first  = {ENTRY{1'b0}};
    body_second = {ENTRY{1'b0}};
    for (i = 0; i < BODY; i = i + 1) begin
      body_first  = body_first  | ({ENTRY{read_point[i]}}  & body[ENTRY*i +: ENTRY]);
      body_second = body_second | ({ENTRY{read_point1[i]}} & body[ENTRY*i +: ENTRY]);
    end
  end

  wire [71:0] first_view  = bank_view(body_first[REC_WIDTH-1:0]);
  wire [71:0] second_view = bank_view(body_second[REC_WIDTH-1:0]);

  // --------------------------------------------------------------------------
  // Head refill
  // --------------------------------------------------------------------------

  // Entries that stay at the head after the pop keep their order. Free head
  // places are filled from the ring, never from the slot of this cycle, so the
  // pop decision reaches only the final selects.
  wire [1:0] head_count = {1'b0, head0_valid} + {1'b0, head1_valid};
  wire [1:0] pop        = mark_taken ? 2'd1 : {1'b0, issue0} + {1'b0, issue1};
  wire [1:0] kept       = head_count - pop;

  wire body_one = body_count != 4'd0;
  wire body_two = body_count > 4'd1;

  reg  [1:0] moved;
  reg        next0_valid;
  reg        next1_valid;
  reg  [1:0] next0_source;
  reg  [1:0] next1_source;

  // Sources: 0 head 0, 1 head 1, 2 first ring entry, 3 second ring entry
  always @* begin
    case (kept)
      2'd2: begin
        moved        = 2'd0;
        next0_valid  = 1'b1;
        next1_valid  = 1'b1;
        next0_source = 2'd0;
        next1_source = 2'd1;
      end
      2'd1: begin
        moved        = {1'b0, body_one};
        next0_valid  = 1'b1;
        next1_valid  = body_one;
        next0_source = (pop == 2'd0) ? 2'd0 : 2'd1;
        next1_source = 2'd2;
      end
      default: begin
        moved        = {body_two, body_one & ~body_two};
        next0_valid  = body_one;
        next1_valid  = body_two;
        next0_source = 2'd2;
        next1_source = 2'd3;
      end
    endcase
  end

  always @(posedge clk) begin
    if (reset) begin
      head0_valid <= 1'b0;
      head1_valid <= 1'b0;
    end else begin
      head0_valid <= next0_valid;
      head1_valid <= next1_valid;
    end
  end

  // Head data is cleared by reset and loaded only with a valid entry, so the
  // grant register never sees an unknown record.
  always @(posedge clk) begin
    if (reset) begin
      head0_mark    <= 1'b0;
      head0_record  <= {REC_WIDTH{1'b0}};
      head0_banks   <= 8'b0;
      head0_address <= 64'b0;
    end else if (next0_valid & (next0_source == 2'd1)) begin
      head0_mark    <= head1_mark;
      head0_record  <= head1_record;
      head0_banks   <= head1_banks;
      head0_address <= head1_address;
    end else if (next0_valid & (next0_source == 2'd2)) begin
      head0_mark    <= body_first[ENTRY-1];
      head0_record  <= body_first[REC_WIDTH-1:0];
      head0_banks   <= first_view[7:0];
      head0_address <= first_view[71:8];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      head1_mark    <= 1'b0;
      head1_record  <= {REC_WIDTH{1'b0}};
      head1_banks   <= 8'b0;
      head1_address <= 64'b0;
    end else if (next1_valid & (next1_source == 2'd2)) begin
      head1_mark    <= body_first[ENTRY-1];
      head1_record  <= body_first[REC_WIDTH-1:0];
      head1_banks   <= first_view[7:0];
      head1_address <= first_view[71:8];
    end else if (next1_valid & (next1_source == 2'd3)) begin
      head1_mark    <= body_second[ENTRY-1];
      head1_record  <= body_second[REC_WIDTH-1:0];
      head1_banks   <= second_view[7:0];
      head1_address <= second_view[71:8];
    end
  end

  // --------------------------------------------------------------------------
  // Pointers, fill and stall
  // --------------------------------------------------------------------------

  // The stall compares are formed for each pop count and the pop selects one,
  // which keeps the decision off the adder.
  wire [4:0] fill = {3'b0, head_count} + {1'b0, body_count} + {3'b0, push};

  always @(posedge clk) begin
    if (reset) begin
      read_point  <= {{BODY-1{1'b0}}, 1'b1};
      write_point <= {{BODY-1{1'b0}}, 1'b1};
      body_count  <= 4'd0;
      stall       <= 1'b0;
    end else begin
      case (moved)
        2'd0:    read_point <= read_point;
        2'd1:    read_point <= read_point1;
        default: read_point <= read_point2;
      endcase

      case (push)
        2'd0:    write_point <= write_point;
        2'd1:    write_point <= write_point1;
        default: write_point <= write_point2;
      endcase

      body_count <= body_count - {2'b0, moved} + {2'b0, push};

      case (pop)
        2'd0:    stall <= fill >= 5'd15;
        2'd1:    stall <= fill >= 5'd16;
        default: stall <= fill >= 5'd17;
      endcase
    end
  end

endmodule
