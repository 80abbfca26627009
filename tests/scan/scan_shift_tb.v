// ============================================================================
// scan_shift_tb.v : shift patterns through every traced scan chain
// ============================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter WIDTH = 4;
  parameter DEPTH = 32768;

  localparam PERIOD = 10.0;
  localparam RANDOM = 64;

  reg              clk;
  reg              rst_n;
  reg              scan_en;
  reg  [WIDTH-1:0] scan_in;
  wire [WIDTH-1:0] scan_out;

  `DESIGN dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------
  // One word per scan input: output index [31:24], inversion [20], length
  // [19:0]. Unwritten words stay X and fail the run.
  reg [31:0]      table_word [0:WIDTH-1];
  reg [8*256-1:0] table_file;

  reg [WIDTH-1:0] sent [0:DEPTH-1];
  reg [15:0]      lfsr [0:WIDTH-1];
  integer         mismatches [0:WIDTH-1];
  integer         first_miss [0:WIDTH-1];

  integer longest;
  integer segment;
  integer pattern_end;
  integer cycles;
  integer cycle;
  integer port;
  integer output_index;
  integer length;
  integer failed;
  reg     inverted;
  reg     expected;
  reg     actual;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    clk     = 1'b0;
    rst_n   = 1'b1;
    scan_en = 1'b1;
    scan_in = {WIDTH{1'b0}};
    failed  = 0;

    if (!$value$plusargs("table=%s", table_file)) begin
      $display("SCAN SHIFT FAIL: no +table= given");
      $finish;
    end
    $readmemh(table_file, table_word);

    longest = 0;
    for (port = 0; port < WIDTH; port = port + 1) begin
      if (^table_word[port] === 1'bx) begin
        $display("SCAN SHIFT FAIL: scan_in[%0d] has no traced chain", port);
        $finish;
      end
      if (table_word[port][19:0] > longest)
        longest = table_word[port][19:0];
      lfsr[port]       = 16'hace1 ^ port;
      mismatches[port] = 0;
      first_miss[port] = -1;
    end

    // Pattern: alternating bits, then one walking one, both longer than the
    // longest chain, then a different pseudo-random run on every input.
    segment     = longest + 8;
    pattern_end = 2 * segment + RANDOM;
    cycles      = pattern_end + longest + 2;
    if (cycles > DEPTH) begin
      $display("SCAN SHIFT FAIL: %0d cycles exceed the history of %0d", cycles, DEPTH);
      $finish;
    end

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------
    // Inputs change and outputs are sampled on the falling edge, so the bit
    // sent in cycle t appears in cycle t + length.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (port = 0; port < WIDTH; port = port + 1) begin
        output_index = table_word[port][31:24];
        inverted     = table_word[port][20];
        length       = table_word[port][19:0];
        if (cycle >= length) begin
          expected = sent[cycle - length][port] ^ inverted;
          actual   = scan_out[output_index];
          if (actual !== expected) begin
            if (mismatches[port] == 0)
              first_miss[port] = cycle;
            mismatches[port] = mismatches[port] + 1;
          end
        end
      end

      for (port = 0; port < WIDTH; port = port + 1) begin
        if (cycle < segment)
          scan_in[port] = cycle[0];
        else if (cycle < 2 * segment)
          scan_in[port] = (cycle == segment + 3 + port);
        else if (cycle < pattern_end) begin
          scan_in[port] = lfsr[port][0];
          lfsr[port]    = {lfsr[port][0] ^ lfsr[port][2] ^ lfsr[port][3] ^ lfsr[port][5], lfsr[port][15:1]};
        end else
          scan_in[port] = 1'b0;
      end
      sent[cycle] = scan_in;
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    for (port = 0; port < WIDTH; port = port + 1) begin
      if (mismatches[port] == 0)
        $display("chain scan_in[%0d] to scan_out[%0d], %0d flops, %0s: pass",
                 port, table_word[port][31:24], table_word[port][19:0],
                 table_word[port][20] ? "inverted" : "not inverted");
      else begin
        $display("chain scan_in[%0d] to scan_out[%0d], %0d flops, %0s: FAIL, %0d of %0d bits wrong, first in cycle %0d",
                 port, table_word[port][31:24], table_word[port][19:0],
                 table_word[port][20] ? "inverted" : "not inverted",
                 mismatches[port], cycles - table_word[port][19:0], first_miss[port]);
        failed = failed + 1;
      end
    end
    if (failed)
      $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d shift cycles", failed, WIDTH, cycles);
    else
      $display("SCAN SHIFT PASS: %0d chains, longest %0d flops, %0d shift cycles", WIDTH, longest, cycles);
    $finish;
  end

endmodule
