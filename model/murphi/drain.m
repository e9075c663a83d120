-- Drain and L2 credit protocol

-- A bank has at most HALVES queued and SLOTS credited halves outstanding, so
-- four sequence numbers tell a lost, doubled or reordered half.
const
  BANKS : 2;
  SLOTS : 2;
  HALVES : 2;
  SEQUENCES : 4;
  STAGES : 4;

type
  bank_t : 0..BANKS-1;
  sequence_t : 0..SEQUENCES-1;
  slot_count_t : 0..SLOTS;
  half_count_t : 0..HALVES;
  stage_t : 0..STAGES-1;

  half_t : record
    valid : boolean;
    bank : bank_t;
    sequence : sequence_t;
  end;

  grant_t : record
    valid : boolean;
    bank : bank_t;
  end;

var
  -- reset input and synchronizer
  reset_in : boolean;
  sync_first : boolean;
  sync_second : boolean;

  -- banks, bank 0 in column 0 and bank 1 in column 1
  bank_in_reset : array [bank_t] of boolean;
  queue_count : array [bank_t] of half_count_t;
  ready_debt : array [bank_t] of half_count_t;
  ready_pulse : array [bank_t] of boolean;
  grant_q : array [bank_t] of boolean;
  read_stage : array [bank_t] of half_t;
  drain_out : array [bank_t] of half_t;
  next_sequence : array [bank_t] of sequence_t;

  -- arbiter
  ready_count : array [bank_t] of half_count_t;
  credit_count : slot_count_t;
  round_robin : bank_t;
  grant_reg : grant_t;
  grant_delay : boolean;

  -- gather chain and L2 port
  gather : array [stage_t] of half_t;
  l2_reg : half_t;
  credit_pulse : boolean;
  active_reg : boolean;

  -- L2, never reset by the core
  l2_occupied : slot_count_t;
  l2_owed : slot_count_t;
  l2_seen_active : boolean;
  l2_credit : boolean;
  expected_sequence : array [bank_t] of sequence_t;

function count(flag : boolean) : 0..1;
begin
  if flag then return 1; else return 0; end;
end;

procedure clear_half(var h : half_t);
begin
  h.valid := false;
  undefine h.bank;
  undefine h.sequence;
end;

procedure set_half(var h : half_t; b : bank_t; s : sequence_t);
begin
  h.valid := true;
  h.bank := b;
  h.sequence := s;
end;

function in_flight() : 0..16;
var n : 0..16;
begin
  n := count(grant_reg.valid) + count(grant_delay) + count(l2_reg.valid);
  for b : bank_t do
    n := n + count(grant_q[b]) + count(read_stage[b].valid) + count(drain_out[b].valid);
  end;
  for s : stage_t do
    n := n + count(gather[s].valid);
  end;
  return n;
end;

function head_sequence(b : bank_t) : sequence_t;
begin
  return (next_sequence[b] + SEQUENCES - queue_count[b]) % SEQUENCES;
end;

procedure reset_top();
begin
  for s : stage_t do clear_half(gather[s]); end;
  clear_half(l2_reg);
  for b : bank_t do ready_count[b] := 0; end;
  credit_count := 0;
  round_robin := 0;
  grant_reg.valid := false;
  undefine grant_reg.bank;
  grant_delay := false;
  credit_pulse := false;
  active_reg := false;
end;

procedure reset_bank(b : bank_t);
begin
  queue_count[b] := 0;
  ready_debt[b] := 0;
  ready_pulse[b] := false;
  grant_q[b] := false;
  clear_half(read_stage[b]);
  clear_half(drain_out[b]);
end;

startstate "power-up in reset"
begin
  reset_in := true;
  sync_first := false;
  sync_second := false;
  reset_top();
  for b : bank_t do
    bank_in_reset[b] := true;
    reset_bank(b);
    next_sequence[b] := 0;
    expected_sequence[b] := 0;
  end;
  l2_occupied := 0;
  undefine l2_owed;
  l2_seen_active := false;
  l2_credit := false;
end;

-- Core reset, asserted at any time
rule "assert rst_n"
  !reset_in
==>
begin
  reset_in := true;
  sync_first := false;
  sync_second := false;
end;

rule "release rst_n"
  reset_in
==>
begin
  reset_in := false;
end;

-- One clk edge, with the banks' new halves and the L2's choices as inputs
ruleset join0 : boolean; join1 : boolean; l2_drain : boolean; l2_send : boolean do
rule "clk edge"
  (join0 -> (!bank_in_reset[0] & queue_count[0] < HALVES)) &
  (join1 -> (!bank_in_reset[1] & queue_count[1] < HALVES)) &
  (l2_drain -> l2_occupied > 0) &
  (l2_send -> (active_reg & sync_second))
==>
var
  core_running : boolean;
  port_active : boolean;
  grant_in : array [bank_t] of boolean;
  occupied : slot_count_t;
  freed : 0..1;
  owed : 0..SLOTS;
  granted : grant_t;
  credits : 0..SLOTS+1;
  merged : half_t;
  ready : 0..HALVES+1;
  join : boolean;
  credit_wire : boolean;
