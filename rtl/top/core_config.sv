// Core copy of the configuration, taken from the ring side and applied while the pipe is empty.
module core_config (
  input  logic       clk,
  input  logic       rst_n,

  // SESSION
  input  logic       session,             // ring_clk
  output logic       session_live,        // session as seen in this domain

  // CONFIGURATION CROSSING
  input  logic       config_request,      // ring_clk toggle
  input  logic [2:0] config_hold,         // ring_clk, held while the request is open
  output logic       config_ack,          // toggle
  output logic       config_needed,

  // PIPE
  output logic [1:0] cfg_format_enable,
  output logic       cfg_nan_policy,
  output logic       cfg_valid,
  output logic       cfg_apply_pending,
  input  logic       pipe_empty
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    WAIT,
    ACKNOWLEDGE
  } state_t;

  logic request_sync;

  // SYNCHRONIZERS
  sync_2ff u_session_sync (
    .clk (clk),
    .d   (session),
    .q   (session_live)
  );

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (request_sync)
  );

  // TRANSFER
  state_t     state;
  logic       take;
  logic [2:0] received;
  logic [2:0] in_force;

  assign take = (state == IDLE) & (request_sync != config_ack);

  always_ff @(posedge clk) begin
    if (!rst_n | !session_live) begin
      state <= IDLE;
    end
    else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (cfg_valid & (received == in_force)) begin
            state <= ACKNOWLEDGE;
          end
          else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (pipe_empty) begin
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      received <= config_hold;
    end
  end

  // The acknowledge toggle is cleared only while the session is down, which
  // also gives it its value after power-up, and never by a core reset. A
  // transfer open at a core reset is then taken again afterwards, and the
  // ring side never sees a toggle that no transfer caused.
  always_ff @(posedge clk) begin
    if (!session_live) begin
      config_ack <= 1'b0;
    end
    else if (rst_n & (state == ACKNOWLEDGE)) begin
      config_ack <= !config_ack;
    end
  end

  // APPLY
  // config_needed falls at the apply edge and the acknowledge follows one
  // edge later, so the ring side never sends a copy that nobody asked for.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_force <= 3'd0;
      cfg_valid <= 1'b0;
      config_needed <= 1'b1;
    end
    else if ((state == WAIT) & pipe_empty & session_live) begin
      in_force <= received;
      cfg_valid <= 1'b1;
      config_needed <= 1'b0;
    end
  end

  assign cfg_format_enable = in_force[1:0];
  assign cfg_nan_policy = in_force[2];
  assign cfg_apply_pending = (state == WAIT);

endmodule
