// Bank close selection

module vsc_bank_close #(
  parameter int ENTRIES = vsc_pkg::ENTRIES,
  localparam int ENTRY_W = $clog2(ENTRIES),
  localparam int COUNT_W = $clog2(ENTRIES + 1)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               rst_n,
  input  logic [3:0]         age_limit,
  input  logic [3:0]         age_shift,
  input  logic [5:0]         free_threshold,
  input  logic               flush,
  input  logic [ENTRIES-1:0] entry_open,
  input  logic [ENTRIES-1:0] entry_closed,
  input  logic [ENTRIES-1:0] entry_full,
  input  logic               write_valid,
  input  logic               write_allocated,
  input  logic [ENTRY_W-1:0] write_entry,
  output logic               close_valid,
  output logic [ENTRY_W-1:0] close_entry
);

  localparam logic [3:0] AGE_MAX = 4'hf;

  logic [14:0]        tick_count_q;
  logic [14:0]        tick_mask;
  logic               tick_q;
  logic [3:0]         age_q [ENTRIES];
  logic [ENTRIES-1:0] aged;
  logic [ENTRIES-1:0] flush_pending_q;
  logic [ENTRIES-1:0] free;
  logic [6:0]         free_count;
  logic               pressure_q;
  logic [ENTRY_W-1:0] order_q [ENTRIES];
  logic [COUNT_W-1:0] order_count_q;
  logic [ENTRIES-1:0] order_match;
  logic [ENTRIES-1:0] order_shift;
  logic               order_found;
  logic               order_seen;
  logic [COUNT_W-1:0] order_kept;
  logic               append;
  logic               head_closing;
  logic [ENTRY_W-1:0] oldest_entry;
  logic               oldest_valid;
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] closing;
  logic [ENTRIES-1:0] candidate;
  logic               pick_valid;
  logic [ENTRY_W-1:0] pick_entry;
  logic               close_valid_q;
  logic [ENTRY_W-1:0] close_entry_q;

  // Tick every 2^age_shift cycles
  assign tick_mask = ~(15'h7fff << age_shift);

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count_q <= '0;
      tick_q <= 1'b0;
    end else begin
      tick_count_q <= tick_count_q + 15'd1;
      tick_q <= (tick_count_q & tick_mask) == tick_mask;
    end
  end

  // Count age since allocation, held at zero while free
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (free[entry]) begin
        age_q[entry] <= '0;
      end else if (tick_q && age_q[entry] != AGE_MAX) begin
        age_q[entry] <= age_q[entry] + 4'd1;
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_aged
    assign aged[entry] = age_limit != '0 && age_q[entry] >= age_limit;
  end

  // Mark every entry open at a flush
  assign closing = close_valid_q ? ENTRIES'(1) << close_entry_q : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending_q <= '0;
    end else begin
      flush_pending_q <= (flush_pending_q | (flush ? entry_open : '0)) & ~closing;
    end
  end

  // Compare free entries with the threshold
  // A threshold of 0 acts as 1. Otherwise a bank whose entries all hold
  // partial lines, with aging off, would leave the waiting beat stuck.
  assign free = ~(entry_open | entry_closed);

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_count = free_count + 7'(free[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pressure_q <= 1'b0;
    end else begin
      pressure_q <= (free_count < 7'(free_threshold)) | (free_count == '0);
    end
  end

  // Keep open entries in allocation order, oldest in slot 0.
  // An entry joins from the write command register, one cycle after it opens,
  // and leaves at the edge that closes it, so the list stays off the merge loop.
  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      order_match[slot] = COUNT_W'(slot) < order_count_q && order_q[slot] == close_entry_q;
    end
  end

  assign order_found = close_valid_q && |order_match;

  always_comb begin
    order_seen = 1'b0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      order_seen = order_seen || order_match[slot];
      order_shift[slot] = order_found && order_seen;
    end
  end

  assign order_kept = order_count_q - COUNT_W'(order_found);
  assign append = write_valid && write_allocated;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ENTRIES - 1; slot++) begin
      if (order_shift[slot]) begin
        order_q[slot] <= order_q[slot + 1];
      end
    end
    if (append) begin
      order_q[ENTRY_W'(order_kept)] <= write_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_count_q <= '0;
    end else begin
      order_count_q <= order_kept + COUNT_W'(append);
    end
  end

  // Pick the oldest entry not already closing
  assign head_closing = close_valid_q && order_q[0] == close_entry_q;
  assign oldest_entry = head_closing ? order_q[1] : order_q[0];
  assign oldest_valid = order_count_q > (head_closing ? COUNT_W'(1) : COUNT_W'(0));

  // Close the lowest candidate first
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_candidate
    assign oldest[entry] = pressure_q && oldest_valid && oldest_entry == ENTRY_W'(entry);
    assign candidate[entry] = entry_open[entry] && !closing[entry] && (entry_full[entry] || flush_pending_q[entry] || aged[entry] || oldest[entry]);
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (candidate[entry]) begin
        pick_valid = 1'b1;
        pick_entry = ENTRY_W'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      close_valid_q <= 1'b0;
    end else begin
      close_valid_q <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    close_entry_q <= pick_entry;
  end

  assign close_valid = close_valid_q;
  assign close_entry = close_entry_q;

  // Every entry that closes was appended a cycle after it opened
  close_listed: assert property (@(posedge clk) disable iff (reset || !rst_n)
    close_valid_q |-> order_found);

  order_bounded: assert property (@(posedge clk) disable iff (reset || !rst_n)
    append |-> order_kept < COUNT_W'(ENTRIES));

endmodule
