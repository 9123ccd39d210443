-- Route insertion against lookups, message level

const
  WAYS: 2;
  SLOTS: 2;
  STASH_SIZE: 1;
  KEYS: 4;
  MAX_KICKS: 2;
  PATH_SLOTS: 3;
  TAGS: 2;
  LOOKUP_KEY: 1;

type
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  stash_t: 0..STASH_SIZE-1;
  key_t: 1..KEYS;
  route_t: scalarset(2);
  tag_t: 0..TAGS-1;
  path_t: 0..PATH_SLOTS-1;
  path_count_t: 0..PATH_SLOTS;

  entry_t: record
    valid: boolean;
    key: key_t;
    route: route_t;
  end;

  place_t: record
    way: way_t;
    slot: slot_t;
  end;

  op_t: enum { OP_INSERT, OP_DELETE };
  status_t: enum { ST_DONE, ST_ABSENT, ST_FULL };

  command_t: record
    op: op_t;
    key: key_t;
    route: route_t;
    tag: tag_t;
  end;

  -- messages between the insertion unit and the table
  insertion_request_t: enum { IR_NONE, IR_PROBE, IR_READ, IR_WRITE, IR_STASH_WRITE };
  insertion_reply_t: enum { IP_NONE, IP_PROBE_DATA, IP_READ_DATA, IP_ACK };

  -- messages between the lookup and the table
  lookup_request_t: enum { LR_NONE, LR_READ, LR_STASH };
  lookup_reply_t: enum { LP_NONE, LP_READ_DATA, LP_STASH_DATA };

  insertion_state_t: enum { IS_IDLE, IS_PROBE, IS_PLACE, IS_SEARCH, IS_READ, IS_EXECUTE, IS_WRITE, IS_RESPOND };
  lookup_state_t: enum { LS_IDLE, LS_READ, LS_STASH };

var
  -- table and stash
  table: array [way_t] of array [slot_t] of entry_t;
  stash: array [stash_t] of entry_t;

  -- host command register and its response
  queue: command_t;
  queue_count: 0..1;
  next_tag: tag_t;
  expected_tag: tag_t;
  response_valid: boolean;
  response_tag: tag_t;
  response_status: status_t;

  -- insertion request and reply channels
  ins_request: insertion_request_t;
  ins_request_place: place_t;
  ins_request_stash: stash_t;
  ins_request_entry: entry_t;
  ins_request_commit: boolean;
  ins_reply: insertion_reply_t;
  ins_reply_entry: array [way_t] of entry_t;
  ins_reply_stash_hit: boolean;
  ins_reply_stash_index: stash_t;
  ins_reply_stash_free: boolean;
  ins_reply_stash_free_index: stash_t;

  -- insertion unit
  ins_state: insertion_state_t;
  ins_command: command_t;
  ins_candidate: array [way_t] of entry_t;
  ins_stash_hit: boolean;
  ins_stash_index: stash_t;
  ins_stash_free: boolean;
  ins_stash_free_index: stash_t;
  ins_path: array [path_t] of place_t;
  ins_path_entry: array [path_t] of entry_t;
  ins_path_count: path_count_t;
  ins_search_way: 0..WAYS;
  ins_write_index: path_t;

  -- lookup request and reply channels
  lk_request: lookup_request_t;
  lk_reply: lookup_reply_t;
  lk_reply_hit: boolean;
  lk_reply_route: route_t;

  -- lookup agent
  lk_state: lookup_state_t;
  lk_key: key_t;
  lk_table_hit: boolean;
  lk_table_route: route_t;

  -- committed contents, and what a lookup in flight may return
  committed: array [key_t] of boolean;
  committed_route: array [key_t] of route_t;
  lk_open: boolean;
  lk_may_miss: boolean;
  lk_may_return: array [route_t] of boolean;
  commit_tag: tag_t;

function candidate(k: key_t; w: way_t): slot_t;
begin
  -- keys 1, 2 and 4 share both candidates, so the third of them needs the
  -- stash unless key 3 is moved out of the way
  if w = 0 & k = 3 then
    return 1;
  else
    return 0;
  endif;
end;

function next_tag_of(t: tag_t): tag_t;
begin
  if t = TAGS - 1 then return 0; else return t + 1; endif;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.key;
  undefine e.route;
