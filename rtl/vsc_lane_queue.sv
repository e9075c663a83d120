// Lane input queue

module vsc_lane_queue
  import vsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  output logic in_active,
  input  logic in_valid,
  output logic in_ready,
  input  logic [BEAT_W-1:0] in_data,
  input  logic [BEAT_BYTES-1:0] in_pred,
  output logic out_valid,
  output logic [BEAT_W-1:0] out_data,
  output logic [BEAT_BYTES-1:0] out_pred,
  input  logic out_pop
);

  localparam int DEPTH = 2;

  logic [BEAT_W-1:0] data_q [DEPTH];
  logic [BEAT_BYTES-1:0] pred_q [DEPTH];
  logic write_ptr_q;
  logic read_ptr_q;
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic ready_q;
  logic active_q;
  logic push;

  // Handshake
  assign in_ready = ready_q & rst_n;
  assign in_active = active_q & rst_n;
  assign push = in_valid & in_ready;
  assign count_next = count_q + 2'(push) - 2'(out_pop);

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      count_q <= '0;
      ready_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q ^ push;
      read_ptr_q <= read_ptr_q ^ out_pop;
      count_q <= count_next;
      ready_q <= ~hold & (count_next <= 2'(DEPTH - 1));
      active_q <= 1'b1;
    end
  end

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_ptr_q == 1'(i)) begin
        data_q[i] <= in_data;
        pred_q[i] <= in_pred;
      end
    end
  end

  // Head
  assign out_valid = count_q != '0;
  assign out_data = data_q[read_ptr_q];
  assign out_pred = pred_q[read_ptr_q];

  // Check occupancy
  overflow_check: assert property (@(posedge clk) disable iff (!rst_n) push |-> count_q != 2'(DEPTH));
  underflow_check: assert property (@(posedge clk) disable iff (!rst_n) out_pop |-> out_valid);

endmodule
