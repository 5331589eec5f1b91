-- Maoming-RRB tracker pipeline, one rule firing per CK_CORE edge

const
  TAGS: 3;
  ADDRS: 2;
  ENTRIES: 3;
  QUEUE_DEPTH: 3;
  MAX_REISSUES: 2;
  LINE_X: 0;

type
  tag_t: 0..TAGS-1;
  addr_t: 0..ADDRS-1;
  entry_t: 0..ENTRIES-1;
  ver_t: 0..1;
  qcount_t: 0..QUEUE_DEPTH;
  rcount_t: 0..TAGS;
  retries_t: 0..MAX_REISSUES;
  stage_t: 0..3;

  kind_t: enum { K_DEMAND, K_RETRY };
  status_t: enum { S_CLEAN, S_CORR, S_UNC };
  arrival_t: enum { A_NONE, A_CLEAN, A_CORR, A_UNC };

  command_t: record
    kind: kind_t;
    tag: tag_t;
    addr: addr_t;
    ver: ver_t;
  end;

  line_t: record
    valid: boolean;
    kind: kind_t;
    tag: tag_t;
    addr: addr_t;
    status: status_t;
    ver: ver_t;
  end;

  -- a head is waiting to send (pending) or waiting for its retry (sent)
  tracker_entry_t: record
    valid: boolean;
    addr: addr_t;
    tag: tag_t;
    status: status_t;
    head: boolean;
    pending: boolean;
    sent: boolean;
    retries: retries_t;
    marked: boolean;
    tail: boolean;
    next: entry_t;
  end;

  push_t: record
    valid: boolean;
    tag: tag_t;
    poison: boolean;
  end;

  write_t: record
    valid: boolean;
    tag: tag_t;
    good: boolean;
    ver: ver_t;
  end;

  -- decisions of one cycle, applied two edges later
  delayed_t: record
    walk: push_t;
    current: push_t;
    write: write_t;
  end;

  slot_t: record
    written: boolean;
    good: boolean;
    ver: ver_t;
  end;

  sch_cmd_t: record
    valid: boolean;
    tag: tag_t;
    addr: addr_t;
  end;

  read_state_t: enum { R_FREE, R_OUT, R_PUSHED };
  read_t: record
    state: read_state_t;
    addr: addr_t;
    ver: ver_t;
    older: array [tag_t] of boolean;
  end;

  retry_wait_t: record
    valid: boolean;
    addr: addr_t;
  end;

  mark_t: record
    valid: boolean;
    entry: entry_t;
  end;

  host_write_t: enum { W_NONE, W_WAITING, W_DONE };
  entries_t: array [entry_t] of tracker_entry_t;
  count_t: 0..ENTRIES+QUEUE_DEPTH+4;

var
  queue: array [0..QUEUE_DEPTH-1] of command_t;
  queue_count: qcount_t;
  stages: array [stage_t] of line_t;
  entries: entries_t;
  prev_freed: mark_t;
  delayed: delayed_t;
  slots: array [tag_t] of slot_t;
  ready: array [0..TAGS-1] of push_t;
  ready_count: rcount_t;
  sch_cmd: sch_cmd_t;

  reads: array [tag_t] of read_t;
  retry_wait: array [tag_t] of retry_wait_t;
  host_write: host_write_t;
  memory: array [addr_t] of ver_t;

-- helpers

procedure clear_line(var l: line_t);
begin
  l.valid := false;
  undefine l.kind;
  undefine l.tag;
  undefine l.addr;
  undefine l.status;
  undefine l.ver;
end;

procedure clear_entry(var e: tracker_entry_t);
begin
  e.valid := false;
  undefine e.addr;
  undefine e.tag;
  undefine e.status;
  undefine e.head;
  undefine e.pending;
  undefine e.sent;
  undefine e.retries;
  undefine e.marked;
  undefine e.tail;
  undefine e.next;
end;

procedure clear_push(var p: push_t);
begin
  p.valid := false;
  undefine p.tag;
  undefine p.poison;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.tag;
  undefine w.good;
  undefine w.ver;
