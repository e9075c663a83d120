// Configuration clock-domain crossing

module vsc_cfg_cdc
  import vsc_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  cfg_image_t image_in,
  input  logic send,
  input  logic core_in_reset,
  output logic pending,
  input  logic clk,
  input  logic rst_n,
  output logic [3:0] cfg_age_limit,
  output logic [3:0] cfg_age_shift,
  output logic [5:0] cfg_free_threshold,
  output logic cfg_flush
);

  logic request_q;
  logic ahb_reset_q;
  logic resend_q;
  cfg_image_t held_q;
  logic ack_sync;
  logic echo_sync;
  logic start;

  logic request_sync;
  logic ahb_reset_sync;
  logic ack_q;
  logic capture;
  logic taken_q;
  logic toggle_q;
  logic flush_base_q;

  // synchronize each handshake line into the other domain
  vsc_sync u_request_sync (
    .clk(clk),
    .d(request_q),
    .q(request_sync)
  );

  vsc_sync u_ahb_reset_sync (
    .clk(clk),
    .d(ahb_reset_q),
    .q(ahb_reset_sync)
  );

  vsc_sync u_ack_sync (
    .clk(hclk),
    .d(ack_q),
    .q(ack_sync)
  );

  vsc_sync u_echo_sync (
    .clk(hclk),
    .d(ahb_reset_sync),
    .q(echo_sync)
  );

  // Hold the reset flag until the core side has echoed it, and start nothing while the echo is
  // high. A request cut short by this reset can then never be taken while the held image changes.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_reset_q <= 1'b1;
    end else if (echo_sync) begin
      ahb_reset_q <= 1'b0;
    end
  end

  // start a transfer once both sides are idle
  assign start = resend_q & ~core_in_reset & ~ahb_reset_q & ~echo_sync & ~request_q & ~ack_sync;

  // note every write, reset and core reset until a transfer starts
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      resend_q <= 1'b1;
    end else begin
      resend_q <= send | core_in_reset | (resend_q & ~start);
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_q <= 1'b0;
    end else begin
      request_q <= start | (request_q & ~ack_sync);
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      held_q <= image_in;
    end
  end

  assign pending = resend_q | request_q;

  // Let the acknowledge follow the request through a core reset. An acknowledge that fell early
  // would let the AHB side load a new image while a late request still takes the old one.
  always_ff @(posedge clk) begin
    ack_q <= request_sync;
  end

  assign capture = request_sync & ~ack_q;

  // take the image on the first cycle of a request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_age_limit <= CFG_RESET_IMAGE.age_limit;
      cfg_age_shift <= CFG_RESET_IMAGE.age_shift;
      cfg_free_threshold <= CFG_RESET_IMAGE.free_threshold;
      taken_q <= 1'b0;
    end else begin
      taken_q <= capture;
      if (capture) begin
        cfg_age_limit <= held_q.age_limit;
        cfg_age_shift <= held_q.age_shift;
        cfg_free_threshold <= held_q.free_threshold;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      toggle_q <= held_q.flush_toggle;
    end
  end

  // Turn a change of the flush toggle into one pulse. The reference survives a core reset, so
  // a FLUSH written while the core was in reset still acts once the image arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_flush <= 1'b0;
    end else begin
      cfg_flush <= taken_q & (toggle_q ^ flush_base_q);
    end
  end

  // Compare against the toggle's reset value after an AHB reset, so that resending the reset
  // image does not flush.
  always_ff @(posedge clk) begin
    if (ahb_reset_sync) begin
      flush_base_q <= CFG_RESET_IMAGE.flush_toggle;
    end else if (taken_q) begin
      flush_base_q <= toggle_q;
    end
  end

endmodule
