-- bank ownership of one line: ring writer, commit and check, arming,
-- the two sides' sync markers, line up and down, the copy and core reset

const
  WORDS: 2;
  LMAX: 2;

type
  bank_t: 0..1;
  count_t: 0..3;
  word_t: 0..WORDS-1;
  pos_t: 0..WORDS;
  bit_t: 0..1;
  lsum_t: 0..LMAX;
  side_t: enum { LOOKUP, TONE };
  phase_t: enum { IDLE, CHECK, ARMED, COPY };

  -- a table is its words (b_i abstracted to one bit per word) and its L0 + L1
  table_t: record
    word: array [word_t] of bit_t;
    l: lsum_t;
  end;

  scanner_t: record
    busy: boolean;
    pos: pos_t;
    sum: lsum_t;
  end;

  copier_t: record
    busy: boolean;
    pos: pos_t;
  end;

  -- single-slot channels back to the manager
  result_t: record
    full: boolean;
    sum: lsum_t;
  end;

var
  line_up: boolean;
  bank: array [bank_t] of table_t;
  phase: phase_t;
  shadow: bank_t;
  side_bank: array [side_t] of bank_t;
  switched: array [side_t] of boolean;
  check_failed: boolean;
  cancelled: boolean;

  -- what table_mgr knows of each side's markers since the core reset: the
  -- number and flip flag of the last one
  seen: array [side_t] of boolean;
  last_flag: array [side_t] of boolean;

  scanner: scanner_t;
  scan_result: result_t;
  copier: copier_t;
  copy_done: boolean;

  -- sync symbol each side has reached (mod 4), the number its marker carries
  position: array [side_t] of count_t;
  -- flip flag of the sync symbol that one side has passed and the other
  -- has not, valid while the positions differ
  pending_flag: boolean;
  -- sync symbol at which each side switched, while armed
  switch_at: array [side_t] of count_t;

  -- the table that passed the check, held until the flip
  checked: table_t;
  -- table in use by the side that is one marker ahead, valid only while the
  -- line has been up since that marker
  lead_table: table_t;
  lead_valid: boolean;

  -- no line event after this, so that the liveness check cannot lean on a
  -- line down to release the lock
  frozen: boolean;

function other(s: side_t): side_t;
begin
  if s = LOOKUP then return TONE; else return LOOKUP; endif;
end;

function ahead(a: count_t; b: count_t): boolean;
begin
  return a = (b + 1) % 4;
end;

function table_sum(t: table_t): lsum_t;
var
  sum: lsum_t;
begin
  sum := 0;
  for w: word_t do
    sum := sum + t.word[w];
  end;
  return sum;
end;

function locked(): boolean;
begin
  return phase != IDLE;
end;

procedure write_bank(k: bank_t);
begin
  assert k != side_bank[LOOKUP] & k != side_bank[TONE] "write to a bank that a side reads";
end;

procedure clear_scanner();
begin
  scanner.busy := false;
  undefine scanner.pos;
  undefine scanner.sum;
end;

procedure clear_lead();
begin
  lead_valid := false;
  undefine lead_table;
end;

procedure disarm();
begin
  for s: side_t do
    side_bank[s] := 1 - shadow;
  end;
  phase := IDLE;
  undefine switched;
  undefine switch_at;
  undefine checked;
end;

procedure start_copy();
begin
  phase := COPY;
  undefine switched;
  undefine switch_at;
  undefine checked;
  copier.busy := true;
  copier.pos := 0;
end;

-- a flagged marker numbered n may switch side s while both sides have seen
-- an earlier marker since reset and the other side has not passed n
-- without switching
function may_switch(s: side_t; n: count_t): boolean;
var
  o: side_t;
begin
  o := other(s);
  return phase = ARMED & !switched[s] & seen[s] & seen[o] & (switched[o] | position[o] != n);
end;

