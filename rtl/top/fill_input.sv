// Fill port: input register, unpack lanes, broadcast register and fill credits.
module fill_input
  import tfu_pkg::*;
(
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         logic_rst_n,
  input  logic         scan_en,

  // FILL PORT
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic [1:0]   fill_partition,
  input  logic [6:0]   fill_row,
  input  logic         fill_format,

  // PARTITIONS
  output logic [3:0]   broadcast_valid,  // one per partition
  output logic [6:0]   broadcast_row,
  output logic [407:0] broadcast_texel,
  input  logic [3:0]   fill_credit,

  // STATUS
  output logic         stall_fill
);

  logic         accept;
  logic         input_valid;
  logic [255:0] input_data;
  logic [1:0]   input_partition;
  logic [6:0]   input_row;
  logic         input_format;
  logic [407:0] unpacked;
  logic         broadcast_clk;

  assign accept = fill_valid & fill_ready;

  // INPUT REGISTER
  // The data register loads at every edge and input_valid marks the edges
  // that took a transfer. A clock gate here would put the port's valid and
  // the ready on the gate's enable, which is clocked ahead of its registers
  // and leaves the port budget too little time.
  always_ff @(posedge clk) begin
    input_data <= fill_data;
    input_partition <= fill_partition;
    input_row <= fill_row;
    input_format <= fill_format;
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= accept;
    end
  end

  // UNPACK LANES
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_lane
    texel_unpack u_unpack (
      .format       (input_format),
      .packed_texel (input_data[32 * bank +: 32]),
      .texel        (unpacked[TEXEL_BITS * bank +: TEXEL_BITS])
    );
  end

  // BROADCAST REGISTER
  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_row <= input_row;
    broadcast_texel <= unpacked;
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (!logic_rst_n) begin
        broadcast_valid[partition] <= 1'b0;
      end
      else begin
        broadcast_valid[partition] <= input_valid & (input_partition == 2'(partition));
      end
    end
  end

  // FILL CREDITS
  // A credit is counted down one edge after acceptance, from the input
  // register, so that fill_valid and fill_partition stay off the counters.
  // The ready looks through that delay and through a sector accepted at this
  // edge.
  logic [2:0] credit_count [PARTITIONS];
  logic [2:0] credits_left [PARTITIONS];
  logic [3:0] enough_idle;
  logic [3:0] enough_taken;

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      credits_left[partition] = credit_count[partition] - 3'(input_valid & (input_partition == 2'(partition)));
      enough_idle[partition] = fill_credit[partition] | (credits_left[partition] != 3'd0);
      enough_taken[partition] = fill_credit[partition] ? (credits_left[partition] != 3'd0) : (credits_left[partition] > 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (!logic_rst_n) begin
        credit_count[partition] <= 3'(FILL_BUFFER_DEPTH);
      end
      else begin
        credit_count[partition] <= credits_left[partition] + 3'(fill_credit[partition]);
      end
    end
  end

  // READY AND STALL
  logic [3:0] ready_taken;
  logic       ready_idle;
  logic       ready_next;

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      ready_taken[partition] = enough_taken[partition];
      for (int other = 0; other < PARTITIONS; other++) begin
        if (other != partition) begin
          ready_taken[partition] = ready_taken[partition] & enough_idle[other];
        end
      end
    end
  end

  assign ready_idle = &enough_idle;
  assign ready_next = logic_rst_n & (accept ? ready_taken[fill_partition] : ready_idle);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fill_ready <= 1'b0;
    end
    else begin
      fill_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      stall_fill <= 1'b0;
    end
    else begin
      stall_fill <= fill_valid & !fill_ready;
    end
  end

endmodule
