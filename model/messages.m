-- Mirror buffer message model

-- Revision and ordering contract
-- Every switch is true in the checked model. make model-counterexamples clears them one at
-- a time to show the trace that each clause prevents.
const
  FINAL_REVISION : true;
  ANSWER_AFTER_ACCEPT : true;
  SNOOP_AFTER_ANSWER : true;
  WRITEBACKS_CONTINUE : true;
  COMMIT_ON_ACCEPT : true;
  GRANT_AFTER_RESPONSE : true;

  QUEUE_DEPTH : 3;
  CHANNEL_DEPTH : 2;

type
  Core : scalarset(2);
  Line : scalarset(3);
  Way : 0..1;
  QueueCount : 0..QUEUE_DEPTH;
  ChannelCount : 0..CHANNEL_DEPTH;

  BeatKind : enum { FIRST, LAST, STORE };
  Beat : record
    kind : BeatKind;
    line : Line;
    way : Way;
  end;

  LineState : enum { INVALID, MISS, ALLOCATING, DIRTY };
  CacheLine : record
    state : LineState;
    way : Way;
    forward : boolean;
  end;

  Port : record
    queue : array [0..QUEUE_DEPTH - 1] of Beat;
    count : QueueCount;
    skid : Beat;
    skidValid : boolean;
    skidConsumed : boolean;
    openWay : Way;
    openValid : boolean;
  end;

  Entry : record
    valid : boolean;
    owner : Core;
    line : Line;
    filled : boolean;
  end;

  BusLine : record
    ownerValid : boolean;
    owner : Core;
    requesterValid : boolean;
    requester : Core;
    snoopsWaiting : 0..2;
    snoopEarly : boolean;
  end;

var
  cache : array [Core] of array [Line] of CacheLine;
  cleanRequest : array [Core] of array [Way] of boolean;
  port : array [Core] of Port;
  entry : array [Way] of Entry;
  oldest : Way;
  cleanPending : boolean;
  cleanWay : Way;
  bus : array [Line] of BusLine;
  channel : array [0..CHANNEL_DEPTH - 1] of Line;
  channelCount : ChannelCount;
  quiet : boolean;

-- Queue procedures
procedure DropBeat(c : Core; i : QueueCount);
begin
  for j : 0..QUEUE_DEPTH - 2 do
    if j >= i & j + 1 < port[c].count then
      port[c].queue[j] := port[c].queue[j + 1];
    end;
  end;
  port[c].count := port[c].count - 1;
  undefine port[c].queue[port[c].count];
end;

procedure PushBeat(c : Core; kind : BeatKind; l : Line; w : Way);
begin
  assert port[c].count < QUEUE_DEPTH "core queue overflow";
  port[c].queue[port[c].count].kind := kind;
  port[c].queue[port[c].count].line := l;
  if kind = STORE then
    port[c].queue[port[c].count].way := w;
  end;
  port[c].count := port[c].count + 1;
end;

function PendingBeat(c : Core; l : Line; stores : boolean) : boolean;
begin
  for i : 0..QUEUE_DEPTH - 1 do
    if i < port[c].count then
      if port[c].queue[i].line = l & (stores | port[c].queue[i].kind != STORE) then
        return true;
      end;
    end;
  end;
  return false;
end;

function CoreHasMiss(c : Core) : boolean;
begin
  return exists l : Line do cache[c][l].state = MISS endexists;
end;

function ForwardOutstanding() : boolean;
begin
  return exists c : Core do exists l : Line do cache[c][l].forward endexists endexists;
end;

function SnoopsInFlight(l : Line) : boolean;
begin
  if bus[l].snoopsWaiting > 0 then
    return true;
  end;
  for i : 0..CHANNEL_DEPTH - 1 do
    if i < channelCount then
      if channel[i] = l then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Release of a dirty line by its L1
function CanRelease(c : Core; l : Line) : boolean;
begin
  if !ANSWER_AFTER_ACCEPT then
    return true;
  end;
  return !PendingBeat(c, l, !COMMIT_ON_ACCEPT);
