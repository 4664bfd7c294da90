-- Punata-RCA message model: the agent, its L2 (one set) and one other agent

const
  -- Scope of one run. The makefile runs four scopes by rewriting these
  -- lines, because the whole model at once runs for hours. Lines from
  -- SECOND_PAGE on belong to page 1.
  LINE_COUNT: 2;
  SECOND_PAGE: 2;
  WAY_COUNT: 2;
  RECLASSIFY: false;
  MESSAGE_LIMIT: 2;
  RELEASE: true;
  ACQUIRE: true;
  TRACK_STORE: true;
  TRACK_OTHER: true;

  MERGE_COUNT: 1;
  WRITEBACK_COUNT: 1;
  OBJECT_COUNT: MERGE_COUNT + WRITEBACK_COUNT;

  -- Rules of the specification. Each can be set false to replay the
  -- counterexample that the rule removes.
  RELEASE_AFTER_PORTS: true;
  RELEASE_COUNTS_OLDER_WRITES: true;
  RELEASE_COUNTS_UNTIL_ANSWERED: true;
  PAGE_ANSWER_AFTER_WRITEBACKS: true;
  PAGE_ANSWER_AFTER_STORES: true;
  SNAPSHOT_AT_ANSWER: true;
  UNSHARE_INVALIDATES: true;
  INVALIDATE_WAITS_FOR_FILL: true;
  MISS_AFTER_OWN_WRITES: true;
  FILL_AFTER_UPDATES: true;
  WRITEBACK_AFTER_STORES: true;
  CLASS_AT_RESPONSE: true;
  WRITEBACK_CLOSES_ENTRY: true;
  SAME_LINE_CHAIN: true;

type
  line_t: 0..LINE_COUNT-1;
  page_t: 0..1;
  way_t: 0..WAY_COUNT-1;
  walk_t: 0..WAY_COUNT;
  object_t: 0..OBJECT_COUNT-1;
  link_t: 0..OBJECT_COUNT;
  count_t: 0..OBJECT_COUNT;

  class_t: enum { PRIVATE, SHARED_RO, SHARED_WR };
  data_t: enum { UNRELATED, STALE, CARRIES };

const
  -- class of page 0 at the start, installed in the table unless shared-written
  START_CLASS: SHARED_WR;

type

  way_state_t: enum { INVALID, REQUESTED, FILLING, VALID, LEAVING };
  post_t: enum { NO_UPDATE, POST_CLEAN, POST_INVAL, POST_MARK };
  line_command_t: enum { NO_COMMAND, DOWNGRADE, INVALIDATE };
  ls_op_t: enum { LS_DIRTY, LS_CLEAN, LS_INVAL, LS_MARK };

  object_state_t: enum { FREE, OPEN, WAITING };
  fence_t: enum { IDLE, RELEASING, ACQUIRING };
  reclass_state_t: enum { R_IDLE, R_ANSWER, R_DRAIN };
  job_t: enum { J_MESSAGE, J_EVICT, J_PARITY };

  way_r: record
    state: way_state_t;
    line: line_t;
    dirty: boolean;
    sw: boolean;
    tracked: boolean;
    behind: boolean;
    discard: boolean;
    command: line_command_t;
    page_pending: boolean;
    writeback: boolean;
    post: post_t;
  end;

  object_r: record
    state: object_state_t;
    line: line_t;
    merge: boolean;
    data: data_t;
    after: link_t;
    ahead: count_t;
    release: boolean;
    acquire: boolean;
    tagged: boolean;
  end;

  wr_port_r: record
    valid: boolean;
    line: line_t;
    way: way_t;
    answer: boolean;
    data: data_t;
  end;

  st_port_r: record
    valid: boolean;
    line: line_t;
    data: data_t;
  end;

  cls_port_r: record
    valid: boolean;
    line: line_t;
    way: way_t;
    looked_up: boolean;
    sw: boolean;
  end;

  ls_port_r: record
    valid: boolean;
    way: way_t;
    op: ls_op_t;
    sw: boolean;
    answer: boolean;
    page_answer: boolean;
  end;


