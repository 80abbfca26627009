// ============================================================================
// ocl_lifter_check.svh : cycle step and per-cycle port checks
// ============================================================================

// ============================================================================
// Reporting
// ============================================================================

function automatic void fail(string message);
  failures++;
  $display("BENCH FAIL cycle %0d: %s", cycle, message);
  if (failures >= 20) begin
    $display("BENCH FAIL: stopped after %0d failures", failures);
    $finish;
  end
endfunction

// ============================================================================
// Cycle step
// ============================================================================

// Inputs are driven and outputs are read at the falling edge. The port
// process books the transfer of the cycle that has just ended, checks the
// ports of the new cycle and only then lets the stimulus drive it.
task automatic tick();
  if (reset_request > 0) begin
    rst_n = 1'b0;
    reset_request--;
  end else
    rst_n = 1'b1;
  @(cycle_done);
endtask

always @(negedge clk) if (clock_started) begin
  if (load_valid && ready_before && !in_reset && judged)
    accept_beat(load_config, load_data);

  cycle++;
  in_reset_before = in_reset;
  in_reset        = !rst_n;
  monitor();
  ready_before    = load_ready;

  if (cycle >= cycle_limit) begin
    fail($sformatf("watchdog: test still running after %0d cycles", cycle_limit));
    $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end
  -> cycle_done;
end

// ============================================================================
// Port checks of one cycle
// ============================================================================

