// Bank grant for the oldest pixel, fill writes into the banks it leaves free, and the crossbar selects.
module bank_arbiter
  import tfu_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,

  // HEAD PIXEL
  input  logic            head_valid,
  input  logic            head_zero,
  input  logic [3:0][2:0] head_bank,
  input  logic [3:0]      head_active,
  input  logic            head_final,
  input  logic [7:0]      head_bank_read,
  input  logic [7:0][6:0] head_bank_row,
  input  logic [3:0]      head_forward,
  input  logic [3:0][1:0] head_forward_entry,
  input  logic [7:0]      head_frac_u,
  input  logic [7:0]      head_frac_v,
  input  logic [5:0]      head_quad,
  output logic            grant,
  output logic            head_leave,
  output logic [1:0]      read_cycle,

  // FILLS
  input  logic            force_request,
  input  logic [7:0]      write_ready,
  input  logic [7:0][6:0] write_row,
  output logic [7:0]      bank_read,

  // BANKS
  output logic [7:0]      bank_enable,
  output logic [7:0]      bank_write,
  output logic [7:0][6:0] bank_address,

  // CROSSBAR SELECTS
  output logic            select_valid,
  output logic            select_zero,
  output logic [3:0]      select_load,        // slot takes its texel at the next edge
  output logic [3:0][7:0] select_bank,
  output logic [7:0]      select_forward,     // bank texel comes from the fill buffer
  output logic [7:0][3:0] select_forward_entry,
  output logic [7:0]      select_frac_u,
  output logic [7:0]      select_frac_v,
  output logic [5:0]      select_quad,

  // STATUS
  output logic            pix_credit,
  output logic            stat_conflict
);

  // GRANT
  logic [3:0]      slot_active;
  logic [3:0][7:0] slot_bank;
  logic [3:0][7:0] slot_read;

  assign grant = head_valid && !force_request;
  assign head_leave = grant && head_final;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_active[s] = !head_zero && head_active[s];
      slot_bank[s] = 8'd1 << head_bank[s];
      slot_read[s] = slot_active[s] ? slot_bank[s] : 8'd0;
    end
  end

  // BANK PORTS
  assign bank_read = {8{grant}} & head_bank_read;
  assign bank_enable = bank_read | write_ready;
  assign bank_write = ~bank_read;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_address[b] = bank_read[b] ? head_bank_row[b] : write_row[b];
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_cycle <= 2'd0;
      pix_credit <= 1'b0;
      stat_conflict <= 1'b0;
      select_valid <= 1'b0;
      select_load <= 4'd0;
    end else begin
      if (grant) begin
        read_cycle <= head_final ? 2'd0 : read_cycle + 2'd1;
      end
      pix_credit <= head_leave;
      stat_conflict <= grant && read_cycle != 2'd0;
      select_valid <= head_leave;
      select_load <= grant ? slot_active : 4'd0;
    end
  end

  // CROSSBAR SELECT REGISTERS
  always_ff @(posedge clk) begin
    select_zero <= head_zero;
    select_bank <= slot_bank;
    select_frac_u <= head_frac_u;
    select_frac_v <= head_frac_v;
    select_quad <= head_quad;
    for (int b = 0; b < 8; b++) begin
      select_forward[b] <= 1'b0;
      select_forward_entry[b] <= 4'd0;
      for (int s = 0; s < 4; s++) begin
        if (slot_read[s][b] && head_forward[s]) begin
          select_forward[b] <= 1'b1;
          select_forward_entry[b] <= 4'd1 << head_forward_entry[s];
        end
      end
    end
  end

endmodule
