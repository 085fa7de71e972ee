-- Link message protocol of one line address

const
  LINES: 2;
  FOREIGN: LINES + 1;

  -- Design rules. The fault runs clear one at a time and expect an error.
  FALLBACK: true;
  DRAIN_STALE: true;
  FLUSH_ANSWERS: true;
  GIVE_BACK_LATE_GRANT: true;
  RESPONSE_AFTER_WB: true;
  LATE_GRANT_STALE: true;
  CANCEL_GIVE_BACK: true;
  GIVE_UP_WITHOUT_CREDIT: true;

type
  Way: 0 .. 1;
  Beat: 0 .. 1;
  LineId: 1 .. LINES;
  LineCount: 1 .. LINES + 1;
  Value: 0 .. FOREIGN;
  ReqIndex: 0 .. LINES - 1;
  Depth: 0 .. 2 * LINES - 1;
  Count: 0 .. 2 * LINES;
  Fence: array[Way] of Count;

  Phase: enum { FREE, BEHIND, ISSUE, WAIT, HOLD, EVICT_OUT, EVICT_WAIT, SEND, RESPOND };
  ReqOp: enum { RD_OWN, RD_OWN_DATA, PUSH, EVICT };
  DatOp: enum { WB, PUSH_DATA };
  RspOp: enum { RSP_I, RSP_I_WB };
  Holder: enum { NOBODY, BLOCK, OTHER };
  LineStatus: enum { PENDING, TRACKED, RESOLVED, DROPPED };

  -- tracker entry; TXID is the way
  Entry: record
    phase: Phase;
    line: LineId;
    op: ReqOp;
    granted: boolean;
    epoch: boolean;
    host: array[Beat] of boolean;
    merged: array[Beat] of Value;
    dropped: boolean;
    snooped: boolean;
    late: boolean;
    conflicts: 0 .. 2;
    parked: boolean;
    sent: 0 .. 2;
    zero: boolean;
    given_up: boolean;
  end;

  Line: record
    status: LineStatus;
    push: boolean;
    full: boolean;
    data: boolean;
    enable: array[Beat] of boolean;
    applied: array[Beat] of boolean;
  end;

  -- block to host
  ReqMsg: record
    valid: boolean;
    op: ReqOp;
    behind: Fence;
  end;
  RspMsg: record
    valid: boolean;
    op: RspOp;
    behind: Fence;
  end;
  DatMsg: record
    op: DatOp;
    beat: Beat;
    enable: boolean;
    value: Value;
    line: LineId;
    epoch: boolean;
  end;
  DatQueue: record
    n: Count;
    q: array[Depth] of DatMsg;
  end;

  -- host to block
  GntMsg: record
    valid: boolean;
    epoch: boolean;
  end;
  HostDatMsg: record
    valid: boolean;
    value: Value;
  end;

var
  ways: array[Way] of Entry;
  lines: array[LineId] of Line;
  next_line: LineCount;
  next_beat: LineCount;
  flushing: boolean;
  flushed: boolean;

  req: array[Way] of array[ReqIndex] of ReqMsg;
  rsp: RspMsg;
  dat: array[Way] of DatQueue;
  gnt: array[Way] of GntMsg;
  hdat: array[Way] of array[Beat] of HostDatMsg;
  cmp: array[Way] of boolean;
  snp: boolean;
  req_held: boolean;

  memory: array[Beat] of Value;
  holder: Holder;
  holder_way: Way;
  grant_epoch: array[Way] of boolean;
  snooping: boolean;
  push_open: array[Way] of boolean;
  wb_seen: array[Way] of array[Beat] of boolean;
  push_seen: array[Way] of array[Beat] of boolean;

-- helpers

function other(w: Way): Way;
begin
  if w = 0 then return 1; else return 0; end;
end;

function all_enables(k: LineId): boolean;
begin
  return lines[k].enable[0] & lines[k].enable[1];
end;

function busy(w: Way): boolean;
begin
  return ways[w].phase != FREE;
end;

-- a request still out will be answered, except a push
function answered(m: ReqMsg): boolean;
begin
  return m.valid & m.op != PUSH;
end;

function in_flight(t: Way): boolean;
begin
  return (exists i: ReqIndex do answered(req[t][i]) end)
       | gnt[t].valid | cmp[t] | hdat[t][0].valid | hdat[t][1].valid;