function automatic void monitor();
  check_results();

  if (in_reset) begin
    if (load_ready !== 1'b0)
      fail("load_ready is high in a reset cycle");
    if (acc_valid !== 2'b00 || acc_voxel !== 40'd0)
      fail($sformatf("request in a reset cycle: acc_valid %b acc_voxel %h", acc_valid, acc_voxel));
    if (!in_reset_before)
      count_resets++;
    flush_model();
    judged          = 1'b1;
    results_unknown = 1'b0;
    return;
  end

  if (!judged)
    return;
  check_flow();
  check_case_flow();
  check_requests();
  measure_latency();

  if (expected.size() == 0)
    last_progress_cycle = cycle;
  else if (cycle - last_progress_cycle > 4000) begin
    fail($sformatf("no request for 4000 cycles while %0d samples are expected, next voxel %05h",
                   expected.size(), expected[0].voxel));
    last_progress_cycle = cycle;
  end
endfunction

// ============================================================================
// Results: lane s in G + 9 is the result of the request on lane s in G
// ============================================================================

function automatic void check_results();
  int          slot;
  logic [15:0] want;
  logic [15:0] seen;

  slot = cycle % 16;
  result_history[cycle % 32] = res_data;

  for (int lane = 0; lane < 2; lane++)
    if (due_seen[slot][lane] >= 0) begin
      seen_result[due_seen[slot][lane]] = res_data[256 * lane +: 256];
      due_seen[slot][lane] = -1;
    end

  if (judged && !results_unknown && res_data !== due_result[slot]) begin
    for (int lane = 0; lane < 2; lane++)
      for (int channel = 0; channel < 16; channel++) begin
        want = due_result[slot][256 * lane + 16 * channel +: 16];
        seen = res_data[256 * lane + 16 * channel +: 16];
        if (want !== seen) begin
          if (due_valid[slot][lane])
            fail($sformatf("res_data lane %0d channel %0d for voxel %05h granted in cycle %0d: expected %0d, seen %0d",
                           lane, channel, due_voxel[slot][20 * lane +: 20], cycle - 9,
                           $signed(want), $signed(seen)));
          else
            fail($sformatf("res_data lane %0d channel %0d with no result due: expected 0, seen %0d",
                           lane, channel, $signed(seen)));
          break;
        end
      end
  end

  due_result[slot] = '0;
  due_valid[slot]  = '0;
  due_voxel[slot]  = '0;
endfunction

// ============================================================================
// Load flow control
// ============================================================================

function automatic void check_flow();
  if (in_reset_before) begin
    if (load_ready !== 1'b1)
      fail("load_ready is low in the first cycle after reset");
  end else if (tile_open) begin
    if (load_ready !== 1'b1)
      fail($sformatf("load_ready is low while a tile is open (beat %0d next)", beat_count));
  end else if (!buffer_used[next_buffer]) begin
    if (load_ready !== 1'b1)
      fail($sformatf("load_ready is low with no tile open and buffer %0d EMPTY", next_buffer));
  end else if (buffer_pending[next_buffer] > 0) begin
    if (load_ready !== 1'b0)
      fail($sformatf("load_ready is high while buffer %0d still has %0d samples to issue",
                     next_buffer, buffer_pending[next_buffer]));
  end
endfunction

// ============================================================================
// Requests: order, lanes, banks, reservations and voxel spacing
// ============================================================================

function automatic void check_requests();
  logic [7:0]  reserved_now;
  logic [19:0] voxel;
  logic [7:0]  shared;
  sample_t     lane_sample [0:1];
  bit          lane_known [0:1];
  int          slot;

  reserved_now = reserved[cycle % 4];
  reserved[cycle % 4] = '0;
  slot = (cycle + 9) % 16;
  grant_history_valid[cycle % 32]  = '0;
  grant_history_result[cycle % 32] = '0;

  if (acc_valid[1] && !acc_valid[0])
    fail($sformatf("lane 1 request without lane 0: voxel %05h", acc_voxel[39:20]));
  for (int lane = 0; lane < 2; lane++)
    if (!acc_valid[lane] && acc_voxel[20 * lane +: 20] !== 20'd0)
      fail($sformatf("acc_voxel lane %0d is %05h with no request", lane, acc_voxel[20 * lane +: 20]));

  for (int lane = 0; lane < 2; lane++) begin
    lane_known[lane] = 1'b0;
    if (acc_valid[lane] !== 1'b1)
      continue;
    voxel = acc_voxel[20 * lane +: 20];
    count_requests++;
    last_request_cycle  = cycle;
    last_progress_cycle = cycle;

    if (test_name == "model") begin
      seen_voxel.push_back(voxel);
      seen_result.push_back('0);
      due_seen[slot][lane] = seen_voxel.size() - 1;
    end

    // Same voxel at least 10 cycles apart
    if (voxel_grant.exists(int'(voxel))) begin
      if (cycle - voxel_grant[int'(voxel)] < 10)
        fail($sformatf("voxel %05h requested in cycle %0d and again in cycle %0d",
                       voxel, voxel_grant[int'(voxel)], cycle));
      else if (cycle - voxel_grant[int'(voxel)] <= 12)
        count_gap_bound++;
    end
    voxel_grant[int'(voxel)] = cycle;

    if (expected.size() == 0) begin
      fail($sformatf("request lane %0d voxel %05h with no sample expected", lane, voxel));
      continue;
    end
    lane_sample[lane] = expected.pop_front();
    lane_known[lane]  = 1'b1;
    if (lane_sample[lane].voxel !== voxel)
      fail($sformatf("request lane %0d: expected voxel %05h of tile %0d, seen %05h",
                     lane, lane_sample[lane].voxel, lane_sample[lane].tile, voxel));

    due_valid[slot][lane]                = 1'b1;
    due_voxel[slot][20 * lane +: 20]     = lane_sample[lane].voxel;
    due_result[slot][256 * lane +: 256]  = lane_sample[lane].result;
    grant_history_valid[cycle % 32][lane]              = 1'b1;
    grant_history_result[cycle % 32][256 * lane +: 256] = lane_sample[lane].result;
    if (buffer_pending[lane_sample[lane].buffer] > 0)
      buffer_pending[lane_sample[lane].buffer]--;
    log_request(lane_sample[lane], lane);

    // Tile gap and load reservation
    if (last_grant_tile >= 0 && int'(lane_sample[lane].tile) != last_grant_tile
        && cycle - last_grant_cycle < 10)
      fail($sformatf("first request of tile %0d in cycle %0d, %0d cycles after the last of tile %0d",
                     lane_sample[lane].tile, cycle, cycle - last_grant_cycle, last_grant_tile));
    last_grant_tile  = int'(lane_sample[lane].tile);
    last_grant_cycle = cycle;
    if ((lane_sample[lane].banks & reserved_now) != 0)
      fail($sformatf("lane %0d voxel %05h reads banks %b reserved by the load beat (%b)",
                     lane, voxel, lane_sample[lane].banks, reserved_now));

    // Replay of a conflicting successor
    if (previous_sample_cycle >= 0 && previous_sample_cycle < cycle
        && previous_sample.tile == lane_sample[lane].tile && lane == 0
        && conflict(previous_sample, lane_sample[lane]))
      count_replays++;
  end

  // Both lanes: every shared bank is read once at one address
  if (lane_known[0] && lane_known[1]) begin
    shared = lane_sample[0].banks & lane_sample[1].banks;
    if (conflict(lane_sample[0], lane_sample[1]))
      fail($sformatf("voxels %05h and %05h issued together on banks %b at different addresses",
                     lane_sample[0].voxel, lane_sample[1].voxel, shared));
    else if (shared != 0) begin
      count_merges++;
      if (lane_sample[0].bin != lane_sample[1].bin)
        count_straddles++;
    end
  end

  for (int lane = 1; lane >= 0; lane--)
    if (lane_known[lane]) begin
      previous_sample       = lane_sample[lane];
      previous_sample_cycle = cycle;
      break;
    end
endfunction

function automatic bit conflict(sample_t first, sample_t second);
  for (int bank = 0; bank < 8; bank++)
    if (first.banks[bank] && second.banks[bank]
        && first.addresses[8 * bank +: 8] != second.addresses[8 * bank +: 8])
      return 1'b1;
  return 1'b0;
endfunction

// ============================================================================
// Result latency, measured by searching the result bus
// ============================================================================

// Every granted sample with a nonzero result is looked for on its lane in the
// 24 cycles after its grant; the first match gives its latency.
function automatic void measure_latency();
  int grant;
  int found;

  grant = cycle - 24;
  if (grant < 0)
    return;
  for (int lane = 0; lane < 2; lane++) begin
    if (!grant_history_valid[grant % 32][lane] || grant_history_result[grant % 32][256 * lane +: 256] == '0)
      continue;
    found = 0;
    for (int delay = 1; delay <= 24; delay++)
      if (result_history[(grant + delay) % 32][256 * lane +: 256] == grant_history_result[grant % 32][256 * lane +: 256]) begin
        found = delay;
        break;
      end
    if (found > longest_latency)
      longest_latency = found;
  end
  grant_history_valid[grant % 32] = '0;
endfunction
