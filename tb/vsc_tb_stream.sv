// Lane and descriptor drivers

module vsc_tb_stream
  import vsc_tb_pkg::*;
(
  input  logic clk,
  output logic lane_valid,
  input  logic lane_ready,
  input  logic lane_active,
  output logic [255:0] lane_data,
  output logic [31:0] lane_pred,
  output logic desc_valid,
  input  logic desc_ready,
  output logic [39:0] desc_base,
  output logic [31:0] desc_stride,
  output logic [1:0] desc_ew,
  output logic [15:0] desc_vl
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    lane_valid = 1'b0;
    lane_data = '0;
    lane_pred = '0;
    desc_valid = 1'b0;
    desc_base = '0;
    desc_stride = '0;
    desc_ew = '0;
    desc_vl = '0;
  end

  // Present the queue heads and hold each until taken. A gap is only inserted between transfers.
  always @(posedge clk) begin
    bit lane_taken;
    bit desc_taken;
    lane_taken = lane_valid && lane_ready;
    desc_taken = desc_valid && desc_ready;

    // retire taken transfers
    if (lane_taken) begin
      if (lane_active !== 1'b1)
        fail("lane transfer taken while lane_active is low");
      if (lane_queue.size() == 0)
        fail("lane transfer taken from an empty queue");
      else begin
        note_lane(lane_queue[0].store);
        void'(lane_queue.pop_front());
      end
      lane_accepts++;
      last_lane_accept = cycle;
      lane_accept_cycle.push_back(cycle);
    end
    if (desc_taken) begin
      if (desc_queue.size() == 0)
        fail("descriptor taken from an empty queue");
      else begin
        if (is_misaligned(desc_queue[0]))
          error_accepts++;
        note_desc(desc_queue[0].store);
        void'(desc_queue.pop_front());
      end
      desc_accepts++;
      desc_accept_cycle.push_back(cycle);
    end

    // Abandon every started store at an edge with lane_active low. Stores not started are kept and offered whole.
    if (lane_active === 1'b0)
      drop_started();

    // present the next lane transfer
    if (lane_queue.size() != 0 && ((lane_valid && !lane_taken) || !gap_chance(lane_gap_pct))) begin
      lane_valid <= 1'b1;
      lane_data <= lane_queue[0].data;
      lane_pred <= lane_queue[0].pred;
    end else begin
      lane_valid <= 1'b0;
    end

    // present the next descriptor
    if (desc_queue.size() != 0 && ((desc_valid && !desc_taken) || !gap_chance(desc_gap_pct))) begin
      desc_valid <= 1'b1;
      desc_base <= desc_queue[0].base;
      desc_stride <= desc_queue[0].stride;
      desc_ew <= desc_queue[0].ew;
      desc_vl <= desc_queue[0].vl;
    end else begin
      desc_valid <= 1'b0;
    end
  end

  function automatic void note_done(int id);
    if (store_desc_taken[id] && store_lanes_taken[id] == store_transfers[id] && !store_done_cycle.exists(id))
      store_done_cycle[id] = cycle;
  endfunction

  function automatic void note_lane(int id);
    if (id < 0)
      return;
    store_started[id] = 1'b1;
    store_lanes_taken[id] = store_lanes_taken.exists(id) ? store_lanes_taken[id] + 1 : 1;
    if (!store_desc_taken.exists(id))
      store_desc_taken[id] = 1'b0;
    note_done(id);
  endfunction

  function automatic void note_desc(int id);
    if (id < 0)
      return;
    store_started[id] = 1'b1;
    store_desc_taken[id] = 1'b1;
    if (!store_lanes_taken.exists(id))
      store_lanes_taken[id] = 0;
    note_done(id);
  endfunction

  function automatic bit is_cut(int id);
    return id >= 0 && store_started.exists(id) && !store_done_cycle.exists(id);
  endfunction

  function automatic void drop_started();
    lane_t lanes[$];
    desc_t descs[$];
    foreach (lane_queue[k]) begin
      if (is_cut(lane_queue[k].store))
        store_dropped[lane_queue[k].store] = 1'b1;
      else
        lanes.push_back(lane_queue[k]);
    end
    foreach (desc_queue[k]) begin
      if (is_cut(desc_queue[k].store))
        store_dropped[desc_queue[k].store] = 1'b1;
      else
        descs.push_back(desc_queue[k]);
    end
    if (lanes.size() == lane_queue.size() && descs.size() == desc_queue.size())
      return;
    $display("[%0d] source drops %0d lane transfers and %0d descriptors of started stores", cycle,
             lane_queue.size() - lanes.size(), desc_queue.size() - descs.size());
    source_drops++;
    lane_queue = lanes;
    desc_queue = descs;
  endfunction

endmodule
