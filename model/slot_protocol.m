-- Slot protocol of esp_stage: directory, memory fabric and one pooling lane

const
  -- sizes, with the design's figure where it differs
  SLOTS : 2;
  ROWS : 2;
  COUNT_MAX : 2;          -- reader limit, 255
  QUEUE_DEPTH : 2;        -- order queue, SLOTS
  HELD_MAX : 2;           -- rows a lane keeps unretired, 16
  REQUEST_MAX : 2;        -- row requests held, 4

  -- residency set by the bank write of beat two, not by its arrival
  RESIDENT_AT_WRITE : true;

  -- bank contents that are no row of the current table
  JUNK : ROWS;

type
  slot_t : 0..SLOTS-1;
  row_t : 0..ROWS-1;
  way_t : 0..1;
  beat_t : 0..1;
  count_t : 0..COUNT_MAX;
  mode_t : enum { RUNNING, DRAINING };
  data_t : 0..ROWS;

  entry_t : record
    valid : boolean;
    row : row_t;
    slot : slot_t;
  end;

  slot_state_t : record
    count : count_t;
    pending : boolean;
    resident : boolean;
    poison : boolean;
    owner : way_t;
    arrived : array [beat_t] of boolean;
    written : array [beat_t] of boolean;
    -- reference only, not in the design
    row : row_t;
  end;

  -- read data channel, one beat
  beat_message_t : record
    valid : boolean;
    slot : slot_t;
    beat : beat_t;
    data : row_t;
    resp_error : boolean;
  end;

  -- row delivered to the lane, both beats
  row_message_t : record
    valid : boolean;
    slot : slot_t;
    data : array [beat_t] of data_t;
    flagged : boolean;
  end;

  retire_message_t : record
    valid : boolean;
    slot : slot_t;
  end;

var
  mode : mode_t;
  directory : array [way_t] of entry_t;
  slots : array [slot_t] of slot_state_t;
  banks : array [slot_t] of array [beat_t] of data_t;
  order : array [0..QUEUE_DEPTH-1] of slot_t;
  order_count : 0..QUEUE_DEPTH;

  -- memory fabric: beats still owed for each ARID
  owed : array [slot_t] of array [beat_t] of boolean;
  owed_row : array [slot_t] of row_t;
  read_data : beat_message_t;

  -- pooling lane
  requests : 0..REQUEST_MAX;
  delivery : row_message_t;
  retire : retire_message_t;
  held : array [slot_t] of 0..HELD_MAX;
  expected : array [0..QUEUE_DEPTH] of row_t;
  expected_count : 0..QUEUE_DEPTH+1;

  closing : boolean;


function IsFree(s : slot_t) : boolean;
begin
  return slots[s].count = 0 & !slots[s].pending;
end;

function Replaceable(way : way_t) : boolean;
var e : entry_t;
begin
  e := directory[way];
  if !e.valid then
    return true;
  endif;
  return slots[e.slot].owner != way | IsFree(e.slot);
end;

function Hits(way : way_t; row : row_t) : boolean;
var e : entry_t;
begin
  e := directory[way];
  if !e.valid then
    return false;
  endif;
  return e.row = row & slots[e.slot].owner = way & !slots[e.slot].poison;
end;

function FirstFree() : 0..SLOTS;
begin
  for s : slot_t do
    if IsFree(s) then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function EntryIntact(s : slot_t) : boolean;
var e : entry_t;
begin
  e := directory[slots[s].owner];
  return e.valid & e.slot = s & e.row = slots[s].row;
end;

function Live(s : slot_t) : boolean;
begin
  if isundefined(slots[s].row) | slots[s].poison then
    return false;
  endif;
  return slots[s].count > 0 | slots[s].pending | EntryIntact(s);
end;

-- A lookup that would stall is not taken, so the index waits upstream
function LookupGoes(row : row_t) : boolean;
var s : slot_t;
begin
  if order_count = QUEUE_DEPTH then
    return false;
  endif;
  for way : way_t do
    if Hits(way, row) then
      s := directory[way].slot;
      return slots[s].count < COUNT_MAX;
    endif;
  endfor;
  return FirstFree() < SLOTS & (Replaceable(0) | Replaceable(1));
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

