-- Directory and slot allocator pipeline of esp_stage, one rule per clock edge

const
  -- sizes, with the design's figure where it differs
  SLOTS : 2;
  ROWS : 2;
  SETS : 1;
  COUNT_MAX : 2;          -- reader limit, 255
  QUEUE_DEPTH : 2;        -- order queue, SLOTS
  HELD_MAX : 2;           -- rows a lane keeps unretired, 16
  PREFETCH_DEPTH : 1;     -- prefetch lane, 4

  -- events a cut-down run may switch off
  CLEAR_MARKERS : true;
  PARITY_ERRORS : true;
  POISON_EVENTS : true;

  -- A lane may hold back its retires while a row is still due to it, as long
  -- as it keeps fewer rows than its limit.
  LANE_KEEPS : false;

  -- events beside the lookup, at most one a cycle
  RETIRE_BASE : SLOTS*4 + 1;
  DELIVER : RETIRE_BASE + SLOTS;
  DELIVER_ECC : DELIVER + 1;
  ACCEPT : DELIVER + 2;
  CORRUPT_BASE : DELIVER + 3;
  EVENTS : CORRUPT_BASE + 2*SETS - 1;

  -- bypasses and stall rules
  INSERT_BYPASS : true;
  OWNER_BYPASS : true;
  REPLACE_AT_WRITE : true;
  HOLD_ON_STALL : true;
  PINNED_STALL : false;

type
  slot_t : 0..SLOTS-1;
  row_t : 0..ROWS-1;
  way_t : 0..1;
  set_t : 0..SETS-1;
  count_t : 0..COUNT_MAX;
  beat_t : 0..1;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  prefetch_count_t : 0..PREFETCH_DEPTH;

  entry_t : record
    valid : boolean;
    parity_ok : boolean;
    row : row_t;
    slot : slot_t;
  end;

  slot_state_t : record
    count : count_t;
    pending : boolean;
    resident : boolean;
    poison : boolean;
    owned : boolean;
    owner_way : way_t;
    owner_set : set_t;
    beat_written : array [beat_t] of boolean;
    issued : boolean;
    -- reference only, not in the design
    row : row_t;
    data_row : row_t;
  end;

  kind_t : enum { LOOKUP, CLEAR_MARKER };

  stage_t : record
    valid : boolean;
    kind : kind_t;
    row : row_t;
    word : array [way_t] of entry_t;
    hit : array [way_t] of boolean;
    replace : array [way_t] of boolean;
  end;

  action_t : enum { IDLE, STALL, HIT, MISS, CLEAR_DIRECTORY };

  write_t : record
    action : action_t;
    owned : boolean;
    slot : slot_t;
    way : way_t;
    set : set_t;
    row : row_t;
  end;

  insert_t : record
    valid : boolean;
    way : way_t;
    set : set_t;
    entry : entry_t;
  end;

  queue_entry_t : record
    slot : slot_t;
    row : row_t;
  end;

var
  directory : array [way_t] of array [set_t] of entry_t;
  slots : array [slot_t] of slot_state_t;
  order : array [queue_index_t] of queue_entry_t;
  order_count : queue_count_t;
  prefetch : array [0..PREFETCH_DEPTH-1] of slot_t;
  prefetch_count : prefetch_count_t;

  input_stage : stage_t;
  read_stage : stage_t;
  compare_stage : stage_t;
  last_write : insert_t;

  held : array [slot_t] of 0..HELD_MAX;

  -- An entry lost to a parity error lets its row be fetched a second time,
  -- so the second-prefetch checks stop after the first corruption.
  corrupted : boolean;
  closing : boolean;


-- Set of a row in each way. With SETS = 2 the rows differ in way 0 and
-- share way 1, with three rows the third differs in way 1.
function SetOf(way : way_t; row : row_t) : set_t;
begin
  if way = 0 then
    return row % SETS;
  else
    return (row / SETS) % SETS;
  endif;
end;

function IsFree(s : slot_t) : boolean;
begin
  return slots[s].count = 0 & !slots[s].pending;
end;

function Replaceable(e : entry_t; way : way_t; set : set_t) : boolean;
begin
  if !e.valid | !e.parity_ok then
    return true;
  endif;
  if !slots[e.slot].owned
     | slots[e.slot].owner_way != way | slots[e.slot].owner_set != set then
    return true;
  endif;
  return IsFree(e.slot);
end;

