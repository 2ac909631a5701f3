-- one line of table_mgr cycle by cycle, with its scan, copy and ring
-- pipelines and the two sides reading the bank state in their own cycle

const
  WORDS: 2;
  LMAX: 2;
  -- core cycles from one ring event (register access or line change) to the next
  RING_GAP: 2;
  -- cycles after its b_i read in which the demapper still uses L0/L1
  L_USE: 2;

type
  bank_t: 0..1;
  word_t: 0..WORDS-1;
  addr_t: 0..WORDS;
  bit_t: 0..1;
  lsum_t: 0..LMAX;
  gap_t: 0..RING_GAP;
  age_t: 0..L_USE;
  side_t: enum { LOOKUP, TONE };
  phase_t: enum { IDLE, CHECK, ARMED, COPY };
  -- what a side does in one cycle: nothing, a read, the marked read, or the
  -- marked read with the flip flag
  side_in_t: enum { NONE, READ, MARKED, FLAGGED };

  table_t: record
    word: array [word_t] of bit_t;
    l: lsum_t;
  end;

  -- one register stage of the scan or copy pipeline
  stage_t: record
    valid: boolean;
    last: boolean;
    addr: word_t;
    value: bit_t;
  end;

var
  -- inputs held in flops outside table_mgr
  line_in: boolean;
  ring_wait: gap_t;

  bank: array [bank_t] of table_t;

  line_up_q: boolean;
  phase: phase_t;
  shadow: bank_t;
  side_bank: array [side_t] of bank_t;
  switched: array [side_t] of boolean;
  lsum: lsum_t;
  -- a marker of each side seen since reset
  seen: array [side_t] of boolean;

  scan_issuing: boolean;
  scan_addr: word_t;
  scan1: stage_t;
  scan2: stage_t;
  acc: lsum_t;
  check_end: boolean;

  copy_addr: addr_t;
  copy1: stage_t;
  copy2: stage_t;

  -- checking state
  -- only the order of the two sides matters here, so the sync-symbol
  -- numbers are kept as whether one side is a marker ahead, and which one
  apart: boolean;
  leader: side_t;
  -- flip flag of the sync symbol one side has passed and the other has not
  pending_flag: boolean;
  checked: table_t;
  lead_table: table_t;
  lead_valid: boolean;
  -- cycles left in which a tone already read still uses the bank's L0/L1
  tone_use: array [bank_t] of age_t;
  frozen: boolean;

function other(s: side_t): side_t;
begin
  if s = LOOKUP then return TONE; else return LOOKUP; endif;
end;

function is_ahead(s: side_t): boolean;
begin
  return apart & leader = s;
end;

-- a flagged marker with the next number may switch side s: both sides have
-- seen an earlier marker and the other side has not passed that sync symbol
-- without switching
function flip_next(s: side_t): boolean;
var
  o: side_t;
begin
  o := other(s);
  return phase = ARMED & !switched[s] & seen[s] & seen[o] & (switched[o] | !is_ahead(o));
end;

-- the side one marker ahead has passed a flagged marker that the other has
-- still to reach; the flag of the leading side's last marker is the pending
-- flag, as the model has no reset
function missed(): boolean;
begin
  return seen[LOOKUP] & seen[TONE] & apart & pending_flag;
end;

-- both markers of one sync symbol carry the same flag; the far end changes
-- only while a check or an armed flip is in progress, since a flag in another
-- phase acts only through the pending flag, and a flag set during the check
-- gives the same cases
function flag_ok(s: side_t; input: side_in_t): boolean;
begin
  if (input = MARKED | input = FLAGGED) & is_ahead(other(s)) then
    return (input = FLAGGED) = pending_flag;
  else
    return input != FLAGGED | phase = CHECK | phase = ARMED;
  endif;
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

procedure clear_stage(var st: stage_t);
begin
  st.valid := false;
  undefine st.last;
  undefine st.addr;
  undefine st.value;
end;

procedure clear_scan();
begin
  scan_issuing := false;
  undefine scan_addr;
  clear_stage(scan1);
  clear_stage(scan2);
  undefine acc;
  check_end := false;