end;

function copies(k: key_t): 0..WAYS*SLOTS+STASH_SIZE;
var n: 0..WAYS*SLOTS+STASH_SIZE;
begin
  n := 0;
  for w: way_t do
    for s: slot_t do
      if table[w][s].valid & table[w][s].key = k then n := n + 1; endif;
    endfor;
  endfor;
  for i: stash_t do
    if stash[i].valid & stash[i].key = k then n := n + 1; endif;
  endfor;
  return n;
end;

-- Record a commit and widen what the lookup in flight may return
procedure commit(c: command_t; present: boolean);
begin
  assert c.tag = commit_tag "commands commit out of order";
  commit_tag := next_tag_of(commit_tag);
  committed[c.key] := present;
  if present then
    committed_route[c.key] := c.route;
  else
    undefine committed_route[c.key];
  endif;
  if lk_open then
    if lk_key = c.key then
      if present then
        lk_may_return[c.route] := true;
      else
        lk_may_miss := true;
      endif;
    endif;
  endif;
end;

procedure clear_insertion();
begin
  undefine ins_command;
  undefine ins_candidate;
  undefine ins_stash_hit;
  undefine ins_stash_index;
  undefine ins_stash_free;
  undefine ins_stash_free_index;
  undefine ins_path;
  undefine ins_path_entry;
  ins_path_count := 0;
  undefine ins_search_way;
  undefine ins_write_index;
end;

procedure send_write(p: place_t; e: entry_t; last: boolean);
begin
  ins_request := IR_WRITE;
  ins_request_place := p;
  ins_request_entry := e;
  ins_request_commit := last;
  ins_state := IS_WRITE;
end;

procedure respond(s: status_t);
begin
  response_valid := true;
  response_tag := ins_command.tag;
  response_status := s;
  ins_state := IS_IDLE;
  clear_insertion();
end;

procedure unexpected();
begin
  error "message not expected in this state";
end;

startstate
begin
  for w: way_t do
    for s: slot_t do clear_entry(table[w][s]); endfor;
  endfor;
  for i: stash_t do clear_entry(stash[i]); endfor;
  undefine queue;
  queue_count := 0;
  next_tag := 0;
  expected_tag := 0;
  response_valid := false;
  undefine response_tag;
  undefine response_status;
  ins_request := IR_NONE;
  undefine ins_request_place;
  undefine ins_request_stash;
  undefine ins_request_entry;
  undefine ins_request_commit;
  ins_reply := IP_NONE;
  undefine ins_reply_entry;
  undefine ins_reply_stash_hit;
  undefine ins_reply_stash_index;
  undefine ins_reply_stash_free;
  undefine ins_reply_stash_free_index;
  ins_state := IS_IDLE;
  clear_insertion();
  lk_request := LR_NONE;
  lk_reply := LP_NONE;
  undefine lk_reply_hit;
  undefine lk_reply_route;
  lk_state := LS_IDLE;
  undefine lk_key;
  undefine lk_table_hit;
  undefine lk_table_route;
  for k: key_t do
    committed[k] := false;
    undefine committed_route[k];
  endfor;
  lk_open := false;
  undefine lk_may_miss;
  undefine lk_may_return;
  commit_tag := 0;
end;

-- Host: post INSERT and DELETE commands
ruleset k: key_t; r: route_t do
  rule "host posts INSERT"
    queue_count = 0
  ==>
  begin
    queue.op := OP_INSERT;
    queue.key := k;
    queue.route := r;
    queue.tag := next_tag;
    queue_count := queue_count + 1;
    next_tag := next_tag_of(next_tag);
  end;
end;

ruleset k: key_t do
  rule "host posts DELETE"
    queue_count = 0
  ==>
  begin
    queue.op := OP_DELETE;
    queue.key := k;
    undefine queue.route;
    queue.tag := next_tag;
    queue_count := queue_count + 1;
    next_tag := next_tag_of(next_tag);
  end;
end;

rule "host takes response"
  response_valid
==>
begin
  assert response_tag = expected_tag "responses out of command order";
  expected_tag := next_tag_of(expected_tag);
  response_valid := false;
  undefine response_tag;
  undefine response_status;