end;

function owns(w: Way): boolean;
begin
  return (ways[w].phase = WAIT & ways[w].op != PUSH & ways[w].granted & !ways[w].snooped)
       | (ways[w].phase = SEND & ways[w].op != PUSH & ways[w].sent < 2);
end;

function quiet(): boolean;
begin
  return next_line = LINES + 1 & !flushing & !snooping & !snp & !rsp.valid & !req_held
       & forall w: Way do
           ways[w].phase = FREE & !in_flight(w) & !req[w][0].valid
           & dat[w].n = 0 & !push_open[w]
         end;
end;

function natural_op(k: LineId): ReqOp;
begin
  if lines[k].data then
    if all_enables(k) then return RD_OWN; else return RD_OWN_DATA; end;
  else
    if lines[k].full then return RD_OWN; else return RD_OWN_DATA; end;
  end;
end;

-- block side

procedure send_req(t: Way; op: ReqOp);
var i: ReqIndex;
begin
  assert !in_flight(t) "TXID reused while a message for it can still arrive";
  assert !req[t][LINES - 1].valid "request queue overflow";
  i := 0;
  while req[t][i].valid do i := i + 1; end;
  req[t][i].valid := true;
  req[t][i].op := op;
  for u: Way do
    req[t][i].behind[u] := dat[u].n;
  end;
end;

procedure send_rsp(op: RspOp);
begin
  assert !rsp.valid "second snoop response in flight";
  rsp.valid := true;
  rsp.op := op;
  for u: Way do
    rsp.behind[u] := dat[u].n;
  end;
end;

procedure clear_request(w: Way);
begin
  ways[w].granted := false;
  undefine ways[w].epoch;
  for b: Beat do
    ways[w].host[b] := false;
    undefine ways[w].merged[b];
  end;
  ways[w].dropped := false;
  ways[w].snooped := false;
  ways[w].late := false;
  ways[w].parked := false;
  ways[w].sent := 0;
  ways[w].zero := false;
  ways[w].given_up := false;
end;

procedure release(w: Way);
begin
  if lines[ways[w].line].status = TRACKED then
    lines[ways[w].line].status := DROPPED;
  end;
  undefine ways[w];
  ways[w].phase := FREE;

  -- the younger line to the same address may now send its request
  if ways[other(w)].phase = BEHIND then
    ways[other(w)].phase := ISSUE;
  end;
end;

procedure reissue(w: Way);
begin
  clear_request(w);
  if ways[w].conflicts = 2 & FALLBACK then
    ways[w].op := PUSH;
  else
    ways[w].op := natural_op(ways[w].line);
  end;
  ways[w].phase := ISSUE;
end;

procedure start_send(w: Way);
begin
  ways[w].phase := SEND;
  ways[w].sent := 0;
end;

-- next request once the line has given its ownership back
procedure ask_again(w: Way);
begin
  if flushing then
    release(w);
  elsif ways[w].snooped then
    reissue(w);
  else
    clear_request(w);
    ways[w].op := RD_OWN_DATA;
    if lines[ways[w].line].data then
      ways[w].phase := ISSUE;
    else
      ways[w].phase := HOLD;
    end;
  end;
end;

-- a flushed line that waits to answer its parked snoop
function giving_up(w: Way): boolean;
begin
  return flushing & ways[w].phase = SEND & ways[w].op != PUSH & ways[w].sent = 0
       & ways[w].parked;
end;

-- move a waiting entry on once its responses are complete
procedure settle(w: Way);
var k: LineId;
begin
  k := ways[w].line;
  if ways[w].phase = WAIT & ways[w].op = PUSH then
    if lines[k].data then
      start_send(w);
    end;
  elsif ways[w].phase = WAIT then
    if ways[w].granted & (ways[w].op = RD_OWN | (ways[w].host[0] & ways[w].host[1])) then
      if ways[w].snooped then
        if ways[w].late & GIVE_BACK_LATE_GRANT then
          ways[w].phase := EVICT_OUT;
        elsif flushing then
          release(w);
        else
          reissue(w);
        end;
      elsif flushing | ways[w].dropped then
        ways[w].phase := EVICT_OUT;
      elsif lines[k].data & ways[w].op = RD_OWN & !all_enables(k) then
        ways[w].phase := EVICT_OUT;
      elsif lines[k].data then
        start_send(w);
      end;
    elsif ways[w].snooped & !DRAIN_STALE & !flushing then
      reissue(w);
    end;
  end;