end;

procedure set_push(var p: push_t; t: tag_t; poison: boolean);
begin
  p.valid := true;
  p.tag := t;
  p.poison := poison;
end;

-- a pushed line must be the oldest unpushed read of its line
procedure ready_push(p: push_t);
begin
  if p.valid then
    assert reads[p.tag].state = R_OUT "tag pushed twice or not outstanding";
    assert !exists u: tag_t do reads[p.tag].older[u] & reads[u].state = R_OUT end
      "line pushed ahead of an earlier read of its line";
    reads[p.tag].state := R_PUSHED;
    ready[ready_count] := p;
    ready_count := ready_count + 1;
  end;
end;

function demand_in_flight(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].valid then n := n + 1; end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = K_DEMAND then n := n + 1; end;
    end;
  end;
  for s: stage_t do
    if stages[s].valid then
      if stages[s].kind = K_DEMAND then n := n + 1; end;
    end;
  end;
  return n;
end;

-- successor of a released entry: released next, or the new head
procedure release(var next_entries: entries_t; s: entry_t);
begin
  if entries[s].status = S_UNC then
    next_entries[s].head := true;
    next_entries[s].pending := true;
    next_entries[s].sent := false;
    next_entries[s].retries := 0;
    next_entries[s].marked := false;
  else
    next_entries[s].marked := true;
  end;
end;

procedure pass_on(var next_entries: entries_t; e: entry_t);
begin
  if !entries[e].tail then
    release(next_entries, entries[e].next);
  end;
end;

-- start state

startstate
begin
  undefine queue;
  queue_count := 0;
  for s: stage_t do
    clear_line(stages[s]);
  end;
  for e: entry_t do
    clear_entry(entries[e]);
  end;
  prev_freed.valid := false;
  undefine prev_freed.entry;
  clear_push(delayed.walk);
  clear_push(delayed.current);
  clear_write(delayed.write);
  for t: tag_t do
    slots[t].written := false;
    undefine slots[t].good;
    undefine slots[t].ver;
    reads[t].state := R_FREE;
    undefine reads[t].addr;
    undefine reads[t].ver;
    for u: tag_t do
      reads[t].older[u] := false;
    end;
    retry_wait[t].valid := false;
    undefine retry_wait[t].addr;
  end;
  undefine ready;
  ready_count := 0;
  sch_cmd.valid := false;
  undefine sch_cmd.tag;
  undefine sch_cmd.addr;
  host_write := W_NONE;
  for a: addr_t do
    memory[a] := 0;
  end;
end;

-- one CK_CORE edge

