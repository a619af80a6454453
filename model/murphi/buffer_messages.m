-- SIZES
const
  LINES: 2;                 -- both lines map to the one set modelled
  WAYS: 2;
  FILL_BUFFERS: 2;
  LINE_BUFFERS: 1;
  BUFFERS: FILL_BUFFERS + LINE_BUFFERS;
  CREDITS: 2;
  VERSIONS: 2;

-- LSU RULES
-- The LSU we check against keeps each of these. Setting one to false lets the
-- LSU break it, which the checker then shows to fail.
const
  CLEAR_CLEAN_VICTIM: true;    -- a normal request clears a clean victim's tag
  ONE_FILL_PER_WAY: true;      -- no second fill into a way before the first one's done
  WAY_WAITS_FOR_CASTOUT: true; -- no request into a way whose castout has not reported done
  STREAM_ONLY_MISSES: true;    -- no stream request for a line held in the tags
  VICTIM_AFTER_WINDOW: true;   -- no castout of a line whose fill buffer still matches
  NO_TAG_AFTER_DROP: true;     -- done of a dropped fill buffer sets no tag

type
  Line: scalarset(LINES);
  Way: scalarset(WAYS);
  Beat: 0..1;
  Version: 0..VERSIONS-1;
  BufferId: 0..BUFFERS-1;
  QueueIndex: 0..LINE_BUFFERS-1;
  QueueCount: 0..LINE_BUFFERS;
  Role: enum { FREE, FILL, STREAM, CASTOUT };
  Entry: enum { NONE, MISS, STREAMING, EVICTING };

  Row: record
    line: Line;                          -- undefined while the row holds no line of interest
    data: Version;
  end;

  Buffer: record
    role: Role;
    line: Line;                          -- castout: the victim line
    way: Way;
    dropped: boolean;
    awaiting: array [Beat] of boolean;   -- fill and stream: beats still due
    valid: boolean;
    data: Version;
    partner: BufferId;                   -- castout whose victim read this fill awaits
    installed: boolean;
    reported: boolean;                   -- fill: window running; stream: reusable
    read: boolean;                       -- castout: victim row read
    sent: 0..2;                          -- castout: eviction beats accepted
  end;

  Tag: record
    valid: boolean;
    line: Line;
    dirty: boolean;
  end;

  Miss: record
    kind: Entry;
    line: Line;
    way: Way;
    dropped: boolean;
    dirty: boolean;
    done: boolean;
  end;

  Fetch: record
    line: Line;
    due: array [Beat] of boolean;
  end;

var
  -- DATA
  latest: array [Line] of Version;
  memory: array [Line] of Version;

  -- BLOCK
  rows: array [Way] of Row;
  buffers: array [BufferId] of Buffer;
  evictions: array [QueueIndex] of BufferId;
  queued: QueueCount;

  -- LSU
  tags: array [Way] of Tag;
  misses: array [BufferId] of Miss;

  -- L2
  fetches: array [BufferId] of Fetch;
  credits: 0..CREDITS;


-- VERSIONS
-- Only the bytes that beat 0 carries are tracked. Bytes are independent and
-- beats arrive in either order, so one half line stands for both.
-- A new version past the top of the range first ages every copy of the line
-- by one. Stale copies stay below the latest, which is all the checks compare
-- against.
procedure Age(l: Line);
begin
  latest[l] := latest[l] - 1;
  if memory[l] > 0 then
    memory[l] := memory[l] - 1;
  end;
  for w: Way do
    if !isundefined(rows[w].line) & rows[w].line = l & rows[w].data > 0 then
      rows[w].data := rows[w].data - 1;
    end;
  end;
  for id: BufferId do
    alias b: buffers[id] do
      if b.role != FREE & b.line = l & b.valid & b.data > 0 then
        b.data := b.data - 1;
      end;
    end;
  end;
end;

function NewVersion(l: Line): Version;
begin
  if latest[l] = VERSIONS - 1 then
    Age(l);
  end;
  latest[l] := latest[l] + 1;
  return latest[l];
end;


