-- Slice pipeline, cycle by cycle

const
  REQUESTERS: 3;
  LENGTH: 3;
  PIECE_LIMIT: 2;
  TRACKER: 2;
  RETURN_PLACES: 2;
  EGRESS: 2;
  FILLS: 2;
  COMMANDS: 1;

type
  requester_t: 0..REQUESTERS-1;
  unit_t: 0..LENGTH;
  page_t: 0..1;
  count_t: 0..PIECE_LIMIT;
  entry_t: 0..TRACKER-1;
  return_t: 0..RETURN_PLACES;
  egress_t: 0..EGRESS;
  fill_count_t: 0..FILLS;
  epoch_t: 0..COMMANDS;
  command_t: 1..COMMANDS;
  status_t: enum { ok, fault };
  target_t: enum { context, page0, page1 };
  item_kind_t: enum { none, request, piece, fill, step };
  scope_t: enum { key_scope, page_scope };

  command_rec_t: record
    scope: scope_t;
    page: page_t;
  end;

  line_t: record
    valid: boolean;
    generation: epoch_t;
  end;

  carried_t: record
    valid: boolean;
    target: target_t;
    status: status_t;
    generation: epoch_t;
  end;

  -- one pipeline register
  item_t: record
    kind: item_kind_t;
    requester: requester_t;
    epoch: epoch_t;
    at: unit_t;
    pieces: count_t;
    entry: entry_t;
    has_entry: boolean;
    carried: carried_t;
    context_miss: boolean;
    context_fault: boolean;
    context_generation: epoch_t;
    finish: unit_t;
    last: boolean;
    target: target_t;
    status: status_t;
    generation: epoch_t;
    discard: boolean;
  end;

  fetch_t: record
    busy: boolean;
    stale: boolean;
    served: boolean;
  end;

  fill_rec_t: record
    target: target_t;
    status: status_t;
    generation: epoch_t;
  end;

  entry_state_t: enum { free, waiting, ready, replaying };

  entry_rec_t: record
    state: entry_state_t;
    requester: requester_t;
    epoch: epoch_t;
    at: unit_t;
    pieces: count_t;
    target: target_t;
    carried: carried_t;
  end;

  requester_rec_t: record
    sent: boolean;
    busy: boolean;
    epoch: epoch_t;
    answered: unit_t;
    pieces: count_t;
    first_version: epoch_t;
  end;

  phase_t: enum { quiet, posted, applied };

var
  requester: array [requester_t] of requester_rec_t;
  input: array [0..0] of item_t;
  input_used: 0..1;

  -- slice state
  context_line: line_t;
  translation: array [page_t] of line_t;
  fetch: array [target_t] of fetch_t;
  tracker: array [entry_t] of entry_rec_t;
  returned: array [0..RETURN_PLACES-1] of item_t;
  returned_used: return_t;
  fills: array [0..FILLS-1] of fill_rec_t;
  fills_used: fill_count_t;
  egress_used: egress_t;
  stage_context: item_t;
  stage_split: item_t;
  stage_compare: item_t;
  split_stall: boolean;
  egress_stall: boolean;
  phase: phase_t;
  pending: command_rec_t;
  step_issued: boolean;

  -- host and command port
  host_context: epoch_t;
  host_page: array [page_t] of epoch_t;
  history: array [command_t] of command_rec_t;
  commands: epoch_t;
  command_waiting: boolean;

-- Byte layout
-- Descriptor version 0 ends a pattern entry at unit 2, version 1 at unit 1.
-- Unit 2 also starts the second page, so both versions cut there.

function piece_end(at: unit_t; version: epoch_t): unit_t;
begin
  if version % 2 = 1 & at < 1 then
    return 1;
  endif;
  if at < 2 then
    return 2;
  endif;
  return LENGTH;
end;

function page_of(u: unit_t): page_t;
begin
  if u < 2 then
    return 0;
  endif;
  return 1;
end;

function page_target(p: page_t): target_t;
begin
  if p = 0 then
    return page0;
  endif;
  return page1;
end;

function covers_page(c: command_rec_t; p: page_t): boolean;
begin
  return c.scope = page_scope & c.page = p;
