-- Bank pipeline

const
  ENTRIES : 2;
  LINES : 2;
  QUEUE_DEPTH : 2;
  DRAIN_DEPTH : 2 * ENTRIES;
  NONE : ENTRIES;

type
  entry_t : 0..ENTRIES-1;
  entry_pick_t : 0..ENTRIES;
  line_t : scalarset(LINES);
  half_t : 0..1;
  queue_count_t : 0..QUEUE_DEPTH;
  queue_index_t : 0..QUEUE_DEPTH-1;
  drain_count_t : 0..DRAIN_DEPTH;
  drain_index_t : 0..DRAIN_DEPTH-1;
  threshold_t : 0..ENTRIES;
  entry_state_t : enum { FREE, OPEN, CLOSED };

  -- one byte a half-line; its value is true while it is the latest write of that byte
  beat_t : record
    valid : boolean;
    line : line_t;
    half : half_t;
    enabled : boolean;
    value : boolean;
  end;

  entry_rec_t : record
    state : entry_state_t;
    line : line_t;
    byte_valid : array [half_t] of boolean;
    rank : entry_t;
    data : array [half_t] of boolean;
  end;

  write_t : record
    valid : boolean;
    entry : entry_t;
    half : half_t;
    enabled : boolean;
    value : boolean;
  end;

  drain_item_t : record
    entry : entry_t;
    half : half_t;
    last : boolean;
  end;

  join_t : record
    valid : boolean;
    entry : entry_t;
  end;

var
  -- configuration and environment
  threshold : threshold_t;
  aging : boolean;

  -- core reset and its synchronizer
  reset_in : boolean;
  sync_first : boolean;
  sync_second : boolean;

  -- distributor and column for this bank
  s1_valid : boolean;
  s2 : beat_t;
  credit_count : queue_count_t;
  column_credit : boolean;

  -- arbiter for this bank
  ready_count : drain_count_t;
  grant_port : boolean;

  -- always-on registers
  reset_q : boolean;
  reset_hold : boolean;
  wake_q : boolean;

  -- input queue
  queue : array [queue_index_t] of beat_t;
  queue_count : queue_count_t;
  credit_return : boolean;

  -- entries, write command, SRAM rows
  entries : array [entry_t] of entry_rec_t;
  write_command : write_t;
  sram : array [entry_t] of array [half_t] of boolean;

  -- closing and drain queue
  join : join_t;
  drain_queue : array [drain_index_t] of drain_item_t;
  drain_count : drain_count_t;
  ready_debt : drain_count_t;
  ready_pulse : boolean;

  -- drain read
  grant_q : boolean;
  read_stage : beat_t;
  drain_out : beat_t;

  -- closing choices allowed at the next edge, a function of the registers above
  close_allowed : array [entry_pick_t] of boolean;

  -- checks only
  bank_started : boolean;
  empty_sent : boolean;
  l2 : array [line_t] of array [half_t] of boolean;
  grants_open : 0..DRAIN_DEPTH;

function count(flag : boolean) : 0..1;
begin
  if flag then return 1; else return 0; end;
end;

procedure clear_beat(var b : beat_t);
begin
  b.valid := false;
  undefine b.line;
  undefine b.half;
  undefine b.enabled;
  undefine b.value;
end;

procedure clear_entry(var e : entry_rec_t);
begin
  e.state := FREE;
  undefine e.line;
  undefine e.byte_valid;
  undefine e.rank;
  undefine e.data;
end;

procedure clear_write(var w : write_t);
begin
  w.valid := false;
  undefine w.entry;
  undefine w.half;
  undefine w.enabled;
  undefine w.value;
end;

procedure clear_join(var j : join_t);
begin
  j.valid := false;
  undefine j.entry;
end;

function busy_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if entries[e].state != FREE then n := n + 1; end;
  end;
  return n;
end;

function free_entries() : 0..ENTRIES;
begin
  return ENTRIES - busy_entries();
end;

function full(e : entry_t) : boolean;
begin
  return entries[e].state = OPEN & entries[e].byte_valid[0] & entries[e].byte_valid[1];
end;

