-- Punata-RCA pipeline model: one tracker bank with its walker, and the merge buffer with its drain

const
  -- Scope of one run. The makefile runs the two parts separately.
  TRACKER_PART: true;
  MERGE_PART: false;

  -- tracker bank
  ROW_COUNT: 2;
  WAY_COUNT: 2;
  QUEUE_DEPTH: 2;
  WALK_BOUND: 2 * ROW_COUNT + ROW_COUNT * (WAY_COUNT - 1) + 2;

  -- merge buffer, one line of two halves, and a bounded number of transfers
  ENTRY_COUNT: 2;
  SLOT_COUNT: 3;
  TRANSFER_LIMIT: 4;
  STOP_BOUND: 12;

  -- Rules of the specification. Each can be set false to replay the
  -- counterexample that the rule removes.
  UPDATE_FORWARDING: true;
  WALKER_FORWARDING: true;
  WALKER_SHARES_BANK: true;
  WALK_AFTER_UPDATES: true;
  LS_READY_MARGIN: true;
  INSTALL_LEAVES_ROOM: true;
  INSTALL_FIRST: true;
  L2_SAME_WAY_RULE: true;

  DRAIN_READ_GAP: 2;
  STORE_WAITS_AT_FIRST_STAGE: true;
  WRITEBACK_WAITS_FOR_STORES: true;
  WRITEBACK_CLOSES_ENTRY: true;
  LATE_STORE_OPENS_CLOSED: true;
  RELEASE_WAITS_FOR_STAGES: true;
  SAME_LINE_CHAIN: true;
  ALLOCATE_CLEARS_VALID: true;

type
  row_t: 0..ROW_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  next_row_t: 0..ROW_COUNT;
  queue_count_t: 0..QUEUE_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH-1;
  op_t: enum { OP_DIRTY, OP_CLEAN, OP_INVAL, OP_MARK_SET };
  fence_t: enum { IDLE, WAITING, WALKING };

  bits_r: record
    dirty: boolean;
    sw: boolean;
  end;
  row_bits_t: array [way_t] of bits_r;

  update_r: record
    valid: boolean;
    row: row_t;
    way: way_t;
    op: op_t;
    before: boolean;
  end;

  stage_r: record
    valid: boolean;
    walk: boolean;
    row: row_t;
    way: way_t;
    op: op_t;
    data: row_bits_t;
    before: boolean;
  end;

  write_r: record
    valid: boolean;
    row: row_t;
    data: row_bits_t;
    before: boolean;
  end;

  cell_r: record
    need: boolean;
    touched: boolean;
    qualified: boolean;
    commanded: boolean;
  end;

  half_t: 0..1;
  entry_t: 0..ENTRY_COUNT-1;
  entry_link_t: 0..ENTRY_COUNT;
  slot_t: 0..SLOT_COUNT-1;
  slot_link_t: 0..SLOT_COUNT;
  stamp_t: 0..TRANSFER_LIMIT;
  value_t: 0..TRANSFER_LIMIT + 1;
  entry_state_t: enum { FREE, OPEN, CLOSED };
  half_values_t: array [half_t] of value_t;
  half_flags_t: array [half_t] of boolean;

  store_r: record
    valid: boolean;
    half: half_t;
    stamp: stamp_t;
    old_epoch: boolean;
    counted: boolean;
  end;

  writeback_r: record
    valid: boolean;
    stamp: stamp_t;
  end;

  entry_r: record
    state: entry_state_t;
    beats: half_flags_t;
    newest: stamp_t;
    old_epoch: boolean;
    counted: boolean;
    closed_for: 0..DRAIN_READ_GAP;
    slot: slot_t;
  end;

  landing_r: record
    valid: boolean;
    entry: entry_t;
    half: half_t;
    value: value_t;
    allocate: boolean;
  end;

  slot_r: record
    valid: boolean;
    merge: boolean;
    filled: boolean;
    issued: boolean;
    after: slot_link_t;
    data: half_values_t;
    mask: half_flags_t;
    old_epoch: boolean;
    counted: boolean;
  end;

  drain_r: record
    valid: boolean;
    entry: entry_t;
    half: half_t;
    second: boolean;
  end;


