// ============================================================================
// four_state_tb.v : unknown outputs after reset, one small tile
// ============================================================================
`timescale 1ns / 1ps

module four_state_tb;

  localparam PERIOD       = 0.909;
  localparam RESET_CYCLES = 4;
  localparam LAST_CYCLE   = 1000;

  reg          clk;
  reg          rst_n;
  reg          load_valid;
  reg          load_config;
  reg  [511:0] load_data;
  wire         load_ready;
  wire [1:0]   acc_valid;
  wire [39:0]  acc_voxel;
  wire [511:0] res_data;
  reg          scan_en;
  reg  [23:0]  scan_in;
  wire [23:0]  scan_out;

  ocl_lifter dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_valid  (load_valid),
    .load_config (load_config),
    .load_data   (load_data),
    .load_ready  (load_ready),
    .acc_valid   (acc_valid),
    .acc_voxel   (acc_voxel),
    .res_data    (res_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // One tile at origin (0, 0) with a two-voxel box. Depth is 4.0 for every
  // voxel and both project to pixel (10.5, 5.5), so both are kept in bin pair
  // 4 and give one merged request.
  reg [127:0] packet [1:6];
  integer     beat;
  integer     sent_packets;
  integer     sent_pixels;
  reg         accepted;

  initial begin
    packet[1] = {32'd42 << 16, 96'd0};
    packet[2] = {32'd22 << 16, 96'd0};
    packet[3] = {32'd4 << 16, 96'd0};
    packet[4] = {88'd0, 4'd0, 4'd0, 8'd0, 8'd0, 8'd1, 8'd0};
    packet[5] = {86'd0, 2'd1, 16'd4096, 24'd0};
    packet[6] = 128'd0;
  end

  // The word of each beat depends on its number alone, so features and depth
  // codes are known everywhere.
  function [511:0] pixel_beat;
    input integer number;
    integer field;
    begin
      for (field = 0; field < 16; field = field + 1)
        pixel_beat[32*field +: 32] = {number[7:0] ^ field[7:0], 8'h35, number[15:8] + field[7:0], 8'hc3 ^ number[7:0]};
    end
  endfunction

  // Beats are offered on the falling edge. load_ready is a register, so its
  // value there decides the transfer at the next rising edge.
  initial begin
    clk          = 1'b0;
    rst_n        = 1'b0;
    load_valid   = 1'b0;
    load_config  = 1'b0;
    load_data    = 512'd0;
    scan_en      = 1'b0;
    scan_in      = 24'd0;
    sent_packets = 0;
    sent_pixels  = 0;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    beat = 1;
    while (beat <= 518) begin
      load_valid  = 1'b1;
      load_config = beat <= 6;
      if (beat <= 6)
        load_data = {125'd0, beat[2:0], 128'd0, packet[beat], 128'd0};
      else
        load_data = pixel_beat(beat - 7);
      accepted = load_ready === 1'b1;
      @(negedge clk);
      if (accepted) begin
        if (beat <= 6)
          sent_packets = sent_packets + 1;
        else
          sent_pixels = sent_pixels + 1;
        beat = beat + 1;
      end
    end
    load_valid  = 1'b0;
    load_config = 1'b0;
    load_data   = 512'd0;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // From the first cycle after reset every output is checked on the falling
  // edge. Every output is either a control bit or reads zero when idle, so none
  // may be unknown. scan_out is left out, since in func it shows data
  // registers that have no reset.
  integer cycle;
  integer after_reset;
  integer requests;
  integer results;
  integer unknown_cycles [0:3];
  integer first_unknown [0:3];
  integer output_index;
  integer failed;
  reg [8*16-1:0] output_name [0:3];
  reg [3:0]      unknown;

  initial begin
    output_name[0] = "load_ready";
    output_name[1] = "acc_valid";
    output_name[2] = "acc_voxel";
    output_name[3] = "res_data";
    for (output_index = 0; output_index < 4; output_index = output_index + 1) begin
      unknown_cycles[output_index] = 0;
      first_unknown[output_index]  = -1;
    end
    requests    = 0;
    results     = 0;
    failed      = 0;
    after_reset = 0;

    for (cycle = 0; cycle < LAST_CYCLE; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle >= RESET_CYCLES) begin
        after_reset = after_reset + 1;
        unknown[0] = ^load_ready === 1'bx;
        unknown[1] = ^acc_valid === 1'bx;
        unknown[2] = ^acc_voxel === 1'bx;
        unknown[3] = ^res_data === 1'bx;
        for (output_index = 0; output_index < 4; output_index = output_index + 1) begin
          if (unknown[output_index]) begin
            if (unknown_cycles[output_index] == 0)
              first_unknown[output_index] = cycle;
            unknown_cycles[output_index] = unknown_cycles[output_index] + 1;
          end
        end
        if (acc_valid[0] === 1'b1)
          requests = requests + 1;
        if (|res_data === 1'b1)
          results = results + 1;
      end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    for (output_index = 0; output_index < 4; output_index = output_index + 1) begin
      if (unknown_cycles[output_index]) begin
        $display("%0s: FAIL, unknown in %0d of %0d cycles after reset, first in cycle %0d",
                 output_name[output_index], unknown_cycles[output_index], after_reset,
                 first_unknown[output_index]);
        failed = failed + 1;
      end else
        $display("%0s: known in all %0d cycles after reset", output_name[output_index], after_reset);
    end
    $display("stimulus: configuration beats %0d, pixel beats %0d, cycles with a request %0d, with a nonzero result %0d",
             sent_packets, sent_pixels, requests, results);
    if (requests == 0) begin
      $display("stimulus: FAIL, no request was made");
      failed = failed + 1;
    end
    if (failed)
      $display("FOUR STATE FAIL: %0d findings in %0d cycles", failed, LAST_CYCLE);
    else
      $display("FOUR STATE PASS: %0d cycles, reset for %0d", LAST_CYCLE, RESET_CYCLES);
    $finish;
  end

endmodule
