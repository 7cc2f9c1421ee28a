`timescale 1ns/1ps

// Directed test of the port and ring boundaries of the core and ring resets.
module reset_boundaries_tb;

  localparam realtime CORE_PERIOD = 0.909;
  localparam realtime RING_PERIOD = 4.0;
  localparam realtime PENDING_BOUND = 5 * CORE_PERIOD + 3 * RING_PERIOD;   // config_pending set after core_rst_n falls
  localparam realtime WATCHDOG = 20000.0;

  localparam logic [2:0] COMMAND_WRITE = 3'd1;
  localparam logic [2:0] COMMAND_READ = 3'd2;
  localparam logic [2:0] COMMAND_SNAPSHOT = 3'd3;
  localparam logic [3:0] REGISTER_CONTROL = 4'd0;
  localparam logic [3:0] REGISTER_STATUS = 4'd1;
  localparam logic [3:0] REGISTER_RETURN_STALLS = 4'd6;
  localparam logic [31:0] CONTROL_RESET = 32'h3;
  localparam logic [31:0] CONTROL_WRITTEN = 32'h5;                         // RGB9E5 only, NaN read as zero

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // PORTS
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic         fill_ready;
  logic         ret_valid;
  logic [255:0] ret_data;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 8'd0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [75:0]  scan_out;

  // Every pixel is inactive, so a quad needs no texel and returns zero.
  texture_filter dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (256'd0),
    .fill_valid     (1'b0),
    .fill_ready     (fill_ready),
    .fill_data      (256'd0),
    .fill_partition (2'd0),
    .fill_row       (7'd0),
    .fill_format    (1'b0),
    .ret_valid      (ret_valid),
    .ret_ready      (1'b0),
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

  // PROBES
  wire config_pending = dut.u_ring_unit.u_ring_node.config_pending;
  realtime pending_rise_time;

  always @(posedge config_pending) begin
    pending_rise_time = $realtime;
  end

  // CHECKS
  int checks = 0;
  int failures = 0;
  string waiting_for = "the start";

  task automatic check(input bit ok, input string what);
    checks++;
    if (ok) begin
      $display("reset_boundaries: pass %s", what);
    end
    else begin
      failures++;
      $error("reset_boundaries: FAIL %s", what);
    end
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("reset_boundaries: PASS, %0d checks", checks);
    end
    else begin
      $display("reset_boundaries: FAIL, %0d of %0d checks", failures, checks);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG);
    check(1'b0, $sformatf("watchdog at %.0f ns, waiting for %s", $realtime, waiting_for));
    finish_run();
  end

  // RING MASTER
  // Ring inputs change at the falling edge, away from the edge that samples
  // them, and outgoing bytes are taken at the falling edge too.
  logic [7:0] ring_bytes [$];
  realtime    byte1_time;

  always @(negedge ring_clk) begin
    if (ring_out_valid !== 1'b0) begin
      ring_bytes.push_back(ring_out_data);
    end
  end

  task automatic ring_send(input logic [2:0] command, input logic [3:0] register, input logic [31:0] data);
    logic [7:0] message [6];
    message = '{8'd0, {1'b0, command, register}, data[7:0], data[15:8], data[23:16], data[31:24]};
    for (int k = 0; k < 6; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = message[k];
      if (k == 1) begin
        byte1_time = $realtime + RING_PERIOD / 2.0;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  endtask

  // A reply that does not come back whole, marked done, reads as unknown.
  task automatic ring_read(input logic [3:0] register, output logic [31:0] value);
    ring_bytes.delete();
    ring_send(COMMAND_READ, register, 32'd0);
    @(negedge ring_clk);
    value = 'x;
    if (ring_bytes.size() == 6 && ring_bytes[0] === 8'd0 && ring_bytes[1] === {1'b1, COMMAND_READ, register}) begin
      value = {ring_bytes[5], ring_bytes[4], ring_bytes[3], ring_bytes[2]};
    end
  endtask

  task automatic poll_status(input int bit_index, input logic level);
    logic [31:0] value;
    waiting_for = $sformatf("status[%0d] at %0d", bit_index, level);
    do begin
      ring_read(REGISTER_STATUS, value);
    end while (value[bit_index] !== level);
  endtask

  // REQUESTS
  // req_ready changes only just after an edge, so its level at the falling
  // edge is the one that the next edge samples.
  task automatic send_quad();
    waiting_for = "req_ready for a quad";
    @(negedge core_clk);
    req_valid = 1'b1;
    while (req_ready !== 1'b1) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    req_valid = 1'b0;
    waiting_for = "ret_valid of the quad";
    wait (ret_valid === 1'b1);
  endtask

  // CORE RESET
  // core_rst_n falls 0.4 ns before core edge 1. For a late resolution the
  // first synchronizer stage is forced high across edge 1, which a zero-delay
  // simulation cannot otherwise produce.
  task automatic core_reset(input bit late, input logic [31:0] return_stalls);
    string       name;
    int          fall_edge;
    int          port_fall [3];
    realtime     fall_time;
    realtime     release_time;
    realtime     ready_time;
    logic [31:0] value;
    int          pending_fall_edge;
    int          pending_edge;
    logic        pending_at_ready;
    string       pending_text;

    name = late ? "core reset, late resolution" : "core reset";
    fall_edge = late ? 4 : 3;
    port_fall = '{0, 0, 0};

    @(posedge core_clk);
    #(CORE_PERIOD - 0.4);
    core_rst_n = 1'b0;
    fall_time = $realtime;
    pending_rise_time = 0.0;
    if (late) begin
      force dut.u_reset_control.u_core_sync.stage1 = 1'b1;
    end

    // The core clears its copy one edge after the ports fall, when the logic
    // reset takes effect, and config_pending follows at the second ring edge
    // after that, through the ring side's two-stage synchronizer.
    fork
      begin
        repeat (fall_edge + 1) @(posedge core_clk);
        pending_edge = 0;
        while (config_pending !== 1'b1 && pending_edge < 4) begin
          @(posedge ring_clk);
          pending_edge++;
          @(negedge ring_clk);
        end
      end
      begin
        for (int edge_count = 1; edge_count <= 6; edge_count++) begin
          @(negedge core_clk);
          if (late && edge_count == 1) begin
            release dut.u_reset_control.u_core_sync.stage1;
          end
          if (req_ready === 1'b0 && port_fall[0] == 0) port_fall[0] = edge_count;
          if (fill_ready === 1'b0 && port_fall[1] == 0) port_fall[1] = edge_count;
          if (ret_valid === 1'b0 && port_fall[2] == 0) port_fall[2] = edge_count;
        end
      end
      begin
        do begin
          @(negedge ring_clk);
        end while ($realtime + 2.5 * RING_PERIOD < fall_time + PENDING_BOUND);
        ring_read(REGISTER_STATUS, value);
      end
    join

    // Port fall
    check(port_fall[0] == fall_edge && port_fall[1] == fall_edge && port_fall[2] == fall_edge,
      $sformatf("%s: req_ready, fill_ready, ret_valid fall at core edges %0d, %0d, %0d, expected %0d (0: still high at edge 6)",
        name, port_fall[0], port_fall[1], port_fall[2], fall_edge));

    // Status during the reset
    pending_text = pending_rise_time > fall_time ? $sformatf("set %.3f ns after the fall", pending_rise_time - fall_time) : "not set";
    check(value === 32'h3 && pending_rise_time > fall_time && pending_rise_time - fall_time <= PENDING_BOUND,
      $sformatf("%s: config_pending %s, bound %.3f ns, status %h at the first ring edge after the bound (%.3f ns)",
        name, pending_text, PENDING_BOUND, value, byte1_time - fall_time));
    check(pending_edge == 2, $sformatf("%s: config_pending set at ring edge %0d after core edge %0d, expected 2 (4: not set)",
      name, pending_edge, fall_edge + 1));

    ring_read(REGISTER_CONTROL, value);
    check(value === CONTROL_WRITTEN, $sformatf("%s: control reads %h, expected %h", name, value, CONTROL_WRITTEN));
    ring_read(REGISTER_RETURN_STALLS, value);
    check(value === return_stalls, $sformatf("%s: return_stalls reads %0d, expected %0d", name, value, return_stalls));

    // Release
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_time = $realtime;
    waiting_for = $sformatf("req_ready after the %s", name);
    @(posedge req_ready);
    ready_time = $realtime;
    pending_at_ready = config_pending;
    pending_fall_edge = 0;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
      if (config_pending === 1'b0 && pending_fall_edge == 0) pending_fall_edge = edge_count;
    end
    check(pending_at_ready === 1'b1 && (pending_fall_edge == 2 || pending_fall_edge == 3),
      $sformatf("%s: req_ready rises %.3f ns after the release, config_pending falls at ring edge %0d after it, expected 2 or 3",
        name, ready_time - release_time, pending_fall_edge));

    ring_read(REGISTER_STATUS, value);
    check(value === 32'h1, $sformatf("%s: status reads %h after req_ready, expected 00000001", name, value));
  endtask

  // RING RESET
  // ring_rst_n rises 1 ns before ring edge 1. For a late resolution the first
  // synchronizer stage is forced low across edge 1. The message is a write of
  // control, with ring_in_valid low at every edge before it.
  task automatic ring_release(input bit late, input int start_edge, input bit taken);
    logic [31:0] value;
    int          passed;
    bit          marked;
    logic [31:0] expected;
    string       name;

    name = $sformatf("ring release%s, message at edge %0d", late ? " with late resolution" : "", start_edge);
    expected = taken ? CONTROL_WRITTEN : CONTROL_RESET;

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    #(RING_PERIOD / 2.0 - 1.0);
    ring_rst_n = 1'b1;
    if (late) begin
      force dut.u_reset_control.u_ring_sync.stage1 = 1'b0;
    end
    ring_bytes.delete();

    @(negedge ring_clk);
    if (late) begin
      release dut.u_reset_control.u_ring_sync.stage1;
    end
    repeat (start_edge - 3) @(negedge ring_clk);
    ring_send(COMMAND_WRITE, REGISTER_CONTROL, CONTROL_WRITTEN);
    repeat (2) @(negedge ring_clk);
    passed = ring_bytes.size();
    marked = passed == 6 && ring_bytes[1] === {1'b1, COMMAND_WRITE, REGISTER_CONTROL};

    ring_read(REGISTER_CONTROL, value);
    check(value === expected && (taken ? marked : passed == 0),
      $sformatf("%s: %0d bytes passed on, control %h, expected %s", name, passed, value, taken ? "taken" : "dropped"));
  endtask

  // RING RESET IN A MESSAGE
  // ring_rst_n falls 2 ns before the edge that samples byte 2 of a write of
  // control and rises after held_edges ring edges. Held over one edge, the
  // reset still goes through the synchronizer, but the node logic is in reset
  // for one cycle only, after the synchronizer output has risen again.
  task automatic ring_cut(input int held_edges, input bit late);
    string       name;
    int          fall_edge;
    int          expected_fall;
    int          passed;
    logic [31:0] value;

    name = $sformatf("ring reset in a message, held %0d edge%s%s", held_edges, held_edges == 1 ? "" : "s",
      late ? ", late resolution" : "");
    expected_fall = late ? 3 : 2;
    fall_edge = 0;
    ring_bytes.delete();

    fork
      ring_send(COMMAND_WRITE, REGISTER_CONTROL, CONTROL_WRITTEN);
      begin
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        if (late) begin
          force dut.u_reset_control.u_ring_sync.stage1 = 1'b1;
        end
        for (int edge_count = 1; edge_count <= 6; edge_count++) begin
          @(negedge ring_clk);
          if (late && edge_count == 1) begin
            release dut.u_reset_control.u_ring_sync.stage1;
          end
          if (edge_count == held_edges) begin
            ring_rst_n = 1'b1;
          end
          if (ring_out_valid === 1'b0 && fall_edge == 0) fall_edge = edge_count;
        end
      end
    join
    repeat (3) @(negedge ring_clk);
    passed = ring_bytes.size();

    // Only the bytes sampled before the fall edge go out.
    check(fall_edge == expected_fall, $sformatf("%s: ring_out_valid falls at ring edge %0d, expected %0d",
      name, fall_edge, expected_fall));
    ring_read(REGISTER_CONTROL, value);
    check(passed == expected_fall + 1 && value === CONTROL_RESET,
      $sformatf("%s: %0d bytes passed on, expected %0d, control %h, expected %h",
        name, passed, expected_fall + 1, value, CONTROL_RESET));
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] return_stalls;

    // Start
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    core_rst_n = 1'b1;
    waiting_for = "the ports after the start";
    wait (req_ready === 1'b1 && fill_ready === 1'b1);

    // Written control, a quad held at the return port, a snapshot
    ring_send(COMMAND_WRITE, REGISTER_CONTROL, CONTROL_WRITTEN);
    poll_status(1, 1'b0);
    send_quad();
    repeat (20) @(posedge core_clk);
    ring_send(COMMAND_SNAPSHOT, REGISTER_CONTROL, 32'd0);
    poll_status(0, 1'b1);
    ring_read(REGISTER_RETURN_STALLS, return_stalls);
    check(return_stalls > 0 && !$isunknown(return_stalls),
      $sformatf("return_stalls snapshot before the core resets: %0d", return_stalls));

    // Core reset alone
    core_reset(1'b0, return_stalls);
    send_quad();
    core_reset(1'b1, return_stalls);

    // Ring reset alone
    ring_release(1'b0, 4, 1'b0);
    ring_release(1'b0, 5, 1'b1);
    ring_release(1'b0, 6, 1'b1);
    ring_release(1'b1, 5, 1'b0);
    ring_release(1'b1, 6, 1'b1);
    ring_release(1'b1, 7, 1'b1);
    ring_cut(4, 1'b0);
    ring_cut(4, 1'b1);
    ring_cut(1, 1'b0);
    finish_run();
  end

endmodule