function oldest_open() : entry_pick_t;
var pick : entry_pick_t;
begin
  pick := NONE;
  for e : entry_t do
    if entries[e].state = OPEN then
      if pick = NONE then
        pick := e;
      elsif entries[e].rank < entries[pick].rank then
        pick := e;
      end;
    end;
  end;
  return pick;
end;

-- A zero threshold acts as one, so a beat that finds no free entry always gets one.
function threshold_close() : boolean;
var limit : threshold_t;
begin
  limit := threshold;
  if limit = 0 then limit := 1; end;
  return free_entries() < limit;
end;

function must_close(e : entry_t) : boolean;
begin
  return entries[e].state = OPEN &
         (full(e) | (threshold_close() & oldest_open() = e));
end;

function may_close(e : entry_t) : boolean;
begin
  return must_close(e) | (aging & entries[e].state = OPEN);
end;

function any_must_close() : boolean;
begin
  return exists e : entry_t do must_close(e) end;
end;

function holds_half(e : entry_t; h : half_t) : boolean;
begin
  if entries[e].state = FREE then return false; end;
  if !entries[e].byte_valid[h] then return false; end;
  if entries[e].state = OPEN then return true; end;
  if join.valid & join.entry = e then return true; end;
  for i : drain_index_t do
    if i < drain_count & drain_queue[i].entry = e & drain_queue[i].half = h then return true; end;
  end;
  return false;
end;

function clock_enable() : boolean;
begin
  if !reset_q then return true; end;
  return reset_hold | wake_q | busy_entries() > 0 | queue_count > 0 |
         grant_q | read_stage.valid | drain_out.valid;
end;

function closing_allowed(close : entry_pick_t) : boolean;
begin
  if !bank_started then return close = NONE; end;
  if !reset_q | !clock_enable() then return close = NONE; end;
  if close = NONE then return !any_must_close(); end;
  return may_close(close);
end;

function beat_holds(b : beat_t; l : line_t; h : half_t) : boolean;
begin
  if !b.valid then return false; end;
  return b.line = l & b.half = h & b.enabled & b.value;
end;

function latest_buffered(l : line_t; h : half_t) : boolean;
begin
  if beat_holds(s2, l, h) | beat_holds(read_stage, l, h) | beat_holds(drain_out, l, h) then
    return true;
  end;
  for i : queue_index_t do
    if i < queue_count then
      if beat_holds(queue[i], l, h) then return true; end;
    end;
  end;
  for e : entry_t do
    if entries[e].state != FREE then
      if entries[e].line = l & holds_half(e, h) then
        if entries[e].data[h] then return true; end;
      end;
    end;
  end;
  return false;
end;

procedure free_entry(f : entry_t);
var rank : entry_t;
begin
  rank := entries[f].rank;
  clear_entry(entries[f]);
  undefine sram[f];
  for e : entry_t do
    if entries[e].state != FREE then
      if entries[e].rank > rank then
        entries[e].rank := entries[e].rank - 1;
      end;
    end;
  end;
end;

procedure update_close_allowed();
begin
  for c : entry_pick_t do
    close_allowed[c] := closing_allowed(c);
  end;
end;

procedure reset_gated();
begin
  for i : queue_index_t do clear_beat(queue[i]); end;
  queue_count := 0;
  credit_return := false;
  for e : entry_t do clear_entry(entries[e]); end;
  clear_write(write_command);
  clear_join(join);
  for i : drain_index_t do undefine drain_queue[i]; end;
  drain_count := 0;
  ready_debt := 0;
  ready_pulse := false;
  grant_q := false;
  clear_beat(read_stage);
  clear_beat(drain_out);
end;

procedure reset_top();
begin
  s1_valid := false;
  clear_beat(s2);
  credit_count := QUEUE_DEPTH;
  column_credit := false;
  ready_count := 0;
  grant_port := false;
  grants_open := 0;
  for l : line_t do
    for h : half_t do
      l2[l][h] := true;
    end;
  end;
end;

procedure mark_beat_older(var b : beat_t; l : line_t; h : half_t);
begin
  if b.valid then
    if b.line = l & b.half = h & b.enabled then
      b.value := false;
    end;
  end;
end;