end;

-- line lookup
ruleset push: boolean; full: boolean do
  rule "line looked up"
    !flushing & next_line <= LINES & (!busy(0) | !busy(1)) & !(push & !full)
  ==>
  var w: Way;
  var k: LineId;
  begin
    k := next_line;
    if !busy(0) then w := 0; else w := 1; end;
    lines[k].status := TRACKED;
    lines[k].push := push;
    lines[k].full := full;
    next_line := next_line + 1;

    clear_request(w);
    ways[w].line := k;
    ways[w].conflicts := 0;
    if push then
      ways[w].op := PUSH;
    else
      ways[w].op := natural_op(k);
    end;
    if busy(other(w)) then
      ways[w].phase := BEHIND;
    else
      ways[w].phase := ISSUE;
    end;
  end;
end;

-- write data beat, in line order
ruleset e0: boolean; e1: boolean do
  rule "write data arrives"
    !flushing & next_beat < next_line & lines[next_beat].status = TRACKED
  ==>
  var k: LineId;
  begin
    k := next_beat;
    lines[k].data := true;
    lines[k].enable[0] := e0;
    lines[k].enable[1] := e1;
    next_beat := next_beat + 1;
    for w: Way do
      if busy(w) & ways[w].line = k then
        if ways[w].phase = HOLD then
          ways[w].op := RD_OWN_DATA;
          ways[w].phase := ISSUE;
        else
          settle(w);
        end;
      end;
    end;
  end;
end;

ruleset w: Way do
  rule "younger line follows the older line's data"
    ways[w].phase = BEHIND & ways[other(w)].phase = RESPOND
  ==>
  begin
    ways[w].phase := ISSUE;
  end;

  rule "request leaves"
    ways[w].phase = ISSUE & !req_held
  ==>
  begin
    send_req(w, ways[w].op);
    ways[w].phase := WAIT;
    settle(w);
  end;

  rule "eviction leaves"
    ways[w].phase = EVICT_OUT & !req_held
  ==>
  begin
    assert !ways[w].given_up "EVICT of a grant that a snoop answer gave up";
    send_req(w, EVICT);
    ways[w].phase := EVICT_WAIT;
  end;

  rule "data beat leaves"
    ways[w].phase = SEND & ways[w].sent < 2 & !giving_up(w)
  ==>
  var b: Beat;
  var k: LineId;
  begin
    b := ways[w].sent;
    k := ways[w].line;
    assert dat[w].n < 2 * LINES "data queue overflow";
    alias m: dat[w].q[dat[w].n] do
      m.beat := b;
      m.line := k;
      if ways[w].op = PUSH then
        m.op := PUSH_DATA;
        if ways[w].zero then
          m.enable := false;
        else
          m.enable := lines[k].enable[b];
        end;
        if m.enable then
          m.value := k;
        end;
      else
        m.op := WB;
        m.enable := true;
        m.epoch := ways[w].epoch;
        if lines[k].enable[b] then
          m.value := k;
        else
          m.value := ways[w].merged[b];
        end;
      end;
    end;
    dat[w].n := dat[w].n + 1;
    ways[w].sent := ways[w].sent + 1;

    if ways[w].sent = 2 then
      if ways[w].zero then
        lines[k].status := DROPPED;
      else
        lines[k].status := RESOLVED;
      end;
      if ways[w].parked then
        if RESPONSE_AFTER_WB then
          ways[w].phase := RESPOND;
        else
          -- same cycle as the last beat, so the host's order rule does not cover it
          send_rsp(RSP_I_WB);
          rsp.behind[w] := rsp.behind[w] - 1;
          release(w);
        end;
      else
        release(w);
      end;
    end;
  end;

  rule "parked snoop answered after the WB"
    ways[w].phase = RESPOND
  ==>
  begin
    send_rsp(RSP_I_WB);
    release(w);
  end;

  -- The answer gives the line up and sends no request, so it must not wait
  -- for request credits that the host holds back during its snoop.
  rule "flush answers the parked snoop"
    giving_up(w) & (GIVE_UP_WITHOUT_CREDIT | !req_held)
  ==>
  begin
    cover "flush answers a parked snoop while the host holds its request credits" req_held;
    send_rsp(RSP_I);
    release(w);
  end;

  rule "GNT arrives"
    gnt[w].valid
  ==>
  begin
    if ways[w].phase = WAIT & ways[w].op != PUSH & !ways[w].granted then
      ways[w].granted := true;
      ways[w].epoch := gnt[w].epoch;
      if !LATE_GRANT_STALE & ways[w].late then
        ways[w].snooped := false;
        ways[w].late := false;
      end;
      undefine gnt[w];
      gnt[w].valid := false;
      settle(w);
    else
      error "GNT in a state that does not expect it";
    end;
  end;

  rule "CMP arrives"
    cmp[w]
  ==>
  begin
    cmp[w] := false;
    if ways[w].phase != EVICT_WAIT then
      error "CMP in a state that does not expect it";
    end;
    ask_again(w);
  end;