end;

-- Insertion unit: take the next command and probe its candidates and the stash
rule "insertion takes command"
  ins_state = IS_IDLE & queue_count > 0 & !response_valid
==>
begin
  ins_command := queue;
  undefine queue;
  queue_count := 0;
  ins_request := IR_PROBE;
  ins_state := IS_PROBE;
end;

-- Insertion unit: decide on the probe data
rule "insertion receives reply"
  ins_reply != IP_NONE
==>
var found: boolean;
    place: place_t;
    e: entry_t;
begin
  switch ins_state
  case IS_PROBE:
    if ins_reply != IP_PROBE_DATA then unexpected(); endif;
    ins_candidate := ins_reply_entry;
    ins_stash_hit := ins_reply_stash_hit;
    if ins_stash_hit then ins_stash_index := ins_reply_stash_index; endif;
    ins_stash_free := ins_reply_stash_free;
    if ins_stash_free then ins_stash_free_index := ins_reply_stash_free_index; endif;
    found := false;

    -- rewrite or clear a present key in place
    for w: way_t do
      if !found & ins_candidate[w].valid & ins_candidate[w].key = ins_command.key then
        found := true;
        place.way := w;
        place.slot := candidate(ins_command.key, w);
        if ins_command.op = OP_INSERT then
          e.valid := true;
          e.key := ins_command.key;
          e.route := ins_command.route;
        else
          clear_entry(e);
        endif;
        send_write(place, e, true);
      endif;
    endfor;
    if !found & ins_stash_hit then
      found := true;
      if ins_command.op = OP_INSERT then
        e.valid := true;
        e.key := ins_command.key;
        e.route := ins_command.route;
      else
        clear_entry(e);
      endif;
      ins_request := IR_STASH_WRITE;
      ins_request_stash := ins_stash_index;
      ins_request_entry := e;
      ins_request_commit := true;
      ins_state := IS_WRITE;
    endif;

    -- absent key
    if !found then
      if ins_command.op = OP_DELETE then
        commit(ins_command, false);
        respond(ST_ABSENT);
      else
        for w: way_t do
          if !ins_candidate[w].valid then
            found := true;
          endif;
        endfor;
        if found then
          ins_state := IS_PLACE;
        else
          ins_search_way := 0;
          ins_state := IS_SEARCH;
        endif;
      endif;
    endif;

  case IS_READ:
    if ins_reply != IP_READ_DATA then unexpected(); endif;
    e := ins_reply_entry[ins_path[ins_path_count - 1].way];
    if !e.valid then
      -- path ends on a free slot: execute it from that end
      ins_write_index := ins_path_count - 1;
      ins_state := IS_EXECUTE;
    elsif ins_path_count = PATH_SLOTS then
      -- MAX_KICKS moves and no free slot: give this path up
      ins_state := IS_SEARCH;
      ins_path_count := 0;
      undefine ins_path;
      undefine ins_path_entry;
    else
      ins_path_entry[ins_path_count - 1] := e;
      ins_state := IS_SEARCH;
    endif;

  case IS_WRITE:
    if ins_reply != IP_ACK then unexpected(); endif;
    if ins_request_commit then
      respond(ST_DONE);
    else
      ins_write_index := ins_write_index - 1;
      ins_state := IS_EXECUTE;
    endif;

  else
    unexpected();
  endswitch;

  ins_reply := IP_NONE;
  undefine ins_reply_entry;
  undefine ins_reply_stash_hit;
  undefine ins_reply_stash_index;
  undefine ins_reply_stash_free;
  undefine ins_reply_stash_free_index;
  if ins_state != IS_WRITE then
    undefine ins_request_commit;
  endif;
end;

-- Insertion unit: a new key takes any free candidate
ruleset w: way_t do
  rule "insertion places new key"
    ins_state = IS_PLACE & !ins_candidate[w].valid
  ==>
  var place: place_t;
      e: entry_t;
  begin
    place.way := w;
    place.slot := candidate(ins_command.key, w);
    e.valid := true;
    e.key := ins_command.key;
    e.route := ins_command.route;
    send_write(place, e, true);
  end;
end;

