-- Route lookup and insertion pipeline, cycle by cycle

const
  WAYS: 2;
  SLOTS: 2;
  STASH_SIZE: 1;
  KEYS: 4;
  MAX_KICKS: 1;
  PATH_SLOTS: 2;
  RESERVE_PERIOD: 4;
  LOOKUP_KEY: 1;

type
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  stash_t: 0..STASH_SIZE-1;
  key_t: 1..KEYS;
  route_t: scalarset(2);
  path_t: 0..PATH_SLOTS-1;
  path_count_t: 0..PATH_SLOTS;
  reserve_t: 0..RESERVE_PERIOD-1;
  wait_t: 0..RESERVE_PERIOD;

  entry_t: record
    valid: boolean;
    key: key_t;
    route: route_t;
  end;

  op_t: enum { OP_INSERT, OP_DELETE };

  command_t: record
    op: op_t;
    key: key_t;
    route: route_t;
  end;

  -- A lookup after its bank read: the table result and what it may return
  lookup_t: record
    valid: boolean;
    table_hit: boolean;
    table_route: route_t;
    may_miss: boolean;
    may_return: array [route_t] of boolean;
  end;

  -- Insertion unit states. READ_WAIT covers the two cycles from a bank read
  -- to its data.
  insertion_state_t: enum { IS_IDLE, IS_PROBE, IS_PROBE_WAIT, IS_DECIDE,
                            IS_READ, IS_READ_WAIT, IS_WRITE };

var
  -- banks: every slot sits in its own single-port bank
  table: array [way_t] of array [slot_t] of entry_t;
  stash: array [stash_t] of entry_t;

  -- host command register
  command_valid: boolean;
  command: command_t;

  -- lookup pipeline: issue register, SRAM register, read register
  issue_valid: boolean;
  issue_wait: wait_t;
  sram_stage: lookup_t;
  read_stage: lookup_t;

  -- insertion unit
  ins_state: insertion_state_t;
  ins_command: command_t;
  ins_data_wait: 0..2;
  ins_bank_wait: wait_t;
  ins_path_way: array [path_t] of way_t;
  ins_path_entry: array [path_t] of entry_t;
  ins_path_count: path_count_t;
  ins_search_way: 0..WAYS;
  ins_write_index: path_t;
  ins_write_stash: boolean;
  reserve_count: reserve_t;

  -- committed contents
  committed: array [key_t] of boolean;
  committed_route: array [key_t] of route_t;

function candidate(k: key_t; w: way_t): slot_t;
begin
  -- keys 1 and 2 share both candidates, keys 3 and 4 can make room
  if w = 0 then
    if k >= 3 then return 1; else return 0; endif;
  else
    if k = 4 then return 1; else return 0; endif;
  endif;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.key;
  undefine e.route;
end;

procedure clear_lookup(var l: lookup_t);
begin
  l.valid := false;
  undefine l.table_hit;
  undefine l.table_route;
  undefine l.may_miss;
  undefine l.may_return;
end;

procedure clear_insertion();
begin
  undefine ins_command;
  ins_data_wait := 0;
  ins_bank_wait := 0;
  undefine ins_path_way;
  undefine ins_path_entry;
  ins_path_count := 0;
  undefine ins_search_way;
  undefine ins_write_index;
  undefine ins_write_stash;
end;

function copies(k: key_t): 0..WAYS*SLOTS+STASH_SIZE;
var n: 0..WAYS*SLOTS+STASH_SIZE;
begin
  n := 0;
  for w: way_t do
    for s: slot_t do
      if table[w][s].valid then
        if table[w][s].key = k then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  for i: stash_t do
    if stash[i].valid then
      if stash[i].key = k then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- Record a commit and widen what the lookups past their bank read may return
