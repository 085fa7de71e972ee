-- Lookup pipeline of the line tracker with its write stage and hold table, cycle by cycle

const
  LINES: 3;
  RSP_CREDITS: 1;
  SNOOPS: 2;
  CHECK_LIVENESS: false;

  -- Two entries, either one set of two ways or two sets of one way. With two
  -- sets, X is in set 0 and Y in set 1. HOLDS is the size of the hold table
  -- (0 to 2), and with 0 every line that finds its set full waits in the queue.
  SETS: 1;
  WAYS: 2;
  HOLDS: 1;

  -- A transport reset starts one flush, which the model follows for its first
  -- FLUSH_CYCLES cycles. It then frees the tracker at once.
  FLUSH: false;
  FLUSH_CYCLES: 2;

  -- Design rules. The fault runs change one at a time and expect an error.
  INFLIGHT_COMPARE: true;
  FULL_WINDOW: true;
  SAME_SET_SPACING: true;
  FLAGS_FORWARD: true;
  CONFLICT_HOLDS_LINE: true;
  FREED_LINE_MISSES: true;
  ANSWERED_LINE_MISSES: true;
  ANSWER_BEFORE_REQUEST: true;
  MEET_RULE: 0;
  CANCEL_BEHIND_FULL_SET: true;
  PARK_WAITS_FOR_SNOOP: true;
  PARK_KEEPS_CREDIT: true;
  HOLD_BEHIND: true;
  HOLD_LATE_COMMIT: true;
  HOLD_KEEPS_BUSY: true;
  HOLD_SEES_FREE: true;
  FLUSH_CLOSES_TAKE: true;

type
  Addr: enum { X, Y };
  Way: 0 .. SETS * WAYS - 1;
  SetId: 0 .. SETS - 1;
  Hold: 0 .. 1;
  SnoopId: 0 .. SNOOPS - 1;
  LineId: 0 .. LINES - 1;
  LineCount: 0 .. LINES;
  Credits: 0 .. RSP_CREDITS;
  Conflicts: 0 .. 2;

  State: enum { WAITING, REQ, OWNED, STALE, READY, LEAVING, PUSHING, ANSWERING, ANSWERED };
  OpKind: enum { SNOOP, LINE, REISSUE };
  CommandKind: enum { ALLOC, PARK, CONFLICT, SERVICE };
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

  -- operation in the compare or decide stage
  Op: record
    valid: boolean;
    kind: OpKind;
    addr: Addr;
    id: SnoopId;
    way: Way;
    line: LineId;
    read: array[Way] of Addr;
    equal: array[Way] of boolean;
    service_tag: Addr;
    held: boolean;
    hold: Hold;
  end;

  -- decision's command in the write stage
  Command: record
    valid: boolean;
    kind: CommandKind;
    way: Way;
    line: LineId;
    tag: Addr;
    waiting: boolean;
    id: SnoopId;
    meet: boolean;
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

  ResponsePort: record
    valid: boolean;
    id: SnoopId;
  end;

  -- hold table entry, with the line's ghost number
  HoldEntry: record
    valid: boolean;
    line: LineId;
    wake: boolean;
    data: boolean;
    event: boolean;
    redirect: boolean;
    behind: array[Hold] of boolean;
    way: Way;
  end;

  -- arrival queue item: a TXID, or a mark naming a hold entry
  Item: record
    mark: boolean;
    way: Way;
    hold: Hold;
  end;

  Pairing: record
    valid: boolean;
    line: LineId;
    item: Item;
  end;

var
  ways: array[Way] of Entry;
  prev: array[Way] of Entry;
  macro: array[Way] of Addr;
  write: TagWrite;
  written: TagWrite;
  compare: Op;
  decide: Op;
  command: Command;
  line_failed: boolean;
  snoop_port: Port;
  grant_port: GrantPort;
  response_port: ResponsePort;
  response_credits: Credits;
  retry: record valid: boolean; line: LineId; end;
  holds: array[Hold] of HoldEntry;

  -- arrival queue: lines popped from the line queue and beats, both in line order
  popped: LineCount;
  arrived: LineCount;
  items: array[LineId] of Item;
  pairing: Pairing;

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

  -- flush cycle, 0 outside the flush
  flush: 0 .. FLUSH_CYCLES + 1;
  flushed: boolean;

function set_of(w: Way): SetId;
begin
  return w / WAYS;
