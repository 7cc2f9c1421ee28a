// Request port: input register, quad slot allocation, pixel credits and pixel drive.
module request_input
  import tfu_pkg::*;
(
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         logic_rst_n,
  input  logic         scan_en,

  // REQUEST PORT
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [255:0] req_data,

  // CONFIGURATION
  input  logic         cfg_valid,
  input  logic         cfg_apply_pending,
  output logic         pipe_empty,

  // PARTITIONS
  output logic [3:0]   pix_valid,
  output logic [255:0] pix_data,          // pixel p in [64p+63:64p]
  input  logic [3:0]   pix_credit,

  // RETURN BUFFER
  input  logic         slot_release,      // a quad was taken at the previous edge

  // STATUS
  output logic         stall_request
);

  logic         accept;
  logic         input_valid;
  logic [255:0] input_data;

  assign accept = req_valid & req_ready;

  // INPUT REGISTER
  // The data register loads at every edge and input_valid marks the edges
  // that took a transfer. A clock gate here would put the port's valid and
  // the ready on the gate's enable, which is clocked ahead of its registers
  // and leaves the port budget too little time.
  always_ff @(posedge clk) begin
    input_data <= req_data;
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= accept;
    end
  end

  // QUAD SLOT ALLOCATION
  logic [5:0] allocate_slot;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      allocate_slot <= 6'd0;
    end
    else if (input_valid) begin
      allocate_slot <= allocate_slot + 6'd1;
    end
  end

  // PIXEL DRIVE REGISTERS
  logic drive_clk;

  clock_gate u_drive_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (drive_clk)
  );

  always_ff @(posedge drive_clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      pix_data[64 * partition +: 64] <= {allocate_slot, input_data[64 * partition +: PIX_QUAD]};
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      pix_valid <= 4'b0000;
    end
    else begin
      pix_valid <= {PARTITIONS{input_valid}};
    end
  end

  // FREE QUAD SLOTS
  // Slots and pixel credits are counted down one edge after acceptance, from
  // input_valid, so that req_valid stays off the counters. The ready
  // looks through that delay and through a quad accepted at this edge.
  logic [6:0] free_slots;
  logic [6:0] slots_left;
  logic       slots_idle;
  logic       slots_taken;

  assign slots_left = free_slots - 7'(input_valid);
  assign slots_idle = slot_release | (slots_left != 7'd0);
  assign slots_taken = slot_release ? (slots_left != 7'd0) : (slots_left > 7'd1);

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      free_slots <= 7'(QUAD_SLOTS);
    end
    else begin
      free_slots <= slots_left + 7'(slot_release);
    end
  end

  // PIXEL CREDITS
  logic [3:0] credit_count [PARTITIONS];
  logic [3:0] credits_left [PARTITIONS];
  logic       credits_idle;
  logic       credits_taken;

  always_comb begin
    credits_idle = 1'b1;
    credits_taken = 1'b1;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      credits_left[partition] = credit_count[partition] - 4'(input_valid);
      credits_idle = credits_idle & (pix_credit[partition] | (credits_left[partition] != 4'd0));
      credits_taken = credits_taken & (pix_credit[partition] ? (credits_left[partition] != 4'd0) : (credits_left[partition] > 4'd1));
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (!logic_rst_n) begin
        credit_count[partition] <= 4'(PIXEL_QUEUE_DEPTH);
      end
      else begin
        credit_count[partition] <= credits_left[partition] + 4'(pix_credit[partition]);
      end
    end
  end

  // READY AND STALL
  logic taking_quads;
  logic ready_next;

  assign taking_quads = logic_rst_n & cfg_valid & !cfg_apply_pending;
  assign ready_next = taking_quads & (accept ? (slots_taken & credits_taken) : (slots_idle & credits_idle));

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      req_ready <= 1'b0;
    end
    else begin
      req_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      stall_request <= 1'b0;
    end
    else begin
      stall_request <= req_valid & !req_ready;
    end
  end

  // Every slot is back only once its quad has been taken at the return port.
  assign pipe_empty = !req_ready & !input_valid & (free_slots == 7'(QUAD_SLOTS));

endmodule
