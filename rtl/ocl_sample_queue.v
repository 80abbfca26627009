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

  // Ring places alternate between an even and an odd half of seven entries,
  // so the two entries written or read in one cycle always lie in different
  // halves. Each half then needs one write source and one seven-way read.
  localparam HALF = BODY / 2;

  reg  [HALF-1:0] even_read;
  reg  [HALF-1:0] odd_read;
  reg  [HALF-1:0] even_write;
  reg  [HALF-1:0] odd_write;
  reg             read_odd;
  reg             write_odd;
  reg  [3:0]      body_count;

  wire [HALF-1:0] even_read_next  = {even_read[HALF-2:0], even_read[HALF-1]};
  wire [HALF-1:0] odd_read_next   = {odd_read[HALF-2:0], odd_read[HALF-1]};
  wire [HALF-1:0] even_write_next = {even_write[HALF-2:0], even_write[HALF-1]};
  wire [HALF-1:0] odd_write_next  = {odd_write[HALF-2:0], odd_write[HALF-1]};

  wire even_push = (push == 2'd2) | ((push == 2'd1) & ~write_odd);
  wire odd_push  = (push == 2'd2) | ((push == 2'd1) & write_odd);

  wire [ENTRY-1:0] even_data = write_odd ? incoming1 : incoming0;
  wire [ENTRY-1:0] odd_data  = write_odd ? incoming0 : incoming1;

  wire [HALF*ENTRY-1:0] even_body;
  wire [HALF*ENTRY-1:0] odd_body;

  genvar slot;
  generate
    for (slot = 0; slot < HALF; slot = slot + 1) begin : g_body
      wire             even_clk;
      wire             odd_clk;
      reg  [ENTRY-1:0] even_entry;
      reg  [ENTRY-1:0] odd_entry;

      ocl_clock_gate u_even_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (even_push & even_write[slot]),
        .scan_en   (scan_en),
        .gated_clk (even_clk)
      );

      ocl_clock_gate u_odd_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (odd_push & odd_write[slot]),
        .scan_en   (scan_en),
        .gated_clk (odd_clk)
      );

      always @(posedge even_clk)
        even_entry <= even_data;

      always @(posedge odd_clk)
        odd_entry <= odd_data;

      assign even_body[ENTRY*slot +: ENTRY] = even_entry;
      assign odd_body[ENTRY*slot +: ENTRY]  = odd_entry;
    end
  endgenerate

  // A ring place reads as zero until it is first written after reset, so
  // the heads never load an unknown value, even into an empty head.
  reg [HALF-1:0] even_written;
  reg [HALF-1:0] odd_written;

  always @(posedge clk) begin
    if (reset) begin
      even_written <= {HALF{1'b0}};
      odd_written  <= {HALF{1'b0}};
    end else begin
      even_written <= even_written | ({HALF{even_push}} & even_write);
      odd_written  <= odd_written  | ({HALF{odd_push}}  & odd_write);
    end
  end

  // Oldest entry of each half, read through one-hot pointers
  wire [HALF-1:0] even_select = even_read & even_written;
  wire [HALF-1:0] odd_select  = odd_read & odd_written;

  reg [ENTRY-1:0] even_oldest;
  reg [ENTRY-1:0] odd_oldest;
  integer         i;

  always @* begin
    even_oldest = {ENTRY{1'b0}};
    odd_oldest  = {ENTRY{1'b0}};
    for (i = 0; i < HALF; i = i + 1) begin
      even_oldest = even_oldest | ({ENTRY{even_select[i]}} & even_body[ENTRY*i +: ENTRY]);
      odd_oldest  = odd_oldest  | ({ENTRY{odd_select[i]}}  & odd_body[ENTRY*i +: ENTRY]);
    end
  end

  wire [ENTRY-1:0] body_first  = read_odd ? odd_oldest : even_oldest;
  wire [ENTRY-1:0] body_second = read_odd ? even_oldest : odd_oldest;

  wire [71:0] first_view  = bank_view(body_first[REC_WIDTH-1:0]);
  wire [71:0] second_view = bank_view(body_second[REC_WIDTH-1:0]);

  // --------------------------------------------------------------------------
  // Head refill
  // --------------------------------------------------------------------------

  // Entries that stay at the head after the pop keep their order, and free
  // head places are filled from the ring, never from the slot of this cycle.
  // The next heads are formed for each pop count from registers alone, and
  // the pop selects one of them in the last two mux levels. An empty head
  // may hold any entry, since the valid bit decides.
  localparam HEAD = ENTRY + 72;

  reg  [HEAD-1:0] head0_word;
  reg  [HEAD-1:0] head1_word;

  wire [HEAD-1:0] first_word  = {body_first, first_view};
  wire [HEAD-1:0] second_word = {body_second, second_view};

  wire body_one = body_count != 4'd0;
  wire body_two = body_count > 4'd1;

  // Nothing popped
  wire [HEAD-1:0] stay0       = head0_valid ? head0_word : first_word;
  wire [HEAD-1:0] stay1       = head1_valid ? head1_word : (head0_valid ? first_word : second_word);
  wire            stay0_valid = head0_valid | body_one;
  wire            stay1_valid = head1_valid | (head0_valid ? body_one : body_two);

  // One popped
  wire [HEAD-1:0] shift0       = head1_valid ? head1_word : first_word;
  wire [HEAD-1:0] shift1       = head1_valid ? first_word : second_word;
  wire            shift0_valid = head1_valid | body_one;
  wire            shift1_valid = head1_valid ? body_one : body_two;

  // Both popped, the two oldest ring entries move up
  wire pop_none = ~issue0 & ~mark_taken;
  wire pop_two  = issue1;

  always @(posedge clk) begin
    if (reset) begin
      head0_valid <= 1'b0;
      head1_valid <= 1'b0;
    end else begin
      head0_valid <= pop_two ? body_one : (pop_none ? stay0_valid : shift0_valid);
      head1_valid <= pop_two ? body_two : (pop_none ? stay1_valid : shift1_valid);
    end
  end

  always @(posedge clk) begin
    head0_word <= pop_two ? first_word : (pop_none ? stay0 : shift0);
    head1_word <= pop_two ? second_word : (pop_none ? stay1 : shift1);
  end

  always @* begin
    {head0_mark, head0_record, head0_address, head0_banks} = head0_word;
    {head1_mark, head1_record, head1_address, head1_banks} = head1_word;
  end

  // Ring entries moved to the head
  wire [1:0] ring_pair  = {body_two, body_one & ~body_two};
  wire [1:0] stay_move  = head1_valid ? 2'd0 : (head0_valid ? {1'b0, body_one} : ring_pair);
  wire [1:0] shift_move = head1_valid ? {1'b0, body_one} : ring_pair;
  wire [1:0] moved      = pop_two ? ring_pair : (pop_none ? stay_move : shift_move);

  // --------------------------------------------------------------------------
  // Pointers, fill and stall
  // --------------------------------------------------------------------------

  // The ring count and the stall compare are formed for each pop count and
  // the pop selects one, which keeps the decision off the adders.
  wire [4:0] fill = {4'b0, head0_valid} + {4'b0, head1_valid} + {1'b0, body_count} + {3'b0, push};

  wire [3:0] filled      = body_count + {2'b0, push};
  wire [3:0] stay_count  = filled - {2'b0, stay_move};
  wire [3:0] shift_count = filled - {2'b0, shift_move};
  wire [3:0] two_count   = filled - {2'b0, ring_pair};

  always @(posedge clk) begin
    if (reset) begin
      even_read  <= {{HALF-1{1'b0}}, 1'b1};
      odd_read   <= {{HALF-1{1'b0}}, 1'b1};
      even_write <= {{HALF-1{1'b0}}, 1'b1};
      odd_write  <= {{HALF-1{1'b0}}, 1'b1};
      read_odd   <= 1'b0;
      write_odd  <= 1'b0;
      body_count <= 4'd0;
      stall      <= 1'b0;
    end else begin
      if ((moved == 2'd2) | ((moved == 2'd1) & ~read_odd))
        even_read <= even_read_next;
      if ((moved == 2'd2) | ((moved == 2'd1) & read_odd))
        odd_read <= odd_read_next;
      read_odd <= read_odd ^ moved[0];

      if (even_push)
        even_write <= even_write_next;
      if (odd_push)
        odd_write <= odd_write_next;
      write_odd <= write_odd ^ push[0];

      body_count <= pop_two ? two_count : (pop_none ? stay_count : shift_count);

      if (pop_two)
        stall <= fill >= 5'd17;
      else if (pop_none)
        stall <= fill >= 5'd15;
      else
        stall <= fill >= 5'd16;
    end
  end

endmodule