-- the side that is one marker ahead has passed a flagged marker that the
-- other side has still to reach
function missed(): boolean;
begin
  for s: side_t do
    if seen[s] & seen[other(s)] & ahead(position[s], position[other(s)]) & last_flag[s] then
      return true;
    endif;
  end;
  return false;
end;

startstate "reset"
begin
  line_up := false;
  for k: bank_t do
    for w: word_t do
      bank[k].word[w] := 0;
    end;
    bank[k].l := 0;
  end;
  phase := IDLE;
  shadow := 1;
  for s: side_t do
    side_bank[s] := 0;
    position[s] := 0;
    seen[s] := false;
    last_flag[s] := false;
  end;
  undefine pending_flag;
  undefine switched;
  undefine switch_at;
  check_failed := false;
  cancelled := false;
  clear_scanner();
  scan_result.full := false;
  undefine scan_result.sum;
  copier.busy := false;
  undefine copier.pos;
  copy_done := false;
  undefine checked;
  clear_lead();
  frozen := false;
end;

-- ring writer

ruleset w: word_t; v: bit_t do
  rule "ring writes a table word"
    true
  ==>
  begin
    if !locked() then
      write_bank(shadow);
      bank[shadow].word[w] := v;
    endif;
  end;
end;

ruleset v: lsum_t do
  rule "ring writes SHADOW_L"
    true
  ==>
  begin
    if !locked() then
      write_bank(shadow);
      bank[shadow].l := v;
    endif;
  end;
end;

rule "ring writes COMMIT"
  true
==>
begin
  if !locked() then
    phase := CHECK;
    check_failed := false;
    cancelled := false;
    assert !scanner.busy & !scan_result.full "scan engine not idle at commit";
    scanner.busy := true;
    scanner.pos := 0;
    scanner.sum := 0;
  endif;
end;

-- L scan and check

rule "scanner sums one word"
  scanner.busy & scanner.pos < WORDS
==>
begin
  scanner.sum := scanner.sum + bank[shadow].word[scanner.pos];
  scanner.pos := scanner.pos + 1;
end;

rule "scanner sends its sum"
  scanner.busy & scanner.pos = WORDS & !scan_result.full
==>
begin
  scan_result.full := true;
  scan_result.sum := scanner.sum;
  clear_scanner();
end;

rule "manager takes the scan result"
  scan_result.full
==>
var
  sum: lsum_t;
begin
  sum := scan_result.sum;
  scan_result.full := false;
  undefine scan_result.sum;
  switch phase
  case CHECK:
    assert sum = table_sum(bank[shadow]) "scan sum differs from the locked table";
    if sum != bank[shadow].l then
      check_failed := true;
      phase := IDLE;
    elsif line_up & missed() then
      cancelled := true;
      phase := IDLE;
    elsif line_up then
      phase := ARMED;
      for s: side_t do
        switched[s] := false;
      end;
      checked := bank[shadow];
    else
      -- line down: both sides switch at once
      for s: side_t do
        side_bank[s] := shadow;
      end;
      shadow := 1 - shadow;
      start_copy();
    endif;
  else
    error "scan result in a phase that does not expect it";
  endswitch;
end;

-- sync markers, either side at most one marker ahead of the other; both
-- markers of one sync symbol carry the same flip flag

ruleset s: side_t; f: boolean do
  rule "sync marker"
    !ahead(position[s], position[other(s)]) &
    (ahead(position[other(s)], position[s]) -> f = pending_flag)
  ==>
  var
    o: side_t;
    n: count_t;
  begin
    o := other(s);
    n := (position[s] + 1) % 4;

    if f & may_switch(s, n) then
      assert bank[shadow] = checked "the table that flips is not the checked one";
      side_bank[s] := shadow;
      switched[s] := true;
      switch_at[s] := n;
      if switched[o] then
        assert switch_at[o] = n "the sides switch on different sync symbols";
        shadow := 1 - shadow;
        start_copy();
      endif;
    elsif f & phase = ARMED & !switched[s] then
      -- the other side has passed this sync symbol or cannot tell
      cancelled := true;
      disarm();
    elsif phase = ARMED & switched[s] then
      error "marker after this side already switched";
    endif;

    position[s] := n;
    seen[s] := true;
    last_flag[s] := f;

    if position[s] = position[o] then
      if lead_valid & line_up then
        assert bank[side_bank[s]] = lead_table "the two sides use different tables for one symbol";
      endif;
      clear_lead();
      undefine pending_flag;
    else
      lead_valid := line_up;
      lead_table := bank[side_bank[s]];
      pending_flag := f;
    endif;
  end;
