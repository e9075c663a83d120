// Reset synchronizer

module vsc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  (* async_reg = "true" *) logic stage1_q;
  (* async_reg = "true" *) logic stage2_q;

  // Assert at once, release two edges after rst_n rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_n_sync = stage2_q;

endmodule