-- BUFFER TABLE
function IsFill(id: BufferId): boolean;
begin
  return id < FILL_BUFFERS;
end;

function Matches(id: BufferId; l: Line): boolean;
begin
  return buffers[id].role != FREE & !buffers[id].dropped & buffers[id].line = l;
end;

function Reusable(id: BufferId): boolean;
begin
  return buffers[id].role = STREAM & !buffers[id].dropped & buffers[id].reported;
end;

function Finished(id: BufferId): boolean;
begin
  alias b: buffers[id] do
    switch b.role
    case FILL:
      return !b.reported & !b.awaiting[0] & !b.awaiting[1] & (b.installed | b.dropped);
    case STREAM:
      return !b.reported & !b.awaiting[0] & !b.awaiting[1];
    case CASTOUT:
      return b.sent = 2;
    else
      return false;
    end;
  end;
end;

function MqReady(): boolean;
begin
  return (exists id: BufferId do IsFill(id) & buffers[id].role = FREE end)
       & (exists id: BufferId do !IsFill(id) & (buffers[id].role = FREE | Reusable(id)) end);
end;

function MqId(): BufferId;
begin
  for id: BufferId do
    if IsFill(id) & buffers[id].role = FREE then
      return id;
    end;
  end;
  error "mq_id asked for with no free fill buffer";
end;

function MqLineId(): BufferId;
begin
  for id: BufferId do
    if !IsFill(id) & buffers[id].role = FREE then
      return id;
    end;
  end;
  for id: BufferId do
    if Reusable(id) then
      return id;
    end;
  end;
  error "mq_line_id asked for with no free line buffer";
end;

procedure Free(id: BufferId);
begin
  undefine buffers[id];
  buffers[id].role := FREE;
end;

procedure Open(id: BufferId; role: Role; l: Line);
begin
  undefine buffers[id];
  buffers[id].role := role;
  buffers[id].line := l;
  buffers[id].dropped := false;
  buffers[id].reported := false;
  buffers[id].valid := false;
  for beat: Beat do
    buffers[id].awaiting[beat] := role != CASTOUT;
  end;
end;

procedure StopMatching(id: BufferId);
begin
  alias b: buffers[id] do
    b.dropped := true;
    if b.reported then
      Free(id);
    end;
  end;
end;


-- BLOCK: REQUESTS FROM THE LSU
-- A request that matches a stream buffer drops it in the same cycle.
procedure Claim(l: Line);
begin
  for id: BufferId do
    if Matches(id, l) then
      if buffers[id].role = STREAM then
        cover "a request drops a stream buffer of its line" true;
        StopMatching(id);
      else
        error "alloc_conflict: the line is held by a fill or castout buffer";
      end;
    end;
  end;
end;

procedure BlockStream(l: Line);
var line_id: BufferId;
begin
  line_id := MqLineId();
  cover "a stream request reuses a stream buffer" Reusable(line_id);
  Claim(l);
  Open(line_id, STREAM, l);
end;

procedure BlockFill(l: Line; w: Way);
var fill: BufferId;
begin
  fill := MqId();
  Claim(l);
  Open(fill, FILL, l);
  buffers[fill].way := w;
  buffers[fill].installed := false;
end;

procedure BlockCastout(l: Line; w: Way; victim: Line);
var fill: BufferId;
    line_id: BufferId;
begin
  fill := MqId();
  line_id := MqLineId();
  BlockFill(l, w);
  Open(line_id, CASTOUT, victim);
  buffers[line_id].way := w;
  buffers[line_id].read := false;
  buffers[line_id].sent := 0;
  buffers[fill].partner := line_id;
end;

procedure WriteRow(w: Way; l: Line; v: Version);
begin
  assert !isundefined(rows[w].line) & rows[w].line = l "store hits a row that holds another line";
  rows[w].data := v;
end;

procedure Merge(id: BufferId; v: Version);
begin
  buffers[id].valid := true;
  buffers[id].data := v;
end;

procedure BlockStore(l: Line; hit: boolean; w: Way; v: Version);
var fill: BufferId;
    found: boolean;