end;

-- line up and down

rule "line up"
  !line_up & !frozen
==>
begin
  line_up := true;
end;

rule "line down"
  line_up & !frozen
==>
begin
  line_up := false;
  clear_lead();
  switch phase
  case ARMED:
    disarm();
  case CHECK:
    -- the scan in flight and any result it has sent are dropped with it
    clear_scanner();
    scan_result.full := false;
    undefine scan_result.sum;
    phase := IDLE;
  else
  endswitch;
end;

-- a core reset keeps the SRAM words and the far end's sync numbering, and
-- the block forgets which markers it has seen; a marker that meets the
-- reset is lost, which is the same as one just before it
rule "core reset"
  !frozen
==>
begin
  line_up := false;
  clear_lead();
  for k: bank_t do
    bank[k].l := 0;
  end;
  phase := IDLE;
  shadow := 1;
  for s: side_t do
    side_bank[s] := 0;
    seen[s] := false;
    last_flag[s] := false;
  end;
  undefine switched;
  undefine switch_at;
  undefine checked;
  check_failed := false;
  cancelled := false;
  clear_scanner();
  scan_result.full := false;
  undefine scan_result.sum;
  copier.busy := false;
  undefine copier.pos;
  copy_done := false;
end;

rule "freeze line events"
  !frozen
==>
begin
  frozen := true;
end;

-- copy of the new active bank into the new shadow

rule "copier copies one word"
  copier.busy & copier.pos < WORDS
==>
begin
  write_bank(shadow);
  bank[shadow].word[copier.pos] := bank[1 - shadow].word[copier.pos];
  copier.pos := copier.pos + 1;
end;

rule "copier finishes"
  copier.busy & copier.pos = WORDS & !copy_done
==>
begin
  write_bank(shadow);
  bank[shadow].l := bank[1 - shadow].l;
  copier.busy := false;
  undefine copier.pos;
  copy_done := true;
end;

rule "manager takes the end of the copy"
  copy_done
==>
begin
  copy_done := false;
  switch phase
  case COPY:
    assert bank[shadow] = bank[1 - shadow] "shadow differs from the active table after the copy";
    phase := IDLE;
  else
    error "end of copy in a phase that does not expect it";
  endswitch;
end;

-- properties

invariant "both sides on one bank when unlocked"
  phase = IDLE -> (side_bank[LOOKUP] = 1 - shadow & side_bank[TONE] = 1 - shadow);

invariant "positions at most one marker apart"
  position[LOOKUP] = position[TONE] | ahead(position[LOOKUP], position[TONE]) |
  ahead(position[TONE], position[LOOKUP]);

invariant "armed only while the line is up"
  phase = ARMED -> line_up;

invariant "a side switches only at the sync symbol it has reached"
  phase = ARMED ->
    forall s: side_t do
      switched[s] -> switch_at[s] = position[s]
    end;

invariant "a switched side reads the shadow"
  phase = ARMED ->
    forall s: side_t do
      switched[s] = (side_bank[s] = shadow)
    end;

invariant "scan engine busy only in the check"
  (scanner.busy | scan_result.full) -> phase = CHECK;

invariant "copy engine busy only in the copy"
  (copier.busy | copy_done) -> phase = COPY;

liveness "lock released"
  phase = IDLE;