end;

procedure Release(c : Core; l : Line);
var i : QueueCount;
begin
  -- Withdraw uncommitted stores, which the core performs again after a new miss
  if COMMIT_ON_ACCEPT then
    i := 0;
    while i < port[c].count do
      if port[c].queue[i].line = l & port[c].queue[i].kind = STORE then
        DropBeat(c, i);
      else
        i := i + 1;
      end;
    end;
  end;

  bus[l].ownerValid := false;
  undefine bus[l].owner;
  if SNOOP_AFTER_ANSWER | !bus[l].snoopEarly then
    assert bus[l].snoopsWaiting < 2 "more than two snoops of one line";
    bus[l].snoopsWaiting := bus[l].snoopsWaiting + 1;
  end;
  bus[l].snoopEarly := false;

  cache[c][l].state := INVALID;
  undefine cache[c][l].way;
  cache[c][l].forward := false;
end;

procedure PushSnoop(l : Line);
begin
  channel[channelCount] := l;
  channelCount := channelCount + 1;
end;

startstate
begin
  for c : Core do
    for l : Line do
      cache[c][l].state := INVALID;
      undefine cache[c][l].way;
      cache[c][l].forward := false;
    end;
    for w : Way do
      cleanRequest[c][w] := false;
    end;
    undefine port[c].queue;
    port[c].count := 0;
    undefine port[c].skid;
    port[c].skidValid := false;
    port[c].skidConsumed := false;
    undefine port[c].openWay;
    port[c].openValid := false;
  end;
  for w : Way do
    entry[w].valid := false;
    undefine entry[w].owner;
    undefine entry[w].line;
    entry[w].filled := false;
  end;
  oldest := 0;
  cleanPending := false;
  undefine cleanWay;
  for l : Line do
    bus[l].ownerValid := false;
    undefine bus[l].owner;
    bus[l].requesterValid := false;
    undefine bus[l].requester;
    bus[l].snoopsWaiting := 0;
    bus[l].snoopEarly := false;
  end;
  undefine channel;
  channelCount := 0;
  quiet := false;
end;

-- Stop new work
-- From here on only the work already started may move, and in the final revision no L1
-- evicts on its own, so the deadlock check sees whether the clean request alone gets a
-- stalled allocation through.
rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- Core actions
ruleset c : Core; l : Line do

  rule "write miss"
    !quiet & cache[c][l].state = INVALID & !bus[l].requesterValid & !CoreHasMiss(c)
  ==>
  begin
    cache[c][l].state := MISS;
    bus[l].requesterValid := true;
    bus[l].requester := c;
  end;

  rule "store"
    !quiet & cache[c][l].state = DIRTY & port[c].count < QUEUE_DEPTH & !PendingBeat(c, l, true)
  ==>
  begin
    PushBeat(c, STORE, l, cache[c][l].way);
  end;

  rule "evict"
    (!quiet | !FINAL_REVISION) & cache[c][l].state = DIRTY & !cache[c][l].forward & CanRelease(c, l)
  ==>
  begin
    Release(c, l);
  end;

  rule "answer snoop"
    cache[c][l].forward & CanRelease(c, l)
  ==>
  begin
    Release(c, l);
  end;

end;

ruleset c : Core; w : Way do

  rule "answer clean"
    cleanRequest[c][w] &
    forall l : Line do
      (cache[c][l].state = DIRTY & cache[c][l].way = w) -> (!cache[c][l].forward & CanRelease(c, l))
    endforall
  ==>
  begin
    for l : Line do
      if cache[c][l].state = DIRTY & !cache[c][l].forward then
        if cache[c][l].way = w & CanRelease(c, l) then
          Release(c, l);
          cleanRequest[c][w] := false;
        end;
      end;
    end;

    -- Drop a request for an entry the L1 no longer holds
    if !(exists l : Line do cache[c][l].state = DIRTY & cache[c][l].way = w endexists) then
      cleanRequest[c][w] := false;
    end;
  end;

