// White-box clock gate probes and rules for tfu_tb.
//
// This file is not part of the sign-off bench, which sees the design only at
// its ports. make clock-gate-check builds tfu_tb with it, so that the bench's
// clock gate rules (specification, Clock gate enables) run against the
// enable at every gate's pin.

// CLOCK GATE PROBES AND RULES
// The probe sits in every kit clock gate and records its enable and test
// enable at the cell pins at each edge of its clock. The rule checkers sit in
// the modules that own the queue, fill buffer, crossbar, return, hold and ring
// counter gates, and give those gates' rules from the module's own state.
module clock_gate_probe (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  string key;

  initial begin
    key = tfu_tb_pkg::gate_key($sformatf("%m"), ".u_icg.u_gate_probe");
    tfu_tb_pkg::gate_probes_bound = 1'b1;
  end

  always @(posedge clk) begin
    tfu_tb_pkg::gate_enable[key] = enable;
    tfu_tb_pkg::gate_test_enable[key] = test_enable;
  end

endmodule

module pixel_queue_gate_rules
  import tfu_pkg::*;
(
  input logic                         clk,
  input logic                         reset_n,
  input logic                         pin_valid,
  input logic                         queue_leave,
  input logic [PIXEL_QUEUE_DEPTH-2:0] entry_valid   // the pin register is the queue's last place
);

  string scope;

  initial scope = tfu_tb_pkg::gate_key($sformatf("%m"), ".u_gate_rules");

  // Entries hold the queue from the head at 0, so a leaving head moves every
  // valid entry down one and the pin pixel lands on the first free entry.
  bit reset_seen = 1'b0;                 // rules start once the reset has acted

  always @(posedge clk) begin
    int held;
    int tail;
    held = $countones(entry_valid);
    tail = held - int'(queue_leave);
    if (reset_n === 1'b1) begin
      for (int i = 0; i < PIXEL_QUEUE_DEPTH - 1; i++) begin
        tfu_tb_pkg::gate_rule[$sformatf("%s.g_entry[%0d].u_clock_gate", scope, i)] = (queue_leave && i + 1 < held) || (pin_valid && i == tail);
      end
    end
  end

endmodule

module fill_buffer_gate_rules (
  input logic       clk,
  input logic       reset_n,
  input logic       pin_valid,
  input logic [3:0] entry_valid
);

  string scope;
  bit    reset_seen = 1'b0;               // rules start once the reset has acted

  initial scope = tfu_tb_pkg::gate_key($sformatf("%m"), ".u_gate_rules");

  always @(posedge clk) begin
    logic below_full;
    reset_seen |= reset_n === 1'b0;
    if (reset_seen && reset_n === 1'b1) begin
      below_full = 1'b1;
      for (int f = 0; f < 4; f++) begin
        tfu_tb_pkg::gate_rule[$sformatf("%s.g_entry[%0d].u_clock_gate", scope, f)] = pin_valid && !entry_valid[f] && below_full;
        below_full = below_full && entry_valid[f];
      end
    end
  end

endmodule

module bank_arbiter_gate_rules (
  input logic       clk,
  input logic       reset_n,
  input logic       grant,
  input logic       head_leave,
  input logic [3:0] slot_active
);

  string scope;
  bit    reset_seen = 1'b0;               // rules start once the reset has acted
  logic [3:0] granted = '0;              // slots granted at the last edge
  logic       left = 1'b0;               // the head pixel left at the last edge

  initial scope = tfu_tb_pkg::gate_key($sformatf("%m"), ".u_bank_arbiter.u_gate_rules");

  always @(posedge clk) begin
    reset_seen |= reset_n === 1'b0;
    if (reset_seen && reset_n === 1'b1) begin
      for (int s = 0; s < 4; s++) begin
        tfu_tb_pkg::gate_rule[$sformatf("%s.u_texel_crossbar.g_slot[%0d].u_clock_gate", scope, s)] = granted[s];
      end
      tfu_tb_pkg::gate_rule[{scope, ".u_texel_crossbar.u_clock_gate"}] = left;
    end
    granted = (reset_n === 1'b1 && grant) ? slot_active : 4'd0;
    left = reset_n === 1'b1 && head_leave;
  end

endmodule

module return_buffer_gate_rules (
  input logic clk,
  input logic logic_rst_n,
  input logic read_pending,
  input logic skid_valid,
  input logic output_free
);

  string scope;
  bit    reset_seen = 1'b0;               // rules start once the reset has acted

  initial scope = tfu_tb_pkg::gate_key($sformatf("%m"), ".u_gate_rules");

  always @(posedge clk) begin
    reset_seen |= logic_rst_n === 1'b0;
    if (reset_seen && logic_rst_n === 1'b1) begin
      tfu_tb_pkg::gate_rule[{scope, ".u_output_gate"}] = output_free && (skid_valid || read_pending);
      tfu_tb_pkg::gate_rule[{scope, ".u_skid_gate"}] = read_pending && !output_free;
    end
  end

endmodule

module ring_node_gate_rules (
  input logic clk,
  input logic logic_rst_n,
  input logic snapshot_land
);

  string scope;
  bit    reset_seen = 1'b0;               // rules start once the reset has acted

  initial scope = tfu_tb_pkg::gate_key($sformatf("%m"), ".u_gate_rules");

  always @(posedge clk) begin
    reset_seen |= logic_rst_n === 1'b0;
    if (reset_seen && logic_rst_n === 1'b1) begin
      tfu_tb_pkg::gate_rule[{scope, ".u_counter_gate"}] = snapshot_land;
    end
  end

endmodule

module stall_counters_gate_rules (
  input logic clk,
  input logic rst_n,
  input logic answer
);

  string scope;
  bit    reset_seen = 1'b0;               // rules start once the reset has acted

  initial scope = tfu_tb_pkg::gate_key($sformatf("%m"), ".u_gate_rules");

  always @(posedge clk) begin
    reset_seen |= rst_n === 1'b0;
    if (reset_seen && rst_n === 1'b1) begin
      tfu_tb_pkg::gate_rule[{scope, ".u_hold_gate"}] = answer;
    end
  end

endmodule

bind ICGx2_ASAP7_75t_R clock_gate_probe u_gate_probe (.clk(CLK), .enable(ENA), .test_enable(SE));
bind pixel_queue pixel_queue_gate_rules u_gate_rules (.clk(clk), .reset_n(reset_n), .pin_valid(pin_valid), .queue_leave(queue_leave), .entry_valid(entry_valid));
bind fill_buffer fill_buffer_gate_rules u_gate_rules (.clk(clk), .reset_n(reset_n), .pin_valid(pin_valid), .entry_valid(entry_valid));
bind bank_arbiter bank_arbiter_gate_rules u_gate_rules (.clk(clk), .reset_n(reset_n), .grant(grant), .head_leave(head_leave), .slot_active(slot_active));
bind return_buffer return_buffer_gate_rules u_gate_rules (.clk(clk), .logic_rst_n(logic_rst_n), .read_pending(read_pending), .skid_valid(skid_valid), .output_free(output_free));
bind ring_node ring_node_gate_rules u_gate_rules (.clk(clk), .logic_rst_n(logic_rst_n), .snapshot_land(snapshot_land));
bind stall_counters stall_counters_gate_rules u_gate_rules (.clk(clk), .rst_n(rst_n), .answer(answer));