var
  -- tracker bank
  bank: array [row_t] of row_bits_t;
  expected: array [row_t] of row_bits_t;
  west: update_r;
  queue: array [queue_index_t] of update_r;
  queue_count: queue_count_t;
  stage: stage_r;
  write: write_r;
  update_turn: boolean;
  fence: fence_t;
  acquire: boolean;
  next_row: next_row_t;
  candidate: array [way_t] of boolean;
  candidate_row: row_t;
  walk_cycles: 0..WALK_BOUND;
  cell: array [row_t] of array [way_t] of cell_r;

  -- merge buffer
  stamp: stamp_t;
  releasing: boolean;
  st_skid: store_r;
  wr_skid: writeback_r;
  cam: store_r;
  first: writeback_r;
  entry: array [entry_t] of entry_r;
  close_order: array [entry_t] of entry_link_t;
  landing: landing_r;
  data_row: array [entry_t] of half_values_t;
  valid_row: array [entry_t] of half_flags_t;
  drain: drain_r;
  slot: array [slot_t] of slot_r;
  line_tail: slot_link_t;
  memory: half_values_t;
  reference: half_values_t;
  stopping: boolean;
  stop_cycles: 0..STOP_BOUND;


---------------------------------------------------------------- tracker bank

function apply(bits: row_bits_t; w: way_t; op: op_t): row_bits_t;
var result: row_bits_t;
begin
  result := bits;
  switch op
  case OP_DIRTY:
    result[w].dirty := true;
  case OP_CLEAN:
    result[w].dirty := false;
  case OP_INVAL:
    result[w].dirty := false;
    result[w].sw := false;
  case OP_MARK_SET:
    result[w].dirty := false;
    result[w].sw := true;
  endswitch;
  return result;
end;

function is_candidate(b: bits_r): boolean;
begin
  if acquire then
    return b.sw;
  else
    return b.dirty & b.sw;
  endif;
end;

-- A fill install acts as MARK, or as INVAL for a way that is not
-- shared-written, and agrees with a page command's MARK or INVAL of its way.
function agrees(op: op_t; install: op_t): boolean;
begin
  return op = install;
end;

function candidate_count(): 0..WAY_COUNT;
var n: 0..WAY_COUNT;
begin
  n := 0;
  for w: way_t do
    if candidate[w] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function updates_before(): boolean;
begin
  return (west.valid & west.before)
    | (exists q: queue_index_t do q < queue_count & queue[q].before endexists)
    | (stage.valid & !stage.walk & stage.before)
    | (write.valid & write.before);
end;

function pipeline_empty(): boolean;
begin
  return !west.valid & queue_count = 0 & !(stage.valid & !stage.walk) & !write.valid;
end;

procedure push(u: update_r);
begin
  assert queue_count < QUEUE_DEPTH "bank queue overflow, an update is lost";
  queue[queue_count] := u;
  queue_count := queue_count + 1;
end;

-- the effect of an update or install at its edge
procedure take_effect(r: row_t; w: way_t; op: op_t);
begin
  expected[r] := apply(expected[r], w, op);
  if fence != IDLE then
    cell[r][w].touched := true;
    if is_candidate(expected[r][w]) then
      cell[r][w].qualified := true;
    endif;
  endif;
end;

procedure clear_cells();
begin
  for r: row_t do
    for w: way_t do
      cell[r][w].need := false;
      cell[r][w].touched := false;
      cell[r][w].qualified := false;
      cell[r][w].commanded := false;
    endfor;
  endfor;
end;

