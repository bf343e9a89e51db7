-- Mirror buffer pipeline model

-- Pipeline rules
-- Every switch is true in the checked model. make model-counterexamples clears them one at
-- a time to show the trace that each rule prevents.
const
  SAMPLE_IN_CYCLE_ONE : true;
  RELEASING_FLOPS : true;
  CONSUMED_MARKS : true;
  SCRUB_WATCHES_BUFFER : true;
  SNOOP_MARKS_LOST : true;
  SCRUB_SKIPS_STALE_TAGS : true;
  HOLD_BEHIND_RESPONSE : true;

  LINES : 2;

  -- Let the bus stall a response also after the upset and the scrub read, for a run longer
  -- than the five minutes of make model
  LATE_STALLS : false;

type
  Port : 0..1;
  Line : 0..LINES - 1;
  Way : 0..1;
  Dw : 0..1;
  Version : 0..1;
  Data : 0..2 * LINES;
  TagValue : 0..LINES;
  Stage : 0..9;
  SnoopSlot : 0..2;
  Ecc : enum { CLEAN, SINGLE, DOUBLE };
  Kind : enum { FIRST, LAST, STORE };
  CoreState : enum { IDLE, ALLOCATING, OWNED, ANSWERED, SNOOPED };
  Outcome : enum { MISS, HIT, POISON_ALL };

  Beat : record
    valid : boolean;
    kind : Kind;
    line : Line;
    way : Way;
    dw : Dw;
    data : Data;
    consumed : boolean;
  end;

  StageBeat : record
    valid : boolean;
    port : Port;
    kind : Kind;
    way : Way;
    dw : Dw;
    data : Data;
    consumed : boolean;
  end;

  BufferEntry : record
    valid : boolean;
    way : Way;
    data : Data;
    held : boolean;
    weak : boolean;
    poison : boolean;
  end;

  Core : record
    state : CoreState;
    line : Line;
    way : Way;
    wayKnown : boolean;
    issued : 0..2;
    stored : boolean;
    version : array [Dw] of Version;
  end;

  WaySample : record
    valid : boolean;
    releasing : boolean;
    lost : boolean;
    pending : boolean;
    pendingLine : Line;
  end;

  Held : record
    valid : boolean;
    data : Data;
  end;

  Cell : record
    data : Data;
    ecc : Ecc;
    mark : boolean;
  end;

  Snoop : record
    stage : Stage;
    line : Line;
    expectHit : boolean;
    expectPort : Port;
    sample : array [Way] of WaySample;
    tag : array [Way] of TagValue;
    tagEcc : array [Way] of Ecc;
    outcome : Outcome;
    hitWay : Way;
  end;

  Scrub : record
    stage : 0..3;
    way : Way;
    skip : array [Dw] of boolean;
    read : array [Dw] of Cell;
    tagEcc : array [Way] of Ecc;
    stale : array [Way] of boolean;
    watch : array [Dw] of boolean;
    allocated : array [Way] of boolean;
  end;

  Machine : record
    core : array [Port] of Core;
    skid : array [Port] of Beat;
    openValid : array [Port] of boolean;
    openWay : array [Port] of Way;
    arbiter : StageBeat;

    valid : array [Way] of boolean;
    owner : array [Way] of Port;
    releasing : array [Way] of boolean;
    lost : array [Way] of boolean;
    lineOf : array [Way] of Line;
    fresh : array [Way] of array [Dw] of boolean;

    tag : array [Way] of TagValue;
    tagEcc : array [Way] of Ecc;
    pending : array [Way] of boolean;
    pendingLine : array [Way] of Line;

    buffer : array [Dw] of BufferEntry;
    cell : array [Way] of array [Dw] of Cell;

    snoop : array [SnoopSlot] of Snoop;
    sinceSnoop : 0..3;
    held : array [Dw] of Held;
    heldTaken : boolean;
    capture : array [Dw] of Cell;
    captureTaken : boolean;
    scrub : Scrub;

    scrubDone : boolean;
    upsetDone : boolean;
    doubleUpset : boolean;
    quiet : boolean;
  end;

var
  m : Machine;

-- Encode a doubleword as its line and version
function Encode(l : Line; v : Version) : Data;
begin
  return 1 + 2 * l + v;
