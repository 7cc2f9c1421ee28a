// Reset synchronizers of both clock domains, with the bypass for test mode.
module reset_control (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,        // pin, asynchronous
  input  logic ring_rst_n,        // pin, asynchronous
  input  logic scan_mode,
  output logic core_port_rst_n,
  output logic core_logic_rst_n,
  output logic ring_port_rst_n,
  output logic ring_logic_rst_n
);

  logic core_sync_rst_n;
  logic core_late_rst_n;
  logic ring_sync_rst_n;
  logic ring_late_rst_n;

  // CORE DOMAIN
  // The pin is the data input of the synchronizer, so assertion is timed to
  // core_clk as well as release.
  sync_2ff u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_sync_rst_n)
  );

  // The logic reset lasts at least four cycles, however short the pulse that
  // the synchronizer catches.
  // The partitions take it two edges later through their own registers, and
  // their last credits and results must fall while the top is still in reset.
  // A reset of four cycles or more ends one cycle after the synchronizer
  // output.
  logic [3:0] core_history;              // synchronizer output at the last four edges

  always_ff @(posedge core_clk) begin
    core_history <= {core_history[2:0], core_sync_rst_n};
    core_late_rst_n <= core_sync_rst_n & (core_late_rst_n || core_history == 4'b0000 || core_history == 4'b1111);
  end

  assign core_port_rst_n = scan_mode ? core_rst_n : core_sync_rst_n;
  assign core_logic_rst_n = scan_mode ? core_rst_n : core_late_rst_n;

  // RING DOMAIN
  sync_2ff u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_sync_rst_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_late_rst_n <= ring_sync_rst_n;
  end

  assign ring_port_rst_n = scan_mode ? ring_rst_n : ring_sync_rst_n;
  assign ring_logic_rst_n = scan_mode ? ring_rst_n : ring_late_rst_n;

endmodule