-- An acquire or release taken at an edge. Updates and installs of earlier
-- edges must be seen by the walk.
ruleset start_acquire: boolean do
  rule "acquire or release"
    TRACKER_PART & fence = IDLE
  ==>
  begin
    fence := WAITING;
    acquire := start_acquire;
    for r: row_t do
      for w: way_t do
        cell[r][w].need := is_candidate(expected[r][w]);
        cell[r][w].qualified := cell[r][w].need;
        cell[r][w].touched := false;
        cell[r][w].commanded := false;
      endfor;
    endfor;
    if west.valid then
      west.before := true;
    endif;
    for q: queue_index_t do
      if q < queue_count then
        queue[q].before := true;
      endif;
    endfor;
    if stage.valid & !stage.walk then
      stage.before := true;
    endif;
    if write.valid then
      write.before := true;
    endif;
  endrule;
endruleset;

-- One clock cycle of the bank. The parameters are the inputs at the edge that
-- ends the cycle: a line-state update (offered only while l2_ls_ready is
-- high) and a fill install.
ruleset
  offer: boolean; offer_row: row_t; offer_way: way_t; offer_op: op_t;
  install: boolean; install_row: row_t; install_way: way_t; install_sw: boolean
do
  rule "tracker cycle"
    TRACKER_PART
    & (offer -> (LS_READY_MARGIN -> QUEUE_DEPTH - queue_count >= 2)
               & (!LS_READY_MARGIN -> queue_count < QUEUE_DEPTH))
    -- An install keeps two places free for the update in the west register
    -- and the one that l2_ls_ready may take at this edge.
    & (install -> (INSTALL_LEAVES_ROOM -> queue_count + (west.valid ? 1 : 0) + 2 <= QUEUE_DEPTH)
                  & queue_count < QUEUE_DEPTH)
    & (install & L2_SAME_WAY_RULE & west.valid & west.row = install_row & west.way = install_way
       -> agrees(west.op, install_sw ? OP_MARK_SET : OP_INVAL))
    & (!offer -> (offer_row = 0 & offer_way = 0 & offer_op = OP_DIRTY))
    & (!install -> (install_row = 0 & install_way = 0 & !install_sw))
  ==>
  var
    walker_wants: boolean;
    update_wants: boolean;
    base: row_bits_t;
    next_stage: stage_r;
    next_write: write_r;
    chosen: way_t;
    found: boolean;
    install_update: update_r;
  begin
    -- command out of the candidate register, lowest way first
    found := false;
    for w: way_t do
      if candidate[w] & !found then
        found := true;
        chosen := w;
      endif;
    endfor;
    if found then
      assert cell[candidate_row][chosen].qualified "command for a way that was never a candidate";
      assert !cell[candidate_row][chosen].commanded "second command for a way";
      cell[candidate_row][chosen].commanded := true;
      candidate[chosen] := false;
    endif;

    -- read data register with forwarding from the write on the bank input
    undefine next_write;
    next_write.valid := false;
    if stage.valid then
      base := stage.data;
      if write.valid & write.row = stage.row then
        if (stage.walk & WALKER_FORWARDING) | (!stage.walk & UPDATE_FORWARDING) then
          base := write.data;
        endif;
      endif;
      if stage.walk then
        assert candidate_count() = 0 "candidate register overrun";
        candidate_row := stage.row;
        for w: way_t do
          candidate[w] := is_candidate(base[w]);
        endfor;
      else
        next_write.valid := true;
        next_write.row := stage.row;
        next_write.data := apply(base, stage.way, stage.op);
        next_write.before := stage.before;
      endif;
    endif;

    -- bank access: the write of stage 5 first, then an update read or a walker read
    -- The walker reads its next row only when the candidate register will be
    -- empty as the row's data arrives, which one candidate issuing per cycle
    -- allows when at most one is left at the end of this cycle.
    walker_wants := fence = WALKING & next_row < ROW_COUNT & candidate_count() <= 1;
    update_wants := queue_count > 0;
    undefine next_stage;
    next_stage.valid := false;
    if write.valid then
      update_turn := true;
    elsif update_wants
          & (!walker_wants | !WALKER_SHARES_BANK | !update_turn) then
      next_stage.valid := true;
      next_stage.walk := false;
      next_stage.row := queue[0].row;
      next_stage.way := queue[0].way;
      next_stage.op := queue[0].op;
      next_stage.before := queue[0].before;
      next_stage.data := bank[queue[0].row];
      for q: queue_index_t do
        if q + 1 < queue_count then
          queue[q] := queue[q + 1];
        endif;
      endfor;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
      update_turn := true;
    elsif walker_wants then
      next_stage.valid := true;
      next_stage.walk := true;
      next_stage.row := next_row;
      next_stage.data := bank[next_row];
      next_row := next_row + 1;
      update_turn := false;
    else
      update_turn := false;
    endif;

    if write.valid then
      bank[write.row] := write.data;
    endif;
    stage := next_stage;
    write := next_write;

    -- queue inputs of this edge
    undefine install_update;
    install_update.valid := false;
    if install then
      install_update.valid := true;
      install_update.row := install_row;
      install_update.way := install_way;
      install_update.op := install_sw ? OP_MARK_SET : OP_INVAL;
      install_update.before := false;
    endif;
    if INSTALL_FIRST then
      if install then
        push(install_update);
      endif;
      if west.valid then
        push(west);
      endif;
    else
      if west.valid then
        push(west);
      endif;
      if install then
        push(install_update);
      endif;
    endif;

    -- effects of this edge, the install ahead of the update
    if install then
      take_effect(install_row, install_way, install_update.op);
    endif;
    undefine west;
    west.valid := false;
    if offer then
      west.valid := true;
      west.row := offer_row;
      west.way := offer_way;
      west.op := offer_op;
      west.before := false;
      take_effect(offer_row, offer_way, offer_op);
    endif;

    -- walk start and end
    if fence = WAITING & (!WALK_AFTER_UPDATES | !updates_before()) then
      fence := WALKING;
      next_row := 0;
      walk_cycles := 0;
    elsif fence = WALKING then
      if next_row = ROW_COUNT & !(stage.valid & stage.walk) & candidate_count() = 0 then
        for r: row_t do
          for w: way_t do
            assert !cell[r][w].need | cell[r][w].touched | cell[r][w].commanded
              "walk ended without a command for a candidate";
          endfor;
        endfor;
        fence := IDLE;
        undefine acquire;
        clear_cells();
        next_row := 0;
        undefine candidate_row;
        walk_cycles := 0;
      else
        assert walk_cycles < WALK_BOUND "walk runs past its bound";
        walk_cycles := walk_cycles + 1;
      endif;
    endif;
  endrule;
