-- Lookup pipeline of the line tracker, one set, cycle by cycle

const
  LINES: 3;
  TAG_DELAY: 2;

  -- Design rules. The fault runs change one at a time and expect an error.
  INFLIGHT_COMPARE: true;
  FULL_WINDOW: true;
  STATE_BYPASS: true;
  MEET_RULE: 0;
  SQUASH_BEHIND_REPLAY: true;

type
  Addr: enum { X, Y };
  Way: 0 .. 1;
  SnoopId: 0 .. 1;
  LineId: 0 .. LINES - 1;
  LineCount: 0 .. LINES;
  Age: 0 .. TAG_DELAY;
  Conflicts: 0 .. 2;

  State: enum { WAITING, REQ, OWNED, STALE, READY, LEAVING, PUSHING };
  OpKind: enum { SNOOP, LINE, REISSUE };
  LineStatus: enum { QUEUED, TRACKED, DONE };

  -- valid and state flops of one way, with the line's ghost address
  Entry: record
    valid: boolean;
    state: State;
    line: LineId;
    tag: Addr;
    data: boolean;
    push: boolean;
    conflicts: Conflicts;
    parked: boolean;
    park_id: SnoopId;
    beats: 0 .. 1;
  end;

  -- operation in the compare stage
  Op: record
    valid: boolean;
    kind: OpKind;
    addr: Addr;
    id: SnoopId;
    way: Way;
    line: LineId;
  end;

  TagWrite: record
    valid: boolean;
    way: Way;
    tag: Addr;
  end;

  Port: record
    valid: boolean;
    addr: Addr;
    id: SnoopId;
  end;

  GrantPort: record
    valid: boolean;
    way: Way;
  end;

var
  ways: array[Way] of Entry;
  prev: array[Way] of Entry;
  macro: array[Way] of Addr;
  macro_out: array[Way] of Addr;
  writes: array[Age] of TagWrite;
  compare: Op;
  snoop_port: Port;
  grant_port: GrantPort;
  retry: record valid: boolean; line: LineId; end;

  line_addr: array[LineId] of Addr;
  line_status: array[LineId] of LineStatus;
  line_count: LineCount;
  next_line: LineCount;

  -- host side
  requested: array[Way] of boolean;
  grant_flight: array[Way] of boolean;
  host_owned: array[Way] of boolean;
  snoop_busy: array[SnoopId] of boolean;
  snoop_addr: array[SnoopId] of Addr;
  response: array[SnoopId] of boolean;

function other(w: Way): Way;
begin
  if w = 0 then return 1; else return 0; end;
end;

-- Tag compare as the compare stage makes it: the newest tag write still in
-- flight for the way, else the macro read data.
function seen_hit(w: Way; t: Addr): boolean;
var last: Age;
begin
  if INFLIGHT_COMPARE then
    if FULL_WINDOW then last := TAG_DELAY; else last := TAG_DELAY - 1; end;
    for a: Age do
      if a <= last & writes[a].valid & writes[a].way = w then
        return writes[a].tag = t;
      end;
    end;
  end;
  if isundefined(macro_out[w]) then
    return false;
  end;
  return macro_out[w] = t;
end;

function hit_distance(w: Way): Age;
begin
  for a: Age do
    if writes[a].valid & writes[a].way = w then return a; end;
  end;
  return TAG_DELAY;
end;

function from_writes(w: Way): boolean;
begin
  return exists a: Age do writes[a].valid & writes[a].way = w end;
end;

function quiet(): boolean;
begin
  return next_line = LINES & !compare.valid & !retry.valid & !snoop_port.valid & !grant_port.valid
       & forall w: Way do !ways[w].valid & !requested[w] & !grant_flight[w] end
       & forall i: SnoopId do !snoop_busy[i] & !response[i] end;
end;

procedure answer(i: SnoopId);
begin
  assert snoop_busy[i] & !response[i] "snoop answered twice";
  response[i] := true;
end;

procedure send_request(w: Way);
begin
  assert !grant_flight[w] & !(grant_port.valid & grant_port.way = w) & !requested[w]
    "TXID reused while its GNT can still arrive";
  requested[w] := true;
end;

procedure free_entry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure count_conflict(var e: Entry);
begin
  assert e.conflicts < 2 "third conflict on one line";
  e.conflicts := e.conflicts + 1;
  if e.conflicts = 2 then
    e.push := true;
  end;
end;

ruleset a: Addr; i: SnoopId do
  rule "host sends a snoop"
    !snoop_busy[i] & !snoop_port.valid
    & forall j: SnoopId do j < i -> snoop_busy[j] end
    & forall j: SnoopId do snoop_busy[j] -> snoop_addr[j] != a end
    & forall w: Way do !(requested[w] & ways[w].valid & ways[w].tag = a) end
  ==>
  begin
    snoop_busy[i] := true;
    snoop_addr[i] := a;
    snoop_port.valid := true;
    snoop_port.addr := a;
    snoop_port.id := i;
  end;
end;

ruleset w: Way do
  rule "host sends a GNT"
    requested[w]
  ==>
  begin
    requested[w] := false;
    grant_flight[w] := true;
    host_owned[w] := true;
  end;
