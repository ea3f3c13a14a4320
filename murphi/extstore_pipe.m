-- ============================================================
-- extstore_pipe.m  Extrinsic store pipeline model, cycle by cycle
-- ============================================================

-- One rule firing is one core_clk cycle of tdec_extstore.
-- The controller may step in a cycle only if stall was low in the cycle
-- before, which is the register-to-register contract of the step interface.
-- Input register P1 and decode register P2 move only on a step and carry a
-- bundle of requests without looking at it, so the model chooses the
-- contents of a bundle when it leaves P2 for the service queue.
-- A bundle is named by its age, the number of steps issued after it, so
-- states that differ only in the step count are one state. The four read
-- return slots of the store hold the bundles of ages 3 to 6, and the SISOs
-- take the bundle of age 6 at a step.
-- Word w lies in bank w mod 2 at address w div 2. Words 0 and 1 carry data
-- and every write inverts the field. Word 2 carries no data and only
-- contends for bank 0. A step issues at most two requests.

const
  BANKS:    2;
  WORDS:    3;
  QDEPTH:   2;
  FDEPTH:   3;
  OLDEST:   7;
  LATENCY:  6;
  STALLMAX: 4;

type
  bank_t:   0..BANKS-1;
  word_t:   0..WORDS-1;
  choice_t: 0..WORDS;
  qindex_t: 0..QDEPTH-1;
  findex_t: 0..FDEPTH-1;
  age_t:    0..OLDEST;
  slot_t:   3..LATENCY;
  field_t:  enum { W1, E2 };
  kind_t:   enum { RD2, RD1, WR1, WR2 };
  siso_t:   enum { SISO1, SISO2 };

  request_t: record
    valid: boolean;
    word:  word_t;
    value: boolean;
    done:  boolean;
  end;

  bundle_t: record
    req: array [kind_t] of request_t;
    age: age_t;
  end;

  entry_t: record
    word:  word_t;
    field: field_t;
    value: boolean;
    held:  boolean;
  end;


var
  stall:          boolean;
  stall_before:   boolean;
  stall_cycles:   0..STALLMAX;

  p1_valid:       boolean;
  p2_valid:       boolean;
  warm:           0..LATENCY;

  f_count:        0..FDEPTH;
  f:              array [findex_t] of bundle_t;

  queue_count:    array [bank_t] of 0..QDEPTH;
  queue:          array [bank_t] of array [qindex_t] of entry_t;
  memory:         array [word_t] of array [field_t] of boolean;
  reference:      array [word_t] of array [field_t] of boolean;

  returning:       array [siso_t] of age_t;
  returning_valid: array [siso_t] of boolean;
  slot:            array [siso_t] of array [slot_t] of boolean;
  read_data:       array [siso_t] of boolean;

-- ============================================================
-- Helpers
-- ============================================================

function bank_of(w: word_t): bank_t;
begin
  return w % BANKS;
end;

function field_of(k: kind_t): field_t;
begin
  if k = RD2 | k = WR1 then
    return W1;
  end;
  return E2;
end;

function siso_of(k: kind_t): siso_t;
begin
  if k = RD2 | k = WR2 then
    return SISO2;
  end;
  return SISO1;
end;

function read_of(s: siso_t): kind_t;
begin
  if s = SISO2 then
    return RD2;
  end;
  return RD1;
end;

function next_value(w: word_t; fl: field_t): boolean;
begin
  if w < 2 then
    return !reference[w][fl];
  end;
  return false;
end;

function requests(rd2: choice_t; rd1: choice_t; wr1: choice_t; wr2: choice_t): 0..4;
var n: 0..4;
begin
  n := 0;
  if rd2 < WORDS then n := n + 1; end;
  if rd1 < WORDS then n := n + 1; end;
  if wr1 < WORDS then n := n + 1; end;
  if wr2 < WORDS then n := n + 1; end;
  return n;
end;

-- A write to the same field waiting in the bank queue, the held writes of
-- the bundle in service excepted
function hazard(w: word_t; fl: field_t): boolean;
var b: bank_t;
begin
  b := bank_of(w);
  return exists i: qindex_t do
    i < queue_count[b] & queue[b][i].word = w & queue[b][i].field = fl & !queue[b][i].held
  end;
end;

-- ============================================================
-- Start
-- ============================================================

startstate
begin
  stall        := false;
  stall_before := false;
  stall_cycles := 0;
  p1_valid     := false;
  p2_valid     := false;
  warm         := 0;
  f_count      := 0;
  undefine f;
  for b: bank_t do
    queue_count[b] := 0;
    undefine queue[b];
  end;
  for w: word_t do
    for fl: field_t do
      memory[w][fl]    := false;
      reference[w][fl] := false;
    end;
  end;
  undefine returning;
  for s: siso_t do
    returning_valid[s] := false;
    read_data[s] := false;
    for a: slot_t do
      slot[s][a] := false;
    end;
  end;
