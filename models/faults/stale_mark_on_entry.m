-- Deliberately faulty variant of the message model: stale mark on the tracker entry

const
  ENGINES: 2;
  TAGS: 1;
  REQUESTS: 2;
  KEYS: 1;
  PAGES: 2;
  SLICES: 1;
  TRACKER: 2;
  QUEUE: 2;
  COMMANDS: 2;

type
  engine_t: scalarset(ENGINES);
  tag_t: 0..TAGS-1;
  key_t: 0..KEYS-1;
  page_t: 0..PAGES-1;
  count_t: 1..PAGES;
  slice_t: 0..SLICES-1;
  entry_t: 0..TRACKER-1;
  slot_t: 0..QUEUE-1;
  fill_t: 0..QUEUE;
  epoch_t: 0..COMMANDS;
  command_t: 1..COMMANDS;
  status_t: enum { ok, fault };
  scope_t: enum { key_scope, page_scope };

  request_t: record
    engine: engine_t;
    tag: tag_t;
    key: key_t;
    first: page_t;
    count: count_t;
    next: page_t;
    epoch: epoch_t;
  end;

  target_t: record
    key: key_t;
    page: page_t;
    scope: scope_t;
  end;

  line_t: record
    valid: boolean;
    generation: epoch_t;
  end;

  fetch_t: record
    busy: boolean;
    stale: boolean;
  end;

  fill_message_t: record
    valid: boolean;
    status: status_t;
    generation: epoch_t;
  end;

  entry_state_t: enum { free, waiting, replay, retry };

  entry_rec_t: record
    state: entry_state_t;
    request: request_t;
    carried: epoch_t;
    stale: boolean;
  end;

  phase_t: enum { quiet, pending, applied };

  slice_rec_t: record
    queue: array [slot_t] of request_t;
    used: fill_t;
    line: array [key_t] of array [page_t] of line_t;
    fetch: array [key_t] of array [page_t] of fetch_t;
    tracker: array [entry_t] of entry_rec_t;
    phase: phase_t;
    pending: target_t;
    seen: epoch_t;
  end;

  engine_slot_t: record
    busy: boolean;
    key: key_t;
    first: page_t;
    count: count_t;
    expect: page_t;
    epoch: epoch_t;
  end;

  sequencer_t: enum { idle, broadcast };

var
  engine: array [engine_t] of record
    slot: array [tag_t] of engine_slot_t;
    budget: 0..REQUESTS;
  end;
  slice: array [slice_t] of slice_rec_t;
  host: array [key_t] of array [page_t] of epoch_t;
  history: array [command_t] of target_t;
  commands: epoch_t;
  sequencer: sequencer_t;
  applied_seen: array [slice_t] of boolean;
  complete_seen: array [slice_t] of boolean;
  command_waiting: boolean;

  -- messages in flight
  inval_message: array [slice_t] of boolean;
  applied_message: array [slice_t] of boolean;
  complete_message: array [slice_t] of boolean;
  completion_message: boolean;
  fetch_message: array [slice_t] of array [key_t] of array [page_t] of boolean;
  fill_message: array [slice_t] of array [key_t] of array [page_t] of fill_message_t;

-- Functions

function home(k: key_t): slice_t;
begin
  return k % SLICES;
end;

function covers(t: target_t; k: key_t; p: page_t): boolean;
begin
  return t.key = k & (t.scope = key_scope | t.page = p);
end;

-- Oldest mapping generation that a request accepted at epoch e may see
function required(e: epoch_t; k: key_t; p: page_t): epoch_t;
var n: epoch_t;
begin
  n := 0;
  for c: command_t do
    if c <= e & covers(history[c], k, p) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function page_of(r: request_t): page_t;
begin
  return r.first + r.next;
end;

function is_last(r: request_t): boolean;
begin
  return r.next = r.count - 1;
end;

-- Deliver one piece response to its engine
procedure respond(r: request_t; status: status_t; generation: epoch_t);
var last: boolean;
begin
  last := status = fault | is_last(r);
  alias s: engine[r.engine].slot[r.tag] do
    if !s.busy then
      error "response to a request that is not outstanding";
    endif;
    if s.key != r.key | s.first != r.first | s.count != r.count then
      error "response carries another request's piece";
    endif;
    if s.expect != r.next then
      error "pieces answered out of byte order";
    endif;
    if status = ok & generation < required(s.epoch, s.key, page_of(r)) then
      error "request accepted after an invalidation saw the old mapping";
    endif;
    if last then
      s.busy := false;
      undefine s.key;
      undefine s.first;
      undefine s.count;
      undefine s.expect;
      undefine s.epoch;
    else
      s.expect := s.expect + 1;
    endif;
  endalias;
