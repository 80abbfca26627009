// ============================================================================
// ocl_sram_depth.v : depth bank, 256 words, behind its clock gate
// ============================================================================
module ocl_sram_depth #(
  parameter WIDTH = 128
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             scan_en,
  input  wire             enable,
  input  wire             write,
  input  wire [7:0]       address,
  input  wire [WIDTH-1:0] write_data,
  output wire [WIDTH-1:0] read_data
);

  wire bank_clk;

  ocl_clock_gate u_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (bank_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