var
  -- L2
  way: array [way_t] of way_r;
  l2_page_command: boolean;
  l2_page_all: boolean;
  l2_page: page_t;
  l2_page_sw: boolean;

  -- west and east ports
  wr: wr_port_r;
  st: st_port_r;
  cls: cls_port_r;
  ls: ls_port_r;

  -- tracker row of the one L2 set
  tracker_dirty: array [way_t] of boolean;
  tracker_sw: array [way_t] of boolean;

  -- merge entries and outstanding writes
  object: array [object_t] of object_r;
  tail: array [line_t] of link_t;

  -- fence and walker
  fence: fence_t;
  walk: walk_t;
  commands_out: 0..WAY_COUNT;

  -- region table (one set, one way) and reclassification
  table_valid: boolean;
  table_page: page_t;
  reclass_state: reclass_state_t;
  job: job_t;
  job_page: page_t;
  job_sw: boolean;
  message_page: page_t;
  message_class: class_t;
  hold: array [page_t] of boolean;
  parity_pending: boolean;

  -- fabric
  fabric_class: array [page_t] of class_t;
  message_out: boolean;

  -- tracked store of this slice and tracked write of the other agent
  tracked_chosen: boolean;
  tracked_line: line_t;
  memory_tracked: boolean;
  release_needs: boolean;
  change_needs: boolean;
  other_chosen: boolean;
  other_line: line_t;
  acquire_needs: boolean;
  other_synced: boolean;
  parity_seen: boolean;
  messages_sent: 0..MESSAGE_LIMIT;
  stopping: boolean;


function page_of(l: line_t): page_t;
begin
  if l >= SECOND_PAGE then
    return 1;
  else
    return 0;
  endif;
end;

-- The table holds only pages that are not shared-written, and a miss reads
-- as shared-written. Private and shared read-only behave alike here.
function shared_written(p: page_t): boolean;
begin
  return !(table_valid & table_page = p);
end;

-- lines that the running page command covers
function l2_covers(l: line_t): boolean;
begin
  return l2_page_command & (l2_page_all | l2_page = page_of(l));
end;

-- lines that the running reclassification job covers
function job_covers(l: line_t): boolean;
begin
  return job = J_PARITY | job_page = page_of(l);
end;

function in_flight(l: line_t; skip: link_t): count_t;
var n: count_t;
begin
  n := 0;
  for o: object_t do
    if o != skip & object[o].state != FREE then
      if object[o].line = l then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function open_entry(l: line_t): link_t;
begin
  for o: object_t do
    if object[o].state = OPEN then
      if object[o].line = l then
        return o;
      endif;
    endif;
  endfor;
  return OBJECT_COUNT;
end;

function free_object(): link_t;
begin
  for o: object_t do
    if object[o].state = FREE then
      return o;
    endif;
  endfor;
  return OBJECT_COUNT;
end;

function kind_count(merge: boolean): count_t;
var n: count_t;
begin
  n := 0;
  for o: object_t do
    if object[o].state != FREE then
      if object[o].merge = merge then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function any_object(): boolean;
begin
  return exists o: object_t do object[o].state != FREE endexists;
end;

-- a slice copy of line l that a load can still read
function readable(w: way_t; l: line_t): boolean;
begin
  if way[w].state = VALID then
    return way[w].line = l;
  elsif way[w].state = FILLING then
    return way[w].line = l & !way[w].discard;
  else
    return false;
  endif;
end;

function resident(l: line_t): boolean;
begin
  return exists w: way_t do
    (way[w].state = REQUESTED | way[w].state = FILLING | way[w].state = VALID)
    & way[w].line = l
  endexists;
end;

function way_quiet(w: way_t): boolean;
begin
  return !way[w].writeback & way[w].post = NO_UPDATE;
end;

-- the writeback of a line waits for its earlier store-throughs
function wr_free(w: way_t): boolean;
begin
  return !wr.valid
    & (WRITEBACK_AFTER_STORES -> !(st.valid & st.line = way[w].line));
end;

function combine(a: data_t; b: data_t): data_t;
begin
  if a = CARRIES | b = CARRIES then
    return CARRIES;
  elsif a = STALE | b = STALE then
    return STALE;
  else
    return UNRELATED;
  endif;
end;

-- a pending line command stays with the way
procedure clear_way(w: way_t);
var c: line_command_t;
begin
  c := way[w].command;
  undefine way[w];
  way[w].state := INVALID;
  way[w].command := c;
  way[w].page_pending := false;
  way[w].writeback := false;
  way[w].post := NO_UPDATE;