-- A new write to a byte makes every copy of it an older version.
procedure mark_older(l : line_t; h : half_t);
begin
  mark_beat_older(s2, l, h);
  mark_beat_older(read_stage, l, h);
  mark_beat_older(drain_out, l, h);
  for i : queue_index_t do
    if i < queue_count then
      mark_beat_older(queue[i], l, h);
    end;
  end;
  for e : entry_t do
    if entries[e].state != FREE then
      if entries[e].line = l & entries[e].byte_valid[h] then
        entries[e].data[h] := false;
      end;
      if entries[e].line = l & !isundefined(sram[e][h]) then
        sram[e][h] := false;
      end;
    end;
  end;
  if write_command.valid then
    if entries[write_command.entry].line = l & write_command.half = h & write_command.enabled then
      write_command.value := false;
    end;
  end;
  l2[l][h] := false;
end;

-- Power-up, with the bank's registers unknown until reset reaches them. With
-- aging on, any open entry may close at any edge, which covers every flush and
-- threshold close. With aging off and a zero threshold, only full lines and the
-- threshold close entries.
ruleset a : boolean do
startstate "power-up"
begin
  aging := a;
  if aging then
    threshold := 1;
  else
    threshold := 0;
  end;
  empty_sent := false;
  reset_in := true;
  sync_first := false;
  sync_second := false;
  reset_top();
  undefine reset_q;
  undefine reset_hold;
  undefine wake_q;
  undefine queue;
  undefine queue_count;
  undefine credit_return;
  undefine entries;
  undefine write_command;
  undefine sram;
  undefine join;
  undefine drain_queue;
  undefine drain_count;
  undefine ready_debt;
  undefine ready_pulse;
  undefine grant_q;
  undefine read_stage;
  undefine drain_out;
  bank_started := false;
  update_close_allowed();
end;
end;

rule "release rst_n"
  reset_in
==>
begin
  reset_in := false;
end;

-- One clk edge. Inputs: a beat entering S1, the byte that the beat leaving S1
-- writes, the arbiter's grant and the closing choice.
procedure clock_edge(send : boolean; moving : boolean; line : line_t; half : half_t; enabled : boolean;
                     grant : boolean; close : entry_pick_t);
var
  top_running : boolean;
  wake : boolean;
  returned : boolean;
  announced : boolean;
  enable : boolean;
  head : beat_t;
  hit : entry_pick_t;
  target : entry_pick_t;
  popped : boolean;
  item : drain_item_t;
  read_freed : entry_pick_t;
  join_freed : entry_pick_t;
  joined : 0..2;
  credits : 0..QUEUE_DEPTH+1;