begin
  core_running := sync_second;
  credit_wire := l2_credit;
  port_active := active_reg & core_running;
  grant_in[0] := grant_reg.valid & grant_reg.bank = 0;
  grant_in[1] := grant_delay;

  -- take an l2 beat and free a slot
  occupied := l2_occupied;
  freed := 0;
  if l2_drain then
    occupied := occupied - 1;
    freed := 1;
  end;
  if l2_reg.valid & core_running then
    assert occupied < SLOTS "l2 beat without a credit: L2 buffer overflows";
    assert l2_reg.sequence = expected_sequence[l2_reg.bank] "halves of one bank reach the L2 out of order";
    expected_sequence[l2_reg.bank] := (expected_sequence[l2_reg.bank] + 1) % SEQUENCES;
    occupied := occupied + 1;
  end;
  l2_occupied := occupied;

  -- credit the free slots when l2_active rises, then one per drained slot
  if port_active then
    if !l2_seen_active then
      owed := SLOTS - occupied;
    else
      owed := l2_owed + freed;
    end;
    l2_credit := l2_send & owed > 0;
    if l2_credit then
      owed := owed - 1;
    end;
    l2_owed := owed;
  else
    l2_credit := false;
    undefine l2_owed;
  end;
  l2_seen_active := port_active;

  -- gather chain
  if core_running then
    l2_reg := gather[3];
    gather[3] := gather[2];
    gather[2] := gather[1];
    merged := gather[0];
    if drain_out[1].valid then
      assert !merged.valid "two halves meet in gather stage 1";
      merged := drain_out[1];
    end;
    gather[1] := merged;
    gather[0] := drain_out[0];
  end;

  -- arbiter: credits, ready counters, round-robin grant
  if core_running then
    credits := credit_count + count(credit_pulse);
    granted.valid := false;
    undefine granted.bank;
    if credits > 0 then
      if ready_count[round_robin] > 0 then
        granted.valid := true;
        granted.bank := round_robin;
      elsif ready_count[1 - round_robin] > 0 then
        granted.valid := true;
        granted.bank := 1 - round_robin;
      end;
    end;
    for b : bank_t do
      ready := ready_count[b] + count(ready_pulse[b]);
      if granted.valid & granted.bank = b then
        ready := ready - 1;
      end;
      assert ready <= HALVES "ready pulse without a half in the drain queue";
      ready_count[b] := ready;
    end;
    if granted.valid then
      credits := credits - 1;
      round_robin := 1 - granted.bank;
    end;
    assert credits <= SLOTS "credit counter above the L2 buffer size: a credit was doubled";
    credit_count := credits;
    grant_delay := grant_reg.valid & grant_reg.bank = 1;
    grant_reg := granted;
    credit_pulse := credit_wire;
    active_reg := true;
  else
    reset_top();
  end;

  -- banks, whose reset input is registered one edge late
  for b : bank_t do
    if bank_in_reset[b] then
      reset_bank(b);
      expected_sequence[b] := next_sequence[b];
    else
      drain_out[b] := read_stage[b];
      if grant_q[b] then
        assert queue_count[b] > ready_debt[b] "grant without a ready half";
        set_half(read_stage[b], b, head_sequence(b));
        queue_count[b] := queue_count[b] - 1;
      else
        clear_half(read_stage[b]);
      end;
      grant_q[b] := grant_in[b];
      ready_pulse[b] := ready_debt[b] > 0;
      if ready_pulse[b] then
        ready_debt[b] := ready_debt[b] - 1;
      end;
      join := (b = 0 & join0) | (b = 1 & join1);
      if join then
        queue_count[b] := queue_count[b] + 1;
        ready_debt[b] := ready_debt[b] + 1;
        next_sequence[b] := (next_sequence[b] + 1) % SEQUENCES;
      end;
    end;
    bank_in_reset[b] := !core_running;
  end;

  -- reset synchronizer
  sync_second := sync_first;
  sync_first := !reset_in;
end;
end;

-- Credits and beats add up to the L2 buffer while both sides run
invariant "no lost or doubled credit"
  (sync_second & l2_seen_active) ->
  credit_count + count(credit_pulse) + count(l2_credit) + in_flight() + l2_occupied + l2_owed = SLOTS;

invariant "no grant without a ready half"
  forall b : bank_t do ready_count[b] + ready_debt[b] + count(ready_pulse[b]) <= queue_count[b] end;

liveness "every ready half reaches the L2"
  forall b : bank_t do queue_count[b] = 0 end & in_flight() = 0;

liveness "owed credits are sent"
  sync_second & l2_seen_active & credit_count = SLOTS;

-- Collisions the model must reach
cover "the L2 buffer is full"
  l2_occupied = SLOTS;

cover "the core is reset while the L2 holds beats"
  !sync_second & l2_occupied > 0;

cover "both banks have halves in flight"
  exists b : bank_t do grant_q[b] | read_stage[b].valid | drain_out[b].valid end &
  (grant_reg.valid | grant_delay);

cover "halves wait for an L2 credit"
  sync_second & credit_count = 0 & exists b : bank_t do ready_count[b] > 0 end;