function HeldTotal() : 0..SLOTS*HELD_MAX;
var total : 0..SLOTS*HELD_MAX;
begin
  total := 0;
  for s : slot_t do
    total := total + held[s];
  endfor;
  return total;
end;

function AllRetired() : boolean;
begin
  for s : slot_t do
    if !IsFree(s) then
      return false;
    endif;
  endfor;
  return true;
end;

function ClearInFlight() : boolean;
begin
  return (input_stage.valid & input_stage.kind = CLEAR_MARKER)
       | (read_stage.valid & read_stage.kind = CLEAR_MARKER)
       | (compare_stage.valid & compare_stage.kind = CLEAR_MARKER);
end;

function CanDeliver() : boolean;
begin
  return order_count > 0 & slots[order[0].slot].resident
       & HeldTotal() < HELD_MAX;
end;

-- A row is still due to the lane while a lookup is in flight or queued
function RowDue() : boolean;
begin
  return order_count > 0
       | (input_stage.valid & input_stage.kind = LOOKUP)
       | (read_stage.valid & read_stage.kind = LOOKUP)
       | (compare_stage.valid & compare_stage.kind = LOOKUP);
end;

function RetireOk(s : slot_t) : boolean;
begin
  return held[s] > 0 & (!LANE_KEEPS | HeldTotal() = HELD_MAX | !RowDue());
end;

function EntryIntact(s : slot_t) : boolean;
var e : entry_t;
begin
  if !slots[s].owned then
    return false;
  endif;
  e := directory[slots[s].owner_way][slots[s].owner_set];
  return e.valid & e.parity_ok & e.slot = s & e.row = slots[s].row;
end;

-- A slot serves later lookups of its row only while its own entry names it.
-- A pinned or filling slot with no entry may hold the same row.
function Live(s : slot_t) : boolean;
begin
  if isundefined(slots[s].row) | slots[s].poison then
    return false;
  endif;
  return EntryIntact(s);
end;

-- Event codes: 0 none, 1 + slot * 4 + beat * 2 + error a fill beat,
-- RETIRE_BASE + slot a retire, DELIVER a row delivered clean,
-- DELIVER_ECC a row whose read finds a double error, ACCEPT the
-- arbiter taking the prefetch, CORRUPT_BASE + way * SETS + set a
-- directory entry whose parity goes bad.
function IsFill(code : 0..EVENTS) : boolean;
begin
  return code >= 1 & code < RETIRE_BASE;
end;

function FillSlot(code : 0..EVENTS) : slot_t;
begin
  return (code - 1) / 4;
end;

function FillBeat(code : 0..EVENTS) : beat_t;
begin
  return ((code - 1) / 2) % 2;
end;

function FillError(code : 0..EVENTS) : boolean;
begin
  return (code - 1) % 2 = 1;
end;

function EventOk(code : 0..EVENTS) : boolean;
var
  s : slot_t;
  e : entry_t;
begin
  if code = 0 then
    return true;
  elsif IsFill(code) then
    s := FillSlot(code);
    return slots[s].issued & !slots[s].beat_written[FillBeat(code)]
         & (POISON_EVENTS | !FillError(code));
  elsif code < DELIVER then
    return RetireOk(code - RETIRE_BASE);
  elsif code = DELIVER then
    return CanDeliver();
  elsif code = DELIVER_ECC then
    return POISON_EVENTS & CanDeliver();
  elsif code = ACCEPT then
    return prefetch_count > 0;
  else
    if corrupted | !PARITY_ERRORS then
      return false;
    endif;
    e := directory[(code - CORRUPT_BASE) / SETS][(code - CORRUPT_BASE) % SETS];
    return e.valid & e.parity_ok;
  endif;
end;

-- Index code: 0 none, 1..ROWS a lookup of row code-1, ROWS+1 a clear
-- marker. Indices behind a clear marker wait in the lane queue until the
-- clear has ended, so no lookup reads the directory across a clear.
function InputOk(code : 0..ROWS+1) : boolean;
begin
  if code = ROWS + 1 & !CLEAR_MARKERS then
    return false;
  endif;
  return code = 0 | (!ClearInFlight() & !closing);
end;

function Drained() : boolean;
begin
  return !input_stage.valid & !read_stage.valid & !compare_stage.valid
       & order_count = 0 & prefetch_count = 0 & HeldTotal() = 0
       & forall s : slot_t do !slots[s].pending endforall;
end;


