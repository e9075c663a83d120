// Column beat register

module vsc_column_reg
  import vsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic north_load,
  input  logic south_load,
  input  logic [BEAT_W-1:0] in_data,
  input  logic [BEAT_BYTES-1:0] in_be,
  input  logic [TAG_W-1:0] in_tag,
  input  logic in_half,
  output logic north_valid,
  output logic south_valid,
  output logic [TAG_W-1:0] beat_tag,
  output logic beat_half,
  output logic [BEAT_W-1:0] beat_data,
  output logic [BEAT_BYTES-1:0] beat_be,
  input  logic north_credit_return,
  input  logic south_credit_return,
  output logic north_credit,
  output logic south_credit
);

  // Valid and credit registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      south_valid <= 1'b0;
      north_credit <= 1'b0;
      south_credit <= 1'b0;
    end else begin
      north_valid <= north_load;
      south_valid <= south_load;
      north_credit <= north_credit_return;
      south_credit <= south_credit_return;
    end
  end

  // S2 register for both banks of the column
  always_ff @(posedge clk) begin
    if (north_load || south_load) begin
      beat_tag <= in_tag;
      beat_half <= in_half;
      beat_data <= in_data;
      beat_be <= in_be;
    end
  end

  // Check one beat a column
  one_bank: assert property (@(posedge clk) disable iff (!rst_n) !(north_load && south_load));

endmodule
