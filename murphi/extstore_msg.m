-- ============================================================
-- extstore_msg.m  Extrinsic store message model
-- ============================================================

-- Word w lies in bank w mod 2 at address w div 2, so words 0 and 2 share
-- bank 0 at different addresses and word 1 is alone in bank 1.
-- Words 0 and 1 carry data, and each write to them inverts the field, so a
-- read that misses the last write returns a wrong value. Word 2 carries no
-- data and only loads bank 0. SISO1 requests use words 0 and 1, and SISO2
-- requests use all three words.
-- A step issues at most two requests, which covers every pair that can
-- collide within one step.
-- A step is taken only while fewer than WINDOW bundles are in the store.
-- A SISO uses its read data WINDOW steps after the request, so this is the
-- stall of the store.

const
  BANKS:  2;
  WORDS:  3;
  QDEPTH: 2;
  WINDOW: 2;

type
  bank_t:   0..BANKS-1;
  word_t:   0..WORDS-1;
  choice_t: 0..WORDS;
  qindex_t: 0..QDEPTH-1;
  windex_t: 0..WINDOW-1;
  field_t:  enum { W1, E2 };
  kind_t:   enum { RD2, RD1, WR1, WR2 };
  status_t: enum { WAITING, GRANTED, DONE };

  request_t: record
    valid:  boolean;
    word:   word_t;
    value:  boolean;
    status: status_t;
  end;

  bundle_t: array [kind_t] of request_t;

  entry_t: record
    word:  word_t;
    field: field_t;
    value: boolean;
    held:  boolean;
  end;

  grant_t: record
    busy:    boolean;
    kind:    kind_t;
    word:    word_t;
    forward: boolean;
    value:   boolean;
  end;

var
  pending_count: 0..WINDOW;
  pending:       array [windex_t] of bundle_t;
  queue_count:   array [bank_t] of 0..QDEPTH;
  queue:         array [bank_t] of array [qindex_t] of entry_t;
  grant:         array [bank_t] of grant_t;
  memory:        array [word_t] of array [field_t] of boolean;
  reference:     array [word_t] of array [field_t] of boolean;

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

function is_read(k: kind_t): boolean;
begin
  return k = RD2 | k = RD1;
end;

function next_value(w: word_t; f: field_t): boolean;
begin
  if w < 2 then
    return !reference[w][f];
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

-- An older write to the same field still in the bank queue
function hazard(w: word_t; f: field_t): boolean;
var b: bank_t;
begin
  b := bank_of(w);
  return exists i: qindex_t do
    i < queue_count[b] & queue[b][i].word = w & queue[b][i].field = f & !queue[b][i].held
  end;
end;

-- ============================================================
-- Start
-- ============================================================

startstate
begin
  pending_count := 0;
  undefine pending;
  for b: bank_t do
    queue_count[b] := 0;
    undefine queue[b];
    undefine grant[b];
    grant[b].busy := false;
  end;
  for w: word_t do
    for f: field_t do
      memory[w][f]    := false;
      reference[w][f] := false;
    end;
  end;
end;

-- ============================================================
-- Step
-- ============================================================

-- A read carries the value that the ordering rule prescribes. The SISO1
-- write of a step is seen by the SISO2 read of the same step, and the SISO2
-- write is not seen by the SISO1 read.
ruleset rd2: choice_t; rd1: choice_t; wr1: choice_t; wr2: choice_t do
  rule "step"
    pending_count < WINDOW & rd1 != 2 & wr1 != 2
    & requests(rd2, rd1, wr1, wr2) <= 2
  ==>
  var b: bundle_t;
  begin
    undefine b;
    for k: kind_t do
      b[k].valid := false;
    end;

    if wr1 < WORDS then
      b[WR1].valid  := true;
      b[WR1].word   := wr1;
      b[WR1].value  := next_value(wr1, W1);
      b[WR1].status := WAITING;
    end;

    if wr2 < WORDS then
      b[WR2].valid  := true;
      b[WR2].word   := wr2;
      b[WR2].value  := next_value(wr2, E2);
      b[WR2].status := WAITING;
    end;

    if rd2 < WORDS then
      b[RD2].valid  := true;
      b[RD2].word   := rd2;
      b[RD2].status := WAITING;
      if wr1 = rd2 then
        b[RD2].value := b[WR1].value;
      else
        b[RD2].value := reference[rd2][W1];
      end;
    end;

    if rd1 < WORDS then
      b[RD1].valid  := true;
      b[RD1].word   := rd1;
      b[RD1].status := WAITING;
      b[RD1].value  := reference[rd1][E2];
    end;

    if wr1 < WORDS then
      reference[wr1][W1] := b[WR1].value;
    end;
    if wr2 < WORDS then
      reference[wr2][E2] := b[WR2].value;
    end;

    pending[pending_count] := b;
    pending_count := pending_count + 1;
  end;