function Drained() : boolean;
begin
  return mode = RUNNING & order_count = 0 & !read_data.valid & !delivery.valid
       & !retire.valid & HeldTotal() = 0
       & forall s : slot_t do !slots[s].pending endforall;
end;

-- Readers of a slot as the lane and queue see them
function Readers(s : slot_t) : 0..QUEUE_DEPTH+HELD_MAX+2;
var total : 0..QUEUE_DEPTH+HELD_MAX+2;
begin
  total := held[s];
  for i : 0..QUEUE_DEPTH-1 do
    if i < order_count then
      if order[i] = s then
        total := total + 1;
      endif;
    endif;
  endfor;
  if delivery.valid then
    if delivery.slot = s then
      total := total + 1;
    endif;
  endif;
  if retire.valid then
    if retire.slot = s then
      total := total + 1;
    endif;
  endif;
  return total;
end;

procedure PushOrder(s : slot_t; row : row_t);
begin
  order[order_count] := s;
  order_count := order_count + 1;
  expected[expected_count] := row;
  expected_count := expected_count + 1;
end;


startstate "reset"
begin
  mode := RUNNING;
  for way : way_t do
    undefine directory[way];
    directory[way].valid := false;
  endfor;
  for s : slot_t do
    undefine slots[s];
    slots[s].count := 0;
    slots[s].pending := false;
    slots[s].resident := false;
    slots[s].poison := false;
    slots[s].owner := 0;
    for b : beat_t do
      banks[s][b] := JUNK;
      owed[s][b] := false;
    endfor;
    undefine owed_row[s];
    held[s] := 0;
  endfor;
  undefine order;
  order_count := 0;
  undefine read_data;
  read_data.valid := false;
  requests := 0;
  undefine delivery;
  delivery.valid := false;
  undefine retire;
  retire.valid := false;
  undefine expected;
  expected_count := 0;
  closing := false;
end;


-- Lookup: hit, or miss with allocation and prefetch
ruleset row : row_t do
rule "lookup"
  mode = RUNNING & !closing & LookupGoes(row)
==>
var
  s : slot_t;
  way : way_t;
  hit : boolean;
begin
  hit := false;
  for w : way_t do
    if Hits(w, row) & !hit then
      hit := true;
      s := directory[w].slot;
    endif;
  endfor;

  if hit then
    assert slots[s].row = row "hit on a slot allocated for another row";
    slots[s].count := slots[s].count + 1;
    PushOrder(s, row);
    return;
  endif;

  for t : slot_t do
    assert !(Live(t) & slots[t].row = row) "second prefetch of a row that is resident or in flight";
  endfor;
  cover "row fetched again after poison"
    exists t : slot_t do slots[t].poison & !isundefined(slots[t].row) & slots[t].row = row endexists;

  s := FirstFree();
  assert !read_data.valid | read_data.slot != s "ARID reused with a beat in flight";
  assert !owed[s][0] & !owed[s][1] "ARID reused with beats owed";
  if Replaceable(0) then
    way := 0;
  else
    way := 1;
  endif;
  directory[way].valid := true;
  directory[way].row := row;
  directory[way].slot := s;

  slots[s].count := 1;
  slots[s].pending := true;
  slots[s].resident := false;
  slots[s].poison := false;
  slots[s].owner := way;
  slots[s].row := row;
  for b : beat_t do
    slots[s].arrived[b] := false;
    slots[s].written[b] := false;
    owed[s][b] := true;
  endfor;
  owed_row[s] := row;
  PushOrder(s, row);
end;
end;


-- Fabric returns a beat of any outstanding read, in any order
ruleset s : slot_t; b : beat_t; resp_error : boolean do
rule "read data beat"
  owed[s][b] & !read_data.valid
==>
begin
  read_data.valid := true;
  read_data.slot := s;
  read_data.beat := b;
  read_data.data := owed_row[s];
  read_data.resp_error := resp_error;
  owed[s][b] := false;
  if !owed[s][0] & !owed[s][1] then
    undefine owed_row[s];
  endif;

  assert slots[s].pending "read data for a slot with no fill pending";
  assert !slots[s].arrived[b] "second copy of a fill beat";
  slots[s].arrived[b] := true;
  if !RESIDENT_AT_WRITE & slots[s].arrived[0] & slots[s].arrived[1] then
    slots[s].resident := true;
  endif;
