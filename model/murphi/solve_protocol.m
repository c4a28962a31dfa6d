-- ----------------------------------------------------------------------
-- solve_protocol.m
-- Partition, crossbar, bank and level barrier messages
-- ----------------------------------------------------------------------

-- The solve is fixed: two level-0 supernodes (0 and 1) and one level-1
-- supernode (2), each one column wide. Row r is the column of supernode
-- r for r below 3, and row 3 belongs to no supernode. Rows 2 and 3 are
-- the contended words. Supernode 0 updates row 3 twice, so the order of
-- two updates from one panel to one row is checked.

const
  PARTITIONS : 2;
  SLOTS      : 2;
  BANKS      : 2;
  ROWS       : 4;
  NODES      : 3;
  UPDATES    : 6;
  TABLE      : 2;
  QUEUE      : 2;
  PIPE       : 2;
  RESPONSES  : 2;

  -- design rules, each false setting gives a counterexample
  DONE_AFTER_TRANSFER : true;
  PANEL_AFTER_WRITES  : true;
  HOLD_UNTIL_EGRESS   : true;

type
  partition_t : 0..PARTITIONS-1;
  slot_t      : 0..SLOTS-1;
  bank_t      : 0..BANKS-1;
  row_t       : 0..ROWS-1;
  node_t      : 0..NODES-1;
  update_t    : 0..UPDATES-1;
  level_t     : 0..1;
  node_count  : 0..NODES;
  row_count   : 0..ROWS;
  update_step : 0..3;
  op_t        : enum { Read, Write, Accumulate };
  phase_t     : enum { Free, Loaded, Reading, Solved, Updating };
  egress_t    : enum { Waiting, Streaming, Finished };

  request_t : record
    op     : op_t;
    row    : row_t;
    node   : node_t;
    slot   : slot_t;
    update : update_t;
    err    : boolean;
  end;

  queue_t : record
    count : 0..QUEUE;
    entry : array [0..QUEUE-1] of request_t;
  end;

  port_t : record
    valid   : boolean;
    last    : boolean;
    request : request_t;
  end;

  response_t : record
    slot : slot_t;
    err  : boolean;
  end;

  slot_state_t : record
    phase    : phase_t;
    node     : node_t;
    panel_in : boolean;
    started  : boolean;
    poison   : boolean;
    next     : update_step;
  end;

  partition_state_t : record
    slot      : array [slot_t] of slot_state_t;
    port      : port_t;
    count     : 0..RESPONSES;
    response  : array [0..RESPONSES-1] of response_t;
    reading   : array [slot_t] of boolean;
  end;

  operation_t : record
    read      : boolean;
    partition : partition_t;
    slot      : slot_t;
    err       : boolean;
  end;

  bank_state_t : record
    count : 0..PIPE;
    entry : array [0..PIPE-1] of operation_t;
  end;

  mirror_t : record
    busy    : boolean;
    node    : node_t;
    started : boolean;
  end;

  word_t : record
    written    : boolean;
    solved     : boolean;
    poison     : boolean;
    next_solve : boolean;
  end;

  host_queue_t : record
    count : 0..2;
    row   : array [0..1] of row_t;
  end;

var
  -- host stream
  bad          : array [row_t] of boolean;
  dropped      : boolean;
  rhs_sent     : row_count;
  descriptors  : node_count;
  panels       : node_count;
  next_taken   : boolean;

  -- dispatcher
  table_used   : 0..TABLE;
  table_next   : node_count;
  mirror       : array [partition_t] of array [slot_t] of mirror_t;
  finished     : array [node_t] of boolean;
  open_level   : level_t;
  egress       : egress_t;
  egress_row   : row_count;

  -- partitions, crossbar and banks
  part         : array [partition_t] of partition_state_t;
  queue        : array [partition_t] of array [bank_t] of queue_t;
  host_queue   : array [bank_t] of host_queue_t;
  bank         : array [bank_t] of bank_state_t;
  word         : array [row_t] of word_t;
  applied      : array [update_t] of boolean;

-- ======================================================================
-- Solve table
-- ======================================================================

function level_of(n : node_t) : level_t;
begin
  if n = 2 then
    return 1;
  endif;
  return 0;
