// ============================================================================
// ocl_defs.vh : sample record layout shared by the top units
// ============================================================================

// Sample record fields
localparam REC_VOXEL_LSB   = 0;
localparam REC_BUFFER      = 20;
localparam REC_BANK_LSB    = 21;
localparam REC_ADDR_LSB    = 24;
localparam REC_FX_LSB      = 56;
localparam REC_FY_LSB      = 62;
localparam REC_BIN_LSB     = 68;
localparam REC_FZ_LSB      = 73;
localparam REC_SHIFT_LSB   = 77;
localparam REC_WIDTH       = 79;
