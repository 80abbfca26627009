// ============================================================================
// ICGx1_ASAP7_75t_L.v : simulation model of the integrated clock gate
// ============================================================================
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      latched = ENA | SE;

  assign GCLK = CLK & latched;

endmodule
