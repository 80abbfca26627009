// ============================================================================
// ocl_lifter_stimulus.svh : load stream driver and configuration packets
// ============================================================================

localparam int PIXELS_RANDOM   = 0;
localparam int PIXELS_SATURATE = 1;
localparam int PIXELS_HIGH     = 2;

// ============================================================================
// Pseudo-random numbers
// ============================================================================

// A private xorshift generator keeps the stimulus the same whatever state
// the simulator gives to $urandom.
function automatic logic [63:0] random64();
  random_state ^= random_state >> 12;
  random_state ^= random_state << 25;
  random_state ^= random_state >> 27;
  return random_state * 64'h2545_f491_4f6c_dd1d;
endfunction

function automatic logic [511:0] random512();
  logic [511:0] value;
  for (int word = 0; word < 8; word++)
    value[64 * word +: 64] = random64();
  return value;
endfunction

function automatic int random_below(int limit);
  return int'(random64() >> 33) % limit;
endfunction

// ============================================================================
// Load stream
// ============================================================================

task automatic idle(int cycles);
  repeat (cycles) begin
    load_valid  = 1'b0;
    load_config = random64() & 1;
    load_data   = random512();
    tick();
  end
endtask

// The beat stays offered until it is accepted; then gaps are inserted at
// random when the test asks for them.
task automatic offer(logic is_config, logic [511:0] data);
  load_valid  = 1'b1;
  load_config = is_config;
  load_data   = data;
  while (!(load_ready === 1'b1 && judged && !in_reset))
    tick();
  if (in_reset_before)
    count_first_cycle_accepts++;
  tick();
  load_valid  = 1'b0;
  load_data   = random512();
  if (gap_percent > 0)
    while (random_below(100) < gap_percent)
      idle(1);
endtask

task automatic send_packet(int kind, logic [127:0] word);
  logic [511:0] data;
  logic [127:0] used;

  case (kind)
    1, 2, 3: used = '1;
    4:       used = 128'(40'hff_ffff_ffff);
    5:       used = 128'(42'h3ff_ffff_ffff);
    6:       used = 128'(32'h0fff_0fff);
    default: used = '0;
  endcase
  if (noisy_packets) begin
    data = random512();
    data[255:128] = (word & used) | (data[255:128] & ~used);
  end else begin
    data = '0;
    data[255:128] = word;
  end
  data[387:384] = 4'(kind);
  offer(1'b1, data);
endtask

// ============================================================================
// Configuration packets
// ============================================================================

function automatic logic [31:0] q16(real value);
  return 32'($rtoi($floor(value * 65536.0 + 0.5)));
endfunction

// Pinhole camera over the voxel grid, voxel centres at size * (index + 0.5)
// and the camera turned by yaw about the vertical axis.
task automatic send_camera(real yaw_degrees, real camera_x, real camera_y, real camera_z,
                           real focal, real centre_x, real centre_y, real voxel_size);
  real          yaw;
  real          row [0:2][0:2];
  real          position [0:2];
  real          constant;
  logic [127:0] word;

  yaw = yaw_degrees * 3.14159265358979 / 180.0;
  position[0] = camera_x;
  position[1] = camera_y;
  position[2] = camera_z;
  row[0][0] = focal * $sin(yaw) + centre_x * $cos(yaw);
  row[0][1] = -focal * $cos(yaw) + centre_x * $sin(yaw);
  row[0][2] = 0.0;
  row[1][0] = centre_y * $cos(yaw);
  row[1][1] = centre_y * $sin(yaw);
  row[1][2] = -focal;
  row[2][0] = $cos(yaw);
  row[2][1] = $sin(yaw);
  row[2][2] = 0.0;

  for (int r = 0; r < 3; r++) begin
    constant = 0.0;
    for (int axis = 0; axis < 3; axis++) begin
      word[32 * axis +: 32] = q16(row[r][axis] * voxel_size);
      constant += row[r][axis] * (0.5 * voxel_size - position[axis]);
    end
    word[127:96] = q16(constant);
    send_packet(r + 1, word);
  end
endtask

task automatic send_box(int i_min, int i_max, int j_min, int j_max, int k_min, int k_max);
  send_packet(4, 128'({4'(k_max), 4'(k_min), 8'(j_max), 8'(j_min), 8'(i_max), 8'(i_min)}));
endtask

task automatic send_bins(real offset, real bins_per_unit, int shift);
  logic [127:0] word;

  word = '0;
  word[23:0]  = 24'($rtoi($floor(offset * 65536.0 + 0.5)));
  word[39:24] = 16'($rtoi($floor(bins_per_unit * 4096.0 + 0.5)));
  word[41:40] = 2'(shift);
  send_packet(5, word);
endtask

task automatic send_origin(int column, int row);
  logic [127:0] word;

  word = '0;
  word[11:0]  = 12'(column);
  word[27:16] = 12'(row);
  send_packet(6, word);
endtask

// ============================================================================
// Pixel beats
// ============================================================================

function automatic logic [511:0] pixel_beat(int mode);
  logic [511:0] data;

  data = random512();
  for (int pixel = 0; pixel < 2; pixel++)
    case (mode)
      PIXELS_SATURATE: begin
        data[256 * pixel +: 128]       = {{8{8'h80}}, {8{8'h7f}}};
        data[256 * pixel + 128 +: 128] = '1;
      end
      PIXELS_HIGH:
        data[256 * pixel + 128 +: 128] |= {32{4'h8}};
      default: ;
    endcase
  return data;
endfunction

task automatic send_pixels(int mode, int count);
  repeat (count)
    offer(1'b0, pixel_beat(mode));
endtask

task automatic send_tile(int column, int row, int mode);
  send_origin(column, row);
  send_pixels(mode, 512);
endtask

// ============================================================================
// Reset and scan
// ============================================================================

// Reset is applied from the current cycle, so the next cycle is the first
// reset cycle and a beat accepted now is lost with its tile.
task automatic schedule_reset(int cycles);
  reset_request = cycles;
endtask

// Shift scrambles every register, so nothing is judged until a reset acts.
task automatic scan_phase(int cycles);
  judged          = 1'b0;
  results_unknown = 1'b1;
  load_valid      = 1'b0;
  scan_en         = 1'b1;
  repeat (cycles) begin
    scan_in = 24'(random64());
    tick();
  end
  scan_en = 1'b0;
  scan_in = '0;
endtask

task automatic wait_requests(int count);
  int start;

  start = count_requests;
  for (int waited = 0; waited < 5000 && count_requests - start < count; waited++)
    idle(1);
  if (count_requests - start < count)
    fail($sformatf("only %0d of %0d requests came", count_requests - start, count));
endtask
