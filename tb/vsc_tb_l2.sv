// L2 write port model

module vsc_tb_l2
  import vsc_tb_pkg::*;
(
  input  logic clk,
  input  logic l2_valid,
  input  logic [39:0] l2_addr,
  input  logic [255:0] l2_data,
  input  logic [31:0] l2_be,
  output logic l2_credit,
  input  logic l2_active
);

  timeunit 1ns;
  timeprecision 1ps;

  logic credit_q;

  initial credit_q = 1'b0;

  // The L2 only drives a credit while l2_active is high, so one that is pending when the core reset falls is withdrawn.
  assign l2_credit = credit_q && l2_active;

  logic active_q;

  initial active_q = 1'b0;

  // Slots are free, credited to the core, or holding a beat, so the credits owed are what is left. An L2 that
  // breaks the credit rule (l2_double_credit) also grants the credits it held back while l2_active was low.
  always @(posedge clk) begin
    // deliver the credit of this cycle
    if (credit_q && l2_active) begin
      l2_outstanding++;
      l2_credit_cycle.push_back(cycle);
      if (l2_credit_allowance > 0)
        l2_credit_allowance--;
    end

    // hold back what is owed while the core is in reset
    if (l2_active === 1'b0 && active_q)
      l2_held_back = l2_slots - l2_occupied - l2_outstanding + l2_bonus;
    if (l2_active === 1'b1 && !active_q) begin
      if (l2_double_credit && l2_held_back > 0) begin
        l2_bonus += l2_held_back;
        $display("[%0d] L2 grants %0d held-back credits on top of its free slots", cycle, l2_held_back);
      end
      l2_held_back = 0;
    end
    active_q = (l2_active === 1'b1);

    // a core in reset has lost its credits, which are owed again
    if (!l2_active)
      l2_outstanding = 0;

    // accept a beat
    if (l2_valid) begin
      if (!l2_active)
        fail("l2_valid while l2_active is low");
      if (l2_outstanding == 0)
        fail($sformatf("l2_valid without a credit, address %h", l2_addr));
      else
        l2_outstanding--;
      l2_occupied++;
      if (l2_occupied > l2_slots) begin
        l2_overflows++;
        if (l2_expect_overflow)
          $display("[%0d] L2 buffer overflow detected: %0d beats held in %0d slots", cycle, l2_occupied, l2_slots);
        else
          fail($sformatf("L2 buffer overflows: %0d beats held in %0d slots", l2_occupied, l2_slots));
      end
      if (l2_addr[4:0] != 0)
        fail($sformatf("l2_addr %h is not 32-byte aligned", l2_addr));
      if (l2_be == 0)
        fail($sformatf("l2 beat to %h has no byte enabled", l2_addr));
      if ($isunknown(l2_addr) || $isunknown(l2_be))
        fail("l2 address or byte enables unknown");
      l2_beats++;
      l2_beat_cycle.push_back(cycle);
      l2_beat_addr.push_back(l2_addr);
      for (int k = 0; k < 32; k++) begin
        if (l2_be[k])
          store_byte(address_t'({l2_addr[39:5], 5'(k)}), l2_data[8 * k +: 8]);
      end
    end

    // free one slot at the drain rate
    if (l2_drain_period > 0 && l2_occupied > 0 && cycle % l2_drain_period == 0) begin
      l2_occupied--;
      if (!active_q)
        l2_held_back++;
    end

    // offer a credit for the next cycle
    credit_q <= (l2_slots - l2_occupied - l2_outstanding + l2_bonus > 0) && !gap_chance(l2_credit_gap_pct)
                && !l2_credit_hold && l2_credit_allowance != 0;
  end

  // Check each byte against the values queued in this phase, so stale or foreign data fails at once.
  function automatic void store_byte(address_t address, logic [7:0] value);
    if ($isunknown(value)) begin
      fail($sformatf("l2 byte %h unknown", address));
      return;
    end
    if (!value_set.exists(address))
      fail($sformatf("l2 writes byte %h, which no store of this phase writes", address));
    else if (!value_set[address][value])
      fail($sformatf("l2 writes %h to byte %h, a value no store of this phase writes", value, address));
    memory_byte[address] = value;
    memory_phase[address] = phase;
    memory_cycle[address] = cycle;
  endfunction

endmodule
