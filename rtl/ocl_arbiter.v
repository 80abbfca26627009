// ============================================================================
// ocl_arbiter.v : conflict arbiter, tile gap and grant register
// ============================================================================
module ocl_arbiter (
  clk,
  reset,
  rst_n,
  scan_en,
  head0_valid,
  head0_mark,
  head0_record,
  head0_banks,
  head0_address,
  head1_valid,
  head1_mark,
  head1_record,
  head1_banks,
  head1_address,
  write_mask,
  write_address,
  write_depth,
  issue0,
  issue1,
  mark_taken,
  mark_buffer,
  grant_bank_enable,
  grant_bank_write,
  grant_bank_address,
  grant_valid,
  grant_record0,
  grant_record1,
  grant_write_depth,
  acc_valid,
  acc_voxel
);

/* verilator lint_off UNUSEDPARAM */
`include "ocl_defs.vh"
/* verilator lint_on UNUSEDPARAM */

  localparam TILE_GAP = 4'd10;

  input  wire                   clk;
  input  wire                   reset;
  input  wire                   rst_n;
  input  wire                   scan_en;

  input  wire                   head0_valid;
  input  wire                   head0_mark;
  input  wire [REC_WIDTH-1:0]   head0_record;
  input  wire [7:0]             head0_banks;
  input  wire [63:0]            head0_address;
  input  wire                   head1_valid;
  input  wire                   head1_mark;
  input  wire [REC_WIDTH-1:0]   head1_record;
  input  wire [7:0]             head1_banks;
  input  wire [63:0]            head1_address;

  input  wire [7:0]             write_mask;
  input  wire [7:0]             write_address;
  input  wire [255:0]           write_depth;

  output wire                   issue0;
  output wire                   issue1;
  output wire                   mark_taken;
  output wire                   mark_buffer;

  output reg  [7:0]             grant_bank_enable;
  output reg  [7:0]             grant_bank_write;
  output reg  [63:0]            grant_bank_address;
  output reg  [1:0]             grant_valid;
  output reg  [GRANT_WIDTH-1:0] grant_record0;
  output reg  [GRANT_WIDTH-1:0] grant_record1;
  output reg  [255:0]           grant_write_depth;
  output reg  [1:0]             acc_valid;
  output reg  [39:0]            acc_voxel;

  // --------------------------------------------------------------------------
  // Issue decision
  // --------------------------------------------------------------------------

  reg gap_hold;

  wire head0_blocked = |(head0_banks & write_mask);

  assign mark_taken  = head0_valid & head0_mark;
  assign mark_buffer = head0_record[REC_BUFFER];
  assign issue0      = head0_valid & ~head0_mark & ~head0_blocked & ~gap_hold;

  // Head 1 may share a bank with head 0 only at the same address, and may
  // use a bank of its own only when the load beat has not reserved it.
  wire [7:0] head1_fits;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_fit
      wire same_address = head0_address[8*bank +: 8] == head1_address[8*bank +: 8];

      assign head1_fits[bank] = ~head1_banks[bank] |
                                (head0_banks[bank] ? same_address : ~write_mask[bank]);
    end
  endgenerate

  assign issue1 = issue0 & head1_valid & ~head1_mark & (&head1_fits);

  // --------------------------------------------------------------------------
  // Tile gap
  // --------------------------------------------------------------------------

  // grant_age counts the cycles since the last sample issue and saturates at
  // the gap. After a mark, head 0 is held while the age is below the gap, so
  // the hold is computed one cycle early from the age it will have.
  reg [3:0] grant_age;
  reg       gap_pending;

  wire gap_pending_next = mark_taken | (gap_pending & ~issue0);

  always @(posedge clk) begin
    if (reset) begin
      grant_age   <= TILE_GAP;
      gap_pending <= 1'b0;
      gap_hold    <= 1'b0;
    end else begin
      if (issue0)
        grant_age <= 4'd1;
      else if (grant_age != TILE_GAP)
        grant_age <= grant_age + 4'd1;
      gap_pending <= gap_pending_next;
      gap_hold    <= gap_pending_next & (grant_age < TILE_GAP - 4'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Grant register
  // --------------------------------------------------------------------------

  function [GRANT_WIDTH-1:0] grant_fields;
    input [REC_WIDTH-1:0] record;
    begin
      grant_fields[GRANT_BANK_LSB +: 3]  = record[REC_BANK_LSB +: 3];
      grant_fields[GRANT_FX_LSB +: 6]    = record[REC_FX_LSB +: 6];
      grant_fields[GRANT_FY_LSB +: 6]    = record[REC_FY_LSB +: 6];
      grant_fields[GRANT_BIN_LSB +: 5]   = record[REC_BIN_LSB +: 5];
      grant_fields[GRANT_FZ_LSB +: 4]    = record[REC_FZ_LSB +: 4];
      grant_fields[GRANT_SHIFT_LSB +: 2] = record[REC_SHIFT_LSB +: 2];
    end
  endfunction

  // The raw rst_n keeps every request and bank command low in the first
  // cycle of a reset, before the internal reset has reached the queue.
  wire       live       = rst_n & ~reset;
  wire [1:0] lane_issue = {issue1, issue0} & {2{live}};

  wire [7:0] read_banks = ({8{issue0}} & head0_banks) | ({8{issue1}} & head1_banks);

  always @(posedge clk) begin
    grant_valid       <= lane_issue;
    grant_bank_enable <= (write_mask | read_banks) & {8{live}};
    grant_bank_write  <= write_mask & {8{live}};
  end

  // A bank read by head 1 alone is not used by head 0, and a merged bank has
  // one address, so the address does not wait for the decision.
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_address
      always @(posedge clk) begin
        if (write_mask[bank])
          grant_bank_address[8*bank +: 8] <= write_address;
        else if (head0_banks[bank])
          grant_bank_address[8*bank +: 8] <= head0_address[8*bank +: 8];
        else
          grant_bank_address[8*bank +: 8] <= head1_address[8*bank +: 8];
      end
    end
  endgenerate

  always @(posedge clk) begin
    grant_record0 <= grant_fields(head0_record);
    grant_record1 <= grant_fields(head1_record);
  end

  // The depth banks take the depth word only in a cycle that writes them,
  // so its register is clocked only at the end of a cycle with a load write.
  wire depth_clk;

  ocl_clock_gate u_depth_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (|write_mask),
    .scan_en   (scan_en),
    .gated_clk (depth_clk)
  );

  always @(posedge depth_clk)
    grant_write_depth <= write_depth;

  // Request port
  always @(posedge clk) begin
    acc_valid <= lane_issue;
    acc_voxel <= {head1_record[REC_VOXEL_LSB +: 20] & {20{lane_issue[1]}},
                  head0_record[REC_VOXEL_LSB +: 20] & {20{lane_issue[0]}}};
  end

endmodule