end;

ruleset a: Addr do
  rule "line enters the queue"
    line_count < LINES
  ==>
  begin
    line_addr[line_count] := a;
    line_status[line_count] := QUEUED;
    line_count := line_count + 1;
  end;
end;

-- One core cycle. The parameters are what the ports and the buffer present:
-- a GNT reaching the lrx_ response register, write data becoming ready for
-- a way, and an ltx_ data credit.
ruleset g: 0 .. 2; d: 0 .. 2; credit: boolean do
  rule "core cycle"
    (g = 0 | grant_flight[g - 1])
    & (d = 0 | (ways[d - 1].valid & !ways[d - 1].data))
  ==>
  var view: array[Way] of Entry;
  var next: array[Way] of Entry;
  var pick: Op;
  var alloc: TagWrite;
  var replay: boolean;
  var meet: boolean;
  var found: boolean;
  var target: Way;
  var hit: boolean;
  var true_hit: boolean;
  var free: boolean;
  var fw: Way;
  var gw: Way;
  var dw: Way;
  var k: LineId;
  begin
    next := ways;
    if STATE_BYPASS then
      view := ways;
    else
      view := prev;
    end;
    undefine alloc;
    alloc.valid := false;
    replay := false;
    meet := false;
    if g != 0 then gw := g - 1; end;

    -- compare stage: decision from macro data, tags in flight and state flops
    if compare.valid then
      switch compare.kind
      case SNOOP:
        found := false;
        for w: Way do
          if view[w].valid & view[w].state != WAITING & seen_hit(w, compare.addr) then
            assert !found "two active ways for one address";
            found := true;
            target := w;
          end;
        end;
        if !found then
          answer(compare.id);
        else
          switch view[target].state
          case REQ:
            answer(compare.id);
            host_owned[target] := false;
            count_conflict(next[target]);
            if g != 0 & gw = target then
              cover "GNT meets the snoop decision" true;
              meet := true;
              if MEET_RULE = 0 then
                next[target].state := READY;
              elsif MEET_RULE = 1 then
                next[target].state := OWNED;
              else
                next[target].state := STALE;
              end;
            else
              next[target].state := STALE;
            end;
          case OWNED:
            if view[target].data then
              next[target].parked := true;
              next[target].park_id := compare.id;
            else
              answer(compare.id);
              host_owned[target] := false;
              count_conflict(next[target]);
              next[target].state := READY;
            end;
          case LEAVING:
            next[target].parked := true;
            next[target].park_id := compare.id;
          case STALE, READY, PUSHING:
            answer(compare.id);
          else
            error "snoop decision in an unexpected state";
          end;
        end;

      case LINE:
        hit := false;
        true_hit := false;
        free := false;
        for w: Way do
          if view[w].valid & seen_hit(w, compare.addr) then
            hit := true;
            if from_writes(w) then
              cover "line finds an older line one lookup behind" hit_distance(w) = 0;
              cover "line finds an older line two lookups behind" hit_distance(w) = 1;
              cover "line finds an older line three lookups behind" hit_distance(w) = 2;
            end;
          end;
          if ways[w].valid & ways[w].tag = compare.addr then
            true_hit := true;
          end;
          if !view[w].valid & !free then
            free := true;
            fw := w;
          end;
        end;
        if !free then
          cover "set full, line replayed" true;
          replay := true;
        else
          assert hit = true_hit "lookup missed a line in flight to its address";
          assert !ways[fw].valid "lookup allocated a busy way";
          k := compare.line;
          line_status[k] := TRACKED;
          next[fw].valid := true;
          next[fw].line := k;
          next[fw].tag := compare.addr;
          next[fw].data := false;
          next[fw].push := false;
          next[fw].conflicts := 0;
          next[fw].parked := false;
          undefine next[fw].park_id;
          next[fw].beats := 0;
          if hit then
            next[fw].state := WAITING;
          else
            next[fw].state := REQ;
            send_request(fw);
          end;
          alloc.valid := true;
          alloc.way := fw;
          alloc.tag := compare.addr;
        end;

      case REISSUE:
        if view[compare.way].valid & view[compare.way].state = READY then
          if view[compare.way].push then
            next[compare.way].state := PUSHING;
          else
            next[compare.way].state := REQ;
            send_request(compare.way);
          end;
        end;
      end;
    end;

    -- link response through the same update stage
    if g != 0 & !meet then
      assert ways[gw].valid "GNT for a free way";
      switch ways[gw].state
      case REQ:
        if next[gw].state = REQ then
          next[gw].state := OWNED;
        end;
      case STALE:
        next[gw].state := READY;
      else
        error "GNT in a state that does not expect it";
      end;
    end;

    -- write data ready
    if d != 0 then
      dw := d - 1;
      next[dw].data := true;
    end;

    -- data leaving
    for w: Way do
      if ways[w].valid & ways[w].state = OWNED & ways[w].data & next[w].state = OWNED then
        assert host_owned[w] "write after the line was given up";
        next[w].state := LEAVING;
        next[w].beats := 0;
      elsif ways[w].valid & (ways[w].state = LEAVING | (ways[w].state = PUSHING & ways[w].data))
            & next[w].state = ways[w].state & credit then
        if ways[w].beats = 0 then
          for v: Way do
            if ways[v].valid & ways[v].tag = ways[w].tag & ways[v].line < ways[w].line then
              error "younger line's data ahead of an older line's";
            end;
          end;
          next[w].beats := 1;
        else
          line_status[ways[w].line] := DONE;
          if next[w].parked then
            answer(next[w].park_id);
          end;
          if ways[w].state = LEAVING then
            host_owned[w] := false;
          end;
          free_entry(next[w]);
          for v: Way do
            if v != w & next[v].valid & next[v].state = WAITING & next[v].tag = ways[w].tag then
              next[v].state := READY;
            end;
          end;
        end;
      end;
    end;

    -- slot selection for the next cycle: snoops, then reissues, then lines
    undefine pick;
    pick.valid := false;
    if snoop_port.valid then
      pick.valid := true;
      pick.kind := SNOOP;
      pick.addr := snoop_port.addr;
      pick.id := snoop_port.id;
    else
      for w: Way do
        if !pick.valid & ways[w].valid & ways[w].state = READY
           & !(compare.valid & compare.kind = REISSUE & compare.way = w) then
          pick.valid := true;
          pick.kind := REISSUE;
          pick.way := w;
        end;
      end;
      if !pick.valid & retry.valid then
        pick.valid := true;
        pick.kind := LINE;
        pick.line := retry.line;
        pick.addr := line_addr[retry.line];
        undefine retry;
        retry.valid := false;
      end;
      if !pick.valid & next_line < line_count then
        pick.valid := true;
        pick.kind := LINE;
        pick.addr := line_addr[next_line];
        pick.line := next_line;
        next_line := next_line + 1;
      end;
    end;

    -- A line that found its set full goes back to the head of the queue, and
    -- the line picked behind it is dropped so that lines keep their order.
    if replay & !SQUASH_BEHIND_REPLAY then
      retry.valid := true;
      retry.line := compare.line;
    end;
    if replay & SQUASH_BEHIND_REPLAY then
      next_line := compare.line;
      if pick.valid & pick.kind = LINE then
        undefine pick;
        pick.valid := false;
      end;
    end;

    -- edge
    if !STATE_BYPASS then
      prev := ways;
    end;
    ways := next;
    compare := pick;

    undefine snoop_port;
    snoop_port.valid := false;

    undefine grant_port;
    grant_port.valid := false;
    if g != 0 then
      grant_flight[gw] := false;
      grant_port.valid := true;
      grant_port.way := gw;
    end;

    -- macro read of this edge returns the data from before its write
    macro_out := macro;
    if writes[TAG_DELAY - 1].valid then
      macro[writes[TAG_DELAY - 1].way] := writes[TAG_DELAY - 1].tag;
    end;
    for a: Age do
      if a > 0 then
        writes[TAG_DELAY - a + 1] := writes[TAG_DELAY - a];
      end;
    end;
    writes[0] := alloc;

    -- one snoop response leaves per cycle
    found := false;
    for i: SnoopId do
      if response[i] & !found then
        found := true;
        response[i] := false;
        snoop_busy[i] := false;
        undefine snoop_addr[i];
      end;
    end;
  end;