end;

function hit(s: slice_t; k: key_t; p: page_t): boolean;
begin
  return slice[s].line[k][p].valid
       & !(slice[s].phase = pending & covers(slice[s].pending, k, p));
end;

procedure free_entry(s: slice_t; e: entry_t);
begin
  slice[s].tracker[e].state := free;
  slice[s].tracker[e].stale := false;
  undefine slice[s].tracker[e].request;
  undefine slice[s].tracker[e].carried;
end;

-- Wait on the line's outstanding fetch or start one
procedure wait_on_line(s: slice_t; e: entry_t);
var k: key_t; p: page_t;
begin
  k := slice[s].tracker[e].request.key;
  p := page_of(slice[s].tracker[e].request);
  slice[s].tracker[e].state := waiting;
  undefine slice[s].tracker[e].carried;
  if !slice[s].fetch[k][p].busy then
    slice[s].fetch[k][p].busy := true;
    slice[s].fetch[k][p].stale := false;
    if fetch_message[s][k][p] then
      error "second fetch request for one line";
    endif;
    fetch_message[s][k][p] := true;
  endif;
end;

function free_entries(s: slice_t): fill_t;
var n: fill_t;
begin
  n := 0;
  for e: entry_t do
    if slice[s].tracker[e].state = free then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function older_requests(s: slice_t): boolean;
begin
  for i: slot_t do
    if i < slice[s].used & slice[s].queue[i].epoch < slice[s].seen then
      return true;
    endif;
  endfor;
  for e: entry_t do
    if slice[s].tracker[e].state != free & slice[s].tracker[e].request.epoch < slice[s].seen then
      return true;
    endif;
  endfor;
  return false;
end;

procedure pop_queue(s: slice_t);
begin
  for i: slot_t do
    if i + 1 < slice[s].used then
      slice[s].queue[i] := slice[s].queue[i + 1];
    endif;
  endfor;
  slice[s].used := slice[s].used - 1;
  undefine slice[s].queue[slice[s].used];
end;

function settled(): boolean;
begin
  return sequencer = idle & !command_waiting
       & forall e: engine_t do forall t: tag_t do !engine[e].slot[t].busy end end
       & forall s: slice_t do
           forall k: key_t do forall p: page_t do !slice[s].fetch[k][p].busy end end
         end;
end;

-- Start state

startstate
begin
  for e: engine_t do
    engine[e].budget := REQUESTS;
    for t: tag_t do
      engine[e].slot[t].busy := false;
      undefine engine[e].slot[t].key;
      undefine engine[e].slot[t].first;
      undefine engine[e].slot[t].count;
      undefine engine[e].slot[t].expect;
      undefine engine[e].slot[t].epoch;
    endfor;
  endfor;
  for s: slice_t do
    undefine slice[s].queue;
    slice[s].used := 0;
    for k: key_t do
      for p: page_t do
        slice[s].line[k][p].valid := false;
        undefine slice[s].line[k][p].generation;
        slice[s].fetch[k][p].busy := false;
        slice[s].fetch[k][p].stale := false;
        fetch_message[s][k][p] := false;
        fill_message[s][k][p].valid := false;
        undefine fill_message[s][k][p].status;
        undefine fill_message[s][k][p].generation;
      endfor;
    endfor;
    for e: entry_t do
      slice[s].tracker[e].state := free;
      slice[s].tracker[e].stale := false;
      undefine slice[s].tracker[e].request;
      undefine slice[s].tracker[e].carried;
    endfor;
    slice[s].phase := quiet;
    undefine slice[s].pending;
    slice[s].seen := 0;
    inval_message[s] := false;
    applied_message[s] := false;
    complete_message[s] := false;
    applied_seen[s] := false;
    complete_seen[s] := false;
  endfor;
  for k: key_t do
    for p: page_t do
      host[k][p] := 0;
    endfor;
  endfor;
  undefine history;
  commands := 0;
  sequencer := idle;
  command_waiting := false;
  completion_message := false;
end;

-- Engines send requests

ruleset e: engine_t; t: tag_t; k: key_t; first: page_t; count: count_t do
  rule "engine sends request"
    engine[e].budget > 0 & !engine[e].slot[t].busy
    & first + count <= PAGES
    & slice[home(k)].used < QUEUE
  ==>
  var r: request_t;
  begin
    r.engine := e;
    r.tag := t;
    r.key := k;
    r.first := first;
    r.count := count;
    r.next := 0;
    r.epoch := commands;
    alias s: slice[home(k)] do
      s.queue[s.used] := r;
      s.used := s.used + 1;
    endalias;
    engine[e].budget := engine[e].budget - 1;
    alias q: engine[e].slot[t] do
      q.busy := true;
      q.key := k;
      q.first := first;
      q.count := count;
      q.expect := 0;
      q.epoch := commands;
    endalias;
  endrule;