ruleset arrival: arrival_t do
  rule "clock edge"
    arrival = A_NONE | queue_count > 0
  ==>
  var next_entries: entries_t;
  var decided: delayed_t;
  var walk_found: boolean;
  var walk_entry: entry_t;
  var tail_found: boolean;
  var tail_entry: entry_t;
  var head_found: boolean;
  var head_entry: entry_t;
  var free_found: boolean;
  var free_entry: entry_t;
  var line: line_t;
  var c: command_t;
  begin
    next_entries := entries;
    clear_push(decided.walk);
    clear_push(decided.current);
    clear_write(decided.write);

    -- entry linked behind one that left in the last cycle
    if prev_freed.valid then
      release(next_entries, prev_freed.entry);
      prev_freed.valid := false;
      undefine prev_freed.entry;
    end;

    -- release walk, lowest marked entry
    walk_found := false;
    for e: entry_t do
      if !walk_found & entries[e].valid then
        if entries[e].marked then
          walk_found := true;
          walk_entry := e;
        end;
      end;
    end;
    if walk_found then
      set_push(decided.walk, entries[walk_entry].tag, false);
      pass_on(next_entries, walk_entry);
      clear_entry(next_entries[walk_entry]);
    end;

    -- free entry for an allocation
    free_found := false;
    for e: entry_t do
      if !free_found & !entries[e].valid then
        free_found := true;
        free_entry := e;
      end;
    end;

    -- cycle 3: compare and action
    line := stages[3];
    if line.valid then
      decided.write.valid := true;
      decided.write.tag := line.tag;
      decided.write.good := line.status != S_UNC;
      decided.write.ver := line.ver;

      if line.kind = K_DEMAND then
        tail_found := false;
        for e: entry_t do
          if entries[e].valid then
            if entries[e].addr = line.addr & entries[e].tail then
              tail_found := true;
              tail_entry := e;
            end;
          end;
        end;

        if tail_found | line.status = S_UNC then
          assert free_found "tracker full";
          next_entries[free_entry].valid := true;
          next_entries[free_entry].addr := line.addr;
          next_entries[free_entry].tag := line.tag;
          next_entries[free_entry].status := line.status;
          next_entries[free_entry].marked := false;
          next_entries[free_entry].tail := true;
          undefine next_entries[free_entry].next;
          if tail_found then
            next_entries[free_entry].head := false;
            next_entries[free_entry].pending := false;
            next_entries[free_entry].sent := false;
            undefine next_entries[free_entry].retries;
            if walk_found & tail_entry = walk_entry then
              prev_freed.valid := true;
              prev_freed.entry := free_entry;
            else
              next_entries[tail_entry].tail := false;
              next_entries[tail_entry].next := free_entry;
            end;
          else
            next_entries[free_entry].head := true;
            next_entries[free_entry].pending := true;
            next_entries[free_entry].sent := false;
            next_entries[free_entry].retries := 0;
          end;
        else
          set_push(decided.current, line.tag, false);
        end;

      else
        head_found := false;
        for e: entry_t do
          if entries[e].valid then
            if entries[e].head & entries[e].sent &
               entries[e].addr = line.addr & entries[e].tag = line.tag then
              head_found := true;
              head_entry := e;
            end;
          end;
        end;

        assert head_found "retry return matches no head";
        if line.status != S_UNC then
          set_push(decided.current, line.tag, false);
          pass_on(next_entries, head_entry);
          clear_entry(next_entries[head_entry]);
        elsif entries[head_entry].retries + 1 = MAX_REISSUES then
          set_push(decided.current, line.tag, true);
          pass_on(next_entries, head_entry);
          clear_entry(next_entries[head_entry]);
        else
          next_entries[head_entry].retries := entries[head_entry].retries + 1;
          next_entries[head_entry].sent := false;
          next_entries[head_entry].pending := true;
        end;
      end;
    end;

    -- reissue into the sch_cmd register
    if !sch_cmd.valid then
      head_found := false;
      for e: entry_t do
        if !head_found & entries[e].valid then
          if entries[e].head & entries[e].pending then
            head_found := true;
            head_entry := e;
          end;
        end;
      end;
      if head_found then
        sch_cmd.valid := true;
        sch_cmd.tag := entries[head_entry].tag;
        sch_cmd.addr := entries[head_entry].addr;
        next_entries[head_entry].pending := false;
        next_entries[head_entry].sent := true;
      end;
    end;

    -- staging write and ready pushes decided two cycles ago
    if delayed.write.valid then
      slots[delayed.write.tag].written := true;
      slots[delayed.write.tag].good := delayed.write.good;
      slots[delayed.write.tag].ver := delayed.write.ver;
    end;
    ready_push(delayed.walk);
    ready_push(delayed.current);
    delayed := decided;

    -- pipeline advance and a new line
    entries := next_entries;
    stages[3] := stages[2];
    stages[2] := stages[1];
    stages[1] := stages[0];
    if arrival = A_NONE then
      clear_line(stages[0]);
    else
      c := queue[0];
      for i: 0..QUEUE_DEPTH-2 do
        if i + 1 < queue_count then
          queue[i] := queue[i+1];
        else
          undefine queue[i];
        end;
      end;
      undefine queue[QUEUE_DEPTH-1];
      queue_count := queue_count - 1;
      stages[0].valid := true;
      stages[0].kind := c.kind;
      stages[0].tag := c.tag;
      stages[0].addr := c.addr;
      stages[0].ver := c.ver;
      switch arrival
      case A_CLEAN: stages[0].status := S_CLEAN;
      case A_CORR: stages[0].status := S_CORR;
      case A_UNC: stages[0].status := S_UNC;
      end;
    end;
  end;