end;

function updates_of(n : node_t) : update_step;
begin
  switch n
  case 0: return 3;
  case 1: return 2;
  else    return 1;
  endswitch;
end;

function first_update(n : node_t) : update_t;
begin
  switch n
  case 0: return 0;
  case 1: return 3;
  else    return 5;
  endswitch;
end;

function update_row(u : update_t) : row_t;
begin
  switch u
  case 1, 3: return 2;
  else       return 3;
  endswitch;
end;

function update_node(u : update_t) : node_t;
begin
  if u < 3 then
    return 0;
  elsif u < 5 then
    return 1;
  endif;
  return 2;
end;

function bank_of(r : row_t) : bank_t;
begin
  return r % BANKS;
end;

function is_dropped(n : node_t) : boolean;
begin
  return dropped & n = 1;
end;

function expected_poison(r : row_t) : boolean;
var
  from_level0 : boolean;
  column2     : boolean;
begin
  from_level0 := bad[0] | (!dropped & bad[1]);
  column2 := bad[2] | from_level0;
  switch r
  case 0: return bad[0];
  case 1: return bad[1];
  case 2: return column2;
  else    return bad[3] | from_level0 | column2;
  endswitch;
end;

-- ======================================================================
-- Crossbar state
-- ======================================================================

function crossbar_idle() : boolean;
begin
  for p : partition_t do
    for b : bank_t do
      if queue[p][b].count > 0 then
        return false;
      endif;
    endfor;
  endfor;
  for b : bank_t do
    if host_queue[b].count > 0 | bank[b].count > 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function level_finished(l : level_t) : boolean;
begin
  for n : node_t do
    if level_of(n) = l & !finished[n] then
      return false;
    endif;
  endfor;
  return true;
end;

function lowest_free(p : partition_t) : 0..SLOTS;
begin
  for s : slot_t do
    if part[p].slot[s].phase = Free then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function mirror_free(p : partition_t) : 0..SLOTS;
begin
  for s : slot_t do
    if !mirror[p][s].busy then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

procedure push_request(p : partition_t; r : request_t; last : boolean);
begin
  part[p].port.valid := true;
  part[p].port.last := last;
  part[p].port.request := r;
end;

procedure pulse_done(p : partition_t; s : slot_t);
begin
  if !mirror[p][s].busy | !mirror[p][s].started then
    error "dsp_done for a slot that is not solving";
  endif;
  finished[mirror[p][s].node] := true;
  mirror[p][s].busy := false;
  mirror[p][s].started := false;
  undefine mirror[p][s].node;
  part[p].slot[s].phase := Free;
  undefine part[p].slot[s].node;
  undefine part[p].slot[s].poison;
  undefine part[p].slot[s].next;
  part[p].slot[s].panel_in := false;
  part[p].slot[s].started := false;
end;

function port_room(p : partition_t; r : row_t) : boolean;
begin
  return !part[p].port.valid & queue[p][bank_of(r)].count < QUEUE;
end;

-- ======================================================================
-- Start
-- ======================================================================

ruleset bad0 : boolean; bad1 : boolean; bad2 : boolean; bad3 : boolean;
        drop : boolean do
startstate "solve start"
begin
  undefine part;
  undefine queue;
  undefine host_queue;
  undefine bank;
  undefine mirror;

  bad[0] := bad0;
  bad[1] := bad1;
  bad[2] := bad2;
  bad[3] := bad3;
  dropped := drop;
  rhs_sent := 0;
  descriptors := 0;
  panels := 0;
  next_taken := false;

  table_used := 0;
  table_next := 0;
  open_level := 0;
  egress := Waiting;
  egress_row := 0;
  for n : node_t do
    finished[n] := false;
  endfor;

  for p : partition_t do
    for s : slot_t do
      mirror[p][s].busy := false;
      mirror[p][s].started := false;
      part[p].slot[s].phase := Free;
      part[p].slot[s].panel_in := false;
      part[p].slot[s].started := false;
      part[p].reading[s] := false;
    endfor;
    part[p].port.valid := false;
    part[p].count := 0;
    for b : bank_t do
      queue[p][b].count := 0;
    endfor;
  endfor;

  for b : bank_t do
    host_queue[b].count := 0;
    bank[b].count := 0;
  endfor;

  for r : row_t do
    word[r].written := false;
    word[r].solved := false;
    word[r].poison := false;
    word[r].next_solve := false;
  endfor;
  for u : update_t do
    applied[u] := false;
  endfor;