begin
  found := false;
  for id: BufferId do
    if !found & IsFill(id) & Matches(id, l) then
      fill := id;
      found := true;
    end;
  end;

  if !found then
    if hit then
      WriteRow(w, l, v);
    else
      error "store_drop: store to a line in no fill buffer and without hit";
    end;
  elsif !buffers[fill].installed then
    if hit then
      error "store with hit to a line whose fill buffer is not installed";
    end;
    Merge(fill, v);
  else
    cover "a store after the install writes buffer and array" true;
    Merge(fill, v);
    WriteRow(buffers[fill].way, l, v);
  end;
end;

procedure BlockDrop(l: Line);
begin
  for id: BufferId do
    if Matches(id, l) & buffers[id].role != CASTOUT then
      cover "a drop stops a fill buffer in its window" buffers[id].reported & buffers[id].role = FILL;
      cover "a drop cancels an install" buffers[id].role = FILL & !buffers[id].installed;
      StopMatching(id);
    end;
  end;
end;


-- BLOCK: FILL BEATS FROM THE L2
procedure BlockBeat(id: BufferId; beat: Beat; l: Line; v: Version);
begin
  alias b: buffers[id] do
    if (b.role != FILL & b.role != STREAM) | !b.awaiting[beat] then
      error "fill_drop: beat for a buffer that does not await it";
    end;
    assert b.line = l "beat of an earlier allocation lands in a new line";
    b.awaiting[beat] := false;
    cover "a dropped buffer discards a beat" b.dropped;
    cover "a beat keeps a merged store" beat = 0 & !b.dropped & b.valid;
    if beat = 0 & !b.dropped & !b.valid then
      b.valid := true;
      b.data := v;
    end;
  end;
end;


-- LSU
function Holds(l: Line): boolean;
begin
  return exists w: Way do tags[w].valid & tags[w].line = l end;
end;

function HeldWay(l: Line): Way;
begin
  for w: Way do
    if tags[w].valid & tags[w].line = l then
      return w;
    end;
  end;
  error "line not held";
end;

function Missing(l: Line): boolean;
begin
  return exists id: BufferId do
    misses[id].kind = MISS & !misses[id].dropped & !misses[id].done & misses[id].line = l
  end;
end;

-- A fill still conflicts in its window, and a castout until its done.
function Conflicts(l: Line): boolean;
begin
  return exists id: BufferId do
    (misses[id].kind = MISS & !misses[id].dropped | misses[id].kind = EVICTING)
    & misses[id].line = l
  end;
end;

function WayFree(w: Way): boolean;
begin
  return (!ONE_FILL_PER_WAY
          | !exists id: BufferId do
               misses[id].kind = MISS & !misses[id].dropped & !misses[id].done & misses[id].way = w
             end)
       & (!WAY_WAITS_FOR_CASTOUT
          | !exists id: BufferId do
               misses[id].kind = EVICTING & misses[id].way = w
             end);
end;

function InWindow(l: Line): boolean;
begin
  return exists id: BufferId do
    misses[id].kind = MISS & !misses[id].dropped & misses[id].done & misses[id].line = l
  end;
end;

procedure ClearTag(w: Way);
begin
  undefine tags[w];
  tags[w].valid := false;
end;

procedure Enter(id: BufferId; kind: Entry; l: Line);
begin
  undefine misses[id];
  misses[id].kind := kind;
  misses[id].line := l;
  misses[id].dropped := false;
end;

procedure EnterMiss(id: BufferId; l: Line; w: Way);
begin
  Enter(id, MISS, l);
  misses[id].way := w;
  misses[id].dirty := false;
  misses[id].done := false;
end;

procedure Forget(id: BufferId);
begin
  undefine misses[id];
  misses[id].kind := NONE;
end;

procedure Request(id: BufferId; l: Line);
begin
  assert isundefined(fetches[id].line) "buffer reallocated while the L2 still owes it beats";
  fetches[id].line := l;
  for beat: Beat do
    fetches[id].due[beat] := true;
  end;
end;