-- Write stage: what the lookup in the compare register does at this edge
procedure Decide(var w : write_t);
var
  hit_way : way_t;
  has_hit : boolean;
  replace : array [way_t] of boolean;
  picked : boolean;
begin
  undefine w;
  if !compare_stage.valid then
    w.action := IDLE;
    return;
  endif;

  if compare_stage.kind = CLEAR_MARKER then
    if AllRetired() then
      w.action := CLEAR_DIRECTORY;
    else
      w.action := STALL;
    endif;
    return;
  endif;

  assert !(compare_stage.hit[0] & compare_stage.hit[1]) "row hits in both ways";
  has_hit := false;
  for way : way_t do
    if compare_stage.hit[way] & !has_hit then
      has_hit := true;
      hit_way := way;
    endif;
  endfor;
  w.row := compare_stage.row;

  if has_hit then
    w.slot := compare_stage.word[hit_way].slot;
    w.way := hit_way;
    if slots[w.slot].count = COUNT_MAX | order_count = QUEUE_DEPTH then
      w.action := STALL;
    else
      w.action := HIT;
    endif;
    return;
  endif;

  -- Pin state comes from the current counts, so a hit or allocation one
  -- edge earlier, or a retire during a stall, is seen.
  for way : way_t do
    if REPLACE_AT_WRITE then
      replace[way] := Replaceable(compare_stage.word[way], way, SetOf(way, compare_stage.row));
    else
      replace[way] := compare_stage.replace[way];
    endif;
  endfor;

  picked := false;
  for s : slot_t do
    if IsFree(s) & !picked then
      picked := true;
      w.slot := s;
    endif;
  endfor;

  if !picked | order_count = QUEUE_DEPTH | prefetch_count = PREFETCH_DEPTH
     | (PINNED_STALL & !(replace[0] | replace[1])) then
    w.action := STALL;
    undefine w.slot;
    return;
  endif;

  -- With both entries pinned the row is fetched into a slot that no entry
  -- names. Waiting for a retire instead can wait for ever on kept rows.
  w.action := MISS;
  w.owned := replace[0] | replace[1];
  if !w.owned then
    return;
  endif;
  if replace[0] then
    w.way := 0;
  else
    w.way := 1;
  endif;
  w.set := SetOf(w.way, w.row);
end;


-- Compare stage: the words read last edge, corrected by the inserts in flight
procedure Compare(w : write_t; var c : stage_t);
var
  e : entry_t;
  set : set_t;
begin
  c := read_stage;
  if !read_stage.valid | read_stage.kind = CLEAR_MARKER then
    return;
  endif;

  for way : way_t do
    set := SetOf(way, read_stage.row);
    e := read_stage.word[way];

    if INSERT_BYPASS then
      if last_write.valid & last_write.way = way & last_write.set = set then
        e := last_write.entry;
      endif;
      if w.action = MISS & w.owned & w.way = way & w.set = set then
        e.valid := true;
        e.parity_ok := true;
        e.row := w.row;
        e.slot := w.slot;
      endif;
    endif;
    c.word[way] := e;

    c.hit[way] := false;
    if e.valid & e.parity_ok then
      if e.row = read_stage.row then
        -- The slot being allocated takes its new owner, or none, and a clear
        -- poison bit at this edge, so its old values must not decide the hit.
        if OWNER_BYPASS & w.action = MISS & w.slot = e.slot then
          c.hit[way] := w.owned & w.way = way & w.set = set;
        else
          c.hit[way] := slots[e.slot].owned
                      & slots[e.slot].owner_way = way
                      & slots[e.slot].owner_set = set
                      & !slots[e.slot].poison;
        endif;
      endif;
    endif;

    if REPLACE_AT_WRITE then
      undefine c.replace[way];
    else
      c.replace[way] := Replaceable(e, way, set);
    endif;
  endfor;
end;


procedure ClearStage(var st : stage_t);
begin
  undefine st;
  st.valid := false;
end;


startstate "reset"
begin
  for way : way_t do
    for set : set_t do
      undefine directory[way][set];
      directory[way][set].valid := false;
    endfor;
  endfor;

  for s : slot_t do
    undefine slots[s];
    slots[s].count := 0;
    slots[s].pending := false;
    slots[s].resident := false;
    slots[s].poison := false;
    slots[s].issued := false;
    slots[s].owned := false;
    held[s] := 0;
  endfor;

  undefine order;
  order_count := 0;
  undefine prefetch;
  prefetch_count := 0;

  ClearStage(input_stage);
  ClearStage(read_stage);
  ClearStage(compare_stage);
  undefine last_write;
  last_write.valid := false;

  corrupted := false;
  closing := false;
