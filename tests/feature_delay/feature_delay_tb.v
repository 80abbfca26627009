// ============================================================================
// feature_delay_tb.v : the partition's gated feature write delay against a
//                      free five-stage shift register
// ============================================================================
// The partition's write beat (ocl_sampler.write_beat) must carry, in every
// cycle after reset, the beat that stood on feature_data five cycles before,
// as a free shift register would. The stimulus holds beats for one to four
// cycles and changes them by single bits, by runs of bits and at random, so
// that every bit of the stage comparison is the only difference between two
// stages at least once. Each run ends with FEATURE DELAY PASS or FAIL.
`timescale 1ns / 1ps

module feature_delay_tb;

  localparam PIXEL  = 64;
  localparam CYCLES = 4000;

  reg              clk = 1'b0;
  reg              rst_n = 1'b0;
  reg  [PIXEL-1:0] feature_data = {PIXEL{1'b0}};
  wire [127:0]     result_data;
  wire [3:0]       scan_out;

  ocl_sampler dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (4'b0),
    .scan_out      (scan_out),
    .bank_enable   (8'b0),
    .bank_write    (8'b0),
    .bank_address  (64'b0),
    .sample_valid  (2'b0),
    .sample_corner (6'b0),
    .sample_weight (64'b0),
    .feature_data  (feature_data),
    .result_data   (result_data)
  );

  always #0.4545 clk = ~clk;

  reg [PIXEL-1:0] expected [0:4];
  integer cycle;
  integer errors = 0;
  integer checked = 0;
  integer bit_index;
  integer hold;
  reg [PIXEL-1:0] single_bit_seen = {PIXEL{1'b0}};
  reg [PIXEL-1:0] previous;

  // Reference: the beat of five cycles before
  always @(posedge clk) begin
    expected[4] <= expected[3];
    expected[3] <= expected[2];
    expected[2] <= expected[1];
    expected[1] <= expected[0];
    expected[0] <= feature_data;
  end

  initial begin
    // Reset for six cycles, then the stimulus
    repeat (6) @(posedge clk);
    #0.1 rst_n = 1'b1;
    hold = 0;
    bit_index = 0;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      // Check the write beat ahead of the new input
      if (cycle >= 8) begin
        checked = checked + 1;
        if (dut.write_beat !== expected[4]) begin
          errors = errors + 1;
          if (errors <= 5)
            $display("cycle %0d: write beat %h, expected %h", cycle, dut.write_beat, expected[4]);
        end
      end
      #0.1;
      if (hold > 0) begin
        hold = hold - 1;
      end else begin
        previous = feature_data;
        case (cycle % 3)
          0: begin
               // One bit flipped, each bit in turn
               feature_data = feature_data ^ ({{PIXEL-1{1'b0}}, 1'b1} << bit_index);
               bit_index = (bit_index + 1) % PIXEL;
             end
          1: feature_data = feature_data ^ ({PIXEL{1'b1}} >> ($random & 63));
          default: feature_data = {$random, $random};
        endcase
        if (feature_data != previous && ((feature_data ^ previous) & ((feature_data ^ previous) - 1)) == 0)
          single_bit_seen = single_bit_seen | (feature_data ^ previous);
        hold = $random & 3;
      end
    end
    if (single_bit_seen !== {PIXEL{1'b1}}) begin
      $display("not every bit changed alone: %h", single_bit_seen);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("FEATURE DELAY PASS: %0d cycles checked", checked);
    else
      $display("FEATURE DELAY FAIL: %0d errors in %0d cycles", errors, checked);
    $finish;
  end

endmodule