procedure LsuDone(id: BufferId);
begin
  alias m: misses[id] do
    switch m.kind
    case MISS:
      if !m.dropped | !NO_TAG_AFTER_DROP then
        tags[m.way].valid := true;
        tags[m.way].line := m.line;
        tags[m.way].dirty := m.dirty;
      end;
      if m.dropped then
        Forget(id);
      else
        m.done := true;
      end;
    case STREAMING, EVICTING:
      Forget(id);
    else
      error "done for a buffer the LSU does not hold";
    end;
  end;
end;

ruleset l: Line; w: Way do
  rule "allocate normal"
    MqReady() & !Holds(l) & !Conflicts(l) & WayFree(w)
    & (!tags[w].valid | !tags[w].dirty)
  ==>
  var fill: BufferId;
  begin
    fill := MqId();
    if tags[w].valid & CLEAR_CLEAN_VICTIM then
      ClearTag(w);
    end;
    EnterMiss(fill, l, w);
    BlockFill(l, w);
    Request(fill, l);
  end;

  rule "allocate castout"
    MqReady() & !Holds(l) & !Conflicts(l) & WayFree(w) & tags[w].valid
    & (!VICTIM_AFTER_WINDOW | !InWindow(tags[w].line))
  ==>
  var fill: BufferId;
      line_id: BufferId;
      victim: Line;
  begin
    fill := MqId();
    line_id := MqLineId();
    victim := tags[w].line;
    ClearTag(w);
    EnterMiss(fill, l, w);
    Enter(line_id, EVICTING, victim);
    misses[line_id].way := w;
    BlockCastout(l, w, victim);
    Request(fill, l);
  end;
end;

ruleset l: Line do
  rule "allocate stream"
    MqReady() & !Conflicts(l) & (!STREAM_ONLY_MISSES | !Holds(l))
  ==>
  var line_id: BufferId;
  begin
    line_id := MqLineId();
    Enter(line_id, STREAMING, l);
    BlockStream(l);
    Request(line_id, l);
  end;

  rule "drop"
    true
  ==>
  begin
    if Holds(l) then
      ClearTag(HeldWay(l));
    end;
    for id: BufferId do
      if misses[id].kind = MISS & misses[id].line = l & !misses[id].dropped then
        if misses[id].done then
          Forget(id);
        else
          misses[id].dropped := true;
        end;
      end;
    end;
    memory[l] := latest[l];
    BlockDrop(l);
  end;
end;

ruleset l: Line do
  rule "store"
    Holds(l) | Missing(l)
  ==>
  var v: Version;
      w: Way;
  begin
    v := NewVersion(l);
    if Holds(l) then
      w := HeldWay(l);
      tags[w].dirty := true;
      BlockStore(l, true, w, v);
    else
      for id: BufferId do
        if misses[id].kind = MISS & !misses[id].dropped & misses[id].line = l then
          misses[id].dirty := true;
          w := misses[id].way;
        end;
      end;
      BlockStore(l, false, w, v);
    end;
  end;
end;

-- BLOCK: INTERNAL STEPS
ruleset id: BufferId do
  rule "victim read"
    buffers[id].role = CASTOUT & !buffers[id].read
  ==>
  begin
    alias b: buffers[id] do
      assert !isundefined(rows[b.way].line) & rows[b.way].line = b.line "victim row no longer holds the victim";
      b.valid := true;
      b.data := rows[b.way].data;
      b.read := true;
      for i: BufferId do
        if buffers[i].role = FILL & !isundefined(buffers[i].partner) & buffers[i].partner = id then
          undefine buffers[i].partner;
        end;
      end;
      evictions[queued] := id;
      queued := queued + 1;
    end;
  end;

  rule "install"
    buffers[id].role = FILL & !buffers[id].dropped & !buffers[id].installed
    & !buffers[id].awaiting[0] & !buffers[id].awaiting[1]
    & isundefined(buffers[id].partner)
  ==>
  begin
    alias b: buffers[id] do
      assert b.data = latest[b.line] "install writes a stale line";
      rows[b.way].line := b.line;
      rows[b.way].data := b.data;
      b.installed := true;
    end;
  end;

  rule "window end"
    buffers[id].role = FILL & !buffers[id].dropped & buffers[id].reported
  ==>
  begin
    Free(id);
    Forget(id);
  end;