end;
end;

-- Buffered beat written into the banks
rule "bank write"
  read_data.valid
==>
var s : slot_t;
begin
  s := read_data.slot;
  cover "head read waits for the last beat in the fill buffer"
    requests > 0 & order_count > 0 & order[0] = s
    & slots[s].arrived[0] & slots[s].arrived[1];
  banks[s][read_data.beat] := read_data.data;
  slots[s].written[read_data.beat] := true;
  if read_data.resp_error then
    slots[s].poison := true;
  endif;
  if slots[s].written[0] & slots[s].written[1] then
    slots[s].pending := false;
    slots[s].resident := true;
    undefine slots[s].arrived;
    undefine slots[s].written;
  endif;
  undefine read_data;
  read_data.valid := false;
end;


rule "row request"
  requests < REQUEST_MAX
==>
begin
  requests := requests + 1;
end;

-- Head read of a resident slot. A double error found on the read poisons it.
ruleset double_error : boolean do
rule "deliver"
  requests > 0 & order_count > 0 & !delivery.valid & HeldTotal() < HELD_MAX
  & slots[order[0]].resident
==>
var s : slot_t;
begin
  s := order[0];
  delivery.valid := true;
  delivery.slot := s;
  for b : beat_t do
    delivery.data[b] := banks[s][b];
  endfor;
  if double_error then
    slots[s].poison := true;
  endif;
  delivery.flagged := slots[s].poison;

  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    endif;
  endfor;
  order_count := order_count - 1;
  undefine order[order_count];
  requests := requests - 1;
end;
end;

-- Lane receives the row it asked for next
rule "lane takes row"
  delivery.valid
==>
var row : row_t;
begin
  assert expected_count > 0 "row delivered that the lane did not expect";
  cover "row delivered with error 2" delivery.flagged;
  row := expected[0];
  assert !isundefined(slots[delivery.slot].row) & slots[delivery.slot].row = row
    "delivered slot belongs to another row";
  if !delivery.flagged then
    for b : beat_t do
      assert delivery.data[b] = row
        "delivered data is not the row asked for";
    endfor;
  endif;

  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < expected_count then
      expected[i] := expected[i + 1];
    endif;
  endfor;
  expected_count := expected_count - 1;
  undefine expected[expected_count];
  held[delivery.slot] := held[delivery.slot] + 1;
  undefine delivery;
  delivery.valid := false;
end;

ruleset s : slot_t do
rule "lane retires"
  held[s] > 0 & !retire.valid
==>
begin
  held[s] := held[s] - 1;
  retire.valid := true;
  retire.slot := s;
end;
end;

rule "retire"
  retire.valid
==>
var s : slot_t;
begin
  s := retire.slot;
  assert slots[s].count > 0 "retire of a slot with no reader";
  slots[s].count := slots[s].count - 1;
  undefine retire;
  retire.valid := false;
end;


-- Invalidate: lookups stop, then the directory is cleared once every slot is retired
rule "invalidate"
  mode = RUNNING & !closing
==>
begin
  cover "invalidate with pinned slots" exists s : slot_t do slots[s].count > 0 endexists;
  mode := DRAINING;
end;

rule "directory clear"
  mode = DRAINING & forall s : slot_t do IsFree(s) endforall
==>
begin
  for way : way_t do
    undefine directory[way];
    directory[way].valid := false;
  endfor;
  -- Rows staged before the clear belong to the old table
  for s : slot_t do
    undefine slots[s].row;
    for b : beat_t do
      banks[s][b] := JUNK;
    endfor;
  endfor;
  mode := RUNNING;
end;


-- Deadlock check, as in the pipeline model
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


invariant "fill pending only on a pinned slot"
  forall s : slot_t do
    slots[s].pending -> slots[s].count > 0
  endforall;

invariant "pinned slot keeps its entry"
  forall s : slot_t do
    (slots[s].count > 0 & !slots[s].poison) -> EntryIntact(s)
  endforall;

invariant "reader count matches queue, channels and lane"
  forall s : slot_t do
    slots[s].count = Readers(s)
  endforall;