end;

procedure free(o: object_t);
begin
  undefine object[o];
  object[o].state := FREE;
end;

-- closing gives the entry its place in the line's order
procedure close(o: object_t);
begin
  object[o].state := WAITING;
  object[o].after := tail[object[o].line];
  tail[object[o].line] := o;
end;

procedure send_ls(w: way_t; op: ls_op_t; sw: boolean; answer: boolean);
begin
  assert !ls.valid "line-state port busy";
  ls.valid := true;
  ls.way := w;
  ls.op := op;
  if op = LS_MARK then
    ls.sw := sw;
  else
    undefine ls.sw;
  endif;
  ls.answer := answer;
  ls.page_answer := false;
end;

procedure send_wr(w: way_t; answer: boolean);
begin
  assert !wr.valid "write port busy";
  wr.valid := true;
  wr.line := way[w].line;
  wr.way := w;
  wr.answer := answer;
  if way[w].tracked then
    wr.data := CARRIES;
  else
    wr.data := UNRELATED;
  endif;
  way[w].writeback := true;
end;

-- the L2 takes every command at once and works on it later
procedure take_line_command(w: way_t; c: line_command_t);
begin
  assert way[w].command = NO_COMMAND "second command for a way";
  way[w].command := c;
end;

procedure take_page_command(all: boolean; p: page_t; sw: boolean);
begin
  assert !l2_page_command "second page command";
  l2_page_command := true;
  l2_page_all := all;
  if !all then
    l2_page := p;
  endif;
  l2_page_sw := sw;
  change_needs := tracked_chosen & l2_covers(tracked_line);
  for w: way_t do
    if way[w].state = VALID | way[w].state = FILLING then
      if l2_covers(way[w].line) then
        way[w].page_pending := true;
      endif;
    endif;
  endfor;
end;

procedure snapshot();
begin
  for o: object_t do
    if object[o].state != FREE then
      if job_covers(object[o].line) then
        object[o].tagged := true;
        if object[o].state = OPEN then
          close(o);
        endif;
      endif;
    endif;
  endfor;
end;

-- hold is on, send the page command
procedure start_job(j: job_t; p: page_t; sw: boolean);
begin
  job := j;
  job_sw := sw;
  if j = J_PARITY then
    undefine job_page;
  else
    job_page := p;
  endif;
  if !SNAPSHOT_AT_ANSWER then
    snapshot();
  endif;
  take_page_command(j = J_PARITY, p, sw);
  reclass_state := R_ANSWER;
end;

-- every earlier copy of the line lacks the new tracked store
procedure choose_tracked(l: line_t);
begin
  tracked_chosen := true;
  tracked_line := l;
  memory_tracked := false;
  for o: object_t do
    if object[o].state != FREE then
      if object[o].line = l then
        object[o].data := STALE;
      endif;
    endif;
  endfor;
  if wr.valid then
    if wr.line = l then
      wr.data := STALE;
    endif;
  endif;
  if st.valid then
    if st.line = l then
      st.data := STALE;
    endif;
  endif;
end;


startstate
begin
  for w: way_t do
    undefine way[w];
    way[w].command := NO_COMMAND;
    clear_way(w);
    tracker_dirty[w] := false;
    tracker_sw[w] := false;
  endfor;
  l2_page_command := false;
  undefine l2_page_all;
  undefine l2_page;
  undefine l2_page_sw;

  undefine wr;
  wr.valid := false;
  undefine st;
  st.valid := false;
  undefine cls;
  cls.valid := false;
  undefine ls;
  ls.valid := false;

  for o: object_t do
    free(o);
  endfor;
  for l: line_t do
    tail[l] := OBJECT_COUNT;
  endfor;

  fence := IDLE;
  walk := 0;
  commands_out := 0;

  if START_CLASS = SHARED_WR then
    table_valid := false;
    undefine table_page;
  else
    table_valid := true;
    table_page := 0;
  endif;
  reclass_state := R_IDLE;
  undefine job;
  undefine job_page;
  undefine job_sw;
  undefine message_page;
  undefine message_class;
  for p: page_t do
    hold[p] := false;
    fabric_class[p] := SHARED_WR;
  endfor;
  fabric_class[0] := START_CLASS;
  parity_pending := false;
  message_out := false;

  tracked_chosen := false;
  undefine tracked_line;
  memory_tracked := true;
  release_needs := false;
  change_needs := false;
  other_chosen := false;
  undefine other_line;
  acquire_needs := false;
  other_synced := false;
  parity_seen := false;
  messages_sent := 0;
  stopping := false;
