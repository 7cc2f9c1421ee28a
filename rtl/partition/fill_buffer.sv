// Fill entries waiting to be written into the banks, written bank by bank in age order.
module fill_buffer
  import tfu_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  // FILL PIN REGISTER
  input  logic                                pin_valid,
  input  logic [6:0]                          pin_row,
  input  logic [8*TEXEL_BITS-1:0]             pin_texel,
  input  logic [7:0][3:0]                     pin_block_count,

  // BANKS
  input  logic [7:0]                          bank_read,        // banks read by the granted pixel
  input  logic                                pixel_leave,      // the head pixel leaves at this edge
  output logic [7:0]                          write_ready,      // the next fill for the bank may write it
  output logic [7:0][6:0]                     write_row,
  output logic [7:0][TEXEL_BITS-1:0]          write_texel,
  output logic                                force_request,

  // ENTRIES
  output logic [3:0]                          entry_valid,
  output logic [3:0][6:0]                     entry_row,
  output logic [3:0][3:0]                     entry_older,      // [f][g] set while entry f is older than entry g
  output logic [3:0]                          entry_allocate,
  output logic [3:0]                          entry_freed,
  output logic [3:0][8*TEXEL_BITS-1:0]        entry_texel,
  output logic                                fill_credit
);

  // ENTRY STATE
  logic [3:0][7:0]      written;
  logic [3:0][7:0][3:0] blocking;              // pixels to leave before the bank may be written
  logic [3:0][7:0]      blocked;
  logic [3:0][4:0]      wait_cycles;
  logic [3:0]           due;
  logic [3:0]           oldest;
  logic [3:0][7:0]      written_next;
  logic [3:0]           complete;
  logic                 pixel_left;            // a pixel left at the previous edge

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      for (int b = 0; b < 8; b++) begin
        blocked[f][b] = |blocking[f][b];
      end
      due[f] = wait_cycles[f] == 5'(FILL_FORCE_WAIT);
      oldest[f] = entry_valid[f];
      for (int g = 0; g < 4; g++) begin
        if (entry_valid[g] && entry_older[g][f]) begin
          oldest[f] = 1'b0;
        end
      end
    end
  end

  // NEXT WRITER PER BANK
  // Fills write each bank in age order, so an entry can empty only after every older one.
  logic [7:0][3:0] pending;                    // [bank][entry]
  logic [7:0][3:0] next_writer;
  logic [7:0]      bank_write;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int f = 0; f < 4; f++) begin
        pending[b][f] = entry_valid[f] && !written[f][b];
      end
      for (int f = 0; f < 4; f++) begin
        next_writer[b][f] = pending[b][f];
        for (int g = 0; g < 4; g++) begin
          if (pending[b][g] && entry_older[g][f]) begin
            next_writer[b][f] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_ready[b] = 1'b0;
      write_row[b] = 7'd0;
      write_texel[b] = '0;
      for (int f = 0; f < 4; f++) begin
        write_ready[b] = write_ready[b] | (next_writer[b][f] & !blocked[f][b]);
        write_row[b] = write_row[b] | ({7{next_writer[b][f]}} & entry_row[f]);
        write_texel[b] = write_texel[b] |
                         ({TEXEL_BITS{next_writer[b][f]}} & entry_texel[f][TEXEL_BITS * b +: TEXEL_BITS]);
      end
      bank_write[b] = write_ready[b] && !bank_read[b];
    end
  end

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      for (int b = 0; b < 8; b++) begin
        written_next[f][b] = written[f][b] || (bank_write[b] && next_writer[b][f]);
      end
      complete[f] = entry_valid[f] && &written_next[f];
    end
  end

  // FORCED FILL
  // The oldest fill takes a cycle without a pixel grant once it has waited, but only for
  // banks that no older pixel still has to read. Blocked banks wait for those pixels.
  always_comb begin
    force_request = 1'b0;
    for (int f = 0; f < 4; f++) begin
      if (oldest[f] && due[f] && |(~written[f] & ~blocked[f])) begin
        force_request = 1'b1;
      end
    end
  end

  // ALLOCATION
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      entry_allocate[f] = pin_valid && !entry_valid[f];
      for (int g = 0; g < f; g++) begin
        if (!entry_valid[g]) begin
          entry_allocate[f] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_older <= '0;
      entry_freed <= '0;
      fill_credit <= 1'b0;
      pixel_left <= 1'b0;
    end else begin
      pixel_left <= pixel_leave;
      entry_valid <= entry_allocate | (entry_valid & ~complete);
      for (int f = 0; f < 4; f++) begin
        for (int g = 0; g < 4; g++) begin
          if (entry_allocate[g]) begin
            entry_older[f][g] <= f != g;
          end else if (entry_allocate[f]) begin
            entry_older[f][g] <= 1'b0;
          end
        end
      end
      entry_freed <= complete;
      fill_credit <= |complete;
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      if (entry_allocate[f]) begin
        written[f] <= 8'd0;
        blocking[f] <= pin_block_count;
        wait_cycles[f] <= 5'd0;
      end else begin
        written[f] <= written_next[f];
        for (int b = 0; b < 8; b++) begin
          if (pixel_left && blocked[f][b]) begin
            blocking[f][b] <= blocking[f][b] - 4'd1;
          end
        end
        if (!due[f]) begin
          wait_cycles[f] <= wait_cycles[f] + 5'd1;
        end
      end
    end
  end

  // ENTRY DATA
  for (genvar f = 0; f < 4; f++) begin : g_entry
    logic                    entry_clk;
    logic [6:0]              stored_row;
    logic [8*TEXEL_BITS-1:0] stored_texel;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_allocate[f]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_row <= pin_row;
      stored_texel <= pin_texel;
    end

    assign entry_row[f] = stored_row;
    assign entry_texel[f] = stored_texel;
  end

endmodule
