// Return buffer: result staging, four return SRAMs, completion flags and the return port.
module return_buffer
  import tfu_pkg::*;
(
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         logic_rst_n,
  input  logic         scan_en,

  // PARTITIONS
  input  logic [3:0]   res_valid,
  input  logic [23:0]  res_quad,          // partition p in [6p+5:6p]
  input  logic [255:0] res_data,          // partition p in [64p+63:64p]

  // RETURN PORT
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [255:0] ret_data,

  // REQUEST INPUT AND STATUS
  output logic         slot_release,
  output logic         stall_return
);

  // STAGING REGISTERS
  logic [3:0]  stage_valid;
  logic [5:0]  stage_quad [PARTITIONS];
  logic [63:0] stage_data [PARTITIONS];

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      stage_valid <= 4'b0000;
    end
    else begin
      stage_valid <= res_valid;
    end
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_stage
    logic        stage_clk;
    logic [5:0]  quad;
    logic [47:0] color;
    logic        alpha_one;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (res_valid[partition]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      quad <= res_quad[6 * partition +: 6];
      color <= res_data[64 * partition +: 48];
      alpha_one <= res_data[64 * partition + 58];
    end

    // Alpha is either 1.0 or zero, so only one of its bits is staged. The
    // other alpha bits of res_data are constant and have no timing arc.
    assign stage_quad[partition] = quad;
    assign stage_data[partition] = {alpha_one ? FP16_ONE : 16'h0000, color};
  end

  // HEAD POINTER
  logic [5:0] head;
  logic [5:0] next_head;
  logic       commit;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      head <= 6'd0;
      next_head <= 6'd1;
    end
    else if (commit) begin
      head <= next_head;
      next_head <= next_head + 6'd1;
    end
  end

  // RETURN SRAMS
  // The head is read whenever it is complete, and the read counts only when
  // commit is also high. A read that does not count is repeated at the next
  // edge, which keeps ret_ready off the SRAM read enable.
  logic         head_complete;
  logic [255:0] read_data;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_ram
    return_ram u_ram (
      .clk           (clk),
      .write         (stage_valid[partition]),
      .write_address (stage_quad[partition]),
      .write_data    (stage_data[partition]),
      .read          (head_complete),
      .read_address  (head),
      .read_data     (read_data[64 * partition +: 64])
    );
  end

  // COMPLETION FLAGS
  // head_done mirrors the flags of the head slot, including flags set at this
  // edge, so that head_complete comes straight from four registers. Only the
  // group of next_head passes the 64-way multiplexer, one cycle ahead.
  logic [63:0] done [PARTITIONS];
  logic [3:0]  head_done;
  logic        read_pending;
  logic [5:0]  read_slot;

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int slot = 0; slot < QUAD_SLOTS; slot++) begin
        if (!logic_rst_n) begin
          done[partition][slot] <= 1'b0;
        end
        else if (stage_valid[partition] & (stage_quad[partition] == 6'(slot))) begin
          done[partition][slot] <= 1'b1;
        end
        else if (read_pending & (read_slot == 6'(slot))) begin
          done[partition][slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (!logic_rst_n) begin
        head_done[partition] <= 1'b0;
      end
      else if (commit) begin
        head_done[partition] <= done[partition][next_head] | (stage_valid[partition] & (stage_quad[partition] == next_head));
      end
      else begin
        head_done[partition] <= head_done[partition] | (stage_valid[partition] & (stage_quad[partition] == head));
      end
    end
  end

  assign head_complete = &head_done;

  // OUTPUT REGISTER AND SKID
  // The output register, the skid entry and the read in flight hold at most
  // two quads. A read commits when that still holds after this edge,
  // counting a quad taken at this edge. ret_ready arrives late, so it enters
  // commit through a single gate.
  logic       skid_valid;
  logic [1:0] occupancy;
  logic       commit_now;
  logic       commit_on_take;
  logic       take;
  logic       output_free;
  logic       load_output;
  logic       load_skid;

  assign occupancy = 2'(ret_valid) + 2'(skid_valid) + 2'(read_pending);
  assign commit_now = head_complete & (occupancy < 2'd2);
  assign commit_on_take = head_complete & ret_valid & (occupancy == 2'd2);
  assign commit = commit_now | (commit_on_take & ret_ready);
  assign take = ret_valid & ret_ready;
  assign output_free = !ret_valid | ret_ready;
  assign load_output = output_free & (skid_valid | read_pending);
  assign load_skid = read_pending & !output_free;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      read_pending <= 1'b0;
    end
    else begin
      read_pending <= commit;
    end
  end

  // The head moves only at a commit, so read_slot holds the committed slot
  // while read_pending is high.
  always_ff @(posedge clk) begin
    read_slot <= head;
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      skid_valid <= 1'b0;
    end
    else begin
      skid_valid <= load_skid | (skid_valid & !output_free);
    end
  end

  // A core reset short enough to reach the port reset at one edge only leaves
  // the skid and the read in flight uncleared, so the logic reset also holds
  // ret_valid low.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ret_valid <= 1'b0;
    end
    else begin
      ret_valid <= logic_rst_n & (!output_free | skid_valid | read_pending);
    end
  end

  logic         skid_clk;
  logic         output_clk;
  logic [255:0] skid_data;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= read_data;
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      ret_data <= skid_data;
    end
    else begin
      ret_data <= read_data;
    end
  end

  // SLOT RELEASE AND STALL
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      slot_release <= 1'b0;
      stall_return <= 1'b0;
    end
    else begin
      slot_release <= take;
      stall_return <= ret_valid & !ret_ready;
    end
  end

endmodule