end;


---------------------------------------------------------------- L2

-- store, written through or left dirty
ruleset w: way_t; tracked: boolean; through: boolean do
  rule "L2 store"
    !stopping & way[w].state = VALID & way_quiet(w)
    & fabric_class[page_of(way[w].line)] != SHARED_RO
    & (!tracked | (TRACK_STORE & !tracked_chosen))
    & (through -> (way[w].sw & !st.valid))
    & (!through -> (way[w].dirty | !ls.valid))
  ==>
  var l: line_t;
  begin
    l := way[w].line;
    if tracked then
      choose_tracked(l);
      way[w].tracked := true;
    endif;

    if through then
      st.valid := true;
      st.line := l;
      if tracked then
        st.data := CARRIES;
      else
        st.data := UNRELATED;
      endif;
    elsif !way[w].dirty then
      send_ls(w, LS_DIRTY, false, false);
      way[w].dirty := true;
    endif;
  endrule;
endruleset;

-- eviction: writeback first, INVAL once it is accepted
ruleset w: way_t do
  rule "L2 evict"
    !stopping & way[w].state = VALID & way_quiet(w)
    & (way[w].dirty -> wr_free(w))
    & (!way[w].dirty -> !ls.valid)
  ==>
  begin
    way[w].page_pending := false;
    if way[w].dirty then
      send_wr(w, false);
      way[w].state := LEAVING;
      way[w].post := POST_INVAL;
      undefine way[w].dirty;
      undefine way[w].tracked;
      undefine way[w].behind;
      undefine way[w].discard;
    else
      send_ls(w, LS_INVAL, false, false);
      clear_way(w);
    endif;
  endrule;
endruleset;

-- miss, into a free way or over a clean one
ruleset l: line_t; w: way_t do
  rule "L2 miss"
    !stopping & !cls.valid & !resident(l)
    & (way[w].state = INVALID
       | (way[w].state = VALID & !way[w].dirty & way_quiet(w)
          & !way[w].page_pending))
    & (FILL_AFTER_UPDATES -> !(ls.valid & !ls.page_answer & ls.way = w))
    & (MISS_AFTER_OWN_WRITES ->
         (!(wr.valid & wr.line = l) & !(st.valid & st.line = l)
          & !exists v: way_t do way[v].state = LEAVING & way[v].line = l endexists))
  ==>
  begin
    clear_way(w);
    way[w].state := REQUESTED;
    way[w].line := l;
    way[w].discard := false;
    cls.valid := true;
    cls.line := l;
    cls.way := w;
    cls.looked_up := false;
  endrule;
endruleset;

ruleset w: way_t do
  rule "L2 fill arrives"
    way[w].state = FILLING
    & ((way[w].discard & way[w].command = INVALIDATE) -> !ls.valid)
  ==>
  begin
    if way[w].discard then
      if way[w].command = INVALIDATE then
        send_ls(w, LS_INVAL, false, true);
        way[w].command := NO_COMMAND;
      endif;
      clear_way(w);
    else
      way[w].state := VALID;
      way[w].dirty := false;
    endif;
  endrule;
endruleset;

