// Bank drain queue and output

module vsc_bank_drain
  import vsc_pkg::TAG_W, vsc_pkg::BEAT_W, vsc_pkg::BEAT_BYTES;
#(
  parameter int ENTRIES = vsc_pkg::ENTRIES,
  localparam int ENTRY_W = $clog2(ENTRIES),
  localparam int COUNT_W = $clog2(ENTRIES + 1),
  localparam int LINE_BYTES = 2 * BEAT_BYTES
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  rst_n,
  input  logic                  grant_pulse,
  input  logic                  close_valid,
  input  logic [ENTRY_W-1:0]    close_entry,
  input  logic [ENTRIES-1:0]    lower_any,
  input  logic [ENTRIES-1:0]    upper_any,
  output logic [ENTRY_W-1:0]    read_entry,
  input  logic [TAG_W-1:0]      read_tag,
  input  logic [LINE_BYTES-1:0] read_bytes,
  output logic                  sram_read_enable,
  output logic [ENTRY_W:0]      sram_read_row,
  input  logic [BEAT_W-1:0]     sram_read_data,
  output logic [ENTRIES-1:0]    release_entries,
  output logic                  in_flight,
  output logic                  in_flight_next,
  output logic                  ready_pulse,
  output logic                  drain_valid,
  output logic [TAG_W-1:0]      drain_tag,
  output logic                  drain_half,
  output logic [BEAT_W-1:0]     drain_data,
  output logic [BEAT_BYTES-1:0] drain_be
);

  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic               lower;
    logic               upper;
  } line_t;

  logic                  grant_q;
  logic                  enqueue_valid_q;
  logic [ENTRY_W-1:0]    enqueue_entry_q;
  logic                  enqueue_lower;
  logic                  enqueue_upper;
  logic                  push;
  logic                  empty_line;
  line_t                 line_q [ENTRIES];
  logic [ENTRY_W-1:0]    write_pointer_q;
  logic [ENTRY_W-1:0]    read_pointer_q;
  logic [COUNT_W-1:0]    count_q;
  logic [ENTRY_W-1:0]    read_pointer_next;
  line_t                 head_q;
  logic                  lower_done_q;
  logic                  read_upper;
  logic                  last_half;
  logic                  pop;
  logic [1:0]            added;
  logic [6:0]            owed_q;
  logic                  pulse;
  logic                  ready_pulse_q;
  logic                  stage_valid_q;
  logic [TAG_W-1:0]      stage_tag_q;
  logic                  stage_half_q;
  logic [BEAT_BYTES-1:0] stage_be_q;
  logic [BEAT_BYTES-1:0] byte_enable;
  logic [BEAT_W-1:0]     drain_bytes;
  logic                  drain_valid_q;
  logic [TAG_W-1:0]      drain_tag_q;
  logic                  drain_half_q;
  logic [BEAT_W-1:0]     drain_data_q;
  logic [BEAT_BYTES-1:0] drain_be_q;

  // Register the grant
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= grant_pulse;
    end
  end

  // Enqueue a cycle after the close, once the last merge is in the byte-valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      enqueue_valid_q <= 1'b0;
    end else begin
      enqueue_valid_q <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    enqueue_entry_q <= close_entry;
  end

  assign enqueue_lower = lower_any[enqueue_entry_q];
  assign enqueue_upper = upper_any[enqueue_entry_q];
  assign push = enqueue_valid_q && (enqueue_lower || enqueue_upper);
  assign empty_line = enqueue_valid_q && !enqueue_lower && !enqueue_upper;

  // Queue closed lines in order
  always_ff @(posedge clk) begin
    if (push) begin
      line_q[write_pointer_q] <= '{entry: enqueue_entry_q, lower: enqueue_lower, upper: enqueue_upper};
    end
  end

  // Hold the head line in a register, so a grant reads the byte-valid bits through one select
  assign read_pointer_next = !pop ? read_pointer_q : (read_pointer_q == ENTRY_W'(ENTRIES - 1)) ? '0 : read_pointer_q + 1'b1;

  always_ff @(posedge clk) begin
    if (push && write_pointer_q == read_pointer_next) begin
      head_q <= '{entry: enqueue_entry_q, lower: enqueue_lower, upper: enqueue_upper};
    end else begin
      head_q <= line_q[read_pointer_next];
    end
  end

  // Read the lower half first
  assign read_upper = !head_q.lower || lower_done_q;
  assign last_half = read_upper || !head_q.upper;
  assign pop = grant_q && last_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      lower_done_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == ENTRY_W'(ENTRIES - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      read_pointer_q <= read_pointer_next;
      count_q <= count_q + COUNT_W'(push) - COUNT_W'(pop);
      if (grant_q) begin
        lower_done_q <= !last_half;
      end
    end
  end

  // Free a line after its last half is read, or at once if it has none
  always_comb begin
    release_entries = '0;
    if (empty_line) begin
      release_entries[enqueue_entry_q] = 1'b1;
    end
    if (pop) begin
      release_entries[head_q.entry] = 1'b1;
    end
  end

  // Announce each half with one ready pulse a cycle
  assign added = push ? {1'b0, enqueue_lower} + {1'b0, enqueue_upper} : 2'd0;
  assign pulse = owed_q != '0 || added != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      owed_q <= '0;
      ready_pulse_q <= 1'b0;
    end else begin
      owed_q <= owed_q + 7'(added) - 7'(pulse);
      ready_pulse_q <= pulse;
    end
  end

  // Read the head half on a grant
  assign read_entry = head_q.entry;
  assign sram_read_enable = grant_q;
  assign sram_read_row = {head_q.entry, read_upper};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= grant_q;
    end
  end

  always_ff @(posedge clk) begin
    stage_tag_q <= read_tag;
    stage_half_q <= read_upper;
    stage_be_q <= read_upper ? read_bytes[LINE_BYTES-1:BEAT_BYTES] : read_bytes[BEAT_BYTES-1:0];
  end

  // Zero the output register when idle, since the gather chain ORs the banks
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid_q <= 1'b0;
    end else begin
      drain_valid_q <= stage_valid_q;
    end
  end

  assign byte_enable = stage_valid_q ? stage_be_q : '0;

  // Send bytes that the line never wrote as zero, not as an older line's data
  for (genvar byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin : g_data
    assign drain_bytes[8*byte_index +: 8] = byte_enable[byte_index] ? sram_read_data[8*byte_index +: 8] : 8'h00;
  end

  always_ff @(posedge clk) begin
    drain_tag_q <= stage_valid_q ? stage_tag_q : '0;
    drain_half_q <= stage_valid_q && stage_half_q;
    drain_be_q <= byte_enable;
    drain_data_q <= drain_bytes;
  end

  assign in_flight = stage_valid_q || drain_valid_q;
  assign in_flight_next = grant_q || stage_valid_q;
  assign ready_pulse = ready_pulse_q;
  assign drain_valid = drain_valid_q;
  assign drain_tag = drain_tag_q;
  assign drain_half = drain_half_q;
  assign drain_data = drain_data_q;
  assign drain_be = drain_be_q;

  // The arbiter grants only halves that were announced
  grant_needs_line: assert property (@(posedge clk) disable iff (reset || !rst_n)
    grant_q |-> count_q != '0);

  queue_bounded: assert property (@(posedge clk) disable iff (reset || !rst_n)
    count_q <= COUNT_W'(ENTRIES));

endmodule