endruleset;

-- Command port and sequencer

ruleset k: key_t; p: page_t; scope: scope_t do
  rule "command port sends invalidation"
    commands < COMMANDS & sequencer = idle & !command_waiting
    & (scope = page_scope | p = 0)
  ==>
  begin
    commands := commands + 1;
    history[commands].key := k;
    history[commands].scope := scope;
    if scope = page_scope then
      history[commands].page := p;
    else
      undefine history[commands].page;
    endif;

    -- remap on the host ahead of the command
    for q: page_t do
      if covers(history[commands], k, q) then
        host[k][q] := host[k][q] + 1;
      endif;
    endfor;

    command_waiting := true;
    sequencer := broadcast;
    for s: slice_t do
      if inval_message[s] then
        error "broadcast while the previous one is in flight";
      endif;
      inval_message[s] := true;
      applied_seen[s] := false;
      complete_seen[s] := false;
    endfor;
  endrule;
endruleset;

ruleset s: slice_t do
  rule "sequencer receives applied"
    applied_message[s]
  ==>
  begin
    if sequencer != broadcast | applied_seen[s] then
      error "unexpected applied";
    endif;
    applied_message[s] := false;
    applied_seen[s] := true;
  endrule;

  rule "sequencer receives complete"
    complete_message[s]
  ==>
  begin
    if sequencer != broadcast | !applied_seen[s] | complete_seen[s] then
      error "unexpected complete";
    endif;
    complete_message[s] := false;
    complete_seen[s] := true;
    if forall x: slice_t do complete_seen[x] end then
      sequencer := idle;
      if completion_message then
        error "second completion in flight";
      endif;
      completion_message := true;
    endif;
  endrule;
endruleset;

rule "command port receives completion"
  completion_message
==>
begin
  if !command_waiting then
    error "completion without a command";
  endif;
  for e: engine_t do
    for t: tag_t do
      if engine[e].slot[t].busy & engine[e].slot[t].epoch < commands then
        error "invalidation completed before an older request responded";
      endif;
    endfor;
  endfor;
  completion_message := false;
  command_waiting := false;
end;

-- Slice handles the invalidation

ruleset s: slice_t do
  rule "slice receives invalidation"
    inval_message[s]
  ==>
  begin
    if slice[s].phase != quiet then
      error "invalidation while one is pending";
    endif;
    inval_message[s] := false;
    slice[s].seen := slice[s].seen + 1;
    slice[s].pending := history[slice[s].seen];
    slice[s].phase := pending;

    -- mark waiting entries stale and keep the mark
    for e: entry_t do
      if slice[s].tracker[e].state = waiting
         & covers(slice[s].pending, slice[s].tracker[e].request.key, page_of(slice[s].tracker[e].request)) then
        slice[s].tracker[e].stale := true;
      endif;
    endfor;
  endrule;

  rule "slice applies invalidation"
    slice[s].phase = pending
  ==>
  begin
    for k: key_t do
      for p: page_t do
        if covers(slice[s].pending, k, p) then
          slice[s].line[k][p].valid := false;
          undefine slice[s].line[k][p].generation;
        endif;
      endfor;
    endfor;
    undefine slice[s].pending;
    slice[s].phase := applied;
    applied_message[s] := true;
  endrule;

  rule "slice reports complete"
    slice[s].phase = applied & !older_requests(s) & !applied_message[s]
  ==>
  begin
    slice[s].phase := quiet;
    complete_message[s] := true;
  endrule;
endruleset;

-- Slice checks a piece from its ingress queue

ruleset s: slice_t do
  rule "slice checks queued piece"
    slice[s].used > 0
    & slice[s].seen >= slice[s].queue[0].epoch
    & (hit(s, slice[s].queue[0].key, page_of(slice[s].queue[0])) | free_entries(s) > 0)
  ==>
  var r: request_t;
  begin
    r := slice[s].queue[0];
    if hit(s, r.key, page_of(r)) then
      respond(r, ok, slice[s].line[r.key][page_of(r)].generation);
      if is_last(r) then
        pop_queue(s);
      else
        slice[s].queue[0].next := r.next + 1;
      endif;
    else
      -- take a tracker entry and drop the later pieces
      for e: entry_t do
        if slice[s].tracker[e].state = free then
          slice[s].tracker[e].request := r;
          wait_on_line(s, e);
          pop_queue(s);
          return;
        endif;
      endfor;
    endif;
  endrule;
