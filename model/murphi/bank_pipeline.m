-- ----------------------------------------------------------------------
-- bank_pipeline.m
-- Cycle model of one x/b bank pipeline
-- ----------------------------------------------------------------------

-- One rule firing is one clock cycle. The crossbar may offer any request
-- in any cycle, so every arbitration order is covered. A value is kept as
-- the write that last set the word plus the set of accumulates applied
-- since, which is exact because the bank never applies an update to an
-- operand that already holds it. A raw word is marked as not a clean
-- codeword, so that only the decoder may return it.

const
  WORDS   : 2;
  UPDATES : 3;
  WRITES  : 2;
  DEPTH   : 8;

  -- stages, numbered by the cycle after acceptance
  AR  : 1;
  DC  : 3;
  RSP : 4;
  ENC : 7;
  WR  : 8;

type
  word_t    : scalarset(WORDS);
  update_t  : 0..UPDATES-1;
  stage_n   : 1..DEPTH;
  kind_t    : enum { Idle, Accumulate, Read, Write, Raw };

  value_t : record
    base   : 0..WRITES;
    mask   : array [update_t] of boolean;
    poison : boolean;
    raw    : boolean;
  end;

  entry_t : record
    valid  : boolean;
    kind   : kind_t;
    word   : word_t;
    update : update_t;
    err    : boolean;
    data   : value_t;
    expect : value_t;
  end;

  last_t : record
    valid : boolean;
    word  : word_t;
    data  : value_t;
  end;

var
  phase   : 0..1;
  stage   : array [stage_n] of entry_t;
  sram    : array [word_t] of value_t;
  last    : last_t;
  golden  : array [word_t] of value_t;
  updates : 0..UPDATES;
  writes  : 0..WRITES;

function decoded(v : value_t) : value_t;
var
  result : value_t;
begin
  result := v;
  result.raw := false;
  return result;
end;

-- ======================================================================
-- Acceptance
-- ======================================================================

function accumulate_at(k : stage_n; w : word_t) : boolean;
begin
  return stage[k].valid & stage[k].kind = Accumulate & stage[k].word = w;
end;

function any_at(k : stage_n; w : word_t) : boolean;
begin
  return stage[k].valid & stage[k].word = w;
end;

function acceptable(kind : kind_t; w : word_t) : boolean;
begin
  -- port phase
  if kind = Accumulate then
    if phase != 0 then
      return false;
    endif;
  elsif phase != 0 & stage[ENC].valid then
    return false;
  endif;

  -- same-word hazards
  if kind = Accumulate | kind = Read then
    for k := AR to DC do
      if accumulate_at(k, w) then
        return false;
      endif;
    endfor;
  else
    for k := AR to ENC do
      if any_at(k, w) then
        return false;
      endif;
    endfor;
  endif;
  return true;
end;

-- ======================================================================
-- Start and reset
-- ======================================================================

procedure clear_pipeline();
begin
  for k : stage_n do
    undefine stage[k];
    stage[k].valid := false;
  endfor;
  phase := 0;
  undefine last;
  last.valid := false;
end;

startstate "banks after reset"
begin
  clear_pipeline();
  for w : word_t do
    sram[w].base := 0;
    sram[w].poison := false;
    sram[w].raw := false;
    for u : update_t do
      sram[w].mask[u] := false;
    endfor;
  endfor;
  golden := sram;
  updates := 0;
  writes := 0;
end;

-- A core reset drops every request in flight and leaves the SRAM as it
-- was, so the reference value restarts from the SRAM.
rule "core reset"
  true
==>
begin
  clear_pipeline();
  for w : word_t do
    golden[w] := decoded(sram[w]);
  endfor;
end;

-- ======================================================================
-- One clock cycle
-- ======================================================================

ruleset kind : kind_t; w : word_t; err : boolean do
rule "cycle"
  (kind = Idle & !err)
  | (kind = Accumulate & updates < UPDATES)
  | (kind = Read & !err)
  | ((kind = Write | kind = Raw) & writes < WRITES)
==>
var
  take     : boolean;
  incoming : entry_t;
  operand  : value_t;
  next     : array [stage_n] of entry_t;
  port     : 0..2;
begin
  take := kind != Idle & acceptable(kind, w);

  -- SRAM port users
  port := 0;
  if stage[WR].valid then
    port := port + 1;
  endif;
  if stage[AR].valid then
    port := port + 1;
  endif;
  assert port <= 1 "two operations on the SRAM port in one cycle";

  -- operand select, youngest source first
  if stage[DC].valid then
    if accumulate_at(ENC, stage[DC].word) then
      operand := stage[ENC].data;
    elsif accumulate_at(WR, stage[DC].word) then
      operand := stage[WR].data;
    elsif last.valid & last.word = stage[DC].word then
      operand := last.data;
    else
      operand := stage[DC].data;
    endif;
    assert operand = stage[DC].expect "operand is not the value at acceptance";
    if stage[DC].kind = Accumulate then
      operand.mask[stage[DC].update] := true;
      operand.poison := operand.poison | stage[DC].err;
    endif;
    stage[DC].data := operand;
  endif;

  -- SRAM read, or write of a WRITE, in cycle 1
  if stage[AR].valid then
    switch stage[AR].kind
    case Accumulate, Read:
      stage[AR].data := decoded(sram[stage[AR].word]);
    case Write, Raw:
      sram[stage[AR].word] := stage[AR].data;
      if stage[AR].kind = Raw then
        undefine last;
        last.valid := false;
      else
        last.valid := true;
        last.word := stage[AR].word;
        last.data := stage[AR].data;
      endif;
    endswitch;
  endif;

  -- accumulate write in cycle 8
  if stage[WR].valid then
    assert stage[WR].kind = Accumulate "only accumulates reach the write stage";
    sram[stage[WR].word] := stage[WR].data;
    last.valid := true;
    last.word := stage[WR].word;
    last.data := stage[WR].data;
  endif;

  -- request taken this cycle
  undefine incoming;
  incoming.valid := false;
  if take then
    incoming.valid := true;
    incoming.kind := kind;
    incoming.word := w;
    incoming.err := err;
    incoming.expect := golden[w];
    switch kind
    case Accumulate:
      incoming.update := updates;
      golden[w].mask[updates] := true;
      golden[w].poison := golden[w].poison | err;
      updates := updates + 1;
    case Read:
    case Write, Raw:
      writes := writes + 1;
      incoming.data.base := writes;
      incoming.data.poison := err;
      incoming.data.raw := kind = Raw;
      for u : update_t do
        incoming.data.mask[u] := false;
      endfor;
      golden[w] := decoded(incoming.data);
    endswitch;
  endif;

  -- advance, a write leaves after cycle 1 and a read after its response
  for k : stage_n do
    undefine next[k];
    next[k].valid := false;
  endfor;
  next[AR] := incoming;
  for k := AR to WR - 1 do
    if stage[k].valid
       & (stage[k].kind = Accumulate | (stage[k].kind = Read & k < RSP)) then
      next[k + 1] := stage[k];
    endif;
  endfor;
  stage := next;
  phase := 1 - phase;
end;
endruleset;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "a drained bank holds every accepted update once"
  (exists k : stage_n do stage[k].valid endexists)
  | forall w : word_t do
      sram[w].base = golden[w].base & sram[w].mask = golden[w].mask
      & sram[w].poison = golden[w].poison
    endforall;

invariant "the last-written register matches the SRAM"
  !last.valid | last.data = sram[last.word];

invariant "accumulates are accepted in phase 0 only"
  !stage[AR].valid | stage[AR].kind != Accumulate | phase = 1;