-- Insertion unit: start a displacement path at the next candidate way
rule "insertion starts path"
  ins_state = IS_SEARCH & ins_path_count = 0 & ins_search_way < WAYS
==>
var next: place_t;
begin
  next.way := ins_search_way;
  next.slot := candidate(ins_command.key, ins_search_way);
  ins_path[0] := next;
  ins_path_entry[0] := ins_candidate[ins_search_way];
  ins_path_count := 1;
  ins_search_way := ins_search_way + 1;
end;

-- Insertion unit: read the other candidate of the entry it would displace.
-- With two ways there is one, and the search gives up on a path that returns
-- to one of its own slots.
rule "insertion extends path"
  ins_state = IS_SEARCH & ins_path_count > 0
==>
var next: place_t;
    last: place_t;
    loops: boolean;
begin
  last := ins_path[ins_path_count - 1];
  next.way := 1 - last.way;
  next.slot := candidate(ins_path_entry[ins_path_count - 1].key, next.way);
  loops := false;
  for i: path_t do
    if i < ins_path_count & ins_path[i].way = next.way & ins_path[i].slot = next.slot then
      loops := true;
    endif;
  endfor;
  if loops then
    ins_path_count := 0;
    undefine ins_path;
    undefine ins_path_entry;
  else
    ins_path[ins_path_count] := next;
    ins_path_count := ins_path_count + 1;
    ins_request := IR_READ;
    ins_request_place := next;
    ins_state := IS_READ;
  endif;
end;

-- Insertion unit: no path found, so use the stash or report it full
rule "insertion gives up search"
  ins_state = IS_SEARCH & ins_path_count = 0 & ins_search_way = WAYS
==>
var e: entry_t;
begin
  if ins_stash_free then
    e.valid := true;
    e.key := ins_command.key;
    e.route := ins_command.route;
    ins_request := IR_STASH_WRITE;
    ins_request_stash := ins_stash_free_index;
    ins_request_entry := e;
    ins_request_commit := true;
    ins_state := IS_WRITE;
  else
    commit(ins_command, false);
    respond(ST_FULL);
  endif;
end;

-- Insertion unit: move one entry, free end first; the new key goes last
rule "insertion writes path"
  ins_state = IS_EXECUTE & ins_request = IR_NONE
==>
var e: entry_t;
begin
  if ins_write_index = 0 then
    e.valid := true;
    e.key := ins_command.key;
    e.route := ins_command.route;
    send_write(ins_path[0], e, true);
  else
    send_write(ins_path[ins_write_index], ins_path_entry[ins_write_index - 1], false);
  endif;
end;

-- Table: serve the insertion unit
rule "table serves insertion"
  ins_request != IR_NONE & ins_reply = IP_NONE
==>
var p: place_t;
begin
  switch ins_request
  case IR_PROBE:
    for w: way_t do
      ins_reply_entry[w] := table[w][candidate(ins_command.key, w)];
    endfor;
    ins_reply_stash_hit := false;
    ins_reply_stash_free := false;
    for i: stash_t do
      if stash[i].valid & stash[i].key = ins_command.key then
        ins_reply_stash_hit := true;
        ins_reply_stash_index := i;
      endif;
      if !stash[i].valid then
        ins_reply_stash_free := true;
        ins_reply_stash_free_index := i;
      endif;
    endfor;
    ins_reply := IP_PROBE_DATA;
  case IR_READ:
    p := ins_request_place;
    ins_reply_entry[p.way] := table[p.way][p.slot];
    ins_reply := IP_READ_DATA;
  case IR_WRITE:
    p := ins_request_place;
    table[p.way][p.slot] := ins_request_entry;
    if ins_request_commit then
      commit(ins_command, ins_command.op = OP_INSERT);
    endif;
    ins_reply := IP_ACK;
  case IR_STASH_WRITE:
    stash[ins_request_stash] := ins_request_entry;
    commit(ins_command, ins_command.op = OP_INSERT);
    ins_reply := IP_ACK;
  endswitch;
  ins_request := IR_NONE;
  undefine ins_request_place;
  undefine ins_request_stash;
  undefine ins_request_entry;
end;

-- Lookup: issue a lookup of the key that can be displaced
rule "lookup issues"
  lk_state = LS_IDLE
