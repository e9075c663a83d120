// Bank drain queue with the bank's registered reset

module mutant_drain_scope
  import vsc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      grant_pulse,
  input  logic                      close_valid,
  input  logic [4:0]                close_entry,
  input  logic [ENTRIES-1:0]        lower_any,
  input  logic [ENTRIES-1:0]        upper_any,
  output logic [4:0]                read_entry,
  input  logic [TAG_W-1:0]          read_tag,
  input  logic [2*BEAT_BYTES-1:0]   read_bytes,
  output logic                      sram_read_enable,
  output logic [5:0]                sram_read_row,
  input  logic [BEAT_W-1:0]         sram_read_data,
  output logic [ENTRIES-1:0]        release_entries,
  output logic                      in_flight,
  output logic                      in_flight_next,
  output logic                      ready_pulse,
  output logic                      drain_valid,
  output logic [TAG_W-1:0]          drain_tag,
  output logic                      drain_half,
  output logic [BEAT_W-1:0]         drain_data,
  output logic [BEAT_BYTES-1:0]     drain_be
);

  logic reset_n_q;
  logic reset;

  // Register the reset as the bank does
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  // Drain queue, every input free
  vsc_bank_drain #(
    .ENTRIES (ENTRIES)
  ) u_drain (
    .clk              (clk),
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
    .sram_read_data   (sram_read_data),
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

endmodule