ruleset w: way_t do
  rule "L2 downgrade"
    way[w].command = DOWNGRADE
    & ((way[w].state = VALID & way_quiet(w) & way[w].dirty & wr_free(w))
       | (((way[w].state = VALID & way_quiet(w) & !way[w].dirty)
           | way[w].state = INVALID) & !ls.valid))
  ==>
  begin
    if way[w].state = VALID & way[w].dirty then
      send_wr(w, true);
      way[w].dirty := false;
      way[w].post := POST_CLEAN;
    else
      send_ls(w, LS_CLEAN, false, true);
    endif;
    way[w].command := NO_COMMAND;
  endrule;

  rule "L2 invalidate"
    way[w].command = INVALIDATE
    & (((way[w].state = REQUESTED | way[w].state = FILLING) & !way[w].discard
        & (INVALIDATE_WAITS_FOR_FILL | !ls.valid))
       | (way[w].state = VALID & way_quiet(w) & way[w].dirty & wr_free(w))
       | (((way[w].state = VALID & way_quiet(w) & !way[w].dirty)
           | way[w].state = INVALID) & !ls.valid))
  ==>
  begin
    if way[w].state = REQUESTED | way[w].state = FILLING then
      -- the fill is dropped on arrival and answered then
      if INVALIDATE_WAITS_FOR_FILL then
        way[w].discard := true;
      else
        send_ls(w, LS_INVAL, false, true);
        way[w].command := NO_COMMAND;
      endif;
    elsif way[w].state = VALID & way[w].dirty then
      send_wr(w, true);
      way[w].state := LEAVING;
      way[w].post := POST_INVAL;
      way[w].command := NO_COMMAND;
      way[w].page_pending := false;
      undefine way[w].dirty;
      undefine way[w].tracked;
      undefine way[w].behind;
      undefine way[w].discard;
    else
      send_ls(w, LS_INVAL, false, true);
      way[w].command := NO_COMMAND;
      clear_way(w);
    endif;
  endrule;
endruleset;

-- page command, one way at a time
ruleset w: way_t do
  rule "L2 page command on a way"
    way[w].page_pending
    & ((way[w].state = VALID & way_quiet(w) & way[w].dirty & wr_free(w))
       | (((way[w].state = VALID & way_quiet(w) & !way[w].dirty)
           | way[w].state = FILLING) & !ls.valid))
  ==>
  begin
    way[w].page_pending := false;
    if way[w].state = VALID & way[w].dirty then
      send_wr(w, false);
      way[w].dirty := false;
      if l2_page_sw | !UNSHARE_INVALIDATES then
        way[w].sw := l2_page_sw;
        way[w].post := POST_MARK;
      else
        way[w].state := LEAVING;
        way[w].post := POST_INVAL;
        undefine way[w].dirty;
        undefine way[w].tracked;
        undefine way[w].behind;
        undefine way[w].discard;
      endif;
    elsif l2_page_sw | !UNSHARE_INVALIDATES then
      send_ls(w, LS_MARK, l2_page_sw, false);
      way[w].sw := l2_page_sw;
    elsif way[w].state = FILLING then
      send_ls(w, LS_INVAL, false, false);
      way[w].discard := true;
    else
      send_ls(w, LS_INVAL, false, false);
      clear_way(w);
    endif;
  endrule;
endruleset;

rule "L2 page answer"
  l2_page_command & !ls.valid
  & !exists w: way_t do way[w].page_pending endexists
  & (PAGE_ANSWER_AFTER_WRITEBACKS ->
       !exists w: way_t do
         (way[w].writeback | way[w].post != NO_UPDATE) & l2_covers(way[w].line)
       endexists)
  & (PAGE_ANSWER_AFTER_STORES -> !(st.valid & l2_covers(st.line)))
==>
begin
  ls.valid := true;
  undefine ls.way;
  undefine ls.op;
  undefine ls.sw;
  ls.answer := true;
  ls.page_answer := true;
  l2_page_command := false;
  undefine l2_page_all;
  undefine l2_page;
  undefine l2_page_sw;
end;

-- update that follows an accepted writeback
ruleset w: way_t do
  rule "L2 update after writeback"
    way[w].post != NO_UPDATE & !way[w].writeback & !ls.valid
  ==>
  begin
    switch way[w].post
    case POST_CLEAN:
      send_ls(w, LS_CLEAN, false, false);
      way[w].post := NO_UPDATE;
    case POST_INVAL:
      send_ls(w, LS_INVAL, false, false);
      clear_way(w);
    case POST_MARK:
      send_ls(w, LS_MARK, way[w].sw, false);
      way[w].post := NO_UPDATE;
    endswitch;
  endrule;
endruleset;

-- the release is raised after earlier store-throughs and updates are accepted
rule "release"
  RELEASE & !stopping & fence = IDLE
  & (RELEASE_AFTER_PORTS -> (!st.valid & !ls.valid))
