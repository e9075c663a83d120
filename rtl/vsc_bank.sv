// Line-buffer bank

module vsc_bank
  import vsc_pkg::BANK_SCAN_CHAINS, vsc_pkg::TAG_W, vsc_pkg::BEAT_W, vsc_pkg::BEAT_BYTES;
#(
  parameter int ENTRIES = vsc_pkg::ENTRIES
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        wake,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,
  input  logic                        beat_valid,
  input  logic [TAG_W-1:0]            beat_tag,
  input  logic                        beat_half,
  input  logic [BEAT_W-1:0]           beat_data,
  input  logic [BEAT_BYTES-1:0]       beat_be,
  output logic                        credit_return,
  output logic                        ready_pulse,
  input  logic                        grant_pulse,
  output logic                        drain_valid,
  output logic [TAG_W-1:0]            drain_tag,
  output logic                        drain_half,
  output logic [BEAT_W-1:0]           drain_data,
  output logic [BEAT_BYTES-1:0]       drain_be,
  input  logic [3:0]                  cfg_age_limit,
  input  logic [3:0]                  cfg_age_shift,
  input  logic [5:0]                  cfg_free_threshold,
  input  logic                        cfg_flush,
  output logic                        stat_busy
);

  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int LINE_BYTES = 2 * BEAT_BYTES;

  logic                  always_clk;
  logic                  bank_clk;
  logic                  reset_n_q;
  logic                  reset_tail_q;
  logic                  wake_q;
  logic                  gate_enable;
  logic                  reset;
  logic                  busy;
  logic                  busy_next;
  logic                  stat_busy_q;
  logic                  credit_return_q;
  logic [3:0]            age_limit_q;
  logic [3:0]            age_shift_q;
  logic [5:0]            free_threshold_q;
  logic                  flush_q;
  logic                  head_valid;
  logic [TAG_W-1:0]      head_tag;
  logic                  head_half;
  logic [BEAT_W-1:0]     head_data;
  logic [BEAT_BYTES-1:0] head_be;
  logic                  pop;
  logic                  write_valid;
  logic                  write_allocated;
  logic [ENTRY_W-1:0]    write_entry;
  logic                  write_half;
  logic [BEAT_W-1:0]     write_data;
  logic [BEAT_BYTES-1:0] write_be;
  logic [BEAT_W-1:0]     write_mask;
  logic [5:0]            write_row;
  logic                  close_valid;
  logic [ENTRY_W-1:0]    close_entry;
  logic [ENTRIES-1:0]    release_entries;
  logic [ENTRY_W-1:0]    read_entry;
  logic [TAG_W-1:0]      read_tag;
  logic [LINE_BYTES-1:0] read_bytes;
  logic [ENTRIES-1:0]    entry_open;
  logic [ENTRIES-1:0]    entry_closed;
  logic [ENTRIES-1:0]    entry_full;
  logic [ENTRIES-1:0]    lower_any;
  logic [ENTRIES-1:0]    upper_any;
  logic                  sram_read_enable;
  logic [ENTRY_W:0]      sram_read_row;
  logic [5:0]            read_row;
  logic [BEAT_W-1:0]     read_data;
  logic                  in_flight;
  logic                  in_flight_next;
  logic                  scan_unused;

  // Register reset and wake on the always-on clock
  vsc_clock_gate u_always_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (always_clk)
  );

  always_ff @(posedge always_clk) begin
    reset_n_q <= rst_n;
    reset_tail_q <= !reset_n_q;
    wake_q <= wake;
  end

  // Root gate, open in reset and one cycle after, on a wake, and while work is held.
  // The busy flag is registered from next-state terms, so it equals the held work in
  // every cycle while the enable reaches the root gate from flops alone.
  assign busy = head_valid || |entry_open || |entry_closed || in_flight;
  assign busy_next = beat_valid || head_valid || |((entry_open | entry_closed) & ~release_entries) || in_flight_next;
  assign gate_enable = !reset_n_q || reset_tail_q || wake_q || stat_busy_q;

  vsc_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (bank_clk)
  );

  assign reset = !reset_n_q;

  // Register configuration and status
  always_ff @(posedge bank_clk) begin
    age_limit_q <= cfg_age_limit;
    age_shift_q <= cfg_age_shift;
    free_threshold_q <= cfg_free_threshold;
  end

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      flush_q <= 1'b0;
      stat_busy_q <= 1'b0;
      credit_return_q <= 1'b0;
    end else begin
      flush_q <= cfg_flush;
      stat_busy_q <= busy_next;
      credit_return_q <= pop;
    end
  end

  // Queue incoming beats
  vsc_bank_queue u_queue (
    .clk        (bank_clk),
    .reset      (reset),
    .rst_n      (rst_n),
    .beat_valid (beat_valid),
    .beat_tag   (beat_tag),
    .beat_half  (beat_half),
    .beat_data  (beat_data),
    .beat_be    (beat_be),
    .pop        (pop),
    .head_valid (head_valid),
    .head_tag   (head_tag),
    .head_half  (head_half),
    .head_data  (head_data),
    .head_be    (head_be)
  );

  // Match, merge and allocate
  vsc_bank_cam #(
    .ENTRIES (ENTRIES)
  ) u_cam (
    .clk             (bank_clk),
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
    .clk             (bank_clk),
    .reset           (reset),
    .rst_n           (rst_n),
    .age_limit       (age_limit_q),
    .age_shift       (age_shift_q),
    .free_threshold  (free_threshold_q),
    .flush           (flush_q),
    .entry_open      (entry_open),
    .entry_closed    (entry_closed),
    .entry_full      (entry_full),
    .write_valid     (write_valid),
    .write_allocated (write_allocated),
    .write_entry     (write_entry),
    .close_valid     (close_valid),
    .close_entry     (close_entry)
  );

  // Drain closed lines
  vsc_bank_drain #(
    .ENTRIES (ENTRIES)
  ) u_drain (
    .clk              (bank_clk),
    .reset            (reset),
    .rst_n            (rst_n),
    .grant_pulse      (grant_pulse),
    .close_valid      (close_valid),
    .close_entry      (close_entry),
    .lower_any        (lower_any),
    .upper_any        (upper_any),
    .read_entry       (read_entry),
    .read_tag         (read_tag),
    .read_bytes       (read_bytes),
    .sram_read_enable (sram_read_enable),
    .sram_read_row    (sram_read_row),
    .sram_read_data   (read_data),
    .release_entries  (release_entries),
    .in_flight        (in_flight),
    .in_flight_next   (in_flight_next),
    .ready_pulse      (ready_pulse),
    .drain_valid      (drain_valid),
    .drain_tag        (drain_tag),
    .drain_half       (drain_half),
    .drain_data       (drain_data),
    .drain_be         (drain_be)
  );

  // Store lines, SRAM s holding bytes 8s to 8s+7 of each half
  assign write_row = 6'({write_entry, write_half});
  assign read_row = 6'(sram_read_row);

  for (genvar byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin : g_mask
    assign write_mask[8*byte_index +: 8] = {8{write_be[byte_index]}};
  end

  vsc_sram_64x64 u_sram0 (
    .clk          (bank_clk),
    .write_enable (write_valid),
    .write_row    (write_row),
    .write_data   (write_data[63:0]),
    .write_mask   (write_mask[63:0]),
    .read_enable  (sram_read_enable),
    .read_row     (read_row),
    .read_data    (read_data[63:0])
  );

  vsc_sram_64x64 u_sram1 (
    .clk          (bank_clk),
    .write_enable (write_valid),
    .write_row    (write_row),
    .write_data   (write_data[127:64]),
    .write_mask   (write_mask[127:64]),
    .read_enable  (sram_read_enable),
    .read_row     (read_row),
    .read_data    (read_data[127:64])
  );

  vsc_sram_64x64 u_sram2 (
    .clk          (bank_clk),
    .write_enable (write_valid),
    .write_row    (write_row),
    .write_data   (write_data[191:128]),
    .write_mask   (write_mask[191:128]),
    .read_enable  (sram_read_enable),
    .read_row     (read_row),
    .read_data    (read_data[191:128])
  );

  vsc_sram_64x64 u_sram3 (
    .clk          (bank_clk),
    .write_enable (write_valid),
    .write_row    (write_row),
    .write_data   (write_data[255:192]),
    .write_mask   (write_mask[255:192]),
    .read_enable  (sram_read_enable),
    .read_row     (read_row),
    .read_data    (read_data[255:192])
  );

  // Drive outputs
  assign credit_return = credit_return_q;
  assign stat_busy = stat_busy_q;

  // Tie off scan, stitched in layout
  assign scan_out = '0;
  assign scan_unused = scan_en | (|scan_in);

  // The bank leaves reset one edge after the spine, so a reset shorter than two
  // edges would let stale pulses from the bank reach spine logic already out of reset.
  reset_two_edges: assert property (@(posedge always_clk) $fell(reset_n_q) |=> !reset_n_q);

  // Checks also stop while the reset input is low, since the registered
  // reset holds any value before the first edge.
  busy_exact: assert property (@(posedge always_clk) disable iff (reset || !rst_n)
    stat_busy_q == busy);

  // A read must follow the last write of its row, or the SRAM returns old data
  read_after_write: assert property (@(posedge bank_clk) disable iff (reset || !rst_n)
    !(sram_read_enable && write_valid && read_row == write_row));

endmodule