end;

-- scheduler

ruleset t: tag_t; a: addr_t do
  rule "scheduler pushes a demand read"
    reads[t].state = R_FREE & queue_count < QUEUE_DEPTH &
    demand_in_flight() < ENTRIES &
    !(a = LINE_X & host_write = W_WAITING)
  ==>
  begin
    reads[t].state := R_OUT;
    reads[t].addr := a;
    reads[t].ver := memory[a];
    for u: tag_t do
      reads[t].older[u] := reads[u].state != R_FREE & reads[u].addr = a & u != t;
    end;
    slots[t].written := false;
    undefine slots[t].good;
    undefine slots[t].ver;
    queue[queue_count].kind := K_DEMAND;
    queue[queue_count].tag := t;
    queue[queue_count].addr := a;
    queue[queue_count].ver := memory[a];
    queue_count := queue_count + 1;
  end;
end;

rule "scheduler accepts the reissue"
  sch_cmd.valid
==>
begin
  assert reads[sch_cmd.tag].state = R_OUT & reads[sch_cmd.tag].addr = sch_cmd.addr
    "reissue for a read not outstanding";
  assert !retry_wait[sch_cmd.tag].valid "second reissue before the retry";
  retry_wait[sch_cmd.tag].valid := true;
  retry_wait[sch_cmd.tag].addr := sch_cmd.addr;
  sch_cmd.valid := false;
  undefine sch_cmd.tag;
  undefine sch_cmd.addr;
end;

ruleset t: tag_t do
  rule "scheduler pushes a retry"
    retry_wait[t].valid & queue_count < QUEUE_DEPTH
  ==>
  begin
    queue[queue_count].kind := K_RETRY;
    queue[queue_count].tag := t;
    queue[queue_count].addr := retry_wait[t].addr;
    queue[queue_count].ver := memory[retry_wait[t].addr];
    queue_count := queue_count + 1;
    retry_wait[t].valid := false;
    undefine retry_wait[t].addr;
  end;
end;

rule "host write to line X arrives"
  host_write = W_NONE
==>
begin
  host_write := W_WAITING;
end;

rule "scheduler issues the host write"
  host_write = W_WAITING &
  !exists t: tag_t do reads[t].state != R_FREE & reads[t].addr = LINE_X end
==>
begin
  memory[LINE_X] := 1;
  host_write := W_DONE;
end;

-- host port reads the oldest ready slot; done follows the take

rule "host takes the oldest ready line"
  ready_count > 0
==>
var p: push_t;
begin
  p := ready[0];
  for i: 0..TAGS-2 do
    if i + 1 < ready_count then
      ready[i] := ready[i+1];
    else
      undefine ready[i];
    end;
  end;
  undefine ready[TAGS-1];
  ready_count := ready_count - 1;

  assert slots[p.tag].written "slot read before its write";
  assert p.poison | (slots[p.tag].good & slots[p.tag].ver = reads[p.tag].ver)
    "host got data that is not the read's final data";
  reads[p.tag].state := R_FREE;
  undefine reads[p.tag].addr;
  undefine reads[p.tag].ver;
  for u: tag_t do
    reads[p.tag].older[u] := false;
    reads[u].older[p.tag] := false;
  end;
  slots[p.tag].written := false;
  undefine slots[p.tag].good;
  undefine slots[p.tag].ver;
end;

-- properties

invariant "one head per line"
  forall e: entry_t do forall f: entry_t do
    (entries[e].valid & entries[f].valid & e != f) ->
    !(entries[e].head & entries[f].head & entries[e].addr = entries[f].addr)
  end end;

invariant "one tail per line"
  forall e: entry_t do forall f: entry_t do
    (entries[e].valid & entries[f].valid & e != f) ->
    !(entries[e].tail & entries[f].tail & entries[e].addr = entries[f].addr)
  end end;

liveness "every read answered"
  forall t: tag_t do reads[t].state = R_FREE end;