==>
begin
  for o: object_t do
    if object[o].state = OPEN then
      close(o);
      object[o].release := true;
    elsif object[o].state != FREE & RELEASE_COUNTS_OLDER_WRITES then
      object[o].release := true;
    endif;
  endfor;
  fence := RELEASING;
  walk := 0;
  release_needs := tracked_chosen;
end;

rule "acquire"
  ACQUIRE & !stopping & fence = IDLE
==>
begin
  fence := ACQUIRING;
  walk := 0;
  acquire_needs := other_chosen;
end;


---------------------------------------------------------------- other agent and fabric

ruleset l: line_t do
  rule "other agent writes"
    TRACK_OTHER & !stopping & !other_chosen & fabric_class[page_of(l)] = SHARED_WR
    & !(message_out & message_page = page_of(l))
  ==>
  begin
    other_chosen := true;
    other_line := l;
    for w: way_t do
      if way[w].state = VALID | way[w].state = FILLING then
        if way[w].line = l then
          way[w].behind := true;
        endif;
      endif;
    endfor;
  endrule;
endruleset;



---------------------------------------------------------------- agent: write path and merge buffer

rule "accept writeback"
  wr.valid & kind_count(false) < WRITEBACK_COUNT
==>
var o: object_t; e: link_t; l: line_t;
begin
  l := wr.line;

  -- close the line's open entry ahead of the writeback
  e := open_entry(l);
  if e != OBJECT_COUNT & WRITEBACK_CLOSES_ENTRY then
    close(e);
  endif;

  o := free_object();
  object[o].state := WAITING;
  object[o].line := l;
  object[o].merge := false;
  object[o].data := wr.data;
  object[o].ahead := in_flight(l, o);
  object[o].after := tail[l];
  tail[l] := o;
  object[o].tagged := false;
  object[o].acquire := false;
  object[o].release := fence = RELEASING
    & (walk < WAY_COUNT | (RELEASE_COUNTS_UNTIL_ANSWERED & commands_out > 0));

  if wr.answer then
    assert commands_out > 0 "answering writeback without a command";
    commands_out := commands_out - 1;
    object[o].acquire := fence = ACQUIRING;
  endif;

  way[wr.way].writeback := false;
  undefine wr;
  wr.valid := false;
end;

rule "accept store-through"
  st.valid
  & (open_entry(st.line) != OBJECT_COUNT
     | kind_count(true) < MERGE_COUNT)
==>
var o: link_t;
begin
  o := open_entry(st.line);
  if o != OBJECT_COUNT then
    object[o].data := combine(object[o].data, st.data);
    object[o].ahead := in_flight(st.line, o);
  else
    o := free_object();
    object[o].state := OPEN;
    object[o].line := st.line;
    object[o].merge := true;
    object[o].data := st.data;
    object[o].ahead := in_flight(st.line, o);
    object[o].after := OBJECT_COUNT;
    object[o].release := false;
    object[o].acquire := false;
    object[o].tagged := false;
  endif;
  undefine st;
  st.valid := false;
end;

-- a full merge buffer closes an entry to make room
ruleset o: object_t do
  rule "close for room"
    st.valid & object[o].state = OPEN
    & open_entry(st.line) = OBJECT_COUNT
    & kind_count(true) = MERGE_COUNT
  ==>
  begin
    close(o);
  endrule;
endruleset;

-- same-line order: a write is issued after the older one's B response
ruleset o: object_t do
  rule "write issued, lands, B response"
    object[o].state = WAITING
    & (SAME_LINE_CHAIN -> object[o].after = OBJECT_COUNT)
  ==>
  var l: line_t;
  begin
    l := object[o].line;
    assert object[o].ahead = 0 "same-line writes reach memory out of acceptance order";
    if object[o].data = CARRIES then
      memory_tracked := true;
    elsif object[o].data = STALE then
      assert !memory_tracked "older data lands over the tracked store";
    endif;

    for v: object_t do
      if v != o & object[v].state != FREE then
        if object[v].line = l then
          assert object[v].ahead > 0 "order bookkeeping";
          object[v].ahead := object[v].ahead - 1;
        endif;
        if object[v].after = o then
          object[v].after := OBJECT_COUNT;
        endif;
      endif;
    endfor;
    if tail[l] = o then
      tail[l] := OBJECT_COUNT;
    endif;
    free(o);
  endrule;
endruleset;


---------------------------------------------------------------- agent: classify

