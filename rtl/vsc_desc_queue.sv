// Descriptor input queue

module vsc_desc_queue
  import vsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic in_valid,
  output logic in_ready,
  input  logic [ADDR_W-1:0] in_base,
  input  logic [31:0] in_stride,
  input  logic [1:0] in_ew,
  input  logic [15:0] in_vl,
  output logic out_valid,
  output logic [ADDR_W-1:0] out_base,
  output logic [31:0] out_stride,
  output logic [1:0] out_ew,
  output logic [18:0] out_bytes,
  output logic out_unit,
  output logic out_strided,
  output logic out_single,
  output logic out_filled,
  input  logic out_pop,
  output logic accept_pulse
);

  localparam int DEPTH = 4;

  logic [ADDR_W-1:0] base_q [DEPTH];
  logic [31:0] stride_q [DEPTH];
  logic [1:0] ew_q [DEPTH];
  logic [18:0] bytes_q [DEPTH];
  logic unit_q [DEPTH];
  logic strided_q [DEPTH];
  logic single_q [DEPTH];
  logic filled_q [DEPTH];
  logic [1:0] write_ptr_q;
  logic [1:0] read_ptr_q;
  logic [2:0] count_q;
  logic [2:0] count_next;
  logic ready_q;
  logic push;
  logic [2:0] align;
  logic misaligned;
  logic unit;
  logic strided;
  logic single;
  logic [18:0] bytes;

  // Handshake
  assign in_ready = ready_q & rst_n;
  assign push = in_valid & in_ready;
  assign count_next = count_q + 3'(push) - 3'(out_pop);

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      ready_q <= 1'b0;
      accept_pulse <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + 2'(push);
      read_ptr_q <= read_ptr_q + 2'(out_pop);
      count_q <= count_next;
      ready_q <= ~hold & (count_next <= 3'(DEPTH - 1));
      accept_pulse <= push;
    end
  end

  // Classify and size on entry, off the paths that read the head
  always_comb begin
    case (in_ew)
      2'd0: align = 3'b000;
      2'd1: align = 3'b001;
      2'd2: align = 3'b011;
      default: align = 3'b111;
    endcase
  end

  assign misaligned = |((in_base[2:0] | in_stride[2:0]) & align);
  assign unit = ~misaligned & (in_stride == (32'd1 << in_ew));
  assign strided = ~misaligned & ~unit;
  assign single = strided ? in_vl == 16'd1 : in_vl <= 16'(32 >> in_ew);
  assign bytes = 19'(in_vl) << in_ew;

  // Storage
  // Reset the vl > 0 flag, so that the issue decision of X1, which reads it
  // from the head, is never unknown after reset.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled_q[i] <= 1'b0;
      end else if (push && write_ptr_q == 2'(i)) begin
        filled_q[i] <= bytes != '0;
      end
    end

    always_ff @(posedge clk) begin
      if (push && write_ptr_q == 2'(i)) begin
        base_q[i] <= in_base;
        stride_q[i] <= in_stride;
        ew_q[i] <= in_ew;
        bytes_q[i] <= bytes;
        unit_q[i] <= unit;
        strided_q[i] <= strided;
        single_q[i] <= single;
      end
    end
  end

  // Head
  assign out_valid = count_q != '0;
  assign out_base = base_q[read_ptr_q];
  assign out_stride = stride_q[read_ptr_q];
  assign out_ew = ew_q[read_ptr_q];
  assign out_bytes = bytes_q[read_ptr_q];
  assign out_unit = unit_q[read_ptr_q];
  assign out_strided = strided_q[read_ptr_q];
  assign out_single = single_q[read_ptr_q];
  assign out_filled = filled_q[read_ptr_q];

  // Check occupancy
  overflow_check: assert property (@(posedge clk) disable iff (!rst_n) push |-> count_q != 3'(DEPTH));
  underflow_check: assert property (@(posedge clk) disable iff (!rst_n) out_pop |-> out_valid);

endmodule