end;

-- ============================================================
-- Store
-- ============================================================

-- Only the oldest bundle is served. Its reads wait for every older write
-- to their field, and its own writes are held in the queues until it ends.
ruleset k: kind_t do
  rule "grant read"
    pending_count > 0 & is_read(k)
    & pending[0][k].valid & pending[0][k].status = WAITING
    & !grant[bank_of(pending[0][k].word)].busy
    & !hazard(pending[0][k].word, field_of(k))
  ==>
  var w: word_t;
      b: bank_t;
  begin
    w := pending[0][k].word;
    b := bank_of(w);
    grant[b].busy    := true;
    grant[b].kind    := k;
    grant[b].word    := w;
    grant[b].forward := k = RD2 & pending[0][WR1].valid & pending[0][WR1].word = w;
    if grant[b].forward then
      grant[b].value := pending[0][WR1].value;
    end;
    pending[0][k].status := GRANTED;
  end;

  rule "enqueue write"
    pending_count > 0 & !is_read(k)
    & pending[0][k].valid & pending[0][k].status = WAITING
    & queue_count[bank_of(pending[0][k].word)] < QDEPTH
  ==>
  var b: bank_t;
  begin
    b := bank_of(pending[0][k].word);
    queue[b][queue_count[b]].word  := pending[0][k].word;
    queue[b][queue_count[b]].field := field_of(k);
    queue[b][queue_count[b]].value := pending[0][k].value;
    queue[b][queue_count[b]].held  := true;
    queue_count[b] := queue_count[b] + 1;
    pending[0][k].status := DONE;
  end;
end;

rule "complete"
  pending_count > 0
  & forall k: kind_t do
      !pending[0][k].valid | pending[0][k].status = DONE
    end
==>
begin
  for b: bank_t do
    for i: qindex_t do
      if i < queue_count[b] then
        queue[b][i].held := false;
      end;
    end;
  end;
  for i: windex_t do
    if i + 1 < pending_count then
      pending[i] := pending[i + 1];
    end;
  end;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

-- ============================================================
-- Banks
-- ============================================================

ruleset b: bank_t do
  rule "read response"
    grant[b].busy
  ==>
  var k: kind_t;
      v: boolean;
  begin
    k := grant[b].kind;
    assert pending_count > 0 & pending[0][k].valid & pending[0][k].status = GRANTED
      & pending[0][k].word = grant[b].word
      "read response that no request in service expects";

    if grant[b].forward then
      v := grant[b].value;
    else
      v := memory[grant[b].word][field_of(k)];
    end;
    assert v = pending[0][k].value "read data differs from the ordering rule";

    pending[0][k].status := DONE;
    undefine grant[b];
    grant[b].busy := false;
  end;

  rule "drain"
    queue_count[b] > 0 & !queue[b][0].held
  ==>
  begin
    memory[queue[b][0].word][queue[b][0].field] := queue[b][0].value;
    for i: qindex_t do
      if i + 1 < queue_count[b] then
        queue[b][i] := queue[b][i + 1];
      end;
    end;
    queue_count[b] := queue_count[b] - 1;
    undefine queue[b][queue_count[b]];
  end;
end;

-- ============================================================
-- Properties
-- ============================================================

invariant "held writes belong to the bundle in service"
  forall b: bank_t do
    forall i: qindex_t do
      i >= queue_count[b] | !queue[b][i].held | pending_count > 0
    end
  end;

invariant "held writes are the youngest in their queue"
  forall b: bank_t do
    forall i: qindex_t do
      i + 1 >= queue_count[b] | !queue[b][i].held | queue[b][i + 1].held
    end
  end;
