`timescale 1ns/1ps

// Self-checking top-level testbench of the texture filter pipe.
module tfu_tb;
  import tfu_model_pkg::*;
  import tfu_tb_pkg::*;

  localparam realtime RING_PERIOD = 4.0;
  localparam int HISTORY = 4096;         // core edges of stall counts kept for snapshots
  localparam int CYCLE_LIMIT = 60000;    // watchdog, core cycles per run
  localparam int STALL_LIMIT = 1500;     // core cycles without a transfer while work waits
  // The oldest fill of a partition is written once it has waited 16 cycles in
  // the buffer and the older pixels that read its bank and row have left, at
  // most twelve pixels of four read cycles. With two edges into the buffer and
  // three for the credit, fill_ready is low for at most 53 cycles at a time.
  localparam int FILL_WAIT_LIMIT = 64;

  // CLOCKS AND RESETS
  realtime core_period = 0.909;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // PORTS
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [255:0] req_data = '0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data = '0;
  logic [1:0]   fill_partition = '0;
  logic [6:0]   fill_row = '0;
  logic         fill_format = 1'b0;
  logic         ret_valid;
  logic         ret_ready = 1'b0;
  logic [255:0] ret_data;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [75:0]  scan_out;

  texture_filter dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_partition (fill_partition),
    .fill_row       (fill_row),
    .fill_format    (fill_format),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_data       (ret_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (76'd0),
    .scan_out       (scan_out)
  );

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  stimulus_source stimulus;

  // RUN CONTROL
  string test_name = "workload";
  int seed = 1;
  bit failed = 1'b0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  int core_cycle = 0;
  int ring_cycle = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, seed %0d, core cycle %0d, ring cycle %0d, %0d ps)", reason, test_name, seed, core_cycle, ring_cycle, now_ps());
    end
    $finish;
  endtask

  // RANDOM STREAMS

  // The stimulus and the port drivers draw from separate streams, so that a
  // change to the handshake timing leaves the generated traffic alone.
  logic [63:0] driver_state = 64'h1319_8A2E_0370_7344;

  function automatic logic [31:0] driver_random32();
    driver_state = next_state(driver_state);
    return driver_state[63:32];
  endfunction

  function automatic bit driver_chance(input int percent);
    return int'(driver_random32() % 32'd100) < percent;
  endfunction

  function automatic logic [255:0] driver_random_wide();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = driver_random32();
    end
    return value;
  endfunction

  // TEXEL STORE AS THE BENCH SEES IT
  logic [50:0] texel_store [PARTITIONS][BANKS][ROWS];
  bit          texel_written [PARTITIONS][BANKS][ROWS];

  task automatic forget_store();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int row = 0; row < ROWS; row++) begin
          texel_written[p][bank][row] = 1'b0;
        end
      end
    end
  endtask

  initial begin
    forget_store();
  end

  // CONFIGURATION IN FORCE
  logic [2:0] control_current = 3'b011;
  logic [2:0] control_next = 3'b011;
  bit         change_open = 1'b0;        // a new control value may be in force for new quads
  bit         change_switched = 1'b0;    // a quad of the open change has used the new value
  bit         change_settled_known = 1'b0;
  longint     change_settled_ps = 0;     // quads accepted later must use the new value
  int         either_outstanding = 0;
  longint     either_time_ps [$];
  bit         either_old_only [$];

  // Ring registers as far as the bench knows them
  logic [2:0] model_control = 3'b011;
  int     snapshot_state = 0;            // 0 clear, 1 snapshot under way, 2 ready
  bit     counter_known [4];
  logic [31:0] counter_value [4];
  bit     pending_clear_known = 1'b0;    // config_pending is known to be low
  longint snapshot_command_ps = 0;

  // DRIVER QUEUES AND POLICIES
  request_item_t request_queue [$];
  request_item_t request_current;
  bit            request_busy = 1'b0;
  bit            request_withdraw = 1'b0;
  int            request_percent = 100;
  int            requests_pushed = 0;

  fill_item_t    fill_queue [$];
  fill_item_t    fill_current;
  bit            fill_busy = 1'b0;
  bit            fill_withdraw = 1'b0;
  int            fill_period = 1;
  int            fills_pushed = 0;

  int            ret_ready_percent = 100;
  int            ret_stall_percent = 0;  // chance per cycle of a long stretch with ret_ready low
  int            ret_stall_min = 0;
  int            ret_stall_max = 0;
  int            ret_stall_left = 0;

  // SCOREBOARD AND COUNTS
  expect_item_t expect_queue [$];
  int     request_handshakes = 0;        // every accepted quad, dropped ones too
  int     fill_handshakes = 0;
  int     quads_accepted = 0;
  int     quads_returned = 0;
  int     quads_dropped = 0;
  int     fills_dropped = 0;
  int     last_request_cycle = 0;
  int     last_fill_cycle = 0;
  int     measure_phase = 0;
  int     latency_max [8];
  int     phase_return_cycle [$];
  int     phase_return_active [$];
  int     pixels_dont_care = 0;

  int     request_stalls = 0;
  int     fill_stalls = 0;
  int     return_stalls = 0;
  int     request_unsure = 0;
  int     fill_unsure = 0;
  int     return_unsure = 0;
  stall_record_t stall_history [HISTORY];

  int     conflicts_returned = 0;        // bank conflicts of returned quads
  int     conflicts_slack = 0;           // of quads that matched both configurations
  int     conflicts_accepted_bound = 0;  // upper bound over accepted quads

  initial begin
    for (int phase = 0; phase < 8; phase++) begin
      latency_max[phase] = 0;
    end
    for (int k = 0; k < HISTORY; k++) begin
      stall_history[k] = '0;
    end
  end

  // PUSH HELPERS

  task automatic push_request(input logic [255:0] data, input int start_cycle = 0, input int after_fills = 0);
    request_item_t item;
    item.data = data;
    item.start_cycle = 32'(start_cycle);
    item.after_fills = 32'(after_fills);
    request_queue.push_back(item);
    requests_pushed++;
  endtask

  task automatic push_fill(input int partition, input int row, input logic format, input logic [255:0] data, input int start_cycle = 0, input int after_quads = 0);
    fill_item_t item;
    item.data = data;
    item.partition = 2'(partition);
    item.row = 7'(row);
    item.format = format;
    item.start_cycle = 32'(start_cycle);
    item.after_quads = 32'(after_quads);
    fill_queue.push_back(item);
    fills_pushed++;
  endtask

  task automatic clear_driver_queues();
    request_queue.delete();
    fill_queue.delete();
    request_withdraw = 1'b1;
    fill_withdraw = 1'b1;
  endtask

  // EXPECTED RESULTS

  function automatic logic [203:0] gather_footprint(input int partition, input logic [63:0] pixel, output bit defined);
    logic [203:0] footprint;
    logic [9:0] slot;
    defined = 1'b1;
    for (int t = 0; t < 4; t++) begin
      slot = pixel_slot(pixel, t);
      footprint[51 * t +: 51] = texel_store[partition][slot[9:7]][slot[6:0]];
      if (!texel_written[partition][slot[9:7]][slot[6:0]]) begin
        defined = 1'b0;
      end
    end
    return footprint;
  endfunction

  task automatic accept_quad(input logic [255:0] request);
    expect_item_t item;
    logic [63:0] pixel;
    logic [203:0] footprint;
    bit defined;
    item = '0;
    item.quad = 32'(quads_accepted);
    item.accept_cycle = 32'(core_cycle);
    item.accept_time_ps = 64'(now_ps());
    item.phase = 4'(measure_phase);
    item.either = change_open;
    item.control_old = control_current;
    item.control_new = change_open ? control_next : control_current;
    item.request = request;
    for (int p = 0; p < PARTITIONS; p++) begin
      pixel = request[64 * p +: 64];
      footprint = gather_footprint(p, pixel, defined);
      item.texels[204 * p +: 204] = footprint;
      item.dont_care[p] = pixel[0] && !defined && (reference::pixel_enabled(pixel, item.control_old) || reference::pixel_enabled(pixel, item.control_new));
      item.expect_old[64 * p +: 64] = reference::expect_pixel(pixel, footprint, item.control_old);
      item.expect_new[64 * p +: 64] = reference::expect_pixel(pixel, footprint, item.control_new);
    end
    item.conflicts_old = 16'(reference::quad_conflicts(request, item.control_old));
    item.conflicts_new = 16'(reference::quad_conflicts(request, item.control_new));
    conflicts_accepted_bound += (item.conflicts_old > item.conflicts_new) ? int'(item.conflicts_old) : int'(item.conflicts_new);
    expect_queue.push_back(item);
    quads_accepted++;
    if (item.either) begin
      either_outstanding++;
    end
  endtask

  task automatic accept_fill();
    for (int bank = 0; bank < BANKS; bank++) begin
      texel_store[fill_partition][bank][fill_row] = reference::unpack(fill_format, fill_data[32 * bank +: 32]);
      texel_written[fill_partition][bank][fill_row] = 1'b1;
    end
  endtask

  // RETURN CHECK

  task automatic report_quad(input expect_item_t item, input logic [255:0] expected, input string reason);
    for (int p = 0; p < PARTITIONS; p++) begin
      $display("  pixel %0d request %h expected %h seen %h%s", p, item.request[64 * p +: 64], expected[64 * p +: 64], ret_data[64 * p +: 64], item.dont_care[p] ? " (not checked)" : "");
    end
    fail($sformatf("%s: quad %0d accepted at cycle %0d", reason, item.quad, item.accept_cycle));
  endtask

  task automatic check_accuracy(input expect_item_t item, input logic [2:0] control);
    logic [63:0] pixel;
    logic [203:0] footprint;
    logic [67:0] channels;
    for (int p = 0; p < PARTITIONS; p++) begin
      pixel = item.request[64 * p +: 64];
      footprint = item.texels[204 * p +: 204];
      if (reference::pixel_enabled(pixel, control) && !item.dont_care[p]) begin
        for (int c = 0; c < 3; c++) begin
          for (int t = 0; t < 4; t++) begin
            channels[17 * t +: 17] = footprint[51 * t + 17 * c +: 17];
          end
          if (!reference::channel_within_one_ulp(channels, pixel[49:42], pixel[57:50], control[2], ret_data[64 * p + 16 * c +: 16])) begin
            report_quad(item, item.expect_old, $sformatf("pixel %0d channel %0d not within one ulp of the exact sum", p, c));
          end
        end
      end
    end
  endtask

  task automatic check_return();
    expect_item_t item;
    logic [255:0] care;
    bit match_old;
    bit match_new;
    bit must_new;
    bit use_new;
    int latency;
    int active;
    if (expect_queue.size() == 0) begin
      fail("a quad was returned with none outstanding");
      return;
    end
    item = expect_queue.pop_front();
    care = '1;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (item.dont_care[p]) begin
        care[64 * p +: 64] = 64'd0;
        pixels_dont_care++;
      end
    end
    match_old = ((ret_data ^ item.expect_old) & care) === 256'd0;
    match_new = ((ret_data ^ item.expect_new) & care) === 256'd0;
    use_new = 1'b0;
    if (!item.either) begin
      if (!match_old) begin
        report_quad(item, item.expect_old, "returned quad differs from the model");
      end
    end
    else begin
      either_outstanding--;
      must_new = change_switched || (change_settled_known && longint'(item.accept_time_ps) > change_settled_ps);
      if (!match_old && !match_new) begin
        $display("  control old %0d new %0d", item.control_old, item.control_new);
        report_quad(item, item.expect_new, "returned quad matches neither the old nor the new control value");
      end
      if (must_new && !match_new) begin
        report_quad(item, item.expect_new, "quad used the old control value after the switch");
      end
      if (match_new && !match_old) begin
        change_switched = 1'b1;
      end
      use_new = match_new && (!match_old || must_new);
      either_time_ps.push_back(longint'(item.accept_time_ps));
      either_old_only.push_back(match_old && !match_new);
      if (match_old && match_new && item.conflicts_old != item.conflicts_new) begin
        conflicts_slack += (item.conflicts_old > item.conflicts_new) ? int'(item.conflicts_old) - int'(item.conflicts_new) : int'(item.conflicts_new) - int'(item.conflicts_old);
      end
    end
    check_accuracy(item, use_new ? item.control_new : item.control_old);
    if (use_new || (match_old && match_new && item.conflicts_new < item.conflicts_old)) begin
      conflicts_returned += int'(item.conflicts_new);
    end
    else begin
      conflicts_returned += int'(item.conflicts_old);
    end

    latency = core_cycle - int'(item.accept_cycle);
    if (item.phase == 4'd1 && latency != 16) begin
      report_quad(item, item.expect_old, $sformatf("quiet latency %0d cycles, specified 16", latency));
    end
    if (latency > latency_max[int'(item.phase)]) begin
      latency_max[int'(item.phase)] = latency;
    end
    active = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      active += int'(item.request[64 * p]);
    end
    if (item.phase != 0) begin
      phase_return_cycle.push_back(core_cycle);
      phase_return_active.push_back(active);
    end
    quads_returned++;
  endtask

  // CORE-SIDE MONITOR AND DRIVERS
  int  core_low_edges = 0;               // consecutive edges that sampled core_rst_n low
  int  core_high_edges = 0;
  bit  core_live = 1'b0;                 // the first reset has acted on the ports
  longint core_release_ps = 0;
  bit  fill_ready_awaited = 1'b0;
  bit  req_ready_awaited = 1'b0;
  bit  return_hold = 1'b0;
  logic [255:0] return_hold_data;
  int  last_progress = 0;
  int  fill_wait = 0;                    // consecutive edges with a fill offered and not taken
  int  fill_wait_max = 0;
  bit  request_taken = 1'b0;             // handshakes sampled at the last edge
  bit  fill_taken = 1'b0;

  // Edges are counted from the first that samples core_rst_n low, however
  // short the pulse. The logic reset starts one edge after the ports fall and
  // lasts at least four edges, so the ports must be low up to the sixth edge,
  // or the seventh when they fell at the third.
  localparam int RESET_WINDOW = 8;
  int  reset_edge = 0;                   // edge of the current reset, 0 once it has played out
  bit  reset_late_fall = 1'b0;           // a port was still up at the third edge
  int  reset_fall_cycle = 0;             // core cycle of the first edge
  int  reset_release_cycle = 0;          // core cycle of the first edge after core_rst_n rose
  int  fill_rise_cycle = 0;              // first edge after a reset that sampled the port high
  int  request_rise_cycle = 0;
  int  first_quad_cycle = 0;             // first quad accepted after a reset
  int  quads_before_fall = 0;            // taken in the first three edges, then dropped
  int  fills_before_fall = 0;

  logic mid_req_ready;
  logic mid_fill_ready;
  logic mid_ret_valid;
  bit   mid_sampled = 1'b0;

  always @(negedge core_clk) begin
    mid_req_ready = req_ready;
    mid_fill_ready = fill_ready;
    mid_ret_valid = ret_valid;
    mid_sampled = 1'b1;
  end

  always @(posedge core_rst_n) begin
    core_release_ps = now_ps();
  end

  task automatic core_reset_flush();
    quads_dropped += expect_queue.size();
    expect_queue.delete();
    either_outstanding = 0;
    forget_store();
    conflicts_returned = 0;
    conflicts_slack = 0;
    conflicts_accepted_bound = 0;
    pending_clear_known = 1'b0;
  endtask

  task automatic count_stalls();
    bit unsure;
    stall_record_t record;
    // The counters are cleared at every edge of the logic reset, which spans
    // the third to sixth edges at least. Its end is known only from the rise
    // of fill_ready.
    if (core_low_edges > 0 || (reset_edge > 0 && reset_edge <= 5)) begin
      request_stalls = 0;
      fill_stalls = 0;
      return_stalls = 0;
      request_unsure = 0;
      fill_unsure = 0;
      return_unsure = 0;
    end
    else begin
      // The counters leave reset a few edges after core_rst_n rises, and
      // after a short pulse no later than fill_ready.
      unsure = core_high_edges <= 4 || fill_ready_awaited;
      if (req_valid && req_ready !== 1'b1) begin
        if (unsure) request_unsure++; else request_stalls++;
      end
      if (fill_valid && fill_ready !== 1'b1) begin
        if (unsure) fill_unsure++; else fill_stalls++;
      end
      if (ret_valid === 1'b1 && !ret_ready) begin
        if (unsure) return_unsure++; else return_stalls++;
      end
    end
    record.time_ps = 64'(now_ps());
    record.request_stalls = 32'(request_stalls);
    record.fill_stalls = 32'(fill_stalls);
    record.return_stalls = 32'(return_stalls);
    record.request_unsure = 32'(request_unsure);
    record.fill_unsure = 32'(fill_unsure);
    record.return_unsure = 32'(return_unsure);
    stall_history[core_cycle % HISTORY] = record;
  endtask

  task automatic core_monitor();
    bit request_fire;
    bit fill_fire;
    bit return_fire;

    core_cycle++;
    if (core_cycle > CYCLE_LIMIT) begin
      fail("watchdog: the run went past its cycle limit");
    end

    // RESET STATE
    if (core_rst_n == 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
      if (reset_edge == 0) begin
        reset_fall_cycle = core_cycle;
        first_quad_cycle = 0;
        quads_before_fall = 0;
        fills_before_fall = 0;
      end
      reset_edge++;
    end
    else begin
      core_high_edges++;
      if (core_high_edges == 1) begin
        fill_ready_awaited = 1'b1;
        req_ready_awaited = 1'b1;
        reset_release_cycle = core_cycle;
      end
      core_low_edges = 0;
      if (reset_edge > 0) begin
        reset_edge++;
      end
      if (reset_edge > RESET_WINDOW) begin
        reset_edge = 0;
      end
    end
    if (reset_edge == 3) begin
      reset_late_fall = req_ready === 1'b1 || fill_ready === 1'b1 || ret_valid === 1'b1;
    end

    // The ports fall by the third edge of a core reset and stay low.
    if (core_low_edges >= 4 || (reset_edge >= 4 && reset_edge <= (reset_late_fall ? 7 : 6))) begin
      if (req_ready !== 1'b0 || fill_ready !== 1'b0 || ret_valid !== 1'b0) begin
        fail($sformatf("core reset: req_ready %b fill_ready %b ret_valid %b at edge %0d of the reset, core_rst_n low for %0d edges", req_ready, fill_ready, ret_valid, reset_edge, reset_edge - core_high_edges));
      end
      core_live = 1'b1;
    end
    if (reset_edge == 4) begin
      core_reset_flush();
    end
    if (!core_live) begin
      mid_sampled = 1'b0;
      return;
    end

    if ($isunknown({req_ready, fill_ready, ret_valid})) begin
      fail($sformatf("unknown handshake output: req_ready %b fill_ready %b ret_valid %b", req_ready, fill_ready, ret_valid));
    end
    if (mid_sampled && (req_ready !== mid_req_ready || fill_ready !== mid_fill_ready || ret_valid !== mid_ret_valid)) begin
      fail("a ready or valid output changed between core edges");
    end
    mid_sampled = 1'b0;

    // RISE AFTER RESET
    // A short pulse ends before the ports fall, so a rise counts only from
    // the fourth edge on.
    if (fill_ready_awaited) begin
      if (fill_ready === 1'b1 && (reset_edge == 0 || reset_edge >= 4)) begin
        fill_ready_awaited = 1'b0;
        fill_rise_cycle = core_cycle;
      end
      else if (core_high_edges >= 9) begin
        fail("fill_ready did not rise within 8 core cycles of the end of the core reset");
      end
    end
    if (req_ready_awaited) begin
      if (req_ready === 1'b1 && (reset_edge == 0 || reset_edge >= 4)) begin
        req_ready_awaited = 1'b0;
        request_rise_cycle = core_cycle;
      end
      else if (real'(now_ps() - core_release_ps) > 1000.0 * (65.0 * core_period + 8.0 * RING_PERIOD) && ring_rst_n) begin
        fail("req_ready did not rise within 64 core and 8 ring cycles of the end of the core reset");
      end
    end

    // RETURN PORT
    request_fire = req_valid && req_ready === 1'b1;
    fill_fire = fill_valid && fill_ready === 1'b1;
    request_taken = request_fire;
    fill_taken = fill_fire;
    return_fire = ret_valid === 1'b1 && ret_ready;

    if (return_hold && reset_edge < 3) begin
      if (ret_valid !== 1'b1) begin
        fail("ret_valid fell before the quad was taken");
      end
      if (ret_data !== return_hold_data) begin
        fail("ret_data changed while ret_valid was high and ret_ready low");
      end
    end
    return_hold = ret_valid === 1'b1 && !ret_ready;
    return_hold_data = ret_data;

    if (return_fire) begin
      check_return();
    end
    else if (ret_valid === 1'b1 && expect_queue.size() == 0) begin
      fail("ret_valid high with no quad outstanding");
    end

    // REQUEST AND FILL PORTS
    if (request_fire) begin
      request_handshakes++;
      last_request_cycle = core_cycle;
      if (reset_edge >= 1 && reset_edge <= 3) begin
        quads_dropped++;
        quads_before_fall++;
      end
      else begin
        accept_quad(req_data);
        if (first_quad_cycle == 0) begin
          first_quad_cycle = core_cycle;
        end
      end
    end
    if (fill_fire) begin
      fill_handshakes++;
      last_fill_cycle = core_cycle;
      if (reset_edge >= 1 && reset_edge <= 3) begin
        fills_dropped++;
        fills_before_fall++;
      end
      else begin
        accept_fill();
      end
    end

    // FILL PROGRESS
    if (fill_valid && fill_ready !== 1'b1 && core_low_edges == 0 && !fill_ready_awaited) begin
      fill_wait++;
      if (fill_wait > fill_wait_max) begin
        fill_wait_max = fill_wait;
      end
      if (fill_wait > FILL_WAIT_LIMIT) begin
        fail($sformatf("a fill was offered for %0d cycles without fill_ready", fill_wait));
      end
    end
    else begin
      fill_wait = 0;
    end

    if (measure_phase == 1 && req_valid && req_ready !== 1'b1 && core_low_edges == 0) begin
      fail("req_ready low in the quiet phase, where a quad is taken every cycle");
    end

    count_stalls();

    // PROGRESS WATCHDOG
    if (request_fire || fill_fire || return_fire || !ret_ready || core_low_edges > 0
        || (!request_busy && !fill_busy && request_queue.size() == 0 && fill_queue.size() == 0 && expect_queue.size() == 0)) begin
      last_progress = core_cycle;
    end
    else if (core_cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles with %0d quads outstanding and %0d requests, %0d fills waiting", STALL_LIMIT, expect_queue.size(), request_queue.size() + int'(request_busy), fill_queue.size() + int'(fill_busy)));
    end
  endtask

  task automatic drive_requests();
    if (request_busy && req_valid && req_ready === 1'b1) begin
      request_busy = 1'b0;
    end
    if (request_withdraw) begin
      request_busy = 1'b0;
      request_withdraw = 1'b0;
    end
    if (!request_busy && request_queue.size() > 0) begin
      if (int'(request_queue[0].start_cycle) <= core_cycle + 1 && fill_handshakes >= int'(request_queue[0].after_fills) && driver_chance(request_percent)) begin
        request_current = request_queue.pop_front();
        request_busy = 1'b1;
      end
    end
    req_valid <= request_busy;
    req_data <= request_busy ? request_current.data : driver_random_wide();
  endtask

  task automatic drive_fills();
    if (fill_busy && fill_valid && fill_ready === 1'b1) begin
      fill_busy = 1'b0;
    end
    if (fill_withdraw) begin
      fill_busy = 1'b0;
      fill_withdraw = 1'b0;
    end
    if (!fill_busy && fill_queue.size() > 0 && (core_cycle + 1) % fill_period == 0) begin
      if (int'(fill_queue[0].start_cycle) <= core_cycle + 1 && request_handshakes >= int'(fill_queue[0].after_quads)) begin
        fill_current = fill_queue.pop_front();
        fill_busy = 1'b1;
      end
    end
    fill_valid <= fill_busy;
    if (fill_busy) begin
      fill_data <= fill_current.data;
      fill_partition <= fill_current.partition;
      fill_row <= fill_current.row;
      fill_format <= fill_current.format;
    end
    else begin
      fill_data <= driver_random_wide();
      fill_partition <= 2'(driver_random32());
      fill_row <= 7'(driver_random32());
      fill_format <= driver_random32() % 2 == 1;
    end
  endtask

  task automatic drive_return_ready();
    bit ready;
    if (ret_stall_left > 0) begin
      ret_stall_left--;
      ready = 1'b0;
    end
    else if (ret_stall_percent > 0 && driver_chance(ret_stall_percent)) begin
      ret_stall_left = ret_stall_min + int'(driver_random32() % 32'(ret_stall_max - ret_stall_min + 1));
      ready = 1'b0;
    end
    else begin
      ready = driver_chance(ret_ready_percent);
    end
    ret_ready <= ready;
  endtask

  always @(posedge core_clk) begin
    core_monitor();
    drive_requests();
    drive_fills();
    drive_return_ready();
  end

  // CLOCK GATE CHECK
  // The rules of the specification (Clock gate enables) against the enable at
  // every gate's pin. The pins are read by the probes of
  // tb/clock_gate_probes.sv, which only the white-box build of make
  // clock-gate-check compiles in; the sign-off bench sees the design at its
  // ports alone, binds no probe and checks no gate. The bench's own rules
  // follow a pixel through the gates of its partition: each stage gate must be
  // open exactly when the stage before it held a valid pixel at the last edge.
  // A rule is set only where the gate whose enable it follows was probed.
  localparam int GATE_RESET_SKIP = 16;   // core edges after core_rst_n rises
  string channel_names [3] = '{"u_channel_red", "u_channel_green", "u_channel_blue"};
  bit    request_taken_before = 1'b0;
  bit    fill_taken_before = 1'b0;
  logic  gate_before [string];           // enables sampled at the last edge

  task automatic follow_gate(input string gate, input string source, input bit last_edge);
    if (last_edge && gate_before.exists(source)) begin
      gate_rule[gate] = gate_before[source];
    end else if (!last_edge && gate_enable.exists(source)) begin
      gate_rule[gate] = gate_enable[source];
    end
  endtask

  function automatic string stage_gate(input int p, input string channel, input int n);
    return $sformatf("u_partition%0d.u_interpolator.%sg_stage_gate[%0d].u_gate", p, channel, n);
  endfunction

  // The hold gate of the counter snapshot answers each snapshot request once:
  // it is open in one core cycle between the snapshot command and the status
  // read that sees snapshot_ready, and in no cycle from that read to the next
  // command. A window is judged only where the gate was probed and no reset
  // fell inside it, and not where a command came while a copy was under way.
  localparam string HOLD_GATE = "u_ring_unit.u_stall_counters.u_hold_gate";
  int hold_opens = 0;                    // open cycles since the window began
  bit hold_window_clean = 1'b0;          // the window began at a command or ready, with no reset since
  int hold_windows_checked = 0;

  task automatic hold_window_end(input bit at_ready);
    if (hold_window_clean && gate_enable.exists(HOLD_GATE)) begin
      if (at_ready && hold_opens != 1) begin
        fail($sformatf("clock gate %s: open in %0d core cycles for one snapshot, where its rule gives 1", HOLD_GATE, hold_opens));
      end
      if (!at_ready && hold_opens != 0) begin
        fail($sformatf("clock gate %s: open in %0d core cycles between snapshot_ready and the next snapshot command, where its rule gives 0", HOLD_GATE, hold_opens));
      end
      hold_windows_checked++;
    end
    hold_opens = 0;
    hold_window_clean = 1'b1;
  endtask

  task automatic bench_gate_rules();
    for (int p = 0; p < 4; p++) begin
      follow_gate(stage_gate(p, "", 5), $sformatf("u_partition%0d.u_texel_crossbar.u_clock_gate", p), 1'b1);
      for (int n = 6; n <= 11; n++) begin
        follow_gate(stage_gate(p, "", n), stage_gate(p, "", n - 1), 1'b1);
      end
      for (int n = 5; n <= 11; n++) begin
        for (int c = 0; c < 3; c++) begin
          follow_gate(stage_gate(p, {channel_names[c], "."}, n), stage_gate(p, "", n), 1'b0);
        end
      end
      follow_gate($sformatf("u_return_buffer.g_stage[%0d].u_stage_gate", p), stage_gate(p, "", 11), 1'b1);
    end
    gate_rule["u_request_input.u_drive_gate"] = request_taken_before;
    gate_rule["u_fill_input.u_broadcast_gate"] = fill_taken_before;
  endtask

  task automatic check_gates();
    foreach (gate_rule[key]) begin
      if (gate_enable.exists(key) && gate_test_enable[key] === 1'b0) begin
        if (gate_enable[key] !== gate_rule[key]) begin
          fail($sformatf("clock gate %s: enable %b where its rule gives %b", key, gate_enable[key], gate_rule[key]));
        end
        gate_checks[key] = gate_checks.exists(key) ? gate_checks[key] + 1 : 1;
      end
    end
  endtask

  // With the probes bound, every gate of the bench's rules must have been
  // compared, or a probe did not bind and the check did not run, and every
  // run must have judged a snapshot window. Without them nothing is checked,
  // and the run says so.
  task automatic report_gates();
    string keys [$];
    int    checked = 0;
    for (int p = 0; p < 4; p++) begin
      for (int n = 5; n <= 11; n++) begin
        keys.push_back(stage_gate(p, "", n));
        for (int c = 0; c < 3; c++) begin
          keys.push_back(stage_gate(p, {channel_names[c], "."}, n));
        end
      end
      keys.push_back($sformatf("u_return_buffer.g_stage[%0d].u_stage_gate", p));
    end
    keys.push_back("u_request_input.u_drive_gate");
    keys.push_back("u_fill_input.u_broadcast_gate");
    foreach (gate_enable[key]) begin
      checked += gate_checks.exists(key);
    end
    if (!gate_probes_bound) begin
      $display("clock gates: no probe bound (sign-off bench, ports only); the rules run in make clock-gate-check");
      return;
    end
    foreach (keys[i]) begin
      if (!gate_checks.exists(keys[i])) begin
        fail($sformatf("clock gate %s was never checked", keys[i]));
      end
    end
    if (checked != gate_enable.size()) begin
      fail($sformatf("clock gates: %0d of %0d probed gates never checked", gate_enable.size() - checked, gate_enable.size()));
    end
    if (hold_windows_checked == 0) begin
      fail("clock gate u_ring_unit.u_stall_counters.u_hold_gate: no snapshot window was judged");
    end
    $display("clock gates: %0d probed, %0d checked against their rule, %0d windows of the snapshot hold gate judged",
             gate_enable.size(), checked, hold_windows_checked);
  endtask

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1 || ring_rst_n !== 1'b1) begin
      hold_window_clean = 1'b0;
    end
    if (gate_enable.exists(HOLD_GATE) && gate_test_enable[HOLD_GATE] === 1'b0 && gate_enable[HOLD_GATE] === 1'b1) begin
      hold_opens++;
    end
  end

  always @(negedge core_clk) begin
    if (gate_probes_bound) begin
      if (core_rst_n === 1'b1 && core_high_edges >= GATE_RESET_SKIP) begin
        bench_gate_rules();
        check_gates();
      end
      gate_rule.delete();
      gate_before = gate_enable;
    end
    request_taken_before = request_taken;
    fill_taken_before = fill_taken;
  end

  // RING NODE MODEL AND MONITOR

  // A byte sampled at one ring edge is expected on ring_out at the next.
  ring_expect_t ring_expect;
  int     ring_low_edges = 0;
  int     ring_high_edges = 0;
  bit     ring_live = 1'b0;
  bit     ring_armed = 1'b0;             // the node has seen valid low since its reset
  int     ring_position = -1;
  logic [7:0] ring_hop = '0;
  bit     ring_targeted = 1'b0;
  logic [2:0] ring_command = '0;
  logic [3:0] ring_register = '0;
  logic [31:0] ring_write_data = '0;
  logic [31:0] ring_read_value = '0;
  logic [31:0] ring_read_mask = '0;
  logic [31:0] ring_capture = '0;
  longint ring_byte0_ps = 0;
  longint ring_byte1_ps = 0;
  int     ring_read_snapshot_state = 0;
  ring_result_t ring_results [$];

  logic mid_ring_out_valid;
  bit   mid_ring_sampled = 1'b0;

  always @(negedge ring_clk) begin
    mid_ring_out_valid = ring_out_valid;
    mid_ring_sampled = 1'b1;
  end

  task automatic ring_reset_model();
    ring_expect = '0;
    ring_armed = 1'b0;
    ring_position = -1;
    ring_targeted = 1'b0;
    model_control = 3'b011;
    snapshot_state = 0;
    for (int k = 0; k < 4; k++) begin
      counter_known[k] = 1'b1;
      counter_value[k] = 32'd0;
    end
    pending_clear_known = 1'b0;
  endtask

  initial begin
    ring_reset_model();
  end

  task automatic ring_register_value(input logic [3:0] register, output logic [31:0] value, output logic [31:0] mask);
    value = 32'd0;
    mask = '1;
    case (register)
      REGISTER_CONTROL: value = {29'd0, model_control};
      REGISTER_STATUS: begin
        value[0] = snapshot_state == 2;
        mask[0] = snapshot_state != 1;
        mask[1] = pending_clear_known;
      end
      REGISTER_REQUEST_STALLS, REGISTER_FILL_STALLS, REGISTER_RETURN_STALLS, REGISTER_BANK_CONFLICTS: begin
        value = counter_value[register - 4];
        mask = counter_known[register - 4] ? '1 : '0;
      end
      default: value = 32'd0;
    endcase
  endtask

  task automatic ring_finish_read();
    ring_result_t result;
    int index;
    result.register_index = ring_register;
    result.value = ring_capture;
    result.byte1_time_ps = 64'(ring_byte1_ps);
    if (ring_register == REGISTER_STATUS) begin
      if (ring_capture[0] && snapshot_state == 1) begin
        snapshot_state = 2;
        hold_window_end(1'b1);
      end
      if (!ring_capture[1]) begin
        pending_clear_known = 1'b1;
      end
    end
    if (ring_register >= 4 && ring_register <= 7) begin
      index = int'(ring_register) - 4;
      if (ring_read_snapshot_state == 2 && !counter_known[index]) begin
        counter_known[index] = 1'b1;
        counter_value[index] = ring_capture;
      end
    end
    ring_results.push_back(result);
  endtask

  task automatic ring_check_output(input ring_expect_t expected, input bit may_be_low);
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown");
    end
    if (ring_out_valid !== expected.valid) begin
      if (!(may_be_low && ring_out_valid === 1'b0)) begin
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expected.valid));
      end
      return;
    end
    if (!expected.valid) begin
      return;
    end
    if (((ring_out_data ^ expected.data) & expected.mask) !== 8'd0) begin
      fail($sformatf("ring_out_data %h, expected %h (mask %h)", ring_out_data, expected.data, expected.mask));
    end
    if (expected.capture != 3'd0) begin
      ring_capture[8 * (int'(expected.capture) - 1) +: 8] = ring_out_data;
    end
    if (expected.last) begin
      ring_finish_read();
    end
  endtask

  task automatic ring_take_byte();
    ring_expect_t entry;
    logic done;
    entry = '0;
    entry.valid = 1'b1;
    entry.data = ring_in_data;
    entry.mask = 8'hFF;
    ring_position++;
    case (ring_position)
      0: begin
        ring_hop = ring_in_data;
        ring_byte0_ps = now_ps();
        ring_targeted = 1'b0;
        entry.hop = 1'b1;
      end
      1: begin
        done = ring_in_data[7];
        ring_command = ring_in_data[6:4];
        ring_register = ring_in_data[3:0];
        ring_byte1_ps = now_ps();
        ring_targeted = !done && ring_hop == 8'd0;
        if (ring_targeted) begin
          entry.data[7] = 1'b1;
          if (ring_command == COMMAND_READ) begin
            ring_register_value(ring_register, ring_read_value, ring_read_mask);
            ring_read_snapshot_state = snapshot_state;
          end
          if (ring_command == COMMAND_SNAPSHOT) begin
            if (snapshot_state == 1) begin
              hold_opens = 0;             // a fresh request follows the copy under way
              hold_window_clean = 1'b0;
            end
            else begin
              hold_window_end(1'b0);
            end
            snapshot_state = 1;
            snapshot_command_ps = ring_byte0_ps;
            for (int k = 0; k < 4; k++) begin
              counter_known[k] = 1'b0;
            end
          end
        end
      end
      2, 3, 4, 5: begin
        ring_write_data[8 * (ring_position - 2) +: 8] = ring_in_data;
        if (ring_targeted && ring_command == COMMAND_READ) begin
          entry.data = ring_read_value[8 * (ring_position - 2) +: 8];
          entry.mask = ring_read_mask[8 * (ring_position - 2) +: 8];
          entry.capture = 3'(ring_position - 1);
          entry.last = ring_position == 5;
        end
      end
      // A run longer than a message is passed on, and what it carries is not specified.
      default: entry.mask = 8'h00;
    endcase
    ring_expect = entry;
  endtask

  task automatic ring_end_run();
    if (ring_position == 5 && ring_targeted && ring_command == COMMAND_WRITE && ring_register == REGISTER_CONTROL) begin
      model_control = ring_write_data[2:0];
      pending_clear_known = 1'b0;
    end
    ring_position = -1;
    ring_targeted = 1'b0;
  endtask

  task automatic ring_monitor();
    ring_expect_t expected;
    ring_cycle++;
    if (ring_rst_n == 1'b0) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end
    else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end

    if (ring_low_edges >= 4) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid not low during ring reset");
      end
      ring_live = 1'b1;
    end
    if (!ring_live) begin
      if (ring_low_edges >= 3) begin
        ring_reset_model();
      end
      mid_ring_sampled = 1'b0;
      return;
    end
    if (mid_ring_sampled && ring_out_valid !== mid_ring_out_valid) begin
      fail("ring_out_valid changed between ring edges");
    end
    mid_ring_sampled = 1'b0;

    // OUTPUT CHECK
    // Byte 0 leaves as H - 1 when H is not zero, else unchanged. It leaves
    // before byte 1 arrives, so done plays no part.
    expected = ring_expect;
    if (expected.valid && expected.hop) begin
      if (ring_in_valid && ring_armed) begin
        expected.data = (ring_hop != 8'd0) ? ring_hop - 8'd1 : ring_hop;
      end
      else begin
        expected.mask = 8'h00;
      end
    end
    if (ring_low_edges < 4) begin
      ring_check_output(expected, ring_low_edges == 3);
    end
    ring_expect = '0;

    // NODE
    if (ring_low_edges >= 3) begin
      ring_reset_model();
      return;
    end
    if (!ring_armed) begin
      if (!ring_in_valid && ring_high_edges >= 4) begin
        ring_armed = 1'b1;
      end
      return;
    end
    if (ring_in_valid) begin
      ring_take_byte();
    end
    else begin
      ring_end_run();
    end
  endtask

  always @(posedge ring_clk) begin
    ring_monitor();
  end

  // RING MASTER
  logic [7:0] ring_transmit_bytes [16];

  // Ring inputs change at the falling edge, away from the edge that samples them.
  task automatic ring_transmit(input int length);
    for (int k = 0; k < length; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = ring_transmit_bytes[k];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'(stimulus.next32());
  endtask

  task automatic ring_message(input logic [7:0] hop, input logic done, input logic [2:0] command, input logic [3:0] register, input logic [31:0] data, input int length = 6);
    ring_transmit_bytes[0] = hop;
    ring_transmit_bytes[1] = ring_header(done, command, register);
    for (int k = 0; k < 4; k++) begin
      ring_transmit_bytes[2 + k] = data[8 * k +: 8];
    end
    for (int k = 6; k < 16; k++) begin
      ring_transmit_bytes[k] = 8'(stimulus.next32());
    end
    ring_transmit(length);
  endtask

  task automatic ring_read(input logic [3:0] register, output logic [31:0] value, output longint byte1_ps);
    ring_result_t result;
    int waited;
    ring_message(8'd0, 1'b0, COMMAND_READ, register, stimulus.next32());
    waited = 0;
    while (ring_results.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 8) begin
        fail($sformatf("the read of ring register %0d did not come back", register));
      end
    end
    result = ring_results.pop_front();
    if (result.register_index != register) begin
      fail($sformatf("ring read of register %0d returned register %0d", register, result.register_index));
    end
    value = result.value;
    byte1_ps = longint'(result.byte1_time_ps);
  endtask

  task automatic ring_expect_register(input logic [3:0] register, input logic [31:0] expected);
    logic [31:0] value;
    longint byte1_ps;
    ring_read(register, value, byte1_ps);
    if (value !== expected) begin
      fail($sformatf("ring register %0d reads %h, expected %h", register, value, expected));
    end
  endtask

  task automatic ring_write(input logic [3:0] register, input logic [31:0] data);
    ring_message(8'd0, 1'b0, COMMAND_WRITE, register, data);
  endtask

  // CONFIGURATION CHANGES

  task automatic open_change(input logic [2:0] control);
    int waited;
    waited = 0;
    while (either_outstanding > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail("quads of the previous configuration change never returned");
      end
    end
    either_time_ps.delete();
    either_old_only.delete();
    change_switched = 1'b0;
    change_settled_known = 1'b0;
    control_next = control;
    change_open = 1'b1;
  endtask

  // Polls config_pending until it reads low, then requires the new value of
  // every quad accepted after that read.
  task automatic settle_change();
    logic [31:0] status;
    longint byte1_ps;
    int polls;
    polls = 0;
    status = 32'h2;
    while (status[1]) begin
      ring_read(REGISTER_STATUS, status, byte1_ps);
      polls++;
      if (polls > 300) begin
        fail("config_pending never fell");
      end
    end
    for (int k = 0; k < either_time_ps.size(); k++) begin
      if (either_time_ps[k] > byte1_ps && either_old_only[k]) begin
        fail("a quad accepted after config_pending fell used the old control value");
      end
    end
    change_settled_ps = byte1_ps;
    change_settled_known = 1'b1;
    control_current = control_next;
    change_open = 1'b0;
  endtask

  task automatic change_control(input logic [31:0] value);
    open_change(value[2:0]);
    ring_write(REGISTER_CONTROL, value);
    settle_change();
  endtask

  // SNAPSHOTS OF THE STALL COUNTERS

  task automatic take_snapshot(output longint command_ps, output longint ready_ps);
    logic [31:0] status;
    longint byte1_ps;
    int polls;
    ring_message(8'd0, 1'b0, COMMAND_SNAPSHOT, 4'd0, stimulus.next32());
    command_ps = snapshot_command_ps;
    polls = 0;
    status = 32'd0;
    while (!status[0]) begin
      ring_read(REGISTER_STATUS, status, byte1_ps);
      polls++;
      if (polls > 40) begin
        fail("snapshot_ready never rose");
      end
    end
    ready_ps = byte1_ps;
  endtask

  task automatic read_counters(output logic [31:0] values [4]);
    longint byte1_ps;
    for (int k = 0; k < 4; k++) begin
      ring_read(4'(REGISTER_REQUEST_STALLS + k), values[k], byte1_ps);
    end
  endtask

  function automatic bit stall_record_matches(input stall_record_t record, input logic [31:0] values [4]);
    return values[0] >= record.request_stalls && values[0] <= record.request_stalls + record.request_unsure
        && values[1] >= record.fill_stalls && values[1] <= record.fill_stalls + record.fill_unsure
        && values[2] >= record.return_stalls && values[2] <= record.return_stalls + record.return_unsure;
  endfunction

  // The counts must be those of one core edge between the snapshot command
  // and the read that saw snapshot_ready.
  task automatic snapshot_during_traffic();
    longint command_ps;
    longint ready_ps;
    logic [31:0] values [4];
    int conflicts_low;
    int conflicts_high;
    bit found;
    stall_record_t record;
    conflicts_low = conflicts_returned;
    take_snapshot(command_ps, ready_ps);
    conflicts_high = conflicts_accepted_bound;
    read_counters(values);
    found = 1'b0;
    for (int k = 0; k < HISTORY; k++) begin
      record = stall_history[k];
      if (longint'(record.time_ps) >= command_ps && longint'(record.time_ps) <= ready_ps && stall_record_matches(record, values)) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("snapshot stall counts %0d %0d %0d match no core edge between the command and snapshot_ready (bench now %0d %0d %0d)", values[0], values[1], values[2], request_stalls, fill_stalls, return_stalls));
    end
    if (int'(values[3]) < conflicts_low || int'(values[3]) > conflicts_high + conflicts_slack) begin
      fail($sformatf("snapshot bank_conflicts %0d outside %0d to %0d", values[3], conflicts_low, conflicts_high + conflicts_slack));
    end
  endtask

  task automatic check_counters_quiet();
    longint command_ps;
    longint ready_ps;
    logic [31:0] values [4];
    stall_record_t record;
    wait_drain();
    repeat (4) @(negedge core_clk);
    take_snapshot(command_ps, ready_ps);
    read_counters(values);
    record = stall_history[core_cycle % HISTORY];
    if (!stall_record_matches(record, values)) begin
      fail($sformatf("stall counters read %0d %0d %0d, bench counted %0d(+%0d) %0d(+%0d) %0d(+%0d)", values[0], values[1], values[2], request_stalls, request_unsure, fill_stalls, fill_unsure, return_stalls, return_unsure));
    end
    if (int'(values[3]) < conflicts_returned || int'(values[3]) > conflicts_returned + conflicts_slack) begin
      fail($sformatf("bank_conflicts reads %0d, bench counted %0d (slack %0d)", values[3], conflicts_returned, conflicts_slack));
    end
    $display("counters: request_stalls %0d fill_stalls %0d return_stalls %0d bank_conflicts %0d", values[0], values[1], values[2], values[3]);
  endtask

  // SEQUENCING HELPERS

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_drain(input int limit = 30000);
    int waited;
    waited = 0;
    while (request_busy || fill_busy || request_queue.size() > 0 || fill_queue.size() > 0 || expect_queue.size() > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("traffic did not drain");
      end
    end
  endtask

  task automatic wait_fills_done();
    int waited;
    waited = 0;
    while (fill_busy || fill_queue.size() > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail("fills were not taken");
      end
    end
  endtask

  task automatic wait_ready_after_reset();
    int waited;
    waited = 0;
    while (req_ready !== 1'b1 || fill_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 400) begin
        fail("the ports did not become ready after reset");
      end
    end
  endtask

  task automatic start_run();
    repeat (6) @(posedge ring_clk);
    #1.1 ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ready_after_reset();
  endtask

  // Writes every bank of the given rows in every partition.
  task automatic prefill(input int first_row, input int rows, input int style, input int format_choice);
    logic format;
    int saved_period;
    saved_period = fill_period;
    fill_period = 1;
    for (int row = first_row; row < first_row + rows; row++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        format = (format_choice > 1) ? 1'(stimulus.below(2)) : 1'(format_choice);
        push_fill(p, row, format, stimulus.sector(format, style));
      end
    end
    wait_fills_done();
    fill_period = saved_period;
  endtask

  task automatic finish_run();
    check_counters_quiet();
    $display("fills: longest wait for fill_ready %0d cycles", fill_wait_max);
    report_gates();
    $display("run %s seed %0d: %0d quads checked, %0d quads and %0d fills dropped by reset, %0d pixels not checked, %0d core cycles", test_name, seed, quads_returned, quads_dropped, fills_dropped, pixels_dont_care, core_cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic real window_rate(input int skip);
    int first;
    int last;
    int pixels;
    first = skip;
    last = phase_return_cycle.size() - 1 - skip;
    if (last <= first) begin
      return 0.0;
    end
    pixels = 0;
    for (int k = first + 1; k <= last; k++) begin
      pixels += phase_return_active[k];
    end
    return real'(pixels) / real'(phase_return_cycle[last] - phase_return_cycle[first]);
  endfunction

  task automatic start_phase(input int phase);
    measure_phase = phase;
    phase_return_cycle.delete();
    phase_return_active.delete();
  endtask

  // DIRECTED FILTER CASES
  int           case_count = 0;
  logic [255:0] case_quad;
  int           case_quad_pushed [$];    // requests_pushed after each case quad

  // One pixel with its own four texels: they go to four banks of one row of
  // the pixel's partition, and the quad waits for those fills.
  task automatic push_case(input logic format, input logic [127:0] texels, input logic [7:0] u, input logic [7:0] v);
    int p;
    int group;
    int row;
    int bank_base;
    int after_quads;
    logic [255:0] sector;
    p = case_count % PARTITIONS;
    group = case_count / PARTITIONS;
    row = group % ROWS;
    bank_base = 4 * ((group / ROWS) % 2);
    sector = stimulus.sector(format, STYLE_PLAIN);
    for (int t = 0; t < 4; t++) begin
      sector[32 * (bank_base + t) +: 32] = texels[32 * t +: 32];
    end
    after_quads = (group >= ROWS) ? case_quad_pushed[group - ROWS] : 0;
    push_fill(p, row, format, sector, 0, after_quads);
    case_quad[64 * p +: 64] = make_pixel(1'b1, format, make_slot(bank_base, row), make_slot(bank_base + 1, row), make_slot(bank_base + 2, row), make_slot(bank_base + 3, row), u, v);
    case_count++;
    if (p == PARTITIONS - 1) begin
      push_request(case_quad, 0, fills_pushed);
      case_quad_pushed.push_back(requests_pushed);
    end
  endtask

  task automatic flush_cases();
    while (case_count % PARTITIONS != 0) begin
      push_case(FORMAT_RGB9E5, {4{pack_rgb9e5(9'd1, 9'd1, 9'd1, 5'd15)}}, 8'd0, 8'd0);
    end
  endtask

  task automatic accuracy_cases();
    logic [127:0] texels;
    logic [4:0] exponent;
    int big;
    logic [7:0] u;
    logic [7:0] v;

    // Zero channel at a large shared exponent beside dark texels
    for (int k = 0; k < 48; k++) begin
      exponent = 5'(28 + k % 4);
      big = stimulus.below(4);
      for (int t = 0; t < 4; t++) begin
        if (t == big) begin
          texels[32 * t +: 32] = pack_rgb9e5(stimulus.chance(50) ? 9'd0 : 9'(stimulus.between(1, 511)), 9'd0, 9'(stimulus.between(0, 511)), exponent);
        end
        else begin
          texels[32 * t +: 32] = pack_rgb9e5(9'(stimulus.between(0, 511)), stimulus.chance(50) ? 9'd511 : 9'(stimulus.between(1, 511)), 9'(stimulus.between(1, 511)), 5'(stimulus.between(0, 1)));
        end
      end
      push_case(FORMAT_RGB9E5, texels, 8'(stimulus.between(1, 255)), 8'(stimulus.between(1, 255)));
    end

    // NaN channel beside dark texels, read as zero under nan_policy 1
    for (int k = 0; k < 48; k++) begin
      big = stimulus.below(4);
      for (int t = 0; t < 4; t++) begin
        texels[32 * t +: 32] = stimulus.texel(FORMAT_R11G11B10, STYLE_DARK);
      end
      case (k % 3)
        0: texels[32 * big + 6 +: 5] = 5'd31;
        1: texels[32 * big + 17 +: 5] = 5'd31;
        default: texels[32 * big + 27 +: 5] = 5'd31;
      endcase
      texels[32 * big + (k % 3 == 0 ? 0 : (k % 3 == 1 ? 11 : 22))] = 1'b1;
      push_case(FORMAT_R11G11B10, texels, 8'(stimulus.between(1, 255)), 8'(stimulus.between(1, 255)));
    end

    // Largest exponent on the one texel with weight 1
    for (int k = 0; k < 48; k++) begin
      if (k % 2 == 0) begin
        u = 8'd1;
        v = 8'd1;
        big = 3;
      end
      else begin
        u = 8'd255;
        v = 8'd255;
        big = 0;
      end
      if (k % 4 < 2) begin
        for (int t = 0; t < 4; t++) begin
          texels[32 * t +: 32] = (t == big) ? pack_rgb9e5(9'(stimulus.between(1, 511)), 9'd1, 9'd511, 5'd31) : stimulus.texel(FORMAT_RGB9E5, stimulus.chance(50) ? STYLE_DARK : STYLE_PLAIN);
        end
        push_case(FORMAT_RGB9E5, texels, u, v);
      end
      else begin
        for (int t = 0; t < 4; t++) begin
          texels[32 * t +: 32] = (t == big) ? pack_r11g11b10(5'd30, 6'(stimulus.next32()), 5'd30, 6'd0, 5'd30, 5'(stimulus.next32())) : stimulus.texel(FORMAT_R11G11B10, stimulus.chance(50) ? STYLE_DARK : STYLE_PLAIN);
        end
        push_case(FORMAT_R11G11B10, texels, u, v);
      end
    end

    // Subnormal results
    for (int k = 0; k < 48; k++) begin
      for (int t = 0; t < 4; t++) begin
        texels[32 * t +: 32] = stimulus.texel(1'(k % 2), STYLE_DARK);
      end
      push_case(1'(k % 2), texels, stimulus.fraction(), stimulus.fraction());
    end

    // RGB9E5 at exponent 31, up to the largest value
    for (int k = 0; k < 32; k++) begin
      for (int t = 0; t < 4; t++) begin
        texels[32 * t +: 32] = pack_rgb9e5(k < 8 ? 9'd511 : 9'(stimulus.next32()), 9'(stimulus.next32()), k < 8 ? 9'd511 : 9'(stimulus.next32()), 5'd31);
      end
      push_case(FORMAT_RGB9E5, texels, stimulus.fraction(), stimulus.fraction());
    end

    // Infinity and NaN with and without weight
    for (int k = 0; k < 48; k++) begin
      for (int t = 0; t < 4; t++) begin
        texels[32 * t +: 32] = stimulus.texel(FORMAT_R11G11B10, STYLE_WILD);
      end
      push_case(FORMAT_R11G11B10, texels, stimulus.chance(50) ? 8'd0 : stimulus.fraction(), stimulus.chance(50) ? 8'd0 : stimulus.fraction());
    end

    // Wild mixtures of both formats
    for (int k = 0; k < 96; k++) begin
      for (int t = 0; t < 4; t++) begin
        texels[32 * t +: 32] = stimulus.texel(1'(k % 2), STYLE_WILD);
      end
      push_case(1'(k % 2), texels, stimulus.fraction(), stimulus.fraction());
    end
    flush_cases();
  endtask

  // TESTS

  task automatic test_workload();
    int width;
    int height;
    int peak_quads;
    int fill_quads;
    logic format;
    real peak_rate;
    real fill_rate;
    width = 32;
    height = 16;
    peak_quads = 1500;
    fill_quads = 2500;
    format = FORMAT_R11G11B10;
    start_run();
    prefill(0, (width / 4) * (height / 2), STYLE_PLAIN, int'(format));
    wait_cycles(24);

    // PEAK
    start_phase(1);
    for (int quad = 0; quad < peak_quads; quad++) begin
      push_request(stimulus.sweep_quad(quad, width, height, format));
    end
    wait_drain();
    peak_rate = window_rate(32);

    // ONE FILL EVERY FOURTH CYCLE
    start_phase(2);
    fill_period = 4;
    for (int quad = 0; quad < fill_quads; quad++) begin
      push_request(stimulus.sweep_quad(peak_quads + quad, width, height, format));
    end
    for (int fill = 0; fill < fill_quads / 4 + 8; fill++) begin
      push_fill(stimulus.below(PARTITIONS), stimulus.below((width / 4) * (height / 2)), format, stimulus.sector(format, STYLE_PLAIN));
    end
    wait_drain();
    fill_rate = window_rate(64);
    start_phase(0);

    $display("FIGURE peak_samples_per_cycle %0.3f", peak_rate);
    $display("FIGURE fill_samples_per_cycle %0.3f", fill_rate);
    $display("FIGURE quiet_latency_cycles %0d", latency_max[1]);
    $display("FIGURE fill_latency_max_cycles %0d", latency_max[2]);
  endtask

  task automatic test_random();
    start_run();
    prefill(0, 32, STYLE_WILD, 2);
    request_percent = 85;
    ret_ready_percent = 75;
    for (int quad = 0; quad < 2000; quad++) begin
      push_request(stimulus.quad(32, 85));
      if (stimulus.chance(15)) begin
        push_fill(stimulus.below(PARTITIONS), stimulus.below(32), 1'(stimulus.below(2)), stimulus.sector(1'(stimulus.below(2)), STYLE_WILD), core_cycle + quad);
      end
    end
    wait_cycles(600);
    change_control(32'h7);
    wait_cycles(600);
    change_control(32'h3);
    wait_drain();
  endtask

  task automatic test_accuracy();
    start_run();
    accuracy_cases();
    wait_drain();
    change_control(32'h7);
    accuracy_cases();
    wait_drain();
    change_control(32'h3);
  endtask

  // The pixel of one partition reads the slot of a fill offered at the
  // same edge as the request, or one edge before or after it.
  task automatic test_ordering();
    int seen [2][3];
    int discriminating;
    int partition;
    int row;
    int bank;
    int slot_index;
    int base;
    int delta;
    logic [255:0] request;
    logic [255:0] sector;
    logic [63:0] pixel;
    logic [203:0] footprint;
    logic [203:0] changed;
    logic [255:0] blocker;
    logic [9:0] slot;
    logic new_format;
    bit defined;
    start_run();
    prefill(0, 16, STYLE_PLAIN, 2);
    discriminating = 0;
    for (int queued = 0; queued < 2; queued++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        seen[queued][offset + 1] = 0;
      end
    end
    for (int trial = 0; trial < 72; trial++) begin
      wait_drain();
      wait_cycles(2);
      partition = stimulus.below(PARTITIONS);
      request = '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        request[64 * p +: 64] = texture_pixel(stimulus.below(16), stimulus.below(8), 16, 8, 1'(stimulus.below(2)), 8'(stimulus.between(16, 240)), 8'(stimulus.between(16, 240)));
      end
      pixel = request[64 * partition +: 64];
      slot_index = stimulus.below(4);
      slot = pixel_slot(pixel, slot_index);
      bank = int'(slot[9:7]);
      row = int'(slot[6:0]);
      new_format = 1'(stimulus.below(2));
      sector = stimulus.sector(new_format, STYLE_PLAIN);

      // Count the trials whose result tells the old texel from the new one
      footprint = gather_footprint(partition, pixel, defined);
      changed = footprint;
      for (int t = 0; t < 4; t++) begin
        if (pixel_slot(pixel, t) == slot) begin
          changed[51 * t +: 51] = reference::unpack(new_format, sector[32 * bank +: 32]);
        end
      end
      if (reference::expect_pixel(pixel, footprint, control_current) != reference::expect_pixel(pixel, changed, control_current)) begin
        discriminating++;
      end

      base = core_cycle + 4;
      if (trial % 2 == 1) begin
        // Six requests ahead that read four rows of one bank each
        for (int ahead = 0; ahead < 6; ahead++) begin
          for (int p = 0; p < PARTITIONS; p++) begin
            blocker[64 * p +: 64] = make_pixel(1'b1, 1'b0, make_slot(bank, (row + 1) % 16), make_slot(bank, (row + 5) % 16), make_slot(bank, (row + 9) % 16), make_slot(bank, (row + 13) % 16), 8'd128, 8'd128);
          end
          push_request(blocker, base);
        end
        base = base + 6;
      end
      delta = trial / 2 % 3 - 1;
      push_request(request, base);
      push_fill(partition, row, new_format, sector, base + delta);
      wait_drain();
      delta = last_fill_cycle - last_request_cycle;
      if (delta >= -1 && delta <= 1) begin
        seen[trial % 2][delta + 1]++;
      end
    end
    ordering_deep_queue();
    ordering_full_queue();
    ordering_held_fill();
    ordering_held_columns();
    $display("ordering: %0d of 72 trials give a different result with the new texel", discriminating);
    if (discriminating < 54) begin
      fail("too few ordering trials tell the old texel from the new one");
    end
    for (int queued = 0; queued < 2; queued++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        $display("ordering: %s, fill %0d edge(s) after the request: %0d trials", queued == 1 ? "request queued behind others" : "request alone", offset, seen[queued][offset + 1]);
        if (seen[queued][offset + 1] == 0) begin
          fail($sformatf("ordering case not reached: queued %0d, fill offset %0d", queued, offset));
        end
      end
    end
  endtask

  // One partition's pixel reads four rows of the store, in every slot order,
  // while fills to those rows arrive among the requests. In the first kind
  // each pixel reads the four rows from one bank, so the queue is deep when
  // a fill arrives and every older pixel must still see the old texels; the
  // fills are spaced so that they meet the queue at different depths, and
  // the trials sweep every partition and bank twice. In the second kind the
  // pixels read four banks that they keep busy, so the fills stay pending
  // and the younger pixels take the new texels from several fills at once.
  task automatic ordering_deep_queue();
    int partition;
    int bank;
    int row;
    int base;
    int fills;
    int offset;
    int order [4];
    int swap;
    int pick;
    bit late;
    logic [255:0] request;
    logic [9:0] slots [4];
    logic format;
    for (int trial = 0; trial < 80; trial++) begin
      wait_drain();
      wait_cycles(2);
      late = trial < 64;
      partition = trial % PARTITIONS;
      bank = late ? trial / PARTITIONS % BANKS : stimulus.below(BANKS);
      row = stimulus.below(16);
      base = core_cycle + 4;
      fills = late ? 4 : stimulus.between(2, 4);
      offset = late ? stimulus.between(1, 6) : stimulus.between(3, 6);
      for (int fill = 0; fill < fills; fill++) begin
        format = 1'(stimulus.below(2));
        push_fill(partition, (row + (late ? stimulus.below(4) : fill)) % 16, format, stimulus.sector(format, STYLE_PLAIN), base + offset);
        offset += late ? stimulus.between(2, 4) : 1;
      end
      for (int quad = 0; quad < 20; quad++) begin
        for (int t = 0; t < 4; t++) begin
          order[t] = t;
        end
        for (int t = 3; t > 0; t--) begin
          pick = stimulus.below(t + 1);
          swap = order[t];
          order[t] = order[pick];
          order[pick] = swap;
        end
        for (int t = 0; t < 4; t++) begin
          slots[t] = make_slot(late ? bank : (bank + t) % BANKS, (row + order[t]) % 16);
        end
        for (int p = 0; p < PARTITIONS; p++) begin
          request[64 * p +: 64] = texture_pixel(stimulus.below(16), stimulus.below(8), 16, 8, FORMAT_RGB9E5, stimulus.fraction(), stimulus.fraction());
        end
        request[64 * partition +: 64] = make_pixel(1'b1, 1'(stimulus.below(2)), slots[0], slots[1], slots[2], slots[3], 8'(stimulus.between(1, 255)), 8'(stimulus.between(1, 255)));
        push_request(request, base + quad);
      end
      wait_drain();
    end
  endtask

  // Pixel of one partition that reads four rows of one bank, in random slot
  // order, rows 16 + 4 * quad to 19 + 4 * quad, so that no other pixel of the
  // trial reads them. The other partitions get ordinary footprints.
  function automatic logic [255:0] private_rows_quad(input int partition, input int bank, input int quad);
    logic [255:0] request;
    logic [9:0] slots [4];
    logic [9:0] swap;
    int pick;
    for (int t = 0; t < 4; t++) begin
      slots[t] = make_slot(bank, 16 + 4 * quad + t);
    end
    for (int t = 3; t > 0; t--) begin
      pick = stimulus.below(t + 1);
      swap = slots[t];
      slots[t] = slots[pick];
      slots[pick] = swap;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      request[64 * p +: 64] = texture_pixel(stimulus.below(16), stimulus.below(8), 16, 8, FORMAT_RGB9E5, stimulus.fraction(), stimulus.fraction());
    end
    request[64 * partition +: 64] = make_pixel(1'b1, 1'(stimulus.below(2)), slots[0], slots[1], slots[2], slots[3], 8'(stimulus.between(1, 255)), 8'(stimulus.between(1, 255)));
    return request;
  endfunction

  // Fills to rows that no pixel reads wait on the pixels' bank and take
  // their forced cycles together, which stalls the partition long enough for
  // all twelve pixel credits to be used. The fill after them writes a row of
  // the quad accepted just before it, so that it can meet that pixel behind
  // eleven queued ones, and a fill to an unread row follows it. The start of
  // the row fill is swept over three quad counts to find the full queue.
  // In the last 48 trials that quad is the last one, and four more fills to
  // unread rows follow with no pixel behind them. The row fill must then be
  // written once the twelve queued pixels have left, or the fills behind it
  // fill the buffer and fill_ready stays low.
  task automatic ordering_full_queue();
    int partition;
    int bank;
    int first_quad;
    int force_quad;
    int probe_quad;
    int quads;
    int forced;
    bit last;
    logic [255:0] request;
    logic [63:0] probe_pixel;
    logic format;
    prefill(16, ROWS - 16, STYLE_PLAIN, 2);
    for (int trial = 0; trial < 144; trial++) begin
      wait_drain();
      wait_cycles(2);
      last = trial >= 96;
      partition = trial % PARTITIONS;
      bank = trial / PARTITIONS % BANKS;
      forced = 2 + trial / 4 % 2;
      force_quad = 13;
      probe_quad = force_quad + 5 + (last ? trial / 16 % 3 : trial / 32 % 3);
      quads = last ? probe_quad : 24;
      first_quad = request_handshakes;
      for (int quad = 0; quad < quads; quad++) begin
        request = private_rows_quad(partition, bank, quad);
        if (quad == probe_quad - 1) begin
          probe_pixel = request[64 * partition +: 64];
        end
        push_request(request, core_cycle + 2);
      end
      for (int fill = 0; fill < forced; fill++) begin
        format = 1'(stimulus.below(2));
        push_fill(partition, stimulus.below(16), format, stimulus.sector(format, STYLE_PLAIN), 0, first_quad + force_quad);
      end
      format = 1'(stimulus.below(2));
      push_fill(partition, int'(pixel_slot(probe_pixel, stimulus.below(4)) & 10'h7F), format, stimulus.sector(format, STYLE_PLAIN), 0, first_quad + probe_quad);
      for (int fill = 0; fill < (last ? 5 : 1); fill++) begin
        format = 1'(stimulus.below(2));
        push_fill(partition, stimulus.below(16), format, stimulus.sector(format, STYLE_PLAIN), 0, first_quad + probe_quad);
      end
    end
    wait_drain();
  endtask

  // Two fills of a stream write a row of the quad accepted just before them
  // and wait for that pixel. The fills behind them go to unread rows and wait
  // for them on the pixels' bank, and they must not hold up the pixels while
  // they do. Two thirds of the trials space the fills at random. The rest
  // send the waiting fill fifth, after a spacing that leaves it and the
  // fills behind it in other fill buffer entries.
  task automatic ordering_held_fill();
    int partition;
    int bank;
    int first_quad;
    int held;
    int held_quad [2];
    int spacing [9];
    int offset;
    int row;
    int gate;
    int which;
    logic [255:0] request;
    logic [63:0] held_pixel [2];
    logic format;
    for (int trial = 0; trial < 96; trial++) begin
      wait_drain();
      wait_cycles(2);
      partition = trial % PARTITIONS;
      bank = trial / PARTITIONS % BANKS;
      first_quad = request_handshakes;
      held = stimulus.between(0, 3);
      held_quad[0] = stimulus.between(13, 16);
      if (trial / 32 == 1) begin
        held = 4;
        held_quad[0] = 13 + trial / 4 % 4;
        spacing = '{1, 9 + trial / 16 % 2, 13 - trial / 16 % 2, 2, 1, 3, 3, 3, 3};
      end
      held_quad[1] = held_quad[0] + stimulus.between(3, 6);
      for (int quad = 0; quad < 24; quad++) begin
        request = private_rows_quad(partition, bank, quad);
        for (int k = 0; k < 2; k++) begin
          if (quad == held_quad[k] - 1) begin
            held_pixel[k] = request[64 * partition +: 64];
          end
        end
        push_request(request, core_cycle + 2);
      end
      offset = stimulus.between(8, 16);
      for (int fill = 0; fill < 9; fill++) begin
        format = 1'(stimulus.below(2));
        row = stimulus.below(16);
        gate = 0;
        if (fill == held || fill == held + 4) begin
          which = (fill == held) ? 0 : 1;
          row = int'(pixel_slot(held_pixel[which], stimulus.below(4)) & 10'h7F);
          gate = first_quad + held_quad[which];
        end
        push_fill(partition, row, format, stimulus.sector(format, STYLE_PLAIN), core_cycle + offset, gate);
        offset += (trial / 32 == 1) ? spacing[fill] : stimulus.between(1, 8);
      end
    end
    wait_drain();
  endtask

  // The pixels of one partition keep reading the same four banks, so that
  // every fill to it waits for its forced cycle, while fills to rows that no
  // pixel reads arrive 1 to 12 cycles apart. The spacing lets fills complete
  // out of step with their arrival, so that in turn each fill buffer entry
  // holds the oldest fill beside younger ones. The fill wait limit checks
  // that the oldest is forced every time.
  task automatic ordering_held_columns();
    int partition;
    int column;
    int offset;
    int row;
    logic [255:0] request;
    logic format;
    for (int trial = 0; trial < 8; trial++) begin
      wait_drain();
      wait_cycles(2);
      partition = trial % PARTITIONS;
      column = stimulus.below(3);
      for (int quad = 0; quad < 240; quad++) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          request[64 * p +: 64] = texture_pixel(stimulus.below(16), stimulus.below(8), 16, 8, FORMAT_RGB9E5, stimulus.fraction(), stimulus.fraction());
        end
        row = stimulus.below(16);
        request[64 * partition +: 64] = make_pixel(1'b1, 1'(stimulus.below(2)), make_slot(column, row), make_slot(column + 1, row), make_slot(column + 4, (row + 1) % 16), make_slot(column + 5, (row + 1) % 16), stimulus.fraction(), stimulus.fraction());
        push_request(request, core_cycle + 2);
      end
      offset = 8;
      for (int fill = 0; fill < 16; fill++) begin
        format = 1'(stimulus.below(2));
        push_fill(partition, stimulus.between(16, ROWS - 1), format, stimulus.sector(format, STYLE_PLAIN), core_cycle + offset);
        offset += stimulus.between(1, 12);
      end
    end
    wait_drain();
  endtask

  task automatic test_conflict();
    logic [255:0] request;
    start_run();
    prefill(0, 32, STYLE_PLAIN, 2);
    for (int quad = 0; quad < 1000; quad++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        request[64 * p +: 64] = stimulus.conflict_pixel(32, 1'(stimulus.below(2)));
        if (stimulus.chance(10)) begin
          request[64 * p] = 1'b0;
        end
      end
      push_request(request);
    end
    wait_cycles(300);
    snapshot_during_traffic();
    wait_drain();

    // Conflicts of disabled pixels are not counted
    change_control(32'h1);
    for (int quad = 0; quad < 300; quad++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        request[64 * p +: 64] = stimulus.conflict_pixel(32, 1'(stimulus.below(2)));
      end
      push_request(request);
    end
    wait_drain();
    change_control(32'h3);
  endtask

  task automatic test_backpressure();
    start_run();
    prefill(0, 32, STYLE_WILD, 2);
    ret_ready_percent = 60;
    ret_stall_percent = 2;
    ret_stall_min = 40;
    ret_stall_max = 300;
    for (int quad = 0; quad < 1500; quad++) begin
      push_request(stimulus.quad(32, 90));
      if (stimulus.chance(8)) begin
        push_fill(stimulus.below(PARTITIONS), stimulus.below(32), 1'(stimulus.below(2)), stimulus.sector(1'(stimulus.below(2)), STYLE_WILD), core_cycle + quad);
      end
    end
    wait_cycles(800);
    snapshot_during_traffic();
    wait_drain();
    ret_stall_percent = 0;
    ret_ready_percent = 100;
  endtask

  // One fill offered every fourth cycle while every footprint stays on bank
  // columns 1 and 2 and its rows move, so that every fill must be forced.
  // Spread 1 sends the fills to one partition, 2 and 3 to that many
  // partitions in turn, and 4 to any partition.
  task automatic forced_fill_phase(input int phase, input int spread, input int fills, output real rate, output real fill_rate);
    int width;
    int height;
    int first;
    int partition;
    int start_cycle;
    int start_fills;
    int waited;
    logic [255:0] request;
    logic format;
    width = 32;
    height = 16;
    format = FORMAT_RGB9E5;
    first = stimulus.below(PARTITIONS);
    start_phase(phase);
    fill_period = 4;
    for (int quad = 0; quad < 1600; quad++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        request[64 * p +: 64] = texture_pixel(4 * ((quad / 2 + p) % (width / 4)) + 1, 2 * ((quad / 16) % (height / 2)) + p / 2, width, height, format, 8'(stimulus.next32()), 8'(stimulus.next32()));
      end
      push_request(request);
    end
    for (int fill = 0; fill < fills; fill++) begin
      case (spread)
        1: partition = first;
        2: partition = (first + fill % 2) % PARTITIONS;
        3: partition = (first + fill % 3) % PARTITIONS;
        default: partition = stimulus.below(PARTITIONS);
      endcase
      push_fill(partition, stimulus.below((width / 4) * (height / 2)), format, stimulus.sector(format, STYLE_PLAIN));
    end

    // Fill rate while quads are still offered
    start_cycle = core_cycle;
    start_fills = fill_handshakes;
    waited = 0;
    while (request_busy || request_queue.size() > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 30000) begin
        fail("quads were not taken");
      end
    end
    fill_rate = real'(fill_handshakes - start_fills) / real'(core_cycle - start_cycle);

    wait_drain();
    rate = window_rate(64);
    start_phase(0);
    $display("fills over %0d of the partitions: %0.3f samples per cycle, %0.3f fills per cycle, largest latency %0d cycles", spread, rate, fill_rate, latency_max[phase]);
  endtask

  task automatic test_forced_fills();
    real one_rate;
    real two_rate;
    real three_rate;
    real any_rate;
    real one_fills;
    real two_fills;
    real three_fills;
    real any_fills;
    int latency;
    start_run();
    prefill(0, 64, STYLE_PLAIN, int'(FORMAT_RGB9E5));
    forced_fill_phase(3, 1, 410, one_rate, one_fills);
    forced_fill_phase(4, 2, 520, two_rate, two_fills);
    forced_fill_phase(5, 3, 520, three_rate, three_fills);
    forced_fill_phase(6, 4, 520, any_rate, any_fills);
    latency = latency_max[3];
    for (int phase = 4; phase <= 6; phase++) begin
      if (latency_max[phase] > latency) begin
        latency = latency_max[phase];
      end
    end
    $display("FIGURE one_partition_samples_per_cycle %0.3f", one_rate);
    $display("FIGURE two_partition_samples_per_cycle %0.3f", two_rate);
    $display("FIGURE three_partition_samples_per_cycle %0.3f", three_rate);
    $display("FIGURE forced_fill_samples_per_cycle %0.3f", any_rate);
    $display("FIGURE forced_fill_latency_max_cycles %0d", latency);
    $display("FIGURE one_partition_fills_per_cycle %0.3f", one_fills);
    $display("FIGURE two_partition_fills_per_cycle %0.3f", two_fills);
    $display("FIGURE three_partition_fills_per_cycle %0.3f", three_fills);
    $display("FIGURE forced_fill_fills_per_cycle %0.3f", any_fills);
  endtask

  // Waits for a core negedge at which both handshakes would complete at the
  // next edge, then pulls core_rst_n low just after it.
  task automatic assert_core_reset_in_traffic();
    int waited;
    waited = 0;
    @(negedge core_clk);
    while (!(req_valid && req_ready === 1'b1 && fill_valid && fill_ready === 1'b1)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("no cycle with both request and fill handshakes pending to reset in");
      end
    end
    #0.05 core_rst_n = 1'b0;
  endtask

  // Releases the core reset with a quad and four fills offered in the first
  // cycle after it ends.
  task automatic release_core_reset_with_access();
    logic [255:0] request;
    logic [255:0] sector;
    int first_cycle;
    @(negedge core_clk);
    first_cycle = core_cycle + 2;
    for (int p = 0; p < PARTITIONS; p++) begin
      sector = stimulus.sector(FORMAT_RGB9E5, STYLE_PLAIN);
      push_fill(p, 0, FORMAT_RGB9E5, sector, first_cycle);
      request[64 * p +: 64] = make_pixel(p != 3, FORMAT_RGB9E5, make_slot(0, 0), make_slot(1, 0), make_slot(4, 0), make_slot(5, 0), 8'(stimulus.next32()), 8'(stimulus.next32()));
    end
    push_request(request, first_cycle);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_drain();
    $display("core reset: first quad after the reset taken at cycle %0d, %0d cycles after the reset ended", last_request_cycle, last_request_cycle - first_cycle + 1);
  endtask

  // Every pixel reads four rows of one bank, so the pixel queues fill at a
  // quarter of the request rate, and fills that wait on those banks fill the
  // fill buffers. A credit left over from before a reset would let one entry
  // too many in. The rows written are read back afterwards.
  task automatic credit_burst();
    int bank [PARTITIONS];
    int rows [PARTITIONS][6];
    int first_quad;
    int row;
    int pick;
    logic [255:0] request;
    logic [9:0] slots [4];
    logic [9:0] swap;
    logic format;
    logic enabled_format;                // disabled pixels read nothing
    enabled_format = control_current[0] ? FORMAT_RGB9E5 : FORMAT_R11G11B10;
    for (int p = 0; p < PARTITIONS; p++) begin
      bank[p] = stimulus.below(BANKS);
    end
    first_quad = request_handshakes;
    for (int quad = 0; quad < 32; quad++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        row = stimulus.below(29);
        for (int t = 0; t < 4; t++) begin
          slots[t] = make_slot(bank[p], row + t);
        end
        for (int t = 3; t > 0; t--) begin
          pick = stimulus.below(t + 1);
          swap = slots[t];
          slots[t] = slots[pick];
          slots[pick] = swap;
        end
        request[64 * p +: 64] = make_pixel(1'b1, enabled_format, slots[0], slots[1], slots[2], slots[3], stimulus.fraction(), stimulus.fraction());
      end
      push_request(request, core_cycle + 2);
    end
    for (int fill = 0; fill < 6 * PARTITIONS; fill++) begin
      format = 1'(stimulus.below(2));
      rows[fill % PARTITIONS][fill / PARTITIONS] = stimulus.below(32);
      push_fill(fill % PARTITIONS, rows[fill % PARTITIONS][fill / PARTITIONS], format, stimulus.sector(format, STYLE_WILD), 0, first_quad + 4);
    end
    wait_drain(1000);

    // Read back all eight banks of every row written
    for (int fill = 0; fill < 6; fill++) begin
      for (int half = 0; half < 2; half++) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          request[64 * p +: 64] = make_pixel(1'b1, 1'(stimulus.below(2)), make_slot(4 * half, rows[p][fill]), make_slot(4 * half + 1, rows[p][fill]), make_slot(4 * half + 2, rows[p][fill]), make_slot(4 * half + 3, rows[p][fill]), stimulus.fraction(), stimulus.fraction());
        end
        push_request(request);
      end
    end
    wait_drain(1000);
  endtask

  // Pulls core_rst_n low across the given number of core edges, just after
  // a falling edge at which both handshakes will complete, and offers quads
  // and fills back to back from the next edge on, through the first cycle
  // after the pulse. Those taken before the ports fall are dropped, and the
  // first one offered while the ports are low must be taken once they rise.
  task automatic short_core_reset(input int cycles, input logic [31:0] control);
    logic [255:0] request;
    longint byte1_ps;
    logic [31:0] values [4];
    int first_cycle;
    int fall_edge;

    // Traffic under a control value other than the reset one, so that a quad
    // taken before the configuration copy has landed comes back wrong.
    change_control(control);
    ret_ready_percent = 85;
    for (int quad = 0; quad < 600; quad++) begin
      push_request(stimulus.quad(32, 90));
      if (stimulus.chance(30)) begin
        push_fill(stimulus.below(PARTITIONS), stimulus.below(32), 1'(stimulus.below(2)), stimulus.sector(1'(stimulus.below(2)), STYLE_WILD), core_cycle + 2 * quad);
      end
    end
    wait_cycles(100);
    snapshot_during_traffic();

    // PULSE
    assert_core_reset_in_traffic();
    clear_driver_queues();
    first_cycle = core_cycle + 2;
    for (int copy = 0; copy < 2; copy++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        push_fill(p, 0, FORMAT_RGB9E5, stimulus.sector(FORMAT_RGB9E5, STYLE_PLAIN), first_cycle);
      end
    end
    for (int quad = 0; quad < 6; quad++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        request[64 * p +: 64] = make_pixel(1'b1, 1'(stimulus.below(2)), make_slot(0, 0), make_slot(1, 0), make_slot(4, 0), make_slot(5, 0), 8'(stimulus.next32()), 8'(stimulus.next32()));
      end
      push_request(request, first_cycle);
    end
    repeat (cycles) @(negedge core_clk);
    #0.05 core_rst_n = 1'b1;
    wait_drain(1000);
    if (fill_rise_cycle <= reset_fall_cycle || request_rise_cycle <= reset_fall_cycle || first_quad_cycle != request_rise_cycle) begin
      fail("core reset: no quad was waiting when req_ready rose after the short pulse");
    end
    fall_edge = reset_late_fall ? 3 : 2;
    $display("core reset: %s pulse, ports fell at edge %0d of it, fill_ready low for %0d cycles and req_ready for %0d, first quad after it taken at cycle %0d, %0d cycles after the pulse ended, %0d quads and %0d fills taken before the ports fell and dropped",
             cycles == 1 ? "one-cycle" : (cycles == 2 ? "two-cycle" : $sformatf("%0d-cycle", cycles)), fall_edge, fill_rise_cycle - reset_fall_cycle - fall_edge, request_rise_cycle - reset_fall_cycle - fall_edge,
             first_quad_cycle, first_quad_cycle - reset_release_cycle + 1, quads_before_fall, fills_before_fall);

    // The ring keeps the control value and the snapshot
    ring_expect_register(REGISTER_CONTROL, control);
    for (int k = 0; k < 4; k++) begin
      ring_read(4'(REGISTER_REQUEST_STALLS + k), values[k], byte1_ps);
    end

    // The store is undefined after the reset: refill before reading.
    prefill(0, 32, STYLE_WILD, 2);
    for (int quad = 0; quad < 200; quad++) begin
      push_request(stimulus.quad(32, 90));
      if (stimulus.chance(30)) begin
        push_fill(stimulus.below(PARTITIONS), stimulus.below(32), 1'(stimulus.below(2)), stimulus.sector(1'(stimulus.below(2)), STYLE_WILD), core_cycle + 2 * quad);
      end
    end
    wait_drain(3000);
    ret_ready_percent = 100;
    credit_burst();
    credit_burst();
    check_counters_quiet();
  endtask

  task automatic test_core_reset();
    longint byte1_ps;
    logic [31:0] values [4];
    logic [255:0] request;
    start_run();
    change_control(32'h7);
    prefill(0, 32, STYLE_WILD, 2);
    ret_ready_percent = 85;
    for (int quad = 0; quad < 500; quad++) begin
      push_request(stimulus.quad(32, 90));
      if (stimulus.chance(30)) begin
        push_fill(stimulus.below(PARTITIONS), stimulus.below(32), 1'(stimulus.below(2)), stimulus.sector(1'(stimulus.below(2)), STYLE_WILD), core_cycle + 2 * quad);
      end
    end
    wait_cycles(150);
    snapshot_during_traffic();

    // RESET IN MID-TRAFFIC
    // The ring keeps its registers: the monitor compares the counter reads
    // with the snapshot taken above.
    assert_core_reset_in_traffic();
    clear_driver_queues();
    ring_expect_register(REGISTER_CONTROL, 32'h7);
    for (int k = 0; k < 4; k++) begin
      ring_read(4'(REGISTER_REQUEST_STALLS + k), values[k], byte1_ps);
    end
    wait_cycles(10);
    release_core_reset_with_access();
    ring_expect_register(REGISTER_CONTROL, 32'h7);

    // The store is undefined after the reset: refill before reading.
    prefill(0, 32, STYLE_WILD, 2);
    for (int quad = 0; quad < 300; quad++) begin
      push_request(stimulus.quad(32, 90));
    end
    wait_drain();
    check_counters_quiet();

    // RESET DURING A PARTLY WRITTEN FILL
    ret_ready_percent = 100;
    for (int quad = 0; quad < 200; quad++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        request[64 * p +: 64] = texture_pixel(4 * stimulus.below(4), 2 * stimulus.below(8), 16, 16, 1'b0, 8'd100, 8'd100);
      end
      push_request(request);
    end
    wait_cycles(30);
    push_fill(0, 3, FORMAT_RGB9E5, stimulus.sector(FORMAT_RGB9E5, STYLE_PLAIN));
    push_fill(1, 5, FORMAT_RGB9E5, stimulus.sector(FORMAT_RGB9E5, STYLE_PLAIN));
    wait_fills_done();
    wait_cycles(2);
    #0.1 core_rst_n = 1'b0;
    clear_driver_queues();
    wait_cycles(12);
    core_rst_n = 1'b1;
    wait_ready_after_reset();
    prefill(0, 32, STYLE_WILD, 2);
    for (int quad = 0; quad < 200; quad++) begin
      push_request(stimulus.quad(32, 90));
    end
    wait_drain();

    // SHORT PULSES
    short_core_reset(1, 32'h5);
    short_core_reset(2, 32'h6);
  endtask

  // A run of bytes cut by a ring reset; bytes after the release must be dropped.
  task automatic ring_reset_in_message();
    logic [7:0] bytes [14];
    bytes[0] = 8'd0;
    bytes[1] = ring_header(1'b0, COMMAND_WRITE, REGISTER_CONTROL);
    bytes[2] = 8'h04;
    for (int k = 3; k < 8; k++) begin
      bytes[k] = 8'd0;
    end
    // Bytes after the release look like a fresh read message
    bytes[8] = 8'd0;
    bytes[9] = ring_header(1'b0, COMMAND_READ, REGISTER_CONTROL);
    for (int k = 10; k < 14; k++) begin
      bytes[k] = 8'(stimulus.next32());
    end
    open_change(3'b011);
    for (int k = 0; k < 14; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[k];
      if (k == 3) begin
        ring_rst_n = 1'b0;
      end
      if (k == 8) begin
        ring_rst_n = 1'b1;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (3) @(negedge ring_clk);
  endtask

  // Ring reset ends with a write message starting in the first cycle.
  task automatic ring_reset_then_message();
    logic [7:0] bytes [6];
    bytes[0] = 8'd0;
    bytes[1] = ring_header(1'b0, COMMAND_WRITE, REGISTER_CONTROL);
    bytes[2] = 8'h05;
    for (int k = 3; k < 6; k++) begin
      bytes[k] = 8'd0;
    end
    open_change(3'b011);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (int k = 0; k < 6; k++) begin
      if (k > 0) begin
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b1;
      ring_in_data = bytes[k];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic test_ring_reset();
    start_run();
    prefill(0, 32, STYLE_WILD, 2);
    change_control(32'h6);
    request_percent = 90;
    for (int quad = 0; quad < 900; quad++) begin
      push_request(stimulus.quad(32, 90));
    end
    wait_cycles(100);

    // RESET IN THE MIDDLE OF A MESSAGE
    ring_reset_in_message();
    settle_change();
    ring_expect_register(REGISTER_CONTROL, 32'h3);
    ring_expect_register(REGISTER_BANK_CONFLICTS, 32'h0);
    ring_expect_register(REGISTER_REQUEST_STALLS, 32'h0);

    // RESET FOLLOWED AT ONCE BY A MESSAGE
    change_control(32'h5);
    ring_reset_then_message();
    settle_change();
    ring_expect_register(REGISTER_CONTROL, 32'h3);
    change_control(32'h2);
    wait_drain();
    change_control(32'h3);
  endtask

  task automatic test_ring_config();
    logic [31:0] value;
    longint byte1_ps;
    start_run();

    // EVERY REGISTER
    for (int register = 0; register < 16; register++) begin
      ring_read(4'(register), value, byte1_ps);
    end
    for (int register = 1; register < 16; register++) begin
      ring_write(4'(register), stimulus.next32());
      ring_read(4'(register), value, byte1_ps);
    end
    change_control(32'hFFFF_FFF8 | 32'h5);
    ring_expect_register(REGISTER_CONTROL, 32'h5);
    change_control(32'h3);

    // MESSAGES FOR OTHER NODES AND DONE MESSAGES
    for (int k = 0; k < 8; k++) begin
      ring_message(8'(k == 0 ? 1 : (k == 1 ? 255 : stimulus.between(1, 254))), 1'b0, 3'(stimulus.between(1, 3)), 4'(stimulus.below(2)), 32'h4);
      ring_message(8'(stimulus.below(256)), 1'b1, 3'(stimulus.between(1, 3)), 4'(stimulus.below(2)), 32'h4);
    end
    ring_expect_register(REGISTER_CONTROL, 32'h3);

    // MALFORMED RUNS AND OTHER COMMANDS
    ring_message(8'd0, 1'b0, COMMAND_WRITE, REGISTER_CONTROL, 32'h4, 5);
    ring_message(8'd0, 1'b0, COMMAND_WRITE, REGISTER_CONTROL, 32'h4, 7);
    ring_expect_register(REGISTER_STATUS, 32'h0);
    for (int command = 0; command < 8; command++) begin
      if (command < 1 || command > 3) begin
        ring_message(8'd0, 1'b0, 3'(command), REGISTER_CONTROL, 32'h4);
      end
    end
    ring_expect_register(REGISTER_CONTROL, 32'h3);
    ring_expect_register(REGISTER_STATUS, 32'h0);

    // FORMAT ENABLES AND NAN POLICY WHILE TRAFFIC RUNS
    prefill(0, 32, STYLE_WILD, 2);
    request_percent = 95;
    ret_ready_percent = 80;
    for (int step = 0; step < 8; step++) begin
      for (int quad = 0; quad < 120; quad++) begin
        push_request(stimulus.quad(32, 90));
      end
      wait_cycles(40);
      change_control(32'((step * 5 + 2) % 8));
    end
    wait_drain();
    change_control(32'h3);

    // STALL COUNTERS DURING TRAFFIC
    ret_ready_percent = 70;
    for (int quad = 0; quad < 600; quad++) begin
      push_request(stimulus.quad(32, 90));
      if (stimulus.chance(40)) begin
        push_fill(stimulus.below(PARTITIONS), stimulus.below(32), 1'(stimulus.below(2)), stimulus.sector(1'(stimulus.below(2)), STYLE_WILD));
      end
    end
    wait_cycles(200);
    snapshot_during_traffic();
    wait_cycles(100);
    snapshot_during_traffic();
    wait_drain();
    ret_ready_percent = 100;
  endtask

  task automatic test_inactive();
    logic [255:0] request;
    start_run();
    prefill(0, 16, STYLE_WILD, 2);
    for (int step = 0; step < 4; step++) begin
      for (int quad = 0; quad < 150; quad++) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          request[64 * p +: 64] = stimulus.pixel(16, 50);
          // Pixels that cannot be filtered may name rows that no fill has written.
          if (!reference::pixel_enabled(request[64 * p +: 64], control_current) && stimulus.chance(50)) begin
            for (int t = 0; t < 4; t++) begin
              request[64 * p + 2 + 10 * t + 6] = 1'b1;
            end
          end
        end
        push_request(request);
      end
      wait_drain();
      change_control(32'(step == 3 ? 3 : 3 - step - 1));
      if (step == 0) begin
        // Fills of a disabled format are still written
        for (int row = 16; row < 20; row++) begin
          for (int p = 0; p < PARTITIONS; p++) begin
            push_fill(p, row, FORMAT_RGB9E5, stimulus.sector(FORMAT_RGB9E5, STYLE_WILD));
          end
        end
        wait_fills_done();
      end
    end
    for (int quad = 0; quad < 100; quad++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        request[64 * p +: 64] = make_pixel(1'b1, FORMAT_RGB9E5, make_slot(stimulus.below(8), stimulus.between(16, 19)), make_slot(stimulus.below(8), stimulus.between(16, 19)), make_slot(stimulus.below(8), stimulus.between(16, 19)), make_slot(stimulus.below(8), stimulus.between(16, 19)), stimulus.fraction(), stimulus.fraction());
      end
      push_request(request);
    end
    wait_drain();
  endtask

  // RUN SELECTION
  logic [63:0] stimulus_seed;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus_seed = 64'h243F_6A88_85A3_08D3 ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int k = 0; k < test_name.len(); k++) begin
      stimulus_seed = next_state(stimulus_seed ^ 64'(test_name[k]));
    end
    stimulus = new(stimulus_seed);
    driver_state = next_state(stimulus_seed ^ 64'h1319_8A2E_0370_7344);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "accuracy": test_accuracy();
      "ordering": test_ordering();
      "conflict": test_conflict();
      "backpressure": test_backpressure();
      "forced_fills": test_forced_fills();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_config": test_ring_config();
      "inactive": test_inactive();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