endruleset;

invariant "tracker bank holds every update"
  TRACKER_PART & pipeline_empty() -> bank = expected;


---------------------------------------------------------------- merge buffer

function older(a: stamp_t; b: stamp_t): boolean;
begin
  return a < b;
end;

function value_of(s: stamp_t): value_t;
begin
  return s + 1;
end;

function open_entry(): entry_link_t;
begin
  for e: entry_t do
    if entry[e].state = OPEN then
      return e;
    endif;
  endfor;
  return ENTRY_COUNT;
end;

function free_entry(): entry_link_t;
begin
  for e: entry_t do
    if entry[e].state = FREE then
      return e;
    endif;
  endfor;
  return ENTRY_COUNT;
end;

function free_slot_count(): 0..SLOT_COUNT;
var n: 0..SLOT_COUNT;
begin
  n := 0;
  for s: slot_t do
    if !slot[s].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_slot(): slot_link_t;
begin
  for s: slot_t do
    if !slot[s].valid then
      return s;
    endif;
  endfor;
  return SLOT_COUNT;
end;

function order_count(): 0..ENTRY_COUNT;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: entry_t do
    if close_order[e] != ENTRY_COUNT then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure take_slot(merge: boolean; old_epoch: boolean; counted: boolean; var s: slot_link_t);
