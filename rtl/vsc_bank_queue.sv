// Bank input queue

module vsc_bank_queue
  import vsc_pkg::TAG_W, vsc_pkg::BEAT_W, vsc_pkg::BEAT_BYTES, vsc_pkg::QUEUE_DEPTH;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  rst_n,
  input  logic                  beat_valid,
  input  logic [TAG_W-1:0]      beat_tag,
  input  logic                  beat_half,
  input  logic [BEAT_W-1:0]     beat_data,
  input  logic [BEAT_BYTES-1:0] beat_be,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [TAG_W-1:0]      head_tag,
  output logic                  head_half,
  output logic [BEAT_W-1:0]     head_data,
  output logic [BEAT_BYTES-1:0] head_be
);

  localparam int SLOTS = QUEUE_DEPTH - 1;
  localparam int POINTER_W = $clog2(SLOTS);
  localparam int COUNT_W = $clog2(SLOTS + 1);

  typedef struct packed {
    logic [TAG_W-1:0]      tag;
    logic                  half;
    logic [BEAT_BYTES-1:0] be;
    logic [BEAT_W-1:0]     data;
  } beat_t;

  beat_t                incoming;
  beat_t                head_q;
  beat_t                slot_q [SLOTS];
  logic                 head_valid_q;
  logic [POINTER_W-1:0] read_pointer_q;
  logic [POINTER_W-1:0] write_pointer_q;
  logic [COUNT_W-1:0]   count_q;
  logic                 head_free;
  logic                 slots_empty;
  logic                 refill;
  logic                 bypass;
  logic                 push;

  assign incoming = {beat_tag, beat_half, beat_be, beat_data};

  // Load the head with the oldest waiting beat
  assign head_free = !head_valid_q || pop;
  assign slots_empty = count_q == '0;
  assign refill = head_free && !slots_empty;
  assign bypass = head_free && slots_empty && beat_valid;
  assign push = beat_valid && !bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= !slots_empty || beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_q <= slots_empty ? incoming : slot_q[read_pointer_q];
    end
  end

  // Hold waiting beats in slots
  always_ff @(posedge clk) begin
    if (push) begin
      slot_q[write_pointer_q] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (refill) begin
        read_pointer_q <= (read_pointer_q == POINTER_W'(SLOTS - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      if (push) begin
        write_pointer_q <= (write_pointer_q == POINTER_W'(SLOTS - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      count_q <= count_q + COUNT_W'(push) - COUNT_W'(refill);
    end
  end

  assign head_valid = head_valid_q;
  assign head_tag = head_q.tag;
  assign head_half = head_q.half;
  assign head_data = head_q.data;
  assign head_be = head_q.be;

  // Credits bound the queue, so a push into a full queue is a credit fault
  queue_overflow: assert property (@(posedge clk) disable iff (reset || !rst_n)
    !(push && !refill && count_q == COUNT_W'(SLOTS)));

endmodule