end;

-- ============================================================
-- Cycle
-- ============================================================

ruleset step: boolean; rd2: choice_t; rd1: choice_t; wr1: choice_t; wr2: choice_t do
  rule "cycle"
    (!step | !stall_before)
    & (step & p2_valid | rd2 = WORDS & rd1 = WORDS & wr1 = WORDS & wr2 = WORDS)
    & rd1 != 2 & wr1 != 2 & requests(rd2, rd1, wr1, wr2) <= 2
  ==>
  var launch:      array [siso_t] of boolean;
      value:       boolean;
      enqueue:     array [kind_t] of boolean;
      space:       array [bank_t] of 0..QDEPTH;
      drain:       array [bank_t] of boolean;
      rd2_pending: boolean;
      complete:    boolean;
      b:           bundle_t;
      k:           kind_t;
      n:           0..FDEPTH + 1;
  begin
    -- Consumption by the SISOs
    if step & warm = LATENCY then
      for s: siso_t do
        assert read_data[s] "read data not ready at its step";
      end;
    end;

    -- Service of the oldest bundle
    for s: siso_t do
      launch[s] := false;
    end;
    for kk: kind_t do
      enqueue[kk] := false;
    end;
    complete := false;

    for bb: bank_t do
      drain[bb] := queue_count[bb] > 0 & !queue[bb][0].held;
      space[bb] := QDEPTH - queue_count[bb];
      if drain[bb] then
        space[bb] := space[bb] + 1;
      end;
    end;

    if f_count > 0 then
      rd2_pending := f[0].req[RD2].valid & !f[0].req[RD2].done;

      -- SISO2 read has the bank's read port
      if rd2_pending & !hazard(f[0].req[RD2].word, W1) then
        launch[SISO2] := true;
      end;

      if f[0].req[RD1].valid & !f[0].req[RD1].done
         & !(rd2_pending & bank_of(f[0].req[RD2].word) = bank_of(f[0].req[RD1].word))
         & !hazard(f[0].req[RD1].word, E2) then
        launch[SISO1] := true;
      end;

      -- The bank is read before this edge's queue writes land, and the
      -- data then only moves, so it is checked here and the return path
      -- carries the bundle number alone.
      for s: siso_t do
        if launch[s] then
          k := read_of(s);
          value := memory[f[0].req[k].word][field_of(k)];
          -- SISO1 write of the same bundle
          if k = RD2 & f[0].req[WR1].valid & f[0].req[WR1].word = f[0].req[RD2].word then
            value := f[0].req[WR1].value;
          end;
          assert value = f[0].req[k].value "read data differs from the ordering rule";
          f[0].req[k].done := true;
        end;
      end;

      -- Writes enter the queues held
      for kk: kind_t do
        if (kk = WR1 | kk = WR2) & f[0].req[kk].valid & !f[0].req[kk].done
           & space[bank_of(f[0].req[kk].word)] > 0 then
          enqueue[kk] := true;
          space[bank_of(f[0].req[kk].word)] := space[bank_of(f[0].req[kk].word)] - 1;
          f[0].req[kk].done := true;
        end;
      end;

      complete := forall kk: kind_t do !f[0].req[kk].valid | f[0].req[kk].done end;
    end;

    -- Bank queues
    for bb: bank_t do
      if drain[bb] then
        memory[queue[bb][0].word][queue[bb][0].field] := queue[bb][0].value;
        for i: qindex_t do
          if i + 1 < queue_count[bb] then
            queue[bb][i] := queue[bb][i + 1];
          end;
        end;
        queue_count[bb] := queue_count[bb] - 1;
        undefine queue[bb][queue_count[bb]];
      end;
    end;

    for kk: kind_t do
      if enqueue[kk] then
        assert queue_count[bank_of(f[0].req[kk].word)] < QDEPTH "write queue overflow";
        queue[bank_of(f[0].req[kk].word)][queue_count[bank_of(f[0].req[kk].word)]].word  := f[0].req[kk].word;
        queue[bank_of(f[0].req[kk].word)][queue_count[bank_of(f[0].req[kk].word)]].field := field_of(kk);
        queue[bank_of(f[0].req[kk].word)][queue_count[bank_of(f[0].req[kk].word)]].value := f[0].req[kk].value;
        queue[bank_of(f[0].req[kk].word)][queue_count[bank_of(f[0].req[kk].word)]].held  := true;
        queue_count[bank_of(f[0].req[kk].word)] := queue_count[bank_of(f[0].req[kk].word)] + 1;
      end;
    end;

    if complete then
      for bb: bank_t do
        for i: qindex_t do
          if i < queue_count[bb] then
            queue[bb][i].held := false;
          end;
        end;
      end;
    end;

    -- Output registers load the slot of the next step as it stands before
    -- this edge's writes
    for s: siso_t do
      if step then
        read_data[s] := slot[s][LATENCY - 1];
      else
        read_data[s] := slot[s][LATENCY];
      end;
    end;

    -- Return pipeline into the slots
    for s: siso_t do
      if returning_valid[s] then
        assert returning[s] >= 3 & returning[s] <= LATENCY "read data returns too late";
        assert !slot[s][returning[s]] "return slot written twice";
        slot[s][returning[s]] := true;
      end;
      returning_valid[s] := launch[s];
      if launch[s] then
        returning[s] := f[0].age;
      else
        undefine returning[s];
      end;
      -- A bundle without this read marks its slot when it completes
      if complete & !f[0].req[read_of(s)].valid then
        assert !slot[s][f[0].age] "return slot written twice";
        slot[s][f[0].age] := true;
      end;
    end;

    -- Service queue
    n := f_count;
    if complete then
      for i: findex_t do
        if i + 1 < f_count then
          f[i] := f[i + 1];
        end;
      end;
      n := n - 1;
      undefine f[n];
    end;

    if step & p2_valid then
      assert n < FDEPTH "service queue overflow";
      undefine b;
      b.age := 2;
      for kk: kind_t do
        b.req[kk].valid := false;
      end;
      if wr1 < WORDS then
        b.req[WR1].valid := true;
        b.req[WR1].word  := wr1;
        b.req[WR1].value := next_value(wr1, W1);
        b.req[WR1].done  := false;
      end;
      if wr2 < WORDS then
        b.req[WR2].valid := true;
        b.req[WR2].word  := wr2;
        b.req[WR2].value := next_value(wr2, E2);
        b.req[WR2].done  := false;
      end;
      -- SISO1 write of the same step is seen by the SISO2 read
      if rd2 < WORDS then
        b.req[RD2].valid := true;
        b.req[RD2].word  := rd2;
        b.req[RD2].done  := false;
        if wr1 = rd2 then
          b.req[RD2].value := b.req[WR1].value;
        else
          b.req[RD2].value := reference[rd2][W1];
        end;
      end;
      if rd1 < WORDS then
        b.req[RD1].valid := true;
        b.req[RD1].word  := rd1;
        b.req[RD1].done  := false;
        b.req[RD1].value := reference[rd1][E2];
      end;
      if wr1 < WORDS then
        reference[wr1][W1] := b.req[WR1].value;
      end;
      if wr2 < WORDS then
        reference[wr2][E2] := b.req[WR2].value;
      end;
      f[n] := b;
      n := n + 1;
    end;
    f_count := n;

    -- Front registers
    if step then
      p2_valid := p1_valid;
      p1_valid := true;
      if warm < LATENCY then
        warm := warm + 1;
      end;
      for i: findex_t do
        if i < f_count then
          assert f[i].age < OLDEST "bundle outlives its read data";
          f[i].age := f[i].age + 1;
        end;
      end;
      for s: siso_t do
        if returning_valid[s] then
          assert returning[s] < OLDEST "read outlives its step";
          returning[s] := returning[s] + 1;
        end;
        for a: slot_t do
          if a = LATENCY then
            slot[s][3] := false;
          else
            slot[s][LATENCY + 3 - a] := slot[s][LATENCY + 2 - a];
          end;
        end;
      end;
    end;


    -- Registered stall
    if f_count + (stall ? 0 : 1) >= FDEPTH then
      assert stall_cycles < STALLMAX "stall does not end";
      stall_before := stall;
      stall        := true;
      if stall_before then
        stall_cycles := stall_cycles + 1;
      end;
    else
      stall_before := stall;
      stall        := false;
      stall_cycles := 0;
    end;
  end;
end;

-- ============================================================
-- Properties
-- ============================================================

invariant "held writes are the youngest in their queue"
  forall bb: bank_t do
    forall i: qindex_t do
      i + 1 >= queue_count[bb] | !queue[bb][i].held | queue[bb][i + 1].held
    end
  end;

invariant "held writes belong to the bundle in service"
  forall bb: bank_t do
    forall i: qindex_t do
      i >= queue_count[bb] | !queue[bb][i].held | f_count > 0
    end
  end;
