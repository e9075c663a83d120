// Un-stripe and address generation

module vsc_unstripe
  import vsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic lane_valid,
  input  logic [BEAT_W-1:0] lane_data,
  input  logic [BEAT_BYTES-1:0] lane_pred,
  output logic lane_pop,
  input  logic desc_valid,
  input  logic [ADDR_W-1:0] desc_base,
  input  logic [31:0] desc_stride,
  input  logic [1:0] desc_ew,
  input  logic [18:0] desc_bytes,
  input  logic desc_unit,
  input  logic desc_strided,
  input  logic desc_single,
  input  logic desc_filled,
  output logic desc_pop,
  output logic out_valid,
  output logic [BEAT_W-1:0] out_data,
  output logic [BEAT_BYTES-1:0] out_be,
  output logic [ADDR_W-1:0] out_addr,
  output logic [4:0] out_rotate,
  output logic error_pulse,
  output logic busy,
  output logic idle
);

  // Byte of the lane transfer that holds byte p of the element-ordered beat
  function automatic int source_byte(input int width_log, input int p);
    int element;
    int offset;
    element = p >> width_log;
    offset = p & ((1 << width_log) - 1);
    return 8 * (element % 4) + (element / 4) * (1 << width_log) + offset;
  endfunction

  // Predicate bit of the element that holds byte p
  function automatic int predicate_bit(input int width_log, input int p);
    int element;
    element = p >> width_log;
    return 8 * (element % 4) + element / 4;
  endfunction

  logic active_q;
  logic flush_q;
  logic behind_q;
  logic last_q;
  logic [4:0] element_q;
  logic transfer_end_q;
  logic unit_q;
  logic strided_q;
  logic [1:0] ew_q;
  logic [ADDR_W-1:0] addr_q;
  logic [ADDR_W-1:0] end_q;
  logic [31:0] stride_q;
  logic [18:0] remaining_q;

  logic [ADDR_W-1:0] head_end;
  logic head_flush;
  logic carry_next;

  logic unit_now;
  logic strided_now;
  logic last_now;
  logic [4:0] element_now;
  logic transfer_end_now;
  logic [1:0] ew_now;
  logic [ADDR_W-1:0] addr_now;
  logic [18:0] remaining_now;

  logic [5:0] element_bytes;
  logic [4:0] last_element;
  logic issue_active;
  logic issue_head;
  logic issue;
  logic issue_last;
  logic take;
  logic flush_needed;
  logic finishing;
  logic load;
  logic element_beat;
  logic beat;
  logic [ADDR_W-1:0] step;
  logic [ADDR_W-1:0] addr_step;

  logic [BEAT_W-1:0] order8;
  logic [BEAT_W-1:0] order16;
  logic [BEAT_W-1:0] order32;
  logic [BEAT_BYTES-1:0] pred8;
  logic [BEAT_BYTES-1:0] pred16;
  logic [BEAT_BYTES-1:0] pred32;
  logic [BEAT_BYTES-1:0] pred64;
  logic [BEAT_W-1:0] unstriped;
  logic [BEAT_BYTES-1:0] predicate;
  logic [BEAT_BYTES-1:0] within_vl;
  logic [BEAT_BYTES-1:0] element_mask;
  logic [BEAT_BYTES-1:0] be_next;
  logic [ADDR_W-1:0] addr_next;
  logic [4:0] rotate_next;

  // End of the queue head
  assign head_end = desc_base + ADDR_W'(desc_bytes);

  // Decide residue carry into the queue head
  assign carry_next = desc_valid & desc_unit & desc_filled & (desc_ew == ew_q) & (desc_base == end_q);

  // Work on the queue head while idle
  // An idle X1 issues the first step of the head at the edge that loads it,
  // so that a descriptor taken with its transfer costs no cycle. The select
  // is active_q alone, and the head comes from registers.
  assign unit_now = active_q ? unit_q : desc_unit;
  assign strided_now = active_q ? strided_q : desc_strided;
  assign last_now = active_q ? last_q : desc_single;
  assign element_now = active_q ? element_q : '0;
  assign transfer_end_now = active_q & transfer_end_q;
  assign ew_now = active_q ? ew_q : desc_ew;
  assign addr_now = !active_q ? desc_base : behind_q ? addr_step : addr_q;
  assign remaining_now = active_q ? remaining_q : desc_bytes;

  // Sequence transfers and elements
  assign element_bytes = 6'd1 << ew_now;
  assign last_element = 5'd31 >> ew_now;
  assign issue_active = active_q & ~flush_q & lane_valid;
  assign issue_head = ~active_q & desc_valid & desc_filled & lane_valid;
  assign issue = issue_active | issue_head;
  assign issue_last = issue_active & last_q;
  assign take = issue & (~strided_now | last_now | transfer_end_now);

  // A unit store that carries nothing forward ends with a flush beat, unless it
  // ends on a beat boundary and so leaves no residue.
  assign flush_needed = issue_last & unit_q & ~carry_next & (end_q[4:0] != '0);

  // A one-transfer unit store issued from the queue head has the next
  // descriptor behind the head, out of view, so its residue is flushed.
  assign head_flush = desc_single & desc_unit & (head_end[4:0] != '0);

  // Load the next descriptor after the last step
  assign finishing = ~active_q | flush_q | (issue_last & ~flush_needed);
  assign load = finishing & desc_valid;

  // Issue beats and pop the queues
  assign element_beat = issue & (unit_now | strided_now);
  assign beat = element_beat | flush_q;
  assign lane_pop = take & advance;
  assign desc_pop = load & advance;
  assign busy = active_q | out_valid;

  // Nothing left to issue from what the queues hold
  assign idle = ~out_valid & ~flush_q & ~(active_q & lane_valid) & ~(~active_q & desc_valid);

  // Update descriptor control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      flush_q <= 1'b0;
      behind_q <= 1'b0;
    end else if (advance) begin
      if (load) begin
        active_q <= desc_filled & ~(issue_head & desc_single & ~head_flush);
        flush_q <= issue_head & desc_single & head_flush;
        behind_q <= issue_head;
      end else if (finishing) begin
        active_q <= 1'b0;
        flush_q <= 1'b0;
      end else if (issue) begin
        flush_q <= flush_needed;
      end
    end
  end

  // Step the address, the byte count and the element, and flag the last step one cycle ahead
  // A descriptor issued at the edge that loads it keeps the address of that
  // first step, so that no adder follows the queue head. Its later steps take
  // their address from the adder behind addr_q instead.
  assign step = strided_q ? {{(ADDR_W - 32){stride_q[31]}}, stride_q} : ADDR_W'(BEAT_BYTES);
  assign addr_step = addr_q + step;

  always_ff @(posedge clk) begin
    if (advance && load) begin
      unit_q <= desc_unit;
      strided_q <= desc_strided;
      ew_q <= desc_ew;
      end_q <= head_end;
      stride_q <= desc_stride;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && load && !issue_head) begin
      last_q <= desc_single;
      element_q <= '0;
      transfer_end_q <= 1'b0;
      addr_q <= desc_base;
      remaining_q <= desc_bytes;
    end else if (advance && issue) begin
      last_q <= strided_now ? remaining_now <= 19'(2 * element_bytes) : remaining_now <= 19'd64;
      element_q <= take ? '0 : element_now + 5'd1;
      transfer_end_q <= ~take & (element_now + 5'd1 == last_element);
      addr_q <= active_q ? addr_step : desc_base;
      remaining_q <= remaining_now - (strided_now ? 19'(element_bytes) : 19'd32);
    end
  end

  // Reorder elements for each width
  for (genvar p = 0; p < BEAT_BYTES; p++) begin : g_byte
    assign order8[8*p +: 8] = lane_data[8*source_byte(0, p) +: 8];
    assign order16[8*p +: 8] = lane_data[8*source_byte(1, p) +: 8];
    assign order32[8*p +: 8] = lane_data[8*source_byte(2, p) +: 8];
    assign pred8[p] = lane_pred[predicate_bit(0, p)];
    assign pred16[p] = lane_pred[predicate_bit(1, p)];
    assign pred32[p] = lane_pred[predicate_bit(2, p)];
    assign pred64[p] = lane_pred[predicate_bit(3, p)];
    assign within_vl[p] = remaining_now > 19'(p);
    assign element_mask[p] = 5'(p >> ew_now) == element_now;
  end

  always_comb begin
    case (ew_now)
      2'd0: begin
        unstriped = order8;
        predicate = pred8;
      end
      2'd1: begin
        unstriped = order16;
        predicate = pred16;
      end
      2'd2: begin
        unstriped = order32;
        predicate = pred32;
      end
      default: begin
        unstriped = lane_data;
        predicate = pred64;
      end
    endcase
  end

  // Form byte enables, address and rotation
  assign be_next = issue ? predicate & (strided_now ? element_mask : within_vl) : '0;
  assign addr_next = flush_q ? end_q : addr_now;

  // A strided element stays at its place in the beat and its offset is folded
  // into the rotation, so the X2 rotator also selects the element.
  assign rotate_next = strided_now ? addr_now[4:0] - 5'(element_now << ew_now) : addr_next[4:0];

  // X1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      error_pulse <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= beat;
      end
      error_pulse <= desc_pop & ~desc_unit & ~desc_strided;
    end
  end

  // A flush beat keeps the data of the previous beat, since it enables no byte
  always_ff @(posedge clk) begin
    if (advance && element_beat) begin
      out_data <= unstriped;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && beat) begin
      out_be <= be_next;
      out_addr <= addr_next;
      out_rotate <= rotate_next;
    end
  end

endmodule
