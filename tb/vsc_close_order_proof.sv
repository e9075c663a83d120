// Close order proof scope

module vsc_close_order_proof
  import vsc_pkg::TAG_W, vsc_pkg::BEAT_W, vsc_pkg::BEAT_BYTES;
#(
  parameter int ENTRIES = 8,
  localparam int ENTRY_W = $clog2(ENTRIES),
  localparam int COUNT_W = $clog2(ENTRIES + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  head_valid,
  input  logic [TAG_W-1:0]      head_tag,
  input  logic                  head_half,
  input  logic [BEAT_W-1:0]     head_data,
  input  logic [BEAT_BYTES-1:0] head_be,
  input  logic [ENTRIES-1:0]    release_entries,
  input  logic [ENTRY_W-1:0]    read_entry,
  input  logic [3:0]            cfg_age_limit,
  input  logic [3:0]            cfg_age_shift,
  input  logic [5:0]            cfg_free_threshold,
  input  logic                  cfg_flush
);

  logic                    reset_n_q = 1'b0;
  logic                    reset;
  logic                    pop;
  logic                    write_valid;
  logic                    write_allocated;
  logic [ENTRY_W-1:0]      write_entry;
  logic                    write_half;
  logic [BEAT_W-1:0]       write_data;
  logic [BEAT_BYTES-1:0]   write_be;
  logic [TAG_W-1:0]        read_tag;
  logic [2*BEAT_BYTES-1:0] read_bytes;
  logic [ENTRIES-1:0]      entry_open;
  logic [ENTRIES-1:0]      entry_closed;
  logic [ENTRIES-1:0]      entry_full;
  logic [ENTRIES-1:0]      lower_any;
  logic [ENTRIES-1:0]      upper_any;
  logic                    close_valid;
  logic [ENTRY_W-1:0]      close_entry;

  // Start in reset, then register the reset as the bank does
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  // Match, merge and allocate
  vsc_bank_cam #(
    .ENTRIES (ENTRIES)
  ) u_cam (
    .clk             (clk),
    .reset           (reset),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_half       (head_half),
    .head_data       (head_data),
    .head_be         (head_be),
    .pop             (pop),
    .write_valid     (write_valid),
    .write_allocated (write_allocated),
    .write_entry     (write_entry),
    .write_half      (write_half),
    .write_data      (write_data),
    .write_be        (write_be),
    .close_valid     (close_valid),
    .close_entry     (close_entry),
    .release_entries (release_entries),
    .read_entry      (read_entry),
    .read_tag        (read_tag),
    .read_bytes      (read_bytes),
    .entry_open      (entry_open),
    .entry_closed    (entry_closed),
    .entry_full      (entry_full),
    .lower_any       (lower_any),
    .upper_any       (upper_any)
  );

  // Choose lines to close
  vsc_bank_close #(
    .ENTRIES (ENTRIES)
  ) u_close (
    .clk             (clk),
    .reset           (reset),
    .rst_n           (rst_n),
    .age_limit       (cfg_age_limit),
    .age_shift       (cfg_age_shift),
    .free_threshold  (cfg_free_threshold),
    .flush           (cfg_flush),
    .entry_open      (entry_open),
    .entry_closed    (entry_closed),
    .entry_full      (entry_full),
    .write_valid     (write_valid),
    .write_allocated (write_allocated),
    .write_entry     (write_entry),
    .close_valid     (close_valid),
    .close_entry     (close_entry)
  );

  // Mutated close order terms, with the count term stuck at 1
  logic [ENTRIES-1:0] mutant_match;
  logic [ENTRIES-1:0] mutant_shift;
  logic               mutant_found;
  logic               mutant_seen;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      mutant_match[slot] = 1'b1 && u_close.order_q[slot] == u_close.close_entry_q;
    end
  end

  assign mutant_found = u_close.close_valid_q && |mutant_match;

  always_comb begin
    mutant_seen = 1'b0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      mutant_seen = mutant_seen || mutant_match[slot];
      mutant_shift[slot] = mutant_found && mutant_seen;
    end
  end

  // Collect the listed, waiting and open entries
  // An entry waits in the write command register for the cycle after it
  // opens, and joins the order list at the next edge.
  logic               waiting;
  logic [ENTRIES-1:0] waiting_entry;
  logic [ENTRIES-1:0] listed;
  logic [COUNT_W-1:0] open_count;

  assign waiting = write_valid && write_allocated;
  assign waiting_entry = waiting ? ENTRIES'(1) << write_entry : '0;

  always_comb begin
    listed = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (COUNT_W'(slot) < u_close.order_count_q) begin
        listed[u_close.order_q[slot]] = 1'b1;
      end
    end
  end

  always_comb begin
    open_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      open_count = open_count + COUNT_W'(entry_open[entry]);
    end
  end

  // Name the invariants and the equality of the terms
  // The proof script asserts these wires. The scope is read without
  // assertions, since the reader stops at the RTL's concurrent properties.
  logic checked;
  logic open_listed;
  logic waiting_open;
  logic closing_open;
  logic closing_not_waiting;
  logic count_open;
  logic found_equal;
  logic shift_equal;

  assign checked = !reset;
  assign open_listed = (entry_open & ~listed & ~waiting_entry) == '0;
  assign waiting_open = !waiting || entry_open[write_entry];
  assign closing_open = !close_valid || entry_open[close_entry];
  assign closing_not_waiting = !(close_valid && waiting && close_entry == write_entry);
  assign count_open = u_close.order_count_q == open_count - COUNT_W'(waiting);
  assign found_equal = mutant_found == u_close.order_found;
  assign shift_equal = mutant_shift == u_close.order_shift;

  // Name a close that a stale slot past the count also matches
  logic stale_match;

  assign stale_match = checked && u_close.close_valid_q && (mutant_match & ~u_close.order_match) != '0;

endmodule