end;

procedure clear_copy();
begin
  undefine copy_addr;
  clear_stage(copy1);
  clear_stage(copy2);
end;

procedure clear_lead();
begin
  lead_valid := false;
  undefine lead_table;
end;

procedure take_marker(s: side_t; t: table_t; f: boolean);
begin
  seen[s] := true;
  if is_ahead(other(s)) then
    apart := false;
    undefine leader;
    if lead_valid & line_in then
      assert t = lead_table "the two sides use different tables for one symbol";
    endif;
    clear_lead();
    undefine pending_flag;
  else
    apart := true;
    leader := s;
    lead_valid := line_in;
    lead_table := t;
    pending_flag := f;
  endif;
end;

startstate "reset"
begin
  line_in := false;
  ring_wait := 0;
  for k: bank_t do
    for w: word_t do
      bank[k].word[w] := 0;
    end;
    bank[k].l := 0;
  end;
  line_up_q := false;
  phase := IDLE;
  shadow := 1;
  for s: side_t do
    side_bank[s] := 0;
    seen[s] := false;
  end;
  apart := false;
  undefine leader;
  undefine pending_flag;
  undefine switched;
  lsum := 0;
  clear_scan();
  clear_copy();
  undefine checked;
  clear_lead();
  for k: bank_t do
    tone_use[k] := 0;
  end;
  frozen := false;
end;

