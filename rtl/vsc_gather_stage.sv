// Drain gather stage

module vsc_gather_stage
  import vsc_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic prev_valid,
  input  logic [ADDR_W-1:0] prev_addr,
  input  logic [BEAT_W-1:0] prev_data,
  input  logic [BEAT_BYTES-1:0] prev_be,
  input  logic north_valid,
  input  logic [TAG_W-1:0] north_tag,
  input  logic north_half,
  input  logic [BEAT_W-1:0] north_data,
  input  logic [BEAT_BYTES-1:0] north_be,
  input  logic south_valid,
  input  logic [TAG_W-1:0] south_tag,
  input  logic south_half,
  input  logic [BEAT_W-1:0] south_data,
  input  logic [BEAT_BYTES-1:0] south_be,
  output logic out_valid,
  output logic [ADDR_W-1:0] out_addr,
  output logic [BEAT_W-1:0] out_data,
  output logic [BEAT_BYTES-1:0] out_be
);

  localparam logic [2:0] NORTH_BANK = 3'(COLUMN);
  localparam logic [2:0] SOUTH_BANK = 3'(COLUMN + COLUMNS);

  logic [ADDR_W-1:5] prev_line;
  logic [ADDR_W-1:5] north_addr;
  logic [ADDR_W-1:5] south_addr;
  logic [BEAT_W-1:0] prev_beat;
  logic [BEAT_W-1:0] north_beat;
  logic [BEAT_W-1:0] south_beat;
  logic [BEAT_BYTES-1:0] prev_bytes;
  logic [BEAT_BYTES-1:0] north_bytes;
  logic [BEAT_BYTES-1:0] south_bytes;
  logic reset_tail_q;
  logic gate_enable;
  logic beat_clk;
  logic [ADDR_W-1:5] addr_q;

  // Mask each source by its own valid
  // The stage registers hold their last beat while out_valid is low, so the
  // next stage must not OR it in.
  assign prev_line = prev_addr[ADDR_W-1:5] & {(ADDR_W-5){prev_valid}};
  assign north_addr = {north_tag, NORTH_BANK, north_half} & {(ADDR_W-5){north_valid}};
  assign south_addr = {south_tag, SOUTH_BANK, south_half} & {(ADDR_W-5){south_valid}};
  assign prev_beat = prev_data & {BEAT_W{prev_valid}};
  assign north_beat = north_data & {BEAT_W{north_valid}};
  assign south_beat = south_data & {BEAT_W{south_valid}};
  assign prev_bytes = prev_be & {BEAT_BYTES{prev_valid}};
  assign north_bytes = north_be & {BEAT_BYTES{north_valid}};
  assign south_bytes = south_be & {BEAT_BYTES{south_valid}};

  // Clock the beat registers only for a beat, in reset and one cycle after
  always_ff @(posedge clk) begin
    reset_tail_q <= !rst_n;
  end

  assign gate_enable = prev_valid | north_valid | south_valid | !rst_n | reset_tail_q;

  vsc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= prev_valid | north_valid | south_valid;
    end
  end

  // merge the three sources
  always_ff @(posedge beat_clk) begin
    addr_q <= prev_line | north_addr | south_addr;
    out_data <= prev_beat | north_beat | south_beat;
    out_be <= prev_bytes | north_bytes | south_bytes;
  end

  assign out_addr = {addr_q, 5'b0};

  // check that grants never collide in the chain
  a_one_source: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({prev_valid, north_valid, south_valid}));

endmodule
