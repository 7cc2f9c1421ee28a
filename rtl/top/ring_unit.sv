// Configuration ring unit: the ring node on ring_clk and its core_clk counterparts.
module ring_unit (
  input  logic       ring_clk,
  input  logic       ring_port_rst_n,
  input  logic       ring_logic_rst_n,
  input  logic       core_clk,
  input  logic       core_logic_rst_n,
  input  logic       scan_en,

  // RING PORT
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  // CONFIGURATION
  output logic [1:0] cfg_format_enable,
  output logic       cfg_nan_policy,
  output logic       cfg_valid,
  output logic       cfg_apply_pending,
  input  logic       pipe_empty,

  // STALL EVENTS
  input  logic       stall_request,
  input  logic       stall_fill,
  input  logic       stall_return,
  input  logic [2:0] conflict_count
);

  logic         session;
  logic         session_live;
  logic         config_request;
  logic [2:0]   config_hold;
  logic         config_ack;
  logic         config_needed;
  logic         snapshot_request;
  logic         snapshot_ack;
  logic [127:0] snapshot_hold;

  // RING CLOCK
  ring_node u_ring_node (
    .clk              (ring_clk),
    .port_rst_n       (ring_port_rst_n),
    .logic_rst_n      (ring_logic_rst_n),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .session          (session),
    .config_request   (config_request),
    .config_hold      (config_hold),
    .config_ack       (config_ack),
    .config_needed    (config_needed),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot_hold    (snapshot_hold)
  );

  // CORE CLOCK
  core_config u_core_config (
    .clk               (core_clk),
    .rst_n             (core_logic_rst_n),
    .session           (session),
    .session_live      (session_live),
    .config_request    (config_request),
    .config_hold       (config_hold),
    .config_ack        (config_ack),
    .config_needed     (config_needed),
    .cfg_format_enable (cfg_format_enable),
    .cfg_nan_policy    (cfg_nan_policy),
    .cfg_valid         (cfg_valid),
    .cfg_apply_pending (cfg_apply_pending),
    .pipe_empty        (pipe_empty)
  );

  stall_counters u_stall_counters (
    .clk              (core_clk),
    .rst_n            (core_logic_rst_n),
    .scan_en          (scan_en),
    .session_live     (session_live),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot_hold    (snapshot_hold),
    .stall_request    (stall_request),
    .stall_fill       (stall_fill),
    .stall_return     (stall_return),
    .conflict_count   (conflict_count)
  );

endmodule