end;
endruleset;

-- ======================================================================
-- Host stream and ingress
-- ======================================================================

-- A bad row is sent as an uncorrectable raw word, any other as b.
rule "right-hand side"
  rhs_sent < ROWS & host_queue[bank_of(rhs_sent)].count < 2
==>
var
  b : bank_t;
begin
  b := bank_of(rhs_sent);
  host_queue[b].row[host_queue[b].count] := rhs_sent;
  host_queue[b].count := host_queue[b].count + 1;
  rhs_sent := rhs_sent + 1;
end;

-- The host keeps descriptors fewer than TABLE ahead of the next panel.
rule "descriptor"
  rhs_sent = ROWS & descriptors < NODES & descriptors < panels + TABLE
==>
begin
  if !is_dropped(descriptors) then
    assert table_used < TABLE "legal descriptor refused by a full table";
    table_used := table_used + 1;
  endif;
  descriptors := descriptors + 1;
end;

-- The panel header waits for the LOAD of its supernode, and for every
-- earlier host write to be taken by its bank.
ruleset p : partition_t; s : slot_t do
rule "panel"
  panels < descriptors & !is_dropped(panels)
  & part[p].slot[s].phase != Free & part[p].slot[s].node = panels
  & !part[p].slot[s].panel_in
  & (!PANEL_AFTER_WRITES | host_queue[0].count + host_queue[1].count = 0)
==>
begin
  part[p].slot[s].panel_in := true;
  table_used := table_used - 1;
  panels := panels + 1;
end;
endruleset;

rule "dropped panel"
  panels < descriptors & is_dropped(panels)
==>
begin
  finished[panels] := true;
  panels := panels + 1;
end;

-- The next solve's first packet writes row 0.
rule "next solve"
  panels = NODES & !next_taken
  & (!HOLD_UNTIL_EGRESS | egress = Finished)
==>
begin
  next_taken := true;
  word[0].next_solve := true;
end;

rule "idle after solve"
  next_taken
==>
begin
end;

-- ======================================================================
-- Dispatcher
-- ======================================================================

-- Dispatch messages and dsp_done cross in the cycle they are sent, so
-- both sides see the same free slot.
ruleset p : partition_t do
rule "LOAD"
  table_next < descriptors & !is_dropped(table_next) & mirror_free(p) < SLOTS
==>
var
  s : slot_t;
begin
  s := mirror_free(p);
  if lowest_free(p) != s then
    error "LOAD to a slot that is not the lowest free one";
  endif;
  mirror[p][s].busy := true;
  mirror[p][s].node := table_next;
  mirror[p][s].started := false;
  part[p].slot[s].phase := Loaded;
  part[p].slot[s].node := table_next;
  part[p].slot[s].panel_in := false;
  part[p].slot[s].started := false;
  table_next := table_next + 1;
end;
endruleset;

rule "skip dropped descriptor"
  table_next < descriptors & is_dropped(table_next)
==>
begin
  table_next := table_next + 1;
end;

ruleset p : partition_t; s : slot_t do
rule "START"
  mirror[p][s].busy & !mirror[p][s].started
  & level_of(mirror[p][s].node) <= open_level
==>
begin
  if part[p].slot[s].phase = Free | part[p].slot[s].started
     | part[p].slot[s].node != mirror[p][s].node then
    error "START for a slot that is not loaded";
  endif;
  mirror[p][s].started := true;
  part[p].slot[s].started := true;
end;
endruleset;

-- Both checks are combinational in one cycle, so a done pulse must not
-- come before its last request is counted by the crossbar.
rule "level barrier"
  open_level = 0 & level_finished(0) & crossbar_idle()
==>
begin
  open_level := 1;
end;

rule "egress start"
  egress = Waiting & open_level = 1 & level_finished(1) & crossbar_idle()
