// Pixel pin register and the in-order queue of pixels waiting for the banks.
module pixel_queue
  import tfu_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,

  // PIXEL PINS
  input  logic            pix_valid,
  input  logic [63:0]     pix_data,
  input  logic [1:0]      format_enable,

  // FILL BUFFER
  input  logic [3:0]      fill_valid,
  input  logic [3:0][6:0] fill_row,
  input  logic [3:0][3:0] fill_older,         // [f][g] set while entry f is older than entry g
  input  logic [3:0]      fill_allocate,
  input  logic [3:0]      fill_freed,         // entries emptied at the previous edge
  input  logic [6:0]      probe_row,          // row of the fill in the fill pin register
  output logic [7:0][3:0] block_count,        // per bank, pixels that must leave before the probe row is written

  // HEAD PIXEL
  input  logic            grant,
  input  logic [1:0]      read_cycle,         // read cycle of the head, always 0 for a pixel in the pin register
  output logic            head_valid,
  output logic            head_zero,
  output logic [3:0][2:0] head_bank,
  output logic [3:0]      head_active,        // slots read in this cycle
  output logic            head_final,         // the head leaves if it is granted
  output logic [7:0]      head_bank_read,     // banks read in this cycle
  output logic [7:0][6:0] head_bank_row,
  output logic [3:0]      head_forward,
  output logic [3:0][1:0] head_forward_entry,
  output logic [7:0]      head_frac_u,
  output logic [7:0]      head_frac_v,
  output logic [5:0]      head_quad
);

  // The pin register holds the twelfth outstanding pixel, so the queue has one entry fewer than the credits.
  localparam int ENTRIES = PIXEL_QUEUE_DEPTH - 1;
  // Zero flag, banks, rows, read cycles, last cycle, forward entries, fractions and quad slot
  localparam int ENTRY_BITS = 1 + 4 * 3 + 4 * 7 + 5 + 2 + 4 * 2 + 8 + 8 + 6;

  // PIN REGISTER
  logic        pin_valid;
  logic [63:0] pin_data;
  logic        pin_stays;
  logic [3:0]  pin_fill_mask;                 // fill entries older than the pixel in the pin register

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= pix_valid | pin_stays;
    end
  end

  // A new pixel never arrives while the pin register is held, because the top holds no credit then.
  always_ff @(posedge clk) begin
    if (pix_valid) begin
      pin_data <= pix_data;
    end
  end

  // Fills allocated while the pixel waits in the pin register are younger than it.
  always_ff @(posedge clk) begin
    if (!reset_n || !pin_stays) begin
      pin_fill_mask <= '1;
    end else begin
      pin_fill_mask <= pin_fill_mask & ~fill_allocate;
    end
  end

  // PIN DECODE
  logic            pin_zero;
  logic [3:0][2:0] pin_bank;
  logic [3:0][6:0] pin_row;
  logic [3:0]      pin_new_row;
  logic [3:0]      pin_first;                 // slot reads in the first cycle
  logic [3:0][1:0] pin_cycle;
  logic [1:0]      pin_last;
  logic [3:0][3:0] pin_candidate;             // [slot][fill entry]
  logic [3:0][3:0] pin_youngest;
  logic [3:0]      pin_forward;
  logic [3:0][1:0] pin_forward_entry;

  assign pin_zero = !pin_data[PIX_ACTIVE] || !format_enable[pin_data[PIX_FORMAT]];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pin_row[s] = pin_data[PIX_SLOT0 + 10 * s +: 7];
      pin_bank[s] = pin_data[PIX_SLOT0 + 10 * s + 7 +: 3];
    end
  end

  // Read cycle of each slot. A slot on the bank and row of an earlier slot shares its
  // cycle, and every further row in one bank takes the next cycle.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pin_new_row[s] = 1'b1;
      pin_cycle[s] = 2'd0;
      for (int t = 0; t < s; t++) begin
        if (pin_bank[t] == pin_bank[s] && pin_row[t] == pin_row[s]) begin
          pin_new_row[s] = 1'b0;
        end
      end
      for (int t = 0; t < s; t++) begin
        if (pin_new_row[s]) begin
          if (pin_bank[t] == pin_bank[s] && pin_new_row[t]) begin
            pin_cycle[s] = pin_cycle[s] + 2'd1;
          end
        end else if (pin_bank[t] == pin_bank[s] && pin_row[t] == pin_row[s]) begin
          pin_cycle[s] = pin_cycle[t];
        end
      end
    end
  end

  // A slot reads in the first cycle when it has the row of the first slot on its bank.
  // This is the shallow form of the cycle numbering, for the grant of a pin pixel.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pin_first[s] = 1'b1;
      for (int t = s - 1; t >= 0; t--) begin
        if (pin_bank[t] == pin_bank[s]) begin
          pin_first[s] = pin_row[t] == pin_row[s];
        end
      end
    end
  end

  always_comb begin
    pin_last = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (!pin_zero && pin_cycle[s] > pin_last) begin
        pin_last = pin_cycle[s];
      end
    end
  end

  // Youngest older fill of the same row
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int f = 0; f < 4; f++) begin
        pin_candidate[s][f] = fill_valid[f] && pin_fill_mask[f] && fill_row[f] == pin_row[s];
      end
      for (int f = 0; f < 4; f++) begin
        pin_youngest[s][f] = pin_candidate[s][f] && !(|(pin_candidate[s] & fill_older[f]));
      end
      pin_forward[s] = |pin_candidate[s];
      pin_forward_entry[s] = {pin_youngest[s][3] | pin_youngest[s][2], pin_youngest[s][3] | pin_youngest[s][1]};
    end
  end

  // QUEUE STORAGE
  logic [ENTRY_BITS-1:0]              pin_entry;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] entry_data;
  logic [ENTRIES-1:0]                 entry_zero;
  logic [ENTRIES-1:0][3:0][2:0]       entry_bank;
  logic [ENTRIES-1:0][3:0][6:0]       entry_row;
  logic [ENTRIES-1:0][3:0][1:0]       entry_cycle;
  logic [ENTRIES-1:0][1:0]            entry_last;
  logic [ENTRIES-1:0][3:0][1:0]       entry_forward_entry;
  logic [ENTRIES-1:0][7:0]            entry_frac_u;
  logic [ENTRIES-1:0][7:0]            entry_frac_v;
  logic [ENTRIES-1:0][5:0]            entry_quad;
  logic [ENTRIES-1:0][3:0]            entry_forward;
  logic [ENTRIES-1:0][3:0]            kept_forward;

  // QUEUE CONTROL
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] valid_above;            // entry i+1 is valid
  logic [ENTRIES-1:0] valid_below;            // entry i-1 is valid, or i is 0
  logic [ENTRIES-1:0] entry_tail;
  logic [ENTRIES-1:0] entry_shift;
  logic [ENTRIES-1:0] entry_append;           // the pin pixel becomes a queue entry
  logic [ENTRIES-1:0] entry_load;             // the entry register takes new data
  logic               entry_final;
  logic               pin_final;
  logic               queue_leave;
  logic               pin_taken;

  assign valid_above = {1'b0, entry_valid[ENTRIES-1:1]};
  assign valid_below = {entry_valid[ENTRIES-2:0], 1'b1};

  // The final test of a pin pixel is deep, and only entry 0 can take that pixel, so the
  // other entries are written from the shallow leave of a queued head alone.
  assign entry_final = entry_zero[0] || entry_last[0] == read_cycle;
  assign pin_final = pin_zero || &pin_first;
  assign queue_leave = grant && entry_valid[0] && entry_final;
  assign pin_taken = grant && !entry_valid[0] && pin_final;
  assign pin_stays = pin_valid && entry_valid[ENTRIES-1] && !queue_leave;

  // Entry that the pin pixel goes to, after the shift of this edge
  assign entry_tail = queue_leave ? entry_valid & ~valid_above : ~entry_valid & valid_below;
  assign entry_shift = {ENTRIES{queue_leave}} & valid_above;

  always_comb begin
    entry_append[0] = pin_valid && (entry_valid[0] ? queue_leave && !entry_valid[1] : !pin_taken);
    for (int i = 1; i < ENTRIES; i++) begin
      entry_append[i] = pin_valid && entry_tail[i];
    end
  end

  // Entry 0 takes the pin pixel whenever the queue is empty, so its clock gate waits for no grant.
  always_comb begin
    entry_load = entry_shift | entry_append;
    entry_load[0] = entry_shift[0] || (pin_valid && (!entry_valid[0] || (queue_leave && !entry_valid[1])));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_shift | entry_append | (entry_valid & ~{ENTRIES{queue_leave}});
    end
  end

  // ENTRIES
  // Slot 0 always reads in the first cycle and slot 1 in one of the first two, so those cycle bits are not kept.
  assign pin_entry = {pin_zero, pin_bank, pin_row, pin_cycle[3], pin_cycle[2], pin_cycle[1][0], pin_last,
                      pin_forward_entry, pin_data[PIX_FRAC_U +: 8], pin_data[PIX_FRAC_V +: 8], pin_data[PIX_QUAD +: 6]};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;
    logic [ENTRY_BITS-1:0] next_data;
    logic [3:0]            next_forward;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // A loading entry takes the one above it exactly when that one is valid, else the pin pixel.
    if (i < ENTRIES - 1) begin : g_shift
      assign next_data = valid_above[i] ? entry_data[i + 1] : pin_entry;
      assign next_forward = valid_above[i] ? kept_forward[i + 1] : pin_forward;
    end else begin : g_last
      assign next_data = pin_entry;
      assign next_forward = pin_forward;
    end

    always_ff @(posedge entry_clk) begin
      stored <= next_data;
    end

    assign entry_data[i] = stored;

    // Forwarding ends when the fill entry empties, because the entry may then take a new fill.
    always_comb begin
      for (int s = 0; s < 4; s++) begin
        kept_forward[i][s] = entry_forward[i][s] && !fill_freed[entry_forward_entry[i][s]];
      end
    end

    always_ff @(posedge clk) begin
      entry_forward[i] <= entry_load[i] ? next_forward : kept_forward[i];
    end

    assign {entry_zero[i], entry_bank[i], entry_row[i], entry_cycle[i][3], entry_cycle[i][2], entry_cycle[i][1][0],
            entry_last[i], entry_forward_entry[i], entry_frac_u[i], entry_frac_v[i], entry_quad[i]} = entry_data[i];
    assign entry_cycle[i][1][1] = 1'b0;
    assign entry_cycle[i][0] = 2'd0;
  end

  // BANK REQUESTS OF THE HEAD
  // Every bank that a pixel names is read in its first cycle, at the row of the lowest slot on it,
  // so the bank ports of a pin pixel need no row compare.
  logic [7:0]      pin_bank_read;
  logic [7:0][6:0] pin_bank_row;
  logic [7:0]      entry_bank_read;
  logic [7:0][6:0] entry_bank_row;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pin_bank_read[b] = 1'b0;
      pin_bank_row[b] = 7'd0;
      for (int s = 3; s >= 0; s--) begin
        if (pin_bank[s] == 3'(b)) begin
          pin_bank_read[b] = !pin_zero;
          pin_bank_row[b] = pin_row[s];
        end
      end
    end
  end

  // Slots on one bank in one cycle name the same row.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      entry_bank_read[b] = 1'b0;
      entry_bank_row[b] = 7'd0;
      for (int s = 0; s < 4; s++) begin
        if (entry_bank[0][s] == 3'(b) && entry_cycle[0][s] == read_cycle) begin
          entry_bank_read[b] = !entry_zero[0];
          entry_bank_row[b] = entry_bank_row[b] | entry_row[0][s];
        end
      end
    end
  end

  // HEAD
  assign head_valid = entry_valid[0] || pin_valid;
  assign head_bank_read = entry_valid[0] ? entry_bank_read : pin_bank_read;
  assign head_bank_row = entry_valid[0] ? entry_bank_row : pin_bank_row;

  always_comb begin
    if (entry_valid[0]) begin
      head_zero = entry_zero[0];
      head_bank = entry_bank[0];
      for (int s = 0; s < 4; s++) begin
        head_active[s] = entry_cycle[0][s] == read_cycle;
      end
      head_final = entry_final;
      head_forward_entry = entry_forward_entry[0];
      head_frac_u = entry_frac_u[0];
      head_frac_v = entry_frac_v[0];
      head_quad = entry_quad[0];
      for (int s = 0; s < 4; s++) begin
        head_forward[s] = entry_forward[0][s] && fill_valid[entry_forward_entry[0][s]];
      end
    end else begin
      head_zero = pin_zero;
      head_bank = pin_bank;
      head_active = pin_first;
      head_final = pin_final;
      head_forward_entry = pin_forward_entry;
      head_frac_u = pin_data[PIX_FRAC_U +: 8];
      head_frac_v = pin_data[PIX_FRAC_V +: 8];
      head_quad = pin_data[PIX_QUAD +: 6];
      head_forward = pin_forward;
    end
  end

  // BLOCKING OF A NEW FILL
  // Rank 0 is the head and the pin pixel ranks behind the queue. A pixel that leaves at this
  // edge is taken off by the fill buffer one cycle later, which only holds the fill a cycle longer.
  logic [ENTRIES-1:0][7:0] entry_match;
  logic [7:0]              pin_match;
  logic [ENTRIES:0]        pin_rank;
  logic [ENTRIES:0][7:0]   ranked_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_match[i] = 8'd0;
      for (int s = 0; s < 4; s++) begin
        if (entry_row[i][s] == probe_row) begin
          entry_match[i][entry_bank[i][s]] = entry_valid[i] && !entry_zero[i];
        end
      end
    end
    pin_match = 8'd0;
    for (int s = 0; s < 4; s++) begin
      if (pin_row[s] == probe_row) begin
        pin_match[pin_bank[s]] = pin_valid && !pin_zero;
      end
    end
  end

  assign pin_rank = {entry_valid, 1'b1} & ~{1'b0, entry_valid};

  always_comb begin
    for (int i = 0; i <= ENTRIES; i++) begin
      ranked_match[i] = pin_rank[i] ? pin_match : 8'd0;
    end
    ranked_match[ENTRIES-1:0] = ranked_match[ENTRIES-1:0] | entry_match;
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      block_count[b] = 4'd0;
      for (int i = 0; i <= ENTRIES; i++) begin
        if (ranked_match[i][b]) begin
          block_count[b] = 4'(i + 1);
        end
      end
    end
  end

endmodule