end;

-- Update port
ruleset c : Core do

  rule "port accepts"
    port[c].count > 0 & !port[c].skidValid
  ==>
  var beat : Beat;
  begin
    beat := port[c].queue[0];
    DropBeat(c, 0);
    port[c].skid := beat;
    port[c].skidValid := true;
    port[c].skidConsumed := false;
  end;

  rule "arbiter serves"
    port[c].skidValid &
    (port[c].skidConsumed | port[c].skid.kind != FIRST |
     exists w : Way do !entry[w].valid endexists |
     (FINAL_REVISION & !cleanPending))
  ==>
  var beat : Beat;
  var free : boolean;
  var chosen : Way;
  begin
    beat := port[c].skid;

    -- Discard a beat that a snoop already merged
    if port[c].skidConsumed then
      if beat.kind = LAST then
        port[c].openValid := false;
        undefine port[c].openWay;
      end;
      port[c].skidValid := false;
      port[c].skidConsumed := false;
      undefine port[c].skid;
    else

    switch beat.kind
    case FIRST:
      free := false;
      for w : Way do
        if !free & !entry[w].valid then
          free := true;
          chosen := w;
        end;
      end;

      if free then
        entry[chosen].valid := true;
        entry[chosen].owner := c;
        entry[chosen].line := beat.line;
        entry[chosen].filled := false;
        oldest := 1 - chosen;
        port[c].openWay := chosen;
        port[c].openValid := true;
        if cache[c][beat.line].state != ALLOCATING then
          error "ALLOCATED for a line the L1 does not hold";
        end;
        cache[c][beat.line].state := DIRTY;
        cache[c][beat.line].way := chosen;
        port[c].skidValid := false;
        undefine port[c].skid;
      else
        -- Full set: ask the owner of the oldest way to clean it
        cleanPending := true;
        cleanWay := oldest;
        cleanRequest[entry[oldest].owner][oldest] := true;
      end;

    case LAST:
      if !port[c].openValid then
        error "allocation data without an open allocation";
      end;
      chosen := port[c].openWay;
      if !entry[chosen].valid | entry[chosen].owner != c then
        error "allocation data for a released entry";
      end;
      entry[chosen].filled := true;
      port[c].openValid := false;
      undefine port[c].openWay;
      port[c].skidValid := false;
      undefine port[c].skid;

    case STORE:
      chosen := beat.way;
      if !entry[chosen].valid | entry[chosen].owner != c then
        error "stale store dropped";
      end;
      assert entry[chosen].line = beat.line "store reached another line";
      oldest := 1 - chosen;
      port[c].skidValid := false;
      undefine port[c].skid;
    end;
    end;
  end;

end;

-- Coherence bus
ruleset l : Line do

  rule "bus forwards"
    bus[l].requesterValid & bus[l].ownerValid & !cache[bus[l].owner][l].forward &
    (SNOOP_AFTER_ANSWER | channelCount < CHANNEL_DEPTH)
  ==>
  begin
    cache[bus[l].owner][l].forward := true;
    if !SNOOP_AFTER_ANSWER then
      PushSnoop(l);
      bus[l].snoopEarly := true;
    end;
  end;

  rule "bus grants"
    bus[l].requesterValid & !bus[l].ownerValid &
    (!GRANT_AFTER_RESPONSE | !SnoopsInFlight(l)) &
    port[bus[l].requester].count <= QUEUE_DEPTH - 2
  ==>
  var r : Core;
  begin
    r := bus[l].requester;
    assert cache[r][l].state = MISS "grant without a miss";
    cache[r][l].state := ALLOCATING;
    PushBeat(r, FIRST, l, 0);
    PushBeat(r, LAST, l, 0);
    bus[l].ownerValid := true;
    bus[l].owner := r;
    bus[l].requesterValid := false;
    undefine bus[l].requester;
  end;

  rule "bus presents snoop"
    bus[l].snoopsWaiting > 0 & channelCount < CHANNEL_DEPTH &
    (WRITEBACKS_CONTINUE | !ForwardOutstanding())
  ==>
  begin
    PushSnoop(l);
    bus[l].snoopsWaiting := bus[l].snoopsWaiting - 1;
  end;