endruleset;

-- Slice replays tracker entries

ruleset s: slice_t; e: entry_t do
  rule "slice replays with carried line"
    slice[s].tracker[e].state = replay
  ==>
  var r: request_t;
  begin
    r := slice[s].tracker[e].request;
    respond(r, ok, slice[s].tracker[e].carried);
    if is_last(r) then
      free_entry(s, e);
    else
      slice[s].tracker[e].request.next := r.next + 1;
      slice[s].tracker[e].state := retry;
      undefine slice[s].tracker[e].carried;
    endif;
  endrule;

  rule "slice retries piece"
    slice[s].tracker[e].state = retry
  ==>
  var r: request_t;
  begin
    r := slice[s].tracker[e].request;
    if hit(s, r.key, page_of(r)) then
      respond(r, ok, slice[s].line[r.key][page_of(r)].generation);
      if is_last(r) then
        free_entry(s, e);
      else
        slice[s].tracker[e].request.next := r.next + 1;
      endif;
    else
      wait_on_line(s, e);
    endif;
  endrule;
endruleset;

-- Other traffic evicts lines

ruleset s: slice_t; k: key_t; p: page_t do
  rule "slice evicts line"
    slice[s].line[k][p].valid
  ==>
  begin
    slice[s].line[k][p].valid := false;
    undefine slice[s].line[k][p].generation;
  endrule;
endruleset;

-- Fetch engine reads the host

ruleset s: slice_t; k: key_t; p: page_t; status: status_t do
  rule "fetch engine answers"
    fetch_message[s][k][p]
  ==>
  begin
    if fill_message[s][k][p].valid then
      error "fill bus holds a fill for this line";
    endif;
    fetch_message[s][k][p] := false;
    fill_message[s][k][p].valid := true;
    fill_message[s][k][p].status := status;
    if status = ok then
      fill_message[s][k][p].generation := host[k][p];
    endif;
  endrule;
endruleset;

-- Slice receives a fill

ruleset s: slice_t; k: key_t; p: page_t do
  rule "slice receives fill"
    fill_message[s][k][p].valid
  ==>
  var f: fill_message_t;
  begin
    f := fill_message[s][k][p];
    fill_message[s][k][p].valid := false;
    undefine fill_message[s][k][p].status;
    undefine fill_message[s][k][p].generation;
    if !slice[s].fetch[k][p].busy then
      error "fill without an outstanding fetch";
    endif;

    if exists e: entry_t do slice[s].tracker[e].state = waiting & slice[s].tracker[e].stale
         & slice[s].tracker[e].request.key = k & page_of(slice[s].tracker[e].request) = p end then
      -- discard once and let every waiter fetch again
      slice[s].fetch[k][p].busy := false;
      slice[s].fetch[k][p].stale := false;
      for e: entry_t do
        if slice[s].tracker[e].state = waiting
           & slice[s].tracker[e].request.key = k
           & page_of(slice[s].tracker[e].request) = p then
          slice[s].tracker[e].state := retry;
        endif;
      endfor;
      return;
    endif;

    slice[s].fetch[k][p].busy := false;
    if f.status = ok then
      slice[s].line[k][p].valid := true;
      slice[s].line[k][p].generation := f.generation;
    endif;
    for e: entry_t do
      if slice[s].tracker[e].state = waiting
         & slice[s].tracker[e].request.key = k
         & page_of(slice[s].tracker[e].request) = p then
        if f.status = ok then
          slice[s].tracker[e].state := replay;
          slice[s].tracker[e].carried := f.generation;
        else
          respond(slice[s].tracker[e].request, fault, 0);
          free_entry(s, e);
        endif;
      endif;
    endfor;
  endrule;
endruleset;

-- End of traffic

rule "traffic finished"
  settled()
==>
begin
end;

-- Properties

invariant "waiting entry has a fetch"
  forall s: slice_t do forall e: entry_t do
    slice[s].tracker[e].state = waiting
    -> slice[s].fetch[slice[s].tracker[e].request.key][page_of(slice[s].tracker[e].request)].busy
  end end;

invariant "engine slot matches slice state"
  forall e: engine_t do forall t: tag_t do
    engine[e].slot[t].busy ->
      exists s: slice_t do
        (exists i: slot_t do i < slice[s].used & slice[s].queue[i].engine = e & slice[s].queue[i].tag = t end)
        | (exists x: entry_t do slice[s].tracker[x].state != free
             & slice[s].tracker[x].request.engine = e & slice[s].tracker[x].request.tag = t end)
      end
  end end;

liveness "every request and command completes"
  settled();