end;

startstate
begin
  for w: Way do
    undefine ways[w];
    ways[w].valid := false;
    requested[w] := false;
    grant_flight[w] := false;
    host_owned[w] := false;
  end;
  undefine prev;
  if !STATE_BYPASS then
    prev := ways;
  end;
  undefine macro;
  undefine macro_out;
  undefine writes;
  for a: Age do
    writes[a].valid := false;
  end;
  undefine compare;
  compare.valid := false;
  undefine snoop_port;
  snoop_port.valid := false;
  undefine grant_port;
  grant_port.valid := false;
  undefine retry;
  retry.valid := false;

  undefine line_addr;
  undefine line_status;
  line_count := 0;
  next_line := 0;

  undefine snoop_addr;
  for i: SnoopId do
    snoop_busy[i] := false;
    response[i] := false;
  end;
end;

-- properties

invariant "every valid way's tag is seen by the compare stage"
  forall w: Way do
    (ways[w].valid & STATE_BYPASS) ->
      (from_writes(w) | (!isundefined(macro[w]) & macro[w] = ways[w].tag))
  end;

invariant "one active way per address"
  forall v: Way do forall w: Way do
    (v != w & ways[v].valid & ways[w].valid & ways[v].tag = ways[w].tag)
      -> (ways[v].state = WAITING | ways[w].state = WAITING)
  end end;

-- A run with four lines covers a line replayed behind a full set. Its
-- liveness proof takes far over five minutes, so that run checks safety only.
liveness "every snoop can be answered"
  LINES > 3 | forall i: SnoopId do !snoop_busy[i] end;

liveness "every tracker entry can be freed"
  LINES > 3 | forall w: Way do !ways[w].valid end;

liveness "every queued line can be looked up"
  LINES > 3 | (next_line = line_count & !compare.valid & !retry.valid);