==>
begin
  lk_key := LOOKUP_KEY;
  lk_request := LR_READ;
  lk_state := LS_READ;
end;

-- Table: serve the lookup. Every way is read in one access, and the stash
-- is compared in a later one.
rule "table serves lookup"
  lk_request != LR_NONE & lk_reply = LP_NONE
==>
var e: entry_t;
begin
  lk_reply_hit := false;
  if lk_request = LR_READ then
    for w: way_t do
      e := table[w][candidate(lk_key, w)];
      if e.valid & e.key = lk_key then
        lk_reply_hit := true;
        lk_reply_route := e.route;
      endif;
    endfor;
    lk_reply := LP_READ_DATA;
    lk_open := true;
    lk_may_miss := !committed[lk_key];
    for r: route_t do lk_may_return[r] := false; endfor;
    if committed[lk_key] then
      lk_may_return[committed_route[lk_key]] := true;
    endif;
  else
    for i: stash_t do
      e := stash[i];
      if e.valid & e.key = lk_key then
        lk_reply_hit := true;
        lk_reply_route := e.route;
      endif;
    endfor;
    lk_reply := LP_STASH_DATA;
    lk_open := false;
  endif;
  lk_request := LR_NONE;
end;

-- Lookup: keep the table result and ask for the stash compare
rule "lookup receives reply"
  lk_reply != LP_NONE
==>
begin
  switch lk_state
  case LS_READ:
    if lk_reply != LP_READ_DATA then unexpected(); endif;
    lk_table_hit := lk_reply_hit;
    if lk_reply_hit then lk_table_route := lk_reply_route; endif;
    lk_request := LR_STASH;
    lk_state := LS_STASH;
  case LS_STASH:
    if lk_reply != LP_STASH_DATA then unexpected(); endif;
    if lk_reply_hit then
      assert lk_may_return[lk_reply_route] "lookup returns a route that was not committed";
    elsif lk_table_hit then
      assert lk_may_return[lk_table_route] "lookup returns a route that was not committed";
    else
      assert lk_may_miss "lookup misses a committed key";
    endif;
    lk_state := LS_IDLE;
    undefine lk_key;
    undefine lk_table_hit;
    undefine lk_table_route;
    undefine lk_may_miss;
    undefine lk_may_return;
  else
    unexpected();
  endswitch;
  lk_reply := LP_NONE;
  undefine lk_reply_hit;
  undefine lk_reply_route;
end;

-- A key is held in the table and stash exactly when committed, with the
-- committed route. Only the entry being moved has two copies.
invariant "table matches committed keys"
  forall k: key_t do
    (committed[k] -> copies(k) >= 1) & (!committed[k] -> copies(k) = 0)
  endforall;

invariant "every copy holds the committed route"
  forall w: way_t do forall s: slot_t do
    table[w][s].valid -> table[w][s].route = committed_route[table[w][s].key]
  endforall endforall
  & forall i: stash_t do
    stash[i].valid -> stash[i].route = committed_route[stash[i].key]
  endforall;

invariant "a key is held twice only while it moves"
  forall k: key_t do
    copies(k) <= 1
    | (copies(k) = 2
       & (ins_state = IS_EXECUTE | ins_state = IS_WRITE)
       & exists i: path_t do
           i + 1 < ins_path_count & ins_path_entry[i].key = k
         endexists
       & forall j: key_t do j = k | copies(j) <= 1 endforall)
  endforall;

invariant "candidate slots only"
  forall w: way_t do forall s: slot_t do
    table[w][s].valid -> candidate(table[w][s].key, w) = s
  endforall endforall;

liveness "insertion returns to idle" ins_state = IS_IDLE & queue_count = 0;
liveness "lookup completes" lk_state = LS_IDLE;

cover "lookup hits" lk_state = LS_STASH & lk_table_hit;
cover "lookup in flight over a move" lk_open & ins_state = IS_WRITE & !ins_request_commit & ins_path_entry[ins_write_index - 1].key = lk_key;
cover "path of two moves" ins_state = IS_EXECUTE & ins_write_index = 2;
cover "key in stash" exists i: stash_t do stash[i].valid endexists;
cover "delete of absent key" response_valid & response_status = ST_ABSENT;