begin
  top_running := sync_second;
  wake := s1_valid | s2.valid;
  returned := false;
  announced := false;
  if top_running then
    returned := credit_return;
    announced := ready_pulse;
  end;

  -- top: the gather chain takes the drained half
  if top_running & drain_out.valid then
    assert grants_open > 0 "drain output without a grant: a half left twice";
    grants_open := grants_open - 1;
    if drain_out.enabled then
      l2[drain_out.line][drain_out.half] := drain_out.value;
    end;
  end;

  -- bank: gated registers update only while the root gate is open
  if isundefined(reset_q) then
    enable := false;
  else
    enable := clock_enable();
  end;
  if enable & !reset_q then
    assert !s2.valid "beat at the bank port while the bank is in reset";
    reset_gated();
    bank_started := true;
  elsif enable then
    read_freed := NONE;
    join_freed := NONE;

    -- drain output register and SRAM read of the drain queue head
    drain_out := read_stage;
    if grant_q then
      assert drain_count > ready_debt + count(ready_pulse) "grant without a ready half";
      item := drain_queue[0];
      for e : entry_t do
        if e != item.entry & entries[e].state != FREE then
          if entries[e].line = entries[item.entry].line & entries[e].rank < entries[item.entry].rank then
            assert !holds_half(e, item.half) "two versions of one half-line leave out of write order";
          end;
        end;
      end;
      assert sram[item.entry][item.half] = entries[item.entry].data[item.half]
        "SRAM read before the last write of the entry";
      read_stage.valid := true;
      read_stage.line := entries[item.entry].line;
      read_stage.half := item.half;
      read_stage.enabled := true;
      read_stage.value := sram[item.entry][item.half];
      for i : drain_index_t do
        if i + 1 < drain_count then
          drain_queue[i] := drain_queue[i + 1];
        else
          undefine drain_queue[i];
        end;
      end;
      drain_count := drain_count - 1;
      if item.last then
        read_freed := item.entry;
      end;
    else
      clear_beat(read_stage);
    end;
    grant_q := grant_port;

    -- B2: SRAM write through the byte mask
    if write_command.valid then
      if write_command.enabled then
        sram[write_command.entry][write_command.half] := write_command.value;
      end;
    end;

    -- B1: match, merge or allocate
    popped := false;
    hit := NONE;
    target := NONE;
    clear_write(write_command);
    if queue_count > 0 then
      head := queue[0];
      for e : entry_t do
        if entries[e].state = OPEN then
          if entries[e].line = head.line then
            assert hit = NONE "a line is open in two entries";
            hit := e;
          end;
        end;
      end;
      target := hit;
      if hit = NONE then
        for e : entry_t do
          if target = NONE & entries[e].state = FREE then
            target := e;
          end;
        end;
      end;
      if target != NONE then
        popped := true;
        if hit = NONE then
          entries[target].state := OPEN;
          entries[target].line := head.line;
          entries[target].byte_valid[0] := false;
          entries[target].byte_valid[1] := false;
          entries[target].rank := busy_entries() - 1;
        end;
        if head.enabled then
          entries[target].byte_valid[head.half] := true;
          entries[target].data[head.half] := head.value;
        end;
        write_command.valid := true;
        write_command.entry := target;
        write_command.half := head.half;
        write_command.enabled := head.enabled;
        if head.enabled then
          write_command.value := head.value;
        end;
      end;
    end;

    -- halves of the entry closed at the last edge join the drain queue
    joined := 0;
    if join.valid then
      for h : half_t do
        if entries[join.entry].byte_valid[h] then
          assert drain_count < DRAIN_DEPTH "drain queue overflows";
          if joined = 1 then
            drain_queue[drain_count - 1].last := false;
          end;
          drain_queue[drain_count].entry := join.entry;
          drain_queue[drain_count].half := h;
          drain_queue[drain_count].last := true;
          drain_count := drain_count + 1;
          joined := joined + 1;
        end;
      end;
      if joined = 0 then
        join_freed := join.entry;
      end;
    end;
    clear_join(join);

    -- close at most one entry; a beat merged at this edge stays in it
    if close != NONE then
      entries[close].state := CLOSED;
      join.valid := true;
      join.entry := close;
    end;

    -- free after the last read, and at once when no byte is valid; both can
    -- happen at one edge
    if read_freed != NONE then
      free_entry(read_freed);
    end;
    if join_freed != NONE then
      free_entry(join_freed);
    end;

    -- one ready pulse a cycle
    if ready_debt > 0 then
      ready_pulse := true;
      ready_debt := ready_debt - 1 + joined;
    else
      ready_pulse := false;
      ready_debt := joined;
    end;

    -- input queue: pop at B1, capture the column's beat
    if popped then
      for i : queue_index_t do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        else
          clear_beat(queue[i]);
        end;
      end;
      queue_count := queue_count - 1;
    end;
    credit_return := popped;
    if s2.valid then
      assert queue_count < QUEUE_DEPTH "beat arrives at a full input queue";
      queue[queue_count] := s2;
      queue_count := queue_count + 1;
    end;
  else
    assert !s2.valid "beat at the bank port while its clock is stopped";
    assert !grant_port "grant at the bank port while its clock is stopped";
  end;

  -- always-on registers
  if !isundefined(reset_q) then
    reset_hold := !reset_q;
  end;
  reset_q := top_running;
  wake_q := wake;

  -- top: distributor, column credit register, arbiter
  if top_running then
    credits := credit_count + count(column_credit);
    column_credit := returned;
    if moving then
      credits := credits - 1;
      s2.valid := true;
      s2.line := line;
      s2.half := half;
      s2.enabled := enabled;
      if enabled then
        mark_older(line, half);
        s2.value := true;
      else
        undefine s2.value;
      end;
      s1_valid := send;
    else
      clear_beat(s2);
      if !s1_valid then
        s1_valid := send;
      end;
    end;
    assert credits <= QUEUE_DEPTH "bank credit counter above the queue depth";
    credit_count := credits;
    ready_count := ready_count + count(announced) - count(grant);
    grant_port := grant;
    if grant then
      grants_open := grants_open + 1;
    end;
  else
    reset_top();
  end;

  -- reset synchronizer
  sync_second := sync_first;
  sync_first := !reset_in;
  update_close_allowed();
