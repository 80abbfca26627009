// ============================================================================
// ocl_clock_gate.v : integrated clock gate wrapper
// ============================================================================
module ocl_clock_gate (
  input  wire clk,
  input  wire reset,
  input  wire enable,
  input  wire scan_en,
  output wire gated_clk
);

  // The enable is forced on during reset so that a synchronous reset reaches
  // every register behind the gate, whatever the enable logic holds.
  wire gate_enable = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
