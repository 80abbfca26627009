// ============================================================================
// ocl_defs.vh : sample and grant record layouts of the top units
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

// Grant record fields
// The grant register keeps only the sample record fields that the weight unit
// reads.
localparam GRANT_BANK_LSB  = 0;
localparam GRANT_FX_LSB    = 3;
localparam GRANT_FY_LSB    = 9;
localparam GRANT_BIN_LSB   = 15;
localparam GRANT_FZ_LSB    = 20;
localparam GRANT_SHIFT_LSB = 24;
localparam GRANT_WIDTH     = 26;
