-- line requests, fills, fill credits, invalidate and reset between one bank, the spine and the L1

const
  SLOTS: 2;
  LINES: 3;
  FILL_CREDITS: 2;
  RESETS: 2;
  -- the L1's end is reset with the DSU (set false to see review finding R6)
  L1_SHARES_RESET: true;
  -- the L1 starts with no credits and the DSU pulses them after reset (set true to see the
  -- lost-credit case); the L1 may then leave reset later than the DSU
  CREDITS_BY_PULSE: false;
  -- the L1 may send a fill for an ID that has no outstanding request
  STRAY_FILLS: true;

type
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  credit_t: 0..FILL_CREDITS;
  reset_t: 0..RESETS;
  slot_state_t: enum { FREE, QUEUED, SENT, FILLED };
  drain_t: enum { OPEN, DRAINING };

var
  slot_state: array [slot_t] of slot_state_t;
  slot_line: array [slot_t] of line_t;
  bank_credit: boolean;
  spine_valid: boolean;
  spine_slot: slot_t;
  spine_line: line_t;
  l1_valid: array [slot_t] of boolean;
  l1_line: array [slot_t] of line_t;
  l1_credits: credit_t;
  l1_in_reset: boolean;
  credits_in_flight: credit_t;
  pulses_due: credit_t;
  drain: drain_t;
  resets_left: reset_t;

procedure dsu_reset();
begin
  for s: slot_t do
    slot_state[s] := FREE;
    undefine slot_line[s];
  end;
  bank_credit := true;
  spine_valid := false;
  undefine spine_slot;
  undefine spine_line;
  credits_in_flight := 0;
  drain := OPEN;
  if CREDITS_BY_PULSE then
    pulses_due := FILL_CREDITS;
  else
    pulses_due := 0;
  end;
end;

procedure l1_reset();
begin
  for s: slot_t do
    l1_valid[s] := false;
    undefine l1_line[s];
  end;
  if CREDITS_BY_PULSE then
    l1_credits := 0;
  else
    l1_credits := FILL_CREDITS;
  end;
end;

function slot_of_line(l: line_t): boolean;
begin
  for s: slot_t do
    if slot_state[s] != FREE & slot_line[s] = l then
      return true;
    end;
  end;
  return false;
end;

function credits_seen(): 0..3 * FILL_CREDITS;
var n: 0..3 * FILL_CREDITS;
begin
  n := l1_credits + credits_in_flight + pulses_due;
  return n;
end;

function fills_owed(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if l1_valid[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

startstate
begin
  dsu_reset();
  l1_reset();
  l1_in_reset := false;
  resets_left := RESETS;
end;

-- a partition misses line l and takes a free slot, unless l already has one
ruleset l: line_t do
  rule "allocate"
    drain = OPEN & !slot_of_line(l) & exists s: slot_t do slot_state[s] = FREE endexists
  ==>
  begin
    for s: slot_t do
      if slot_state[s] = FREE & !slot_of_line(l) then
        slot_state[s] := QUEUED;
        slot_line[s] := l;
      end;
    end;
  end;
end;

-- the bank sends one queued request as a pulse against its single miss credit
ruleset s: slot_t do
  rule "bank sends"
    slot_state[s] = QUEUED & bank_credit & !spine_valid
  ==>
  begin
    slot_state[s] := SENT;
    bank_credit := false;
    spine_valid := true;
    spine_slot := s;
    spine_line := slot_line[s];
  end;
end;

-- the spine passes the buffered request to the L1 and returns the bank's credit
rule "spine grants"
  spine_valid & !l1_in_reset
==>
begin
  assert !l1_valid[spine_slot] "an ID was reused while outstanding";
  l1_valid[spine_slot] := true;
  l1_line[spine_slot] := spine_line;
  spine_valid := false;
  undefine spine_slot;
  undefine spine_line;
  bank_credit := true;
end;

-- the L1 answers any outstanding request, in any order, with a credit in hand
ruleset s: slot_t do
  rule "L1 fills"
    l1_valid[s] & l1_credits > 0 & !l1_in_reset
  ==>
  begin
    l1_credits := l1_credits - 1;
    if slot_state[s] = SENT then
      assert slot_line[s] = l1_line[s] "a fill carries another line's data";
      slot_state[s] := FILLED;
    end;
    credits_in_flight := credits_in_flight + 1;
    l1_valid[s] := false;
    undefine l1_line[s];
  end;
end;

-- a fill for an ID with no outstanding request is dropped and its credit returned
ruleset s: slot_t do
  rule "L1 sends a stray fill"
    STRAY_FILLS & !l1_valid[s] & l1_credits > 0 & !l1_in_reset & slot_state[s] != SENT
  ==>
  begin
    l1_credits := l1_credits - 1;
    credits_in_flight := credits_in_flight + 1;
  end;
end;

rule "credit reaches the L1"
  credits_in_flight > 0
==>
begin
  credits_in_flight := credits_in_flight - 1;
  if !l1_in_reset then
    assert l1_credits < FILL_CREDITS "the L1 holds more credits than exist";
    l1_credits := l1_credits + 1;
  end;
end;

rule "DSU pulses an initial credit"
  pulses_due > 0
==>
begin
  pulses_due := pulses_due - 1;
  credits_in_flight := credits_in_flight + 1;
end;

-- the oldest filled partition replays and frees its slot
ruleset s: slot_t do
  rule "replay"
    slot_state[s] = FILLED
  ==>
  begin
    slot_state[s] := FREE;
    undefine slot_line[s];
  end;
end;

rule "invalidate requested"
  drain = OPEN
==>
begin
  drain := DRAINING;
end;

-- the clear waits for every slot and buffer to empty
rule "invalidate completes"
  drain = DRAINING & !spine_valid & forall s: slot_t do slot_state[s] = FREE endforall
==>
begin
  assert fills_owed() = 0 "cleared while the L1 still owes a fill";
  drain := OPEN;
end;

rule "rst_n pulses"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  dsu_reset();
  if L1_SHARES_RESET then
    l1_reset();
    if CREDITS_BY_PULSE then
      l1_in_reset := true;
    end;
  end;
end;

-- with credits by pulse, the L1 may leave reset after some pulses have gone by
rule "L1 leaves reset"
  l1_in_reset
==>
begin
  l1_in_reset := false;
end;

invariant "fill credits are conserved"
  l1_in_reset | credits_seen() = FILL_CREDITS;

invariant "the L1 owes fills only for sent requests"
  forall s: slot_t do
    l1_valid[s] -> (slot_state[s] = SENT & slot_line[s] = l1_line[s])
  endforall;