end;

procedure ClearSkid(p : Port);
begin
  m.skid[p].valid := false;
  undefine m.skid[p].kind;
  undefine m.skid[p].line;
  undefine m.skid[p].way;
  undefine m.skid[p].dw;
  undefine m.skid[p].data;
  m.skid[p].consumed := false;
end;

procedure ClearArbiter();
begin
  m.arbiter.valid := false;
  undefine m.arbiter.port;
  undefine m.arbiter.kind;
  undefine m.arbiter.way;
  undefine m.arbiter.dw;
  undefine m.arbiter.data;
  m.arbiter.consumed := false;
end;

procedure ClearBuffer(b : Dw);
begin
  m.buffer[b].valid := false;
  undefine m.buffer[b].way;
  undefine m.buffer[b].data;
  m.buffer[b].held := false;
  m.buffer[b].weak := false;
  m.buffer[b].poison := false;
end;

procedure ClearSnoop(i : SnoopSlot);
begin
  undefine m.snoop[i];
  m.snoop[i].stage := 0;
end;

-- Keep only the line of a released snoop whose response waits for the bus
procedure KeepLine(i : SnoopSlot);
var l : Line;
begin
  l := m.snoop[i].line;
  undefine m.snoop[i];
  m.snoop[i].stage := 9;
  m.snoop[i].line := l;
end;

procedure FreeSnoopRegisters();
begin
  undefine m.held;
  m.heldTaken := false;
  undefine m.capture;
  m.captureTaken := false;
end;

function SnoopsIn(st : Stage) : 0..3;
var n : 0..3;
begin
  n := 0;
  for i : SnoopSlot do
    if m.snoop[i].stage = st then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure ClearScrub();
begin
  undefine m.scrub;
  m.scrub.stage := 0;
end;

-- A line goes to a new owner only after the last snoop of it has answered
function LineBusy(l : Line) : boolean;
begin
  return (exists p : Port do m.core[p].state != IDLE & m.core[p].line = l endexists) |
         (exists i : SnoopSlot do m.snoop[i].stage != 0 & m.snoop[i].line = l endexists);
end;

function Drained() : boolean;
begin
  return !m.arbiter.valid & m.scrub.stage = 0 &
    (forall p : Port do m.core[p].state = IDLE & !m.skid[p].valid endforall) &
    (forall b : Dw do !m.buffer[b].valid endforall) &
    (forall w : Way do !m.pending[w] endforall) &
    (forall i : SnoopSlot do m.snoop[i].stage = 0 endforall);
end;

-- Environment: L1 and bus inputs
function PortActionLegal(p : Port; a : 0..3) : boolean;
begin
  if a = 0 then
    return true;
  end;
  switch m.core[p].state
  case IDLE:
    return a <= LINES & !m.skid[p].valid & !LineBusy(a - 1);
  case ALLOCATING:
    return a = 1 & !m.skid[p].valid & m.core[p].issued = 1;
  case OWNED:
    return a = 3 | (a <= 2 & !m.skid[p].valid & !m.core[p].stored);
  else
    return false;
  end;
end;

procedure PortAction(p : Port; a : 0..3);
var d : Dw;
begin
  if a = 0 then
    return;
  end;
  switch m.core[p].state
  case IDLE:
    m.core[p].state := ALLOCATING;
    m.core[p].line := a - 1;
    m.core[p].wayKnown := false;
    m.core[p].issued := 1;
    m.core[p].stored := false;
    m.core[p].version[0] := 0;
    m.core[p].version[1] := 0;
    m.skid[p].valid := true;
    m.skid[p].kind := FIRST;
    m.skid[p].line := a - 1;
    m.skid[p].dw := 0;
    m.skid[p].data := Encode(a - 1, 0);
    m.skid[p].consumed := false;
  case ALLOCATING:
    m.core[p].issued := 2;
    m.skid[p].valid := true;
    m.skid[p].kind := LAST;
    m.skid[p].line := m.core[p].line;
    m.skid[p].dw := 1;
    m.skid[p].data := Encode(m.core[p].line, 0);
    m.skid[p].consumed := false;
  case OWNED:
    if a = 3 then
      m.core[p].state := ANSWERED;
    else
      d := a - 1;
      m.core[p].stored := true;
      m.core[p].version[d] := 1 - m.core[p].version[d];
      m.skid[p].valid := true;
      m.skid[p].kind := STORE;
      m.skid[p].line := m.core[p].line;
      m.skid[p].way := m.core[p].way;
      m.skid[p].dw := d;
      m.skid[p].data := Encode(m.core[p].line, m.core[p].version[d]);
      m.skid[p].consumed := false;
    end;
  end;