end;


ruleset index : 0..ROWS+1; event : 0..EVENTS do
rule "edge"
  InputOk(index) & EventOk(event)
==>
var
  w : write_t;
  c : stage_t;
  r : stage_t;
  stalled : boolean;
  deliver : boolean;
  head : queue_entry_t;
  s : slot_t;
  b : beat_t;
  count : 0..COUNT_MAX+1;
begin
  -- combinational decisions from the state before the edge
  Decide(w);
  stalled := w.action = STALL;
  Compare(w, c);
  deliver := event = DELIVER | event = DELIVER_ECC;

  -- Collisions the model must reach. A cover of an event that a cut-down
  -- run switches off counts as hit.
  if read_stage.valid & read_stage.kind = LOOKUP then
    for way : way_t do
      if w.action = MISS & w.owned & w.way = way & w.row = read_stage.row then
        cover "lookup meets an insert of its row in the write stage" c.hit[way];
      endif;
      if last_write.valid & last_write.way = way
         & last_write.entry.row = read_stage.row
         & last_write.set = SetOf(way, read_stage.row) then
        cover "lookup meets an insert of its row written at its read edge" c.hit[way];
      endif;
      if read_stage.word[way].valid & w.action = MISS then
        cover "lookup reads an entry whose slot is being reallocated"
          read_stage.word[way].slot = w.slot & read_stage.word[way].row != w.row;
      endif;
      if read_stage.word[way].valid then
        cover "lookup reads its row with a parity error"
          !PARITY_ERRORS
          | (!read_stage.word[way].parity_ok & read_stage.word[way].row = read_stage.row);
      endif;
    endfor;
  endif;
  if w.action = HIT & event >= RETIRE_BASE & event < DELIVER then
    cover "retire to zero in the cycle of a hit on that slot"
      event - RETIRE_BASE = w.slot & slots[w.slot].count = 1;
  endif;
  cover "fill beat in the cycle of an allocation" w.action = MISS & IsFill(event);
  if w.action = MISS then
    cover "miss with both entries pinned writes no entry" SLOTS < 3 | !w.owned;
    cover "row fetched again while its copy with no entry is pinned"
      SLOTS < 3
      | exists t : slot_t do
          slots[t].count > 0 & !slots[t].owned & slots[t].row = w.row
        endexists;
  endif;
  cover "clear waits for pinned slots"
    !CLEAR_MARKERS | (w.action = STALL & compare_stage.kind = CLEAR_MARKER);
  if w.action = STALL & compare_stage.kind = LOOKUP & !isundefined(w.slot) then
    cover "hit waits at the reader limit" slots[w.slot].count = COUNT_MAX;
  endif;

  -- Read stage captures the word before this edge's write, as the
  -- register file returns the old word when read and write share an edge.
  if input_stage.valid & input_stage.kind = LOOKUP then
    r := input_stage;
    for way : way_t do
      r.word[way] := directory[way][SetOf(way, input_stage.row)];
    endfor;
  else
    r := input_stage;
  endif;

  -- directory entry corrupted
  if event >= CORRUPT_BASE then
    directory[(event - CORRUPT_BASE) / SETS][(event - CORRUPT_BASE) % SETS].parity_ok := false;
    corrupted := true;
  endif;

  -- write stage
  switch w.action
  case HIT:
    assert !isundefined(slots[w.slot].row) & slots[w.slot].row = w.row
      "hit returns a slot that holds another row";
    slots[w.slot].count := slots[w.slot].count + 1;
    order[order_count].slot := w.slot;
    order[order_count].row := w.row;
    order_count := order_count + 1;

  case MISS:
    if !corrupted then
      for t : slot_t do
        assert !(Live(t) & slots[t].row = w.row)
          "second prefetch of a row whose entry still names its slot";
      endfor;
    endif;
    s := w.slot;
    if w.owned then
      directory[w.way][w.set].valid := true;
      directory[w.way][w.set].parity_ok := true;
      directory[w.way][w.set].row := w.row;
      directory[w.way][w.set].slot := s;
    endif;
    slots[s].count := 1;
    slots[s].pending := true;
    slots[s].resident := false;
    slots[s].poison := false;
    slots[s].owned := w.owned;
    if w.owned then
      slots[s].owner_way := w.way;
      slots[s].owner_set := w.set;
    else
      undefine slots[s].owner_way;
      undefine slots[s].owner_set;
    endif;
    slots[s].beat_written[0] := false;
    slots[s].beat_written[1] := false;
    slots[s].issued := false;
    slots[s].row := w.row;
    order[order_count].slot := s;
    order[order_count].row := w.row;
    order_count := order_count + 1;
    prefetch[prefetch_count] := s;
    prefetch_count := prefetch_count + 1;

  case CLEAR_DIRECTORY:
    for way : way_t do
      for set : set_t do
        undefine directory[way][set];
        directory[way][set].valid := false;
      endfor;
    endfor;
    -- rows cached before the clear must never be returned again
    for t : slot_t do
      undefine slots[t].row;
      undefine slots[t].data_row;
    endfor;
  endswitch;

  -- retire, possibly in the cycle of a hit on the same slot
  if event >= RETIRE_BASE & event < DELIVER then
    s := event - RETIRE_BASE;
    assert slots[s].count > 0 "retire of a slot with no reader";
    count := slots[s].count;
    slots[s].count := count - 1;
    held[s] := held[s] - 1;
  endif;

  -- fill beat into the banks
  if IsFill(event) then
    s := FillSlot(event);
    b := FillBeat(event);
    assert slots[s].pending "fill beat for a slot with no fill pending";
    slots[s].beat_written[b] := true;
    if FillError(event) then
      slots[s].poison := true;
    endif;
    if slots[s].beat_written[0] & slots[s].beat_written[1] then
      slots[s].pending := false;
      slots[s].resident := true;
      slots[s].issued := false;
      undefine slots[s].beat_written;
      slots[s].data_row := slots[s].row;
    endif;
  endif;

  -- delivery of the head slot
  if deliver then
    head := order[0];
    if !slots[head.slot].poison & event = DELIVER then
      assert slots[head.slot].row = head.row "delivered slot was allocated for another row";
      assert slots[head.slot].data_row = head.row "delivered data is not the row asked for";
    endif;
    if event = DELIVER_ECC then
      slots[head.slot].poison := true;
    endif;
    for i : queue_index_t do
      if i < QUEUE_DEPTH - 1 then
        order[i] := order[i + 1];
      endif;
    endfor;
    undefine order[QUEUE_DEPTH - 1];
    order_count := order_count - 1;
    if order_count < QUEUE_DEPTH - 1 then
      undefine order[order_count];
    endif;
    held[head.slot] := held[head.slot] + 1;
  endif;

  -- prefetch taken by the arbiter
  if event = ACCEPT then
    slots[prefetch[0]].issued := true;
    for i : 0..PREFETCH_DEPTH-1 do
      if i < PREFETCH_DEPTH - 1 then
        prefetch[i] := prefetch[i + 1];
      endif;
    endfor;
    prefetch_count := prefetch_count - 1;
    undefine prefetch[prefetch_count];
  endif;

  -- Pipeline registers. A stalled write stage holds every stage behind it,
  -- and the last-write register holds with them, because the read stage
  -- keeps the old word it captured at the edge of that write.
  if stalled then
    if !HOLD_ON_STALL then
      undefine last_write;
      last_write.valid := false;
    endif;
  else
    undefine last_write;
    last_write.valid := false;
    if w.action = MISS & w.owned then
      last_write.valid := true;
      last_write.way := w.way;
      last_write.set := w.set;
      last_write.entry := directory[w.way][w.set];
    endif;
    compare_stage := c;
    read_stage := r;
    ClearStage(input_stage);
    if index = ROWS + 1 then
      input_stage.valid := true;
      input_stage.kind := CLEAR_MARKER;
    elsif index != 0 then
      input_stage.valid := true;
      input_stage.kind := LOOKUP;
      input_stage.row := index - 1;
    endif;
  endif;
end;
end;


invariant "fill pending only on a pinned slot"
  forall s : slot_t do
    slots[s].pending -> slots[s].count > 0
  endforall;

invariant "pinned slot keeps its entry"
  corrupted | forall s : slot_t do
    (slots[s].count > 0 & !slots[s].poison & slots[s].owned) -> EntryIntact(s)
  endforall;

-- Deadlock check. Once the index lanes go quiet the partition must drain,
-- or the checker finds a state with no way out. A drained partition may
-- take lookups again.
rule "lanes go quiet"
  !closing
==>
begin
  closing := true;
end;

rule "lanes resume"
  closing & Drained()
==>
begin
  closing := false;
end;