end;

function required_context(e: epoch_t): epoch_t;
var n: epoch_t;
begin
  n := 0;
  for c: command_t do
    if c <= e & history[c].scope = key_scope then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function required_page(e: epoch_t; p: page_t): epoch_t;
var n: epoch_t;
begin
  n := 0;
  for c: command_t do
    if c <= e & covers_page(history[c], p) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_item(var x: item_t);
begin
  undefine x;
  x.kind := none;
end;

procedure clear_carried(var c: carried_t);
begin
  undefine c;
  c.valid := false;
end;

function remaining_pieces(x: item_t): count_t;
var n: count_t; at: unit_t;
begin
  if x.kind != request | x.context_miss | x.context_fault
     | (x.carried.valid & x.carried.status = fault) then
    return 1;
  endif;
  n := 0;
  at := x.at;
  while at < LENGTH & x.pieces + n < PIECE_LIMIT do
    at := piece_end(at, x.context_generation);
    n := n + 1;
  endwhile;
  return n;
end;

-- Requester checks each response
procedure respond(x: item_t; status: status_t; page_generation: epoch_t);
var last: boolean;
begin
  alias q: requester[x.requester] do
    if !q.busy then
      error "response to a request that is not outstanding";
    endif;
    if x.at != q.answered then
      error "piece does not start at the first unanswered byte";
    endif;
    if status = ok then
      if x.finish <= x.at then
        error "empty piece";
      endif;
      if x.context_generation < required_context(q.epoch)
         | page_generation < required_page(q.epoch, page_of(x.at)) then
        error "request accepted after an invalidation saw the old mapping";
      endif;
      if q.pieces = 0 then
        q.first_version := x.context_generation;
      endif;
      q.answered := x.finish;
      q.pieces := q.pieces + 1;
      last := x.finish = LENGTH | q.pieces = PIECE_LIMIT;
      if last != x.last then
        error "_last on the wrong piece";
      endif;
    else
      last := true;
    endif;
    if last then
      q.busy := false;
    endif;
  endalias;

  if egress_used = EGRESS then
    error "tag compare found the egress queue full";
  endif;
  egress_used := egress_used + 1;
end;

function older_requests(): boolean;
var n: boolean;
begin
  n := false;
  for r: requester_t do
    if requester[r].busy & requester[r].epoch < commands then
      n := true;
    endif;
  endfor;
  return n;
end;

function holds(x: item_t; r: requester_t): boolean;
begin
  return (x.kind = request | x.kind = piece) & !x.has_entry & x.requester = r;
end;

function reserved(): return_t;
var n: 0..10;
begin
  n := returned_used;
  for r: requester_t do
    if holds(stage_context, r) | holds(stage_split, r) | holds(stage_compare, r) then
      n := n + 1;
    endif;
  endfor;
  if n > RETURN_PLACES then
    error "return queue places overbooked";
  endif;
  return n;
end;

-- Start a fetch or wait on the outstanding one
procedure wait_on(t: target_t);
begin
  if !fetch[t].busy then
    fetch[t].busy := true;
    fetch[t].stale := false;
    fetch[t].served := false;
  endif;
end;