-- the ring event of a cycle: none, a table word write (1 to 4, word and
-- value), a commit (5), a SHADOW_L write (6 to 8, value) or a change of
-- LINE_CTRL (9); one parameter keeps the rule count low for the liveness check
ruleset lk: side_in_t; tn: side_in_t; event: 0..9 do
  rule "core cycle"
    -- sides stay within one marker of each other
    ((lk = MARKED | lk = FLAGGED) & tn != MARKED & tn != FLAGGED -> !is_ahead(LOOKUP)) &
    ((tn = MARKED | tn = FLAGGED) & lk != MARKED & lk != FLAGGED -> !is_ahead(TONE)) &
    -- both markers of a sync symbol carry the same flag
    flag_ok(LOOKUP, lk) & flag_ok(TONE, tn) &
    (((lk = MARKED | lk = FLAGGED) & (tn = MARKED | tn = FLAGGED) & !apart) -> lk = tn) &
    -- the lookup side has no port-0 traffic: READ and NONE are one case
    lk != NONE &
    -- ring events are spaced, and one at a time
    (event != 0 -> ring_wait = 0) &
    (event = 9 -> !frozen)
  ==>
  var
    toggle: boolean;
    ring: 0..3;
    rw: word_t;
    rv: lsum_t;
    input: array [side_t] of side_in_t;
    marker: array [side_t] of boolean;
    flag: array [side_t] of boolean;
    refused: boolean;
    was_ahead: array [side_t] of boolean;
    was_switched: array [side_t] of boolean;
    eff: array [side_t] of bank_t;
    fn: array [side_t] of boolean;
    active: bank_t;
    locked: boolean;
    fall: boolean;

    -- port use this cycle
    tone_read: boolean;
    ring_word: boolean;
    ring_l: boolean;
    commit: boolean;
    scan_read: boolean;
    scan_value: bit_t;
    copy_read: boolean;
    copy_value: bit_t;
    copy_write: boolean;
    copy_end: boolean;

    pass: boolean;
    do_switch: array [side_t] of boolean;
    old: table_t;
    first: side_t;
  begin
    input[LOOKUP] := lk;
    input[TONE] := tn;
    toggle := event = 9;
    rw := 0;
    rv := 0;
    if event = 0 | event = 9 then
      ring := 0;
    elsif event <= 4 then
      ring := 1;
      rw := (event - 1) / 2;
      rv := (event - 1) % 2;
    elsif event = 5 then
      ring := 2;
    else
      ring := 3;
      rv := event - 6;
    endif;
    locked := phase != IDLE;
    fall := line_up_q & !line_in;
    if shadow = 0 then active := 1; else active := 0; endif;

    -- sides: bank = bank bit ^ (flagged marker & flip_next), same cycle as the marker pulse
    refused := false;
    for s: side_t do
      was_ahead[s] := is_ahead(s);
      marker[s] := input[s] = MARKED | input[s] = FLAGGED;
      flag[s] := input[s] = FLAGGED;
      fn[s] := flip_next(s);
      if marker[s] & flag[s] & fn[s] then
        eff[s] := 1 - side_bank[s];
      else
        eff[s] := side_bank[s];
      endif;
      if marker[s] & flag[s] & phase = ARMED & !switched[s] & !fn[s] then
        refused := true;
      endif;
    end;
    tone_read := tn != NONE;

    -- ring access, acted on one cycle after tm_req (the request register
    -- only delays a free input, so it is left out)
    ring_word := ring = 1 & !locked;
    commit := ring = 2 & !locked;
    ring_l := ring = 3 & !locked;

    -- scan issue on port 1 of the shadow
    scan_read := phase = CHECK & scan_issuing;
    if scan_read then
      scan_value := bank[shadow].word[scan_addr];
    endif;

    -- copy: read of the active bank yields to a demapper read of it
    copy_read := phase = COPY & copy_addr < WORDS & !(tone_read & eff[TONE] = active);
    if copy_read then
      copy_value := bank[active].word[copy_addr];
    endif;
    copy_write := copy2.valid;
    copy_end := copy2.valid & copy2.last;

    -- port 0: one access per bank and cycle
    assert !(tone_read & copy_read & eff[TONE] = active) "demapper and copy read the same bank";
    assert !(tone_read & copy_write & eff[TONE] = shadow) "demapper read meets the copy write";
    assert !(tone_read & ring_word & eff[TONE] = shadow) "demapper read meets a ring access";
    assert !(copy_write & ring_word) "copy write meets a ring access";
    -- port 1
    assert !(scan_read & eff[LOOKUP] = shadow) "lookup read meets the scan";

    -- nobody writes a bank that a side reads
    if ring_word | ring_l | copy_write | copy_end then
      for s: side_t do
        assert shadow != side_bank[s] & shadow != eff[s] "write to a bank that a side reads";
      end;
    endif;
    if ring_word | ring_l then
      assert !locked "ring write to a locked shadow";
    endif;
    if ring_l | copy_end then
      assert tone_use[shadow] = 0 "L0/L1 change under a tone in flight";
    endif;
    assert !(scan_read & (ring_word | copy_write)) "scan reads a bank being written";

    -- same table on both sides for one sync symbol
    -- the side that is behind takes its marker first
    if is_ahead(LOOKUP) then
      first := TONE;
    else
      first := LOOKUP;
    endif;
    if marker[first] then
      take_marker(first, bank[eff[first]], flag[first]);
    endif;
    if marker[other(first)] then
      take_marker(other(first), bank[eff[other(first)]], flag[other(first)]);
    endif;
    if fall then
      clear_lead();
    endif;

    -- a tone uses the L0/L1 of the bank it read for L_USE more cycles;
    -- tones read while the line is down are discarded by the demapper
    for k: bank_t do
      if tone_read & line_in & eff[TONE] = k then
        tone_use[k] := L_USE;
      elsif tone_use[k] > 0 then
        tone_use[k] := tone_use[k] - 1;
      endif;
    end;

    -- memory at the clock edge
    old := bank[shadow];
    if ring_word then
      bank[shadow].word[rw] := rv;
    endif;
    if ring_l then
      bank[shadow].l := rv;
      lsum := rv;
    endif;
    if copy_write then
      bank[shadow].word[copy2.addr] := copy2.value;
    endif;

    -- flip state
    for s: side_t do
      do_switch[s] := false;
    end;
    switch phase
    case IDLE:
      if commit then
        phase := CHECK;
        scan_issuing := true;
        scan_addr := 0;
        acc := 0;
      endif;

    case CHECK:
      if fall then
        -- abandoned: the scan pipeline is flushed on the same edge
        phase := IDLE;
        clear_scan();
      elsif check_end then
        assert acc = table_sum(old) "scan sum differs from the locked table";
        pass := acc = lsum;
        clear_scan();
        if !pass then
          phase := IDLE;
        elsif line_in & missed() then
          -- this cycle's markers count as passed
          phase := IDLE;
        elsif line_in then
          phase := ARMED;
          for s: side_t do
            switched[s] := false;
          end;
          checked := old;
        else
          for s: side_t do
            side_bank[s] := shadow;
          end;
          shadow := active;
          phase := COPY;
          copy_addr := 0;
        endif;
      else
        -- scan pipeline
        if scan2.valid then
          acc := acc + scan2.value;
          check_end := scan2.last;
        endif;
        scan2 := scan1;
        scan1.valid := scan_read;
        if scan_read then
          scan1.last := scan_addr = WORDS - 1;
          scan1.value := scan_value;
          undefine scan1.addr;
          if scan_addr = WORDS - 1 then
            scan_issuing := false;
            undefine scan_addr;
          else
            scan_addr := scan_addr + 1;
          endif;
        else
          clear_stage(scan1);
        endif;
      endif;

    case ARMED:
      if !line_in | refused then
        for s: side_t do
          side_bank[s] := active;
        end;
        phase := IDLE;
        undefine switched;
        undefine checked;
      else
        for s: side_t do
          was_switched[s] := switched[s];
          if marker[s] & flag[s] & fn[s] then
            assert old = checked "the table that flips is not the checked one";
            side_bank[s] := shadow;
            switched[s] := true;
          endif;
        end;
        if switched[LOOKUP] & switched[TONE] then
          -- the side that switches second catches up with the first, and
          -- sides that switch together were level
          for s: side_t do
            if was_switched[s] then
              assert was_ahead[s] "the sides switch on different sync symbols";
            endif;
          end;
          if !was_switched[LOOKUP] & !was_switched[TONE] then
            assert !was_ahead[LOOKUP] & !was_ahead[TONE] "the sides switch on different sync symbols";
          endif;
          shadow := active;
          phase := COPY;
          copy_addr := 0;
          undefine switched;
          undefine checked;
        endif;
      endif;

    case COPY:
      copy2 := copy1;
      copy1.valid := copy_read;
      if copy_read then
        copy1.addr := copy_addr;
        copy1.value := copy_value;
        copy1.last := copy_addr = WORDS - 1;
        copy_addr := copy_addr + 1;
      else
        clear_stage(copy1);
      endif;
      if copy_end then
        bank[shadow].l := bank[active].l;
        assert bank[shadow] = bank[active] "shadow differs from the active table after the copy";
        phase := IDLE;
        clear_copy();
      endif;
    endswitch;

    -- registered inputs
    line_up_q := line_in;
    if toggle then
      line_in := !line_in;
    endif;

    if toggle | ring != 0 then
      ring_wait := RING_GAP;
    elsif ring_wait > 0 then
      ring_wait := ring_wait - 1;
    endif;
  end;
end;

rule "freeze line events"
  !frozen
==>
begin
  frozen := true;
end;

invariant "both sides on one bank when unlocked"
  phase = IDLE -> (side_bank[LOOKUP] != shadow & side_bank[TONE] != shadow);

invariant "L0 + L1 register of the shadow up to date"
  phase != COPY -> lsum = bank[shadow].l;

invariant "armed only while the line is up"
  phase = ARMED -> line_up_q;

invariant "a switched side waits for the other at its sync symbol"
  phase = ARMED ->
    forall s: side_t do
      switched[s] -> !is_ahead(other(s))
    end;

invariant "scan pipeline empty outside the check"
  phase != CHECK -> (!scan_issuing & !scan1.valid & !scan2.valid & !check_end);

invariant "copy pipeline empty outside the copy"
  phase != COPY -> (!copy1.valid & !copy2.valid);

liveness "lock released"
  phase = IDLE | !frozen;