end;

ruleset w: Way; b: Beat do
  rule "host data arrives"
    hdat[w][b].valid
  ==>
  var k: LineId;
  begin
    if ways[w].phase = WAIT & ways[w].op = RD_OWN_DATA & !ways[w].host[b] then
      k := ways[w].line;
      ways[w].host[b] := true;
      if !ways[w].snooped & !ways[w].dropped & lines[k].data then
        ways[w].merged[b] := hdat[w][b].value;
      elsif !ways[w].snooped then
        -- no write data yet, so the whole request is given back
        ways[w].dropped := true;
      end;
      undefine hdat[w][b];
      hdat[w][b].valid := false;
      settle(w);
    else
      error "host data in a state that does not expect it";
    end;
  end;
end;

rule "snoop arrives"
  snp
==>
var w: Way;
var found: boolean;
begin
  snp := false;

  -- oldest entry for the address
  found := false;
  for v: Way do
    if busy(v) & ways[v].phase != BEHIND then
      if !found then
        w := v;
        found := true;
      elsif ways[v].line < ways[w].line then
        w := v;
      end;
    end;
  end;

  if !found then
    send_rsp(RSP_I);
  else
    switch ways[w].phase
    case ISSUE, WAIT:
      if ways[w].op != PUSH & !ways[w].snooped then
        assert ways[w].conflicts < 2 "third conflict on one line";
        ways[w].conflicts := ways[w].conflicts + 1;
        ways[w].snooped := true;
        ways[w].late := !ways[w].granted;
        ways[w].given_up := ways[w].granted;
        for b: Beat do
          undefine ways[w].merged[b];
        end;
      elsif ways[w].snooped & ways[w].granted then
        -- A second answer gives up the GNT that has arrived since the first,
        -- so that GNT is no longer given back.
        cover "second snoop drops the give-back of a GNT that has arrived" ways[w].late;
        ways[w].given_up := true;
        if CANCEL_GIVE_BACK then
          ways[w].late := false;
        end;
      elsif ways[w].snooped then
        cover "second snoop keeps the give-back of a GNT still due" ways[w].late;
      end;
      send_rsp(RSP_I);
      if ways[w].phase = WAIT then
        settle(w);
      end;
    case EVICT_OUT:
      cover "snoop against a give-back not yet sent" true;
      send_rsp(RSP_I);
      ways[w].given_up := true;
      if CANCEL_GIVE_BACK then
        ask_again(w);
      end;
    case HOLD, EVICT_WAIT:
      send_rsp(RSP_I);
    case SEND:
      if ways[w].op = PUSH then
        send_rsp(RSP_I);
      else
        ways[w].parked := true;
      end;
    else
      error "snoop in a state that does not expect it";
    end;
  end;
end;

-- transport-side reset
rule "transport reset"
  !flushed & (busy(0) | busy(1))