end;

-- Snoop a line once its L1 has answered, and again while that first snoop is in flight.
-- At most two snoops may wait for their response transfer ahead of a new one.
function SnoopLegal(s : 0..LINES) : boolean;
begin
  if s = 0 then
    return true;
  end;
  if m.sinceSnoop < 3 | !exists i : SnoopSlot do m.snoop[i].stage = 0 endexists then
    return false;
  end;
  return exists p : Port do
    (m.core[p].state = ANSWERED | m.core[p].state = SNOOPED) & m.core[p].line = s - 1 &
    (m.core[p].state = ANSWERED |
      !exists i : SnoopSlot do
        exists j : SnoopSlot do
          i != j & m.snoop[i].stage != 0 & m.snoop[j].stage != 0 &
          m.snoop[i].line = s - 1 & m.snoop[j].line = s - 1
        endexists
      endexists)
  endexists;
end;

-- Quiet inputs
-- Each L1 finishes and gives up its line and the bus snoops every answered line, so the
-- quiet model is deterministic and any stall in it is a deadlock.
function QuietPort(p : Port) : 0..3;
begin
  switch m.core[p].state
  case ALLOCATING:
    if !m.skid[p].valid & m.core[p].issued = 1 then
      return 1;
    end;
  case OWNED:
    return 3;
  end;
  return 0;
end;

function QuietSnoop() : 0..LINES;
begin
  if m.sinceSnoop = 3 & exists i : SnoopSlot do m.snoop[i].stage = 0 endexists then
    for p : Port do
      if m.core[p].state = ANSWERED then
        return m.core[p].line + 1;
      end;
    end;
  end;
  return 0;
end;