-- Tag compare stage
procedure compare_stage();
var x: item_t; hit: boolean; generation: epoch_t; t: target_t; p: page_t; placed: boolean;
begin
  x := stage_compare;
  clear_item(stage_compare);

  if x.kind = fill then
    if !x.discard & x.status = ok & x.target != context then
      p := 0;
      if x.target = page1 then p := 1; endif;
      translation[p].valid := true;
      translation[p].generation := x.generation;
    endif;
    return;
  endif;

  if x.kind = step then
    if pending.scope = page_scope then
      translation[pending.page].valid := false;
      undefine translation[pending.page].generation;
    endif;
    undefine pending;
    phase := applied;
    return;
  endif;

  if x.kind != piece then
    return;
  endif;

  -- answer a carried fault
  if x.context_fault | (x.carried.valid & x.carried.status = fault & x.carried.target != context) then
    respond(x, fault, 0);
    if x.has_entry then
      tracker[x.entry].state := free;
      undefine tracker[x.entry].requester;
      undefine tracker[x.entry].epoch;
      undefine tracker[x.entry].at;
      undefine tracker[x.entry].pieces;
      undefine tracker[x.entry].target;
      clear_carried(tracker[x.entry].carried);
    endif;
    return;
  endif;

  -- look up the translation
  p := page_of(x.at);
  if x.context_miss then
    hit := false;
    t := context;
  elsif x.carried.valid & x.carried.target = page_target(p) then
    hit := true;
    generation := x.carried.generation;
  else
    hit := translation[p].valid & !(phase = posted & covers_page(pending, p));
    if hit then
      generation := translation[p].generation;
    endif;
    t := page_target(p);
  endif;

  if hit then
    respond(x, ok, generation);
    if x.last & x.has_entry then
      tracker[x.entry].state := free;
      undefine tracker[x.entry].requester;
      undefine tracker[x.entry].epoch;
      undefine tracker[x.entry].at;
      undefine tracker[x.entry].pieces;
      undefine tracker[x.entry].target;
      clear_carried(tracker[x.entry].carried);
    endif;
    return;
  endif;

  -- miss: drop the later pieces of this request
  if stage_split.kind = request & stage_split.requester = x.requester then
    clear_item(stage_split);
  endif;

  placed := false;
  if x.has_entry then
    placed := true;
  else
    for e: entry_t do
      if !placed & tracker[e].state = free then
        x.entry := e;
        x.has_entry := true;
        placed := true;
      endif;
    endfor;
  endif;

  if placed then
    alias y: tracker[x.entry] do
      y.state := waiting;
      y.requester := x.requester;
      y.epoch := x.epoch;
      y.at := x.at;
      y.pieces := x.pieces;
      y.target := t;
      clear_carried(y.carried);
    endalias;
    wait_on(t);
  else
    -- the return queue always has the place reserved at admission
    if returned_used = RETURN_PLACES then
      error "tag compare found the return queue full";
    endif;
    x.kind := request;
    clear_carried(x.carried);
    undefine x.context_miss;
    undefine x.context_fault;
    undefine x.context_generation;
    undefine x.finish;
    undefine x.last;
    undefine x.entry;
    returned[returned_used] := x;
    returned_used := returned_used + 1;
  endif;
end;

-- Splitter stage
procedure split_stage();
var x: item_t;
begin
  x := stage_split;
  if x.kind = none then
    return;
  endif;

  -- pass misses and faults as one item so that nothing follows the fault
  if x.kind != request | x.context_miss | x.context_fault
     | (x.carried.valid & x.carried.status = fault) then
    if x.kind = request then
      x.kind := piece;
      x.last := true;
      undefine x.finish;
    endif;
    stage_compare := x;
    clear_item(stage_split);
    return;
  endif;

  x.kind := piece;
  x.finish := piece_end(x.at, x.context_generation);
  x.last := x.finish = LENGTH | x.pieces + 1 = PIECE_LIMIT;
  stage_compare := x;

  if x.last then
    clear_item(stage_split);
  else
    stage_split.at := x.finish;
    stage_split.pieces := x.pieces + 1;
    -- the carried line serves only the piece that missed
    clear_carried(stage_split.carried);
  endif;
end;

-- Context check stage
procedure context_stage();
var x: item_t;
begin
  x := stage_context;
  if x.kind = none then
    return;
  endif;
  if stage_split.kind != none then
    error "splitter overwritten while it still emits pieces";
  endif;

  if x.kind = fill then
    if !x.discard & x.status = ok & x.target = context then
      context_line.valid := true;
      context_line.generation := x.generation;
    endif;
  elsif x.kind = step then
    if pending.scope = key_scope then
      context_line.valid := false;
      undefine context_line.generation;
    endif;
  else
    x.context_fault := false;
    if x.carried.valid & x.carried.target = context then
      x.context_miss := false;
      if x.carried.status = fault then
        x.context_fault := true;
      else
        x.context_generation := x.carried.generation;
      endif;
      clear_carried(x.carried);
    elsif context_line.valid & !(phase = posted & pending.scope = key_scope) then
      x.context_miss := false;
      x.context_generation := context_line.generation;
    else
      x.context_miss := true;
    endif;
  endif;

  stage_split := x;
  clear_item(stage_context);