begin
  s := free_slot();
  assert s != SLOT_COUNT "no free slot";
  slot[s].valid := true;
  slot[s].merge := merge;
  slot[s].filled := !merge;
  slot[s].issued := false;
  slot[s].after := line_tail;
  slot[s].old_epoch := old_epoch;
  slot[s].counted := counted;
  line_tail := s;
end;

-- A close stops merges from the next cycle on and takes the entry's slot.
procedure close(e: entry_t);
var s: slot_link_t; n: 0..ENTRY_COUNT;
begin
  take_slot(true, entry[e].old_epoch, entry[e].counted, s);
  entry[e].state := CLOSED;
  entry[e].closed_for := 0;
  entry[e].slot := s;
  n := order_count();
  close_order[n] := e;
end;

procedure free_entry_state(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
  for i: entry_t do
    if i + 1 < ENTRY_COUNT then
      close_order[i] := close_order[i + 1];
    endif;
  endfor;
  close_order[ENTRY_COUNT - 1] := ENTRY_COUNT;
end;

function counted_anywhere(): boolean;
begin
  return (st_skid.valid & st_skid.counted) | (cam.valid & cam.counted)
    | (exists e: entry_t do entry[e].state != FREE & entry[e].counted endexists)
    | (exists s: slot_t do slot[s].valid & slot[s].counted endexists);
end;

-- the release's own condition: no entry or slot of the closed epoch
function old_epoch_left(): boolean;
begin
  return (exists e: entry_t do entry[e].state != FREE & entry[e].old_epoch endexists)
    | (exists s: slot_t do slot[s].valid & slot[s].old_epoch endexists)
    | (RELEASE_WAITS_FOR_STAGES
       & ((st_skid.valid & st_skid.old_epoch) | (cam.valid & cam.old_epoch)));
end;

-- a slot whose issue or B response moves the line on
function slot_can_move(s: slot_t): boolean;
begin
  return slot[s].valid & slot[s].filled
    & (slot[s].issued | slot[s].after = SLOT_COUNT | !SAME_LINE_CHAIN);
end;

function merge_idle(): boolean;
begin
  return !st_skid.valid & !wr_skid.valid & !cam.valid & !first.valid & !landing.valid
    & !drain.valid & open_entry() = ENTRY_COUNT
    & (forall e: entry_t do entry[e].state = FREE endforall)
    & (forall s: slot_t do !slot[s].valid endforall);
end;

-- One clock cycle of the merge buffer and its drain. The parameters are the
-- inputs at the edge that ends the cycle and the freedom of everything
-- outside: transfers offered, skid buffers that move on or wait, east
-- arbitration, B responses, closes for room and the end of a release's walk.
ruleset
  store: boolean; store_half: half_t; writeback: boolean;
  store_moves: boolean; writeback_moves: boolean;
  grant: boolean; fabric: boolean; fabric_slot: slot_t; fabric_response: boolean
do
  rule "merge cycle"
    MERGE_PART
    & (store -> !stopping & !st_skid.valid & stamp < TRANSFER_LIMIT)
    & (!store -> store_half = 0)
    & (writeback -> !stopping & !wr_skid.valid
                    & stamp + (store ? 1 : 0) < TRANSFER_LIMIT)
    & !(store_moves & !st_skid.valid)
    & !(writeback_moves & !wr_skid.valid)
    & (fabric -> slot[fabric_slot].valid & slot[fabric_slot].filled
                 & slot[fabric_slot].issued = fabric_response)
    & (!fabric -> (fabric_slot = 0 & !fabric_response))
    -- after the stop, the skid buffers, east arbitration and the fabric move on
    & (stopping -> (st_skid.valid -> store_moves) & (wr_skid.valid -> writeback_moves) & grant
                   & ((exists t: slot_t do slot_can_move(t) endexists)
                      -> (fabric & slot_can_move(fabric_slot))))
  ==>
  var
    e: entry_link_t;
    s: slot_link_t;
    blocked: boolean;
    next_cam: store_r;
    next_first: writeback_r;
    next_landing: landing_r;
    next_drain: drain_r;
    read_value: value_t;
    head: entry_link_t;
    open_at_start: entry_link_t;
    issue: slot_link_t;
    response: slot_link_t;
    waits: boolean;
    closes: boolean;
  begin
    issue := SLOT_COUNT;
    response := SLOT_COUNT;
    if fabric then
      if fabric_response then
        response := fabric_slot;
      else
        issue := fabric_slot;
      endif;
    endif;

    for x: entry_t do
      if entry[x].state = CLOSED & entry[x].closed_for < DRAIN_READ_GAP then
        entry[x].closed_for := entry[x].closed_for + 1;
      endif;
    endfor;

    -- B response: the write lands and frees its slot
    if response != SLOT_COUNT then
      for h: half_t do
        if slot[response].mask[h] then
          memory[h] := slot[response].data[h];
        endif;
      endfor;
      for t: slot_t do
        if slot[t].valid & slot[t].after = response then
          slot[t].after := SLOT_COUNT;
        endif;
      endfor;
      if line_tail = response then
        line_tail := SLOT_COUNT;
      endif;
      undefine slot[response];
      slot[response].valid := false;
    endif;

    -- AW, only after the older write of the line has its B response
    if issue != SLOT_COUNT then
      if SAME_LINE_CHAIN then
        if slot[issue].after = SLOT_COUNT then
          assert !exists t: slot_t do slot[t].valid & slot[t].issued endexists
            "two writes of one line outstanding on the fabric";
          slot[issue].issued := true;
        endif;
      else
        assert !exists t: slot_t do slot[t].valid & slot[t].issued endexists
          "two writes of one line outstanding on the fabric";
        slot[issue].issued := true;
      endif;
    endif;

    -- drain: second row read, or the head entry's first row read
    undefine next_drain;
    next_drain.valid := false;
    if drain.valid then
      e := drain.entry;
      s := entry[e].slot;
      read_value := data_row[e][drain.half];
      slot[s].data[drain.half] := read_value;
      slot[s].mask[drain.half] := valid_row[e][drain.half];
      slot[s].filled := true;
      free_entry_state(e);
    else
      head := close_order[0];
      if head != ENTRY_COUNT & grant then
        if entry[head].closed_for >= DRAIN_READ_GAP
           & slot[entry[head].slot].after = SLOT_COUNT then
          s := entry[head].slot;
          undefine slot[s].data;
          for h: half_t do
            slot[s].mask[h] := false;
          endfor;
          if entry[head].beats[0] then
            slot[s].data[0] := data_row[head][0];
            slot[s].mask[0] := valid_row[head][0];
            if entry[head].beats[1] then
              next_drain.valid := true;
              next_drain.entry := head;
              next_drain.half := 1;
            endif;
          else
            slot[s].data[1] := data_row[head][1];
            slot[s].mask[1] := valid_row[head][1];
          endif;
          if !next_drain.valid then
            slot[s].filled := true;
            free_entry_state(head);
          endif;
        endif;
      endif;
    endif;
    drain := next_drain;

    -- masked writes of the row presented last cycle land at this edge
    if landing.valid then
      if landing.allocate & ALLOCATE_CLEARS_VALID then
        for h: half_t do
          valid_row[landing.entry][h] := false;
        endfor;
      endif;
      data_row[landing.entry][landing.half] := landing.value;
      valid_row[landing.entry][landing.half] := true;
    endif;

    -- Both the writeback's first stage and the store CAM act on the entries as
    -- they were at the start of the cycle.
    open_at_start := open_entry();

    -- writeback first stage: close the open entry of its line, then take a slot
    undefine next_first;
    next_first.valid := false;
    if first.valid then
      e := open_at_start;
      waits := WRITEBACK_WAITS_FOR_STORES
        & ((st_skid.valid & older(st_skid.stamp, first.stamp))
           | (cam.valid & older(cam.stamp, first.stamp)));
      closes := e != ENTRY_COUNT & WRITEBACK_CLOSES_ENTRY & older(entry[e].newest, first.stamp);
      if waits | free_slot_count() < (closes ? 2 : 1) then
        next_first := first;
      else
        if closes then
          close(e);
        endif;
        take_slot(false, false, false, s);
        slot[s].data[0] := value_of(first.stamp);
        slot[s].data[1] := value_of(first.stamp);
        slot[s].mask[0] := true;
        slot[s].mask[1] := true;
      endif;
    endif;

    -- store CAM stage: merge, allocate or wait
    undefine next_landing;
    next_landing.valid := false;
    undefine next_cam;
    next_cam.valid := false;
    if cam.valid then
      blocked := (wr_skid.valid & older(wr_skid.stamp, cam.stamp))
        | (STORE_WAITS_AT_FIRST_STAGE & first.valid & older(first.stamp, cam.stamp));
      e := open_at_start;
      if !blocked & e != ENTRY_COUNT then
        entry[e].beats[cam.half] := true;
        entry[e].newest := cam.stamp;
        entry[e].counted := entry[e].counted | cam.counted;
        next_landing.valid := true;
        next_landing.entry := e;
        next_landing.half := cam.half;
        next_landing.value := value_of(cam.stamp);
        next_landing.allocate := false;
      elsif !blocked & e = ENTRY_COUNT & free_entry() != ENTRY_COUNT
            & (!(LATE_STORE_OPENS_CLOSED & cam.old_epoch) | free_slot_count() >= 1) then
        e := free_entry();
        entry[e].state := OPEN;
        for h: half_t do
          entry[e].beats[h] := false;
        endfor;
        entry[e].beats[cam.half] := true;
        entry[e].newest := cam.stamp;
        entry[e].old_epoch := cam.old_epoch & LATE_STORE_OPENS_CLOSED;
        entry[e].counted := cam.counted;
        undefine entry[e].closed_for;
        undefine entry[e].slot;
        next_landing.valid := true;
        next_landing.entry := e;
        next_landing.half := cam.half;
        next_landing.value := value_of(cam.stamp);
        next_landing.allocate := true;
        if LATE_STORE_OPENS_CLOSED & cam.old_epoch then
          close(e);
        endif;
      else
        next_cam := cam;
      endif;
    endif;
    landing := next_landing;

    -- the release closes the open entry of the closing epoch
    if releasing then
      e := open_entry();
      if e != ENTRY_COUNT then
        if entry[e].old_epoch & free_slot_count() >= 1 then
          close(e);
        endif;
      endif;
    endif;

    -- skid buffers move on
    if store_moves & !next_cam.valid then
      next_cam := st_skid;
      undefine st_skid;
      st_skid.valid := false;
    endif;
    cam := next_cam;
    if writeback_moves & !next_first.valid then
      next_first := wr_skid;
      undefine wr_skid;
      wr_skid.valid := false;
    endif;
    first := next_first;

    -- transfers accepted at this edge, the store first
    if store then
      st_skid.valid := true;
      st_skid.half := store_half;
      st_skid.stamp := stamp;
      st_skid.old_epoch := false;
      st_skid.counted := false;
      reference[store_half] := value_of(stamp);
      stamp := stamp + 1;
    endif;
    if writeback then
      wr_skid.valid := true;
      wr_skid.stamp := stamp;
      reference[0] := value_of(stamp);
      reference[1] := value_of(stamp);
      stamp := stamp + 1;
    endif;

    -- after the stop every write must leave within the bound
    if stopping & !merge_idle() then
      assert stop_cycles < STOP_BOUND "work left in the merge buffer after the stop";
      stop_cycles := stop_cycles + 1;
    endif;
  endrule;
endruleset;

-- A release taken at an edge marks what was accepted before it. Its open
-- entry is closed from the next cycle on.
procedure mark_release();
begin
  releasing := true;
  if st_skid.valid then
    st_skid.old_epoch := true;
    st_skid.counted := true;
  endif;
  if cam.valid then
    cam.old_epoch := true;
    cam.counted := true;
  endif;
  for x: entry_t do
    if entry[x].state != FREE then
      entry[x].old_epoch := true;
      entry[x].counted := true;
    endif;
  endfor;
  for t: slot_t do
    if slot[t].valid then
      slot[t].old_epoch := true;
      slot[t].counted := slot[t].merge;
    endif;
  endfor;
end;

rule "release"
  MERGE_PART & !stopping & !releasing
==>
begin
  mark_release();
end;

-- The walk and the commands of the release have ended at some time. Done
-- when nothing of the closed epoch is left.
rule "release done"
  MERGE_PART & releasing & !old_epoch_left()
==>
begin
  assert !counted_anywhere() "release done before a store accepted ahead of it has its B response";
  releasing := false;
end;

-- a full merge buffer closes its oldest open entry
rule "close for room"
  MERGE_PART & open_entry() != ENTRY_COUNT & free_slot_count() >= 1
  & free_entry() = ENTRY_COUNT
==>
begin
  close(open_entry());
end;

-- The L2 and the fabric stop adding work. The stop closes the open entry, as
-- a release would, and the writes in flight must then drain.
rule "merge stop"
  MERGE_PART & !stopping & !releasing
==>
begin
  stopping := true;
  stop_cycles := 0;
  mark_release();
end;

rule "merge drained"
  MERGE_PART & stopping & merge_idle()
==>
begin
  for h: half_t do
    assert memory[h] = reference[h] "memory differs from the writes in acceptance order";
  endfor;
end;


---------------------------------------------------------------- start

startstate
begin
  for r: row_t do
    for w: way_t do
      bank[r][w].dirty := false;
      bank[r][w].sw := false;
    endfor;
  endfor;
  expected := bank;
  undefine west;
  west.valid := false;
  for q: queue_index_t do
    undefine queue[q];
  endfor;
  queue_count := 0;
  undefine stage;
  stage.valid := false;
  undefine write;
  write.valid := false;
  update_turn := false;
  fence := IDLE;
  undefine acquire;
  next_row := 0;
  for w: way_t do
    candidate[w] := false;
  endfor;
  undefine candidate_row;
  walk_cycles := 0;
  clear_cells();

  stamp := 0;
  releasing := false;
  undefine st_skid;
  st_skid.valid := false;
  undefine wr_skid;
  wr_skid.valid := false;
  undefine cam;
  cam.valid := false;
  undefine first;
  first.valid := false;
  for e: entry_t do
    undefine entry[e];
    entry[e].state := FREE;
    close_order[e] := ENTRY_COUNT;
    for h: half_t do
      data_row[e][h] := 0;
      valid_row[e][h] := false;
    endfor;
  endfor;
  undefine landing;
  landing.valid := false;
  undefine drain;
  drain.valid := false;
  for s: slot_t do
    undefine slot[s];
    slot[s].valid := false;
  endfor;
  line_tail := SLOT_COUNT;
  for h: half_t do
    memory[h] := 0;
    reference[h] := 0;
  endfor;
  stopping := false;
  stop_cycles := 0;

  if !TRACKER_PART then
    undefine bank;
    undefine expected;
  endif;
  if !MERGE_PART then
    undefine data_row;
    undefine valid_row;
    undefine memory;
    undefine reference;
    undefine entry;
    undefine close_order;
  endif;
end;