procedure commit(present: boolean);
begin
  committed[ins_command.key] := present;
  if present then
    committed_route[ins_command.key] := ins_command.route;
  else
    undefine committed_route[ins_command.key];
  endif;
  if ins_command.key = LOOKUP_KEY then
    if sram_stage.valid then
      if present then
        sram_stage.may_return[ins_command.route] := true;
      else
        sram_stage.may_miss := true;
      endif;
    endif;
    if read_stage.valid then
      if present then
        read_stage.may_return[ins_command.route] := true;
      else
        read_stage.may_miss := true;
      endif;
    endif;
  endif;
end;

-- Bank the insertion needs this cycle, if any
function ins_bank_way(): way_t;
begin
  if ins_state = IS_WRITE then
    return ins_path_way[ins_write_index];
  else
    return ins_path_way[ins_path_count - 1];
  endif;
end;

function ins_bank_slot(): slot_t;
var w: way_t;
begin
  if ins_state = IS_WRITE then
    w := ins_path_way[ins_write_index];
    if ins_write_index = 0 then
      return candidate(ins_command.key, w);
    else
      return candidate(ins_path_entry[ins_write_index - 1].key, w);
    endif;
  else
    w := ins_path_way[ins_path_count - 1];
    return candidate(ins_path_entry[ins_path_count - 2].key, w);
  endif;
end;

startstate
begin
  for w: way_t do
    for s: slot_t do clear_entry(table[w][s]); endfor;
  endfor;
  for i: stash_t do clear_entry(stash[i]); endfor;
  command_valid := false;
  undefine command;
  issue_valid := false;
  issue_wait := 0;
  clear_lookup(sram_stage);
  clear_lookup(read_stage);
  ins_state := IS_IDLE;
  clear_insertion();
  reserve_count := 0;
  for k: key_t do
    committed[k] := false;
    undefine committed_route[k];
  endfor;
end;

-- Host: post a command when the register is empty
ruleset k: key_t; r: route_t do
  rule "host posts INSERT"
    !command_valid
  ==>
  begin
    command_valid := true;
    command.op := OP_INSERT;
    command.key := k;
    command.route := r;
  end;
end;

ruleset k: key_t do
  rule "host posts DELETE"
    !command_valid
  ==>
  begin
    command_valid := true;
    command.op := OP_DELETE;
    command.key := k;
    undefine command.route;
  end;
end;