-- a probe hit on an open entry closes it, so the response can wait for its B
rule "classify probe closes entry"
  cls.valid & open_entry(cls.line) != OBJECT_COUNT
==>
var e: link_t;
begin
  e := open_entry(cls.line);
  close(e);
end;

-- table read, class and the fill's tracker bits
procedure lookup(parity: boolean);
var w: way_t;
begin
  w := cls.way;
  if parity then
    table_valid := false;
    undefine table_page;
    parity_pending := true;
    parity_seen := true;
    cls.sw := true;
  else
    cls.sw := shared_written(page_of(cls.line));
  endif;
  tracker_dirty[w] := false;
  tracker_sw[w] := cls.sw;
  cls.looked_up := true;
end;

function parity_allowed(): boolean;
begin
  return RECLASSIFY & !stopping & !parity_seen & table_valid
    & !parity_pending & reclass_state = R_IDLE;
end;

-- Variant only: the table is read before the hold and probe are checked,
-- and the response carries that class.
ruleset parity: boolean do
  rule "classify lookup ahead of the hold"
    !CLASS_AT_RESPONSE & cls.valid & !cls.looked_up
    & (parity -> parity_allowed())
  ==>
  begin
    lookup(parity);
  endrule;
endruleset;

ruleset parity: boolean do
  rule "classify response"
    cls.valid & !hold[page_of(cls.line)] & in_flight(cls.line, OBJECT_COUNT) = 0
    & (CLASS_AT_RESPONSE -> (parity -> parity_allowed()))
    & (!CLASS_AT_RESPONSE -> (cls.looked_up & !parity))
  ==>
  var w: way_t; l: line_t;
  begin
    l := cls.line;
    w := cls.way;
    if CLASS_AT_RESPONSE then
      lookup(parity);
    endif;

    -- fill read
    if tracked_chosen & tracked_line = l then
      assert memory_tracked "fill reads memory older than this slice's own store";
    endif;
    assert way[w].state = REQUESTED "classify response for no request";
    way[w].state := FILLING;
    way[w].sw := cls.sw;
    way[w].tracked := tracked_chosen & tracked_line = l & memory_tracked;
    way[w].behind := false;

    undefine cls;
    cls.valid := false;
  endrule;
endruleset;


---------------------------------------------------------------- agent: line-state updates

rule "line-state update"
  ls.valid
==>
var w: way_t;
begin
  if ls.page_answer then
    assert reclass_state = R_ANSWER "page answer without a page command";
    if SNAPSHOT_AT_ANSWER then
      snapshot();
    endif;
    reclass_state := R_DRAIN;
  else
    w := ls.way;
    if ls.answer then
      assert commands_out > 0 "line answer without a command";
      assert ls.op = LS_CLEAN | ls.op = LS_INVAL "answer with a wrong operation";
      commands_out := commands_out - 1;
    endif;
    switch ls.op
    case LS_DIRTY:
      tracker_dirty[w] := true;
    case LS_CLEAN:
      tracker_dirty[w] := false;
    case LS_INVAL:
      tracker_dirty[w] := false;
      tracker_sw[w] := false;
    case LS_MARK:
      tracker_dirty[w] := false;
      tracker_sw[w] := ls.sw;
    endswitch;
  endif;
  undefine ls;
  ls.valid := false;
end;


---------------------------------------------------------------- agent: walker and fence

rule "walk"
  fence != IDLE & walk < WAY_COUNT
==>
begin
  if fence = RELEASING & tracker_dirty[walk] & tracker_sw[walk] then
    take_line_command(walk, DOWNGRADE);
    commands_out := commands_out + 1;
  elsif fence = ACQUIRING & tracker_sw[walk] then
    take_line_command(walk, INVALIDATE);
    commands_out := commands_out + 1;
  endif;
  walk := walk + 1;
end;

rule "release done"
  fence = RELEASING & walk = WAY_COUNT & commands_out = 0
  & !exists o: object_t do object[o].state != FREE & object[o].release endexists
==>
var p: page_t;
begin
  if release_needs then
    p := page_of(tracked_line);
    if shared_written(p) & !hold[p] & !parity_pending then
      assert memory_tracked "release done before this slice's store reached memory";
    endif;
  endif;
  release_needs := false;
  fence := IDLE;
  walk := 0;