end;

function addr_set(a: Addr): SetId;
begin
  if SETS = 2 & a = Y then return 1; else return 0; end;
end;

function held_in_set(s: SetId): boolean;
begin
  return exists h: Hold do holds[h].valid & addr_set(line_addr[holds[h].line]) = s end;
end;

function hold_busy(h: Hold): boolean;
begin
  if HOLD_KEEPS_BUSY then
    return holds[h].valid | holds[h].event | holds[h].redirect;
  end;
  return holds[h].valid;
end;

-- Compare stage: the tag still in the write register (decided one cycle
-- ago), else the one in the written register (two cycles ago, whose macro
-- write lands at the edge of this lookup's read), else the macro word. With
-- same-set spacing no lookup of the set is decided in the compare cycle.
function compare_equal(w: Way; t: Addr): boolean;
begin
  if INFLIGHT_COMPARE & write.valid & write.way = w then
    return write.tag = t;
  end;
  if INFLIGHT_COMPARE & FULL_WINDOW & written.valid & written.way = w then
    return written.tag = t;
  end;
  if isundefined(compare.read[w]) then
    return false;
  end;
  return compare.read[w] = t;
end;

function op_set(o: Op): SetId;
begin
  if o.kind = REISSUE then return set_of(o.way); else return addr_set(o.addr); end;
end;

-- Select holds back an operation of the set in compare. A line that will be
-- cancelled behind a full set does not count.
function set_free(s: SetId): boolean;
begin
  return !SAME_SET_SPACING | !compare.valid
         | (compare.kind = LINE & !compare.held & line_failed)
         | op_set(compare) != s;
end;

function snoop_count(o: Op): 0 .. 1;
begin
  if o.valid & o.kind = SNOOP then return 1; else return 0; end;
end;

procedure answer(i: SnoopId);
begin
  assert snoop_busy[i] "snoop answered twice";
  assert !response_port.valid "two snoop answers in one cycle";
  assert response_credits > 0 "ltx_rsp written without a credit";
  response_port.valid := true;
  response_port.id := i;
  response_credits := response_credits - 1;
end;

procedure send_request(w: Way);
begin
  assert !grant_flight[w] & !(grant_port.valid & grant_port.way = w) & !requested[w]
    "TXID reused while its GNT can still arrive";
  requested[w] := true;
end;

procedure count_conflict(var e: Entry);
begin
  assert e.conflicts < 2 "third conflict on one line";
  e.conflicts := e.conflicts + 1;
  if e.conflicts = 2 then
    e.push := true;
  end;
end;

-- free a way and let the line waiting behind it ask for the line
procedure release(w: Way; var next: array[Way] of Entry);
var tag: Addr;
begin
  tag := next[w].tag;
  undefine next[w];
  next[w].valid := false;
  for v: Way do
    if v != w & next[v].valid & next[v].state = WAITING & next[v].tag = tag then
      next[v].state := READY;
    end;
  end;
end;

-- The write stage: the command of the previous cycle's decision reaches its
-- entry ahead of the events of this cycle.
procedure apply_command(c: Command; var next: array[Way] of Entry);
begin
  switch c.kind
  case ALLOC:
    assert !next[c.way].valid "lookup allocated a busy way";
    next[c.way].valid := true;
    next[c.way].line := c.line;
    next[c.way].tag := c.tag;
    next[c.way].data := false;
    next[c.way].push := false;
    next[c.way].conflicts := 0;
    next[c.way].parked := false;
    undefine next[c.way].park_id;
    next[c.way].beats := 0;
    if c.waiting then
      next[c.way].state := WAITING;
    else
      next[c.way].state := REQ;
    end;
  case PARK:
    next[c.way].parked := true;
    next[c.way].park_id := c.id;
  case CONFLICT:
    count_conflict(next[c.way]);
    -- A GNT taken in the decision cycle is the stale one.
    if c.meet then
      cover "conflict lands on a line granted in the decision cycle" true;
      if MEET_RULE = 0 then
        next[c.way].state := READY;
      elsif MEET_RULE = 2 then
        next[c.way].state := STALE;
      end;
    elsif next[c.way].state = REQ then
      next[c.way].state := STALE;
    else
      next[c.way].state := READY;
    end;
  case SERVICE:
    assert next[c.way].valid & next[c.way].state = READY "reissue of a line not ready for it";
    if next[c.way].push then
      next[c.way].state := PUSHING;
    else
      next[c.way].state := REQ;
    end;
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
    line_count < LINES & flush = 0
  ==>
  begin
    line_addr[line_count] := a;
    line_status[line_count] := QUEUED;
    line_count := line_count + 1;
  end;
end;

-- One core cycle. The parameters are what the ports and the buffer present:
-- a GNT reaching the lrx_ response register, the next line's write-data beat
-- arriving, an ltx_ data credit and an ltx_rsp credit coming back.
ruleset g: 0 .. SETS * WAYS; arrive: boolean; credit: boolean; returned: boolean do
  rule "core cycle"
    (g = 0 | grant_flight[g - 1])
    & (!arrive | (arrived < line_count & flush = 0))
    & (!returned | response_credits < RSP_CREDITS)
    & flush <= FLUSH_CYCLES
  ==>
  var view: array[Way] of Entry;
  var next: array[Way] of Entry;
  var pick: Op;
  var moved: Op;
  var issued: Command;
  var alloc: TagWrite;
  var freed: array[Way] of boolean;
  var park_send: boolean;
  var park_way: Way;
  var line_freed: array[Way] of boolean;
  var held: 0 .. 2;
  var line_fail: boolean;
  var blocked: boolean;
  var hold_now: boolean;
  var hold_free: Hold;
  var hold_room: boolean;
  var held_commit: boolean;
  var held_late: boolean;
  var retried: boolean;
  var retry_hold: Hold;
  var pop: boolean;
  var popped_item: Item;
  var capture: boolean;
  var reported: boolean;
  var passed: boolean;
  var held_op: boolean;
  var emptied: array[SetId] of boolean;
  var cancel: boolean;
  var found: boolean;
  var flush_cancel: boolean;
  var target: Way;
  var hit: boolean;
  var true_hit: boolean;
  var free: boolean;
  var fw: Way;
  var gw: Way;
  var sw: Way;
  var k: LineId;
  begin
    -- The entries take the write stage's command first. Decide sees the flags
    -- gathered in the compare cycle brought forward to the start of this one,
    -- which are the entry flops as they stand.
    next := ways;
    if command.valid then
      apply_command(command, next);
    end;
    if FLAGS_FORWARD then
      view := ways;
    else
      view := prev;
    end;
    undefine issued;
    issued.valid := false;
    undefine alloc;
    alloc.valid := false;
    line_fail := false;
    hold_now := false;
    held_commit := false;
    held_late := false;
    pop := false;
    undefine popped_item;
    cancel := false;
    if g != 0 then gw := g - 1; end;

    -- parked answer of this cycle
    park_send := false;
    for w: Way do
      if !park_send & ways[w].valid & ways[w].state = ANSWERING then
        park_send := true;
        park_way := w;
      end;
    end;
    if PARK_WAITS_FOR_SNOOP & snoop_count(decide) = 1 then
      park_send := false;
    end;
    if PARK_KEEPS_CREDIT & response_credits <= snoop_count(compare) then
      park_send := false;
    end;
    if !PARK_KEEPS_CREDIT & response_credits = 0 then
      park_send := false;
    end;

    -- ways freed in this cycle, which no lookup matches
    for w: Way do
      freed[w] := FREED_LINE_MISSES & ways[w].valid & credit & !ways[w].parked
                & (ways[w].state = LEAVING | (ways[w].state = PUSHING & ways[w].data))
                & ways[w].beats = 1;
    end;
    if park_send & FREED_LINE_MISSES then
      freed[park_way] := true;
    end;
    -- An entry takes its parked answer one cycle after the answer is written,
    -- and decide does not match it in that cycle either.
    for w: Way do
      if ANSWERED_LINE_MISSES & ways[w].valid & ways[w].state = ANSWERED then
        freed[w] := true;
      end;
    end;
    cover "lookup meets a line whose parked answer was written in the cycle before"
      LINES < 2 | (decide.valid & decide.kind != REISSUE & exists w: Way do
                     ways[w].valid & ways[w].state = ANSWERED & decide.equal[w] end);

    cover "snoop decided in the first flush cycle meets a line ready to leave"
      !FLUSH | (flush = 1 & decide.valid & decide.kind = SNOOP
                & exists w: Way do ways[w].valid & ways[w].state = OWNED & ways[w].data
                                   & decide.equal[w] end);

    -- decide stage: registered match and flags, answers and requests at once,
    -- the entry's update in the write stage
    if decide.valid then
      switch decide.kind
      case SNOOP:
        found := false;
        for w: Way do
          if view[w].valid & !freed[w] & view[w].state != WAITING & decide.equal[w] then
            assert !found "two active ways for one address";
            found := true;
            target := w;
          end;
        end;
        if !found then
          answer(decide.id);
        else
          issued.way := target;
          issued.id := decide.id;
          issued.meet := g != 0 & gw = target;
          switch view[target].state
          case REQ:
            answer(decide.id);
            host_owned[target] := false;
            cover "GNT meets the snoop decision" issued.meet;
            issued.valid := true;
            issued.kind := CONFLICT;
          case OWNED:
            issued.valid := true;
            -- In a flush no owned line becomes ready to leave.
            if view[target].data & flush = 0 then
              issued.kind := PARK;
            else
              answer(decide.id);
              host_owned[target] := false;
              issued.kind := CONFLICT;
            end;
          case LEAVING:
            cover "snoop parks on a line leaving" true;
            issued.valid := true;
            issued.kind := PARK;
          case STALE, READY, PUSHING:
            answer(decide.id);
          else
            error "snoop decision in an unexpected state";
          end;
        end;

      case LINE:
        -- A line whose parked answer is written in this cycle is still matched
        -- by a new line, which waits behind it for one cycle, so that its
        -- request leaves after the answer.
        for w: Way do
          line_freed[w] := freed[w];
        end;
        if park_send then
          if ANSWER_BEFORE_REQUEST then
            line_freed[park_way] := false;
          end;
          cover "new line meets a line whose parked answer is written"
            LINES < 2 | (view[park_way].valid & decide.equal[park_way]);
        end;
        hit := false;
        true_hit := false;
        free := false;
        for w: Way do
          if view[w].valid & !line_freed[w] & decide.equal[w] then
            hit := true;
          end;
          if (ways[w].valid & !line_freed[w] & ways[w].tag = decide.addr)
             | (command.valid & command.kind = ALLOC & command.way = w & command.tag = decide.addr) then
            true_hit := true;
          end;
          if !view[w].valid & set_of(w) = addr_set(decide.addr) & !free then
            free := true;
            fw := w;
          end;
        end;

        -- A new line of a set with a held line is held behind it, and a held
        -- line is not committed in the cycle in which its beat is paired.
        if decide.held then
          held_late := HOLD_LATE_COMMIT & pairing.valid & pairing.item.mark
                     & pairing.item.hold = decide.hold & !holds[decide.hold].data;
          held_commit := free & !held_late;
        else
          blocked := !free | (HOLD_BEHIND & held_in_set(addr_set(decide.addr)));
          hold_room := false;
          for h: Hold do
            if h < HOLDS & !hold_busy(h) & !hold_room then
              hold_room := true;
              hold_free := h;
            end;
          end;
          hold_now := blocked & hold_room;
          line_fail := blocked & !hold_room;
          pop := !line_fail;
        end;

        if hold_now then
          popped_item.mark := true;
          popped_item.hold := hold_free;
        elsif held_commit | (!decide.held & !blocked) then
          assert hit = true_hit "lookup missed a line in flight to its address";
          assert !ways[fw].valid & !(command.valid & command.kind = ALLOC & command.way = fw)
            "lookup allocated a busy way";
          k := decide.line;
          line_status[k] := TRACKED;
          issued.valid := true;
          issued.kind := ALLOC;
          issued.way := fw;
          issued.line := k;
          issued.tag := decide.addr;
          issued.waiting := hit;
          if !hit then
            if park_send then
              assert ways[park_way].tag != decide.addr
                "request beside the parked answer of an older line";
            end;
            send_request(fw);
          end;
          alloc.valid := true;
          alloc.way := fw;
          alloc.tag := decide.addr;
          popped_item.mark := false;
          popped_item.way := fw;
        end;

      case REISSUE:
        sw := decide.way;
        if view[sw].valid & view[sw].state = READY & flush = 0 then
          assert !isundefined(decide.service_tag) & decide.service_tag = ways[sw].tag
            "request sent for the wrong address";
          issued.valid := true;
          issued.kind := SERVICE;
          issued.way := sw;
          if !view[sw].push then
            if park_send then
              assert park_way = sw | ways[park_way].tag != ways[sw].tag
                "request beside the parked answer of an older line";
            end;
            send_request(sw);
          end;
        end;
      end;
    end;

    -- A line that stays in the queue needs a full set and a full hold
    -- table, and a line behind it in compare needs one line more.
    cover "set full, line looks up again" LINES < WAYS + HOLDS + 1 | line_fail;
    held_op := decide.valid & decide.kind = LINE & decide.held;
    cover "line held" HOLDS = 0 | LINES < WAYS + 1 | hold_now;
    cover "line of another set goes on beside a held line"
      SETS = 1 | LINES < WAYS + 2 | HOLDS = 0
      | (decide.valid & decide.kind = LINE & !decide.held & !hold_now & !line_fail
         & exists h: Hold do holds[h].valid end);
    -- a second held line of one set needs a second hold entry
    cover "line held behind a held line with a free way"
      HOLDS < 2 | LINES < WAYS + 2 | (hold_now & free);
    cover "held line finds its set full again" HOLDS < 2 | LINES < WAYS + 2 | (held_op & !free);
    cover "held line retried in the cycle of its beat"
      HOLDS = 0 | LINES < WAYS + 1 | (held_late & free);
    cover "held line waits behind an older line"
      HOLDS = 0 | WAYS = 1 | LINES < WAYS + 1 | (held_commit & hit);

    -- Link response, after the write stage's command. A GNT for a line whose
    -- conflict lands in this cycle is stale.
    if g != 0 then
      assert next[gw].valid "GNT for a free way";
      cover "conflict lands in the cycle of a GNT"
        command.valid & command.kind = CONFLICT & command.way = gw;
      switch next[gw].state
      case REQ:
        next[gw].state := OWNED;
      case STALE:
        next[gw].state := READY;
      else
        error "GNT in a state that does not expect it";
      end;
    end;

    -- Arrival event of the paired beat. A mark passes the beat to its held
    -- line, or to the entry that line has taken since. A beat kept by a held
    -- line that has been committed goes to its entry in a cycle without a
    -- queue event.
    capture := false;
    passed := false;
    if pairing.valid then
      if !pairing.item.mark then
        sw := pairing.item.way;
        cover "allocation lands with its beat event" !ways[sw].valid;
        assert next[sw].valid & next[sw].line = pairing.line "beat paired with another line";
        next[sw].data := true;
      elsif holds[pairing.item.hold].redirect then
        sw := holds[pairing.item.hold].way;
        assert next[sw].valid & next[sw].line = pairing.line & holds[pairing.item.hold].line = pairing.line
          "beat paired with another line";
        passed := true;
        next[sw].data := true;
      else
        assert holds[pairing.item.hold].valid & holds[pairing.item.hold].line = pairing.line
          "beat paired with another line";
        capture := true;
      end;
    end;
    reported := false;
    if !pairing.valid then
      for h: Hold do
        if !reported & holds[h].event then
          reported := true;
          sw := holds[h].way;
          assert next[sw].valid & next[sw].line = holds[h].line "beat paired with another line";
          next[sw].data := true;
          holds[h].event := false;
        end;
      end;
    end;

    -- Data leaving. A line whose conflict lands in this cycle is not taken.
    for w: Way do
      cover "ready line held back by the conflict in the write stage"
        ways[w].valid & ways[w].state = OWNED & ways[w].data & next[w].state != OWNED;
      if ways[w].valid & ways[w].state = OWNED & ways[w].data
         & (next[w].state = OWNED | !CONFLICT_HOLDS_LINE)
         & (flush = 0 | (flush = 1 & !FLUSH_CLOSES_TAKE)) then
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
          for j: LineId do
            if j < ways[w].line & line_addr[j] = ways[w].tag & line_status[j] = QUEUED then
              error "younger line's data ahead of an older line's";
            end;
          end;
          next[w].beats := 1;
        else
          line_status[ways[w].line] := DONE;
          if ways[w].state = LEAVING then
            host_owned[w] := false;
          end;
          if next[w].parked then
            next[w].state := ANSWERING;
            undefine next[w].push;
            undefine next[w].conflicts;
            undefine next[w].beats;
          else
            release(w, next);
          end;
        end;
      end;
    end;

    cover "beat passed from a mark to the entry of its line"
      HOLDS = 0 | LINES < WAYS + 1 | passed;
    cover "beat kept by a held line passed to its entry"
      HOLDS = 0 | LINES < WAYS + 1 | reported;

    -- parked answer from the park table
    cover "parked answer held back by a snoop in decide"
      SNOOPS < 2 | (!park_send & snoop_count(decide) = 1
                    & exists w: Way do ways[w].valid & ways[w].state = ANSWERING end);
    if park_send then
      -- a snoop in compare beside a parked answer needs two ltx_rsp credits
      cover "parked answer beside a snoop in compare"
        RSP_CREDITS < 2 | snoop_count(compare) = 1;
      answer(ways[park_way].park_id);
      next[park_way].state := ANSWERED;
    end;
    for w: Way do
      if ways[w].valid & ways[w].state = ANSWERED then
        release(w, next);
      end;
    end;

    -- sets with a line freed in this cycle
    for s: SetId do
      emptied[s] := exists w: Way do set_of(w) = s & ways[w].valid & !next[w].valid end;
    end;

    -- select: snoops, then reissues, then held lines, then new lines, with
    -- an ltx_rsp credit held for every snoop in compare or decide and for a
    -- parked answer
    undefine pick;
    pick.valid := false;
    retried := false;
    held := snoop_count(compare);
    if snoop_count(decide) = 1 | park_send then
      held := held + 1;
    end;
    if snoop_port.valid & response_credits > held & set_free(addr_set(snoop_port.addr)) then
      pick.valid := true;
      pick.kind := SNOOP;
      pick.addr := snoop_port.addr;
      pick.id := snoop_port.id;
      undefine snoop_port;
      snoop_port.valid := false;
    elsif flush = 0 then
      for w: Way do
        if !pick.valid & ways[w].valid & ways[w].state = READY & set_free(set_of(w))
           & !(decide.valid & decide.kind = REISSUE & decide.way = w) then
          pick.valid := true;
          pick.kind := REISSUE;
          pick.way := w;
        end;
      end;
      -- A held line is tried again once a way of its set has been freed,
      -- one at a time and the oldest of its set first.
      if !pick.valid & !(compare.valid & compare.kind = LINE & compare.held)
         & !(decide.valid & decide.kind = LINE & decide.held) then
        for h: Hold do
          if !pick.valid & holds[h].valid & holds[h].wake
             & forall b: Hold do !holds[h].behind[b] end
             & set_free(addr_set(line_addr[holds[h].line])) then
            pick.valid := true;
            pick.kind := LINE;
            pick.held := true;
            pick.hold := h;
            pick.line := holds[h].line;
            pick.addr := line_addr[holds[h].line];
            retried := true;
            retry_hold := h;
          end;
        end;
      end;
      if !pick.valid & retry.valid & set_free(addr_set(line_addr[retry.line])) then
        pick.valid := true;
        pick.kind := LINE;
        pick.held := false;
        pick.line := retry.line;
        pick.addr := line_addr[retry.line];
        undefine retry;
        retry.valid := false;
      end;
      cover "line waits for the set in compare"
        !pick.valid & next_line < line_count & !set_free(addr_set(line_addr[next_line]));
      if !pick.valid & next_line < line_count & set_free(addr_set(line_addr[next_line])) then
        pick.valid := true;
        pick.kind := LINE;
        pick.held := false;
        pick.addr := line_addr[next_line];
        pick.line := next_line;
        next_line := next_line + 1;
      end;
    end;

    -- A line that found its set full stays in the queue. The line behind it
    -- in compare is cancelled now, and the line that select takes in this
    -- cycle one cycle later, so they all look up again in order.
    if line_fail & CANCEL_BEHIND_FULL_SET then
      next_line := decide.line;
    end;
    cancel := compare.valid & compare.kind = LINE & !compare.held & (line_fail | line_failed)
            & CANCEL_BEHIND_FULL_SET;
    cover "set full, line behind it cancelled" LINES < WAYS + HOLDS + 2 | cancel;
    flush_cancel := flush != 0 & compare.valid & compare.kind = LINE;
    if line_fail & !CANCEL_BEHIND_FULL_SET then
      retry.valid := true;
      retry.line := decide.line;
    end;

    -- hold table
    for h: Hold do
      if hold_now & hold_free = h then
        for b: Hold do
          holds[h].behind[b] := HOLD_BEHIND & holds[b].valid
                              & addr_set(line_addr[holds[b].line]) = addr_set(decide.addr);
        end;
        holds[h].valid := true;
        holds[h].line := decide.line;
        holds[h].data := false;
        holds[h].event := false;
        holds[h].redirect := false;
        holds[h].wake := HOLD_SEES_FREE & emptied[addr_set(decide.addr)];
        undefine holds[h].way;
      elsif holds[h].valid then
        if held_commit & decide.hold = h then
          holds[h].valid := false;
          holds[h].event := holds[h].data;
          holds[h].redirect := !holds[h].data;
          holds[h].way := fw;
          undefine holds[h].wake;
          undefine holds[h].behind;
        else
          holds[h].wake := emptied[addr_set(line_addr[holds[h].line])]
                         | (decide.valid & decide.kind = LINE & decide.held & decide.hold = h & held_late)
                         | (holds[h].wake & !(retried & retry_hold = h));
          if held_commit then
            holds[h].behind[decide.hold] := false;
          end;
        end;
      end;
      if capture & pairing.item.hold = h then
        holds[h].data := true;
      end;
      if pairing.valid & pairing.item.mark & pairing.item.hold = h & holds[h].redirect then
        holds[h].redirect := false;
      end;
      if !holds[h].valid & !holds[h].event & !holds[h].redirect then
        undefine holds[h];
        holds[h].valid := false;
        holds[h].event := false;
        holds[h].redirect := false;
        holds[h].data := false;
      end;
    end;

    -- Arrival queue. A lookup and a beat pair when the other side is
    -- already there or comes in the same cycle, and the event follows one
    -- cycle later.
    undefine pairing;
    pairing.valid := false;
    if pop then
      if arrived > popped | (arrive & arrived = popped) then
        pairing.valid := true;
        pairing.line := popped;
        pairing.item := popped_item;
      else
        items[popped] := popped_item;
      end;
      popped := popped + 1;
    end;
    if arrive then
      if arrived < popped & !pairing.valid then
        pairing.valid := true;
        pairing.line := arrived;
        pairing.item := items[arrived];
        undefine items[arrived];
      end;
      arrived := arrived + 1;
    end;

    -- edge
    if !FLAGS_FORWARD then
      prev := ways;
    end;
    ways := next;

    -- compare result registered for decide
    undefine moved;
    moved.valid := false;
    if compare.valid & !cancel & !flush_cancel then
      moved.valid := true;
      moved.kind := compare.kind;
      if compare.kind = REISSUE then
        moved.way := compare.way;
        if !isundefined(compare.read[compare.way]) then
          moved.service_tag := compare.read[compare.way];
        end;
      else
        moved.addr := compare.addr;
        if compare.kind = SNOOP then
          moved.id := compare.id;
        else
          moved.line := compare.line;
          moved.held := compare.held;
          if compare.held then
            moved.hold := compare.hold;
          end;
        end;
        for w: Way do
          moved.equal[w] := compare_equal(w, compare.addr);
          if compare.kind = LINE & ways[w].valid & ways[w].tag = compare.addr then
            cover "line finds an older line two lookups behind"
              write.valid & write.way = w & write.tag = compare.addr;
            cover "line finds an older line three lookups behind"
              written.valid & written.way = w & written.tag = compare.addr
              & !(write.valid & write.way = w);
          end;
        end;
      end;
    end;
    decide := moved;
    command := issued;
    line_failed := line_fail & CANCEL_BEHIND_FULL_SET;

    -- the macro read of this edge returns the word from before its write
    if pick.valid then
      pick.read := macro;
      for w: Way do
        if (pick.kind = REISSUE & w != pick.way)
           | (pick.kind != REISSUE & set_of(w) != addr_set(pick.addr)) then
          undefine pick.read[w];
        end;
      end;
    end;
    compare := pick;
    if write.valid then
      macro[write.way] := write.tag;
    end;
    written := write;
    write := alloc;

    undefine grant_port;
    grant_port.valid := false;
    if g != 0 then
      grant_flight[gw] := false;
      grant_port.valid := true;
      grant_port.way := gw;
    end;

    -- The host takes the snoop answer and returns its credit at any later edge.
    if returned then
      response_credits := response_credits + 1;
    end;
    if response_port.valid then
      snoop_busy[response_port.id] := false;
      undefine snoop_addr[response_port.id];
      undefine response_port;
      response_port.valid := false;
    end;

    if flush != 0 then
      flush := flush + 1;
    end;
  end;
end;

rule "transport reset"
  FLUSH & !flushed
==>
begin
  flush := 1;
  flushed := true;
end;

-- The rest of the flush, what it sends and when its lines are freed, is in
-- the link model. Here every line and snoop still in the block is dropped.
rule "flush ends"
  flush = FLUSH_CYCLES + 1
==>
begin
  for w: Way do
    undefine ways[w];
    ways[w].valid := false;
    requested[w] := false;
    grant_flight[w] := false;
    host_owned[w] := false;
  end;
  if !FLAGS_FORWARD then
    prev := ways;
  end;
  undefine write;
  write.valid := false;
  undefine written;
  written.valid := false;
  undefine compare;
  compare.valid := false;
  undefine decide;
  decide.valid := false;
  undefine command;
  command.valid := false;
  line_failed := false;
  undefine snoop_port;
  snoop_port.valid := false;
  undefine grant_port;
  grant_port.valid := false;
  undefine response_port;
  response_port.valid := false;
  undefine retry;
  retry.valid := false;
  for h: Hold do
    undefine holds[h];
    holds[h].valid := false;
    holds[h].event := false;
    holds[h].redirect := false;
    holds[h].data := false;
  end;
  undefine items;
  undefine pairing;
  pairing.valid := false;
  for k: LineId do
    if k < line_count then
      line_status[k] := DONE;
    end;
  end;
  next_line := line_count;
  popped := line_count;
  arrived := line_count;
  undefine snoop_addr;
  for i: SnoopId do
    snoop_busy[i] := false;
  end;
  flush := 0;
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
  if !FLAGS_FORWARD then
    prev := ways;
  end;
  undefine macro;
  undefine write;
  write.valid := false;
  undefine written;
  written.valid := false;
  undefine compare;
  compare.valid := false;
  undefine decide;
  decide.valid := false;
  undefine command;
  command.valid := false;
  line_failed := false;
  undefine snoop_port;
  snoop_port.valid := false;
  undefine grant_port;
  grant_port.valid := false;
  undefine response_port;
  response_port.valid := false;
  response_credits := RSP_CREDITS;
  undefine retry;
  retry.valid := false;
  for h: Hold do
    undefine holds[h];
    holds[h].valid := false;
    holds[h].event := false;
    holds[h].redirect := false;
    holds[h].data := false;
  end;
  popped := 0;
  arrived := 0;
  undefine items;
  undefine pairing;
  pairing.valid := false;

  undefine line_addr;
  undefine line_status;
  line_count := 0;
  next_line := 0;

  undefine snoop_addr;
  for i: SnoopId do
    snoop_busy[i] := false;
  end;
  flush := 0;
  flushed := false;
end;

-- properties

invariant "every valid way's tag is seen by the compare stage"
  forall w: Way do
    (ways[w].valid & FLAGS_FORWARD) ->
      ((write.valid & write.way = w) | (!isundefined(macro[w]) & macro[w] = ways[w].tag))
  end;

-- Every beat that has arrived waits in the arrival queue, is in the pairing
-- register, is kept by a hold entry or has reached its line's entry.
invariant "every beat is kept for its own line"
  forall k: LineId do
    (k < arrived & k < popped & line_status[k] != DONE) ->
      ((pairing.valid & pairing.line = k)
       | (exists h: Hold do
            (holds[h].valid | holds[h].event) & holds[h].data & holds[h].line = k end)
       | (exists w: Way do ways[w].valid & ways[w].line = k & ways[w].data end))
  end;

invariant "one active way per address"
  forall v: Way do forall w: Way do
    (v != w & ways[v].valid & ways[w].valid & ways[v].tag = ways[w].tag)
      -> (ways[v].state = WAITING | ways[w].state = WAITING)
  end end;

-- Only the runs with two lines check liveness, because the proofs with
-- three lines take over five minutes.
liveness "every snoop can be answered"
  !CHECK_LIVENESS | forall i: SnoopId do !snoop_busy[i] end;

liveness "every tracker entry can be freed"
  !CHECK_LIVENESS | forall w: Way do !ways[w].valid end;

liveness "every queued line can be looked up"
  !CHECK_LIVENESS | (next_line = line_count & !compare.valid & !decide.valid & !retry.valid
                     & forall h: Hold do !holds[h].valid & !holds[h].event & !holds[h].redirect end);
