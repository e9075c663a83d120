// Bank entry array and close selection, with the bank's registered reset

module mutant_close_scope
  import vsc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // input queue head and drain, both free
  input  logic                      head_valid,
  input  logic [TAG_W-1:0]          head_tag,
  input  logic                      head_half,
  input  logic [BEAT_W-1:0]         head_data,
  input  logic [BEAT_BYTES-1:0]     head_be,
  output logic                      pop,
  input  logic [ENTRIES-1:0]        release_entries,
  input  logic [4:0]                read_entry,
  output logic [TAG_W-1:0]          read_tag,
  output logic [2*BEAT_BYTES-1:0]   read_bytes,

  // configuration, free in every cycle
  input  logic [3:0]                cfg_age_limit,
  input  logic [3:0]                cfg_age_shift,
  input  logic [5:0]                cfg_free_threshold,
  input  logic                      cfg_flush,

  // everything that the rest of the bank sees
  output logic                      write_valid,
  output logic                      write_allocated,
  output logic [4:0]                write_entry,
  output logic                      write_half,
  output logic [BEAT_W-1:0]         write_data,
  output logic [BEAT_BYTES-1:0]     write_be,
  output logic [ENTRIES-1:0]        entry_open,
  output logic [ENTRIES-1:0]        entry_closed,
  output logic [ENTRIES-1:0]        entry_full,
  output logic [ENTRIES-1:0]        lower_any,
  output logic [ENTRIES-1:0]        upper_any,
  output logic                      close_valid,
  output logic [4:0]                close_entry
);

  logic reset_n_q;
  logic reset;

  // Register the reset as the bank does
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

endmodule
