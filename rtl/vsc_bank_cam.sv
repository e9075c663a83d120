// Bank entry array and merge

module vsc_bank_cam
  import vsc_pkg::TAG_W, vsc_pkg::BEAT_W, vsc_pkg::BEAT_BYTES;
#(
  parameter int ENTRIES = vsc_pkg::ENTRIES,
  localparam int ENTRY_W = $clog2(ENTRIES),
  localparam int LINE_BYTES = 2 * BEAT_BYTES
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  rst_n,
  input  logic                  head_valid,
  input  logic [TAG_W-1:0]      head_tag,
  input  logic                  head_half,
  input  logic [BEAT_W-1:0]     head_data,
  input  logic [BEAT_BYTES-1:0] head_be,
  output logic                  pop,
  output logic                  write_valid,
  output logic                  write_allocated,
  output logic [ENTRY_W-1:0]    write_entry,
  output logic                  write_half,
  output logic [BEAT_W-1:0]     write_data,
  output logic [BEAT_BYTES-1:0] write_be,
  input  logic                  close_valid,
  input  logic [ENTRY_W-1:0]    close_entry,
  input  logic [ENTRIES-1:0]    release_entries,
  input  logic [ENTRY_W-1:0]    read_entry,
  output logic [TAG_W-1:0]      read_tag,
  output logic [LINE_BYTES-1:0] read_bytes,
  output logic [ENTRIES-1:0]    entry_open,
  output logic [ENTRIES-1:0]    entry_closed,
  output logic [ENTRIES-1:0]    entry_full,
  output logic [ENTRIES-1:0]    lower_any,
  output logic [ENTRIES-1:0]    upper_any
);

  logic [TAG_W-1:0]      tag_q [ENTRIES];
  logic [LINE_BYTES-1:0] byte_valid_q [ENTRIES];
  logic [ENTRIES-1:0]    open_q;
  logic [ENTRIES-1:0]    closed_q;
  logic [ENTRIES-1:0]    match;
  logic [ENTRIES-1:0]    free;
  logic [ENTRIES-1:0]    lowest_free;
  logic [ENTRIES-1:0]    allocate;
  logic [ENTRIES-1:0]    merge;
  logic [ENTRIES-1:0]    closing;
  logic                  hit;
  logic                  room;
  logic [ENTRY_W-1:0]    match_index;
  logic [ENTRY_W-1:0]    free_index;
  logic [LINE_BYTES-1:0] beat_bytes;
  logic                  write_valid_q;
  logic                  write_allocated_q;
  logic [ENTRY_W-1:0]    write_entry_q;
  logic                  write_half_q;
  logic [BEAT_W-1:0]     write_data_q;
  logic [BEAT_BYTES-1:0] write_be_q;

  // Compare the tag with open entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign match[entry] = open_q[entry] && tag_q[entry] == head_tag;
  end

  assign hit = head_valid && |match;

  // Find the lowest free entry from registers
  assign free = ~(open_q | closed_q);
  assign lowest_free = free & (~free + ENTRIES'(1));
  assign room = |free;

  // Encode the hit and free entries
  always_comb begin
    match_index = '0;
    free_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (match[entry]) begin
        match_index = match_index | ENTRY_W'(entry);
      end
      if (lowest_free[entry]) begin
        free_index = free_index | ENTRY_W'(entry);
      end
    end
  end

  // Take the head on a hit or into a free entry
  assign pop = head_valid && (hit || room);
  assign allocate = (head_valid && !hit) ? lowest_free : '0;
  assign merge = head_valid ? match : '0;
  assign beat_bytes = head_half ? {head_be, BEAT_BYTES'(0)} : {BEAT_BYTES'(0), head_be};

  // Tags and byte-valid bits. The lowest free entry loads the head every cycle,
  // whether it is allocated or not, which keeps the late hit off these flops.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (lowest_free[entry]) begin
        tag_q[entry] <= head_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (lowest_free[entry]) begin
        byte_valid_q[entry] <= beat_bytes;
      end else if (merge[entry]) begin
        byte_valid_q[entry] <= byte_valid_q[entry] | beat_bytes;
      end
    end
  end

  // Update entry state
  assign closing = close_valid ? ENTRIES'(1) << close_entry : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= '0;
      closed_q <= '0;
    end else begin
      open_q <= (open_q | allocate) & ~closing;
      closed_q <= (closed_q | closing) & ~release_entries;
    end
  end

  // Register the write command
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    write_allocated_q <= !hit;
    write_entry_q <= hit ? match_index : free_index;
    write_half_q <= head_half;
    write_data_q <= head_data;
    write_be_q <= head_be;
  end

  assign write_valid = write_valid_q;
  assign write_allocated = write_allocated_q;
  assign write_entry = write_entry_q;
  assign write_half = write_half_q;
  assign write_data = write_data_q;
  assign write_be = write_be_q;

  // Summarize entries for closing and draining
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_summary
    assign entry_full[entry] = &byte_valid_q[entry];
    assign lower_any[entry] = |byte_valid_q[entry][BEAT_BYTES-1:0];
    assign upper_any[entry] = |byte_valid_q[entry][LINE_BYTES-1:BEAT_BYTES];
  end

  assign entry_open = open_q;
  assign entry_closed = closed_q;

  // Read an entry for the drain
  assign read_tag = tag_q[read_entry];
  assign read_bytes = byte_valid_q[read_entry];

  // An open line has one entry, so a beat matches at most one
  single_hit: assert property (@(posedge clk) disable iff (reset || !rst_n)
    head_valid |-> $onehot0(match));

  close_open_only: assert property (@(posedge clk) disable iff (reset || !rst_n)
    (closing & ~open_q) == '0);

  release_closed_only: assert property (@(posedge clk) disable iff (reset || !rst_n)
    (release_entries & ~closed_q) == '0);

endmodule
