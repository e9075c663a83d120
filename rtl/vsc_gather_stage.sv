// Drain gather stage

module vsc_gather_stage
  import vsc_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic clk,
  input  logic rst_n,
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

  logic [ADDR_W-1:5] north_addr;
  logic [ADDR_W-1:5] south_addr;
  logic [ADDR_W-1:5] addr_q;

  // build the beat addresses, all zero when not valid
  assign north_addr = {north_tag, NORTH_BANK & {3{north_valid}}, north_half};
  assign south_addr = {south_tag, SOUTH_BANK & {3{south_valid}}, south_half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= prev_valid | north_valid | south_valid;
    end
  end

  // merge the three sources, each zero when not valid
  always_ff @(posedge clk) begin
    addr_q <= prev_addr[ADDR_W-1:5] | north_addr | south_addr;
    out_data <= prev_data | north_data | south_data;
    out_be <= prev_be | north_be | south_be;
  end

  assign out_addr = {addr_q, 5'b0};

  // check that grants never collide in the chain
  a_one_source: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({prev_valid, north_valid, south_valid}));

endmodule