==>
begin
  egress := Streaming;
end;

rule "egress read"
  egress = Streaming
==>
var
  r : row_t;
  owner_solved : boolean;
begin
  r := egress_row;
  assert bank[bank_of(r)].count = 0 "egress read behind a bank operation";
  assert !word[r].next_solve "x overwritten by the next solve";
  for u : update_t do
    if update_row(u) = r then
      assert applied[u] = !is_dropped(update_node(u)) "update missing or applied from a dropped panel";
    endif;
  endfor;
  owner_solved := r < 3 & !(r = 1 & dropped);
  assert word[r].solved = owner_solved "x not written back";
  assert word[r].poison = expected_poison(r) "poison flag wrong";
  if egress_row = ROWS - 1 then
    egress := Finished;
  else
    egress_row := egress_row + 1;
  endif;
end;

-- ======================================================================
-- Partitions
-- ======================================================================

ruleset p : partition_t; s : slot_t do
rule "read b"
  part[p].slot[s].phase = Loaded & part[p].slot[s].panel_in
  & part[p].slot[s].started & port_room(p, part[p].slot[s].node)
==>
var
  r : request_t;
begin
  assert !part[p].reading[s] "two reads with one tag";
  part[p].reading[s] := true;
  r.op := Read;
  r.row := part[p].slot[s].node;
  r.node := part[p].slot[s].node;
  r.slot := s;
  r.err := false;
  undefine r.update;
  push_request(p, r, false);
  part[p].slot[s].phase := Reading;
end;

rule "write x"
  part[p].slot[s].phase = Solved & port_room(p, part[p].slot[s].node)
==>
var
  r : request_t;
begin
  r.op := Write;
  r.row := part[p].slot[s].node;
  r.node := part[p].slot[s].node;
  r.slot := s;
  r.err := part[p].slot[s].poison;
  undefine r.update;
  push_request(p, r, false);
  part[p].slot[s].phase := Updating;
  part[p].slot[s].next := 0;
end;

rule "accumulate"
  part[p].slot[s].phase = Updating
  & port_room(p, update_row(first_update(part[p].slot[s].node) + part[p].slot[s].next))
==>
var
  r    : request_t;
  n    : node_t;
  last : boolean;
begin
  n := part[p].slot[s].node;
  r.op := Accumulate;
  r.update := first_update(n) + part[p].slot[s].next;
  r.row := update_row(r.update);
  r.node := n;
  r.slot := s;
  r.err := part[p].slot[s].poison;
  last := part[p].slot[s].next + 1 = updates_of(n);
  push_request(p, r, last);
  if last then
    if !DONE_AFTER_TRANSFER then
      pulse_done(p, s);
    endif;
  else
    part[p].slot[s].next := part[p].slot[s].next + 1;
  endif;
end;
endruleset;

ruleset p : partition_t do
rule "read response"
  part[p].count > 0
==>
var
  s : slot_t;
begin
  s := part[p].response[0].slot;
  if part[p].slot[s].phase != Reading | !part[p].reading[s] then
    error "response for a tag with no read outstanding";
  endif;
  part[p].reading[s] := false;
  part[p].slot[s].poison := part[p].response[0].err;
  part[p].slot[s].phase := Solved;
  for i : 0..RESPONSES-2 do
    if i + 1 < part[p].count then
      part[p].response[i] := part[p].response[i + 1];
    endif;
  endfor;
  undefine part[p].response[part[p].count - 1];
  part[p].count := part[p].count - 1;
end;
endruleset;

-- ======================================================================
-- Crossbar and banks
-- ======================================================================

-- A request transferred on the port reaches its queue at the next edge.
ruleset p : partition_t do
rule "request transfer"
  part[p].port.valid
==>
var
  r : request_t;
  b : bank_t;
begin
  r := part[p].port.request;
  b := bank_of(r.row);
  assert queue[p][b].count < QUEUE "request queue overflow";
  queue[p][b].entry[queue[p][b].count] := r;
  queue[p][b].count := queue[p][b].count + 1;
  if part[p].port.last & DONE_AFTER_TRANSFER then
    pulse_done(p, r.slot);
  endif;
  part[p].port.valid := false;
  undefine part[p].port.last;
  undefine part[p].port.request;
