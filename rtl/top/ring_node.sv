// Ring node: message handling, the ring registers and the ring side of both crossings.
module ring_node (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         logic_rst_n,
  input  logic         scan_en,

  // RING PORT
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // SESSION
  output logic         session,

  // CONFIGURATION CROSSING
  output logic         config_request,     // toggle
  output logic [2:0]   config_hold,
  input  logic         config_ack,         // core_clk toggle
  input  logic         config_needed,      // core_clk

  // SNAPSHOT CROSSING
  output logic         snapshot_request,   // toggle
  input  logic         snapshot_ack,       // core_clk toggle
  input  logic [127:0] snapshot_hold       // core_clk, held from the acknowledge on
);

  localparam logic [2:0] COMMAND_WRITE = 3'd1;
  localparam logic [2:0] COMMAND_READ = 3'd2;
  localparam logic [2:0] COMMAND_SNAPSHOT = 3'd3;
  localparam logic [2:0] CONTROL_RESET = 3'b011;
  localparam logic [2:0] SESSION_HOLDOFF = 3'd4;

  logic ack_sync;
  logic needed_sync;
  logic snapshot_ack_sync;

  // SYNCHRONIZERS
  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (config_ack),
    .q   (ack_sync)
  );

  sync_2ff u_needed_sync (
    .clk (clk),
    .d   (config_needed),
    .q   (needed_sync)
  );

  sync_2ff u_snapshot_ack_sync (
    .clk (clk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  // RUN TRACKING
  logic       armed;                       // a valid-low cycle seen since reset
  logic [2:0] position;                    // bytes so far in this run, stops at 7
  logic       byte_valid;
  logic       run_complete;
  logic       hop_zero;
  logic       addressed;
  logic       target;
  logic [2:0] command;
  logic [3:0] register_index;

  assign byte_valid = ring_in_valid & armed & logic_rst_n;
  assign run_complete = !ring_in_valid & armed & (position == 3'd6);
  assign addressed = byte_valid & (position == 3'd1) & !ring_in_data[7] & hop_zero;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      armed <= 1'b0;
    end
    else if (!ring_in_valid) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      position <= 3'd0;
    end
    else if (!ring_in_valid) begin
      position <= 3'd0;
    end
    else if (position != 3'd7) begin
      position <= position + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (position == 3'd0) begin
      hop_zero <= (ring_in_data == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      target <= 1'b0;
    end
    else if (byte_valid & (position == 3'd1)) begin
      target <= addressed;
    end
  end

  always_ff @(posedge clk) begin
    if (addressed) begin
      command <= ring_in_data[6:4];
      register_index <= ring_in_data[3:0];
    end
  end

  // COMMANDS
  logic       read_command;
  logic       snapshot_command;
  logic       read_data_byte;
  logic       write_commit;
  logic [2:0] write_bits;

  assign read_command = addressed & (ring_in_data[6:4] == COMMAND_READ);
  assign snapshot_command = addressed & (ring_in_data[6:4] == COMMAND_SNAPSHOT);
  assign read_data_byte = target & (command == COMMAND_READ) & (position >= 3'd2) & (position <= 3'd5);
  assign write_commit = run_complete & target & (command == COMMAND_WRITE) & (register_index == 4'd0);

  always_ff @(posedge clk) begin
    if (byte_valid & (position == 3'd2)) begin
      write_bits <= ring_in_data[2:0];
    end
  end

  // REGISTER READ
  logic [2:0]   control;
  logic         config_pending;
  logic         snapshot_ready;
  logic [127:0] counter_registers;         // request, fill, return, conflict from bit 0
  logic [31:0]  register_value;
  logic [31:0]  read_word;

  always_comb begin
    case (ring_in_data[3:0])
      4'd0: register_value = {29'd0, control};
      4'd1: register_value = {30'd0, config_pending, snapshot_ready};
      4'd4: register_value = counter_registers[31:0];
      4'd5: register_value = counter_registers[63:32];
      4'd6: register_value = counter_registers[95:64];
      4'd7: register_value = counter_registers[127:96];
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_command) begin
      read_word <= register_value;
    end
    else if (byte_valid & read_data_byte) begin
      read_word <= {8'd0, read_word[31:8]};
    end
  end

  // OUTGOING BYTE
  // The hop count leaves before the done bit arrives, so it is decremented
  // whenever it is not zero.
  logic [7:0] out_byte;
  logic       out_valid;

  always_comb begin
    out_byte = ring_in_data;
    if (position == 3'd0) begin
      if (ring_in_data != 8'd0) begin
        out_byte = ring_in_data - 8'd1;
      end
    end
    else if (addressed) begin
      out_byte = ring_in_data | 8'h80;
    end
    else if (read_data_byte) begin
      out_byte = read_word[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= byte_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= out_byte;
  end

  // The synchronized reset also gates the pin, so that ring_out_valid falls
  // just after the edge at which the reset leaves the synchronizer.
  assign ring_out_valid = out_valid & port_rst_n;

  // SESSION
  // After a reset the session stays down for SESSION_HOLDOFF cycles. In that
  // time the core side sees it down and clears its toggles, and the cleared
  // toggles pass the synchronizers here, provided core_clk runs at least
  // twice as fast as ring_clk. Both ends then start from zero.
  logic [2:0] holdoff_count;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      holdoff_count <= 3'd0;
    end
    else if (holdoff_count != SESSION_HOLDOFF) begin
      holdoff_count <= holdoff_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      session <= 1'b0;
    end
    else if (holdoff_count == SESSION_HOLDOFF) begin
      session <= 1'b1;
    end
  end

  // CONFIGURATION SEND
  logic config_unsent;
  logic config_outstanding;
  logic config_send;

  assign config_outstanding = config_request ^ ack_sync;
  assign config_send = session & !config_outstanding & (config_unsent | needed_sync) & !write_commit;
  assign config_pending = config_unsent | config_outstanding | needed_sync;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      control <= CONTROL_RESET;
      config_unsent <= 1'b1;
    end
    else if (write_commit) begin
      control <= write_bits;
      config_unsent <= 1'b1;
    end
    else if (config_send) begin
      config_unsent <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      config_request <= 1'b0;
    end
    else if (config_send) begin
      config_request <= !config_request;
    end
  end

  always_ff @(posedge clk) begin
    if (config_send) begin
      config_hold <= control;
    end
  end

  // SNAPSHOT
  logic snapshot_waiting;
  logic snapshot_due;
  logic snapshot_outstanding;
  logic snapshot_issue;
  logic snapshot_land;

  assign snapshot_outstanding = snapshot_request ^ snapshot_ack_sync;
  assign snapshot_issue = session & !snapshot_waiting & snapshot_due & !snapshot_outstanding;
  assign snapshot_land = session & snapshot_waiting & !snapshot_outstanding;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      snapshot_request <= 1'b0;
    end
    else if (snapshot_issue) begin
      snapshot_request <= !snapshot_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      snapshot_waiting <= 1'b0;
      snapshot_due <= 1'b0;
      snapshot_ready <= 1'b0;
    end
    else begin
      if (snapshot_issue) begin
        snapshot_waiting <= 1'b1;
      end
      else if (snapshot_land) begin
        snapshot_waiting <= 1'b0;
      end

      if (snapshot_command) begin
        snapshot_due <= 1'b1;
      end
      else if (snapshot_issue) begin
        snapshot_due <= 1'b0;
      end

      // A command that arrives while a copy is under way clears the flag and
      // sends a fresh request once that copy has landed.
      if (snapshot_command) begin
        snapshot_ready <= 1'b0;
      end
      else if (snapshot_land) begin
        snapshot_ready <= !snapshot_due;
      end
    end
  end

  logic counter_clk;

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (snapshot_land | !logic_rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!logic_rst_n) begin
      counter_registers <= 128'd0;
    end
    else begin
      counter_registers <= snapshot_hold;
    end
  end

endmodule