end;

-- Ingress selects the next item
procedure ingress_stage();
var x: item_t; f: fill_rec_t; chosen: boolean;
begin
  clear_item(x);
  chosen := false;

  -- fills first
  if fills_used > 0 then
    f := fills[0];
    for i: 0..FILLS-2 do
      fills[i] := fills[i + 1];
    endfor;
    fills_used := fills_used - 1;
    undefine fills[fills_used];

    x.kind := fill;
    x.target := f.target;
    x.status := f.status;
    x.discard := fetch[f.target].stale;
    if x.status = ok then
      x.generation := f.generation;
    endif;
    for e: entry_t do
      if tracker[e].state = waiting & tracker[e].target = f.target then
        tracker[e].state := ready;
        if !x.discard then
          tracker[e].carried.valid := true;
          tracker[e].carried.target := f.target;
          tracker[e].carried.status := f.status;
          if f.status = ok then
            tracker[e].carried.generation := f.generation;
          endif;
        endif;
      endif;
    endfor;
    fetch[f.target].busy := false;
    fetch[f.target].stale := false;
    fetch[f.target].served := false;
    chosen := true;
  endif;

  -- then replays
  for e: entry_t do
    if !chosen & tracker[e].state = ready then
      x.kind := request;
      x.requester := tracker[e].requester;
      x.epoch := tracker[e].epoch;
      x.at := tracker[e].at;
      x.pieces := tracker[e].pieces;
      x.entry := e;
      x.has_entry := true;
      x.carried := tracker[e].carried;
      -- keep the entry until the request finishes or misses again
      tracker[e].state := replaying;
      undefine tracker[e].target;
      clear_carried(tracker[e].carried);
      chosen := true;
    endif;
  endfor;

  -- then the invalidation step
  if !chosen & phase = posted & !step_issued then
    x.kind := step;
    step_issued := true;
    chosen := true;
  endif;

  -- then the return queue
  if !chosen & returned_used > 0 then
    x := returned[0];
    for i: 0..RETURN_PLACES-2 do
      returned[i] := returned[i + 1];
    endfor;
    returned_used := returned_used - 1;
    clear_item(returned[returned_used]);
    chosen := true;
  endif;

  -- then new requests, each with a return place
  if !chosen & input_used > 0 & reserved() < RETURN_PLACES then
    x := input[0];
    clear_item(input[0]);
    input_used := 0;
    chosen := true;
  endif;

  if chosen then
    if x.kind = request & !x.has_entry then
      undefine x.entry;
    endif;
    if x.kind = request & !x.carried.valid then
      clear_carried(x.carried);
    endif;
    stage_context := x;
  endif;
end;

function split_busy(): boolean;
begin
  return stage_split.kind = request & remaining_pieces(stage_split) > 1;
end;

-- Start state

startstate
begin
  for r: requester_t do
    requester[r].sent := false;
    requester[r].busy := false;
    undefine requester[r].epoch;
    undefine requester[r].answered;
    undefine requester[r].pieces;
    undefine requester[r].first_version;
  endfor;
  clear_item(input[0]);
  input_used := 0;

  context_line.valid := false;
  undefine context_line.generation;
  for p: page_t do
    translation[p].valid := false;
    undefine translation[p].generation;
  endfor;
  for t: target_t do
    fetch[t].busy := false;
    fetch[t].stale := false;
    fetch[t].served := false;
  endfor;
  for e: entry_t do
    tracker[e].state := free;
    undefine tracker[e].requester;
    undefine tracker[e].epoch;
    undefine tracker[e].at;
    undefine tracker[e].pieces;
    undefine tracker[e].target;
    clear_carried(tracker[e].carried);
  endfor;
  for i: 0..RETURN_PLACES-1 do
    clear_item(returned[i]);
  endfor;
  returned_used := 0;
  undefine fills;
  fills_used := 0;
  egress_used := 0;
  clear_item(stage_context);
  clear_item(stage_split);
  clear_item(stage_compare);
  split_stall := false;
  egress_stall := false;
  phase := quiet;
  undefine pending;
  step_issued := false;

  host_context := 0;
  for p: page_t do
    host_page[p] := 0;
  endfor;
  undefine history;
  commands := 0;
  command_waiting := false;