end;

-- Snoop channel
rule "block answers snoop"
  channelCount > 0
==>
var l : Line;
var matches : 0..2;
var hitWay : Way;
begin
  l := channel[0];
  for i : 0..CHANNEL_DEPTH - 1 do
    if i + 1 < channelCount then
      channel[i] := channel[i + 1];
    end;
  end;
  channelCount := channelCount - 1;
  undefine channel[channelCount];

  -- Find the line in an allocation that has no way yet
  for c : Core do
    if port[c].skidValid & !port[c].skidConsumed then
      if port[c].skid.kind = FIRST & port[c].skid.line = l then
        error "snoop found its line only in an allocation without a way";
      end;
    end;
  end;

  matches := 0;
  for w : Way do
    if entry[w].valid then
      if entry[w].line = l then
        matches := matches + 1;
        hitWay := w;
      end;
    end;
  end;
  if matches = 0 then
    error "snoop of a dirty line missed";
  end;
  if matches > 1 then
    error "snoop matched two ways";
  end;

  -- Merge an accepted update that has not reached the entry
  for c : Core do
    if port[c].skidValid & !port[c].skidConsumed then
      if (port[c].skid.kind = STORE & port[c].skid.way = hitWay) |
         (port[c].skid.kind = LAST & port[c].openValid & port[c].openWay = hitWay) then
        port[c].skidConsumed := true;
        entry[hitWay].filled := true;
      end;
    end;
  end;
  assert entry[hitWay].filled "snoop read an entry before its allocation data";
  -- Every update that the L1 performed must be in the answer
  for c : Core do
    if PendingBeat(c, l, !COMMIT_ON_ACCEPT) then
      error "snoop answered without an update the L1 performed";
    end;
  end;

  -- Release the way
  entry[hitWay].valid := false;
  undefine entry[hitWay].owner;
  undefine entry[hitWay].line;
  entry[hitWay].filled := false;
  if cleanPending then
    if cleanWay = hitWay then
      cleanPending := false;
      undefine cleanWay;
    end;
  end;
end;

-- Ownership
invariant "one owner per line"
  forall l : Line do
    forall a : Core do forall b : Core do
      (a != b & (cache[a][l].state = ALLOCATING | cache[a][l].state = DIRTY)) ->
        !(cache[b][l].state = ALLOCATING | cache[b][l].state = DIRTY)
    endforall endforall
  endforall;

invariant "one way per line"
  entry[0].valid & entry[1].valid -> entry[0].line != entry[1].line;

invariant "dirty line has its own entry"
  forall c : Core do forall l : Line do
    cache[c][l].state = DIRTY ->
      (entry[cache[c][l].way].valid &
       entry[cache[c][l].way].owner = c &
       entry[cache[c][l].way].line = l)
  endforall endforall;

invariant "no orphan entry"
  forall w : Way do
    entry[w].valid ->
      ((cache[entry[w].owner][entry[w].line].state = DIRTY &
        cache[entry[w].owner][entry[w].line].way = w) |
       SnoopsInFlight(entry[w].line))
  endforall;

-- Deadlock freedom
-- No rule of the quiet model can repeat forever, so a quiet state that is stuck before the
-- work has drained is a deadlock. The verifier runs with stuck-state detection.
function Drained() : boolean;
begin
  return channelCount = 0 & !cleanPending &
    (forall c : Core do
       port[c].count = 0 & !port[c].skidValid &
       (forall w : Way do !cleanRequest[c][w] endforall) &
       (forall l : Line do
          cache[c][l].state != MISS & cache[c][l].state != ALLOCATING & !cache[c][l].forward
        endforall)
     endforall) &
    (forall l : Line do bus[l].snoopsWaiting = 0 & !bus[l].requesterValid endforall);
end;

rule "drained"
  quiet & Drained()
==>
begin
end;