end;
endruleset;

ruleset b : bank_t; p : partition_t do
rule "bank takes partition request"
  queue[p][b].count > 0 & bank[b].count < PIPE
==>
var
  r : request_t;
  e : operation_t;
begin
  r := queue[p][b].entry[0];
  for i : 0..QUEUE-2 do
    if i + 1 < queue[p][b].count then
      queue[p][b].entry[i] := queue[p][b].entry[i + 1];
    endif;
  endfor;
  undefine queue[p][b].entry[queue[p][b].count - 1];
  queue[p][b].count := queue[p][b].count - 1;

  assert word[r.row].written "b used before the host wrote it";
  undefine e;
  e.read := false;
  switch r.op
  case Read:
    for u : update_t do
      if update_row(u) = r.row & level_of(update_node(u)) < level_of(r.node)
         & !is_dropped(update_node(u)) then
        assert applied[u] "b read before the level barrier";
      endif;
    endfor;
    e.read := true;
    e.partition := p;
    e.slot := r.slot;
    e.err := word[r.row].poison;
  case Write:
    if r.row != r.node then
      error "x written to a row its supernode does not own";
    endif;
    word[r.row].solved := true;
    word[r.row].poison := r.err;
  case Accumulate:
    assert !word[r.row].solved "update after the row was solved";
    assert !applied[r.update] "update applied twice";
    for u : update_t do
      if u < r.update & update_node(u) = r.node & update_row(u) = r.row then
        assert applied[u] "updates of one panel out of order";
      endif;
    endfor;
    applied[r.update] := true;
    word[r.row].poison := word[r.row].poison | r.err;
  endswitch;
  bank[b].entry[bank[b].count] := e;
  bank[b].count := bank[b].count + 1;
end;
endruleset;

ruleset b : bank_t do
rule "bank takes host write"
  host_queue[b].count > 0 & bank[b].count < PIPE
==>
var
  r : row_t;
  e : operation_t;
begin
  r := host_queue[b].row[0];
  if host_queue[b].count = 2 then
    host_queue[b].row[0] := host_queue[b].row[1];
  endif;
  undefine host_queue[b].row[host_queue[b].count - 1];
  host_queue[b].count := host_queue[b].count - 1;
  word[r].written := true;
  word[r].poison := bad[r];
  undefine e;
  e.read := false;
  bank[b].entry[bank[b].count] := e;
  bank[b].count := bank[b].count + 1;
end;

rule "bank retires"
  bank[b].count > 0
==>
var
  e : operation_t;
  p : partition_t;
begin
  e := bank[b].entry[0];
  if e.read then
    p := e.partition;
    assert part[p].count < RESPONSES "read response refused";
    part[p].response[part[p].count].slot := e.slot;
    part[p].response[part[p].count].err := e.err;
    part[p].count := part[p].count + 1;
  endif;
  for i : 0..PIPE-2 do
    if i + 1 < bank[b].count then
      bank[b].entry[i] := bank[b].entry[i + 1];
    endif;
  endfor;
  undefine bank[b].entry[bank[b].count - 1];
  bank[b].count := bank[b].count - 1;
end;
endruleset;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "slot owned by one supernode"
  forall p : partition_t do forall s : slot_t do
    part[p].slot[s].phase = Free
    | forall q : partition_t do forall t : slot_t do
        (p = q & s = t) | part[q].slot[t].phase = Free
        | part[q].slot[t].node != part[p].slot[s].node
      endforall endforall
  endforall endforall;

invariant "dispatcher and partition agree on slots"
  forall p : partition_t do forall s : slot_t do
    part[p].slot[s].phase = Free
    | (mirror[p][s].busy & mirror[p][s].node = part[p].slot[s].node)
  endforall endforall;

invariant "level-1 supernode waits for the barrier"
  forall p : partition_t do forall s : slot_t do
    part[p].slot[s].phase = Free | part[p].slot[s].phase = Loaded
    | level_of(part[p].slot[s].node) <= open_level
  endforall endforall;

liveness "solve completes"
  next_taken;