end;

rule "done"
  exists id: BufferId do Finished(id) end
==>
var id: BufferId;
    found: boolean;
begin
  found := false;
  for i: BufferId do
    if !found & Finished(i) then
      id := i;
      found := true;
    end;
  end;

  LsuDone(id);

  alias b: buffers[id] do
    if b.role = CASTOUT | b.dropped then
      Free(id);
    else
      b.reported := true;
    end;
  end;
end;

rule "eviction beat"
  queued > 0
==>
var id: BufferId;
begin
  id := evictions[0];
  alias b: buffers[id] do
    if b.sent = 0 then
      assert b.data = latest[b.line] "eviction carries a stale line";
      assert b.data >= memory[b.line] "eviction older than the L2's copy";
      memory[b.line] := b.data;
    end;
    b.sent := b.sent + 1;
    if b.sent = 2 then
      cover "a castout completes its eviction" true;
      for i: QueueIndex do
        if i + 1 < queued then
          evictions[i] := evictions[i + 1];
        end;
      end;
      queued := queued - 1;
      undefine evictions[queued];
    end;
  end;
end;


-- L2
ruleset id: BufferId; beat: Beat do
  rule "fill beat"
    credits > 0 & !isundefined(fetches[id].line) & fetches[id].due[beat]
  ==>
  var l: Line;
  begin
    l := fetches[id].line;
    credits := credits - 1;
    fetches[id].due[beat] := false;
    if !fetches[id].due[0] & !fetches[id].due[1] then
      undefine fetches[id];
    end;
    BlockBeat(id, beat, l, memory[l]);
  end;
end;

rule "credit"
  credits < CREDITS
==>
begin
  credits := credits + 1;
end;


-- START
startstate
begin
  for l: Line do
    latest[l] := 0;
    memory[l] := 0;
  end;
  for w: Way do
    undefine rows[w];
    ClearTag(w);
  end;
  for id: BufferId do
    Free(id);
    Forget(id);
    undefine fetches[id];
  end;
  undefine evictions;
  queued := 0;
  credits := CREDITS;
end;


-- CHECKS
function Quiescent(): boolean;
begin
  return credits = CREDITS
       & forall id: BufferId do
           (buffers[id].role = FREE | Reusable(id)) & isundefined(fetches[id].line)
         end;
end;

function LoadReturnsLatest(l: Line): boolean;
begin
  for id: BufferId do
    if Matches(id, l) then
      return !buffers[id].valid | buffers[id].data = latest[l];
    end;
  end;
  if Holds(l) then
    alias r: rows[HeldWay(l)] do
      return !isundefined(r.line) & r.line = l & r.data = latest[l];
    end;
  end;
  return true;
end;

invariant "at most one buffer matches a line"
  forall l: Line do
    forall i: BufferId do
      forall j: BufferId do
        i = j | !Matches(i, l) | !Matches(j, l)
      end
    end
  end;

invariant "a served load returns the latest version"
  forall l: Line do
    LoadReturnsLatest(l)
  end;

invariant "no store is lost"
  Quiescent() ->
  forall l: Line do
    Holds(l) & LoadReturnsLatest(l)
    | !Holds(l) & memory[l] = latest[l]
  end;

liveness "every request drains"
  Quiescent();

cover "a load is served from a fill buffer before its install"
  exists id: BufferId do
    buffers[id].role = FILL & !buffers[id].dropped & buffers[id].valid & !buffers[id].installed
  end;

cover "a load is served from a castout buffer"
  exists id: BufferId do
    buffers[id].role = CASTOUT & buffers[id].read
  end;

cover "two fills are in flight"
  FILL_BUFFERS < 2
  | forall id: BufferId do !IsFill(id) | buffers[id].role = FILL & !buffers[id].installed end;

cover "a castout and a stream are in flight"
  LINE_BUFFERS < 2
  | (exists id: BufferId do buffers[id].role = CASTOUT end)
    & (exists id: BufferId do buffers[id].role = STREAM & !buffers[id].reported end);