end;

rule "acquire done"
  fence = ACQUIRING & walk = WAY_COUNT & commands_out = 0
  & !exists o: object_t do object[o].state != FREE & object[o].acquire endexists
==>
begin
  if acquire_needs then
    other_synced := true;
  endif;
  acquire_needs := false;
  fence := IDLE;
  walk := 0;
end;


---------------------------------------------------------------- agent: reclassification

-- one message at a time, taken when the unit is free
ruleset p: page_t; c: class_t do
  rule "reclassification message"
    RECLASSIFY & !stopping & !message_out & messages_sent < MESSAGE_LIMIT & reclass_state = R_IDLE & !parity_pending
    & c != fabric_class[p]
  ==>
  begin
    fabric_class[p] := c;
    messages_sent := messages_sent + 1;
    message_out := true;
    message_page := p;
    message_class := c;
    hold[p] := true;

    -- a full set evicts its way toward shared-written first
    if c != SHARED_WR & table_valid & table_page != p then
      hold[table_page] := true;
      start_job(J_EVICT, table_page, true);
    else
      start_job(J_MESSAGE, p, c = SHARED_WR);
    endif;
  endrule;
endruleset;

rule "start parity removal"
  parity_pending & reclass_state = R_IDLE
==>
begin
  parity_pending := false;
  for p: page_t do
    hold[p] := true;
  endfor;
  start_job(J_PARITY, 0, true);
end;


rule "reclassification step done"
  reclass_state = R_DRAIN
  & !exists o: object_t do object[o].state != FREE & object[o].tagged endexists
==>
var p: page_t;
begin
  switch job
  case J_EVICT:
    if table_valid & table_page = job_page then
      table_valid := false;
      undefine table_page;
        endif;
    hold[job_page] := false;
    change_needs := false;
    start_job(J_MESSAGE, message_page, message_class = SHARED_WR);

  case J_PARITY:
    for q: page_t do
      hold[q] := false;
    endfor;
    change_needs := false;
    undefine job;
    undefine job_sw;
    reclass_state := R_IDLE;

  case J_MESSAGE:
    p := message_page;
    if message_class = SHARED_WR then
      if table_valid & table_page = p then
        table_valid := false;
        undefine table_page;
            endif;
    else
      assert !table_valid | table_page = p "region table way taken";
      table_valid := true;
      table_page := p;
    endif;

    -- acknowledge
    if change_needs & message_class != PRIVATE then
      assert memory_tracked "change acknowledged before the page's writebacks drained";
    endif;
    if message_class != SHARED_WR & other_chosen then
      if page_of(other_line) = p then
        other_synced := true;
      endif;
    endif;
    change_needs := false;
    hold[p] := false;
    message_out := false;
    undefine job;
    undefine job_page;
    undefine job_sw;
    undefine message_page;
    undefine message_class;
    reclass_state := R_IDLE;
  endswitch;
end;


---------------------------------------------------------------- properties

invariant "no stale line after a synchronization"
  other_synced ->
    forall w: way_t do
      readable(w, other_line) -> !way[w].behind
    endforall;

-- every readable line of a settled shared-written page is marked in the tracker
invariant "shared-written lines are marked"
  forall w: way_t do
    (way[w].state = VALID | (way[w].state = FILLING & !way[w].discard))
    ->
    (shared_written(page_of(way[w].line))
     & !hold[page_of(way[w].line)] & !parity_pending
     -> tracker_sw[w])
  endforall;

-- Deadlock check: once the L2 and the fabric stop adding work, everything in
-- flight must drain. A state with no rule left that is not quiet is reported
-- as a deadlock. Open merge entries may stay open until the next release.
function quiet(): boolean;
begin
  return fence = IDLE & reclass_state = R_IDLE & !message_out & !parity_pending
    & !wr.valid & !st.valid & !cls.valid & !ls.valid
    & forall o: object_t do object[o].state = FREE | object[o].state = OPEN endforall
    & forall w: way_t do
        way[w].state != REQUESTED & way[w].state != FILLING
        & way[w].state != LEAVING & way[w].command = NO_COMMAND
      endforall;
end;

rule "stop new work"
  !stopping
==>
begin
  stopping := true;
end;

rule "drained"
  stopping & quiet()
==>
begin
end;