-- Clock cycle
procedure Cycle(a0 : 0..3; a1 : 0..3; s : 0..LINES; r : 0..2; g : Port; ready : boolean);
var o : Machine;
var snoopRead : boolean;
var tagRead : boolean;
var drain : boolean;
var arbiterMoves : boolean;
var b : Dw;
var w : Way;
var p : Port;
var chosen : Way;
var free : boolean;
var matches : 0..2;
var slot : SnoopSlot;
var transfer : boolean;
var responseLoad : boolean;
var lineLoad : boolean;
var data : array [Dw] of Data;
var poison : array [Dw] of boolean;
var wrote : boolean;
var granted : boolean;
var newSnoop : boolean;
var entered : boolean;
var enteredWay : Way;
var enteredDw : Dw;
begin
  entered := false;
  -- Compare cycle 4 against every undrained update, before anything moves
  for i : SnoopSlot do
    if m.snoop[i].stage = 4 then
      if m.heldTaken then
        error "held doublewords overwritten before cycle 6 used them";
      end;
      m.heldTaken := true;
      for d : Dw do
        m.held[d].valid := false;
        undefine m.held[d].data;
      end;
      if m.snoop[i].outcome = HIT then
        w := m.snoop[i].hitWay;
        for d : Dw do
          if m.buffer[d].valid & !m.buffer[d].weak then
            if m.buffer[d].way = w then
              m.held[d].valid := true;
              m.held[d].data := m.buffer[d].data;
              m.buffer[d].held := true;
            end;
          end;
        end;
        if m.arbiter.valid & !m.arbiter.consumed then
          if m.arbiter.way = w then
            m.held[m.arbiter.dw].valid := true;
            m.held[m.arbiter.dw].data := m.arbiter.data;
            m.arbiter.consumed := CONSUMED_MARKS;
          end;
        end;
        for q : Port do
          if m.skid[q].valid & !m.skid[q].consumed then
            if m.skid[q].kind = FIRST then
              if m.skid[q].line = m.snoop[i].line then
                error "snoop found its line only in an allocation without a way";
              end;
            elsif (m.skid[q].kind = STORE & m.skid[q].way = w) |
                  (m.skid[q].kind = LAST & m.openValid[q] & m.openWay[q] = w) then
              m.held[m.skid[q].dw].valid := true;
              m.held[m.skid[q].dw].data := m.skid[q].data;
              m.skid[q].consumed := CONSUMED_MARKS;
            end;
          end;
        end;
      end;
    end;
  end;

  o := m;

  -- Find what owns the macros this cycle. Only a snoop that hits one way reads the data macros in
  -- its cycle 4, and after a miss or a poisoned answer the banks drain as usual.
  newSnoop := s != 0;
  snoopRead := exists i : SnoopSlot do o.snoop[i].stage = 4 & o.snoop[i].outcome = HIT endexists;
  tagRead := newSnoop | r != 0;
  drain := !snoopRead & r = 0;

  -- Inputs accepted into the skid buffers
  PortAction(0, a0);
  PortAction(1, a1);
  if !SCRUB_WATCHES_BUFFER & o.scrub.stage != 0 then
    for q : Port do
      if m.skid[q].valid & !o.skid[q].valid then
        if m.skid[q].kind = STORE & m.skid[q].way = o.scrub.way then
          m.scrub.watch[m.skid[q].dw] := true;
        end;
        if m.skid[q].kind = LAST & m.openValid[q] & m.openWay[q] = o.scrub.way then
          m.scrub.watch[m.skid[q].dw] := true;
        end;
      end;
    end;
  end;

  -- Drain one doubleword per bank
  if drain then
    for d : Dw do
      if o.buffer[d].valid & !o.buffer[d].held then
        w := o.buffer[d].way;
        if o.buffer[d].poison then
          m.cell[w][d].mark := true;
          m.cell[w][d].ecc := CLEAN;
        else
          m.cell[w][d].data := o.buffer[d].data;
          m.cell[w][d].ecc := CLEAN;
          m.cell[w][d].mark := false;
        end;
        if !o.buffer[d].weak then
          m.fresh[w][d] := false;
        end;
        ClearBuffer(d);
      end;
    end;
  end;

  -- Move the arbiter stage into the buffer
  arbiterMoves := !o.arbiter.valid;
  if o.arbiter.valid then
    if o.arbiter.consumed then
      ClearArbiter();
      arbiterMoves := true;
    else
      b := o.arbiter.dw;
      w := o.arbiter.way;
      if o.arbiter.kind = STORE then
        if !o.valid[w] | o.owner[w] != o.arbiter.port | o.releasing[w] then
          error "store dropped as a protocol error";
        end;
      end;
      if !m.buffer[b].valid | m.buffer[b].way = w then
        if m.buffer[b].valid & m.buffer[b].held then
          error "update merged into an entry held by a snoop";
        end;
        m.buffer[b].valid := true;
        m.buffer[b].way := w;
        m.buffer[b].data := o.arbiter.data;
        m.buffer[b].held := false;
        m.buffer[b].weak := false;
        m.buffer[b].poison := false;
        entered := true;
        enteredWay := w;
        enteredDw := b;
        if SCRUB_WATCHES_BUFFER & o.scrub.stage != 0 then
          if o.scrub.way = w then
            m.scrub.watch[b] := true;
          end;
        end;
        ClearArbiter();
        arbiterMoves := true;
      end;
    end;
  end;

  -- Arbitrate one beat into the arbiter stage
  granted := false;
  for k : 0..1 do
    p := (g + k) % 2;
    if !granted & arbiterMoves & o.skid[p].valid then
      if o.skid[p].consumed then
        ClearSkid(p);
        granted := true;
      else
        switch o.skid[p].kind
        case FIRST:
          free := false;
          for v : Way do
            if !free & !o.valid[v] then
              free := true;
              chosen := v;
            end;
          end;
          if free then
            m.valid[chosen] := true;
            m.owner[chosen] := p;
            m.releasing[chosen] := false;
            m.lost[chosen] := false;
            m.lineOf[chosen] := o.skid[p].line;
            m.pending[chosen] := true;
            m.pendingLine[chosen] := o.skid[p].line;
            m.fresh[chosen][0] := true;
            m.fresh[chosen][1] := true;
            m.openValid[p] := true;
            m.openWay[p] := chosen;
            m.core[p].way := chosen;
            m.core[p].wayKnown := true;
            if o.scrub.stage != 0 then
              m.scrub.allocated[chosen] := true;
            end;
            granted := true;
          end;
        case LAST:
          chosen := o.openWay[p];
          m.openValid[p] := false;
          undefine m.openWay[p];
          granted := true;
        case STORE:
          chosen := o.skid[p].way;
          granted := true;
        end;
        if granted then
          m.arbiter.valid := true;
          m.arbiter.port := p;
          m.arbiter.kind := o.skid[p].kind;
          m.arbiter.way := chosen;
          m.arbiter.dw := o.skid[p].dw;
          m.arbiter.data := o.skid[p].data;
          m.arbiter.consumed := false;
          ClearSkid(p);
        end;
      end;
    end;
  end;

  -- Complete an allocation once the L1 has its index and both beats are in
  for q : Port do
    if m.core[q].state = ALLOCATING & m.core[q].issued = 2 & m.core[q].wayKnown then
      m.core[q].state := OWNED;
    end;
  end;

  -- Write one pending tag
  wrote := false;
  if !tagRead then
    for v : Way do
      if !wrote & o.pending[v] then
        m.tag[v] := o.pendingLine[v];
        m.tagEcc[v] := CLEAN;
        m.pending[v] := false;
        undefine m.pendingLine[v];
        wrote := true;
      end;
    end;
  end;

  -- Advance the snoop pipeline. The response register is the one snoop in stage 8 or 9, and
  -- the line register the one in stage 7.
  transfer := ready & exists i : SnoopSlot do o.snoop[i].stage >= 8 endexists;
  responseLoad := (exists i : SnoopSlot do o.snoop[i].stage = 7 endexists) &
                  (!HOLD_BEHIND_RESPONSE | transfer | !exists i : SnoopSlot do o.snoop[i].stage >= 8 endexists);
  lineLoad := !HOLD_BEHIND_RESPONSE | responseLoad | !exists i : SnoopSlot do o.snoop[i].stage = 7 endexists;
  for i : SnoopSlot do
    switch o.snoop[i].stage
    case 2:
      for v : Way do
        m.snoop[i].tag[v] := o.tag[v];
        m.snoop[i].tagEcc[v] := o.tagEcc[v];
      end;
      m.snoop[i].stage := 3;

    case 3:
      -- Sample the flops now instead of in cycle 1 when that rule is off
      if !SAMPLE_IN_CYCLE_ONE then
        for v : Way do
          m.snoop[i].sample[v].valid := o.valid[v];
          m.snoop[i].sample[v].releasing := o.releasing[v];
          m.snoop[i].sample[v].lost := o.lost[v];
          m.snoop[i].sample[v].pending := o.pending[v];
          undefine m.snoop[i].sample[v].pendingLine;
          if o.pending[v] then
            m.snoop[i].sample[v].pendingLine := o.pendingLine[v];
          end;
        end;
      end;
      -- Take the lost marks as they stand now, which covers a scrub read that marked a way after the sample
      for v : Way do
        m.snoop[i].sample[v].lost := o.snoop[i].sample[v].lost | o.lost[v];
      end;
      matches := 0;
      for v : Way do
        if m.snoop[i].sample[v].valid &
           !(RELEASING_FLOPS & m.snoop[i].sample[v].releasing) then
          if m.snoop[i].sample[v].pending then
            if m.snoop[i].sample[v].pendingLine = o.snoop[i].line then
              matches := matches + 1;
              m.snoop[i].hitWay := v;
            end;
          elsif o.snoop[i].tagEcc[v] != DOUBLE & o.snoop[i].tag[v] = o.snoop[i].line then
            matches := matches + 1;
            m.snoop[i].hitWay := v;
          end;
        end;
      end;
      if matches > 1 then
        error "snoop matched two ways";
      end;
      if matches = 1 then
        m.snoop[i].outcome := HIT;
        if RELEASING_FLOPS then
          m.releasing[m.snoop[i].hitWay] := true;
        end;
      else
        m.snoop[i].outcome := MISS;
        for v : Way do
          if m.snoop[i].sample[v].valid & m.snoop[i].sample[v].lost then
            m.snoop[i].outcome := POISON_ALL;
          end;

          -- Treat an uncorrectable tag as lost in this same lookup
          if SNOOP_MARKS_LOST &
             m.snoop[i].sample[v].valid & !m.snoop[i].sample[v].releasing & !m.snoop[i].sample[v].lost &
             !m.snoop[i].sample[v].pending & o.snoop[i].tagEcc[v] = DOUBLE then
            m.lost[v] := true;
            m.snoop[i].outcome := POISON_ALL;
          end;
        end;
      end;
      undefine m.snoop[i].sample;
      undefine m.snoop[i].tag;
      undefine m.snoop[i].tagEcc;
      m.snoop[i].stage := 4;

    case 4:
      m.snoop[i].stage := 5;

    case 5:
      if o.captureTaken then
        error "capture registers overwritten before cycle 6 used them";
      end;
      m.captureTaken := true;
      if o.snoop[i].outcome = HIT then
        for d : Dw do
          m.capture[d] := o.cell[o.snoop[i].hitWay][d];
        end;
      end;
      m.snoop[i].stage := 6;

    -- Decode into the line register, or hold with the capture and held registers
    case 6:
      if lineLoad then
        for d : Dw do
          poison[d] := false;
          data[d] := 0;
          if o.snoop[i].outcome = HIT then
            if o.held[d].valid then
              data[d] := o.held[d].data;
            elsif o.capture[d].ecc = DOUBLE | o.capture[d].mark then
              poison[d] := true;
            else
              data[d] := o.capture[d].data;
            end;
          elsif o.snoop[i].outcome = POISON_ALL then
            poison[d] := true;
          end;
        end;

        -- Check the line against the L1, whose versions no longer change
        if o.snoop[i].expectHit then
          p := o.snoop[i].expectPort;
          if o.snoop[i].outcome = MISS then
            error "snoop of a dirty line answered miss";
          end;
          if o.snoop[i].outcome = POISON_ALL then
            assert o.lost[o.core[p].way] "poison for a line whose way is not lost";
          else
            assert o.snoop[i].hitWay = o.core[p].way "snoop hit another line's way";
            for d : Dw do
              if poison[d] then
                assert o.doubleUpset "poison without an uncorrectable upset";
              else
                assert data[d] = Encode(o.core[p].line, o.core[p].version[d])
                  "snoop did not return the last accepted store";
              end;
            end;
          end;
        else
          if o.snoop[i].outcome = HIT then
            error "snoop hit a line that no L1 holds dirty";
          end;
          if o.snoop[i].outcome = POISON_ALL then
            assert exists v : Way do o.lost[v] endexists "poison without a lost way";
          end;
        end;
        m.snoop[i].stage := 7;
        FreeSnoopRegisters();
      end;

    -- Load the response register, or hold
    case 7:
      if responseLoad then
        m.snoop[i].stage := 8;
      end;

    -- Transfer a released response
    case 9:
      if transfer then
        ClearSnoop(i);
      end;

    -- Release in the first cycle of the response, and transfer it if the bus is ready
    case 8:
      -- The L1 gives the line up
      if o.snoop[i].expectHit then
        p := o.snoop[i].expectPort;
        m.core[p].state := IDLE;
        undefine m.core[p].line;
        undefine m.core[p].way;
        m.core[p].wayKnown := false;
        m.core[p].issued := 0;
        undefine m.core[p].stored;
        undefine m.core[p].version;
      end;

      -- Release the entry and drop its held updates
      if o.snoop[i].outcome = HIT then
        w := o.snoop[i].hitWay;
        m.valid[w] := false;
        undefine m.owner[w];
        m.releasing[w] := false;
        m.lost[w] := false;
        undefine m.lineOf[w];
        m.fresh[w][0] := false;
        m.fresh[w][1] := false;
        for d : Dw do
          -- Forget the stale row, which no later lookup may use
          m.cell[w][d].data := 0;
          m.cell[w][d].ecc := CLEAN;
          m.cell[w][d].mark := false;

          if m.buffer[d].valid & m.buffer[d].held then
            if m.buffer[d].way = w then
              ClearBuffer(d);
            end;
          end;
        end;
      end;
      if transfer then
        ClearSnoop(i);
      else
        KeepLine(i);
      end;
    end;
  end;
  if SnoopsIn(6) > 1 | SnoopsIn(7) > 1 | SnoopsIn(8) + SnoopsIn(9) > 1 then
    error "snoop overran a held stage";
  end;

  -- Scrub pipeline
  switch o.scrub.stage
  case 1:
    for d : Dw do
      m.scrub.read[d] := o.cell[o.scrub.way][d];
    end;
    for v : Way do
      m.scrub.tagEcc[v] := o.tagEcc[v];
      -- Note a way whose tag write is still pending, because the macro holds its old tag
      m.scrub.stale[v] := SCRUB_SKIPS_STALE_TAGS & o.pending[v];
    end;
    m.scrub.stage := 2;

  case 2:
    m.scrub.stage := 3;

  case 3:
    w := o.scrub.way;
    for d : Dw do
      if !o.lost[w] & !o.scrub.skip[d] & !m.scrub.watch[d] & !m.buffer[d].valid then
        if o.scrub.read[d].ecc = SINGLE & !o.scrub.read[d].mark then
          m.buffer[d].valid := true;
          m.buffer[d].way := w;
          m.buffer[d].data := o.scrub.read[d].data;
          m.buffer[d].held := false;
          m.buffer[d].weak := true;
          m.buffer[d].poison := false;
        elsif o.scrub.read[d].ecc = DOUBLE & !o.scrub.read[d].mark then
          m.buffer[d].valid := true;
          m.buffer[d].way := w;
          undefine m.buffer[d].data;
          m.buffer[d].held := false;
          m.buffer[d].weak := true;
          m.buffer[d].poison := true;
        end;
      end;
    end;

    -- Check every tag way of the set, the others as well as the read entry's own
    for v : Way do
      if !m.scrub.allocated[v] & !o.scrub.stale[v] & m.valid[v] & !m.releasing[v] & !o.lost[v] & !m.pending[v] then
        if m.scrub.tagEcc[v] = SINGLE & !tagRead & !wrote then
          m.tagEcc[v] := CLEAN;
          wrote := true;
        elsif m.scrub.tagEcc[v] = DOUBLE then
          m.lost[v] := true;
        end;
      end;
    end;
    ClearScrub();
  end;

  -- Start a scrub read
  if r != 0 then
    w := r - 1;
    m.scrubDone := true;
    m.scrub.stage := 1;
    m.scrub.way := w;
    for d : Dw do
      m.scrub.skip[d] := o.buffer[d].valid & o.buffer[d].way = w;
      m.scrub.watch[d] := SCRUB_WATCHES_BUFFER & entered & enteredWay = w & enteredDw = d;
    end;
    for v : Way do
      m.scrub.allocated[v] := false;
    end;
  end;

  -- Accept a snoop and sample the flops at the end of cycle 1
  if newSnoop then
    if m.snoop[0].stage = 0 then
      slot := 0;
    elsif m.snoop[1].stage = 0 then
      slot := 1;
    else
      slot := 2;
    end;
    assert m.snoop[slot].stage = 0 "more than three snoops in flight";
    m.snoop[slot].stage := 2;
    m.snoop[slot].line := s - 1;
    m.snoop[slot].expectHit := false;
    for q : Port do
      if m.core[q].state = ANSWERED & m.core[q].line = s - 1 then
        m.snoop[slot].expectHit := true;
        m.snoop[slot].expectPort := q;
        m.core[q].state := SNOOPED;
      end;
    end;
    for v : Way do
      m.snoop[slot].sample[v].valid := m.valid[v];
      m.snoop[slot].sample[v].releasing := m.releasing[v];
      m.snoop[slot].sample[v].lost := m.lost[v];
      m.snoop[slot].sample[v].pending := m.pending[v];
      if m.pending[v] then
        m.snoop[slot].sample[v].pendingLine := m.pendingLine[v];
      end;
    end;
    m.sinceSnoop := 0;
  elsif m.sinceSnoop < 3 then
    m.sinceSnoop := m.sinceSnoop + 1;
  end;

  -- Report a frozen quiet model as a deadlock
  if o.quiet & m = o then
    error "pipeline deadlock";
  end;