==>
var k: LineId;
begin
  flushing := true;
  flushed := true;
  cover "reset with a parked snoop" exists w: Way do ways[w].phase = SEND & ways[w].parked & ways[w].sent = 0 end;

  for w: Way do
    if busy(w) then
      k := ways[w].line;
      switch ways[w].phase
      case BEHIND, ISSUE, HOLD:
        release(w);
      case WAIT:
        if ways[w].op = PUSH then
          cover "reset with a push request out" true;
          ways[w].zero := true;
          start_send(w);
        else
          lines[k].data := false;
          settle(w);
        end;
      case SEND:
        if ways[w].sent = 0 then
          if ways[w].op = PUSH then
            ways[w].zero := true;
          elsif !ways[w].parked | !FLUSH_ANSWERS then
            ways[w].phase := EVICT_OUT;
          end;
        else
          cover "reset after the first data beat" true;
        end;
      else
      end;
    end;
  end;

  -- lines looked up so far lose their write data
  for j: LineId do
    if j < next_line & lines[j].status = TRACKED
       & !exists w: Way do ways[w].phase = SEND & ways[w].sent = 1 & ways[w].line = j end then
      lines[j].data := false;
    end;
  end;
  next_beat := next_line;
end;

rule "flush ends"
  flushing & !busy(0) & !busy(1)
==>
begin
  flushing := false;
end;

-- host side

-- the other requester rewrites the whole line with a value of its own
procedure foreign_write();
begin
  for b: Beat do
    if memory[b] = FOREIGN then
      memory[b] := 0;
    else
      memory[b] := FOREIGN;
    end;
  end;
end;

function order_clear(behind: Fence): boolean;
begin
  return forall u: Way do behind[u] = 0 end;
end;

-- Ownership requests wait while the host snoops the block. A push waits only
-- until the block no longer holds the line, because a snoop response can be
-- queued behind its data.
ruleset t: Way; i: ReqIndex do
  rule "host takes a request"
    req[t][i].valid & order_clear(req[t][i].behind)
    & (req[t][i].op = PUSH -> holder != BLOCK)
    & (req[t][i].op != PUSH -> !snooping)
  ==>
  var op: ReqOp;
  begin
    op := req[t][i].op;

    -- keep the remaining requests at the front
    for j: ReqIndex do
      if j >= i & j < LINES - 1 then
        req[t][j] := req[t][j + 1];
      end;
    end;
    undefine req[t][LINES - 1];
    req[t][LINES - 1].valid := false;

    switch op
    case RD_OWN, RD_OWN_DATA:
      if holder = BLOCK then
        error "ownership request for a line the block holds";
      end;
      holder := BLOCK;
      holder_way := t;
      grant_epoch[t] := !grant_epoch[t];
      wb_seen[t][0] := false;
      wb_seen[t][1] := false;
      gnt[t].valid := true;
      gnt[t].epoch := grant_epoch[t];
      if op = RD_OWN_DATA then
        for b: Beat do
          hdat[t][b].valid := true;
          hdat[t][b].value := memory[b];
        end;
      end;
    case PUSH:
      holder := NOBODY;
      push_open[t] := true;
      push_seen[t][0] := false;
      push_seen[t][1] := false;
    case EVICT:
      if holder = BLOCK & holder_way = t then
        holder := NOBODY;
      end;
      cmp[t] := true;
    end;
  end;
end;

-- beats of one TXID are taken in the order sent, other beats in any order
ruleset t: Way do
  rule "host applies a data beat"
    dat[t].n > 0 & (dat[t].q[0].op = WB | push_open[t])
  ==>
  var k: LineId;
  var b: Beat;
  begin
    alias m: dat[t].q[0] do
      k := m.line;
      b := m.beat;
      for j: LineId do
        if j < k then
          assert lines[j].status = DROPPED | lines[j].applied[b] "younger line's data ahead of an older line's";
        end;
      end;

      if m.op = WB then
        assert holder = BLOCK & holder_way = t "WB from a block that does not own the line";
        assert m.epoch = grant_epoch[t] "WB under a stale grant";
        if lines[k].enable[b] then
          assert m.value = k "WB does not carry the line's bytes";
        else
          assert m.value = memory[b] "WB carries stale merged bytes";
        end;
        memory[b] := m.value;
        wb_seen[t][b] := true;
        if wb_seen[t][0] & wb_seen[t][1] then
          holder := NOBODY;
        end;
      else
        if m.enable then
          memory[b] := m.value;
        end;
        push_seen[t][b] := true;
        if push_seen[t][0] & push_seen[t][1] then
          push_open[t] := false;
        end;
      end;
    end;
    lines[k].applied[b] := true;

    for d: Depth do
      if d + 1 < dat[t].n then
        dat[t].q[d] := dat[t].q[d + 1];
      end;
    end;
    undefine dat[t].q[dat[t].n - 1];
    dat[t].n := dat[t].n - 1;

    for u: Way do
      for i: ReqIndex do
        if req[u][i].valid & req[u][i].behind[t] > 0 then
          req[u][i].behind[t] := req[u][i].behind[t] - 1;
        end;
      end;
    end;
    if rsp.valid & rsp.behind[t] > 0 then
      rsp.behind[t] := rsp.behind[t] - 1;
    end;
  end;
