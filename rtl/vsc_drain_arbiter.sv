// Drain arbiter

module vsc_drain_arbiter
  import vsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [BANKS-1:0] ready_pulse,
  input  logic credit_pulse,
  output logic [BANKS-1:0] grant_pulse,
  output logic busy,
  output logic credit_error
);

  logic [BANKS-1:0] ready_q;
  logic [READY_COUNT_W-1:0] ready_count_q [BANKS];
  logic [BANKS-1:0] requesting;
  logic [L2_CREDIT_W-1:0] credit_count_q;
  logic credit_available;
  logic credit_full;
  logic credit_dropped;
  logic credit_taken;
  logic credit_error_q;
  logic [BANKS-1:0] priority_mask_q;
  logic [BANKS-1:0] masked_request;
  logic [BANKS-1:0] masked_grant;
  logic [BANKS-1:0] plain_grant;
  logic [BANKS-1:0] grant;
  logic grant_any;
  logic [BANKS-1:0] grant_q;
  logic [COLUMNS-1:0] delay_busy;

  // register ready pulses from across the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= ready_pulse;
    end
  end

  // find banks with a half-line waiting
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      requesting[bank] = |ready_count_q[bank];
    end
  end

  assign credit_available = |credit_count_q;

  // pick the first requester after the last grant, else the first one
  assign masked_request = requesting & priority_mask_q;
  assign masked_grant = masked_request & (~masked_request + 1'b1);
  assign plain_grant = requesting & (~requesting + 1'b1);

  always_comb begin
    if (!credit_available) begin
      grant = '0;
    end else if (|masked_request) begin
      grant = masked_grant;
    end else begin
      grant = plain_grant;
    end
  end

  assign grant_any = |grant;

  // move the priority past the granted bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask_q <= '0;
    end else if (grant_any) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        priority_mask_q[bank] <= |(grant & BANKS'((1 << bank) - 1));
      end
    end
  end

  // count half-lines waiting in each bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        ready_count_q[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        case ({ready_q[bank], grant[bank]})
          2'b10: ready_count_q[bank] <= ready_count_q[bank] + 1'b1;
          2'b01: ready_count_q[bank] <= ready_count_q[bank] - 1'b1;
          default: ready_count_q[bank] <= ready_count_q[bank];
        endcase
      end
    end
  end

  // Drop a credit that would wrap a full count. A grant in the same cycle spends one, so the
  // credit is kept then.
  assign credit_full = &credit_count_q;
  assign credit_dropped = credit_pulse & credit_full & ~grant_any;
  assign credit_taken = credit_pulse & ~credit_dropped;

  // count L2 credits, spent at the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count_q <= '0;
    end else begin
      case ({credit_taken, grant_any})
        2'b10: credit_count_q <= credit_count_q + 1'b1;
        2'b01: credit_count_q <= credit_count_q - 1'b1;
        default: credit_count_q <= credit_count_q;
      endcase
    end
  end

  // flag a dropped credit until the core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_error_q <= 1'b0;
    end else if (credit_dropped) begin
      credit_error_q <= 1'b1;
    end
  end

  assign credit_error = credit_error_q;

  // register the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
    end else begin
      grant_q <= grant;
    end
  end

  // delay the grant by one register per column eastward
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    if (column == 0) begin : g_direct
      assign grant_pulse[column] = grant_q[column];
      assign grant_pulse[column + COLUMNS] = grant_q[column + COLUMNS];
      assign delay_busy[column] = 1'b0;
    end else begin : g_delayed
      logic [column-1:0][1:0] delay_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          delay_q <= '0;
        end else begin
          delay_q[0] <= {grant_q[column + COLUMNS], grant_q[column]};
          for (int stage = 1; stage < column; stage++) begin
            delay_q[stage] <= delay_q[stage - 1];
          end
        end
      end

      assign grant_pulse[column] = delay_q[column - 1][0];
      assign grant_pulse[column + COLUMNS] = delay_q[column - 1][1];
      assign delay_busy[column] = |delay_q;
    end
  end

  // stay busy until every grant has reached its bank
  assign busy = |requesting | |ready_q | |grant_q | |delay_busy;

  // check counters and grants
  a_grant_onehot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant_q));
  a_credit_saturated: assert property (@(posedge clk) disable iff (!rst_n)
    credit_taken && !grant_any |-> !credit_full);
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    a_ready_overflow: assert property (@(posedge clk) disable iff (!rst_n)
      ready_q[bank] && !grant[bank] |-> !(&ready_count_q[bank]));
  end

endmodule