-- One core cycle. A new lookup may arrive in the issue register, and a new
-- key may take either free candidate.
ruleset arrive: boolean; pick: way_t do
  rule "cycle"
    true
  ==>
  var ins_wants_bank: boolean;
      ins_probe: boolean;
      ins_way: way_t;
      ins_slot: slot_t;
      conflict: boolean;
      lookup_go: boolean;
      ins_go: boolean;
      e: entry_t;
      found: boolean;
      free_way: 0..WAYS;
      stash_index: 0..STASH_SIZE;
      stash_free: 0..STASH_SIZE;
      next_sram: lookup_t;
  begin
    -- Compare the read register against the stash as it stands now
    if read_stage.valid then
      found := false;
      for i: stash_t do
        if stash[i].valid then
          if stash[i].key = LOOKUP_KEY then
            found := true;
            assert read_stage.may_return[stash[i].route] "lookup returns a route that was not committed";
          endif;
        endif;
      endfor;
      if !found then
        if read_stage.table_hit then
          assert read_stage.may_return[read_stage.table_route] "lookup returns a route that was not committed";
        else
          assert read_stage.may_miss "lookup misses a committed key";
        endif;
      endif;
    endif;

    -- Find the banks the insertion wants this cycle
    ins_wants_bank := false;
    ins_probe := false;
    if ins_state = IS_PROBE then
      ins_wants_bank := true;
      ins_probe := true;
    elsif ins_state = IS_READ then
      ins_wants_bank := true;
      ins_way := ins_bank_way();
      ins_slot := ins_bank_slot();
    elsif ins_state = IS_WRITE then
      if !ins_write_stash then
        ins_wants_bank := true;
        ins_way := ins_bank_way();
        ins_slot := ins_bank_slot();
      endif;
    endif;

    -- Issue: lookups first, the insertion in the reserved cycle
    conflict := false;
    if issue_valid & ins_wants_bank then
      if ins_probe then
        for w: way_t do
          if candidate(ins_command.key, w) = candidate(LOOKUP_KEY, w) then conflict := true; endif;
        endfor;
      else
        if candidate(LOOKUP_KEY, ins_way) = ins_slot then conflict := true; endif;
      endif;
    endif;
    lookup_go := issue_valid & (!conflict | reserve_count != 0);
    ins_go := ins_wants_bank & (!conflict | reserve_count = 0);

    -- Advance the lookup pipeline; the issued lookup reads all its banks now
    read_stage := sram_stage;
    clear_lookup(next_sram);
    if lookup_go then
      next_sram.valid := true;
      next_sram.table_hit := false;
      for w: way_t do
        e := table[w][candidate(LOOKUP_KEY, w)];
        if e.valid then
          if e.key = LOOKUP_KEY then
            next_sram.table_hit := true;
            next_sram.table_route := e.route;
          endif;
        endif;
      endfor;
      next_sram.may_miss := !committed[LOOKUP_KEY];
      for r: route_t do next_sram.may_return[r] := false; endfor;
      if committed[LOOKUP_KEY] then
        next_sram.may_return[committed_route[LOOKUP_KEY]] := true;
      endif;
      issue_valid := false;
      issue_wait := 0;
    elsif issue_valid then
      issue_wait := issue_wait + 1;
    endif;
    sram_stage := next_sram;

    -- Insertion unit
    switch ins_state
    case IS_IDLE:
      if command_valid then
        ins_command := command;
        command_valid := false;
        undefine command;
        ins_state := IS_PROBE;
      endif;

    case IS_PROBE:
      if ins_go then
        ins_data_wait := 2;
        ins_bank_wait := 0;
        ins_state := IS_PROBE_WAIT;
      else
        ins_bank_wait := ins_bank_wait + 1;
      endif;

    case IS_PROBE_WAIT, IS_READ_WAIT:
      -- Only the insertion writes, so the data read equals the table now
      ins_data_wait := ins_data_wait - 1;
      if ins_data_wait = 0 then
        if ins_state = IS_PROBE_WAIT then
          ins_state := IS_DECIDE;
        else
          e := table[ins_path_way[ins_path_count - 1]][ins_bank_slot()];
          if !e.valid then
            ins_write_index := ins_path_count - 1;
            ins_write_stash := false;
            ins_state := IS_WRITE;
          else
            -- MAX_KICKS moves and no free slot: try the next way
            ins_path_count := 0;
            undefine ins_path_way;
            undefine ins_path_entry;
            ins_state := IS_DECIDE;
          endif;
        endif;
      endif;

    case IS_DECIDE:
      -- Present key: rewrite or clear it in place
      found := false;
      free_way := WAYS;
      for w: way_t do
        e := table[w][candidate(ins_command.key, w)];
        if e.valid then
          if e.key = ins_command.key then
            found := true;
            ins_path_way[0] := w;
            ins_path_count := 1;
            ins_write_index := 0;
            ins_write_stash := false;
          endif;
        elsif free_way = WAYS | w = pick then
          free_way := w;
        endif;
      endfor;
      stash_index := STASH_SIZE;
      stash_free := STASH_SIZE;
      for i: stash_t do
        if stash[i].valid then
          if stash[i].key = ins_command.key then stash_index := i; endif;
        elsif stash_free = STASH_SIZE then
          stash_free := i;
        endif;
      endfor;
      if !found & stash_index != STASH_SIZE then
        found := true;
        ins_write_stash := true;
        ins_write_index := 0;
        ins_path_way[0] := 0;
        ins_path_count := 1;
      endif;

      if found then
        ins_state := IS_WRITE;
      elsif ins_command.op = OP_DELETE then
        -- Absent key: reported, nothing written
        ins_state := IS_IDLE;
        clear_insertion();
      elsif free_way != WAYS then
        ins_path_way[0] := free_way;
        ins_path_count := 1;
        ins_write_index := 0;
        ins_write_stash := false;
        ins_state := IS_WRITE;
      else
        if isundefined(ins_search_way) then ins_search_way := 0; endif;
        if ins_search_way < WAYS then
          -- Start a path at this way; read the other candidate of its entry
          ins_path_way[0] := ins_search_way;
          ins_path_entry[0] := table[ins_search_way][candidate(ins_command.key, ins_search_way)];
          ins_path_way[1] := 1 - ins_search_way;
          ins_path_count := 2;
          ins_search_way := ins_search_way + 1;
          ins_bank_wait := 0;
          ins_state := IS_READ;
        elsif stash_free != STASH_SIZE then
          ins_write_stash := true;
          ins_write_index := 0;
          ins_path_way[0] := 0;
          ins_path_count := 1;
          ins_state := IS_WRITE;
        else
          -- Full stash: error reported, nothing written
          ins_state := IS_IDLE;
          clear_insertion();
        endif;
      endif;

    case IS_READ:
      if ins_go then
        ins_data_wait := 2;
        ins_bank_wait := 0;
        ins_state := IS_READ_WAIT;
      else
        ins_bank_wait := ins_bank_wait + 1;
      endif;

    case IS_WRITE:
      if ins_write_stash | ins_go then
        -- Write from the free end; the last write commits the command
        if ins_write_index = 0 then
          if ins_command.op = OP_INSERT then
            e.valid := true;
            e.key := ins_command.key;
            e.route := ins_command.route;
          else
            clear_entry(e);
          endif;
        else
          e := ins_path_entry[ins_write_index - 1];
        endif;
        if ins_write_stash then
          found := false;
          for i: stash_t do
            if !found then
              if stash[i].valid then
                if stash[i].key = ins_command.key then
                  stash[i] := e;
                  found := true;
                endif;
              endif;
            endif;
          endfor;
          for i: stash_t do
            if !found & !stash[i].valid then
              stash[i] := e;
              found := true;
            endif;
          endfor;
        else
          table[ins_way][ins_slot] := e;
        endif;
        ins_bank_wait := 0;
        if ins_write_index = 0 then
          commit(ins_command.op = OP_INSERT);
          ins_state := IS_IDLE;
          clear_insertion();
        else
          ins_write_index := ins_write_index - 1;
        endif;
      else
        ins_bank_wait := ins_bank_wait + 1;
      endif;
    endswitch;

    -- Reserved slot counter and a new lookup
    if reserve_count = RESERVE_PERIOD - 1 then
      reserve_count := 0;
    else
      reserve_count := reserve_count + 1;
    endif;
    if arrive & !issue_valid then
      issue_valid := true;
      issue_wait := 0;
    endif;
  end;
end;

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
    | (copies(k) = 2 & ins_state = IS_WRITE & ins_path_entry[0].key = k)
  endforall;

invariant "candidate slots only"
  forall w: way_t do forall s: slot_t do
    table[w][s].valid -> candidate(table[w][s].key, w) = s
  endforall endforall;

invariant "insertion waits for a bank at most one reserve period"
  ins_bank_wait < RESERVE_PERIOD;

invariant "lookup waits at most one cycle"
  issue_wait <= 1;

liveness "insertion returns to idle" ins_state = IS_IDLE & !command_valid;

cover "lookup in flight over a move"
  ins_state = IS_WRITE & ins_write_index = 0 & ins_path_count = 2
  & (sram_stage.valid | read_stage.valid);
cover "key in stash" exists i: stash_t do stash[i].valid endexists;
cover "insertion waits for the reserved cycle" ins_bank_wait = RESERVE_PERIOD - 1;