end;

startstate
begin
  undefine m;
  for p : Port do
    m.core[p].state := IDLE;
    m.core[p].wayKnown := false;
    m.core[p].issued := 0;
    undefine m.core[p].stored;
    ClearSkid(p);
    m.openValid[p] := false;
  end;
  ClearArbiter();
  for w : Way do
    m.valid[w] := false;
    m.releasing[w] := false;
    m.lost[w] := false;
    m.pending[w] := false;
    m.tag[w] := LINES;
    m.tagEcc[w] := CLEAN;
    for d : Dw do
      m.fresh[w][d] := false;
      m.cell[w][d].data := 0;
      m.cell[w][d].ecc := CLEAN;
      m.cell[w][d].mark := false;
    end;
  end;
  for d : Dw do
    ClearBuffer(d);
  end;
  for i : SnoopSlot do
    ClearSnoop(i);
  end;
  FreeSnoopRegisters();
  m.sinceSnoop := 3;
  ClearScrub();
  m.scrubDone := false;
  m.upsetDone := false;
  m.doubleUpset := false;
  m.quiet := false;
end;

-- Clock with free inputs
ruleset a0 : 0..3; a1 : 0..3; s : 0..LINES; r : 0..2; g : Port; ready : boolean do
  rule "cycle"
    !m.quiet &
    (g = 0 | (m.skid[0].valid & m.skid[1].valid)) &
    (ready | ((LATE_STALLS | (!m.upsetDone & !m.scrubDone)) &
              exists i : SnoopSlot do m.snoop[i].stage >= 8 endexists)) &
    PortActionLegal(0, a0) & PortActionLegal(1, a1) & SnoopLegal(s) &
    !(m.core[0].state = IDLE & m.core[1].state = IDLE & a0 != 0 & a0 = a1) &
    (r = 0 | (!m.scrubDone & s = 0 & m.valid[r - 1] & !m.lost[r - 1] &
              !m.fresh[r - 1][0] & !m.fresh[r - 1][1] & !m.pending[r - 1] &
              !exists i : SnoopSlot do m.snoop[i].stage = 4 endexists))
  ==>
  begin
    Cycle(a0, a1, s, r, g, ready);
  end;