end;

function s1_moves() : boolean;
begin
  return sync_second & s1_valid & credit_count > 0;
end;

function inputs_allowed(send : boolean; grant : boolean; close : entry_pick_t) : boolean;
begin
  return (send -> (sync_second & !(s1_valid & credit_count = 0))) &
         (grant -> (sync_second & ready_count > 0)) &
         close_allowed[close];
end;

ruleset line : line_t; half : half_t; enabled : boolean;
        send : boolean; grant : boolean; close : entry_pick_t do
rule "clk edge, a beat leaves S1"
  s1_moves() & (enabled | (half = 0 & !empty_sent)) & inputs_allowed(send, grant, close)
==>
begin
  if !enabled then
    empty_sent := true;
  end;
  clock_edge(send, true, line, half, enabled, grant, close);
end;
end;

ruleset send : boolean; grant : boolean; close : entry_pick_t do
rule "clk edge"
  !s1_moves() & inputs_allowed(send, grant, close)
==>
var
  line : line_t;
begin
  undefine line;
  clock_edge(send, false, line, 0, false, grant, close);
end;
end;

-- Ownership
invariant "a line is open in at most one entry"
  bank_started ->
  forall e : entry_t do forall f : entry_t do
    (e != f & entries[e].state = OPEN & entries[f].state = OPEN) -> entries[e].line != entries[f].line
  end end;

-- Data
invariant "every byte reaches the L2 with its latest value or is still buffered"
  bank_started ->
  forall l : line_t do forall h : half_t do
    l2[l][h] | latest_buffered(l, h)
  end end;

-- Credits and ready pulses
invariant "bank credits are neither lost nor doubled"
  (bank_started & sync_second & reset_q & !reset_hold) ->
  credit_count + count(column_credit) + count(s2.valid) + queue_count + count(credit_return) = QUEUE_DEPTH;

invariant "ready pulses match the halves in the drain queue"
  (bank_started & sync_second & reset_q & !reset_hold) ->
  ready_count + count(grant_port) + count(grant_q) + count(ready_pulse) + ready_debt = drain_count;

-- Progress. Each state must reach these, which the distributor allows by
-- sending nothing more. With aging off, partial lines stay open until a flush,
-- which this model leaves out, so the last one holds only with aging on.
liveness "no beat waits forever"
  !s1_valid & !s2.valid & bank_started & queue_count = 0;

liveness "every closed entry is drained"
  bank_started & !join.valid & drain_count = 0 & !grant_q & !read_stage.valid & !drain_out.valid &
  forall e : entry_t do entries[e].state != CLOSED end;

liveness "an idle bank frees its entries and stops its clock"
  !aging | (bank_started & reset_q & busy_entries() = 0 & !clock_enable());

-- Collisions the model must reach
cover "a beat merges into the entry that closes at the same edge"
  bank_started & join.valid & write_command.valid & write_command.entry = join.entry;

cover "two versions of one line are buffered"
  bank_started &
  exists e : entry_t do exists f : entry_t do
    e != f & entries[e].state != FREE & entries[f].state != FREE & entries[e].line = entries[f].line
  end end;

cover "a beat waits for a free entry"
  bank_started & queue_count > 0 & free_entries() = 0 &
  forall e : entry_t do entries[e].state = OPEN -> entries[e].line != queue[0].line end;

cover "an entry holds no valid byte"
  bank_started & exists e : entry_t do entries[e].state != FREE & !entries[e].byte_valid[0] & !entries[e].byte_valid[1] end;

cover "the bank clock is stopped"
  bank_started & reset_q & !clock_enable();

cover "a beat reaches an idle bank"
  bank_started & reset_q & s2.valid & busy_entries() = 0 & queue_count = 0 & !grant_q & !read_stage.valid & !drain_out.valid;