end;

rule "other requester asks, block holds the line"
  !snooping & holder = BLOCK
==>
begin
  snooping := true;
  snp := true;
end;

rule "other requester writes"
  !snooping & holder = NOBODY
==>
begin
  holder := OTHER;
  foreign_write();
end;

-- A host whose request buffer is full of requests that it holds back for
-- snooped lines returns no ltx_req credit until its snoops are answered.
rule "host holds back its request credits"
  snooping & !req_held
==>
begin
  req_held := true;
end;

rule "host returns its request credits"
  req_held & !snooping
==>
begin
  req_held := false;
end;

rule "host takes the snoop response"
    rsp.valid & order_clear(rsp.behind)
  ==>
  begin
    assert snooping "snoop response without a snoop";
    if rsp.op = RSP_I_WB then
      assert holder != BLOCK "RSP_I_WB seen ahead of its WB";
    end;
    undefine rsp;
    rsp.valid := false;
    snooping := false;
    holder := OTHER;
    foreign_write();
  end;

rule "idle"
  quiet()
==>
begin
end;

startstate
begin
  undefine ways;
  for w: Way do
    ways[w].phase := FREE;
  end;
  for k: LineId do
    lines[k].status := PENDING;
    undefine lines[k].push;
    undefine lines[k].full;
    lines[k].data := false;
    undefine lines[k].enable;
    lines[k].applied[0] := false;
    lines[k].applied[1] := false;
  end;
  next_line := 1;
  next_beat := 1;
  flushing := false;
  flushed := false;

  undefine req;
  undefine rsp;
  undefine dat;
  undefine gnt;
  undefine hdat;
  for t: Way do
    for i: ReqIndex do
      req[t][i].valid := false;
    end;
    gnt[t].valid := false;
    cmp[t] := false;
    push_open[t] := false;
    grant_epoch[t] := false;
    dat[t].n := 0;
    for b: Beat do
      hdat[t][b].valid := false;
      wb_seen[t][b] := false;
      push_seen[t][b] := false;
    end;
  end;
  rsp.valid := false;
  snp := false;
  req_held := false;

  memory[0] := 0;
  memory[1] := 0;
  holder := NOBODY;
  undefine holder_way;
  snooping := false;
end;

-- properties

invariant "the block owns only under the host's current grant"
  forall w: Way do
    owns(w) -> (holder = BLOCK & holder_way = w & grant_epoch[w] = ways[w].epoch)
  end;

invariant "one owning entry at most"
  !(owns(0) & owns(1));

invariant "a finished run wrote every line that was not lost to the reset"
  quiet() -> forall k: LineId do
    lines[k].status = DROPPED
    | (lines[k].status = RESOLVED & lines[k].applied[0] & lines[k].applied[1])
  end;

liveness "every line and snoop can finish"
  quiet();

cover "host data ahead of write data, then given back"
  exists w: Way do ways[w].phase = HOLD end;
cover "beat without every enable on an RD_OWN line"
  exists w: Way do ways[w].phase = EVICT_OUT & ways[w].op = RD_OWN & !ways[w].snooped & !flushing end;
cover "fallback push"
  exists w: Way do ways[w].phase = SEND & ways[w].op = PUSH & ways[w].conflicts = 2 end;
cover "grant came after the snoop answer"
  exists w: Way do ways[w].phase = EVICT_OUT & ways[w].late end;
cover "snoop parked on an owned line"
  exists w: Way do ways[w].phase = RESPOND end;