end;

-- Slice clock

rule "clock"
  true
==>
begin
  if !egress_stall then
    compare_stage();
    split_stage();
    if !split_stall then
      context_stage();
      ingress_stage();
    endif;
  endif;

  -- register the stall for the next cycle
  split_stall := split_busy();
  egress_stall := egress_used = EGRESS;
end;

-- Requesters send through the crossbar

ruleset r: requester_t do
  rule "crossbar accepts request"
    !requester[r].sent & input_used = 0
  ==>
  begin
    requester[r].sent := true;
    requester[r].busy := true;
    requester[r].epoch := commands;
    requester[r].answered := 0;
    requester[r].pieces := 0;
    input[0].kind := request;
    input[0].requester := r;
    input[0].epoch := commands;
    input[0].at := 0;
    input[0].pieces := 0;
    input[0].has_entry := false;
    clear_carried(input[0].carried);
    input_used := 1;
  endrule;
endruleset;

-- Crossbar merge drains the egress queue

rule "engine takes response"
  egress_used > 0
==>
begin
  egress_used := egress_used - 1;
end;

-- Fetch engine reads the host

ruleset t: target_t; status: status_t do
  rule "fetch engine sends fill"
    fetch[t].busy & !fetch[t].served & fills_used < FILLS
  ==>
  begin
    fetch[t].served := true;
    fills[fills_used].target := t;
    fills[fills_used].status := status;
    if status = ok then
      if t = context then
        fills[fills_used].generation := host_context;
      elsif t = page0 then
        fills[fills_used].generation := host_page[0];
      else
        fills[fills_used].generation := host_page[1];
      endif;
    else
      undefine fills[fills_used].generation;
    endif;
    fills_used := fills_used + 1;
  endrule;
endruleset;

-- Command port and the pending register

ruleset scope: scope_t; p: page_t do
  rule "command port sends invalidation"
    commands < COMMANDS & !command_waiting & phase = quiet
    & (scope = page_scope | p = 0)
  ==>
  begin
    commands := commands + 1;
    history[commands].scope := scope;
    if scope = page_scope then
      history[commands].page := p;
      host_page[p] := host_page[p] + 1;
    else
      undefine history[commands].page;
      host_context := host_context + 1;
    endif;
    command_waiting := true;

    -- set the pending register and mark matching fetches stale
    pending := history[commands];
    phase := posted;
    step_issued := false;
    for t: target_t do
      if fetch[t].busy
         & ((scope = key_scope & t = context) | (scope = page_scope & t = page_target(p))) then
        fetch[t].stale := true;
      endif;
    endfor;
  endrule;
endruleset;

rule "slice completes invalidation"
  phase = applied & !older_requests()
==>
begin
  if !command_waiting then
    error "completion without a command";
  endif;
  phase := quiet;
  step_issued := false;
  command_waiting := false;
end;

-- Properties

function settled(): boolean;
begin
  return !command_waiting
       & forall r: requester_t do requester[r].sent & !requester[r].busy end;
end;

invariant "tracker entries hold distinct requests"
  forall a: entry_t do forall b: entry_t do
    a != b & tracker[a].state != free & tracker[b].state != free
    -> tracker[a].requester != tracker[b].requester
  end end;

cover "miss returns to the ingress"
  returned_used > 0;

cover "descriptor changes between pieces"
  exists r: requester_t do
    requester[r].busy & requester[r].pieces = 1 & context_line.valid
    & context_line.generation != requester[r].first_version
  end;

cover "egress stall raised"
  egress_stall;

cover "splitter stall raised"
  split_stall;

cover "stale fill discarded"
  stage_context.kind = fill & stage_context.discard;

liveness "every request and command completes"
  settled();
