// Store collector bench library

package vsc_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // register offsets
  localparam logic [31:0] REG_CTRL = 32'h00;
  localparam logic [31:0] REG_AGE = 32'h04;
  localparam logic [31:0] REG_THRESHOLD = 32'h08;
  localparam logic [31:0] REG_STATUS = 32'h0C;
  localparam logic [31:0] REG_DESC_COUNT = 32'h10;
  localparam logic [31:0] REG_BEAT_COUNT = 32'h14;
  localparam logic [31:0] REG_LINE_COUNT = 32'h18;
  localparam logic [31:0] REG_ERROR_COUNT = 32'h1C;
  localparam logic [31:0] REG_ID = 32'h20;

  // identification value of this release
  localparam logic [31:0] BLOCK_ID = 32'h5653_0002;

  // element widths
  localparam logic [1:0] EW8 = 2'd0;
  localparam logic [1:0] EW16 = 2'd1;
  localparam logic [1:0] EW32 = 2'd2;
  localparam logic [1:0] EW64 = 2'd3;

  typedef struct {
    logic [39:0] base;
    logic [31:0] stride;
    logic [1:0] ew;
    logic [15:0] vl;
    int store;
  } desc_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] pred;
    int store;
  } lane_t;

  typedef bit [39:0] address_t;

  // Common state starts at its declaration and the test never resets what the drivers count, because a simulator
  // may fold a value the test wrote itself across its waits and miss what the drivers wrote since.

  // failures, counted by every process
  int errors = 0;

  // stimulus queues, filled by the test and emptied by the port drivers
  desc_t desc_queue[$];
  lane_t lane_queue[$];
  int lane_gap_pct = 0;
  int desc_gap_pct = 0;

  // clk edges seen so far, advanced at each rising edge
  longint cycle = 0;

  // port history kept by the drivers
  longint lane_accepts = 0;
  longint desc_accepts = 0;
  longint error_accepts = 0;
  longint lane_accept_cycle[$];
  longint desc_accept_cycle[$];
  longint last_lane_accept = 0;

  // Store history kept by the source. A store is started once its descriptor or one of its transfers is taken,
  // and complete once all of them are.
  int store_count = 0;
  int store_transfers[int];
  bit store_started[int];
  bit store_desc_taken[int];
  int store_lanes_taken[int];
  longint store_done_cycle[int];
  bit store_dropped[int];
  longint source_drops = 0;

  // bytes of each store, kept while track_bytes is set
  bit track_bytes = 0;
  int tracked_store[$];
  int tracked_transfer[$];
  address_t tracked_address[$];
  byte unsigned tracked_value[$];

  // L2 model settings, kept by the test
  int l2_slots = 16;
  int l2_drain_period = 1;
  int l2_credit_gap_pct = 0;
  bit l2_credit_hold = 0;
  int l2_credit_allowance = -1;
  bit l2_double_credit = 0;
  bit l2_expect_overflow = 0;

  // L2 model state and history
  int l2_occupied = 0;
  int l2_outstanding = 0;
  longint l2_beats = 0;
  longint l2_overflows = 0;
  int l2_held_back = 0;
  int l2_bonus = 0;
  longint l2_beat_cycle[$];
  address_t l2_beat_addr[$];
  longint l2_credit_cycle[$];

  // reference image: exact values of this phase, every value of this phase, older phases' values
  byte unsigned expected_byte[address_t];
  bit [255:0] value_set[address_t];
  bit [255:0] loose_set[address_t];
  int unsigned phase = 0;

  // L2 image
  byte unsigned memory_byte[address_t];
  int unsigned memory_phase[address_t];
  longint memory_cycle[address_t];

  // history at the last core reset
  longint lane_mark = 0;
  longint desc_mark = 0;
  longint error_mark = 0;
  longint line_mark = 0;

  // BEAT_COUNT bounds since the last core reset
  longint beats_low = 0;
  longint beats_high = 0;
  bit assume_carry = 0;

  // previous descriptor, for residue carry
  bit previous_unit = 0;
  address_t previous_end = '0;
  logic [1:0] previous_ew = '0;
  bit previous_spill = 0;
  bit previous_windows[address_t];

  // random sources, one for stimulus and one for the port models
  logic [63:0] data_state = 64'h1;
  logic [63:0] gap_state = 64'h1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0d] ERROR %s", cycle, message);
  endfunction

  function automatic logic [63:0] step_random(logic [63:0] state);
    logic [63:0] next;
    next = state;
    next ^= next << 13;
    next ^= next >> 7;
    next ^= next << 17;
    return next;
  endfunction

  function automatic logic [63:0] random64();
    data_state = step_random(data_state);
    return data_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    logic [63:0] value;
    value = random64();
    return (limit == 0) ? 0 : int'(value[62:0] % limit);
  endfunction

  function automatic bit gap_chance(int pct);
    gap_state = step_random(gap_state);
    return (pct > 0) && (int'(gap_state[40:8] % 100) < pct);
  endfunction

  function automatic void seed_random(int seed);
    data_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    gap_state = 64'h94D0_49BB_1331_11EB ^ (64'(seed) << 17);
    if (data_state == 0)
      data_state = 1;
    if (gap_state == 0)
      gap_state = 1;
  endfunction

  function automatic int element_bytes(logic [1:0] ew);
    return 1 << ew;
  endfunction

  function automatic int transfer_count(desc_t d);
    return (int'(d.vl) * element_bytes(d.ew) + 31) / 32;
  endfunction

  function automatic bit is_misaligned(desc_t d);
    int size;
    size = element_bytes(d.ew);
    return (d.base % size != 0) || (d.stride[2:0] % size != 0);
  endfunction

  function automatic bit is_unit(desc_t d);
    return $signed(d.stride) == element_bytes(d.ew);
  endfunction

  function automatic address_t element_address(desc_t d, int index, int offset);
    longint sum;
    sum = longint'(d.base) + longint'(index) * longint'($signed(d.stride)) + longint'(offset);
    return address_t'(sum);
  endfunction

  function automatic void expect_byte(address_t address, byte unsigned value);
    expected_byte[address] = value;
    if (!value_set.exists(address))
      value_set[address] = '0;
    value_set[address][value] = 1'b1;
  endfunction

  // Start a new phase at a core reset: stores queued before it may or may not land, later ones must land exactly.
  // A source that follows lane_active keeps its queues and drops only the stores it started.
  function automatic void begin_phase(bit keep_stream = 0);
    foreach (value_set[address]) begin
      if (!loose_set.exists(address))
        loose_set[address] = '0;
      loose_set[address] |= value_set[address];
    end
    expected_byte.delete();
    value_set.delete();
    phase++;
    beats_low = 0;
    beats_high = 0;
    previous_unit = 0;
    previous_windows.delete();
    if (!keep_stream) begin
      desc_queue.delete();
      lane_queue.delete();
    end
    lane_mark = lane_accepts;
    desc_mark = desc_accepts;
    error_mark = error_accepts;
    line_mark = l2_beats;
  endfunction

  // Queue one store with its lane transfers and enter its bytes in the reference image. Only every spacing-th
  // element may be active, and the first skip elements are inactive.
  function automatic void queue_store(desc_t d, int active_pct, int spacing = 1, int skip = 0);
    int size;
    int per_transfer;
    int transfers;
    int active_elements;
    bit misaligned;
    bit unit;
    bit windows[address_t];
    address_t first_window;
    lane_t transfer;
    size = element_bytes(d.ew);
    per_transfer = 32 / size;
    transfers = transfer_count(d);
    misaligned = is_misaligned(d);
    unit = is_unit(d);
    active_elements = 0;
    d.store = store_count;
    store_transfers[store_count] = transfers;
    store_count++;

    // build transfers, element e in lane e % 4 and slot e / 4
    for (int k = 0; k < transfers; k++) begin
      transfer.data = {random64(), random64(), random64(), random64()};
      transfer.pred = 32'(random64());
      transfer.store = d.store;
      for (int e = 0; e < per_transfer; e++) begin
        int index;
        int lane;
        int slot;
        bit active;
        index = k * per_transfer + e;
        lane = e % 4;
        slot = e / 4;
        if (index >= int'(d.vl))
          continue;
        active = random_below(100) < active_pct && index % spacing == 0 && index >= skip;
        transfer.pred[8 * lane + slot] = active;
        if (!active || misaligned)
          continue;
        active_elements++;
        for (int b = 0; b < size; b++) begin
          address_t address;
          address = element_address(d, index, b);
          expect_byte(address, transfer.data[64 * lane + slot * size * 8 + 8 * b +: 8]);
          if (track_bytes) begin
            tracked_store.push_back(d.store);
            tracked_transfer.push_back(k);
            tracked_address.push_back(address);
            tracked_value.push_back(transfer.data[64 * lane + slot * size * 8 + 8 * b +: 8]);
          end
          windows[address >> 5] = 1'b1;
        end
      end
      lane_queue.push_back(transfer);
    end
    desc_queue.push_back(d);

    // count beats, with one beat for two stores where a residue may carry in
    if (misaligned) begin
      previous_unit = 0;
      return;
    end
    if (!unit) begin
      beats_low += active_elements;
      beats_high += active_elements;
      previous_unit = 0;
      return;
    end
    beats_low += windows.size();
    beats_high += windows.size();

    // A gap in the lane data sends the residue alone, ahead of the rest of its half-line.
    if (d.base[4:0] != 0 && transfers > 1)
      beats_high += transfers - 1;
    first_window = d.base >> 5;
    if (d.vl != 0 && previous_unit && previous_spill && previous_ew == d.ew
        && previous_end == d.base && windows.exists(first_window)
        && previous_windows.exists(first_window)) begin
      if (assume_carry)
        beats_high -= 1;
      beats_low -= 1;
    end
    previous_unit = (d.vl != 0);
    previous_ew = d.ew;
    previous_end = element_address(d, int'(d.vl), 0);
    previous_spill = (int'(d.base[4:0]) + ((int'(d.vl) * size - 1) % 32) + 1) > 32;
    previous_windows = windows;
  endfunction

  function automatic desc_t make_desc(logic [39:0] base, int stride, logic [1:0] ew, int vl);
    desc_t d;
    d.base = base;
    d.stride = 32'(stride);
    d.ew = ew;
    d.vl = 16'(vl);
    d.store = -1;
    return d;
  endfunction

  function automatic void queue_unit(logic [39:0] base, logic [1:0] ew, int vl, int active_pct);
    queue_store(make_desc(base, element_bytes(ew), ew, vl), active_pct);
  endfunction

  // Queue a byte store over whole half-lines from an aligned base, with only the bytes marked active enabled.
  function automatic void queue_bytes(logic [39:0] base, bit active[]);
    desc_t d;
    lane_t transfer;
    bit windows[address_t];
    int transfers;
    if (base[4:0] != 0 || active.size() == 0 || active.size() % 32 != 0 || active.size() > 16'hFFFF) begin
      fail($sformatf("byte store of %0d bytes at %h does not cover whole half-lines", active.size(), base));
      return;
    end
    d = make_desc(base, 1, EW8, active.size());
    transfers = active.size() / 32;
    d.store = store_count;
    store_transfers[store_count] = transfers;
    store_count++;

    // build transfers, byte e in lane e % 4 and slot e / 4
    for (int k = 0; k < transfers; k++) begin
      transfer.data = {random64(), random64(), random64(), random64()};
      transfer.pred = '0;
      transfer.store = d.store;
      for (int e = 0; e < 32; e++) begin
        address_t address;
        byte unsigned value;
        if (!active[32 * k + e])
          continue;
        address = element_address(d, 32 * k + e, 0);
        value = transfer.data[64 * (e % 4) + 8 * (e / 4) +: 8];
        transfer.pred[8 * (e % 4) + e / 4] = 1'b1;
        expect_byte(address, value);
        if (track_bytes) begin
          tracked_store.push_back(d.store);
          tracked_transfer.push_back(k);
          tracked_address.push_back(address);
          tracked_value.push_back(value);
        end
        windows[address >> 5] = 1'b1;
      end
      lane_queue.push_back(transfer);
    end
    desc_queue.push_back(d);

    // one beat for each half-line with a byte enabled, and no residue to carry
    beats_low += windows.size();
    beats_high += windows.size();
    previous_unit = 1'b1;
    previous_ew = EW8;
    previous_end = element_address(d, active.size(), 0);
    previous_spill = 1'b0;
    previous_windows = windows;
  endfunction

endpackage