end;

-- Clock with the quiet inputs
rule "quiet cycle"
  m.quiet & !Drained()
==>
begin
  Cycle(QuietPort(0), QuietPort(1), QuietSnoop(), 0, 0, true);
end;

rule "drained"
  m.quiet & Drained()
==>
begin
end;

rule "quiet"
  !m.quiet
==>
begin
  m.quiet := true;
end;

-- One upset between two cycles
ruleset w : Way; d : Dw; double : boolean do
  rule "data upset"
    !m.upsetDone & m.valid[w] & m.cell[w][d].ecc = CLEAN & !m.cell[w][d].mark
  ==>
  begin
    m.cell[w][d].ecc := double ? DOUBLE : SINGLE;
    m.doubleUpset := double;
    m.upsetDone := true;
  end;
end;

ruleset w : Way; double : boolean do
  rule "tag upset"
    !m.upsetDone & m.valid[w] & !m.pending[w]
  ==>
  begin
    m.tagEcc[w] := double ? DOUBLE : SINGLE;
    m.doubleUpset := double;
    m.upsetDone := true;
  end;
end;

-- Ownership
invariant "one way per line"
  (m.valid[0] & m.valid[1] & !m.lost[0] & !m.lost[1]) -> m.lineOf[0] != m.lineOf[1];

invariant "owner holds its own way"
  forall p : Port do
    (m.core[p].state != IDLE & m.core[p].wayKnown) ->
      (m.valid[m.core[p].way] & m.owner[m.core[p].way] = p &
       m.lineOf[m.core[p].way] = m.core[p].line)
  endforall;

invariant "no orphan way"
  forall w : Way do
    (m.valid[w] & !m.lost[w]) ->
      (m.core[m.owner[w]].state != IDLE & m.core[m.owner[w]].wayKnown &
       m.core[m.owner[w]].way = w)
  endforall;
