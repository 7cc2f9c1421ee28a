// Stall and bank conflict counters, and the core side of the snapshot crossing.
module stall_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SNAPSHOT CROSSING
  input  logic         session_live,
  input  logic         snapshot_request,   // ring_clk toggle
  output logic         snapshot_ack,       // toggle
  output logic [127:0] snapshot_hold,      // request, fill, return, conflict from bit 0

  // EVENTS
  input  logic         stall_request,
  input  logic         stall_fill,
  input  logic         stall_return,
  input  logic [2:0]   conflict_count
);

  logic [31:0] request_stalls;
  logic [31:0] fill_stalls;
  logic [31:0] return_stalls;
  logic [31:0] bank_conflicts;

  // EVENT REGISTERS
  // The events come from across the top, so they are registered here and the
  // 32-bit adders start from local flops.
  logic       request_event;
  logic       fill_event;
  logic       return_event;
  logic [2:0] conflict_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_event <= 1'b0;
      fill_event <= 1'b0;
      return_event <= 1'b0;
      conflict_event <= 3'd0;
    end
    else begin
      request_event <= stall_request;
      fill_event <= stall_fill;
      return_event <= stall_return;
      conflict_event <= conflict_count;
    end
  end

  // COUNTERS
  stall_counter u_request_stalls (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment ({2'd0, request_event}),
    .count     (request_stalls)
  );

  stall_counter u_fill_stalls (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment ({2'd0, fill_event}),
    .count     (fill_stalls)
  );

  stall_counter u_return_stalls (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment ({2'd0, return_event}),
    .count     (return_stalls)
  );

  stall_counter u_bank_conflicts (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (conflict_event),
    .count     (bank_conflicts)
  );

  // SNAPSHOT ANSWER
  // The answer does not wait for the end of a core reset, so that a request
  // open at a core reset is answered with the cleared counts and the ring
  // side is never left waiting. As with the configuration, the acknowledge
  // is cleared only while the session is down.
  logic request_sync;
  logic answer;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (request_sync)
  );

  assign answer = session_live & (request_sync != snapshot_ack);

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    snapshot_hold <= {bank_conflicts, return_stalls, fill_stalls, request_stalls};
  end

  always_ff @(posedge clk) begin
    if (!session_live) begin
      snapshot_ack <= 1'b0;
    end
    else if (answer) begin
      snapshot_ack <= !snapshot_ack;
    end
  end

endmodule
